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

# frozen outline of a grade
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

# macro columns: west holds array 0 mirrored, east array 1, pins face the centre
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set column_order {rate_state rate_copy pacing}

# a gap of ten M4 tracks between arrays of a column, so that wires between
# their pins and obstructions keep their spacing
set macro_gap 0.48
foreach column {0 1} {
  # macro pins sit on the M4 track grid when the origin is a multiple of 48 nm
  set y [expr {ceil($core_bottom / 0.048) * 0.048}]
  foreach kind $column_order {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "${kind}${column}\[^0-9\]" "[$inst getName]/"]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "floorplan: [llength $found] macros match ${kind}${column}"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$column == 0} {
      place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    set y [expr {ceil(($y + $height + $macro_gap) / 0.048) * 0.048}]
  }
}

# keep-out around each register file
set halo 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [ord::microns_to_dbu $halo] [ord::microns_to_dbu $halo] \
      [ord::microns_to_dbu $halo] [ord::microns_to_dbu $halo]
  }
}

# taps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins from an earlier layout where the settings give a table, else by interface
if {[info exists ::env(PIN_TABLE)]} {
  source flow/fixed_pins.tcl
} else {
  # pins by interface, south and north edges clear of the macro columns
  set clear [expr {$margin + 8.36 + $halo + 1.0}]
  set middle [expr {$die_width / 2.0}]
  set east_limit [expr {$die_width - $clear}]
  set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*] bank_ready} \
    -region bottom:$clear-[expr {$clear + 6.0}]
  set event_west {ev_valid}
  set event_east {ev_credit}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend event_west "ev_data\[$bit\]"
    lappend event_east "ev_data\[[expr {$bit + 32}]\]"
  }
  set_io_pin_constraint -pin_names $event_west \
    -region bottom:[expr {$clear + 6.0}]-[expr {$middle - 1.5}]
  set_io_pin_constraint -pin_names {core_clk core_rst_n} \
    -region bottom:[expr {$middle - 1.5}]-[expr {$middle + 1.5}]
  set_io_pin_constraint -pin_names $event_east \
    -region bottom:[expr {$middle + 1.5}]-$east_limit
  set_io_pin_constraint -pin_names {cfg_line_rate[*] cfg_max_stage[*] cfg_burst_cap[*]} \
    -region top:$clear-[expr {$middle - 6.0}]
  set_io_pin_constraint -pin_names {pq_valid pq_flow[*] pq_len[*]} \
    -region top:[expr {$middle - 6.0}]-[expr {$middle + 6.0}]
  set_io_pin_constraint -pin_names {pa_valid pa_grant pa_rate[*] scrub_hold} \
    -region top:[expr {$middle + 6.0}]-$east_limit
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
}

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
