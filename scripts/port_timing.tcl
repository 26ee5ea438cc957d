set design_input $::env(PORT_TIMING_DB)
source flow/open.tcl
estimate_parasitics -placement

set interfaces(rce_bank) {
  event_inputs {from {ev_valid ev_data[*]}}
  event_credit {to {ev_credit}}
  bank_ready {to {bank_ready}}
  config_inputs {from {cfg_line_rate[*] cfg_max_stage[*] cfg_burst_cap[*]}}
  query_inputs {from {pq_valid pq_flow[*] pq_len[*]}}
  answer_outputs {to {pa_valid pa_grant pa_rate[*] scrub_hold}}
  scan_inputs {from {scan_in[*]}}
  scan_outputs {to {scan_out[*]}}
}
set interfaces(rce_top) {
  feedback_inputs {from {fb_valid fb_data[*]}}
  feedback_ready {to {fb_ready}}
  query_inputs {from {pq_valid pq_flow[*] pq_len[*]}}
  pacing_outputs {to {pq_ready pa_valid pa_grant pa_flow[*] pa_rate[*]}}
  ring_inputs {from {ring_in_valid ring_in_data[*] ring_node_id[*]}}
  ring_outputs {to {ring_out_valid ring_out_data[*]}}
  scan_inputs {from {scan_in[*]}}
  scan_outputs {to {scan_out[*]}}
}

# worst setup and hold of each interface with ideal clocks, and the pin and register of the worst setup
set out [open $::env(PORT_TIMING_OUT) w]
foreach {name entry} $interfaces($::env(LEVEL)) {
  lassign $entry direction ports
  set side [expr {$direction eq "from" ? "-from" : "-to"}]
  set figures {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay $side [get_ports $ports] -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "port timing: no $delay path $side $ports"
    }
    lappend figures [format %.1f [get_property $path slack]]
    if {$delay eq "max"} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out "$name [join $figures " "] $start $end"
}
close $out
