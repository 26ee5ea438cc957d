set ::clock_tree_built 1
set design_input $::env(ECO_START)
source flow/top/corners.tcl
source flow/top/reports.tcl
read_spef [file rootname $::env(ECO_START)].spef
set_routing_layers -signal M2-M7 -clock M4-M7
set cells_from $::env(STAGING_CELLS)
set database [ord::get_db]
set record [open $stage_dir/eco.record.txt w]

proc plain {name} {
  string map {\\ {}} $name
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [master_of $inst]
}

# nets reached forward through buffers and inverters, with their polarity
proc polarities {net} {
  set reached [list [list $net 0]]
  set queue $reached
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {![repeater $inst]} continue
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next [list [$output getNet] [expr {[string match INV* [master_of $inst]] ? 1 - $parity : $parity}]]
      lappend reached $next
      lappend queue $next
    }
  }
  return $reached
}

# the logic cell behind a net, back through buffers and inverters, and the polarity between
proc source_of {net} {
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list $net $parity]
    }
    if {[string match INV* [master_of $inst]]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  ::tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

# the staging register, bit by bit
set flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend flops [find_one "u_config.staging\\\[$bit\\\]*"]
}
set points [lmap flop $flops {centre $flop}]
set middle [list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / 32.0}] \
  [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / 32.0}]]
puts $record [format "staging register: 32 flops around %.2f %.2f um" {*}$middle]

# The core reset register holds reset_n and has only an inverted output, so its
# tree's nets of odd parity carry reset_n. Reset inputs take leaf nets of the
# tree, whose loads are no repeaters, so that no other reset path is slowed:
# among those with at least 150 ps of setup slack and fewer than two of these
# loads, the one that reaches the input first by arrival plus 1.5 ps a micron.
set reset_register [find_one {u_reset.core_reset_n*}]
if {[$reset_register findITerm QN] eq "NULL" || [$reset_register findITerm Q] ne "NULL"} {
  error "eco: [plain [$reset_register getName]] ([master_of $reset_register]) has no single inverted output"
}
set reset_tree {}
foreach entry [polarities [[$reset_register findITerm QN] getNet]] {
  lassign $entry net parity
  if {[llength [lmap iterm [loads $net] {expr {[repeater [$iterm getInst]] ? 1 : [continue]}}]]} continue
  set driver [driver_of $net]
  if {[$driver getInst] eq $reset_register} continue
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  lappend reset_tree [list $net $parity [centre [$driver getInst]] [arrival $driver] \
    [get_property $pin slack_max]]
}
set taken {}
proc reset_source {point} {
  set best {}
  foreach entry $::reset_tree {
    lassign $entry net polarity place time slack
    if {$slack < 150 || ([dict exists $::taken [$net getName]] && [dict get $::taken [$net getName]] >= 2)} continue
    set length [distance $place $point]
    lappend best [list [expr {$time + 1.5 * $length}] $net $polarity $length]
  }
  if {![llength $best]} {
    error "eco: no leaf net of the reset tree left for $point"
  }
  lassign [lindex [lsort -real -index 0 $best] 0] cost net polarity length
  dict incr ::taken [$net getName]
  puts $::record [format "reset for %.2f %.2f um from net %s, %s, driven %.1f um away, cost %.1f ps" {*}$point \
    [$net getName] [expr {$polarity ? "reset_n" : "inverted"}] $length $cost]
  list $net $polarity
}

# slack at the register before the change
proc slacks {} {
  set setup {}
  set hold {}
  foreach flop $::flops {
    set pin [get_pins "[$flop getName]/D"]
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  list [format %.1f [::tcl::mathfunc::min {*}$setup]] [format %.1f [::tcl::mathfunc::min {*}$hold]]
}
set before [slacks]

# Spare gates and their tie nets are kept from repair, so the mark is lifted
# for the change and set again after it.
set touched {}
set marked {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::marked $object
    }
  }
  if {$old ne "NULL"} {
    lappend ::touched $old
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend ::touched $net
  }
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

