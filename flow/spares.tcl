# spare cells, placed after global placement and legalized with the rest

# kinds of a group: one cell of the level's main flavour each, the flop and ties
# as the level's flops and ties
set flavour R
array set spare_masters [list \
  inv INVx1_ASAP7_75t_$flavour buf BUFx2_ASAP7_75t_$flavour \
  nand2 NAND2x1_ASAP7_75t_$flavour nand3 NAND3x1_ASAP7_75t_$flavour nand4 NAND4xp75_ASAP7_75t_$flavour \
  nor2 NOR2x1_ASAP7_75t_$flavour nor3 NOR3x1_ASAP7_75t_$flavour nor4 NOR4xp75_ASAP7_75t_$flavour \
  aoi22 AOI22x1_ASAP7_75t_$flavour oai22 OAI22x1_ASAP7_75t_$flavour xor2 XOR2x2_ASAP7_75t_$flavour \
  flop SDFHx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_$flavour tielo TIELOx1_ASAP7_75t_$flavour]
set standard_mix {inv 2 buf 1 nand2 1 nand3 1 nand4 1 nor2 1 nor3 1 nor4 1 aoi22 1 oai22 1 xor2 1 flop 1 tiehi 1 tielo 1}
set decode_mix {inv 3 buf 1 nand2 2 nand3 2 nand4 2 nor2 2 nor3 2 nor4 3 aoi22 1 oai22 2 xor2 1 flop 1 tiehi 1 tielo 1}

# grid pitch and the distance every cell must lie within
lassign $::env(SPARE_GRID) pitch reach

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# blocked boxes: macros with their halo, and hardened blocks
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {ord::dbu_to_microns $value}]
  }
  lappend blocked [list [expr {[$master getName] in $::env(BLOCKS)}] \
    [expr {[ord::dbu_to_microns [$box xMin]] - [lindex $margins 0]}] [expr {[ord::dbu_to_microns [$box yMin]] - [lindex $margins 1]}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + [lindex $margins 2]}] [expr {[ord::dbu_to_microns [$box yMax]] + [lindex $margins 3]}]]
}

# Each grid row is cut by the macros and blocks into free spans, and each span
# gets its points at most a pitch apart, so that cells along a macro column keep
# a group at hand. The channels between banks get one a row, for the repair
# and clock buffers that later stages put there.
set points {}
set rows [expr {max(1, round(($core_y1 - $core_y0) / $pitch))}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
  set cuts {}
  foreach entry $blocked {
    lassign $entry hardened x0 y0 x1 y1
    if {$y > $y0 && $y < $y1} {
      lappend cuts [list $x0 $x1]
    }
  }
  set spans {}
  set start $core_x0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend spans [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$core_x1 > $start} {
    lappend spans [list $start $core_x1]
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 - $x0 < 8.0} continue
    set count [expr {int(ceil(($x1 - $x0) / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list grid [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}] $y]
    }
  }
}

# extra groups where a change is most likely, at the centre of the cells named
proc spare_centre {patterns} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach {name mix patterns} $::env(SPARE_EXTRA) {
  lappend points [list $name {*}[spare_centre $patterns] $mix]
}

