Protocol models and bank check
==============================

The store model (model/murphi/tdi_store.m) follows tdi_mem after the repair of empty outputs and
of the unreadable range. Each output owns the prefetch entry reserved at its issue, reads return
in order into the entries of their own outputs, and a read that follows empty outputs while an
earlier read is outstanding queues its entry. An empty output of an unreadable range is issued
ahead of outstanding reads and writes its entry at the first clk_mem edge with no read beat due,
while one of the fill period still waits for every earlier read. The pointer to clk_core stops
before the oldest outstanding read. The range counts its unread slots and closes when the count
reaches zero, and a second failed burst adds the slots between the bursts that have not been
issued. The range counters take the flag of an issue one clk_mem cycle after it, as in the RTL.

Results
-------

``make model`` (two threads per model):

::

   PASS slots: 1358980 states, 19901208 rules fired in 162s.
   FAIL tdi_store: see build/murphi/tdi_store.log
           unread slot overwritten
           10724296 states, 101439178 rules fired in 79s.

make stops at the failing model, so the bank check did not run. The state count up to the first
error varies between runs with two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Rules
     - States
     - Rules fired
     - Time
     - Result
   * - tdi_store, before the repair
     - one read, two entries
     - 21,443,410
     - 236,308,068
     - 151 s
     - pass
   * - tdi_store
     - repaired
     - 10,724,296
     - 101,439,178
     - 79 s
     - unread slot overwritten
   * - tdi_store without resets, three RTL faults masked
     - repaired
     - more than 40,590,000
     - more than 107,927,902
     - 300 s
     - did not finish
   * - the same with one write burst outstanding
     - repaired
     - more than 44,110,000
     - more than 108,238,000
     - 300 s
     - did not finish

Sizes
-----

The ring, the delay, the bursts and the counters keep their sizes (2 rows, a 4-slot ring, bursts
of two slots, slots counted modulo 8). Two reads in flight and three prefetch entries are the
fewest with which a read can follow an empty output while an earlier read is outstanding, so
READS is 2 and PREFETCH is 3. The write-combining buffer keeps two entries. The queue of read
entries has one place against eight in the RTL, so that a full queue holds back an empty output.
Two write errors are allowed in a run without resets, so that a second failed burst can meet an
open range. A second read in flight or a third entry in use ends the resets and disables of its
run.

Checks
------

Every delivered entry must carry the output it was reserved for, and a prefetch entry may be
written only once the core side has taken its previous value. The checker keeps the unreadable
range as the interface specification states it and requires that an output of an unreadable
range be empty exactly when its source lies in that range. A failed response at the clk_mem edge
of the range's last issue is taken to find the range still open, because the specification does
not say which comes first. The data, order and overwrite checks of the earlier model are kept.
The old check that a write error poison came after some write error remains, and the stated
range check now gives the cause of each such empty output.

Faults found in the RTL
-----------------------

The model finds three faults in tdi_mem as repaired. The RTL is unchanged, so they stand as
misses.

Writes released by empty outputs. The lead of writes over completed outputs counts each
completion, and an empty output now completes ahead of outstanding reads. A burst can then be
issued to the address of a slot whose read is still outstanding, and AXI4 gives no order between
the read and the write. The shortest trace has a failed burst at slots 4 and 5 (ring addresses 0
and 1) and ends as follows.

::

   Rule "read address" fired.            ar[0]:4, reads:1 (slot 2, address 2)
   Rule "empty output" fired.            next_output:6
   Rule "empty output written" fired.    completed:5
   Rule "write address" fired.           next_write:7 (slot 6, address 2)
   Rule "controller takes write beat", failed: false fired.
           unread slot overwritten

Counting the lead from the pointer to clk_core, which advances only over outputs in order,
removes it in a scratch copy.

Range closed one cycle late. error_unread takes the flag of the range's last issue one clk_mem
cycle later, and a failed response in that cycle extends the range instead of starting a new
one. With a failed burst at slots 0 and 1, the issue of output 2 (slot 0) and a failed response
for slot 4 in the next cycle, slots 2 and 3 are delivered empty (empty output for a readable
slot). Taking the flag into the test for a new range removes it in a scratch copy.

Range kept open by an issue at the edge of a response. An output of a slot between two failed
bursts issued at the edge of the second response is counted neither in reads_beyond nor as
issued from the range, so error_unread stays one too high and the range never closes. A later
failed burst then extends it over slots that are readable. With bursts failing at slot 0 and at
slots 2 and 3, and output 1 (slot 1) issued at the edge of the second response, the range stays
open after its last slot has been issued, and the model delivers slot 7 empty once its slot
counters wrap past the stale end of the range. Subtracting that issue in the extension removes it
in a scratch copy.

Fault injection
---------------

Two faulty rules were run on scratch copies of the model, which were not kept. An empty output
that writes the entry after its own fails in 8 s (1,555,849 states) with a prefetch entry
overwritten before it was read. A range that opens with one unread slot less than its burst fails
within a second (62,912 states) with a read of an unreadable slot, after the range closed at the
first range counter step.

Not checked
-----------

The model does not pass, so nothing beyond the first fault has been checked on the repaired
rules with resets. With the three faults masked and without resets, the model ran past the
five-minute limit (over 40.6 million states at 300 s, and over 44.1 million with one write burst
outstanding instead of two), so it must be cut before it can pass
within the limit once the RTL is mended. That cut has not been made. Resets and disables are
checked only with one read in flight and at most two prefetch entries in use. The model leaves out
the queue depth of eight, bursts of more than two slots, the write data queue and the order of
the high and low words of a slot, and the staging of an output one cycle ahead of its issue,
which in the RTL decides between a read and an empty output from the range of the cycle before.
