set design_input $::env(LEVEL_DIR)/synth.v
source flow/open.tcl

# outline from the bank abstract and the strips
set bank_master [[ord::get_db] findMaster rce_bank]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set site_width 0.054
set row_height 0.27
set channel 10.8
set south_strip 14.04
set north_strip 11.88
set aspect 2.4
set rows [expr {int(ceil(($south_strip + $bank_height + $north_strip) / $row_height))}]
set die_height [expr {$rows * $row_height}]
set sites [expr {int(round($aspect * $die_height / $site_width))}]
set die_width [expr {$sites * $site_width}]
set bank_row [expr {4 * $bank_width + 3 * $channel}]
set east_margin 2.16
set west_column [expr {$die_width - $bank_row - $east_margin}]
puts [format "outline %.3f x %.3f um, west column %.3f um, banks %.3f x %.3f um" \
  $die_width $die_height $west_column $bank_width $bank_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# banks face the middle with their north pins
# A mirrored bank has its M5 pins on the top's tracks only where its origin
# is twice the track offset less its width, modulo the pitch, so each origin
# is snapped to that phase.
set north_center 0.0
set north_count 0
foreach master_term [$bank_master getMTerms] {
  set name [$master_term getName]
  if {![string match pq_* $name] && ![string match pa_* $name]} {
    continue
  }
  set box [$master_term getBBox]
  set north_center [expr {$north_center + ([$box xMin] + [$box xMax]) / 2000.0}]
  incr north_count
}
set north_center [expr {$north_center / $north_count}]
set pacing_east [expr {$north_center > $bank_width / 2}]
set track_pitch 0.048
set track_offset 0.012
for {set bank 0} {$bank < 4} {incr bank} {
  set toward_east [expr {$bank < 2}]
  if {$toward_east == $pacing_east} {
    set orientation R0
    set phase 0.0
  } else {
    set orientation MY
    set phase [expr {2 * $track_offset - $bank_width}]
  }
  set x [expr {$west_column + $bank * ($bank_width + $channel)}]
  set steps [expr {round(($x - $phase) / $track_pitch)}]
  set x [format %.3f [expr {$phase + $steps * $track_pitch}]]
  place_macro -macro_name u_bank$bank -location "$x $south_strip" -orientation $orientation -exact
  [$block findInst u_bank$bank] setPlacementStatus FIRM
  set bank_x($bank) $x
}

# class table in the north-west corner, pins east
set class_table [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
set class_master [[ord::get_db] findMaster fakeram_256x64]
set class_y [expr {$die_height - [$class_master getHeight] / 1000.0 - 1.08}]
place_macro -macro_name [get_full_name $class_table] -location "0 $class_y" -orientation MY
[$block findInst [get_full_name $class_table]] setPlacementStatus FIRM

# bank queues stacked beside bank 0 from the south edge, pins west
set queue_master [[ord::get_db] findMaster fakeregfile_64x64]
set queue_width [expr {[$queue_master getWidth] / 1000.0}]
set queue_height [expr {[$queue_master getHeight] / 1000.0}]
set queue_x [expr {$west_column - 4.32 - $queue_width}]
set queues [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {get_full_name $cell}]]
for {set queue 0} {$queue < 4} {incr queue} {
  set name [lindex $queues $queue]
  set y [expr {2.16 + $queue * ($queue_height + 2.16)}]
  place_macro -macro_name $name -location "$queue_x $y" -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# rows, taps and keep-outs
# The taps are the bank's own master, because the well check of the merged layout counts only the taps
# whose master the top also places, and the bank's n-wells would otherwise reach none.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 1.08
for {set bank 1} {$bank < 4} {incr bank} {
  set east_end [expr {$bank_x([expr {$bank - 1}]) + $bank_width}]
  create_blockage -region "$east_end $south_strip $bank_x($bank) [expr {$south_strip + $bank_height}]" -soft
}
create_blockage -region "[expr {$bank_x(3) + $bank_width}] $south_strip $die_width [expr {$south_strip + $bank_height}]" -soft
create_blockage -region "[expr {$queue_x + $queue_width}] $south_strip $bank_x(0) [expr {$south_strip + $bank_height}]" -soft

# pins from an earlier layout where the settings give a table, else by interface
if {[info exists ::env(PIN_TABLE)]} {
  source flow/fixed_pins.tcl
} else {
  # pins by interface, the pacing pins at the middle of the die or, where the settings ask, of the bank row
  set middle [expr {$die_width / 2}]
  if {[info exists ::env(PACING_OVER_BANKS)]} {
    set middle [expr {($bank_x(0) + $bank_x(3) + $bank_width) / 2}]
  }
  set_io_pin_constraint -pin_names [get_ports {fb_valid fb_data[*] fb_ready}] \
    -region left:2-[expr {$class_y - 2}]
  set_io_pin_constraint -pin_names [get_ports {pq_* pa_*}] \
    -region top:[expr {$middle - 24}]-[expr {$middle + 24}]
  set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_out_* ring_node_id[*] ring_clk ring_rst_n}] \
    -region bottom:2-[expr {$west_column * 0.6}]
  set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n scan_en scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}] \
    -region bottom:[expr {$west_column * 0.6 + 2}]-[expr {$west_column - 2}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set chains {}
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend chains scan_in[[expr {4 * $bank + $chain}]] scan_out[[expr {4 * $bank + $chain}]]
    }
    set_io_pin_constraint -pin_names [get_ports $chains] \
      -region bottom:[expr {$bank_x($bank) + 2}]-[expr {$bank_x($bank) + $bank_width - 2}]
  }

  # M5 pins on the south and north edges keep 0.1 um clear of the M5 strap pairs of the power grid, which
  # start 0.24 um in and repeat every 5.4 um, because the router cannot leave a pin that hugs a strap.
  set excludes {}
  for {set x 0.24} {$x < $die_width} {set x [expr {$x + 5.4}]} {
    set span [format "%.3f-%.3f" [expr {max(0.0, $x - 0.1)}] [expr {$x + 0.412}]]
    lappend excludes -exclude bottom:$span -exclude top:$span
  }
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$excludes
}

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
