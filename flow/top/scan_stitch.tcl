# scan flops by clock domain, in a serpentine of ten-row bands
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  lappend ring_flops [string map {\\ {}} [get_full_name $cell]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {10 * $row_height}]
set keyed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  lappend keyed [list $band $x [string map {\\ {}} [$inst getName]] $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

# A synchronizer's first stage goes right ahead of its second, so that no
# chain ends on it and its output reaches no other flop.
set first_stages {}
foreach entry $ordered {
  set name [lindex $entry 2]
  if {[regexp {^(.*_sync\.flops)\[0\]} $name -> stem]} {
    dict set first_stages $stem [lindex $entry 3]
  }
}
set core_units {}
set ring_units {}
foreach entry $ordered {
  set name [lindex $entry 2]
  set inst [lindex $entry 3]
  if {[regexp {_sync\.flops\[0\]} $name]} continue
  set unit [list $inst]
  if {[regexp {^(.*_sync\.flops)\[1\]} $name -> stem] && [dict exists $first_stages $stem]} {
    set unit [list [dict get $first_stages $stem] $inst]
  }
  if {$name in $ring_flops} {
    lappend ring_units $unit
  } else {
    lappend core_units $unit
  }
}

# chains 16 to 18 on core_clk, chain 19 on ring_clk
set per_chain [expr {int(ceil([llength $core_units] / 3.0))}]
set chain_units [dict create 19 $ring_units]
for {set chain 16} {$chain < 19} {incr chain} {
  set first [expr {($chain - 16) * $per_chain}]
  dict set chain_units $chain [lrange $core_units $first [expr {$first + $per_chain - 1}]]
}

dict for {chain units} $chain_units {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set count 0
  foreach flop [concat {*}$units] {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    incr count
  }

  # The RTL ties the scan outputs low, through buffers after synthesis. The tie and its buffers go, one
  # driver at a time back from the port, once the chain drives the port.
  set tied [$scan_out getNet]
  $scan_out disconnect
  while {$tied ne "NULL" && [$tied getBTermCount] == 0} {
    set driver NULL
    set loads 0
    foreach term [$tied getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set upstream NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set upstream [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  $scan_out connect $previous
  puts "scan chain $chain: $count flops"
}
