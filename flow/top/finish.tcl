set design_input $::env(LEVEL_DIR)/$::env(FINISH_INPUT).odb
set ::clock_tree_built 1
source flow/top/corners.tcl
source flow/top/reports.tcl

# fill every gap in the rows, each in the Vt of its neighbours
set fillers [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
global_connect
check_placement

# The extraction drops the router's patches, so the final database is written ahead of it.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_clock_means $stage_dir/final.clocks.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/final.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final.electrical.txt
write_stage_summary final
check_antennas -report_file $stage_dir/final.antenna.txt
