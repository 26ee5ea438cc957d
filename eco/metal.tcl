set ::clock_tree_built 1
set design_input $::env(ECO_START)
source flow/top/corners.tcl
source flow/top/reports.tcl
read_spef [file rootname $::env(ECO_START)].spef
set_routing_layers -signal M2-M7 -clock M4-M7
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

proc driver {net} {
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

# A buffer keeps the polarity and an inverter turns it. Returns every net
# reached forward from a net through such cells, with its polarity.
proc polarities {net} {
  set reached [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [loads $current] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![regexp {^(BUF|INV|HB)} $name]} continue
      set output [driver_of_inst [$iterm getInst]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next [list [$output getNet] [expr {[string match INV* $name] ? 1 - $parity : $parity}]]
      lappend reached $next
      lappend queue $next
    }
  }
  return $reached
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the value of data[bit] (true) or its inverse (inverse), as a net; the held
# request data are scan flops, so their output is inverted
proc data_net {bit polarity} {
  set flop [find_one "u_config.data\\\[$bit\\\]*"]
  set start [[$flop findITerm QN] getNet]
  set wanted [expr {$polarity eq "true" ? 1 : 0}]
  foreach entry [polarities $start] {
    lassign $entry net parity
    if {$parity == $wanted} {
      return $net
    }
  }
  return NULL
}

# the register and the cell that loads it
set register [find_one {u_config.line_rate\[0\]*}]
set register_point [centre $register]
set load_net [[$register findITerm D] getNet]
set load_cell [[driver $load_net] getInst]
if {[llength [loads $load_net]] != 1} {
  error "eco: the next state of line_rate\[0\] is shared"
}
puts $record "register [plain [$register getName]] at [format {%.2f %.2f} {*}$register_point] um, next state from [plain [$load_cell getName]] ([[$load_cell getMaster] getName])"

# the input of that cell that carries data[0] in true polarity
set data0_nets [lmap entry [polarities [[[find_one {u_config.data\[0\]*}] findITerm QN] getNet]] {
  expr {[lindex $entry 1] == 1 ? [lindex $entry 0] : [continue]}
}]
set data_pin NULL
foreach iterm [$load_cell getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $data0_nets [$iterm getNet]] >= 0} {
    if {$data_pin ne "NULL"} {
      error "eco: data\[0\] reaches [plain [$load_cell getName]] at two pins"
    }
    set data_pin $iterm
  }
}
if {$data_pin eq "NULL"} {
  error "eco: data\[0\] does not reach [plain [$load_cell getName]] directly"
}
set old_net [$data_pin getNet]
puts $record "data\[0\] enters at pin [[$data_pin getMTerm] getName] on net [$old_net getName]"

# slack of the changed path before the change
set register_pin [get_pins -quiet "[$register getName]/D"]
if {![llength $register_pin]} {
  error "eco: no timing pin [$register getName]/D"
}
proc register_slack {} {
  list [format %.1f [get_property $::register_pin slack_max]] \
    [format %.1f [get_property $::register_pin slack_min]]
}
set before [register_slack]

# spares of a kind, nearest to the register first
set used {}
proc take {kind} {
  set best {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\[a-z\]+\[0-9\]+)_${kind}_\[0-9\]+$" $name -> group]} continue
    if {[lsearch -exact $::used $name] >= 0} continue
    lassign [centre $inst] x y
    set distance [expr {hypot($x - [lindex $::register_point 0], $y - [lindex $::register_point 1])}]
    lappend best [list $distance $name $group]
  }
  if {![llength $best]} {
    error "eco: no spare $kind left"
  }
  lassign [lindex [lsort -real -index 0 $best] 0] distance name group
  lappend ::used $name
  puts $::record [format "spare %s from group %s, %.1f um from the register" $name $group $distance]
  return [$::block findInst $name]
}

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
  $iterm connect $net
  lappend ::touched $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

global_route -start_incremental

# zero detect of data[19:1], ORed into bit 0 of the written value
set groups {{1 2 3 4} {5 6 7 8} {9 10 11 12} {13 14 15 16} {17 18 19}}
set zero_nets {}
foreach bits $groups {
  set gate [take nor[llength $bits]]
  set inputs {A B C D}
  foreach bit $bits input [lrange $inputs 0 [llength $bits]-1] {
    set net [data_net $bit true]
    if {$net eq "NULL"} {
      set inverter [take inv]
      set net [new_net line_rate_data_$bit]
      attach $inverter A [data_net $bit inverse]
      attach $inverter Y $net
    }
    attach $gate $input $net
  }
  set output [new_net line_rate_zero_[lindex $bits 0]]
  attach $gate Y $output
  lappend zero_nets $output
}
set nand [take nand4]
foreach input {A B C D} net [lrange $zero_nets 0 3] {
  attach $nand $input $net
}
set low_bits_set [new_net line_rate_low_set]
attach $nand Y $low_bits_set
set inverter [take inv]
attach $inverter A [lindex $zero_nets 4]
set high_bits_set [new_net line_rate_high_set]
attach $inverter Y $high_bits_set
set gate [take oai22]
attach $gate A1 $low_bits_set
attach $gate A2 $high_bits_set
attach $gate B1 [data_net 0 inverse]
set written [new_net line_rate_written_0]
attach $gate Y $written
attach $load_cell [[$data_pin getMTerm] getName] $written

foreach object [lsort -unique $marked] {
  $object setDoNotTouch 1
}

# touched nets lose their wires and are routed again
set nets [lsort -unique $touched]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $record "nets rerouted: [join [lsort [lmap net $nets {$net getName}]] {, }]"
puts "eco: [llength $used] spares used, [llength $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/eco.congestion.rpt
detailed_route -output_drc $stage_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $stage_dir/eco.antenna.txt
check_placement

# the final database, its netlist and its extracted wires
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
set fillers [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
set after [register_slack]
puts $record "line_rate\[0\] D setup and hold slack (ps): before [join $before { and }], after [join $after { and }]"
close $record
report_clock_means $stage_dir/final.clocks.txt
report_checks -path_delay max -through [get_nets line_rate_written_0] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/eco.path.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/final.paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/final.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final.electrical.txt
write_stage_summary final
