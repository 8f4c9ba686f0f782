Protocol models and bank check
==============================

The store model (model/murphi/tdi_store.m) follows tdi_mem after the repair of empty outputs and
of the unreadable range. Each output owns the prefetch entry reserved at its issue, reads return
in order into the entries of their own outputs, and a read that follows empty outputs while an
earlier read is outstanding queues its entry. An empty output of an unreadable range is issued
ahead of outstanding reads and writes its entry at the first clk_mem edge with no read beat due,
while one of the fill period still waits for every earlier read. The pointer to clk_core stops
before the oldest outstanding read, and the lead of writes counts down with that pointer, not with
each completion. The range counts its unread slots and closes when the count reaches zero, and a second failed
burst adds the slots between the bursts that have not been issued. An output is judged against
the range one clk_mem cycle after its issue, as the range stands then, and a failed response in
that cycle starts a new range if the output was the range's last unread slot.

Results
-------

``make model`` runs the store model in two parts with two threads each. Part 0 has one reset or
disable in a run and read errors, and part 1 has up to two write errors and neither resets nor
read errors. ``make model`` itself has not been run to the end. Part 1 was run alone with the
commands of run.sh and two threads, and its verifier reported:

::

   No error found.
   38843882 states, 211074134 rules fired in 296s.

Part 1 passes on the rules of tdi_mem after the lead and range repair, but at 296 s it leaves no
margin under the five-minute limit on this machine while two layouts run. Part 0 was run with one
thread only and had not finished at 300 s (15,790,000 states, 626,000 in the queue), so it has not
passed. The slots model and the bank check were not run. The full model with two resets and
write errors in one run stopped after 33.5 million states in 322 s on the narrow slot counter
described under Checks, not on the RTL.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - tdi_store before the lead and range repair
     - 10,724,296
     - 101,439,178
     - 79 s
     - unread slot overwritten
   * - tdi_store, one run (2 resets, 2 write errors)
     - more than 33,500,000
     - more than 501,878,000
     - 322 s
     - stopped at a counter wrap of the model
   * - tdi_store, one run (1 reset, read errors before write errors)
     - more than 31,630,000
     - more than 213,462,000
     - 300 s
     - did not finish
   * - tdi_store part 0, one thread
     - more than 15,790,000
     - more than 226,314,000
     - 300 s
     - did not finish
   * - tdi_store part 1
     - 38,843,882
     - 211,074,134
     - 296 s
     - pass

Sizes
-----

The ring, the delay, the bursts and the counters keep their sizes (2 rows, a 4-slot ring, bursts
of two slots, slots counted modulo 8). Two reads in flight and three prefetch entries are the
fewest with which a read can follow an empty output while an earlier read is outstanding, so
READS is 2 and PREFETCH is 3. The write-combining buffer keeps two entries. The queue of read
entries has one place against eight in the RTL, so that a full queue holds back an empty output.
A second read in flight or a third entry in use ends the reset or disable of its run.

The model as a whole ran past the five-minute limit, so it is split and cut. PART selects the
part, and run.sh runs both.

.. list-table::
   :header-rows: 1

   * - Part
     - Resets and disables
     - Read errors
     - Write errors
   * - 0
     - one in a run
     - yes
     - none
   * - 1
     - none
     - none
     - two, the second only while the range is open

The cuts leave out a second reset or disable in a run, a read error in a run with write errors,
and a second failed burst after the first range has closed, which would only open a range like
the first.

Checks
------

Every delivered entry must carry the output it was reserved for, and a prefetch entry may be
written only once the core side has taken its previous value. The checker keeps the unreadable
range as the interface specification states it and requires that an output of an unreadable
range be empty exactly when its source lies in that range. A failed response at the clk_mem edge
of the range's last issue is taken to find the range still open, because the specification does
not say which comes first. The data, order and overwrite checks of the earlier model are kept.

Slots counted modulo 8 are too few for the half-range compare of the RTL once an output is judged
a cycle after its issue, because its source can then lie four slots before the end of a range
that grew meanwhile. The model therefore places the source and the range in the eight slots that
end one past the next output and compares positions there, and reports a range that does not fit.
Without this the full model stopped with a read of an unreadable slot, after output 0 of the fill
period (source slot 6, that is -2) had been counted as a slot of the range of slot 2.

Faults found and mended
-----------------------

The model found three faults in tdi_mem after the repair of empty outputs, which the RTL now
mends. Each was put back in a scratch copy of part 1, which fails as follows.

.. list-table::
   :header-rows: 1

   * - Fault put back
     - Error
     - States
     - Time
   * - lead counted down by each completion
     - unread slot overwritten
     - 522,035
     - 6 s
   * - new range only at an unread count of zero
     - empty output for a readable slot
     - 376,221
     - 5 s
   * - output judged at its issue, against the range of that cycle
     - empty output for a readable slot
     - 6,333,749
     - 87 s

Writes released by empty outputs. With a failed burst at slots 2 and 3, a read of slot 0 is
outstanding when the empty output of slot 3 is written. A lead that counts that completion lets
the burst of slot 4 go to ring address 0 before the read has returned. The lead now counts down
with the pointer to clk_core, which stops before the oldest outstanding read.

Range closed one cycle late. With a range of slots 0 and 1, output 2 (slot 0) is its last issue,
and the burst of slot 4 fails in the next cycle. The range is extended over slots 2 and 3, and
output 3 (slot 3) is delivered empty. The test for a new range now counts the issue that is being
judged in that cycle.

Range kept open by an issue at the edge of a response. With a range of slot 0, output 1 (slot 1)
is issued in the cycle in which the burst of slots 2 and 3 fails. Judged at its issue, slot 1 lies
beyond the range and goes into reads_beyond after the extension has already counted it as unread,
so error_unread stays one too high, the range never closes, and a later readable slot is delivered
empty. An output is now judged in the cycle after its issue, against the range as it stands then.

Not checked
-----------

Part 0 has not been run to the end, so resets, disables and read errors are unchecked on these
rules, and part 1 passes with no margin under the limit. The model leaves out the queue depth of
eight, bursts of more than two slots, the write data queue and the order of the high and low words
of a slot, and the staging of an output one cycle ahead of its issue. In the RTL the staged output
decides between a read and an empty output from the range of the cycle in which it was staged, so
a failed response between staging and issue that extends the range over the staged slot would let
that slot be read, although it is judged a slot of the range afterwards. The model cannot show
this.
