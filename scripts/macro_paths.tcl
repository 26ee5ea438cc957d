# worst setup slack of the stages that each register file launches, at the slow corner
set design_input $::env(MACRO_PATHS_DB)
if {[string match *place* $design_input]} {
  source flow/open.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  source flow/open_corners.tcl
  read_spef -corner slow [file rootname $design_input].spef
}

set out [open $::env(MACRO_PATHS_OUT) w]
puts $out "macro worst_setup_slack_ps endpoint"
foreach inst [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] {
  set pins [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $inst]/rdata_out*"]
  if {[llength $pins] == 0} {
    error "macro paths: $inst has no read data pins"
  }
  set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "macro paths: no path through the read data of $inst"
  }
  puts $out [format "%s %.1f %s" $inst [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