# A spare is free while its output is open and every input is on a tie-low net.
# The nearest free spare of the given kinds is taken.
proc free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match TIELO* [master_of [$driver getInst]]]} {
      return 0
    }
  }
  return 1
}
set used {}
proc take {kinds point} {
  set best {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} continue
    if {[lsearch -exact $kinds $kind] < 0 || [lsearch -exact $::used $name] >= 0 || ![free $inst]} continue
    lappend best [list [distance [centre $inst] $point] $name $group $kind]
  }
  if {![llength $best]} {
    error "eco: no free spare [join $kinds { or }] left"
  }
  lassign [lindex [lsort -real -index 0 $best] 0] length name group kind
  lappend ::used $name
  puts $::record [format "spare %s from group %s, %.1f um away" $name $group $length]
  return [list [$::block findInst $name] $kind]
}

# new cells, in the Vt of the cell they follow, legalized later
set placed {}
proc make_cell {name master point} {
  set cell [$::database findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
  lappend ::placed $inst
  puts $::record [format "new %s %s at %.2f %.2f um" $master $name {*}$point]
  return $inst
}
proc flavour {inst} {
  regsub {^.*_ASAP7_75t_} [master_of $inst] {}
}

# a reset net of the given polarity near a point: a leaf net itself, or through
# a new buffer or an inverter, or with spares through an inverter where needed
proc reset_net {name point polarity} {
  lassign [reset_source $point] source parity
  if {$::cells_from eq "spare" && $parity == $polarity} {
    return $source
  }
  set net [new_net $name]
  if {$::cells_from eq "new"} {
    set master [expr {$parity == $polarity ? "BUFx4f" : "INVx4"}]_ASAP7_75t_[flavour [[driver_of $source] getInst]]
    set driver [make_cell ${name}_driver $master $point]
  } else {
    set driver [lindex [take inv $point] 0]
  }
  attach $driver A $source
  attach $driver Y $net
  return $net
}

if {$cells_from eq "new"} {
  remove_fillers
}
global_route -start_incremental

# The new-cell form ANDs each bit's next state with reset_n in front of its
# flop, four reset drivers feeding a quarter of the register each.
if {$cells_from eq "new"} {
  set order [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] 1]}]]
  set index 0
  foreach half [list [lrange $order 0 15] [lrange $order 16 31]] {
    set across [lsort -real -index 1 [lmap entry $half {list [lindex $entry 0] [lindex [centre [lindex $entry 0]] 0]}]]
    foreach quarter [list [lrange $across 0 7] [lrange $across 8 15]] {
      set quarter [lmap entry $quarter {lindex $entry 0}]
      set quarter_points [lmap flop $quarter {centre $flop}]
      set point [list [expr {[::tcl::mathop::+ {*}[lmap p $quarter_points {lindex $p 0}]] / 8.0}] \
        [expr {[::tcl::mathop::+ {*}[lmap p $quarter_points {lindex $p 1}]] / 8.0}]]
      set reset [reset_net staging_reset_n_$index $point 1]
      incr index
      foreach flop $quarter {
        regexp {staging\\?\[(\d+)\\?\]} [$flop getName] -> bit
        set next [[$flop findITerm D] getNet]
        set gated [new_net staging_next_$bit]
        set gate [make_cell staging_reset_$bit AND2x2_ASAP7_75t_[flavour [[driver_of $next] getInst]] [centre $flop]]
        attach $gate A $next
        attach $gate B $reset
        attach $gate Y $gated
        attach $flop D $gated
      }
    }
  }
}

