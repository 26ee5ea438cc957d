# every pin box from a table of an earlier layout, in place of the pin placer
set table [open $::env(PIN_TABLE)]
set units [$block getDbUnitsPerMicron]
set boxes 0
while {[gets $table line] >= 0} {
  if {[regexp {^# .*, ([0-9]+) units a micron} $line -> table_units]} {
    if {$table_units != $units} {
      error "pin table in $table_units units a micron, design in $units"
    }
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin table names $name, which is no port of [$block getName]"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin table names layer $layer_name for $name"
  }
  if {![info exists pin($name)]} {
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin($name) [odb::dbBPin_create $bterm]
    $pin($name) setPlacementStatus $status
  }
  odb::dbBox_create $pin($name) $layer $x1 $y1 $x2 $y2
  incr boxes
}
close $table
if {![info exists table_units]} {
  error "pin table $::env(PIN_TABLE) gives no units"
}
set missing {}
foreach bterm [$block getBTerms] {
  if {![info exists pin([$bterm getName])]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pin table leaves out [llength $missing] ports: [lrange $missing 0 9]"
}
puts "fixed pins: [array size pin] ports, $boxes boxes from $::env(PIN_TABLE)"
