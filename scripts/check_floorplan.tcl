set design_input $::env(CHECK_DESIGN)
if {[file extension $design_input] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $design_input
} else {
  read_db $design_input
}
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "fail: $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# targets
set utilization_target 0.54
set utilization_tolerance 0.01
set placed_utilization_limit 0.66
set least_halo 2.0
set top_layer_level 6
set south_ports {core_clk core_rst_n ev_valid ev_data* ev_credit scan_en scan_in* scan_out* bank_ready}
set north_ports {cfg_line_rate* cfg_max_stage* cfg_burst_cap* pq_valid pq_flow* pq_len* pa_valid pa_grant pa_rate* scrub_hold}
set column_order {rate_state rate_copy pacing}
set scan_chains 4

# The derivative of 2,048 flows has two columns at each side. The halves of each 256-word array stand
# at one height, half 0 in the inner column, across a channel that a blockage keeps free of cells.
set four_columns [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "_f2048"}]
set inner_order {rate_state pacing}
set channel 4.32
# The floorplan rounds the step between the columns to whole M5 tracks (48 nm), which moves the channel
# edge by up to half a track.
set channel_tolerance 0.024

# utilization of cells, taps and macros over the core: the floorplan starts at the target and must keep room
# for the clock tree and hold repair after placement
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$placed_area / $core_area}]
verdict [expr {$utilization >= $utilization_target - $utilization_tolerance && $utilization <= $placed_utilization_limit}] \
  [format "cells, taps and macros fill %.1f%% of the core (%.0f%% to %.0f%%)" [expr {100 * $utilization}] \
  [expr {100 * ($utilization_target - $utilization_tolerance)}] [expr {100 * $placed_utilization_limit}]]
set ratio [expr {[microns [$core dy]] / [microns [$core dx]]}]
verdict [expr {abs($ratio - 2.0) < 0.02}] [format "core %.2f x %.2f um, height over width %.3f (2)" \
  [microns [$core dx]] [microns [$core dy]] $ratio]

proc check_halo {inst} {
  global least_halo
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict 0 "$name has no halo"
  } else {
    set least [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    verdict [expr {[microns $least] >= $least_halo}] [format "%s has a halo of %.1f um (at least %.1f)" $name [microns $least] $least_halo]
  }
}

# macros: columns, orientation, order, halos
if {$four_columns} {
  set columns [dict create]
  set halves [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {(rate_state|rate_copy|pacing)([01])[^0-9]} "$name/" -> kind array]} {
      verdict 0 "macro $name belongs to no column"
      continue
    }
    set side [lindex {west east} $array]
    set column [expr {[regexp {g_half\W+0\W} $name] ? "inner" : "outer"}]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$column eq "inner"} {
      set planned [lindex {MY R0} $array]
      verdict [expr {$orient eq $planned}] "$name is $planned in the $side inner column ($orient)"
    } elseif {$side eq "west"} {
      verdict [expr {$orient eq "MY" && [$box xMin] == [$core xMin]}] "$name is mirrored (MY) and flush with the west core edge ($orient)"
    } else {
      verdict [expr {$orient eq "R0" && [$box xMax] == [$core xMax]}] "$name is R0 and flush with the east core edge ($orient)"
    }
    dict lappend columns "$side $column" [list [$box yMin] $kind]
    if {[regexp {g_half\W+([01])\W} $name]} {
      dict set halves u_$kind$array $column $box
    }
    check_halo $inst
  }
  foreach side {west east} {
    foreach column {outer inner} planned [list $column_order $inner_order] {
      set entries [expr {[dict exists $columns "$side $column"] ? [dict get $columns "$side $column"] : {}}]
      set order [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
      verdict [expr {$order eq $planned}] "$side $column column holds $order from south to north ($planned)"
    }
  }

  # halves side by side across the channel
  set channels {}
  foreach array {u_rate_state0 u_pacing0 u_rate_state1 u_pacing1} {
    if {![dict exists $halves $array inner] || ![dict exists $halves $array outer]} {
      verdict 0 "$array has no half in one of its columns"
      continue
    }
    set inner [dict get $halves $array inner]
    set outer [dict get $halves $array outer]
    verdict [expr {[$inner yMin] == [$outer yMin]}] [format "halves of %s at one height (%.3f and %.3f um)" \
      $array [microns [$inner yMin]] [microns [$outer yMin]]]
    if {[string index $array end] == 0} {
      set low [$outer xMax]
      set high [$inner xMin]
    } else {
      set low [$inner xMax]
      set high [$outer xMin]
    }
    set width [microns [expr {$high - $low}]]
    verdict [expr {abs($width - $channel) <= $channel_tolerance}] [format "channel between the halves of %s %.3f um wide (%.2f +- %.3f)" \
      $array $width $channel $channel_tolerance]
    if {$high > $low} {
      lappend channels $array [list $low [expr {max([$inner yMin], [$outer yMin])}] $high [expr {min([$inner yMax], [$outer yMax])}]]
    }
  }

  # channels under a hard blockage and free of cells
  set blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set crowded [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {array area} $channels {
      lassign $area low bottom high top
      if {[$box xMin] < $high && [$box xMax] > $low && [$box yMin] < $top && [$box yMax] > $bottom} {
        dict lappend crowded $array [$inst getName]
      }
    }
  }
  foreach {array area} $channels {
    lassign $area low bottom high top
    set covered 0
    foreach blockage $blockages {
      lassign $blockage block_low block_bottom block_high block_top
      if {$block_low <= $low && $block_high >= $high && $block_bottom <= $bottom && $block_top >= $top} {
        set covered 1
      }
    }
    verdict $covered "a hard placement blockage covers the channel beside $array"
    set cells [expr {[dict exists $crowded $array] ? [dict get $crowded $array] : {}}]
    verdict [expr {[llength $cells] == 0}] "channel beside $array free of cells ([llength $cells] found[expr {[llength $cells] ? ", [lindex $cells 0] first" : ""}])"
  }
} else {
  set columns {0 {} 1 {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {(rate_state|rate_copy|pacing)([01])[^0-9]} "$name/" -> kind column]} {
      verdict 0 "macro $name belongs to no column"
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$column == 0} {
      verdict [expr {$orient eq "MY" && [$box xMin] == [$core xMin]}] "$name is mirrored (MY) and flush with the west core edge ($orient)"
    } else {
      verdict [expr {$orient eq "R0" && [$box xMax] == [$core xMax]}] "$name is R0 and flush with the east core edge ($orient)"
    }
    dict lappend columns $column [list [$box yMin] $kind]
    check_halo $inst
  }
  dict for {column entries} $columns {
    set order [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
    verdict [expr {$order eq $column_order}] "column $column holds $order from south to north ($column_order)"
  }
}

