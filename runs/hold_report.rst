Hold buffer report
==================

Run F4, the released pass
-------------------------

The report below was written by scripts/hold_report.tcl on the final database of F4, the final
stage of P10 (flow of commit c3788a6, RTL of 8c64ac2; closure.rst, The final pass P10), by the own
checks of that build:

::

   make signoff-checks THREADS=2 CHECKS_OUT=build/dint/checks_f4

The release run's own checks (``make signoff THREADS=12`` on the same database, runs/signoff.rst,
Release run of 1.0) wrote the same report again, byte for byte.

It ran one session for each mode (func, shift) and corner (slow, typical, fast), each reading the
flow's final extraction of F4 for its corner, which scales capacitance by 1.12 at the slow and 0.88
at the fast corner as the sign-off command does. A buffer is bound to the session in which its worst
path has the least hold slack, and takes that path's cause.

::

   standard_cell_area_um2 1919412.0
   buffers by binding corner and cause, count and um2
   cause                          slow          typical             fast             none            total
   sram_input             0        0.0     0        0.0   251     4098.8     0        0.0   251     4098.8
   clk_core/clk_cfg       0        0.0     0        0.0     0        0.0     0        0.0     0        0.0
   port_input             0        0.0     0        0.0    36      587.9     0        0.0    36      587.9
   scan_between_trees     0        0.0     0        0.0     0        0.0     0        0.0     0        0.0
   scan_within_tree       0        0.0     0        0.0    58      947.1     0        0.0    58      947.1
   other                  0        0.0     0        0.0    16      261.3     0        0.0    16      261.3
   unconstrained          0        0.0     0        0.0     0        0.0     0        0.0     0        0.0
   total                  0        0.0     0        0.0   361     5895.1     0        0.0   361     5895.1
   total 5895.1 um2 in 361 buffers, 0.31% of the standard-cell area
   pass hold_report 361 hold buffers, 5895.1 um2, 0.31% of 1919412 um2 of standard cells against
        10% (buffers and um2 by binding corner: slow 0, 0.0; typical 0, 0.0; fast 361, 5895.1; by
        cause: sram_input 251, 4098.8, port_input 36, 587.9, scan_within_tree 58, 947.1, other 16,
        261.3)

Every hold buffer is a sg13g2_dlygate4sd3_1 of 16.33 um2, and every one binds at the fast corner,
where the least slack through a buffer is +0.053 ns (+0.148 ns at typical, +0.292 ns at slow). The
budget is 10% of the standard-cell area, and the buffers take 0.31%.

By cause:

- SRAM inputs, 251 buffers and 4,098.8 um2: 195 at data inputs, 35 at address inputs, 8 at bit
  masks, one each at a memory enable and a read enable of the banks, and 11 at the B_ADDR inputs of
  the two time deinterleaver buffers. The plan expected about one per driven SRAM input (about
  1,180).
- Scan links within a tree, 58 buffers and 947.1 um2.
- Port inputs, 36 buffers and 587.9 um2, all at llr_data inputs with their 0 ns minimum delay.
- Other, 16 buffers and 261.3 um2: the Gray pointers of the two time deinterleaver buffers and the
  mem_done flag, from their clk_mem registers into the first stage of their clk_core
  synchronizers. In the functional mode these crossings are asynchronous and their hold check is
  cut; in shift mode one clock drives both trees, so they are timed as paths of one clock and need
  the buffers (the functional sessions see 345 of the 361 buffers).
- clk_core and clk_cfg paths and scan links between trees, none: the lockup latches give the links
  between trees half a shift cycle.

The failing case that the Makefile's test-signoff-checks runs (HOLD_LIMIT_PCT=0.01, functional mode
at the fast corner) failed as it must on the final database of F4 (``make test-signoff-checks
THREADS=2 CHECKS_OUT=build/dint/checks_f4``):

::

   fail hold_report 361 hold buffers, 5895.1 um2, 0.31% of 1919412 um2 of standard cells against
        0.01% (buffers and um2 by binding corner: fast 345, 5633.8; by cause: sram_input 251,
        4098.8, port_input 36, 587.9, scan_within_tree 58, 947.1, unconstrained 16, 261.3)

Earlier record: run F2
----------------------

The report below was written by scripts/hold_report.tcl on the final database of run F2 (flow of
commit 70a266d, RTL of c491d81, runs/routing.rst), taken from a copy of its final folder:

::

   DATABASE=<copy of build/dint/final>/dint.odb THREADS=2 \
     openroad -exit -no_init -threads 2 scripts/hold_report.tcl

