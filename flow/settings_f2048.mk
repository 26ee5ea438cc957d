# bank of 512 flows: ten 128-word register files in four columns
MACROS_rce_bank := fakeregfile_128x64
FLOORPLAN_TCL_rce_bank := flow/floorplan_f2048.tcl

# the top's pacing pins and registers over the middle of the bank row, so that the nearest and the
# farthest bank stand at one distance on either side
export PACING_OVER_BANKS := 1