# pins on their planned sides
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side other
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape yMin] == [$die yMin]} {
        set side south
      } elseif {[$shape yMax] == [$die yMax]} {
        set side north
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $top_layer_level} {
        verdict 0 "pin $name lies on [[$shape getTechLayer] getName]"
      }
    }
  }
  set planned other
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set planned south
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set planned north
    }
  }
  if {$side ne $planned} {
    verdict 0 "pin $name is on the $side edge ($planned planned)"
  }
}
verdict 1 "every signal pin checked against its planned edge"

# nets reached from a net through buffers and inverters, with the number of inversions on the way
proc buffered {net} {
  set reached [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)} $master kind]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && ![dict exists $reached $output]} {
        dict set reached $output [expr {([dict get $reached $net] + ($kind eq "INV")) % 2}]
        lappend queue $output
      }
    }
  }
  return $reached
}

# scan: every flop a scan flop, enables on the scan_en tree
set enable_port [$block findBTerm scan_en]
set enable_nets {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  dict for {net parity} [buffered [$enable_port getNet]] {
    if {$parity == 0} {
      lappend enable_nets $net
    }
  }
}
set flops {}
set plain 0
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    # Spare flops have SE and SI tied low and stay off the chains, which the spare check holds.
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      continue
    }
    if {[$master findMTerm SE] eq "NULL"} {
      incr plain
      continue
    }
    lappend flops $inst
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      incr loose
    }
  }
}
verdict [expr {$plain == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, $plain plain flops"
if {$spare_flops} {
  puts "note: $spare_flops spare flops left out of the scan counts"
}
verdict [expr {$loose == 0}] "$loose scan enables off the scan_en tree"

# scan chains from scan_in[c] to scan_out[c], each flop once
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set next "NULL"
    foreach reached [dict keys [buffered $net]] {
      foreach bterm [$reached getBTerms] {
        if {$bterm eq $end} {
          set ended 1
        }
      }
      foreach term [$reached getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
          set flop [$term getInst]
          if {[dict exists $seen $flop]} {
            break
          }
          dict set seen $flop $chain
          set next [[$flop findITerm QN] getNet]
          incr length
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  verdict [expr {$ended && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
}
verdict [expr {[dict size $seen] == [llength $flops]}] "[dict size $seen] of [llength $flops] scan flops are on a chain"

# routing layers: the flow's settings and what the design holds
set top_level [$block getMaxRoutingLayer]
verdict [expr {$top_level > 0 ? $top_level <= $top_layer_level : 1}] "signal routing tops out at level $top_level (M$top_layer_level)"
set settings [open $::env(FLOORPLAN_TCL)]
set text [read $settings]
close $settings
set layer_lines [regexp -all -inline -line {^set_routing_layers .*$} $text]
if {![llength $layer_lines]} {
  verdict 0 "$::env(FLOORPLAN_TCL) sets no routing layers"
}
foreach line $layer_lines {
  foreach {option kind low high} [regexp -all -inline -- {-(signal|clock) M(\d)-M(\d)} $line] {
    verdict [expr {$low >= 1 && $high <= $top_layer_level}] "flow routes $kind nets on M$low to M$high"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_level} {
        verdict 0 "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

puts "check floorplan: $failures failed"
if {$failures} {
  exit 1
}
