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

* Survivor 9 changes cfg_rresp only while cfg_rvalid is low. The AXI4-Lite slave drives
  cfg_rvalid low from reset, and the AMBA AXI and ACE Protocol Specification lets every other signal
  take any value during and after reset (section A3.1.2, Reset) and makes the payload of a channel
  valid only while its VALID is high (section A3.2.1, Handshake process). A master therefore never
  samples cfg_rresp while the mutant differs, the interface specification gives the signal no value
  there, and the register needs no reset. No test is written for it.
* Survivor 105 inverts the compare of the slot at the head of the read order with the slot being
  read, in the read sequencer's frame-present term. It is not redundant. With the compare inverted,
  the frame behind the one being read is not seen until the read is done, so its walk starts late and
  a stored frame leaves six edges after the previous one instead of in the next cycle. The errors
  run now stores two frames with grp_ready low and checks that the second one's first beat is valid
  at the edge after the first one's last beat, as the interface specification states (East port,
  Latency). A Verilator build of the bench with the compare inverted by hand fails there:

  ::

     ERROR at 1072165.1 ns, core edge 91139: frame 39 was valid at edge 90694, after frame 38 left at edge 90688

  and the unchanged RTL passes it (``frame 39 followed frame 38 without an idle cycle``). No
  equivalence check was run, because the test shows a difference at the ports.

The run on commit 5a83c05 (``signoff run signoff/dint.toml --only design,bench,coverage,mutants``,
677 s for the mutants on five threads) caught 29 of 30 and 20 of 20. The draw moved with the new
tests, and the slot compare is now mutant 106:

::

   106,control,caught,test=errors,"rtl/read_sequencer.sv:71: 'read_frame_slot == active_slot' inverted, in the logic of sequencer.frame_present"
   9,all,survived,,rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset

Survivor 9 is the only one left. Mutant 96 of the control draw (the clear condition of a prefetch
read stage in tdi_core) was proved to change no output and was replaced.
