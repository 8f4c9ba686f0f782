SRAM clock lead on F2
=====================

The clock tree stage taps each SRAM clock pin (A_CLK and B_CLK of the eight banks and the two TDI
buffers) onto the tree net that arrives closest to 0.3 ns before the register mean of its clock. An
earlier SRAM clock gives its read path more time and its input pins more hold margin, and it takes
the same amount from the setup of its input paths. The trial trees reached the lead at only four of
the twelve pins (Clock trees C1 to C5, Open points), and no check judges it. This record measures
what the lead would buy on the routed database of F2 and gives the decision that followed.

Method
------

scripts/sram_clock_lead.tcl opens one OpenROAD session per corner on build/dint/final/dint.odb of
F2, with the flow's own extraction of that database (dint_slow.spef and dint_fast.spef beside it)
and the functional SDC, and with propagated clocks. It ran in about 8 minutes on two threads:

::

   openroad -exit -no_init -threads 2 scripts/sram_clock_lead.tcl

For every connected SRAM clock pin it reads the following:

- the lead, which is the register mean of the pin's clock minus the pin's clock arrival, both midway
  between early and late as the port budgets count them
- the worst setup slack of the paths that start at the pin (the read path) and of the paths that end
  at the input pins of the same port, at the slow corner
- the worst hold slack at those input pins and of the read path at the fast corner
- the hold buffers (instances named hold*) whose hold paths end at those input pins, with their
  area and their own cell delay on their worst hold path

A clock latency set on the pin would not apply, since SDC ignores network latency on a propagated
clock, so the effect of the lead is computed from the reported slacks. Each pin is given the
shortfall of its slow-corner lead on 0.3 ns. The read setup slack gains the shortfall, the input
setup slack loses it, and the input hold slack gains it at the fast corner. A tap that leads by 0.3
ns at the slow corner leads by less at the fast corner, in the ratio of the register mean insertion
at the two corners (0.892 / 2.169 = 0.41 for clk_core). Banks 1 and 2 and the prefetch buffer's
B_CLK confirm the ratio (0.341 to 0.139 ns, 0.298 to 0.124 ns and 0.422 to 0.167 ns). Paths between
clk_mem and the other clocks are bounded by a maximum delay that ignores clock latency and would not
move, but none of the worst SRAM paths is such a crossing.

Results
-------

The register means are 2.169 ns (slow) and 0.892 ns (fast) on clk_core, and 2.156 and 0.861 ns on
clk_mem. Slacks are in ns. "With lead" is the computed slack after the shortfall.

.. list-table:: SRAM clock pins on F2
   :header-rows: 1

   * - pin
     - lead slow / fast
     - read setup, built / with lead
     - input setup, built / with lead
     - input hold fast, built / with lead
     - hold buffers, count and um2
     - spare as built
     - removable with lead (estimate)
   * - banks[0] A_CLK
     - -0.037 / -0.026
     - +0.224 / +0.562
     - +6.791 / +6.454
     - +0.152 / +0.291
     - 133, 2,171.9
     - 115
     - 126
   * - banks[1] A_CLK
     - +0.341 / +0.139
     - +0.956 / +0.956
     - +9.618 / +9.618
     - +0.011 / +0.011
     - 24, 391.9
     - 9
     - 9
   * - banks[2] A_CLK
     - +0.298 / +0.124
     - +1.090 / +1.092
     - +10.049 / +10.047
     - +0.014 / +0.014
     - 52, 849.2
     - 0
     - 0
   * - banks[3] A_CLK
     - -0.066 / -0.031
     - +0.932 / +1.298
     - +9.488 / +9.122
     - +0.014 / +0.165
     - 30, 489.9
     - 0
     - 26
   * - banks[4] A_CLK
     - +0.117 / +0.036
     - +0.076 / +0.258
     - +8.607 / +8.425
     - +0.045 / +0.120
     - 12, 196.0
     - 11
     - 12
   * - banks[5] A_CLK
     - +0.014 / +0.001
     - +0.113 / +0.399
     - +9.114 / +8.828
     - +0.013 / +0.130
     - 41, 669.5
     - 7
     - 35
   * - banks[6] A_CLK
     - +0.040 / +0.015
     - +0.682 / +0.942
     - +9.673 / +9.413
     - +0.005 / +0.112
     - 47, 767.5
     - 1
     - 44
   * - banks[7] A_CLK
     - +0.057 / +0.015
     - +1.312 / +1.555
     - +9.107 / +8.864
     - +0.014 / +0.114
     - 11, 179.6
     - 4
     - 11
   * - combine_buffer A_CLK (clk_core, write)
     - +0.190 / +0.066
     - no read path
     - +5.031 / +4.921
     - +0.052 / +0.098
     - 53, 865.5
     - 19
     - 22
   * - combine_buffer B_CLK (clk_mem, read)
     - +0.259 / +0.112
     - +0.157 / +0.198
     - +2.643 / +2.603
     - +0.036 / +0.053
     - 5, 81.6
     - 0
     - 1
   * - prefetch_buffer A_CLK (clk_mem, write)
     - +0.107 / +0.041
     - no read path
     - +5.176 / +4.983
     - +0.063 / +0.140
     - 41, 669.5
     - 3
     - 20
   * - prefetch_buffer B_CLK (clk_core, read)
     - +0.422 / +0.167
     - +4.445 / +4.445
     - +7.450 / +7.450
     - +0.104 / +0.104
     - 2, 32.7
     - 0
     - 0

