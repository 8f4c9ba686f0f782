===========================
Zipaquira-DINT releases
===========================

Repaired RTL, not yet released
==============================

The RTL on main mends five faults of the west port and the time deinterleaver that lost cells or
delivered wrong frames in both configurations (runs/tdi_repair.rst). It also takes ECO 1's change
into rtl/ itself, so that both configurations are laid out again from their RTL, dint from rtl/ as
it stands and dint_two_tables from a copy with its own patch only. The candidates are release 1.3
(dint) and release 2.0 (dint_two_tables). Their layouts F20 and D6 (runs/runs.rst) both read
SIGNOFF PASS, and the own checks and the views pass on both (runs/signoff.rst, F20 and D6). They are
F18 and D5, whose sign-off runs failed on one SRAM clock pin's slew and whose own clock figure check
failed in shift mode, run again from the clock ECO stage with its mended rule. Neither candidate has
had a release run from an empty build/. The figures are in the README.

Release 1.2 stays signed off and is built from commit 4a5aed6, where ``make signoff`` rebuilds
release 1.1's database F17 and applies ECO 1 to it. ECO 1's patches, its cone copy
(flow/functional_eco.tcl, scripts/cone_copy.py) and its configuration signoff/dint_eco1.toml stay in
the tree as the record of that release, and run only at that commit.

What changed at the ports and registers
---------------------------------------

The ports, registers and figures of the specification are unchanged except for these behaviours,
which hold for both configurations (interface specification, sections named):

- The cell that the west port samples at the edge at which a CONTROL.tdi_enable write takes effect
  goes only to the time deinterleaver after a set and only around it after a clear (AXI4-Lite slave
  port). It was taken by both or by neither.
- The frame in progress is discarded and counted in TRUNCATED when the enable changes and when the
  time deinterleaver restarts after rst_mem_n. The cells of the new stream before its first frame
  start are stray cells (Enable and disable, Resets). A cut frame could be completed with cells of
  the other stream.
- The slots of lost cells enter the write buffer ahead of every later cell, one per clk_core cycle,
  so a cell four or more cycles after the previous one is lost only while the buffer is full
  (Losses and overload). Each lost slot cost a later cell.
- The empty cells of an unreadable range no longer wait for outstanding reads, so the read latency
  tolerance of 2.0 us holds with write error responses (AXI4 master port). One failed burst lost
  600 cells at 2.0 us in the bench part tdi_write_errors.
- The unreadable range counts as read once the output of every slot in it has been issued, and only
  then does a later error response start a new range (AXI4 master port). It was held open for up to
  R(R - 1) outputs longer.

Release 2.0
===========

Release 2.0 is the derivative ``dint_two_tables``: the function of the repaired RTL (Repaired RTL,
not yet released, above), ECO 1's counting included, with GROUP_TABLES = 2, on an outline of its own
at the same 54% starting utilization. It has its own sign-off level, signoff/dint_two_tables.toml,
with the locked limits of signoff/dint_two_tables.limits.toml (the limits of dint without the die
area goal, and a goal of 0 on bench_rate_change_gap_cycles), the project's power goal of 64 mW and
its own die area goal. How each configuration is built is in the plan (Derivative with two group
tables). Release 1.2 is built at commit 4a5aed6; main builds only the candidates, release 1.3 with
``make signoff`` and release 2.0 with ``make signoff-two-tables``.

Release 2.0 refers to layout D6, laid out by this commit's flow on 6 threads. It is a candidate and
not yet released. D6 reads **SIGNOFF PASS** at the locked limits of dint_two_tables, and the own
checks and the views pass on it (Sign-off run of D6 below). No release run from an empty build/ has
been made.

What changed at the ports and registers
---------------------------------------

The ports are those of release 1.2. Table 1 now exists: its entries ENTRY[1][k] and its tag TAG[1]
answer where release 1.x returns DECERR, and bits 9, 11 and 14:8 of STATUS and TABLE_TAGS now show
its valid bit, its in-use state and its tag. A frame takes the table whose valid tag equals its own,
table 0 when both match, and software loads one table while frames are read with the other, so a
code-rate change costs no east-port cycle (interface specification, Group tables and Code-rate
changes). The interface specification now also gives the response edge of every kind of register
access (AXI4-Lite slave port), the exact response to an access at each clk_cfg edge around the rise
of rst_core_n, what each reset does to a table load, and the bank order of a drain while the next
frame is written. These statements hold for both configurations, and the benches check them on
both.

