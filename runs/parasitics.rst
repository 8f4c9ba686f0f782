Parasitic estimate fitted to the routed extraction
==================================================

Global routing of run G2 read +0.051 ns of setup slack on clk_core, and the extraction of its
detailed route R3 read -1.443 ns. Every repair ahead of detailed routing therefore worked on nets
that it saw as lighter than they are. The layer resistance and capacitance that estimate_parasitics
uses after placement (set_wire_rc) and after global routing (set_layer_rc per layer and per via)
now come from a fit to the extraction of R3, in flow/dint_rc.tcl, which the flow reads right after
the platform's setRC.tcl.

Reference view
--------------

The fit targets the slow-corner view of sign-off: the kit's nominal extraction rules with
capacitance scaled by 1.12 and resistance left nominal. The nominal SPEF of R3 with its unit line
changed to 1.12 pF is that view. Compared net by net with the slow SPEF of the F2 sign-off run, its
resistance matches within 1% on 99.2% of the 110,115 nets and its capacitance is 1.12 times within
1% on 86% of them (F2 has the ECO round and fill on top of R3). Note that the routed database carries
the platform's cut resistance of 2 ohm on Via1 to Via4, against the 20 ohm that sign-off sets, yet
the extraction gives about 20 ohm per via in both cases.

With this view the worst setup slack of R3 is -1.510 ns, against the -1.443 ns of the flow's
extraction, which scaled resistance and capacitance by 1.11.

Fit
---

scripts/fit_parasitics.py reads the routed database in OpenROAD's Python and walks each net's wire,
adding up the centre-line length per metal layer and the vias per cut layer. The routed lengths
equal the router's own totals (Metal2 1,734,466 um, Metal3 2,804,485 um, Metal4 1,943,231 um,
Metal5 2,388,452 um). Per net it takes the total capacitance and the sum of resistances from the
SPEF and fits, by non-negative least squares:

- capacitance per unit length of each metal layer, against the extracted total capacitance
- resistance per unit length of each metal layer and resistance per via of each cut layer, against
  the summed resistance

Resistance fits to r2 = 0.9999, with the median fitted-to-extracted ratio between 0.997 and 1.001 in
every length class. Capacitance fits to r2 = 0.964 with an rms residual of 6.5 fF, but its per-net
ratio is skewed: isolated wires come out well below a per-layer model and nets in crowded channels
well above it. Least squares therefore met the total (0.960) and left the median net over 50 fF at
0.946. The script then scales every layer capacitance by the median extracted-to-fitted ratio of
the 8,230 nets over 50 fF, which is 1.0568. Via capacitance cannot carry the rest, since
estimate_parasitics ignores it:

::

   [WARNING EST-0206] -capacitance not supported for vias.

.. list-table:: Capacitance fit after scaling, slow corner
   :header-rows: 1

   * - routed length (um)
     - nets
     - median fitted/extracted
     - 10th percentile
     - 90th percentile
   * - below 20
     - 52,096
     - 0.882
     - 0.692
     - 1.184
   * - 20 to 100
     - 38,378
     - 0.949
     - 0.792
     - 1.205
   * - 100 to 500
     - 15,491
     - 0.988
     - 0.849
     - 1.252
   * - 500 to 2,000
     - 4,131
     - 1.040
     - 0.869
     - 1.449
   * - 2,000 and over
     - 19
     - 1.059
     - 0.957
     - 1.138

The placement values of set_wire_rc are the layer values weighted by routed length per layer, over
signal nets (Metal2 0.195, Metal3 0.308, Metal4 0.219, Metal5 0.277) and over clock nets (0.196,
0.504, 0.209, 0.090). Metal1 carries no routed wire, so its platform values stay.

.. list-table:: Fitted values against the platform's (resistance in kohm/um or kohm per via, capacitance in pF/um)
   :header-rows: 1

   * - layer
     - resistance, platform
     - resistance, fitted
     - capacitance, platform
     - capacitance, fitted
   * - Metal2
     - 2.535e-3
     - 4.378e-4
     - 1.691e-4
     - 1.560e-4
   * - Metal3
     - 1.543e-3
     - 4.402e-4
     - 1.828e-4
     - 1.874e-4
   * - Metal4
     - 6.314e-4
     - 4.332e-4
     - 1.665e-4
     - 1.827e-4
   * - Metal5
     - 6.841e-4
     - 4.394e-4
     - 8.574e-5
     - 2.253e-4
   * - Via1 to Via4
     - 2.0e-3
     - 2.008e-2 to 2.016e-2
     - none
     - none
   * - placement, signal
     - 2.073e-3
     - 4.380e-4
     - 1.731e-4
     - 1.805e-4
   * - placement, clock
     - 2.486e-3
     - 4.382e-4
     - 1.448e-4
     - 1.738e-4

The platform's Metal5 capacitance is 2.6 times too small, and Metal5 carries 45% of the wire of the
nets over 50 fF. The platform's wire resistance is 1.5 to 5.8 times the fitted value, and its via
resistance a tenth of it.

The values serve every corner. set_layer_rc takes -corner in this OpenROAD, but it stops a
session that defines only the slow corner, as the stages up to placement do:

::

   [ERROR STA-0107] fast is not the name of a scene.

The fast corner therefore sees slow-corner capacitance, 1.27 times its own, as it did with the
platform's values.

