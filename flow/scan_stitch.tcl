# four chains cut from one serpentine through the placed scan flops, in bands of ten rows
set chains 4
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
  lappend keyed [list $band $x [$inst getName] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set first [expr {$chain * $count / $chains}]
  set members [lrange $flops $first [expr {($chain + 1) * $count / $chains - 1}]]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # the RTL ties the scan outputs low; the tie and its port buffers go once the chain drives the port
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
    set next NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set next [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $members] flops"
}