Outline and size
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (D6)
     - release 1.2 (X2)
   * - synthesized cells
     - 87,292
     - 78,261
   * - cell area at synthesis (Liberty)
     - 1,299,663 um2
     - 1,144,203 um2 (release 1.1)
   * - die
     - 3,940.80 x 2,634.66 um, 10.383 mm2
     - 3,885.60 x 2,600.64 um, 10.105 mm2
   * - die area goal
     - 10.14 to 10.53 mm2
     - 9.91 to 10.28 mm2
   * - bands around the write-combining buffer
     - 90 um
     - 60 um
   * - rate_change_gap_cycles
     - 0
     - 2,179 (reload stall, no goal)

With one table, the repaired RTL synthesizes to 78,348 cells (F20, the candidate for release 1.3),
87 more than X2's patched copy.

Sign-off run of D6
------------------

D6 was laid out on 6 threads, up to detailed routing and its extraction at commit 66fe044, whose
inputs to those stages equal this commit's, and from the clock ECO stage on at commit 689b624
(runs/runs.rst, F20 and D6). ``make signoff-two-tables SIGNOFF_ARGS=--record`` on its final
database ran ``signoff run signoff/dint_two_tables.toml -j 12`` from 22:38 to 23:44 on 24 December,
with the own checks beside it and the views after it (runs/signoff.rst, Run of D6).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - sign-off of D6 (signoff/dint_two_tables.toml)
     - **SIGNOFF PASS**, 29 checks pass, LVS and goals among them. Setup +0.169 ns (func, slow),
       +1.975 typical, +2.820 fast, +16.790 in shift mode (slow); hold +0.012 ns (func, fast),
       +0.045 typical, +0.086 slow, +0.012 in shift mode (fast); power 51.34 mW at the typical
       corner on the bench workload; static IR drop 0.083% (0.99 mV); 0 DRC markers; coverage 99.7%
       of lines and 99.1% of branches; mutants 29 of 30 and 19 of 20
   * - own checks on D6
     - scan flush (13,477 flops in 8 chains), reset check (0 of 22 control outputs unknown), hold
       report (426 buffers, 0.32% of cell area) and clock figures (skew 0.532 ns in shift mode,
       insertion 2.417 ns, means 0.150 ns apart) pass
   * - views of D6 and ``make check-views``
     - check_views passes: 614 ports in the LEF, the Liberty views of three corners and the netlist,
       antenna areas, the LEF's 3,940.80 by 2,634.66 um as the die, the SDC of both modes

The run's --record wrote the rows of dint_two_tables in runs/signoff.csv.

Open items and limitations of 2.0
---------------------------------

- No release run from an empty build/ has been made. D6 was built from a copy of an earlier
  build folder, in two parts on two commits. From an empty build/, ``make LEVEL=dint_two_tables
  OUT=build/dint_two_tables SETUP=flow/dint_two_tables_setup.tcl THREADS=6 layout`` ahead of ``make
  signoff-two-tables`` runs D6's stages; that it gives D6 exactly rests on runs repeating at a fixed
  thread count.
- The strict antenna probe was not run on D6's GDS.
- Mutants 9 (cfg_rresp not reset) and 97 (low_ready left uncleared) survive the default draw
  (runs/mutants.rst).
- The seed-2 mutation draw reached its bar (26 of 30) on commit e0b9b44, before the repair, only
  with the two extra benches, which do not count at a release; the design's own bench alone caught
  22 of 30 of that draw. The draw was not repeated on the repaired RTL (runs/mutants.rst).
- The cause of the LVS short between two abutting cells' outputs that the derivative's earlier
  layouts D3 and D4 showed is not found; D6's placement does not have it (runs/derivative.rst).
- The block reports no tag of a stored frame, and a frame whose table changes in the last edges
  before its first beat is read can be up to five edges late (design review D1 and D2; integration
  notes, Demapper and software).
