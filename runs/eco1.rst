ECO 1: TDI_SYNC_DROPS counts every discarded cell
=================================================

Cause
-----

The reset_enable run of the tdi_clock bench (runs/mutants.rst) enabled the time deinterleaver after
a reset while cells were arriving. Seven unmarked cells came between the enable and the first
stored marker, and TDI_SYNC_DROPS rose by 2. tdi_core raised its drop event only in CORE_SYNC, so
the cells that arrived while the start handshake was under way (CORE_REQUEST, CORE_RETRY,
CORE_RELEASE) were discarded without being counted. The interface specification (Synchronisation)
counts every cell from the enable and from any reset of the time deinterleaver.

The specification did not say what happens to a marked cell that arrives before the start
handshake has been answered, which design review R33 puts at the third or fourth clk_mem edge. It
called that cell input cell 0, and the RTL discarded it. Storing it would need the memory side to
take a cell before it has cleared, so the specification now follows the RTL: such a cell is
discarded and counted like any other, and the time deinterleaver synchronises on the first marked
cell after the handshake.

Change
------

One line of rtl/tdi_core.sv, in eco/eco1/rtl.patch. The drop event now covers every cell that
arrives while CONTROL.tdi_enable is set and is not taken::

   -  assign sync_drop = port_valid && !stopping && state == CORE_SYNC && !marker;
   +  assign sync_drop = port_valid && cfg_tdi_enable && !taking;

It changes the next state of one register, ``deinterleaver_core.ev_tdi_sync_drop``, whose output
feeds the TDI_SYNC_DROPS counter in core_regs. eco/eco1/registers.txt names it for the cone copy.

The cone
--------

``make eco1`` applies the patches to a copy of the RTL under build/dint/eco1/src, synthesizes the
copy with flow/synth.tcl, and scripts/cone_copy.py reads the register's fan-in cone from the new
netlist. The copy's register names equal release 1.1's, so the cone's seven inputs are found in
the final database by the names of the registers that drive them.

.. list-table::
   :header-rows: 1

   * - cone input
     - driving register
   * - ``deinterleaver_core.port_valid``
     - ``west.port_valid``
   * - ``deinterleaver_core.marker``
     - ``west.port_mode[7]``
   * - ``cfg_tdi_enable``
     - ``core_registers.cfg_tdi_enable``
   * - ``deinterleaver_core.flag_sync.q[1]`` (the memory side lost)
     - ``deinterleaver_core.flag_sync.q[1]``
   * - the state, three bits
     - ``deinterleaver_core.state[0]``, ``[1]``, ``[2]``

The cone has 10 cells: two nor3_1, one o21ai_1, two nor2_1, four inv_1 and one inv_2.
flow/functional_eco.tcl loads F17's final database, takes out the fill, locks every cell, creates
the 10 cells and their 10 nets, connects the register's D pin to the cone's output, and removes
what drove nothing after that: one gate, ``_131283_`` (sg13g2_nor3_2), the old cone's last gate.
The rest of the old cone still feeds other logic and stays. The new cells start at the register and
are legalized with everything else locked (largest move 13.9 um), the touched nets lose their wires,
and global routing (incremental) and detailed routing route them again. The antenna step of the
ECO stages (flow/antenna.tcl) then runs as in the flow, the fill goes back in by the same rule, and
the stage writes the database, netlist, DEF and GDS.

The strict antenna probe marked no gate on F17's GDS (runs/antenna_probe.rst, Probe of F17), so
eco/eco1/antenna_nets.txt lists no net and the stage adds no diode for it. On X2's GDS, ``make
antenna-probe ANTENNA_OUT=build/dint/eco1/antenna ANTENNA_GDS=build/dint/eco1/final/dint.gds
ANTENNA_DEF=build/dint/eco1/final/dint.def`` read ``pass antenna_probe 0 markers`` from 06:51 to
07:33 (41 min on one thread).

Trial on F17 (run X1)
---------------------

The first trial ran on release 1.1's own build (F17, flow of 2f110ed) with 4 threads, before the
diode step was written: 18 minutes from the database read to the GDS, 6 min 39 s of it in detailed
routing. The sign-off command's frozen check (signoff/dint_eco1.toml) read:

.. list-table::
   :header-rows: 1

   * - figure
     - X1
   * - cells_added
     - 10
   * - cells_removed
     - 1 (``_131283_``, listed under except)
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 26

