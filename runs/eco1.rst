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
eco/eco1/antenna_nets.txt lists no net and the stage adds no diode for it.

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

A complete sign-off run of signoff/dint_eco1.toml on X1 (build/dint/signoff/eco1_trial) gave
TRIAL_VERDICT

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

The other five runs of the bench pass on both RTLs. The locked bench passes on the patched copy (17
of 17 items, `make ci-eco1`). In handshake_marker a scratch probe, not committed, put the end of the
start handshake about 21 clk_core edges after the enable.

Release run
-----------

RELEASE_RUN

Not checked
-----------

UNCHECKED
