set design_input $::env(CHECK_DESIGN)
set from_def [expr {[file extension $design_input] eq ".def"}]
if {$from_def} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $design_input
} else {
  read_db $design_input
}
set block [ord::get_db_block]
set reach $::env(SPARE_REACH)
set region_names [expr {[info exists ::env(SPARE_REGIONS)] ? $::env(SPARE_REGIONS) : {}}]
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

# one fail line for each of the first few offenders, then the summary verdict
proc summary {offenders text} {
  foreach line [lrange $offenders 0 9] {
    puts "fail: $line"
  }
  if {[llength $offenders] > 10} {
    puts "fail: and [expr {[llength $offenders] - 10}] more"
  }
  verdict [expr {[llength $offenders] == 0}] $text
}

set masters {
  inv {^INVx} buf {^BUFx} nand2 {^NAND2x} nand3 {^NAND3x} nand4 {^NAND4x} nor2 {^NOR2x} nor3 {^NOR3x}
  nor4 {^NOR4x} aoi22 {^AOI22x} oai22 {^OAI22x} xor2 {^XOR2x} flop {^SDFHx1_} tiehi {^TIEHIx1_} tielo {^TIELOx1_}
}
set kinds [dict keys $masters]

# plan: group, centre x y in um, kind=count
set plan [dict create]
set plan_file [open $::env(SPARE_PLAN)]
foreach line [split [read $plan_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  set counts [dict create]
  foreach pair [lrange $fields 3 end] {
    if {![regexp {^([a-z0-9]+)=([0-9]+)$} $pair -> kind count] || $kind ni $kinds} {
      verdict 0 "plan line of [lindex $fields 0] holds $pair, no kind=count of a known kind"
      continue
    }
    dict set counts $kind $count
  }
  if {[dict exists $plan [lindex $fields 0]]} {
    verdict 0 "plan lists group [lindex $fields 0] twice"
  }
  dict set plan [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 2] $counts]
}
close $plan_file
verdict [expr {[dict size $plan] > 0}] "plan $::env(SPARE_PLAN) lists [dict size $plan] groups"

# spares by group, named spare_<group>_<kind>_<n>
set kind_pattern [join $kinds |]
set spares [dict create]
set misnamed {}
set wrong_master {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp "^spare_(.+)_($kind_pattern)_(\[0-9\]+)\$" $name -> group kind]} {
    lappend misnamed "$name has no group, kind and number in its name"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp [dict get $masters $kind] $master]} {
    lappend wrong_master "$name is a $master, not a $kind"
  }
  dict lappend spares $group [list $inst $kind]
}
summary $misnamed "every spare_* instance is named spare_<group>_<kind>_<n>"
summary $wrong_master "every spare is a cell of the kind in its name"

# count and kinds per group
set miscounted {}
set total 0
dict for {group entry} $plan {
  set found [dict create]
  if {[dict exists $spares $group]} {
    foreach spare [dict get $spares $group] {
      dict incr found [lindex $spare 1]
      incr total
    }
  }
  set planned [lindex $entry 2]
  foreach kind $kinds {
    set want [expr {[dict exists $planned $kind] ? [dict get $planned $kind] : 0}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$want != $have} {
      lappend miscounted "group $group holds $have $kind, $want planned"
    }
  }
}
dict for {group entries} $spares {
  if {![dict exists $plan $group]} {
    lappend miscounted "group $group ([llength $entries] spares) is not in the plan"
  }
}
summary $miscounted "$total spares in [dict size $plan] groups, each group of the planned kinds and counts"