The 26 nets are the 10 new nets, the 7 input nets, the old data net
``deinterleaver_core.sync_drop``, the two input nets of the removed gate, and 6 neighbours whose
wires the detailed router moved while it routed the others: ``_000023_``, ``_000024_``,
``core_registers.ev_tdi_read_error``, ``net48499``, ``net64425`` and the clock leaf net
``clknet_leaf_26_clk_core_tdi``. The leaf net keeps its driver and sinks (the frozen clock tree
passes); only its wire changed. The flow's extraction of X1 read the same worst slack as F17's at
every corner (setup +0.457, +2.093, +2.858 ns and hold +0.075, +0.026, +0.010 ns at the slow,
typical and fast corners).

A complete sign-off run of signoff/dint_eco1.toml on X1 passed its first 13 checks (lock, design,
size, structure, equiv, antenna, frozen, coverage, bench, crossings, gatesim, grid, placement) and
was then stopped by the kernel, out of memory, while other runs shared the machine. It was not run
again on X1, since the release run repeats it.

Bench
-----

eco/eco1/tests.patch changes the tdi_clock bench in the patched copy: reset_enable holds the
counter to the exact count, and three runs are new. Each expected count is every cell from the
enable (in mem_reset_traffic from the first cell after the clk_mem reset) to the marker that the
time deinterleaver stored as input cell 0. The cell stream pauses while the CONTROL write is in
flight, so that every counted cell arrives with the enable set. eco/eco1/bench_runs.txt keeps every
line that each run printed on both RTLs, with the commands.

.. list-table::
   :header-rows: 1

   * - run
     - expected rise
     - release 1.1 RTL
     - ECO 1 RTL
   * - reset_enable
     - 5
     - 0, fails
     - 5, passes
   * - handshake_marker: a marked cell 4 edges after the enable, the next marker 60 cycles later
     - 15
     - 11, fails
     - 15, passes
   * - core_reset_traffic: rst_core_n alone in mid-frame, a cell and a register read in the first
       cycle after the reset, no drop while the enable is clear, then the enable
     - 7
     - 2, fails
     - 7, passes
   * - mem_reset_traffic: rst_mem_n alone in mid-frame with the enable kept, a cell and a register
       read in the first cycle after the reset
     - 13
     - 2, fails
     - 13, passes
   * - enable_edge: the CONTROL write slid across the cell spacing in eight trials, from a stopped
       time deinterleaver with the stream running
     - 5 to 9 a trial
     - 0 to 3, fails all eight
     - passes all eight

The other five runs of the bench pass on both RTLs. The locked bench passes on the patched copy (17
of 17 items, `make ci-eco1`). In handshake_marker a scratch probe, not committed, put the end of the
start handshake about 21 clk_core edges after the enable.

Hand mutants of the changed line
--------------------------------

Eight variants of the patched line, each in its own copy of the RTL, ran the first nine runs of the
patched bench with Verilator in a scratch folder outside the repository. Seven were caught. The one
that left out the cell at the edge that writes CONTROL (``... && state != CORE_OFF``) passed all
nine, since every counting run held the stream still while the CONTROL write was in flight. The run
enable_edge was added for it, and the interface specification (AXI4-Lite slave port) now says at
which edge a CONTROL write takes effect. enable_edge fails on that mutant (two of eight trials one
short) and on the one that leaves out CORE_RELEASE (all eight).

.. list-table::
   :header-rows: 1

   * - sync_drop in the mutant
     - runs that fail
   * - ``port_valid && !taking``
     - resets_idle, reset_enable, core_reset_traffic
   * - ``cfg_tdi_enable && !taking``
     - the four counting runs
   * - ``port_valid && cfg_tdi_enable && taking``
     - the four counting runs
   * - ``port_valid && cfg_tdi_enable && !taking && !marker``
     - the four counting runs
   * - ``port_valid && !stopping && !taking``
     - handshake_marker, mem_reset_traffic
   * - ``port_valid && cfg_tdi_enable && !taking && state != CORE_OFF``
     - none of the nine; enable_edge
   * - ``port_valid && cfg_tdi_enable && !taking && state != CORE_RELEASE``
     - the four counting runs; enable_edge
   * - release 1.1's line
     - the four counting runs; enable_edge

Release run (X2)
----------------

