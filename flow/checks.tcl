set design_input $::env(LEVEL_DIR)/place.odb
source flow/open.tcl
set failures {}

# Every endpoint constrained. Spare flops have their clock pin tied low, so a
# list of unclocked pins that names only spare_* flops is no gap.
check_setup -verbose > $stage_dir/checks.setup.txt
set stream [open $stage_dir/checks.setup.txt]
set lines [split [string trim [read $stream]] \n]
close $stream
set spare_clocks [llength [lsearch -all -regexp $lines {^\s+spare_[^/]+_flop_[0-9]+/CLK$}]]
if {$spare_clocks > 0 && [llength $lines] == $spare_clocks + 1
    && [regexp "^Warning: There are $spare_clocks unclocked register/latch pins.$" [lindex $lines 0]]} {
  puts "note: $spare_clocks spare flops with their clock tied low left out of the setup check"
  set lines {}
}
if {[llength $lines] > 0} {
  lappend failures "constraints leave gaps, see checks.setup.txt"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: both grids whole, every supply pin joined
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stage_dir/checks.$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are not connected"
}

foreach failure $failures {
  puts "check: $failure"
}
puts "checks: [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
