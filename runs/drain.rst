Drain rate under writes-first arbitration
=========================================

The first workload run of the testbench (commit 637a130, bank ports giving every queue head priority
over reads) failed:

::

   FIGURE west_accept_pct 87.70
   ERROR ... west port accepted 5519 of 6293 cells offered while the previous frame drained
   frame 7 (format twist_long_order8, 8100 cells): cells at edges 31396 to 39495, first beat valid at 39503, last beat at 41888
   frame 9 (format column_short_order4, 4050 cells): ... first beat valid at -1

The long order-8 frame drained 1,620 beats in 2,385 cycles (0.68 beats per cycle) while the short
order-8 frame behind it arrived in 2,025 cycles. Its slot was still being read when the third frame
started, so that frame was dropped for want of a slot (DROP_NO_SLOT = 1).

Reads were given priority at each bank, with a queue head that lost to a read owed the bank in the
next cycle (commit 2fe56bb). The same run then printed `FIGURE west_accept_pct 100.00` and
`FIGURE frame_latency_cycles 7`. The bank check was brought to the new rule (commit 7b91188): every
layout keeps one queue entry at most, and the slowest pair of layouts drains at 0.957 beats per cycle.
