set ::clock_tree_built 1
set design_input $::env(ECO_START)
source flow/open_corners.tcl

# released wires keep their extracted values
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(ECO_START)].spef
}
set database [ord::get_db]

# fill gives way to the new cells and comes back after routing
remove_fillers
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# patch commands
set eco_new_cells {}
set eco_touched_nets {}

proc eco_pin_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin drives no net"
  }
  lappend ::eco_touched_nets [$net getName]
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  lappend ::eco_touched_nets [[$bterm getNet] getName]
  return [$bterm getNet]
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_touched_nets [$net getName]
  return $net
}

proc eco_cell {name master_name} {
  set master [$::database findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc eco_move {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect $net
}

source $::env(ECO_PATCH)
puts "eco: [llength $eco_new_cells] new cells, [llength $eco_changed] endpoints moved"

# logic that no longer drives anything
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs == 0 || $loads > 0} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend eco_touched_nets [$net getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed"
set report [open $stage_dir/eco.removed.txt w]
puts $report [join $removed \n]
close $report

# new cells start at the mean of the pins they join, then take legal sites with the released cells locked
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points {}
foreach inst $eco_new_cells {
  dict set points [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $eco_new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $points [$neighbour getName]]} {
          set point [dict get $points [$neighbour getName]]
          if {$point eq {}} continue
        } else {
          set point [pin_point $other]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set points [$inst getName] [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $eco_new_cells {
  set point [dict get $points [$inst getName]]
  if {$point eq {}} {
    error "eco: [$inst getName] joins no placed cell"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets lose their wires and are routed again
set nets {}
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/eco.congestion.rpt
detailed_route -output_drc $stage_dir/eco.drc.rpt -verbose 1
check_antennas -report_file $stage_dir/eco.antenna.rpt

# the release's finishing stage fills, writes and extracts the routed database
write_db $stage_dir/route.odb
set endpoints [open $stage_dir/eco.endpoints.list w]
puts $endpoints [join $eco_changed \n]
close $endpoints
