# bank of 512 flows: ten 128-word register files in four columns
MACROS_rce_bank := fakeregfile_128x64
FLOORPLAN_TCL_rce_bank := flow/floorplan_f2048.tcl

# the top's pacing pins and registers over the middle of the bank row, so that the nearest and the
# farthest bank stand at one distance on either side
export PACING_OVER_BANKS := 1

# The full adder's carry output drove the top's hop lanes at 50 to 65 ps of slew, on the paths that missed
# after the rebudget, so the top's sums are built of majority and exclusive-or cells as in the 1,250 MHz
# grade. The bank keeps the release's cells.
GRADE_DONT_USE := $(if $(filter rce_top,$(LEVEL)),FAx1_ASAP7*)
