# bank core of the frozen outline, 57.888 x 113.940 um less the 1.08 um margin
export BANK_CORE_SIZE := 55.728 111.780

# The full adder's carry output drives at 75 to 82 ps of slew and set the hop lanes' worst paths, so
# sums are built of majority and exclusive-or cells.
GRADE_DONT_USE := FAx1_ASAP7*

# The query inputs had 20 to 25 ps of setup at SS and missed hold at FF by about 2 ps, and hold repair
# that kept 20 ps of setup could add no delay there. With 10 ps kept it can.
export HOLD_SETUP_MARGIN := 10

# routed repair of the top before fill
ROUTED_ECO_TCL_rce_top := flow/top/eco.tcl

# every pin of each level where release 1.1's final layout has it, so the grade drops into its floorplan
PIN_TABLE_rce_bank := flow/pins/rce_bank.txt
PIN_TABLE_rce_top := flow/pins/rce_top.txt
export PIN_TABLE = $(PIN_TABLE_$(LEVEL))

# the event links' bank-side registers in the twelve rows under their bank
export EVENT_BAND := 3.24
