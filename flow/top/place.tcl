set design_input $::env(LEVEL_DIR)/scan.odb
source flow/open.tcl
set_thread_count $::env(THREADS)

# ring node and configuration registers by the ring pins, pacing
# registers at the middle of the north edge, or over the middle of the bank row
# The regions are made here and not in the floorplan, because the scan swap
# makes new flops that would leave their groups.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_width / 2}]
set bank_box [[$block findInst u_bank0] getBBox]
if {[info exists ::env(PACING_OVER_BANKS)]} {
  set east_box [[$block findInst u_bank3] getBBox]
  set middle [expr {[ord::dbu_to_microns [expr {[$bank_box xMin] + [$east_box xMax]}]] / 2.0}]
}
set south_strip [ord::dbu_to_microns [$bank_box yMin]]
set north_strip [expr {$die_height - [ord::dbu_to_microns [$bank_box yMax]]}]
set queue_x $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set queue_x [expr {min($queue_x, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set regions [dict create \
  corner [list {u_ring_node.* u_config.*} 0 0 [expr {$queue_x - 2.16}] [expr {$south_strip + 21.6}]] \
  pacing [list {u_pacing_port.*} [expr {$middle - 30}] [expr {$die_height - $north_strip}] [expr {$middle + 30}] $die_height]]

# Where the settings give a band height, each event link's bank-side registers go in a band of the south
# strip under their bank. Left to the placer, some stay by the west column and use up the bank's budget.
if {[info exists ::env(EVENT_BAND)]} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set box [[$block findInst u_bank$bank] getBBox]
    dict set regions event$bank [list [list u_event_link$bank.ev_* u_event_link$bank.credit_return*] \
      [ord::dbu_to_microns [$box xMin]] [expr {$south_strip - $::env(EVENT_BAND)}] \
      [ord::dbu_to_microns [$box xMax]] $south_strip]
  }
}
dict for {name entry} $regions {
  lassign $entry patterns x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells"
}

# global placement, then chains by location
global_placement -timing_driven -routability_driven -density 0.6
if {[info exists ::env(SPARE_TCL)]} {
  source $::env(SPARE_TCL)
}
source flow/top/scan_stitch.tcl

# ports and the scan enable tree
estimate_parasitics -placement
buffer_ports
set repair_options {}
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
repair_design {*}$repair_options

# The legalizer keeps every cell outside a region out of it, so a port buffer whose pin lies in a region
# joins that region and goes to its pin. Left out, the ring port buffers crowd the mouth of the south
# strip east of the corner region.
set buffer_cells [lmap cell [get_lib_cells */BUF*] {get_name $cell}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ni $buffer_cells} continue
  set pin_box [$bterm getBBox]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {[$pin_box xMin] >= [$box xMin] && [$pin_box xMax] <= [$box xMax] && [$pin_box yMin] >= [$box yMin] && [$pin_box yMax] <= [$box yMax]} {
      [$block findGroup [$region getName]] addInst $buffer
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    }
  }
}
detailed_placement

# setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports at SS with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/place.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/place.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/place.electrical.txt
report_worst_slack -max -digits 1 > $stage_dir/place.summary.txt
report_tns -max -digits 1 >> $stage_dir/place.summary.txt
report_worst_slack -min -digits 1 >> $stage_dir/place.summary.txt
report_design_area >> $stage_dir/place.summary.txt

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
