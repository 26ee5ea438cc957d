read_db $design_input

# slow, typical and fast libraries, the memories typical in all three
define_corners slow typical fast
foreach corner {slow typical fast} variable {SYNTH_LIBS TYPICAL_LIBS FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SDC)

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set stage_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# setup slack kept by hold repair
set ::hold_setup_margin 20
if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
  set ::hold_setup_margin $::env(HOLD_SETUP_MARGIN)
}
