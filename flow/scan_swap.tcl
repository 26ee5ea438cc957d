set design_input $::env(LEVEL_DIR)/pdn.odb
source flow/open.tcl

# every plain flop becomes its scan twin of the same drive and Vt, keeping its name and QN
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net on scan_en"
}
set database [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $plain -> drive flavour]} continue
  set twin [$database findMaster SDFHx${drive}_${flavour}]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $plain"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

write_db $stage_dir/scan.odb
write_def $stage_dir/scan.def
