# midpoint of early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# the bank's own insertion delay from its view, midway between the clock tree paths, at the pin's slew
proc bank_insertion {corner slew} {
  set variable [dict get {slow SYNTH_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
  set view [lsearch -inline -glob $::env($variable) */rce_bank_*.lib]
  set stream [open $view]
  set text [read $stream]
  close $stream
  set clock_pin [string range $text [string first {pin("core_clk")} $text] end]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;"
    append pattern {\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)}
    regexp $pattern $clock_pin -> template table
    set table [split $table ,]
    if {[llength $table] == 1} {
      lappend values [lindex $table 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([-0-9.,]+)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set value [lindex $table end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {$slew <= [lindex $index $point]} {
        set x0 [lindex $index $point-1]
        set x1 [lindex $index $point]
        set y0 [lindex $table $point-1]
        set y1 [lindex $table $point]
        set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# clock means of both levels, bank offsets and the spread of port registers
proc report_clock_means {file} {
  set quiet_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en}
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $quiet_ports ? [continue] : $port}}]
  set port_registers [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_pins {}
  foreach cell $port_registers {
    set name [get_full_name $cell]
    if {$name eq "" || [string match u_bank* $name]} continue
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      dict set port_pins [get_full_name $pin] $pin
    }
  }

  set out [open $file w]
  puts $out [format "%-8s %-9s %8s %8s %8s %8s" corner item pin_ps inside mean_ps offset]
  foreach corner {slow typical fast} {
    set top_mean [mean_clock_arrival core_clk $corner]
    set ring_mean [mean_clock_arrival ring_clk $corner]
    puts $out [format "%-8s %-9s %8s %8s %8.1f %8s" $corner core_clk - - $top_mean -]
    puts $out [format "%-8s %-9s %8s %8s %8.1f %8s" $corner ring_clk - - $ring_mean -]
    for {set bank 0} {$bank < 4} {incr bank} {
      set pin [get_pins u_bank$bank/core_clk]
      set insertion [bank_insertion $corner [get_property $pin slew_max_rise]]
      set arrival [clock_arrival $pin $corner]
      set bank_mean [expr {$arrival + $insertion}]
      puts $out [format "%-8s %-9s %8.1f %8.1f %8.1f %8.1f" $corner u_bank$bank \
        $arrival $insertion $bank_mean [expr {$bank_mean - $top_mean}]]
    }
    foreach clock {core_clk ring_clk} mean [list $top_mean $ring_mean] {
      set low 1e9
      set high -1e9
      dict for {name pin} $port_pins {
        set arrival [clock_arrival $pin $corner $clock]
        if {$arrival eq ""} continue
        set low [expr {min($low, $arrival - $mean)}]
        set high [expr {max($high, $arrival - $mean)}]
      }
      puts $out [format "%-8s %-9s %8s %8s %8s %17s" $corner ports $clock - - [format "%.1f to %.1f" $low $high]]
    }
  }
  puts $out "port registers [dict size $port_pins]"

  # slowest edge at any clock pin, over all corners
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "clock pin slew at most %.1f ps (%s)" $worst $worst_pin]
  close $out
}

# slack at each corner
proc write_stage_summary {stage} {
  set summary [open $::stage_dir/$stage.summary.txt w]
  foreach corner {slow typical fast} {
    puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f tns_ps %.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  set cells 0
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $summary "placed_cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  close $summary
}
