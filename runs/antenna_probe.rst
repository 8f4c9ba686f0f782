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
