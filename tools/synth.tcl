set top $::env(LEVEL)
set out $::env(LEVEL_DIR)

set_thread_count $::env(THREADS)

# slow corner, first Vt gives the flops, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers pair by name with the RTL for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hardened blocks come as their Liberty views
set blackboxes {}
foreach block $::env(BLOCKS) {
  lappend blackboxes -blackbox $block
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages {*}$::env(SYNTH_OPTIONS)

report_results > $out/synth.results.txt
report_cell_usage -flat > $out/synth.cells.txt
report_checks -path_count 10 > $out/synth.paths.txt
write_netlist $out/synth.v

# counts for the run table
set all 0
set logic 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr all
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer] || [string match TIE* [get_property $cell ref_name]]} continue
  incr logic
}
set counts [open $out/synth.counts.txt w]
puts $counts "cells $all"
puts $counts "logic_cells $logic"
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
close $counts