The script's summary line:

::

   sram_clock_lead 451 of 643 hold buffers, 7364.8 of 10500.2 um2, lie on SRAM input paths. 169 of
   them (2759.8 um2) are spare as built. With the lead 306 (4997.0 um2) could go (estimate), and 342
   (5584.9 um2) with the full target at the fast corner.

With the flow's extraction the leads lie between -0.066 and +0.422 ns. Four pins lead by 0.26 ns or
more (banks 1 and 2 and the read-side pins of both buffers). Banks 0 and 3 are clocked after their
register mean, and banks 5 to 7 within 0.06 ns of it. Every read path meets setup as built. The
thinnest are bank 4 (+0.076 ns, with a lead of 0.117 ns), bank 5 (+0.113 ns) and the write-combining
buffer's read side (+0.157 ns). The block's worst setup path at the slow corner (-0.757 ns in the
flow's extraction) starts at sequencer.beat_row[10] and is no SRAM path, so the lead would change no
failing endpoint. The input paths keep at least 2.6 ns of setup slack after the lead, and the read
paths at least 2.10 ns of hold slack at the fast corner, so what the lead takes from them is of no
concern.

Hold buffer estimate
--------------------

The hold buffer figures are an estimate. Removal of a buffer is taken to lower the hold slack of
every path through it by the buffer's own cell delay at that corner (0.28 ns on average at the fast
corner and 0.70 ns at the slow corner). The wire that the buffer splits is left out, since the net
would be joined again. A buffer counts as removable when every endpoint it reaches keeps a hold
slack of at least zero at both the slow and the fast corner, with the SRAM input endpoints credited
with the lead shortfall of their pin at that corner. Buffers are taken with the smallest delay
first. Each one removed is charged against every endpoint it reaches, as if all removed buffers to
that endpoint lay on one path, which keeps the count on the safe side. The same count without any
credit gives the buffers that are spare as built.

Of the 643 hold buffers of F2 (10,500 um2), 451 with 7,365 um2 lie on SRAM input paths, close to the
7,267 um2 that the hold report gives for that cause. 169 of them (2,760 um2) could go already, 115
of those at bank 0, whose inputs keep +0.152 ns of hold slack. The lead would free 137 more, 2,237
um2 or 0.13% of the 1,670,059 um2 of standard cells. With the full 0.3 ns at the fast corner as
well, which no tap gives, the gain is at most 173 buffers and 2,825 um2.

Decision
--------

The lead is left as built, and the plan drops its lead target. The tap search of the clock tree
stage stays as it is, since it costs no cells and gives the leads above. The read path is
budgeted at 1.98 ns without the 0.3 ns credit. It is judged by its setup slack and the SRAM inputs
by their hold slack, and sign-off checks both.

The lead would buy no failing endpoint. Every read path already meets setup at the slow corner, and
the hold buffers it would save are 0.13% of the standard-cell area, against a hold repair budget of
10% of which 0.63% is used. Meeting it at the eight lagging pins (banks 0 and 3 to 7 and the two
write-side buffer pins) would give each of them a clock buffer of its own, driven from the level
above the leaf and placed near its macro. The trial trees C3 and C4 showed that taps higher up the
tree load the nets that feed the registers below and push the clk_core skew to 0.94 ns, or clock a
bank 1.66 ns early, and C5 left clk_core 0.022 ns under its 0.6 ns skew limit. It would also mean a
new pass of the clock tree, routing and ECO round for 2,237 um2 of buffers.

Note that bank 4 meets its read path by 0.076 ns with a lead of 0.117 ns, so it would miss by about
0.04 ns if its tap arrived at the register mean. A later tree that moves this tap must keep the read
path met, by placing the capture registers nearer the macro or by a tap of its own for this bank.

Not run or not checked
----------------------

The typical corner and shift mode were not measured. The slack shift assumes that a new tap moves
the SRAM clock arrival alone, while a real tap also loads the net it joins and moves the registers
under it. No tree with the lead was built and no buffer was removed, so the gains are not confirmed
by a run. The leads read here differ from those of the clock figure check, which extracts the
database again in its own session. Bank 0 leads by -0.037 ns here and by +0.069 ns there, and the
clk_core register mean is 2.169 ns here and 1.365 ns there. In a session that extracted the
database again, the net from the last tree buffer to bank 0's A_CLK showed no wire delay (0.000 ns,
against 0.108 ns with the flow's extraction). The cause was not looked into further.