The release run of 1.2 (Zipaquira-DINT releases, Release 1.2) rebuilt F17 from an empty build/,
and its database, DEF and netlist equal F17's byte for byte. ``make signoff`` then ran ECO 1 on it
with 12 threads: synthesis of the patched copy from 05:08 to 05:09 and the stage from the cone copy
to the GDS from 05:09 to 05:20 on 23 December, then the extraction to 05:23. The database, DEF and
netlist equal X1's byte for byte, so the trial at 4 threads and the release at 12 made the same
edit. The changes file of the stage reads::

   cells_added 10 cells_removed 1 cells_resized 0 cells_moved 0 nets_rerouted 19
   antenna_margin_diodes 0 antenna_pin_diodes 0 antenna_rounds 0

Its nets_rerouted counts only the nets that the stage touched. The sign-off command counts 26,
the 6 neighbours of X1 among them.

The sign-off run of signoff/dint_eco1.toml on X2 ran from 05:23 to 06:08 (2,683 s for its last
check, drc) and reads **SIGNOFF PASS**: 30 checks pass, the lock, frozen, equiv, rtl and goals among
them (runs/signoff.rst, Release run of 1.2). The goals check reads cells_added 10 (at most 10),
cells_moved 0 (0) and nets_rerouted 26 (at most 30), and power 50.89 mW (at most 64).

.. list-table:: Sign-off runs of F17 (before) and X2 (after)
   :header-rows: 1

   * - figure
     - before
     - after
   * - func setup, slow (ns)
     - +0.457
     - +0.457
   * - func setup, typical (ns)
     - +2.007
     - +2.007
   * - func setup, fast (ns)
     - +2.855
     - +2.855
   * - func hold, slow (ns)
     - +0.075
     - +0.075
   * - func hold, typical (ns)
     - +0.038
     - +0.038
   * - func hold, fast (ns)
     - +0.010
     - +0.010
   * - shift setup, slow (ns)
     - +17.170
     - +17.170
   * - shift setup, typical (ns)
     - +18.232
     - +18.232
   * - shift setup, fast (ns)
     - +18.732
     - +18.732
   * - shift hold, slow (ns)
     - +0.075
     - +0.075
   * - shift hold, typical (ns)
     - +0.038
     - +0.038
   * - shift hold, fast (ns)
     - +0.010
     - +0.010
   * - power, total (mW)
     - 50.89
     - 50.89
   * - power, clock network (mW)
     - 11.49
     - 11.49
   * - power, sequential (mW)
     - 23.06
     - 23.06
   * - power, SRAMs (mW)
     - 10.20
     - 10.20
   * - power, combinational (mW)
     - 6.14
     - 6.14

The figures were printed by ``scripts/report_compare.py`` from the report.json of the sign-off run
of F17 (release 1.1) and of X2. Every slack is unchanged to the picosecond. The total power rose by
0.6 uW (50.8872 to 50.8878 mW), the cell area by 54 um2 and the wire length by 709 um. The own
checks on X2 pass with F17's figures: the scan flush through all eight chains (11,754 flops), the
reset check, the clock figures (skew 0.452 ns, insertion 2.222 ns, means 0.105 ns apart) and the
hold report (312 buffers, 0.27% of 1,885,737 um2).

Not checked
-----------

- The mutation draws of the sign-off run hold no mutant in the changed line. The 30 mutants drawn
  over all modules and the 20 in control logic are those of release 1.1's sign-off run, line numbers
  of tdi_core.sv aside, with the same verdicts (one caught by a failing run where 1.1's hung) and
  the same survivor (cfg_slave's cfg_rresp, never reset). The hand mutants above stand in.
- enable_edge was added after the release run. The release run's coverage and mutants ran the nine
  earlier runs of the patched bench. ``signoff run signoff/dint_eco1.toml --only
  lock,design,bench,coverage,mutants`` at commit e195a3a, with all ten runs, passes every one of
  those checks (coverage 99.6% of lines and 98.8% of branches, mutants 29 of 30 and 20 of 20, the
  same survivor). The gate-level runs of the sign-off command use the locked bench only, so the
  ECO's netlist was not simulated with enable_edge.
- The handshake figure of the interface specification (about 30 clk_core edges) rests on the bench
  runs at the nominal clocks, not on an analysis of slower clk_mem rates.
- The edge at which clearing CONTROL.tdi_enable takes effect was not swept.
