# closure settings of the 1,250 MHz grade, read by the stage scripts

# bank core of the frozen outline, 57.888 x 113.940 um less the 1.08 um margin
export BANK_CORE_SIZE := 55.728 111.780

# The full adder's carry output drives at 75 to 82 ps of slew and set the hop lanes' worst paths, so
# sums are built of majority and exclusive-or cells.
GRADE_DONT_USE := FAx1_ASAP7*

# The query inputs keep 20 to 25 ps of setup at SS and miss hold at FF by about 2 ps, and hold repair
# that keeps 20 ps of setup can add no delay there. With 10 ps kept it can.
export HOLD_SETUP_MARGIN := 10

# the top's last setup misses are repaired on its routed database before fill
ROUTED_ECO_TCL_rce_top := flow/top/eco.tcl
