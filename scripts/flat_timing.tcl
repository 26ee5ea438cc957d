if {![file exists $::env(FLAT_GROUPS)]} {
  error "flat timing: $::env(FLAT_GROUPS) is missing"
}
source [file join [file dirname [info script]] flat_load.tcl]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

set side [expr {$corner eq "FF" ? "min" : "max"}]
set results [open $::env(FLAT_OUT) w]
puts $results "mode $mode corner $corner check [expr {$side eq "max" ? "setup" : "hold"}] clocks $::env(FLAT_CLOCKS)"
puts $results [format "design worst %.1f" [sta::worst_slack -$side]]

# worst path through each port group of each bank
set groups [open $::env(FLAT_GROUPS)]
while {[gets $groups line] >= 0} {
  set ports [lrange $line 3 end]
  foreach bank $banks {
    set pins [get_pins [lmap port $ports {string cat $bank/ $port}]]
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      puts $results "group [lindex $ports 0] $bank none"
    } else {
      puts $results [format "group %s %s %.1f %s %s" [lindex $ports 0] $bank $worst $start $end]
    }
  }
}
close $groups
close $results
