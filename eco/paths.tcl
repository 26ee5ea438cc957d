set ::clock_tree_built 1
set design_input $::env(LEVEL_DIR)/final.odb
source flow/open_corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/final.spef
}

# paths into the endpoints that the patch moved
set names [split [string trim [read [open $stage_dir/eco.endpoints.list]]] \n]
set endpoints [get_pins $names]
if {[llength $endpoints] != [llength $names]} {
  error "eco paths: [llength $names] endpoints, [llength $endpoints] pins found"
}
report_checks -path_delay max -to $endpoints -group_path_count [llength $names] -endpoint_path_count 1 \
  -format end > $stage_dir/eco.endpoints.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $endpoints -group_path_count [llength $names] \
    -endpoint_path_count 1 -format end >> $stage_dir/eco.endpoints.txt
}
report_checks -path_delay max -through $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $stage_dir/eco.paths.txt
