set design_input $::env(LEVEL_DIR)/floorplan.odb
source flow/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, cell straps and the mesh
# The mesh is fed at four bumps of each rail, 90 um and more apart, and the banks draw four times the
# top's own power through it. M8 and M9 therefore run at their widest strap and closest pitch, and M7
# straps join them to M6 over the whole die, banks included, in place of deep via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks fed from the same M7 and M8 straps at their M6 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {rce_bank} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid banks -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch 0.114

# memories fed from M5 at their M4 pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_.* fakeregfile_.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
