Antenna probe with a stricter reading of the kit's deck
=======================================================

The sign-off command's antenna check passes on F4, and the kit's antenna deck counts a diffusion on
a net as protecting its gates whatever metal joins them. A gate is exposed, though, while the
layers below the one that joins it to the diffusion are etched. This probe read the final GDS of F4
(the release run's build, flow of commit c3788a6) with a copy of the kit's antenna deck changed so
that a diffusion of more than 0.16 um2 protects a gate only at the layers at and above the one that
joins them, and with the rules for protected gates (Ant.e, Ant.f) never applied. The copy was made
outside the repository with::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=build/dint/final/dint.gds -rd topcell=dint \
       -rd report=antenna.lyrdb

It ran from 21:55 to 23:11 on 21 December on one thread. The same copy on the kit's
RM_IHPSG13_2P_512x32_c2_bm_bist layout alone gave no marker.

Result: 8 gates on two nets reach the cumulative metal ratio limit of 200 for unprotected gates
(Ant.b); every other rule gives no marker. The sign-off command's notes on the kit (``signoff help
closing``), which give this copy of the deck, say that a ratio up to 220 against the limit of 200
may stand; both nets lie below 220.

.. list-table::
   :header-rows: 1

   * - where
     - gates
     - cumulative ratio (Metal1, Metal2, Metal3)
   * - the scan flop banks[3].port.read_data[16], the read register at bank 3's A_DOUT[16], at
       x = 3,285.6 to 3,294.7 um, y = 1,943.8 to 1,946.1 um
     - 6
     - 201.9 from Metal2 on (3.5, 198.4, 0)
   * - inside the combine buffer SRAM (combine_buffer.macro) at x = 477.1 um, y = 1,730.6 to
       1,733.2 um, near its A_BIST_ADDR[7] pin, which a tie cell drives
     - 2
     - 209.2 from Metal3 on (0.9, 86.6, 121.7)

Neither net was traced further: which of the flop's input nets carries the six gates, and which SRAM
pin joins the two gates inside the buffer, were not settled. No diode was added: that takes an ECO
round on the routed database and a new sign-off run, and the release carries both nets as found
(doc/release.rst, Known limitations).

Probe of F17
============

``make antenna-probe`` ran on the final GDS of F17, the database of release 1.1 (flow of commit
2f110ed, RTL of 47c8e91), in a copy of the release build. The GDS is the one that the sign-off run
of F17 read (sha256 6d5614c8 in both). The target makes the strict copy of the kit's deck described
above, runs it on one thread and traces each marker to its net and gate pin (flow/antenna.mk). The
deck ran from 03:02 to 03:40 on 23 December, 2,337 s, on a machine shared with a 12-thread flow run.
Its last lines and the trace read::

   2026-12-23 03:40:05 +0000: Memory Usage (6707028K) : Executing rule Ant.h
   2026-12-23 03:40:16 +0000: Memory Usage (6707028K) : Executing rule Ant.i
   deck run 2337 s
   pass antenna_probe 0 markers

The report holds all 31 rule categories and no item, so no gate of F17 breaks a rule under the
strict reading, and there was nothing to trace. ``make test-antenna-probe`` ran afterwards on the
same machine and passed in 8 s: the probe marked the long unprotected wire of the test case (Metal2
ratio 827.8) and failed on a missing GDS, a report cut short and a changed kit deck.

.. list-table:: Result on F17
   :header-rows: 1

   * - net
     - gate pin
     - layers
     - length
     - ratio
     - reason left
   * - none
     -
     -
     -
     -
     -

Both nets marked on F4 are protected in F17. The figures below come from the final DEF of F17 and
from ``check_antennas -verbose`` of OpenROAD on its database.

.. list-table:: Nets marked on F4, as found in F17
   :header-rows: 1

   * - net
     - gate pin
     - wire
     - OpenROAD cumulative ratio
     - protection
   * - net71257
     - banks[3].port.read_data[16]$_DFF_P_/RESET_B (sg13g2_sdfrbpq_2)
     - Metal2, 331.9 um
     - 202.78 on Metal2
     - The repeater wire71259 (sg13g2_buf_8), which timing repair put between the flop's tie cell
       and its RESET_B, drives the net, and its output diffusion joins the gate on Metal2.
   * - net42430
     - combine_buffer.macro/A_ADDR[7]
     - Metal2 51.9 um, Metal3 179.8 um
     - 39.83 on Metal3, 81.5 more inside the SRAM
     - pin_diode_1, placed by the SRAM pin step of flow/antenna.tcl in the clock ECO (7.2% of the
       limit left before it); A_ADDR[6] got pin_diode_0 (8.3% left)

net71257 reads over 200 on Metal2 in OpenROAD's own check as well. It passes there because the
repeater's diffusion raises the limit (ANTENNACUMDIFFAREARATIO of the tech LEF), and the ratio
margin of flow/antenna.tcl lowers only the limit for nets without diffusion (ANTENNACUMAREARATIO).
Under the strict reading it is protected because the repeater joins the gate on Metal2, the layer
that carries the wire.

The probe reports only gates over a limit, so it gives no figure for how close the other gates of
F17 come to 200. The kit's extra DRC rules, which the probe does not cover, were not run.

Probe of X2 (release 1.2)
=========================

The same target ran on the final GDS of X2, ECO 1 on F17 in the release run of 1.2, with
``ANTENNA_OUT=build/dint/eco1/antenna``, ``ANTENNA_GDS=build/dint/eco1/final/dint.gds`` and
``ANTENNA_DEF=build/dint/eco1/final/dint.def``. The deck ran from 06:51 to 07:33 on 23 December,
2,475 s on one thread, and the trace reads::

   deck run 2475 s
   pass antenna_probe 0 markers

ECO 1's 10 cells and 26 rerouted nets add no marker.
