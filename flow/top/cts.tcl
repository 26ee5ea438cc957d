set design_input $::env(LEVEL_DIR)/place.odb
source flow/top/corners.tcl
source flow/top/reports.tcl

# tree on placed wires, low-Vt buffers
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_bounds {}
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none {*}$tree_bounds
report_cts -out_file $stage_dir/cts.tree.txt

# port delays against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Each bank clock pin must lead the top's mean by the bank's own insertion delay. The tree builder
# leaves it early, so delay buffers go in front of the pin while they bring the worst corner closer.
proc bank_offsets {pin} {
  set offsets {}
  foreach corner {slow typical fast} {
    set inside [bank_insertion $corner [get_property $pin slew_max_rise]]
    lappend offsets [expr {[clock_arrival $pin $corner] + $inside - [mean_clock_arrival core_clk $corner]}]
  }
  return $offsets
}
proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set pin [get_pins u_bank$bank/core_clk]
  set location [lmap value [lrange [[[$block findInst u_bank$bank] findITerm core_clk] getAvgXY] 1 2] {ord::dbu_to_microns $value}]
  set offsets [bank_offsets $pin]
  set count 0
  while {[lindex $offsets 1] < 0} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name bank${bank}_clock_delay -net_name bank${bank}_clock_delay]
    estimate_parasitics -placement
    set trial [bank_offsets $pin]
    if {[worst_offset $trial] >= [worst_offset $offsets]} {
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
      break
    }
    set_dont_touch $buffer
    set offsets $trial
    incr count
  }
  puts [format "u_bank$bank clock: %d delay buffers, offsets %s ps" $count [lmap offset $offsets {format %.1f $offset}]]
}
report_clock_means $stage_dir/cts.unrepaired.clocks.txt
write_stage_summary cts.unrepaired

# bank pins held to the port budgets for repair
source flow/top/budgets.tcl
apply_bank_budgets

# setup, then hold at every corner
# Hold repair alone may use the RVT delay cells, which the platform's *xp* pattern bars. HB4xp67 has
# the area of a BUFx4 and about 1.5 times its delay.
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin $::hold_setup_margin
set_dont_use $delay_cells
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_means $stage_dir/cts.clocks.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/cts.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/cts.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/cts.electrical.txt
write_stage_summary cts

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
