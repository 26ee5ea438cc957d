# every signal pin box of a final layout, one line each: name, layer, box in database units, placement status
read_db $::env(PIN_SOURCE)
set block [ord::get_db_block]
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
    }
  }
}
set table [open $::env(PIN_TABLE_OUT) w]
puts $table "# pins of [$block getName] in $::env(PIN_RELEASE)'s final layout, [$block getDbUnitsPerMicron] units a micron; written by make pin-tables from flow/pin_table.tcl"
foreach line [lsort -dictionary -index 0 $lines] {
  puts $table $line
}
close $table