- The design review rows D4 (end edges of a table's use), D6 and D7 have no bench test.


Release 1.2
===========

Release 1.2 of ``dint`` is release 1.1 with ECO 1, a functional ECO on release 1.1's final database
F17. The RTL and flow scripts of release 1.1 stay as they are, so that make still builds F17 from
them. ECO 1 keeps its RTL and bench changes as patches in eco/eco1, which make applies to a copy
under build/dint/eco1, and its own stage, flow/functional_eco.tcl, edits F17's database. Its
sign-off configuration, signoff/dint_eco1.toml, includes the same locked limits as
signoff/dint.toml, keeps the power goal of 64 mW and adds a [frozen] table and goals of its own.
The record of the ECO is runs/eco1.rst.

What changed
------------

At the registers, only the next state of ``deinterleaver_core.ev_tdi_sync_drop`` changes. The event
that increments TDI_SYNC_DROPS now covers every cell that arrives while CONTROL.tdi_enable is set
and is not taken into the time deinterleaver, so the cells of the start handshake after the enable
and after a reset of either side are counted. Release 1.1 counted only the unmarked cells that
arrived after the handshake. The interface specification (Synchronisation) now says that a marked
cell that arrives before the handshake has ended is discarded and counted, and that the time
deinterleaver synchronises on the first marked cell after it.

The interface specification (East port, Latency) also now gives the first beat of a frame that
completes while the previous frame drains as the later of the edge after the previous last beat and
the frame's own latency alone. That is what the read side of release 1.1 already does, so no RTL
changed for it. The frame timing bench checks it (run drain_follow).

What did not change
-------------------

The sign-off command's frozen check holds the ECO's database to F17's: ports, pin shapes, pin order,
outline, the place of every cell of F17 but the one removed gate, and the clock tree (its cells,
places and sinks) are unchanged. The views' LEF and both SDC files equal those of F17. The Liberty
views' arcs move by at most 4.8 ps (slow corner), and the clock insertion figures of the views are
unchanged.

ECO figures
-----------

The ECO's final database is X2, built in the release run below (runs/eco1.rst). The figures are
the sign-off runs' of F17 (release 1.1) and X2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F17
     - X2
   * - cells added, removed, resized, moved
     - not an ECO
     - 10, 1, 0, 0
   * - nets rerouted
     - not an ECO
     - 26 (20 that the edit touches, 6 neighbours)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.457 / +2.007 / +2.855
     - +0.457 / +2.007 / +2.855
   * - hold slack, func, slow / typical / fast (ns)
     - +0.075 / +0.038 / +0.010
     - +0.075 / +0.038 / +0.010
   * - setup slack, shift, slow / typical / fast (ns)
     - +17.170 / +18.232 / +18.732
     - +17.170 / +18.232 / +18.732
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.075 / +0.038 / +0.010
     - +0.075 / +0.038 / +0.010
   * - power, typical corner, bench workload (mW)
     - 50.8872
     - 50.8878
   * - standard cell area (um2)
     - 1,885,682
     - 1,885,737
   * - synthesized cells (files.synth)
     - 78,930
     - 78,261 (the patched copy, synthesized again)

The release run
---------------

A clean clone of the repository in an empty build/, with the lock folder beside it, ran the release
in two make invocations on the same build/, 12 threads throughout:

1. ``make layout THREADS=12`` at commit e0fb78f (release 1.1) from 02:56 to 05:06 on 23 December
   built F17 from synthesis to its final extraction, 2 h 10 min. Its final database, DEF and netlist
   equal those of release 1.1's own F17 byte for byte.
2. The checkout was brought to commit 26a0ad3, which adds ECO 1, its sign-off configuration and the
   records, and changes no file that the stages of F17 read. That Makefile gives the three
   extractions content stamps, which the first make did not write, so they were written from the
   same inputs and dated as their databases before the second make. ``make signoff THREADS=12
   SIGNOFF_ARGS=--record`` then found F17 up to date, built ECO 1 (X2) from 05:08 to 05:23 while the
   sign-off command judged F17, and ran the sign-off command on X2 from 05:23 to 06:08, the own
   checks on both databases and the views of X2.

The second make ended with status 2, because the first sign-off run of F17 gave no verdict. The
kernel stopped that run at about 05:37, out of memory, after its corners check: two sign-off runs
side by side needed more than the machine's 47 GB. make went on with the rest. The same command,
``signoff run signoff/dint.toml -j 12 --out build/dint/signoff/full --record``, ran again alone on
the same build from 06:08 to 06:50. The Makefile now runs the two sign-off runs one after the
other.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - sign-off of X2 (signoff/dint_eco1.toml)
     - **SIGNOFF PASS**, 30 checks pass, the lock, frozen, equiv, rtl and goals among them
   * - sign-off of F17 (signoff/dint.toml), run again alone
     - **SIGNOFF PASS**, 29 checks pass, every figure of runs/signoff.csv equal to release 1.1's
   * - own checks on F17
     - scan flush, reset check, clock figures (skew 0.452 ns, insertion 2.222 ns, means 0.105 ns
       apart) and hold report (312 buffers, 0.27%) pass
   * - own checks on X2
     - scan flush (11,754 flops in 8 chains), reset check, clock figures (skew 0.452 ns, insertion
       2.222 ns, means 0.105 ns apart) and hold report (312 buffers, 0.27% of 1,885,737 um2) pass
   * - strict antenna probe on X2's GDS (``make antenna-probe`` with ANTENNA_OUT, ANTENNA_GDS and
       ANTENNA_DEF set to build/dint/eco1), run after make, 06:51 to 07:33
     - ``pass antenna_probe 0 markers``
   * - views of X2 and ``make check-views``
     - built from 06:26 to 06:35; ``pass check_views 614 ports in lef, liberty slow/typical/fast and
       netlist, antenna areas on every pin that joins a cell, lef 3885.60 by 2600.64 um as the die,
       sdc func/shift clean``; the LEF and both SDC files equal F17's byte for byte