# placed centre of each group, and its shift from the plan
set centres [dict create]
set worst_shift 0.0
set worst_shift_group ""
dict for {group entries} $spares {
  set sum_x 0.0
  set sum_y 0.0
  foreach spare $entries {
    set box [[lindex $spare 0] getBBox]
    set sum_x [expr {$sum_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set sum_y [expr {$sum_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
  set x [expr {$sum_x / [llength $entries]}]
  set y [expr {$sum_y / [llength $entries]}]
  dict set centres $group [list $x $y]
  if {[dict exists $plan $group]} {
    lassign [dict get $plan $group] plan_x plan_y
    set shift [expr {hypot($x - $plan_x, $y - $plan_y)}]
    if {$shift >= $worst_shift} {
      set worst_shift $shift
      set worst_shift_group $group
    }
  }
}
puts [format "figure: largest shift of a group's placed centre from the plan %.2f um (%s)" $worst_shift $worst_shift_group]

# every standard cell near a group: taps, fill, blocks and the spares themselves are left out
set worst 0.0
set worst_cell ""
set worst_group ""
set beyond {}
set cells 0
if {[dict size $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} continue
    incr cells
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e30
    dict for {group centre} $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $reach} {
      lappend beyond [list $nearest [$inst getName] $x $y $nearest_group]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_group $nearest_group
    }
  }
}
puts [format "figure: worst distance from a cell to a group centre %.2f um (%s, group %s)" $worst $worst_cell $worst_group]
set far [lmap entry [lsort -real -decreasing -index 0 $beyond] {
  lassign $entry distance name x y group
  format "%s at (%.2f, %.2f) lies %.2f um from group %s" $name $x $y $distance $group
}]
if {$cells == 0} {
  lappend far "no standard cell to reach"
}
summary $far [format "%d of %d standard cells farther than %.1f um from every group centre" [llength $beyond] $cells $reach]

# nets of buffers and inverters around a net, upstream to its sources or downstream to its loads
proc traced {net direction} {
  set reached [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      if {$direction eq "down" && [$term isInputSignal]} {
        set next [[$inst getFirstOutput] getNet]
      } elseif {$direction eq "up" && [$term isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } else {
        continue
      }
      if {$next ne "NULL" && ![dict exists $reached $next]} {
        dict set reached $next 1
        lappend queue $next
      }
    }
  }
  return [dict keys $reached]
}

# links of a spare flop to the chains: a scan port or flop output at its SI or SE, a scan input or port at its QN
proc chain_link {flop} {
  set links {}
  foreach pin {SI SE} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach reached [traced $net up] {
      foreach bterm [$reached getBTerms] {
        if {[string match scan_* [$bterm getName]]} {
          lappend links "$pin from port [$bterm getName]"
        }
      }
      foreach term [$reached getITerms] {
        if {[$term isOutputSignal] && [[$term getMTerm] getName] eq "QN"} {
          lappend links "$pin from [[$term getInst] getName]"
        }
      }
    }
  }
  set net [[$flop findITerm QN] getNet]
  if {$net ne "NULL"} {
    foreach reached [traced $net down] {
      foreach bterm [$reached getBTerms] {
        lappend links "QN to port [$bterm getName]"
      }
      foreach term [$reached getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
          lappend links "QN to [[$term getInst] getName]"
        }
      }
    }
  }
  return $links
}

# inputs on the group's tie-low net, which only the tie-low cell drives; outputs open
set untied {}
set driven {}
dict for {group entries} $spares {
  set low_name spare_${group}_low
  set low [$block findNet $low_name]
  set tielo {}
  foreach spare $entries {
    lassign $spare inst kind
    if {$kind eq "tielo"} {
      lappend tielo $inst
    }
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$term getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$kind eq "tielo"} {
        if {$net_name ne $low_name} {
          lappend untied "[$inst getName] [$mterm getName] drives $net_name, not $low_name"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$net_name ne $low_name} {
          lappend untied "[$inst getName] [$mterm getName] on $net_name, not $low_name"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven "[$inst getName] [$mterm getName] drives $net_name"
      }
    }
  }
  if {[llength $tielo] != 1} {
    lappend untied "group $group has [llength $tielo] tie-low cells"
  }
  if {$low eq "NULL"} {
    lappend untied "group $group has no net $low_name"
    continue
  }
  foreach term [$low getITerms] {
    set inst [$term getInst]
    if {![string match spare_${group}_* [$inst getName]]} {
      lappend untied "$low_name reaches [$inst getName] [[$term getMTerm] getName] outside its group"
    } elseif {[$term isOutputSignal] && $inst ni $tielo} {
      lappend untied "$low_name is driven by [$inst getName] [[$term getMTerm] getName]"
    }
  }
  foreach bterm [$low getBTerms] {
    lappend untied "$low_name reaches port [$bterm getName]"
  }
}
summary $untied "every spare input on its group's tie-low net, driven by that group's tie-low cell alone"
summary $driven "every spare output open but the tie-low cells'"