# The spare form gates the register's shared load enable. Each bit's next state
# is an AO32 of the held bit and the inverted enable (A1, A2 and A3, A3
# repeating A2) or of the written bit and the enable (B1 and B2). The enable's
# logic cell drives its tree through a spare NAND and inverter with reset_n, and
# the tree's one inverter into the A1 side gives way to a spare NOR of the
# ungated enable and the inverted reset, so both terms are 0 while reset_n is
# low and no reset path passes both gates.
if {$cells_from eq "spare"} {
  set enables {}
  foreach flop $flops {
    set cell [[driver_of [[$flop findITerm D] getNet]] getInst]
    if {![string match AO32x* [master_of $cell]] || [[$cell findITerm A2] getNet] ne [[$cell findITerm A3] getNet]} {
      error "eco: [plain [$flop getName]] is loaded by [master_of $cell] without a repeated input"
    }
    lappend enables [concat [source_of [[$cell findITerm B2] getNet]] [source_of [[$cell findITerm A1] getNet]]]
  }
  if {[llength [lsort -unique $enables]] != 1} {
    error "eco: the 32 next-state cells do not share one load enable"
  }
  lassign [lindex $enables 0] enable load_parity enable_again hold_parity
  if {$enable ne $enable_again || $load_parity != 0 || $hold_parity != 1} {
    error "eco: B2 and A1 are not the load enable and its inverse"
  }
  set enable_cell [[driver_of $enable] getInst]
  puts $record "load enable [$enable getName] from [plain [$enable_cell getName]] ([master_of $enable_cell])"

  # the enable's tree feeds the register and nothing else, through one inverter
  set inverters {}
  foreach entry [polarities $enable] {
    lassign $entry net parity
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        if {$parity == 0 && [string match INV* [master_of $inst]]} {
          lappend inverters $inst
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {![string match AO32x* [master_of $inst]] || $pin ne [expr {$parity ? "A1" : "B2"}]} {
        error "eco: the load enable reaches [plain [$inst getName]]/$pin"
      }
    }
  }
  if {[llength $inverters] != 1} {
    error "eco: [llength $inverters] inverters from the load enable to its inverse"
  }
  set inverter [lindex $inverters 0]
  set inverted_output [[$inverter findITerm Y] getNet]
  puts $record "inverse of the enable from [plain [$inverter getName]] ([master_of $inverter])"

  # enable AND reset_n into the tree
  set place [centre $enable_cell]
  set raw [new_net staging_enable_raw]
  attach $enable_cell [[[output_of $enable_cell] getMTerm] getName] $raw
  lassign [take {nand2 aoi22} $place] gate kind
  set inputs [expr {$kind eq "nand2" ? {A B} : {A1 A2}}]
  set cleared [new_net staging_enable_n]
  attach $gate [lindex $inputs 0] $raw
  attach $gate [lindex $inputs 1] [reset_net staging_reset_n $place 1]
  attach $gate Y $cleared
  set buffer [lindex [take inv $place] 0]
  attach $buffer A $cleared
  attach $buffer Y $enable

  # inverted enable AND reset_n in place of the inverter
  set place [centre $inverter]
  attach $inverter Y NULL
  lassign [take {nor2 nor3 nor4} $place] gate kind
  attach $gate A $raw
  attach $gate B [reset_net staging_reset $place 0]
  attach $gate Y $inverted_output
  puts $record "[plain [$inverter getName]] left with its output open"
}

foreach object [lsort -unique $marked] {
  $object setDoNotTouch 1
}

# every touched net with signal loads has one driver
foreach net [lsort -unique $touched] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![llength [loads $net]]} continue
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  if {$drivers != 1} {
    error "eco: net [$net getName] has $drivers drivers"
  }
}

# new cells take legal sites with every other cell locked
if {$cells_from eq "new"} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $placed $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $placed {
    puts $record [format "placed %s at %.2f %.2f um" [$inst getName] {*}[centre $inst]]
  }
}
check_placement -verbose

# supply pins, with the grid's rules where the start database lost them
if {![llength [$block getGlobalConnects]]} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect
foreach inst $placed {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/$pin is on no net"
    }
  }
}

# touched nets lose their wires and are routed again
set nets [lsort -unique $touched]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $record "nets rerouted: [llength $nets]"
puts "eco: [llength $placed] new cells, [llength $used] spares used, [llength $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/eco.congestion.rpt
detailed_route -output_drc $stage_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $stage_dir/eco.antenna.txt
write_db $stage_dir/eco.odb

# slack at the register after the change, on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/eco.spef
read_spef $stage_dir/eco.spef
set after [slacks]
puts $record "staging D setup and hold slack (ps): before [join $before { and }], after [join $after { and }]"
close $record
report_checks -path_delay max -through [get_nets staging_*] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/eco.paths.txt
write_stage_summary eco
