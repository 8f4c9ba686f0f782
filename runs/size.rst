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

First synthesis of the two-table derivative
-------------------------------------------

The derivative dint_two_tables was synthesized with ``make LEVEL=dint_two_tables synth`` at commit
10a369e, with the same script as release 1.x, on the copy of rtl/ that carries ECO 1's patch and
GROUP_TABLES = 2. Its summary and the area lines of its statistics read::

   logic_cells 86195
   synth_cells 86617
   cell_area_um2 1271454.105600
   Chip area for module '\dint': 5505823.308200
     of which used for sequential elements: 646750.137600 (11.75%)

Release 1.1's netlist (build/dint/synth, 78,930 cells as in the sign-off record) reads 5,378,572 um2
with 10.71% sequential, and ECO 1's patched copy (build/dint/eco1/synth) is the same RTL as the
derivative's apart from GROUP_TABLES.

.. list-table::
   :header-rows: 1

   * - netlist
     - logic_cells
     - synth_cells
     - cell area (um2)
   * - release 1.1, GROUP_TABLES = 1
     - 78,508
     - 78,930
     - 1,144,203
   * - ECO 1's copy, GROUP_TABLES = 1
     - 77,839
     - 78,261
     - 1,140,059
   * - derivative, GROUP_TABLES = 2
     - 86,195
     - 86,617
     - 1,271,454
   * - derivative minus release 1.1
     - +7,687
     - +7,687
     - +127,251
   * - derivative minus ECO 1's copy
     - +8,356
     - +8,356
     - +131,395

The netlist is flat, so it gives no count per module. The difference of the cell counts in the two
statistics files shows where the cells went. The registers (sg13g2_dfrbpq_1) grow from 11,754 to
13,202, by exactly 1,448, which is the second table's 180 entries of 8 bits, its 7-bit tag and its
valid bit, and the clock gates from 7 to 8, its storage gate. At 48.99 um2 each the registers are
70,936 um2, 56% of the area added against release 1.1.

.. list-table:: Cell types that change most (counts from both statistics files)
   :header-rows: 1

   * - cell
     - release 1.1
     - ECO 1's copy
     - derivative
     - against ECO 1's copy
   * - sg13g2_dfrbpq_1
     - 11,754
     - 11,754
     - 13,202
     - +1,448
   * - sg13g2_nand2_1
     - 14,697
     - 14,334
     - 16,083
     - +1,749
   * - sg13g2_o21ai_1
     - 11,662
     - 11,637
     - 13,294
     - +1,657
   * - sg13g2_a22oi_1
     - 6,564
     - 6,663
     - 7,616
     - +953
   * - sg13g2_a21oi_1
     - 6,811
     - 6,955
     - 7,841
     - +886
   * - sg13g2_nor3_1
     - 1,894
     - 1,740
     - 2,239
     - +499
   * - sg13g2_inv_1
     - 9,170
     - 9,018
     - 9,449
     - +431
   * - sg13g2_nor2_1
     - 7,380
     - 7,165
     - 7,594
     - +429
   * - sg13g2_or4_1
     - 113
     - 123
     - 237
     - +114

The other 6,908 cells against ECO 1's copy (60,460 um2) are almost all two-level NAND, NOR and
AND-OR-invert gates, the forms in which ABC maps multiplexers and enables. They fit the second
table's per-entry write enables and its two 180-to-1 multiplexers of 8 bits, one for the read walk
and one for register reads, about 4.8 cells per added register. Against release 1.1 the other cells
are 6,239 (56,315 um2). The two counts differ because ECO 1's copy, which changes one assignment in
the time deinterleaver and no register, already maps 669 cells smaller than release 1.1. The
register count is therefore exact, and the other cells carry the noise of mapping the whole flat
netlist again, several hundred cells either way.

The 8,356 cells against ECO 1's copy agree with the 8,998 of the table trial above, and the
derivative stays under the 93,000 cells that the size check allows. The size check of the sign-off
command (``signoff run signoff/dint_two_tables.toml --only size``) was not run for this record, and
no synthesis per unit was made. The floorplan stage reads 1,271,742 um2 for the same cells from
their abstracts, and the derivative's outline and die area goal follow from that figure (plan,
Derivative with two group tables). The outline of release 1.1 (F17) comes in the same way from
1,144,451 um2, the abstract area of its netlist above, while release 1.x's die area goal was derived
from the netlist at RTL freeze (commit c491d81, 1,141,274 um2).
