Time deinterleaver read latency
===============================

The time deinterleaver issues one AXI4 read of two beats per 64-bit slot and needs one read every
5.9 clk_mem cycles. tdi_mem issues a read as soon as its slot has been acknowledged, at most one
every two clk_mem cycles, and reserves a prefetch slot for each, so it keeps up to 256 reads in flight.
An empty cell of the fill period is placed in the prefetch buffer only once every earlier read has
returned. The number of reads in flight is therefore set by the DRAM controller and the read latency,
and no read limit of 4 exists in the RTL. The limit of 4 reads outstanding seen in an earlier scratch
run belonged to the testbench's DRAM model, which accepted no more.

Measurement
-----------

The DRAM model of the testbench now takes a fixed read latency (clk_mem cycles from the read address
handshake to the first data beat) and a number of reads that it accepts outstanding. The bench run
``tdi_latency`` enables the time deinterleaver at 16 rows in the smallest ring (2^9 slots, 272 slots of
spare room), with every channel ready, and sends the fill period and a short order-8 and a short
order-6 frame after it. It fails if any cell is lost or a frame is not delivered. The plusargs
``+read_latency``, ``+read_depth`` and ``+rows`` change the setting. The bench was built with Verilator
from the sources of commit 8c64ac2 plus this run, and each point is one run:

::

   NOTE: read latency 250 clk_mem cycles, 1024 reads accepted, at most 127 reads in flight, 0 slots lost
   BENCH PASS
   NOTE: read latency 260 clk_mem cycles, 1024 reads accepted, at most 132 reads in flight, 37 slots lost
   ERROR at 50491.1 ns, core edge 4292: arrival 784 was stored with valid low although nothing forced a loss

.. list-table:: Read latency against controller depth (16 rows, 2^9 slots)
   :header-rows: 1

   * - read latency (clk_mem cycles)
     - reads accepted by the controller
     - most reads in flight
     - slots lost
     - result
   * - 20 (160 ns)
     - 4
     - 4
     - 0
     - pass
   * - 25 (200 ns)
     - 4
     - 4
     - 5
     - fail
   * - 40 (320 ns)
     - 4
     - 4
     - 792
     - fail
   * - 63 (0.5 us)
     - 8
     - 8
     - 220
     - fail
   * - 63 (0.5 us)
     - 12
     - 12
     - 0
     - pass
   * - 125 (1 us)
     - 20
     - 20
     - 6
     - fail
   * - 125 (1 us)
     - 22
     - 22
     - 0
     - pass
   * - 125 (1 us)
     - 24
     - 24
     - 0
     - pass (the bench run)
   * - 250 (2.0 us)
     - 1024
     - 127
     - 0
     - pass
   * - 260 (2.1 us)
     - 1024
     - 132
     - 37
     - fail

With enough reads accepted, the block tolerates 250 cycles (2.0 us) and loses cells from 260 cycles
on. The first loss comes after the fill period, while reads in flight are still far below 256, so
the prefetch buffer is not the limit. Each of the 15 row cycles of the fill period waits one read
latency for its first empty cell, the read side falls behind, and the overwrite guard holds the
writes once the lag passes the spare room of the ring. The same bench with the ring doubled to 2^10
slots (784 slots of spare room), built as a scratch copy, passed at 260 and 400 cycles and lost cells
at 500 and 600 cycles with 252 and 256 reads in flight. There the prefetch buffer is the limit,
because the read side issues a read every two cycles while it catches up and so holds about L / 2
reads. The runs at 2, 4, 8 and 32 rows in their smallest rings passed at 400 cycles, except 32 rows,
which lost 32 slots at 400 cycles and passed at 350.

Assumed latency and result
--------------------------

A DRAM controller behind a 125 MHz AXI4 port gives a read latency of roughly 0.5 to 1 us under load.
The block is held to the upper end, 1 us (125 clk_mem cycles), because the reads of the time
deinterleaver share the controller with its own writes and with the other masters of the chip. The
tolerated latency of 2.0 us is twice that, so the reads in flight were not raised and the RTL, the
ordering and error rules and the store model are unchanged. What the block needs from the
controller is concurrency: at 1 us it must accept at least 22 reads outstanding (24 are specified,
about L / 5.9 + 2), and at 0.5 us at least 12.

The bench run ``tdi_latency`` keeps the design point, 125 cycles with 24 reads accepted, in the bench
set. It takes about 0.9 s of the bench's 40 s.

Not checked
-----------

The fill period was run only at up to 32 rows, because 1,024 rows need a fill of about a million
cells. A row cycle at 1,024 rows lasts about 6,000 clk_mem cycles, so the wait of one read latency
per row cycle is small there, but no run shows it. Read latency was held fixed in each run. A
controller whose latency varies from read to read was not modelled beyond the random 2 to 12 cycles
of the other runs.
