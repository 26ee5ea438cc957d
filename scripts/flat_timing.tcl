source [file join [file dirname [info script]] flat_load.tcl]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
lassign $::env(FLAT_UNCERTAINTY) hold_uncertainty setup_uncertainty

set results [open $::env(FLAT_OUT) w]
puts $results "mode $mode corner $corner clocks $::env(FLAT_CLOCKS)"
puts $results [format "design setup %.1f" [sta::worst_slack -max]]
puts $results [format "design hold %.1f" [sta::worst_slack -min]]

# each bank's mean clock arrival, midway between early and late, as the budgets count from it
set clock_pins [all_registers -clock_pins -edge_triggered]
foreach bank $banks {
  set times {}
  foreach pin $clock_pins {
    if {![string match $bank/* [get_full_name $pin]]} continue
    if {[get_property [$pin instance] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    # spare flops have their clock pin tied low and no arrival
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} {
    error "flat timing: no clocked register in $bank"
  }
  set mean($bank) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $results [format "mean %s %.1f %d" $bank $mean($bank) [llength $times]]
}

# bank ports, a bus as one port
set ports {}
foreach pin [get_pins -of_objects [get_cells [lindex $banks 0]]] {
  set name [string range [get_full_name $pin] [string length [lindex $banks 0]/] end]
  set port [regsub {\[\d+\]$} $name {}]
  if {$port eq "core_clk"} continue
  dict set ports $port [get_property $pin direction]
}

# The wire across a bank pin counts on the top's side: the pin's arrival is taken at the bank's
# first cell for an input and at its last cell for an output. A delay is then the bank's input or
# output delay that gives the same slack, counted from the bank's mean clock arrival.
proc pin_arrival {path bank direction} {
  set inside {}
  foreach point [get_property $path points] {
    if {[string match $bank/* [get_full_name [get_property $point pin]]]} {
      lappend inside [get_property $point arrival]
    }
  }
  if {![llength $inside]} {
    error "flat timing: a path through $bank has no point inside it"
  }
  expr {$direction eq "input" ? [lindex $inside 0] : [lindex $inside end]}
}

foreach {port direction} $ports {
  foreach bank $banks {
    set pins [get_pins [list $bank/$port $bank/$port\[*\]]]
    foreach check {setup hold} side {max min} {
      set worst ""
      foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst ne "" && $slack >= $worst} continue
        set worst $slack
        set arrival [pin_arrival $path $bank $direction]
        if {$direction eq "input"} {
          set delay [expr {$arrival - $mean($bank)}]
        } elseif {$check eq "setup"} {
          set period [get_property [get_property $path endpoint_clock] period]
          set delay [expr {$period + $mean($bank) - $setup_uncertainty - ($arrival + $slack)}]
        } else {
          set delay [expr {$mean($bank) + $hold_uncertainty - ($arrival - $slack)}]
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
      if {$worst eq ""} {
        puts $results "port $port $bank $direction $check none"
      } else {
        puts $results [format "port %s %s %s %s %.1f %.1f %s %s" $port $bank $direction $check $worst $delay $start $end]
      }
    }
  }
}
close $results

# worst paths of the design for the hand-off
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap} -digits 1 > [file rootname $::env(FLAT_OUT)].setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap} -digits 1 > [file rootname $::env(FLAT_OUT)].hold.rpt
