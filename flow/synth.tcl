yosys -import
source flow/kit.tcl
if {[info exists ::env(SETUP)]} {
  source $::env(SETUP)
} else {
  source flow/$::env(DESIGN)_setup.tcl
}
set out $::env(OUT)/synth

# cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach macro $macro_masters {
  read_liberty -lib [kit_view $macro lib slow]
}

# rtl
read_slang --top $design_name -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# generic synthesis, flat
synth -top $design_name -flatten -noabc

# register names kept for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_arguments {}
foreach cell $synthesis_dont_use {
  lappend dont_use_arguments -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_arguments
opt

# logic mapped for delay at the clk_core period
# The script leaves out ABC's buffering, which repair_design does better after placement.
setundef -zero
abc -D $synthesis_period_ps -liberty $cell_lib(slow) {*}$dont_use_arguments \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# netlist
write_verilog -noattr -noexpr -nohex -nodec $out/$design_name.v

# reports
set liberty_arguments [list -liberty $cell_lib(slow)]
foreach macro $macro_masters {
  lappend liberty_arguments -liberty [kit_view $macro lib slow]
}
tee -q -o $out/stat.txt stat {*}$liberty_arguments
set stat [tee -q -s result.string stat -liberty $cell_lib(slow)]
set logic_cells 0
set all_cells 0
foreach line [split $stat "\n"] {
  if {![regexp {^\s*(\d+)\s+\S+\s+(sg13g2_\S+)\s*$} $line -> count cell]} continue
  incr all_cells $count
  if {![regexp {^sg13g2_(buf|tie)} $cell]} {
    incr logic_cells $count
  }
}
regexp {Chip area for module '\S+': ([0-9.]+)} $stat -> chip_area
set summary [open $out/summary.txt w]
puts $summary "logic_cells $logic_cells"
puts $summary "synth_cells $all_cells"
puts $summary "cell_area_um2 $chip_area"
close $summary