# standard cells that the groups must reach, and points added for any left out;
# cells that global placement left over a macro or block are legalized out later
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns [expr {$x + [$master getWidth] / 2}]]
  set y [ord::dbu_to_microns [expr {$y + [$master getHeight] / 2}]]
  set inside 0
  foreach entry $blocked {
    lassign $entry hardened x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend cells [list $x $y]
  }
}
proc spare_nearest {x y} {
  set best 1e9
  foreach point $::points {
    set distance [expr {hypot($x - [lindex $point 1], $y - [lindex $point 2])}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}
# A cell out of reach gets a point at the centre of the other such cells
# around it, where that point reaches them all.
set limit [expr {$reach - 0.5}]
set uncovered {}
foreach cell $cells {
  if {[spare_nearest {*}$cell] > $limit} {
    lappend uncovered $cell
  }
}
set added 0
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] x y
  set around [lmap cell $uncovered {
    expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $limit ? $cell : [continue]}
  }]
  set centre_x [expr {[::tcl::mathop::+ {*}[lmap cell $around {lindex $cell 0}]] / [llength $around]}]
  set centre_y [expr {[::tcl::mathop::+ {*}[lmap cell $around {lindex $cell 1}]] / [llength $around]}]
  set point [list $x $y]
  if {[llength [lmap cell $around {expr {hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y) <= $limit ? 1 : [continue]}}]] == [llength $around]} {
    set point [list $centre_x $centre_y]
  }
  lappend points [list grid {*}$point]
  incr added
  set uncovered [lmap cell $uncovered {
    expr {hypot([lindex $cell 0] - [lindex $point 0], [lindex $cell 1] - [lindex $point 1]) > $limit ? $cell : [continue]}
  }]
}

# groups named by the region they fall in, else by grid number
set region_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend region_boxes [list [$region getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
array set region_count {}
set grid_count 0
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set plan [open $::env(LEVEL_DIR)/spares.txt w]
set spare_count 0
foreach point $points {
  lassign $point kind x y mix
  set region_name {}
  foreach entry $region_boxes {
    lassign $entry candidate x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set region_name $candidate
    }
  }
  if {$kind ne "grid"} {
    set prefix $kind
  } elseif {$region_name ne {}} {
    set prefix $region_name
  } else {
    set prefix g
  }
  if {$prefix eq "g"} {
    set group [format g%02d [incr grid_count]]
  } else {
    if {![info exists region_count($prefix)]} {
      set region_count($prefix) 0
    }
    set group $prefix[incr region_count($prefix)]
  }
  if {$mix eq {}} {
    set mix standard
  }
  set counts [set ${mix}_mix]

  # tie-low first, its net holds every input of the group
  set low [odb::dbNet_create $block spare_${group}_low]
  $low setSigType SIGNAL
  set members {}
  dict for {spare number} [dict merge {tielo 1} $counts] {
    for {set index 0} {$index < $number} {incr index} {
      set master [[ord::get_db] findMaster $spare_masters($spare)]
      if {$master eq "NULL"} {
        error "spares: no master $spare_masters($spare)"
      }
      lappend members [list $spare [odb::dbInst_create $block $master spare_${group}_${spare}_$index]]
    }
  }

  # three rows of cells around the point
  set rows_used 3
  set x_left [expr {$x - 2.0}]
  set offsets {0 0 0}
  foreach member $members {
    lassign $member spare inst
    set row [expr {[lsearch -exact $members $member] % $rows_used}]
    set cell_x [expr {$x_left + [lindex $offsets $row]}]
    set cell_y [expr {$y + ($row - 1) * $row_height}]
    set cell_x [expr {max($core_x0, min($core_x1 - 2.0, $cell_x))}]
    set cell_y [expr {max($core_y0, min($core_y1 - $row_height, $cell_y))}]
    $inst setLocation [ord::microns_to_dbu [expr {round($cell_x / $site_width) * $site_width}]] \
      [ord::microns_to_dbu [expr {round($cell_y / $row_height) * $row_height}]]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $term connect $low
      } elseif {$spare eq "tielo"} {
        $term connect $low
      }
    }
    if {$spare ne "flop"} {
      $inst setDoNotTouch 1
    }
    if {$region_name ne {}} {
      [$block findGroup $region_name] addInst $inst
    }
    incr spare_count
  }
  $low setDoNotTouch 1

  set line [format "%s %.2f %.2f" $group $x $y]
  dict for {spare number} $counts {
    append line " $spare=$number"
  }
  puts $plan $line
}
close $plan
global_connect
puts [format "spares: %d groups, %d cells, %d groups added for reach, grid rows %.2f um apart" \
  [llength $points] $spare_count $added $step_y]
