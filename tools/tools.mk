SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIM ?= poppy

# synthesis
synth_command = $(SYNTH) --run-record $(LEVEL_DIR)/synth.record.json tools/synth.tcl

# The 1,250 MHz grade builds at high effort, as its first build's FLOW-044 note proposed.
SYNTH_OPTIONS__1250 := -effort high
# The derivative's top is built at high effort too, since its hop lanes missed by 43 ps at its default effort.
SYNTH_OPTIONS__f2048_rce_top := -effort high
export SYNTH_OPTIONS := $(or $(SYNTH_OPTIONS_$(GRADE)_$(LEVEL)),$(SYNTH_OPTIONS_$(GRADE)))

# layout, one script a stage, quiet but for the end of a failed log
pnr_report = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(LEVEL_DIR)/$(1).log $(2)
pnr_command = $(call pnr_report,$(1),$(2)) > /dev/null || (tail -20 $(LEVEL_DIR)/$(1).log; exit 1)

# equivalence of a netlist with the RTL, scan held off and the scan outputs taken off both sides; the checker
# refuses paths through a link and inputs in its own folder, so it runs in the real folder with inputs one below
EQUIV_DIR = $(shell realpath -m $(BUILD))/$(LEVEL)/equivalence
define equiv_run
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
$(SYNTH) ref --top $(LEVEL) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
  -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
python3 scripts/remove_port.py $(1) $(EQUIV_DIR)/inputs/netlist.v $(LEVEL) scan_out
cp -r $(LEVEL_DIR)/stages $(EQUIV_DIR)/inputs/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(LEVEL)'" \
  "verilog_design2_top: '$(LEVEL)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['core_clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equivalence.log 2>&1 || (tail -20 equivalence.log; exit 1)
tail -3 $(EQUIV_DIR)/equivalence.log
endef
space := $(empty) $(empty)
comma := ,

# wire estimates of the router's placer and repair follow the extraction rules
ESTIMATE_HOOK := tools/hooks/estimate.tcl
export ESTIMATE_HOOK

# skew and slew bounds of the clock tree builder
TREE_HOOK := tools/hooks/tree.tcl
export TREE_HOOK

# the placement stage's design repair builds the tree of an input held by case analysis
REPAIR_HOOK := tools/hooks/repair.tcl
export REPAIR_HOOK

# the first line that the layout tool writes into an abstract or timing view
view_stamp_pattern := generated-by

# messages of a constraint that matches nothing
unmatched_constraint_pattern := Warning: \[SDC-002\]|\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)

# four-state simulation of a bench run, with the bench's include folders and the own clock gate model, at the
# period of the grade
SIM_INCLUDES = $(shell python3 scripts/bench_runs.py $(LEVEL)$(GRADE) inc)
SIM_PERIOD_NS ?= 0.84
SIM_PERIOD_NS__1250 := 0.80
sim_command = $(SIM) sim --timescale 1ns/1ps $(SIM_INCLUDES) --top $(1) $(2) macros/*.sv tb/cells/icg_cell.v $(3) +period_ns=$(or $(SIM_PERIOD_NS_$(GRADE)),$(SIM_PERIOD_NS))

# own checks: layout sessions that log beside their results
check_layout = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(1) $(2)

# netlists in the simulator with the kit's cell models, whose timing checks stay off
netlist_sim_command = $(SIM) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) -I tests/scan -I tests/reset $(1)

# repair of a routed database
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl
export ROUTED_REPAIR_HOOK
