Protocol models and bank check
==============================

``make model`` on commit 3b44eef (8 min 27 s, two threads per model):

::

   PASS slots: 1358980 states, 19901208 rules fired in 214s.
   PASS tdi_store: 21443410 states, 236308068 rules fired in 215s.
   29 of 29 formats pass, worst queue depth 1 against 4, latency bound 8, 58 s

Both models are within the five-minute limit with about 85 s to spare, so a busier machine can push
them over it. slots.m failed at a queue depth of two (a head that lost to a read, then lost its owed
cycle to another combiner, met a third word from the next frame's first cell) and passes at the RTL's
depth of four. The store model found eight counterexamples while it was written, among them a memory
reset just after the clear answer and a Gray pointer sampled as it was cleared. Two of them, a clk_mem
reset while the time deinterleaver is off and a clk_core reset overlapped by a clk_mem reset, are
directed cases of the resets run. The others (reset offsets inside the clear handshake, write
responses outstanding at a clk_core reset, slow write responses, a write error after the ring wraps)
have no directed case yet and are exercised only as far as the resets, tdi_stream and tdi_faults
runs reach them.
