Mutation runs
=============

`signoff run signoff/dint.toml --only mutants` draws 30 mutants over all modules and 20 in control
logic. The first run on the complete RTL (commit c491d81, about 510 s on 8 cores) passed its bars
with 26 of 30 and 17 of 20 caught, and left seven survivors:

::

   survivor 9 (all): rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset
   survivor 10 (all): rtl/cell_input.sv:205: west.frame_dropping is never reset
   survivor 19 (all): rtl/clock_gate.sv:8: formats.profile[0].store_gate.test_enable stuck at 0
   survivor 29 (all): rtl/word_combiner.sv:155: 'entry[i][SLOT_BIT] == cancel_slot' stuck at 0
   survivor 105 (control): rtl/read_sequencer.sv:71: 'read_frame_slot == active_slot' inverted
   survivor 108 (control): rtl/format_table.sv:184: fmt_wr_strb[2] stuck at 1 (START1)
   survivor 110 (control): rtl/word_combiner.sv:84: 'distance == j' stuck at 1

The bench gained a test for each (commits 82d4b1b and e15e0bc): a clk_core reset during a dropped
frame followed by stray cells, scan_mode high with the format clock gates open, a frame cut while its
words wait for a bank and overwritten through another column by the frame that takes its slot,
single-byte writes to every format word, and direct mode at orders 3 and 4. The run after them
(commit e15e0bc) caught 29 of 30 and 19 of 20. Two survivors remain:

* Survivor 9 changes cfg_rresp only while cfg_rvalid is low. The interface specification gives no
  value to a response signal while its valid is low, so no test can see it.
* Survivor 105 inverts a slot compare in the read sequencer's frame-present logic. No case tried at
  the ports (a frame being written in either slot with none stored, a frame read while the next is
  written, the latency of every workload frame) shows a difference. Whether the compare is redundant
  has not been analysed.
