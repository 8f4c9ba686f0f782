Placement P1 and P2: the queue pop path
=======================================

P1 (commit c72ae13) placed the RTL without the time deinterleaver at -1.202 ns on clk_core:

::

   Startpoint: columns.column[0].combiner.entry_valid[0]$_DFF_PN0_
   Endpoint: columns.column[2].combiner.entry[0][37]$_DFFE_PP_
      1.719 v _068025_/Y (sg13g2_nand2_1)   fanout 6, slew 0.940
     12.269   data arrival time
     -1.202   slack (VIOLATED)

The path runs from a queue head through the bank arbitration (bank compare, rotating priority, same-row
merge) back to the pop of another combiner's queue. Its first gates were minimum-size cells driving
slews near 1 ns, which placement's repair_design does not size for setup. The flow gained a setup
repair on the legal placement (commit 83532f2), and P2 met clk_core at +0.006 ns with 15 cells
resized. The arbitration logic was left as it is.
