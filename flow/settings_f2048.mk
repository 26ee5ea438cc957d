# bank of 512 flows: ten 128-word register files in four columns
MACROS_rce_bank := fakeregfile_128x64
FLOORPLAN_TCL_rce_bank := flow/floorplan_f2048.tcl

# the top's pacing pins and registers over the middle of the bank row, so that the nearest and the
# farthest bank stand at one distance on either side
export PACING_OVER_BANKS := 1

# The full adder's carry output drove the top's hop lanes at 50 to 65 ps of slew, on the paths that missed
# after the rebudget, and its chains in the bank's refill product missed by 8 ps in flat timing, so sums are
# built of majority and exclusive-or cells at both levels, as in the 1,250 MHz grade.
GRADE_DONT_USE := FAx1_ASAP7*

# routed repair of the top before fill, against the bank port budgets on extracted wires
ROUTED_ECO_TCL_rce_top := flow/top/eco.tcl
