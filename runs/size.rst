Synthesis size and GROUP_TABLES
===============================

The first full synthesis (flow/synth.tcl, Yosys with ABC mapped for delay at 11.764 ns, slow
corner) was run on commit c72ae13 with the time deinterleaver not yet connected, once with each
allowed table count.

.. list-table::
   :header-rows: 1

   * - GROUP_TABLES
     - logic_cells
     - synth_cells
     - cell area (um2)
   * - 2
     - 79,212
     - 79,639
     - 1,151,806
   * - 1
     - 70,214
     - 70,641
     - 1,014,240

One table comes nearer the planned 31,000 cells, so the block ships with GROUP_TABLES = 1, and a
code-rate change stalls the east port while software reloads the table. With the time deinterleaver
connected (commit c491d81) synthesis gives 78,179 logic cells and 1.141 mm2. Standalone synthesis of
the units gave the largest shares: the two group tables about 21,000 cells, the four write formats
about 15,600, the eight combiners with their queues about 19,000 and the eight bank ports about
15,000. The count stays under the 93,000 logic cells that the size check allows (1.5 times the
planned ceiling of 62,000), and `signoff run --only size` passes on it. The estimate of the plan was
about 2.5 times too low (design review R25).

A clock gate per table entry was tried to remove the storage hold multiplexers (commit f9da732). It
saved about 2,900 cells with two tables, but the bench ran five times slower under Verilator with
360 gated clocks (workload 5.6 s against 1.1 s), so it was taken back (commit 6bc47ee).
