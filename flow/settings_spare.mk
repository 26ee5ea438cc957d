# spare base: release 1.1 laid out again on the release's constraints, outlines and budgets
SDC_SUFFIX :=

# Spare groups after global placement, on a grid of 15 um in the bank and 20 um in the top, so that every
# cell lies within 11 and 14.5 um of one, and extra groups where a change is most likely.
export SPARE_TCL := flow/spares.tcl
SPARE_GRID_rce_bank := 15 11
SPARE_GRID_rce_top := 20 14.5
export SPARE_GRID = $(SPARE_GRID_$(LEVEL))
SPARE_EXTRA_rce_bank := event standard {u_event_pipeline.stage_valid* u_event_buffer.*} \
  pace standard {u_pacing_pipeline.stage_valid* u_pacing_pipeline.stage_source* u_pacing_pipeline.u_scrubber.*}
SPARE_EXTRA_rce_top := corner decode {u_config.line_rate* u_config.max_stage* u_config.burst_cap*} \
  corner decode u_ring_node.* pacing standard u_pacing_port.*
export SPARE_EXTRA = $(SPARE_EXTRA_$(LEVEL))

# bank core of the release's frozen outline, 57.888 x 113.940 um less the 1.08 um margin
export BANK_CORE_SIZE := 55.728 111.780

# every pin of each level where release 1.1's final layout has it
PIN_TABLE_rce_bank := flow/pins/rce_bank.txt
PIN_TABLE_rce_top := flow/pins/rce_top.txt
export PIN_TABLE = $(PIN_TABLE_$(LEVEL))