It ran one session for each mode (func, shift) and corner (slow, typical, fast), 21 minutes on two
threads. Each session read the flow's final extraction of F2 beside the database, which scales
resistance and capacitance by 1.11 at the slow corner and 0.89 at the fast corner. F2 has no typical
file of its own, so the typical sessions read its nominal extraction (dint.spef), copied as
dint_typical.spef. A buffer is bound to the session in which its worst path has the least hold
slack, and takes that path's cause. The released pass will replace this record.

::

   standard_cell_area_um2 1670059.0
   buffers by binding corner and cause, count and um2
   cause                          slow          typical             fast             none            total
   sram_input             0        0.0     0        0.0   429     7005.6     0        0.0   429     7005.6
   clk_core/clk_cfg       0        0.0     0        0.0     2       32.7     0        0.0     2       32.7
   port_input             0        0.0     0        0.0    47      767.5     0        0.0    47      767.5
   scan_between_trees     0        0.0     0        0.0     0        0.0     0        0.0     0        0.0
   scan_within_tree       0        0.0     0        0.0   140     2286.2     0        0.0   140     2286.2
   other                  0        0.0     0        0.0    25      408.2     0        0.0    25      408.2
   unconstrained          0        0.0     0        0.0     0        0.0     0        0.0     0        0.0
   total                  0        0.0     0        0.0   643    10500.2     0        0.0   643    10500.2
   total 10500.2 um2 in 643 buffers, 0.63% of the standard-cell area
   pass hold_report 643 hold buffers, 10500.2 um2, 0.63% of 1670059 um2 of standard cells against 10%

Every hold buffer is a sg13g2_dlygate4sd3_1 of 16.33 um2, and every one binds at the fast corner,
where the least slack through a buffer is +0.049 ns (+0.069 ns at typical, +0.115 ns at slow). The
budget is 10% of the standard-cell area, and the buffers take 0.63%.

The SRAM inputs take two thirds of the area, as the plan expected. Of the 429 buffers, 329 are at
bank inputs (204 data, 67 address, 45 mask and 13 enables) and 100 at the two time deinterleaver
buffers, far fewer than the plan's estimate of one per driven SRAM input (about 1,180). The scan
links within a tree take 140 buffers, the west inputs with their 0 ns minimum delay 47 (bound in
shift mode, 42 on llr_data and 5 on llr_mode), and the clk_core to clk_cfg paths 2. No scan link between trees needs a buffer, because the lockup latches give them half
a shift cycle. Of the 25 buffers under other, 21 sit between a bank's command register and a
second hold buffer at the SRAM input. Their worst path is the register's own hold loop from Q back
to D through the same buffer, so the SRAM share is understated by up to 343 um2.

Cause and fix
-------------

The first report of F2, in the sign-off run's own checks (runs/signoff.rst), gave the same 643
buffers but bound 96 of them at the slow corner, all at SRAM inputs, and put 9 under other:

::

   pass hold_report 643 hold buffers, 10500.2 um2, 0.63% of 1670059 um2 of standard cells against
        10% (by binding corner: slow 1567.7, fast 8932.5 um2; by cause: sram_input 7266.8,
        clk_core/clk_cfg 32.7, port_input 767.5, scan_within_tree 2286.2, other 147.0 um2)

That version extracted the database in each session and scaled the result, but never read the
extraction back into the timer, as flow/extract.tcl does with write_spef and read_spef, so its
paths had no wire parasitics. Buffer hold58942 at bank 2's A_DIN[3] read +0.039 ns at the slow
corner then, below the sign-off run's worst functional hold slack at that corner (+0.100 ns), and
reads +0.128 ns now. The report now reads the flow's final extraction beside the database and stops
when a corner has none. It also covers the typical corner and counts the buffers of each corner and
cause beside their area.

.. list-table:: Hold buffers of F2 before and after the fix
   :header-rows: 1

   * - report
     - bound at slow
     - bound at fast
     - SRAM inputs
     - other
     - total
   * - without parasitics (sign-off run of F2)
     - 96, 1,567.7 um2
     - 547, 8,932.5 um2
     - 7,266.8 um2
     - 147.0 um2
     - 643, 10,500.2 um2
   * - flow's final extraction (this record)
     - 0
     - 643, 10,500.2 um2
     - 7,005.6 um2
     - 408.2 um2
     - 643, 10,500.2 um2

The failing case that the Makefile's test-signoff-checks runs (HOLD_LIMIT_PCT=0.01, functional mode
at the fast corner) failed as it must, with the same figures against 0.01%. A database with no
extraction beside it stops the session, and the report fails.

Not checked
-----------

The typical corner rests on the nominal extraction, and the slow and fast corners on the flow's
scaling of resistance and capacitance, not on the sign-off command's scaling of capacitance alone.
Buffers are found by the name that repair_design gives them (hold*) and by their cell. Buffers that
repair inserted for slew, capacitance or fanout are not hold buffers and are not counted, even where
they also add hold margin.
