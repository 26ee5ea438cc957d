set design_input $::env(LEVEL_DIR)/synth.v
source flow/open.tcl

# core at 54% of cells and macros, 1:2 width to height
set utilization 0.54
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# width in steps of four sites, height in pairs of rows
set core_width [expr {ceil(sqrt($core_area / 2.0) / 0.216) * 0.216}]
set core_height [expr {ceil(2.0 * $core_width / 0.54) * 0.54}]
if {[info exists ::env(BANK_CORE_SIZE)]} {
  lassign $::env(BANK_CORE_SIZE) core_width core_height
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# four macro columns, two at each side, pins toward the centre
# Array 0 of each pair stands in the west pair and array 1 in the east. The two halves of a
# 256-word array stand side by side at one height, half 0 in the inner column. The outer
# columns also hold the rate copies in the middle row, and the inner columns leave it to logic.
# The outer column's pins face the back of the inner macro across a routing channel, where
# they rise to M5 and cross the inner macro on M6.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macro_width 8.36
set macro_height 33.6
set channel 4.32

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# macro pins sit on the M4 track grid when the origin is a multiple of 48 nm
set south_y [expr {ceil($core_bottom / 0.048) * 0.048}]
set north_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set middle_y [expr {round(($core_bottom + $core_top - $macro_height) / 2.0 / 0.048) * 0.048}]
# The inner column stands a whole number of M5 tracks from the outer, so that its pins meet M5
# tracks as the outer column's do.
set column_step [expr {round(($macro_width + $channel) / 0.048) * 0.048}]
set outer_x(0) $core_left
set inner_x(0) [expr {$core_left + $column_step}]
set outer_x(1) [expr {$core_right - $macro_width}]
set inner_x(1) [expr {$outer_x(1) - $column_step}]
foreach array {0 1} orientation {MY R0} {
  set placements [list \
    "u_rate_state${array}\[./\].*g_half\\W+0\\W" $inner_x($array) $south_y \
    "u_rate_state${array}\[./\].*g_half\\W+1\\W" $outer_x($array) $south_y \
    "u_rate_copy${array}\[./\]" $outer_x($array) $middle_y \
    "u_pacing${array}\[./\].*g_half\\W+0\\W" $inner_x($array) $north_y \
    "u_pacing${array}\[./\].*g_half\\W+1\\W" $outer_x($array) $north_y]
  foreach {pattern x y} $placements {
    set inst [find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# keep-out around each register file, and the channels behind the inner columns kept for wires
set halo 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [ord::microns_to_dbu $halo] [ord::microns_to_dbu $halo] \
      [ord::microns_to_dbu $halo] [ord::microns_to_dbu $halo]
  }
}
foreach array {0 1} {
  set channel_left [expr {min($outer_x($array), $inner_x($array)) + $macro_width}]
  set channel_right [expr {max($outer_x($array), $inner_x($array))}]
  foreach y [list $south_y $north_y] {
    create_blockage -region [list $channel_left [expr {max($core_bottom, $y - $halo)}] \
      $channel_right [expr {min($core_top, $y + $macro_height + $halo)}]]
  }
}

# taps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins by interface, south and north edges clear of the macro columns
set clear [expr {$margin + 2 * $macro_width + $channel + $halo + 1.0}]
set middle [expr {$die_width / 2.0}]
set east_limit [expr {$die_width - $clear}]
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*] bank_ready} \
  -region bottom:$clear-[expr {$clear + 3.0}]
set event_west {ev_valid}
set event_east {ev_credit}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend event_west "ev_data\[$bit\]"
  lappend event_east "ev_data\[[expr {$bit + 32}]\]"
}
set_io_pin_constraint -pin_names $event_west \
  -region bottom:[expr {$clear + 3.0}]-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names $event_east \
  -region bottom:[expr {$middle + 1.0}]-$east_limit
set_io_pin_constraint -pin_names {cfg_line_rate[*] cfg_max_stage[*] cfg_burst_cap[*]} \
  -region top:$clear-[expr {$middle - 4.0}]
set_io_pin_constraint -pin_names {pq_valid pq_flow[*] pq_len[*]} \
  -region top:[expr {$middle - 4.0}]-[expr {$middle + 4.0}]
set_io_pin_constraint -pin_names {pa_valid pa_grant pa_rate[*] scrub_hold} \
  -region top:[expr {$middle + 4.0}]-$east_limit
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
