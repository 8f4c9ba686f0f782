set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# technology and cells
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# macro corners
# The SRAM views are characterised at -55 C for the fast corner, against
# -40 C for the cells; that is the kit's pairing and is used as it is.
set macro_corner(slow) slow_1p08V_125C
set macro_corner(typical) typ_1p20V_25C
set macro_corner(fast) fast_1p32V_m55C

# macro views from the kit
# The platform's copy of the bank's slow Liberty gives A_DOUT a maximum
# capacitance of 6.4e-14 pF, a unit slip, so the kit's own views come first.
proc kit_view {macro kind {corner slow}} {
  set extension [dict get {lef lef lib lib gds gds verilog v} $kind]
  set name $macro
  if {$kind eq "lib"} {
    set name ${macro}_$::macro_corner($corner)
  }
  foreach folder [list $::kit_sram $::kit_platform] {
    set path $folder/$kind/$name.$extension
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $macro"
}
