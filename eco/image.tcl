foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the patch's cells, or the spares, in the highlight colour over the cell outlines, wires and fill hidden
set pattern eco1_*
if {[info exists ::env(IMAGE_SELECT)]} {
  set pattern $::env(IMAGE_SELECT)
}
foreach name $pattern {
  select -type Inst -name $name -highlight 0
}
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset {Instances/Physical/Fill cell}
  Instances/Physical/Welltap Misc/Regions Blockages/Placement} {
  lappend options -display_option [list $control false]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area {*}$options $::env(IMAGE_PNG)
exit