# spare flops: SI and SE tied low, QN open, on no chain
set chained {}
set flops 0
dict for {group entries} $spares {
  foreach spare $entries {
    lassign $spare inst kind
    if {$kind ne "flop"} continue
    incr flops
    set links [chain_link $inst]
    if {[llength $links]} {
      lappend chained "spare flop [$inst getName] is on a scan chain ([lindex $links 0])"
    }
  }
}
summary $chained "[llength $chained] of $flops spare flops on a scan chain"

# Spare gates are marked so that repair and sizing leave them alone. A marked flop would stop the clock
# tree builder.
if {$from_def} {
  puts "note: a DEF holds no dont_touch marks, so they are not judged"
} else {
  set marks {}
  dict for {group entries} $spares {
    foreach spare $entries {
      lassign $spare inst kind
      if {[$inst isDoNotTouch] != ($kind ne "flop")} {
        lappend marks "[$inst getName] is [expr {[$inst isDoNotTouch] ? {} : {not }}]dont_touch"
      }
    }
  }
  summary $marks "spare gates dont_touch, spare flops not"
}

# groups named after a region or planned inside it: every spare inside the region's box and a member of its group
set outside {}
set region_groups 0
foreach region [$block getRegions] {
  set region_name [$region getName]
  set boxes [$region getBoundaries]
  set members [$block findGroup $region_name]
  dict for {group entries} $spares {
    set bound [expr {[regexp {^(.*[^0-9])[0-9]+$} $group -> stem] && $stem eq $region_name}]
    if {[dict exists $plan $group]} {
      lassign [dict get $plan $group] plan_x plan_y
      foreach boundary $boxes {
        if {$plan_x > [microns [$boundary xMin]] && $plan_x < [microns [$boundary xMax]] \
          && $plan_y > [microns [$boundary yMin]] && $plan_y < [microns [$boundary yMax]]} {
          set bound 1
        }
      }
    }
    if {$bound} {
      incr region_groups
    }
    foreach spare $entries {
      set inst [lindex $spare 0]
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      set member [expr {$members ne "NULL" && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $region_name}]
      if {$bound && !$inside} {
        lappend outside [format "%s lies outside region %s, at (%.3f, %.3f)" [$inst getName] $region_name \
          [microns [$box xMin]] [microns [$box yMin]]]
      }
      if {($bound || $inside) && !$member} {
        lappend outside "[$inst getName] is not a member of group $region_name"
      }
    }
  }
}
foreach name $region_names {
  if {[$block findRegion $name] eq "NULL"} {
    lappend outside "the design has no placement region $name"
  }
  set planned [llength [lsearch -all -regexp [dict keys $plan] "^$name\[0-9\]+\$"]]
  if {$planned == 0} {
    lappend outside "the plan has no group in region $name"
  }
}
if {[llength $region_names] || [llength [$block getRegions]]} {
  summary $outside "spares of $region_groups region groups inside their regions ([join $region_names {, }]) and members of their groups"
} else {
  puts "note: no placement regions"
}

puts "check spares: $failures failed"
if {$failures} {
  exit 1
}
