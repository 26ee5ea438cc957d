foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
read_db $::env(REFERENCE_DB)
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]

proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "interface timing: no timed path for $side $args"
  }
  return $worst
}

# setup and hold of each interface of the top at its pins
set interfaces {
  feedback_inputs {from {fb_valid fb_data[*]}}
  feedback_ready {to {fb_ready}}
  query_inputs {from {pq_valid pq_flow[*] pq_len[*]}}
  pacing_outputs {to {pq_ready pa_valid pa_grant pa_flow[*] pa_rate[*]}}
}
set out [open $::env(REFERENCE_OUT) w]
dict for {name entry} $interfaces {
  lassign $entry direction ports
  set ports [get_ports $ports]
  set side [expr {$direction eq "from" ? "-from" : "-to"}]
  puts $out [format "%s %.1f %.1f" $name [worst max $side $ports] [worst min $side $ports]]
}
close $out