The two sign-off runs wrote runs/signoff.csv, the rows of dint from the second run of F17 and those
of dint_eco1 from X2's. The ECO's bench run enable_edge came after the release run (runs/eco1.rst,
Not checked).

Open items and limitations of 1.2
---------------------------------

signoff/pending is empty. The open items and limitations of release 1.1 below still apply, with
these changes:

- Both gaps between the interface specification and the RTL that the mutation work found are
  closed: TDI_SYNC_DROPS by ECO 1, the east port's first beat after a drain by the specification.
- One make signoff from an empty build/ was not run in one invocation: the release run took two on
  the same build/, and the sign-off of F17 ran a second time, outside make, after the kernel stopped
  it.
- The mutation draws hold no mutant in the changed line; eight hand mutants of it stand in, all
  caught once enable_edge was added.
- The handshake figure of the interface specification rests on bench runs at the nominal clocks.

Release 1.1
===========

Release 1.1 of ``dint`` is pass P17: the RTL of commit 47c8e91 and the flow of commit 2f110ed. It
keeps every target of release 1.0 and lowers the power at the typical corner on the bench workload
from 79.54 mW to 50.89 mW, under the goal of 64 mW that signoff/dint.toml sets. The release
commit, the one that adds this section, differs from 2f110ed in records and documents only.

Changes since 1.0
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - effect
   * - the time deinterleaver's clocks are gated while it is disabled and idle (commit 47c8e91, an
       RTL change after freeze named for F4's power report; doc/plan.rst, Time deinterleaver clock
       gates)
     - 2.87 mW less in the tree and 6.32 mW less in the registers on the stand-in estimate
       (runs/clock_power.rst, Run C12); a bench of its own (tests/tdi_clock) runs as an extra bench
   * - the clock tree stage sizes each tree buffer to its load, removes repeaters and keeps the
       builder's delay buffers, except those above registers that arrive late
     - 18.9 mW less clock network on the stand-in estimate (runs/clock_power.rst); clk_core skew
       0.430 ns after the tree stage (C16) against 0.589 ns in C12
   * - placement puts the single register of each SRAM output at its pin, past any buffer that
       timing-driven placement added, or at the spine end of the band where the pin faces another
       macro (doc/plan.rst, SRAM pin cells)
     - global routing ends at clk_core +0.254 ns (G16) against -0.287 ns (G12) and release 1.0's
       -0.077 ns (G5)
   * - placement and repair hold a 0.8 ns slew target, and the ECO loop buffers weak drivers of slow
       nets (runs/setup_margin.rst)
     - an ECO trial with the weak-driver buffers on release 1.0's database (E8) took setup from
       +0.001 to +0.133 ns
   * - the ECO stages repair every gate within a 30% antenna margin and each SRAM input with its
       inside metal counted (flow/antenna.tcl)
     - 232 margin diodes and 2 SRAM pin diodes in the clock ECO of P16
   * - the clock ECO gives each register on a trunk net a leaf buffer of its own
     - F16's only clock slew miss (161.58 ps against 150 ps at the typical corner) is removed
   * - benches: reset_enable in the clock gate bench and the frame timing bench (tests/frame_timing)
     - the tdi_sleep reset value and seed-2 mutants 14, 25 and 101 are caught (runs/mutants.rst)

The release run
---------------