Global against detailed route
-----------------------------

The guides of G2, measured from gcell centre to gcell centre (7.2 um gcells), give per-layer
lengths close to the detailed route of R3:

.. list-table::
   :header-rows: 1

   * - layer
     - global route (um)
     - detailed route (um)
     - detailed/global
   * - Metal2
     - 1,599,419
     - 1,734,466
     - 1.084
   * - Metal3
     - 2,793,454
     - 2,804,485
     - 1.004
   * - Metal4
     - 1,972,530
     - 1,943,231
     - 0.985
   * - Metal5
     - 2,401,747
     - 2,388,452
     - 0.994

No net is routed over 1.25 times its global length plus 20 um. Over the nets above 50 fF the
detailed-to-global ratio has a median of 1.005 and a 90th percentile of 1.032. The gap between the
stages is resistance and capacitance per length, not detours.

Slack before and after
----------------------

Both estimates are taken on the G2 database with ``estimate_parasitics -global_routing``, and the
extraction is R3 in the sign-off view. Both sessions read constraints/dint_func.sdc through the
flow's constraint reader at the slow corner with propagated clocks. The endpoints are the 20 worst of
the extraction and the worst of the F2 sign-off run. The F2 column is from that run's slack table,
on a database that the ECO round had already changed, so it is given for reference only.

.. list-table:: Setup slack (ns), slow corner, functional mode
   :header-rows: 1

   * - endpoint
     - G2, platform RC
     - G2, fitted RC
     - R3 extraction
     - F2 sign-off
   * - banks[3].port.command_data[8]
     - +0.493
     - -1.589
     - -1.510
     - +0.104
   * - core_registers.bridge_read_data[4]
     - +2.129
     - -0.825
     - -1.303
     - +0.172
   * - banks[5].port.command_data[12]
     - +0.768
     - -1.363
     - -1.251
     - -0.313
   * - banks[2].port.command_data[33]
     - +0.947
     - -1.049
     - -1.148
     - +0.454
   * - banks[5].port.command_mask[3]
     - +0.816
     - -1.232
     - -1.118
     - -0.465
   * - columns.column[4].combiner.entry[3][*], 15 endpoints
     - +0.163 to +0.407
     - -1.064 to -0.994
     - -1.116 to -1.048
     - +0.211 to +0.495
   * - columns.column[1].combiner.entry[1][3]
     - +0.224
     - -1.206
     - -0.884
     - -0.805
   * - worst of the design
     - -0.082
     - -1.589
     - -1.510
     - -0.805

Over the 21 endpoints the estimate minus the extraction went from a mean of +1.554 ns (largest
+3.433 ns, none within 0.2 ns) to +0.024 ns (largest +0.479 ns, 19 within 0.2 ns). With the
least-squares capacitance alone, before the median scaling, it was +0.391 ns (largest +0.909 ns,
one within 0.2 ns). Two trials that raised those capacitances by 6% and 15% gave mean differences of
0.00 and -0.59 ns, so on these paths of weak drivers and long nets one percent of capacitance is
worth about 0.065 ns of slack.

Of the 8,230 nets over 50 fF in the extraction, the platform's estimate put 6,736 below it, by a
median of 32.4 fF and at most 271.0 fF (median estimate-to-extracted ratio 0.734). The fitted
estimate puts 3,555 below, by a median of 7.9 fF and at most 80.5 fF (median ratio 1.027, 10th and
90th percentiles 0.873 and 1.357).

What is left
------------

The two endpoints outside 0.2 ns have their own causes. The bridge path from clk_cfg to clk_core has
no common clock path, so it sees each tree's insertion in full. The estimate gives the clk_core port
net 100 fF against 57 fF extracted, which delays the capture clock by about 0.14 ns, and its data
path runs through two long nets that the estimate holds 10% and 22% short (least-squares session):

::

   extraction   1  0.057  0.191  0.133  11.897 ^ clk_core (in)
   estimate     1  0.100  0.323  0.224  11.988 ^ clk_core (in)

columns.column[1].combiner.entry[1][3] reads 0.32 ns worse in the estimate than in the extraction.
A per-layer model leaves the per-net spread of the table above
(10th to 90th percentile 0.87 to 1.45 on nets of 500 to 2,000 um), so single endpoints can still miss
by 0.3 to 0.5 ns, and setup repair after global routing still needs a margin for that.

Not run or not checked: a fit or comparison at the fast corner, hold slack in either view, the
shift mode, and a flow run with the fitted values (their effect on repair and area is unknown). The
sessions read the functional constraints without the additions that the flow makes once the clock
trees are built.

Reproducing
-----------

From the repository root, with the environment of the flow:

::

   OUT=<folder> STEP=fit openroad -exit -no_init -threads 1 -python scripts/fit_parasitics.py
   DESIGN=dint OUT=<folder> THREADS=3 CORNERS=slow VIEW=extracted openroad -exit -no_init -threads 3 scripts/fit_parasitics.tcl
   DESIGN=dint OUT=<folder> THREADS=3 CORNERS=slow VIEW=estimate openroad -exit -no_init -threads 3 scripts/fit_parasitics.tcl
   OUT=<folder> STEP=compare python3 scripts/fit_parasitics.py

The first step writes flow/dint_rc.tcl and the fit report (fit.txt), the last the comparison
(compare.txt). Each session of the run recorded here took two to three minutes.
