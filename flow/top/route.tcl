set design_input $::env(LEVEL_DIR)/cts.odb
set ::clock_tree_built 1
source flow/top/corners.tcl
source flow/top/reports.tcl
source flow/top/budgets.tcl
apply_bank_budgets

# global route, signals up to M7, clock trunks off the lowest layers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $stage_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary route.global
report_clock_means $stage_dir/route.global.clocks.txt

# timing repair alone on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin 15
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin $::hold_setup_margin
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/route.congestion.rpt
check_placement
estimate_parasitics -global_routing
write_stage_summary route.repaired
check_antennas -report_file $stage_dir/route.global.antenna.txt

# detailed route
detailed_route -output_drc $stage_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $stage_dir/route.antenna.txt

write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# timing on extracted wires, after the writes because the extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
report_clock_means $stage_dir/route.clocks.txt
write_stage_summary route