The checkout that built P16 from an empty build/ on 12 threads (runs/runs.rst, rows P16 to F16)
was brought to commit 2f110ed, whose only flow change since 6925ad1 is the clock ECO's trunk-net
rule, and ran ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` again with the lock folder beside it.
make found synthesis to detailed routing up to date by their inputs' content and rebuilt the clock
ECO, the ECO loop and the final stage from 21:20 to 22:02; the sign-off command ran from 22:02 to
22:53 and wrote runs/signoff.csv. The own checks ran beside it with ``make signoff-checks
THREADS=2 CHECKS_OUT=build/dint/checks_f17`` on the same final database. Every figure below comes
from that run, F17, unless it names another. The flow was not run from an empty build/ in one go
for this release: the stage times of P16 and F17 on 12 threads, read from their files' times, add up
to about 1 h 50 min (synthesis to placement 16 min, clock trees 5 to 11, global routing 21, detailed
routing 24, clock ECO 13, one ECO round 22, final stage and extraction 6).

Sign-off verdict
----------------

The run reads **SIGNOFF PASS**: 29 checks pass, in both modes at all three corners, with the lock
compared. The record check does not apply to a run that writes the record. The tool's lines are in
runs/signoff.rst (Run of F17), and its last lines read:

::

   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_west_accept_pct=100 bench_frame_latency_cycles=7 synth_cells=78930
     die_area_um2=1.0105e+07 core_area_um2=9.9649e+06 cell_area_um2=1.8857e+06
     wire_length_um=9.2477e+06 power_mw=50.887 period_ns=11.764 setup_slack_ns=0.45693
     hold_slack_ns=0.010492 timed_endpoints=52072 exceptions=12 excepted_endpoints=260
     max_delays_ns=43.292
   SIGNOFF PASS dint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Release 1.1 against release 1.0, sign-off runs of F17 and F4
   :header-rows: 1

   * - figure
     - 1.0 (F4)
     - 1.1 (F17)
   * - power, typical corner, bench workload
     - 79.54 mW
     - 50.89 mW
   * - of it in the clock network
     - 33.57 mW
     - 11.49 mW
   * - sequential
     - 29.70 mW
     - 23.06 mW
   * - SRAMs
     - 10.21 mW
     - 10.20 mW
   * - combinational
     - 6.07 mW
     - 6.14 mW
   * - setup, func slow
     - +0.0014 ns
     - +0.4569 ns
   * - hold, func fast
     - +0.0112 ns
     - +0.0105 ns
   * - standard cell area
     - 1,919,412 um2
     - 1,885,682 um2
   * - synthesized cells
     - 78,267
     - 78,930
   * - die area
     - 10,085,373 um2
     - 10,105,047 um2
   * - clock skew / insertion / spread of the means (own check)
     - 0.553 / 2.441 / 0.229 ns
     - 0.452 / 2.222 / 0.105 ns
   * - hold buffers (own report)
     - 361, 0.31%
     - 312, 0.27%

The own checks (scan flush, reset check, clock figures, hold report) pass on F17's database
(runs/signoff.rst, Own checks (F17)). The clock network power fell by 22.08 mW and the sequential
power by 6.64 mW. The stand-in estimates of runs/clock_power.rst put most of the first on the sized
trees and the second on the time deinterleaver's clock gates.

Hand-off
--------

The hand-off work ran on a copy of the release build, with F17's final database, its sign-off run
and the own checks of F17, at commit e0fb78f, and the views were built later in the same build at
commit b2d3e82 (below). The flow was not run.

.. list-table:: Hand-off steps on F17
   :header-rows: 1
   :widths: 30 30 40

   * - step
     - verdict
     - figures
   * - ``make antenna-probe`` on F17's final GDS
     - ``pass antenna_probe 0 markers``
     - deck run 2,337 s on one thread (antenna probe record, section Probe of F17)
   * - ``make test-antenna-probe``
     - pass
     - the long unprotected wire marked at 827.8, and the missing GDS, cut report and changed deck
       refused, in 8 s
   * - worst paths of both modes at every corner
     - printed from the sign-off run's reports
     - Worst paths of F17
   * - ``make views THREADS=2`` on F17's final database
     - built
     - 23 December, 03:55 to 04:10 by the times of its files
   * - ``make check-views``
     - ``pass check_views 614 ports in lef, liberty slow/typical/fast and netlist, antenna areas on
       every pin that joins a cell, lef 3885.60 by 2600.64 um as the die, sdc func/shift clean``
     - 175 inputs with a gate area, 432 outputs with a diffusion area, 7 unread inputs with neither
   * - ``make test-check-views``
     - pass
     - the check fails on each bad input: a LEF without llr_valid, a LEF without antenna areas and an
       SDC naming llr_ready
   * - integration notes
     - outline, supply, power, scan chains and clock gate sequence of F17, and the pin, clock and
       port tables printed from the views of F17
     - Zipaquira-DINT integration notes

The views were built at commit b2d3e82. Its views rules and scripts (flow/views.mk, flow/views.tcl,
flow/sdc_view.tcl and scripts/check_views.tcl) and its constraints equal those of the release, and
its extraction rules follow content stamps, so make found F17's final extraction up to date and did
not run it again. The views' GDS, netlist and three SPEF files equal F17's final files byte for
byte.

Open items and limitations of 1.1
---------------------------------

signoff/pending is empty. The open items and known limitations of release 1.0 below still apply,
with these changes:

- Not run on 1.1: a second sign-off run without ``--record`` against the committed
  runs/signoff.csv.
- The strict antenna probe marks no gate on F17, so the two nets that it marked on F4 are closed.
- Margin. Functional setup at the slow corner closes with +0.457 ns, so the flow's own ECO target of
  +0.03 ns is met. Hold at the fast corner closes with +0.0105 ns.
- Specification gaps found by the mutation work and not checked by any test (runs/mutants.rst): a
  frame completed fewer than seven edges before the previous frame's last beat does not follow it at
  the next edge, and TDI_SYNC_DROPS leaves out the cells before the start handshake. Release 1.2
  closes both (Release 1.2, What changed).
- Verification. tdi_mem's idle term has no test, because no input that the interface specification
  allows reaches it (doc/plan.rst, Verification). The seed-2 mutant draw catches 24 of 30. The extra
  benches run in coverage and mutants only, not in the bench and gate-level checks.
- No ATPG of the clock gates or of any logic (design review R30).

Release 1.0
===========

Release 1.0 of ``dint`` is the final pass of the closure, P10: the RTL of commit 8c64ac2 (frozen at
c491d81, with one change since, design review R23) and the flow of commit c3788a6. The release
commit, the one that adds this document, differs from c3788a6 in records and documents and in the
views script and its check (commit 7374583), none of which is an input of a flow stage or of the
sign-off run, so the final database of the release comes from the flow of c3788a6.

The release run
---------------

A clean checkout of c3788a6 in an empty ``build/`` ran the flow from synthesis to the final database
and its extraction with ``make signoff THREADS=12 SIGNOFF_ARGS=--record``; that run F4 wrote the
committed runs/signoff.csv. The same checkout, brought to commit 711363d (records and documents
only, so make found every flow stage up to date by its inputs' content) and with the lock folder
beside it, then ran ``make signoff THREADS=12`` without ``--record``, so that the record check
compared the run with the committed runs/signoff.csv, and ``make views``, ``make check-views`` and
``make test-check-views``. Every figure below comes from that run, called the release run, unless it
names another.

The flow ran from 14:21 to 19:30 on 21 December (5 h 9 min) and its record run of the sign-off
command ended at 21:02. The release run's sign-off command ran from 21:53 to 23:25, and its own
checks ended at 23:50. ``make views`` first ran at 711363d from 21:54 to 22:06; once the
views script gave the abstract's pins their antenna areas (commit 7374583), the checkout was brought
to that commit and ``make views``, ``make check-views`` and ``make test-check-views`` ran again
from 22:11 to 22:19, rebuilding every view session.

Contents
--------

The release is the repository at the release commit. Nothing built is committed: the views are
rebuilt from it with

::

   make signoff THREADS=12     # the flow from an empty build/, the sign-off run and the own checks
   make views                  # the hand-off views in build/dint/views/
   make check-views            # the views held to the netlist and the final DEF

at 12 threads, the count at which the pass repeats exactly. ``make views`` writes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``dint.gds``
     - final layout with the kit's standard-cell and SRAM layouts merged, no metal fill
   * - ``dint.lef``
     - abstract: signal pins with the gate and diffusion areas that their nets join inside the
       block, the VDD and VSS straps on TopMetal1, obstructions on Metal1 to TopMetal1
   * - ``dint.v``
     - final netlist
   * - ``dint_func.sdc``, ``dint_shift.sdc``
     - constraints of each mode as the block's users read them
   * - ``dint_slow.lib``, ``dint_typical.lib``, ``dint_fast.lib``
     - timing model of the functional mode, each corner written in a session of its own
   * - ``dint_slow.spef``, ``dint_typical.spef``, ``dint_fast.spef``
     - the flow's final extraction per corner
   * - ``clocks.txt``
     - insertion delay per clock pin, worst slack per port group and between clk_core and clk_cfg,
       per mode and corner

The integration notes (doc/integration.rst) give the outline, pins, supply, clocks, resets, modes,
interface budgets and the DRAM and software requirements, with the figures of the release run.

Sign-off verdict
----------------

The release run reads **SIGNOFF PASS**: 30 checks pass, in both modes at all three corners, with
the lock compared and the run's figures held to runs/signoff.csv by the record check. The tool's
lines, wrapped at 100 characters and otherwise unchanged:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        17 of 17 items passed, 63 s
   PASS  structure    7 of 7 items passed, 94 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 18
           note: unread inputs that are listed: 7
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 245 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  crossings    6 of 6 items passed, 363 s
           note: declared related, and left to timing where the SDC times them together: clk_core,
             clk_cfg
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are
             not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a
             [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the
             bench
   PASS  antenna      1 of 1 items passed, 398 s
   PASS  placement    3 of 3 items passed, 417 s
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 900 s
           note: survivor 9 (all): rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset
   PASS  grid         7 of 7 items passed, 1244 s
   PASS  power        5 of 5 items passed, 1667 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  parasitics   3 of 3 items passed, 1700 s
   PASS  electrical   19 of 19 items passed, 1704 s
   PASS  slack        42 of 42 items passed, 1718 s
   PASS  corners      12 of 12 items passed, 1722 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times
             1.12 and 0.88
   PASS  macros       11 of 11 items passed, 2563 s
   PASS  rtl          6 of 6 items passed, 2637 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 2982 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over its
             51 pin shapes on TopMetal1
   PASS  exceptions   3 of 3 items passed, 2986 s
   PASS  constrained  19 of 19 items passed, 2986 s
   PASS  clocks       16 of 16 items passed, 2986 s
   PASS  sdc          22 of 22 items passed, 2988 s
   PASS  routing      6 of 6 items passed, 3677 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  lvs          11 of 11 items passed, 4189 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 5499 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
             10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_west_accept_pct=100 bench_frame_latency_cycles=7 synth_cells=78267
     die_area_um2=1.0085e+07 core_area_um2=9.9454e+06 cell_area_um2=1.9194e+06
     wire_length_um=9.1671e+06 power_mw=79.543 period_ns=11.764 setup_slack_ns=0.001353
     hold_slack_ns=0.011184 timed_endpoints=52053 exceptions=12 excepted_endpoints=258
     max_delays_ns=43.292
   SIGNOFF PASS dint: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Worst slack in ns by mode and corner, from the run's own extraction
   :header-rows: 1

   * - mode
     - slow, setup / hold
     - typical, setup / hold
     - fast, setup / hold
   * - func
     - +0.0014 / +0.0858
     - +2.1817 / +0.0409
     - +2.9684 / +0.0112
   * - shift
     - +17.1265 / +0.0857
     - +18.0816 / +0.0408
     - +18.6320 / +0.0112

The worst setup path runs from columns.column[5].combiner.entry[0][81] to
column[6].combiner.entry[1][79], and the worst hold path ends at bank 6's A_ADDR[0]
(runs/p10_paths.rst). Other figures of the run: die 10,085,373 um2 inside the goal of 9.91 to
10.28 mm2, standard cells 1,919,412 um2, 9,167,064 um of signal wire, power 79.5 mW at the typical
corner on the bench workload (33.6 mW in the clock network, 10.2 mW in the SRAMs), static IR drop
0.080% on VDD and 0.078% on VSS, 0 DRC markers from the kit's main rules, 0 router violations.
The gate-level simulation of the final netlist passes all 24 runs and measures a frame latency of
7 cycles, as the RTL does; the bound is 8.

The own checks ran after the sign-off command in the same ``make signoff THREADS=12``, on the same
final database and netlist, into build/dint/checks, and ended at 23:50:

::

   pass scan_flush 8 chains of 1468 to 1471 flops, 11751 of 11751 scan flops, at least 10856 bits
        out intact on each
   pass xcheck 0 of 22 control outputs unknown after reset in 148 samples
   pass clock_figures worst skew 0.553 ns (shift slow clk_scan), insertion 2.441 ns (func slow
        clk_core), pair 0.229 ns (shift slow clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns
   pass hold_report 361 hold buffers, 5895.1 um2, 0.31% of 1919412 um2 of standard cells against
        10% (buffers and um2 by binding corner: slow 0, 0.0; typical 0, 0.0; fast 361, 5895.1; by
        cause: sram_input 251, 4098.8, port_input 36, 587.9, scan_within_tree 58, 947.1, other 16,
        261.3)

All four pass, and the tables they wrote (scan_flush.txt, xcheck.txt, clock_figures.txt and
hold_report.txt) equal byte for byte those of F4's own checks.

Hold report
-----------

The own hold report on the final database of F4, by scripts/hold_report.tcl in the release run's own
checks, is committed as runs/hold_report.rst: 361 hold buffers, all sg13g2_dlygate4sd3_1, 5,895.1
um2, 0.31% of the 1,919,412 um2 of standard cells against the budget of 10%. Every buffer binds at
the fast corner, where the least slack through a buffer is +0.053 ns.

.. list-table:: Hold buffers by cause, all bound at the fast corner
   :header-rows: 1

   * - cause
     - buffers
     - um2
   * - SRAM inputs
     - 251
     - 4,098.8
   * - clk_core/clk_cfg paths
     - 0
     - 0.0
   * - port inputs (llr_data, with 0 ns minimum input delay)
     - 36
     - 587.9
   * - scan links between trees
     - 0
     - 0.0
   * - scan links within a tree
     - 58
     - 947.1
   * - other: clk_mem to clk_core Gray pointers and mem_done, timed as one clock in shift mode
     - 16
     - 261.3
   * - total
     - 361
     - 5,895.1

Open items
----------

signoff/pending is empty: the sign-off command has no open item. What the release does not sign off:

- The kit's extra DRC rules and the density rules were not run (``extra_rules = false`` in
  signoff/dint.toml; the block GDS has no metal fill). Both are left to the chip.
- DRC and LVS inside the ten SRAMs: the sign-off command treats them as black boxes and checks
  every connection to their pins.
- Capture mode and fault coverage: only the functional and shift modes are constrained and timed,
  and no ATPG patterns were produced. Equivalence and the RTL comparison hold scan_en at 0.
- Crossings inside the two-port buffers, which take unrelated clocks, are not seen by the crossing
  check; Gray coding and data stability rest on the bench.
- Glitch power: the activity comes from a simulation without cell delays.
- Antenna on nets that cross the block edge: the abstract gives gate and diffusion areas but not
  the partial metal area of the block's own wire (doc/integration.rst, Hand-off views).

Known limitations
-----------------

These come from the design review (doc/design_review.rst), the plan and the runs; none of them is a
miss of the sign-off command.

- Size. The block holds 78,267 standard cells as synthesized, 2.5 times the plan's 31,000 (design
  review R25), on a 10.09 mm2 die. It ships with one group table, so a frame of another code rate
  waits on the east port until software has reloaded the table (design review R22).
- Direct mode is specified and accepted up to order 4 only (design review R23); a FORMAT write that
  enables it above order 4 ends with SLVERR.
- DRAM read latency. At 16 rows in the smallest ring the time deinterleaver tolerates 250 clk_mem
  cycles (2.0 us) of read latency with the reads accepted, and loses cells at 260
  (runs/tdi_read_latency.rst); the controller must accept about L / 5.9 + 2 reads outstanding at a
  latency of L cycles.
- Modes. Only the functional and shift modes are constrained and signed off. Capture is not a timed
  mode, no ATPG patterns or fault coverage were produced, and the equivalence checks compare only
  with scan_en low. The Liberty views model the functional mode alone.
- Margin. Functional setup at the slow corner closes with +0.0014 ns; the flow's own ECO setup
  target of +0.03 ns is not met. The chip has no room for more derate or uncertainty on these paths
  than the constraints' 5% and 0.33 ns.
- Clock trees. The clock figures are brought inside their limits by a clock ECO on the routed
  database (buffers at the clock pins, delays on early sinks, root delay cells matched), not by the
  clock tree stage; the means of the three trees in shift mode lie 0.229 ns apart against
  0.3 ns.
- Power and IR drop are estimates: power is the average over the bench workload at the typical
  corner from a simulation without cell delays, so glitch power and peak current are not given, and
  the IR drop is static with every TopMetal1 strap held ideal.
- Physical checks left to the chip: metal fill and the density rules, the kit's extra DRC rules,
  and LVS inside the SRAMs (doc/integration.rst, Supply).
- Crossings. The crossing check is structural; Gray coding and the data's stability are covered by
  the bench, and crossings inside the two-port buffers are not seen by it.
- Antennas under a stricter reading. The sign-off antenna check and the kit's deck pass, but a copy
  of the kit's deck in which a diffusion protects a gate only from the layer that joins them marks
  8 gates on two nets at ratios of 201.9 and 209.2 against 200: the read register of bank 3's
  A_DOUT[16], and two gates inside the combine buffer SRAM near its A_BIST_ADDR[7] pin
  (runs/antenna_probe.rst), both under the 220 that the sign-off command's notes on the kit let
  stand. Neither was traced further or repaired.
- Verification. Mutant 9 survives: cfg_rresp is not reset, which no port-level test can see, since
  AXI4-Lite reads RRESP only while RVALID is high (runs/mutants.rst).
- Run time. On this machine at 12 threads the flow from an empty build/ took 5 h 9 min (P10), the
  whole sign-off run 1 h 32 min in both runs of F4, and the own checks 25 min after it in the
  release run: about 7 hours in all.
