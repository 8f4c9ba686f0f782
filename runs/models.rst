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

``make model`` runs the slots model, the store model in three parts and the bank check, each
model with two threads. It was run to the end and passed in 463 s, on this machine with two
layouts running beside it (load 15 to 18 on 15 cores). Part 0 took between 139 s and 164 s in
three runs. The bank check printed its 29 formats and ended with ``29 of 29 formats pass, worst queue depth 1 against 4, latency bound 8, 27 s``.

::

   PASS slots: 1358980 states, 19901208 rules fired in 163s.
   PASS tdi_store_0: 20630538 states, 223519260 rules fired in 139s.
   PASS tdi_store_1: 6005242 states, 30608098 rules fired in 37s.
   PASS tdi_store_2: 11266962 states, 61184144 rules fired in 71s.

The judgement of an issued output in the model (one clk_mem cycle after its issue, against the
range as it then stands) is also that of the RTL in which the issue flags are registered from a
compare of the source against the range's next state, because that next state is what the range
registers hold in the following cycle.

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
   * - tdi_store part 0 before the cut, one thread
     - more than 15,790,000
     - more than 226,314,000
     - 300 s
     - did not finish
   * - tdi_store part 1 before the cut
     - 38,843,882
     - 211,074,134
     - 296 s
     - pass
   * - tdi_store part 0
     - 20,630,538
     - 223,519,260
     - 139 s
     - pass
   * - tdi_store part 1
     - 6,005,242
     - 30,608,098
     - 37 s
     - pass
   * - tdi_store part 2
     - 11,266,962
     - 61,184,144
     - 71 s
     - pass

Sizes
-----

The ring, the delay, the bursts and the counters keep their sizes in every part (2 rows, a 4-slot
ring, bursts of two slots, two write bursts outstanding, slots counted modulo 8). The
write-combining buffer keeps two entries. The queue of read entries has one place against eight
in the RTL, so that a full queue holds back an empty output.

Both parts of the earlier split ran too long, part 1 in 296 s and part 0 past 300 s, so the model
is now cut where each rule under test does not need the size, and split into three parts that
PART selects. Each must finish within 200 s with two threads while layouts run. Two reads in
flight and three prefetch entries are the fewest with which a read can follow an empty output
while an earlier read is outstanding, and only part 2 has them.

.. list-table::
   :header-rows: 1

   * - Part
     - Resets and disables
     - Read errors
     - Write errors
     - Reads in flight
     - Prefetch entries
   * - 0
     - one in a run
     - yes
     - none
     - 1
     - 2
   * - 1
     - none
     - none
     - two, the second only while the range is open
     - 2
     - 2
   * - 2
     - none
     - none
     - one
     - 2
     - 3

Part 0 needs neither the queue of read entries nor a second read, because its empty outputs are
those of the fill period, which wait for every earlier read. Cut to one read and two entries it
passes in 139 s against more than 300 s. Part 1 keeps a second read in flight, but with two
entries no read can follow an empty output while another is outstanding, so its range extension
is checked without the queue of read entries. It passes in 37 s against 296 s. Part 2 checks the
queue with one unreadable range at a time.

The cuts leave out a second reset or disable in a run, resets and disables with a second read in
flight, a read error in a run with write errors, a queued read entry while a range is extended by
a second failed burst, and a second failed burst after the first range has closed, which would
only open a range like the first.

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
mends. Each was put back in a scratch copy of the cut parts 1 and 2. Part 1 fails on every one of
them. Part 2 fails on the first and passes on the other two, which need a second failed burst.

.. list-table::
   :header-rows: 1

   * - Fault put back
     - Part
     - Error
     - States
     - Time
   * - lead counted down by each completion
     - 1
     - unread slot overwritten
     - 397,822
     - 3 s
   * - lead counted down by each completion
     - 2
     - unread slot overwritten
     - 273,081
     - 1 s
   * - new range only at an unread count of zero
     - 1
     - empty output for a readable slot
     - 243,469
     - 2 s
   * - new range only at an unread count of zero
     - 2
     - none (pass)
     - 11,266,962
     - 81 s
   * - output judged at its issue, against the range of that cycle
     - 1
     - empty output for a readable slot
     - 4,212,562
     - 27 s
   * - output judged at its issue, against the range of that cycle
     - 2
     - none (pass)
     - 13,818,258
     - 94 s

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

Besides the cuts listed under Sizes, the model leaves out the queue depth of eight, bursts of more than two slots, the write data queue and the order of the high and low words
of a slot, and the staging of an output one cycle ahead of its issue. In the RTL the staged output
decides between a read and an empty output from the range of the cycle in which it was staged, so
a failed response between staging and issue that extends the range over the staged slot would let
that slot be read, although it is judged a slot of the range afterwards. The model cannot show
this.
