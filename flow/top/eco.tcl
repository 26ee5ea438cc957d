set design_input $::env(LEVEL_DIR)/route.odb
set ::clock_tree_built 1
source flow/top/corners.tcl
source flow/top/reports.tcl
source flow/top/budgets.tcl
apply_bank_budgets

# the routed top on its extracted wires
read_spef $stage_dir/route.spef
write_stage_summary eco.before
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/eco.before.paths.txt

# routed repair of the last misses
source $::env(ROUTED_REPAIR_HOOK)
check_placement

write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/eco.spef
read_spef $stage_dir/eco.spef
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/eco.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/eco.hold.txt
write_stage_summary eco
