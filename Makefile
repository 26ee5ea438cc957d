SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= rce_bank
# product suffix of a grade or derivative, empty for the release
GRADE ?=
# constraints of a product, the release's where its settings clear this
SDC_SUFFIX = $(GRADE)
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
LEVEL_DIR := $(BUILD)/$(LEVEL)

# level settings
MACROS_rce_bank := fakeregfile_128x64 fakeregfile_64x64
FLOORPLAN_TCL_rce_bank := flow/floorplan.tcl
PDN_TCL_rce_bank := flow/pdn.tcl

-include flow/top/top.mk
include tools/tools.mk
GRADE_SETTINGS := $(wildcard flow/settings$(GRADE).mk)
-include $(GRADE_SETTINGS)

MACROS = $(MACROS_$(LEVEL))
BLOCKS = $(BLOCKS_$(LEVEL))
BLOCK_LEFS = $(BLOCK_LEFS_$(LEVEL))
BLOCK_LIBS = $(BLOCK_LIBS_$(LEVEL))
FLOORPLAN_TCL = $(FLOORPLAN_TCL_$(LEVEL))
PDN_TCL = $(PDN_TCL_$(LEVEL))
SCAN_TCL = $(or $(SCAN_TCL_$(LEVEL)),flow/scan_swap.tcl)
PLACE_TCL = $(or $(PLACE_TCL_$(LEVEL)),flow/place.tcl)
STITCH_TCL = $(or $(STITCH_TCL_$(LEVEL)),flow/scan_stitch.tcl)
CTS_TCL = $(or $(CTS_TCL_$(LEVEL)),flow/cts.tcl)
ROUTE_TCL = $(or $(ROUTE_TCL_$(LEVEL)),flow/route.tcl)
FINISH_TCL = $(or $(FINISH_TCL_$(LEVEL)),flow/finish.tcl)
SDC = constraints/$(LEVEL)$(SDC_SUFFIX).func.sdc
SHIFT_SDC = constraints/$(LEVEL)$(SDC_SUFFIX).shift.sdc
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "rtl/" in f))' designs/$(LEVEL)$(GRADE).json)

# slow corner libraries, first Vt gives flops and clock buffers
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
cell_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(foreach vt,$(VTS),$(call cell_libs,$(vt),SS)) $(MACRO_LIBS) $(BLOCK_LIBS)
FAST_LIBS := $(foreach vt,$(VTS),$(call cell_libs,$(vt),FF)) $(MACRO_LIBS) $(BLOCK_FAST_LIBS_$(LEVEL))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)

# no scan twin for DFFHQx4, scan flops come by swap, flops in the first Vt only
DONT_USE := $(strip *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL $(GRADE_DONT_USE))

export LEVEL GRADE LEVEL_DIR THREADS PLATFORM_DIR SDC SHIFT_SDC RTL_FILES SYNTH_LIBS FAST_LIBS MACRO_LIBS
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE BLOCKS

STAGES := synth floorplan pdn scan place
.PHONY: signoff handoff sim image size all synth floorplan pdn scan place cts route finish gds ci ci-flow check-floorplan check-floorplan-fails slvt equivalence signoff-early FORCE
all: handoff

synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/floorplan.odb
pdn: $(LEVEL_DIR)/pdn.odb
scan: $(LEVEL_DIR)/scan.odb
place: $(LEVEL_DIR)/place.odb

# a stage is redone when the content of its inputs changes
$(LEVEL_DIR)/synth.stamp: FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl $(SDC) $(RTL_FILES) $(SYNTH_LIBS) "=$(DONT_USE)" $(if $(SYNTH_OPTIONS),"=$(SYNTH_OPTIONS)")
$(LEVEL_DIR)/floorplan.stamp: $(LEVEL_DIR)/synth.v FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/synth.v $(FLOORPLAN_TCL) $(if $(PIN_TABLE),flow/fixed_pins.tcl $(PIN_TABLE)) flow/open.tcl $(SDC) "=$(DONT_USE)"
$(LEVEL_DIR)/pdn.stamp: $(LEVEL_DIR)/floorplan.odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/floorplan.odb $(PDN_TCL) flow/open.tcl
$(LEVEL_DIR)/scan.stamp: $(LEVEL_DIR)/pdn.odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/pdn.odb $(SCAN_TCL) flow/open.tcl
$(LEVEL_DIR)/place.stamp: $(LEVEL_DIR)/scan.odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/scan.odb $(PLACE_TCL) $(SPARE_TCL) $(REPAIR_HOOK) $(STITCH_TCL) flow/open.tcl $(SDC)

$(LEVEL_DIR)/synth.v: $(LEVEL_DIR)/synth.stamp
	$(synth_command) > $(LEVEL_DIR)/synth.log 2>&1 || (tail -30 $(LEVEL_DIR)/synth.log; exit 1)
	cp $(SDC) $(LEVEL_DIR)/synth.sdc
	cat $(LEVEL_DIR)/synth.counts.txt

$(LEVEL_DIR)/floorplan.odb: $(LEVEL_DIR)/floorplan.stamp
	$(call pnr_command,floorplan,$(FLOORPLAN_TCL))
$(LEVEL_DIR)/pdn.odb: $(LEVEL_DIR)/pdn.stamp
	$(call pnr_command,pdn,$(PDN_TCL))
$(LEVEL_DIR)/scan.odb: $(LEVEL_DIR)/scan.stamp
	$(call pnr_command,scan,$(SCAN_TCL))
$(LEVEL_DIR)/place.odb: $(LEVEL_DIR)/place.stamp
	$(call pnr_command,place,$(PLACE_TCL))
	cat $(LEVEL_DIR)/place.summary.txt
$(LEVEL_DIR)/place.def $(LEVEL_DIR)/place.v: $(LEVEL_DIR)/place.odb ;

# clock tree, routing and the final database, timed at the slow and fast corners
cts: $(LEVEL_DIR)/cts.odb
route: $(LEVEL_DIR)/route.odb
finish: $(LEVEL_DIR)/final.odb
gds: $(LEVEL_DIR)/final.gds

$(LEVEL_DIR)/cts.stamp: $(LEVEL_DIR)/place.odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/place.odb $(CTS_TCL) $(TREE_HOOK) flow/open_corners.tcl $(STAGE_SOURCES_$(LEVEL)) $(SDC) "=$(FAST_LIBS)"
$(LEVEL_DIR)/route.stamp: $(LEVEL_DIR)/cts.odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/cts.odb $(ROUTE_TCL) flow/open_corners.tcl $(STAGE_SOURCES_$(LEVEL)) $(SDC)
# a grade whose settings name a repair of the routed database finishes from that
ROUTED_ECO_TCL = $(ROUTED_ECO_TCL_$(LEVEL))
export FINISH_INPUT = $(if $(ROUTED_ECO_TCL),eco,route)
$(LEVEL_DIR)/eco.stamp: $(LEVEL_DIR)/route.odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/route.odb $(LEVEL_DIR)/route.spef $(ROUTED_ECO_TCL) $(ROUTED_REPAIR_HOOK) flow/open_corners.tcl $(STAGE_SOURCES_$(LEVEL)) $(SDC)
$(LEVEL_DIR)/eco.odb: $(LEVEL_DIR)/eco.stamp
	$(call pnr_command,eco,$(ROUTED_ECO_TCL))
	cat $(LEVEL_DIR)/eco.summary.txt
$(LEVEL_DIR)/final.stamp: $(LEVEL_DIR)/$(FINISH_INPUT).odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_SETTINGS) $(LEVEL_DIR)/$(FINISH_INPUT).odb $(FINISH_TCL) flow/open_corners.tcl $(STAGE_SOURCES_$(LEVEL)) $(SDC)

$(LEVEL_DIR)/cts.odb: $(LEVEL_DIR)/cts.stamp
	$(call pnr_command,cts,$(CTS_TCL))
	cat $(LEVEL_DIR)/cts.summary.txt
$(LEVEL_DIR)/route.odb: $(LEVEL_DIR)/route.stamp
	$(call pnr_command,route,$(ROUTE_TCL))
	cat $(LEVEL_DIR)/route.summary.txt
$(LEVEL_DIR)/final.odb: $(LEVEL_DIR)/final.stamp
	$(call pnr_command,final,$(FINISH_TCL))
	cat $(LEVEL_DIR)/final.summary.txt
$(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v: $(LEVEL_DIR)/final.odb ;

# the final DEF streamed with the kit's cell layouts; register files and RAMs have none
PYTHON_EXE ?= python3
GDS_FILES ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BLOCK_GDS_$(LEVEL))
GDS_ALLOW_EMPTY ?= fake.*
$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(LEVEL_DIR)/final.def --top $(LEVEL) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(LEVEL_DIR)/gds.log 2>&1 || (tail -20 $(LEVEL_DIR)/gds.log; exit 1)
	tail -1 $(LEVEL_DIR)/gds.log

# own checks of the placed design
CHECK_DESIGN ?= $(LEVEL_DIR)/place.odb
CHECK_NAME ?= check_floorplan
export FLOORPLAN_TCL
check-floorplan: $(CHECK_DESIGN)
	CHECK_DESIGN=$(CHECK_DESIGN) $(call pnr_report,$(CHECK_NAME),scripts/check_floorplan.tcl) | grep -E '^(pass|fail|check)'

# one macro turned to R0 in the west column must fail the floorplan check
check-floorplan-fails: $(LEVEL_DIR)/place.def
	sed -f tests/cases/flipped_macro.sed $(LEVEL_DIR)/place.def > $(LEVEL_DIR)/flipped.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DESIGN=$(LEVEL_DIR)/flipped.def CHECK_NAME=check_flipped \
	  > $(LEVEL_DIR)/check_flipped.txt
	grep '^fail: u_rate_state0.* mirrored' $(LEVEL_DIR)/check_flipped.txt

slvt: $(LEVEL_DIR)/place.def
	python3 scripts/slvt_share.py $(LEVEL_DIR)/synth.v
	python3 scripts/slvt_share.py $(LEVEL_DIR)/place.def

# flow through global placement for CI, stopping at any constraint, macro or supply fault
ci-flow: $(LEVEL_DIR)/place.odb
	$(call pnr_report,checks,flow/checks.tcl) | grep -E '^checks?:'
	@if grep -E '$(unmatched_constraint_pattern)' $(foreach stage,$(STAGES),$(LEVEL_DIR)/$(stage).log); then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: passed"

# placed or final netlist against the RTL, scan held off
equivalence: $(LEVEL_DIR)/place.odb
	$(call equiv_run,$(LEVEL_DIR)/place.v)
.PHONY: equivalence-final
equivalence-final: $(LEVEL_DIR)/final.odb
	$(call equiv_run,$(LEVEL_DIR)/final.v)

# sign-off's early run on the placed layout, and the checks that CI runs on every landing
SIGNOFF_CONFIG ?= signoff/$(LEVEL)$(GRADE).toml
EARLY_INPUT ?= $(LEVEL_DIR)/place.def
signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(THREADS)

# every landing: function checks at both levels, the bank's flow to placement and its checks
ci:
	bash scripts/ci.sh

# sizing, the bank synthesized at other flow counts from a copy of the RTL
SIZES := 128 256 512
size: $(foreach size,$(SIZES),$(BUILD)/size/$(size)/rce_bank/synth.v)
	@for size in $(SIZES); do echo "FLOWS_PER_BANK $$size: $$(tr '\n' ' ' < $(BUILD)/size/$$size/rce_bank/synth.counts.txt)"; done
$(BUILD)/size/%/rce_bank/synth.v: FORCE
	mkdir -p $(BUILD)/size/$*/rtl
	cp $(RTL_FILES) $(BUILD)/size/$*/rtl/
	sed -i 's/FLOWS_PER_BANK = [0-9]*;/FLOWS_PER_BANK = $*;/' $(BUILD)/size/$*/rtl/rce_pkg.sv
	$(MAKE) --no-print-directory synth LEVEL=rce_bank BUILD=$(BUILD)/size/$* RTL_FILES="$(patsubst rtl/%,$(BUILD)/size/$*/rtl/%,$(RTL_FILES))"

# layout picture of a level at a stage
IMAGE_RESOLUTION ?= 0.1
IMAGE_STAGE ?= place
image: $(LEVEL_DIR)/$(IMAGE_STAGE).def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LEVEL_DIR)/$(IMAGE_STAGE).def IMAGE_PNG=$(CURDIR)/doc/images/$(LEVEL)$(GRADE)_$(IMAGE_STAGE).png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(LEVEL_DIR)/image.log 2>&1 || (tail -20 $(LEVEL_DIR)/image.log; exit 1)

# every bench run of a level in the four-state simulator
sim:
	mkdir -p $(LEVEL_DIR)/sim
	python3 scripts/bench_runs.py $(LEVEL)$(GRADE) runs | while read -r run; do \
	  name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); \
	  $(call sim_command,$$(python3 scripts/bench_runs.py $(LEVEL)$(GRADE) top),$$(python3 scripts/bench_runs.py $(LEVEL)$(GRADE) files),$$run) \
	    > $(LEVEL_DIR)/sim/$$name.log 2>&1; \
	  if tail -1 $(LEVEL_DIR)/sim/$$name.log | grep -qx 'BENCH PASS'; then echo "pass: $$run"; else echo "fail: $$run"; exit 1; fi; \
	done

# own checks beside sign-off: scan shift, reset from X, flat timing and the targets that sign-off does not measure
CHECKS_DIR ?= $(BUILD)/checks
CHECK_LEVELS := rce_bank rce_top
.PHONY: placed-views scan-sim scan-sim-fails reset-sim reset-sim-fails flat-timing flat-timing-fails own-checks own-checks-fail power-record

# placed netlist and estimated parasitics of a level, from its placed database
placed-views:
	@test -f $(LEVEL_DIR)/place.odb || (echo "placed views: $(LEVEL_DIR)/place.odb is missing"; exit 1)
	mkdir -p $(CHECKS_DIR)/$(LEVEL)/placed
	VIEW_DB=$(LEVEL_DIR)/place.odb VIEW_DIR=$(CHECKS_DIR)/$(LEVEL)/placed \
	  $(call check_layout,$(CHECKS_DIR)/$(LEVEL)/placed/views.log,scripts/placed_views.tcl) > /dev/null \
	  || (tail -20 $(CHECKS_DIR)/$(LEVEL)/placed/views.log; exit 1)
placed-views-%:
	@$(MAKE) --no-print-directory placed-views LEVEL=$*

# netlists and parasitics of the checks: placed with estimated wires, or the final layout with extracted ones
CHECK_STAGE ?= placed
netlist_placed = $(CHECKS_DIR)/$(1)/placed/netlist.v
netlist_final = $(BUILD)/$(1)/final.v
spef_placed = $(CHECKS_DIR)/$(1)/placed/estimate.spef
spef_final = $(BUILD)/$(1)/final.spef
CHECK_VIEWS_placed := $(foreach level,$(CHECK_LEVELS),placed-views-$(level))
NETLIST_rce_bank ?= $(call netlist_$(CHECK_STAGE),rce_bank)
NETLIST_rce_top ?= $(call netlist_$(CHECK_STAGE),rce_top)
LEVEL_NETLISTS_rce_bank = $(NETLIST_rce_bank)
LEVEL_NETLISTS_rce_top = $(NETLIST_rce_top) $(NETLIST_rce_bank)
require = @for file in $(1); do test -f $$file || { echo "$(2): $$file is missing"; exit 1; }; done

# benches of the scan and reset checks, a derivative's from its patched copy
TESTS_DIR = $(or $(TESTS_DIR_$(GRADE)),tests)

# The kit has models of its RVT cells only. The other flavours have the same logic under their own names.
CELL_MODELS := $(foreach flavour,L R SL,$(CHECKS_DIR)/cells/asap7_$(flavour).v)
$(CHECKS_DIR)/cells/asap7_%.v:
	mkdir -p $(@D)
	for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done > $@

# scan shift through every chain, the banks' netlists inside the top
SCAN_CLOCKS_rce_top := 19=ring_clk
SCAN_NETLISTS ?= $(LEVEL_NETLISTS_$(LEVEL))
SCAN_DIR ?= $(CHECKS_DIR)/$(LEVEL)/scan
# The simulator takes an included file from the first folder named, and tests/scan comes first, so a
# copy's shift header must equal the committed one or the bench would run the committed one unseen.
shift_header_check = cmp $(TESTS_DIR)/scan/scan_shift.svh tests/scan/scan_shift.svh \
  || { echo "scan sim: $(TESTS_DIR)/scan/scan_shift.svh differs from tests/scan/scan_shift.svh, which the simulator reads first"; exit 1; }
scan-sim: $(CHECK_VIEWS_$(CHECK_STAGE)) $(CELL_MODELS)
	$(call require,$(SCAN_NETLISTS),scan sim)
	$(if $(filter-out tests,$(TESTS_DIR)),$(shift_header_check))
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --top $(LEVEL) $(addprefix --clock ,$(SCAN_CLOCKS_$(LEVEL))) \
	  --cells $(CELL_MODELS) macros/*.sv --out $(SCAN_DIR)/chains.svh $(SCAN_NETLISTS)
	$(call netlist_sim_command,-I $(SCAN_DIR) --top $(LEVEL)_scan_tb $(TESTS_DIR)/scan/$(LEVEL)_scan_tb.sv \
	  $(SCAN_NETLISTS) $(CELL_MODELS) macros/*.sv) > $(SCAN_DIR)/sim.log 2>&1 || (cat $(SCAN_DIR)/sim.log; exit 1)
	cat $(SCAN_DIR)/sim.log

# one bank flop with its scan enable tied low must fail the shift, though the chain still traces
scan-sim-fails: $(CHECK_VIEWS_$(CHECK_STAGE))
	mkdir -p $(CHECKS_DIR)/cases
	sed -f tests/cases/scan_enable_cut.sed $(NETLIST_rce_bank) > $(CHECKS_DIR)/cases/scan_enable_cut.v
	cmp -s $(NETLIST_rce_bank) $(CHECKS_DIR)/cases/scan_enable_cut.v && { echo "scan-sim-fails: the edit matched nothing"; exit 1; } || true
	! $(MAKE) --no-print-directory scan-sim LEVEL=rce_bank CHECK_STAGE=none SCAN_NETLISTS=$(CHECKS_DIR)/cases/scan_enable_cut.v \
	  SCAN_DIR=$(CHECKS_DIR)/cases/scan_enable_cut > $(CHECKS_DIR)/cases/scan_enable_cut.txt 2>&1
	grep -E '(^pass|fail): ' $(CHECKS_DIR)/cases/scan_enable_cut.txt
	grep -q '^pass: all [0-9]* scan flops on a chain' $(CHECKS_DIR)/cases/scan_enable_cut.txt
	grep -q 'fail: chain [0-9]* has [0-9]* wrong bits' $(CHECKS_DIR)/cases/scan_enable_cut.txt

# each level's RTL and netlist from an all-X start: no control output unknown once the reset has acted
RESET_DIR := $(CHECKS_DIR)/reset
RESET_ARGS ?=
DESIGN_SUFFIX ?= $(GRADE)
# the bank's design where the top's is another, as in ECO 2 on the spare base
BANK_DESIGN_SUFFIX ?= $(DESIGN_SUFFIX)
reset-sim: $(CHECK_VIEWS_$(CHECK_STAGE)) $(CELL_MODELS)
	$(call require,$(LEVEL_NETLISTS_rce_top),reset sim)
	mkdir -p $(RESET_DIR)
	@failed=0; for level in $(CHECK_LEVELS); do \
	  suffix=$(DESIGN_SUFFIX); [ $$level = rce_bank ] && suffix=$(BANK_DESIGN_SUFFIX); \
	  files=$$(python3 scripts/bench_runs.py $${level}$${suffix} files | tr ' ' '\n' | grep -E '(^|/)rtl/' | tr '\n' ' '); \
	  netlists="$(NETLIST_rce_top) $(NETLIST_rce_bank)"; \
	  [ $$level = rce_bank ] && netlists="$(NETLIST_rce_bank)"; \
	  echo "== $$level RTL"; \
	  $(call sim_command,$${level}_reset_tb,$(TESTS_DIR)/reset/$${level}_reset_tb.sv $$files,$(RESET_ARGS)) \
	    > $(RESET_DIR)/$${level}_rtl.log 2>&1 || failed=1; \
	  grep -E '^(pass|ERROR|fail)' $(RESET_DIR)/$${level}_rtl.log; \
	  echo "== $$level netlist"; \
	  $(call netlist_sim_command,--top $${level}_reset_tb $(TESTS_DIR)/reset/$${level}_reset_tb.sv $$netlists $(CELL_MODELS) macros/*.sv $(RESET_ARGS)) \
	    > $(RESET_DIR)/$${level}_netlist.log 2>&1 || failed=1; \
	  grep -E '^(pass|ERROR|fail)' $(RESET_DIR)/$${level}_netlist.log; \
	done; exit $$failed

# with the resets never asserted the control outputs stay unknown
reset-sim-fails:
	mkdir -p $(CHECKS_DIR)/cases
	! $(MAKE) --no-print-directory reset-sim RESET_ARGS=+no_reset RESET_DIR=$(CHECKS_DIR)/cases/no_reset \
	  > $(CHECKS_DIR)/cases/no_reset.txt 2>&1
	grep -E 'fail: ' $(CHECKS_DIR)/cases/no_reset.txt

# the top flat with its four banks: setup and hold at SS and FF in both modes, worst slack and delay at every bank port
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_CLOCKS_placed := ideal
FLAT_CLOCKS_final := propagated
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
# hold and setup uncertainty of every clock, in both modes
FLAT_UNCERTAINTY := 10 25
flat_libs = $(foreach vt,$(VTS),$(call cell_libs,$(vt),$(1))) \
  $(foreach macro,$(sort $(MACROS_rce_top) $(MACROS_rce_bank)),$(LIB_DIR)/$(macro).lib)
flat-timing: $(CHECK_VIEWS_$(CHECK_STAGE))
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.txt $(FLAT_DIR)/*.rpt
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$(call flat_libs,$${corner})" FLAT_SDC=constraints/rce_top$(SDC_SUFFIX).$$mode.sdc \
	  TOP_NETLIST=$(NETLIST_rce_top) BANK_NETLIST=$(NETLIST_rce_bank) FLAT_UNCERTAINTY="$(FLAT_UNCERTAINTY)" \
	  TOP_SPEF=$(call spef_$(CHECK_STAGE),rce_top,$${corner}) BANK_SPEF=$(call spef_$(CHECK_STAGE),rce_bank,$${corner}) \
	  FLAT_CLOCKS=$(FLAT_CLOCKS_$(CHECK_STAGE)) FLAT_OUT=$(FLAT_DIR)/$${mode}_$${corner}.txt \
	  $(call check_layout,$(FLAT_DIR)/$${mode}_$${corner}.log,scripts/flat_timing.tcl) > /dev/null \
	  || { rm -f $(FLAT_DIR)/$${mode}_$${corner}.txt; tail -5 $(FLAT_DIR)/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	python3 scripts/flat_table.py $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --budgets constraints/rce_bank$(SDC_SUFFIX).func.sdc constraints/rce_bank$(SDC_SUFFIX).shift.sdc | tee $(FLAT_DIR)/summary.txt

# a flat run without one bank instance, or without its hold lines, or against a budget cut short, must fail the table
flat-timing-fails:
	mkdir -p $(CASES_DIR)/flat_missing_bank $(CASES_DIR)/flat_missing_hold
	sed -f tests/cases/short_query_budget.sed constraints/rce_bank$(SDC_SUFFIX).func.sdc > $(CASES_DIR)/short_query_budget.sdc
	cmp -s constraints/rce_bank$(SDC_SUFFIX).func.sdc $(CASES_DIR)/short_query_budget.sdc && { echo "flat-timing-fails: the edit matched nothing"; exit 1; } || true
	for run in $(FLAT_DIR)/*_*.txt; do \
	  grep -v ' u_bank2 ' $$run > $(CASES_DIR)/flat_missing_bank/$$(basename $$run); \
	  grep -v ' hold ' $$run > $(CASES_DIR)/flat_missing_hold/$$(basename $$run); \
	done
	@failed=0; \
	$(call expect_failure,flat table without u_bank2,python3 scripts/flat_table.py $(CASES_DIR)/flat_missing_bank,flat_missing_bank,no clock mean of u_bank2) \
	$(call expect_failure,flat table without hold,python3 scripts/flat_table.py $(CASES_DIR)/flat_missing_hold,flat_missing_hold,no design hold line) \
	$(call expect_failure,flat table against a short query budget,python3 scripts/flat_table.py $(FLAT_DIR) \
	  --budgets $(CASES_DIR)/short_query_budget.sdc constraints/rce_bank$(SDC_SUFFIX).shift.sdc,short_query_budget,pq_flow at u_bank.: max delay .* outside its budget of 200 ps) \
	exit $$failed

# the targets that sign-off does not measure, on each level's layout
LAYOUT_placed = $(BUILD)/$(1)/place.def
LAYOUT_final = $(BUILD)/$(1)/final.def
OUTLINE_ARGS_rce_bank := --aspect 1:2 --aspect-tolerance 0.01
OUTLINE_ARGS_rce_top := --aspect 2.4:1 --aspect-tolerance 0.02 --block rce_bank --channel-max 12
LAYER_ARGS_rce_bank := --signal-top M6 --supply-top M6
LAYER_ARGS_rce_top := --signal-top M7 --supply-top M9 --supply-layers M8 M9
outline_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS_$(1))
own_step = echo "== $(1)"; $(2) || failed=1;
define own_level_checks
$(call own_step,$(1) outline and utilization,python3 scripts/check_outline.py $(call LAYOUT_$(CHECK_STAGE),$(1)) \
  --lef $(call outline_lefs,$(1)) $(OUTLINE_ARGS_$(1)))
$(call own_step,$(1) routing layers,python3 scripts/check_layers.py $(call LAYOUT_$(CHECK_STAGE),$(1)) $(LAYER_ARGS_$(1)))
$(call own_step,$(1) SLVT share,python3 scripts/slvt_share.py $(call LAYOUT_$(CHECK_STAGE),$(1)))
endef
# A grade whose settings fix the bank's core keeps the release's outline and so has no RTL freeze of its own.
freeze_note = echo "note: this product keeps the release's outline, frozen at the release's RTL freeze, so its own utilization there is not judged";
own-checks: $(CHECK_VIEWS_$(CHECK_STAGE))
	mkdir -p $(CHECKS_DIR)/own
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(call own_level_checks,$(level))) \
	$(if $(BANK_CORE_SIZE),$(freeze_note),$(call own_step,rce_bank utilization at RTL freeze,python3 scripts/check_outline.py $(BUILD)/rce_bank/floorplan.def \
	  --lef $(call outline_lefs,rce_bank) $(OUTLINE_ARGS_rce_bank) --utilization 54 --utilization-tolerance 1)) \
	for mode in func shift; do for corner in SS FF; do \
	  echo "== clocks in $$mode mode at $$corner"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$(call flat_libs,$${corner})" \
	  FLAT_SDC=constraints/rce_top$(SDC_SUFFIX).$$mode.sdc LIMIT_SDCS=constraints/rce_bank$(SDC_SUFFIX).$$mode.sdc \
	  TOP_NETLIST=$(NETLIST_rce_top) BANK_NETLIST=$(NETLIST_rce_bank) FLAT_CLOCKS=propagated \
	  TOP_SPEF=$(call spef_$(CHECK_STAGE),rce_top,$${corner}) BANK_SPEF=$(call spef_$(CHECK_STAGE),rce_bank,$${corner}) \
	  $(call check_layout,$(CHECKS_DIR)/own/clocks_$${mode}_$${corner}.log,scripts/check_clocks.tcl) \
	    | grep -E '^(pass|fail|figure|note|check clocks|Error)' || failed=1; \
	done; done; \
	exit $$failed

# each own check on a bad input: it must fail, for the reason named
CASES_DIR := $(CHECKS_DIR)/cases
expect_failure = echo "== $(1)"; if $(2) > $(CASES_DIR)/$(3).txt 2>&1; then echo "$(1): passed on a bad input"; failed=1; \
  elif grep -E '$(4)' $(CASES_DIR)/$(3).txt; then :; else echo "$(1): failed for another reason"; tail -5 $(CASES_DIR)/$(3).txt; failed=1; fi;
own-checks-fail: $(CHECK_VIEWS_placed)
	mkdir -p $(CASES_DIR)
	sed -f tests/cases/wide_channel.sed $(BUILD)/rce_top/place.def > $(CASES_DIR)/wide_channel.def
	sed -f tests/cases/supply_on_m7.sed $(BUILD)/rce_bank/place.def > $(CASES_DIR)/supply_on_m7.def
	sed -f tests/cases/all_slvt.sed $(BUILD)/rce_bank/place.def > $(CASES_DIR)/all_slvt.def
	sed -f tests/cases/clock_slew_limit.sed constraints/rce_top.func.sdc > $(CASES_DIR)/clock_slew_limit.sdc
	@failed=0; \
	$(call expect_failure,u_bank3 moved east,python3 scripts/check_outline.py $(CASES_DIR)/wide_channel.def \
	  --lef $(call outline_lefs,rce_top) $(OUTLINE_ARGS_rce_top),wide_channel,^fail: channel u_bank2 to u_bank3) \
	$(call expect_failure,the grown placement taken as the RTL freeze,python3 scripts/check_outline.py $(BUILD)/rce_bank/place.def \
	  --lef $(call outline_lefs,rce_bank) $(OUTLINE_ARGS_rce_bank) --utilization 54,freeze_utilization,^fail: rce_bank cells and macros fill) \
	$(call expect_failure,bank supply straps on M7,python3 scripts/check_layers.py $(CASES_DIR)/supply_on_m7.def \
	  $(LAYER_ARGS_rce_bank),supply_on_m7,^fail: rce_bank supply wires on .*M7) \
	$(call expect_failure,every LVT cell of the bank made SLVT,python3 scripts/slvt_share.py $(CASES_DIR)/all_slvt.def,all_slvt,is over 35%) \
	$(call expect_failure,clocks of the placed design without a tree,env FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBS="$(call flat_libs,SS)" LIMIT_SDCS=constraints/rce_bank.func.sdc \
	  FLAT_SDC=$(CASES_DIR)/clock_slew_limit.sdc FLAT_CLOCKS=propagated TOP_NETLIST=$(call netlist_placed,rce_top) BANK_NETLIST=$(call netlist_placed,rce_bank) \
	  TOP_SPEF=$(call spef_placed,rce_top) BANK_SPEF=$(call spef_placed,rce_bank) \
	  $(call check_layout,$(CASES_DIR)/clocks.log,scripts/check_clocks.tcl),clocks,^fail: func SS: (at most|worst clock-path slew)) \
	$(call expect_failure,flat timing without the bank netlist,$(MAKE) --no-print-directory flat-timing CHECK_STAGE=placed \
	  NETLIST_rce_bank=$(CASES_DIR)/absent.v FLAT_DIR=$(CASES_DIR)/flat,flat_missing,absent.v \(BANK_NETLIST\) is missing) \
	exit $$failed

# power and static drop by rail from each level's sign-off run; the drops of the two levels add
IR_DROP_LIMIT_PCT := 3
power-record:
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  $(foreach level,$(CHECK_LEVELS),$(level)=$(BUILD)/signoff/$(level)/report.json)

# every level to GDS, the sign-off command at each and the own checks; its failures are the next work
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh

# hand-off views, one folder a product
.DEFAULT_GOAL := handoff
HANDOFF_DIR ?= $(BUILD)/handoff/release-1.1.1
GRADE_HANDOFF_DIR ?= $(BUILD)/handoff/release-1.2.2
F2048_HANDOFF_DIR ?= $(BUILD)/handoff/release-1.3.1
SPARE_HANDOFF_DIR ?= $(BUILD)/handoff/release-1.4.2
handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2)
handoff_view = --view "$(1)" "$(2)" "$(3)"
handoff_eco3 = $(MAKE) --no-print-directory handoff-views BUILD=$(ECO3_BUILD)/$(1) HANDOFF_TOP_WRITER=eco3-$(1) \
  HANDOFF_TOP_SCRIPT="eco/staging.tcl and flow/top/finish.tcl"
handoff:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco3-release
	$(call handoff_eco3,release) HANDOFF_DIR=$(HANDOFF_DIR)
	$(MAKE) --no-print-directory grade
	$(MAKE) --no-print-directory eco3-grade
	$(call handoff_eco3,grade) GRADE=_1250 HANDOFF_DIR=$(GRADE_HANDOFF_DIR)
	$(MAKE) --no-print-directory f2048
	$(MAKE) --no-print-directory eco3-f2048
	$(call handoff_eco3,f2048) GRADE=_f2048 HANDOFF_DIR=$(F2048_HANDOFF_DIR)
	$(MAKE) --no-print-directory spare
	$(MAKE) --no-print-directory metal
	$(MAKE) --no-print-directory eco3-spare
	$(call handoff_eco3,spare) GRADE=_spare HANDOFF_DIR=$(SPARE_HANDOFF_DIR)

# Release 1.1.1 is release 1.0 with ECO 1 and its top with ECO 3. The grade's and the derivative's layouts
# are their own, their tops with ECO 3. Release 1.4.2 is the spare base's bank and its top with ECO 2 and
# ECO 3 in metal layers. Each product's top is written by its ECO 3 stage.
HANDOFF_WRITERS_ := eco-bank eco-top eco-views
HANDOFF_WRITERS__1250 := grade-bank grade-top grade-views
HANDOFF_WRITERS__f2048 := f2048-bank f2048-top f2048-views
HANDOFF_WRITERS__spare := spare-bank metal-top spare-views
HANDOFF_SCRIPTS_ := eco/bank.tcl and flow/finish.tcl
HANDOFF_SCRIPTS__1250 := flow/finish.tcl
HANDOFF_SCRIPTS__f2048 := flow/finish.tcl
HANDOFF_SCRIPTS__spare := flow/finish.tcl
HANDOFF_TOP_SCRIPT__spare := eco/metal.tcl
handoff_writer = make $(or $(if $(filter 2,$(1)),$(HANDOFF_TOP_WRITER)),$(word $(1),$(HANDOFF_WRITERS_$(GRADE))))
HANDOFF_SOURCE_rce_bank = $(call handoff_writer,1) ($(HANDOFF_SCRIPTS_$(GRADE)))
HANDOFF_SOURCE_rce_top = $(call handoff_writer,2) ($(or $(HANDOFF_TOP_SCRIPT),$(HANDOFF_TOP_SCRIPT_$(GRADE)),flow/top/finish.tcl))
.PHONY: handoff-views
handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(MAKE) --no-print-directory flat-timing CHECK_STAGE=final FLAT_DIR=$(HANDOFF_DIR)/flat
	$(MAKE) --no-print-directory standalone-sdc LEVEL=rce_bank
	$(MAKE) --no-print-directory standalone-sdc LEVEL=rce_top
	for level in rce_bank rce_top; do \
	  for file in gds v spef; do $(call handoff_copy,$(BUILD)/$$level/final.$$file,$$level.$$file) || exit 1; done; \
	done
	for view in rce_bank.lef rce_bank_ss.lib rce_bank_tt.lib rce_bank_ff.lib; do $(call handoff_copy,$(BANK_VIEWS)/$$view,$$view) || exit 1; done
	$(call handoff_copy,doc/budgets.rst,budgets.rst)
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) \
	  $(call handoff_view,rce_bank.gds,$(call handoff_writer,1) (scripts/gds_merge.py),$(BUILD)/rce_bank/final.def) \
	  $(call handoff_view,rce_top.gds,$(call handoff_writer,2) (scripts/gds_merge.py),$(BUILD)/rce_top/final.def $(BUILD)/rce_bank/final.gds) \
	  $(foreach level,rce_bank rce_top,$(foreach file,v spef,$(call handoff_view,$(level).$(file),$(HANDOFF_SOURCE_$(level)),$(BUILD)/$(level)/final.$(file)))) \
	  $(foreach view,rce_bank.lef rce_bank_ss.lib rce_bank_tt.lib rce_bank_ff.lib,$(call handoff_view,$(view),$(call handoff_writer,3) (flow/top/abstract.tcl),$(BANK_VIEWS)/$(view))) \
	  $(foreach level,rce_bank rce_top,$(foreach mode,func shift,$(call handoff_view,$(level).$(mode).sdc,make standalone-sdc LEVEL=$(level) (scripts/clock_reference.tcl and scripts/handoff_sdc.py),constraints/$(level)$(SDC_SUFFIX).$(mode).sdc $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef))) \
	  $(call handoff_view,flat/*,make flat-timing CHECK_STAGE=final (scripts/flat_timing.tcl and scripts/flat_table.py),$(BUILD)/rce_top/final.v $(BUILD)/rce_top/final.spef $(BUILD)/rce_bank/final.v $(BUILD)/rce_bank/final.spef constraints/rce_top$(SDC_SUFFIX).func.sdc constraints/rce_top$(SDC_SUFFIX).shift.sdc) \
	  $(call handoff_view,budgets.rst,committed document,doc/budgets.rst)
	ls $(HANDOFF_DIR)

# stand-alone constraints of a level, each helper call replaced by the pin it resolves on the final layout
REFERENCE_DIR ?= $(BUILD)/reference
REFERENCE_CORNERS := SS TT FF
REFERENCE_LIBS_SS = $(SYNTH_LIBS)
REFERENCE_LIBS_TT = $(TYPICAL_LIBS)
REFERENCE_LIBS_FF = $(FAST_LIBS)
define reference_session
REFERENCE_LIBS="$(REFERENCE_LIBS_$(1))" REFERENCE_DB=$(LEVEL_DIR)/final.odb REFERENCE_SPEF=$(LEVEL_DIR)/final.spef \
  REFERENCE_SDC=constraints/$(LEVEL)$(SDC_SUFFIX).$$mode.sdc REFERENCE_OUT=$(REFERENCE_DIR)/$(LEVEL).$$mode.$(1).txt \
  $(call check_layout,$(REFERENCE_DIR)/$(LEVEL).$$mode.$(1).log,scripts/clock_reference.tcl) > /dev/null \
  || { rm -f $(REFERENCE_DIR)/$(LEVEL).$$mode.$(1).txt; tail -5 $(REFERENCE_DIR)/$(LEVEL).$$mode.$(1).log; exit 1; };
endef
.PHONY: standalone-sdc
standalone-sdc:
	$(call require,$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef,stand-alone SDC)
	mkdir -p $(REFERENCE_DIR) $(HANDOFF_DIR)
	for mode in func shift; do \
	  $(foreach corner,$(REFERENCE_CORNERS),$(call reference_session,$(corner))) \
	  python3 scripts/handoff_sdc.py constraints/$(LEVEL)$(SDC_SUFFIX).$$mode.sdc \
	    $(foreach corner,$(REFERENCE_CORNERS),$(corner)=$(REFERENCE_DIR)/$(LEVEL).$$mode.$(corner).txt) \
	    --generator "make standalone-sdc (scripts/clock_reference.tcl, scripts/handoff_sdc.py)" \
	    --output $(HANDOFF_DIR)/$(LEVEL).$$mode.sdc || exit 1; \
	done

# worst slack of a level's final layout with its committed and its hand-off constraints, each mode and corner
COMPARE_DIR ?= $(BUILD)/compare
.PHONY: compare-sdc
compare-sdc:
	$(call require,$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef $(HANDOFF_DIR)/$(LEVEL).func.sdc $(HANDOFF_DIR)/$(LEVEL).shift.sdc,compare constraints)
	mkdir -p $(COMPARE_DIR)
	@echo "$(LEVEL) mode corner: setup and hold of the design, inputs and outputs, committed then hand-off constraints (ps)"
	@for mode in func shift; do for corner in $(REFERENCE_CORNERS); do \
	  for kind in committed handoff; do \
	    sdc=constraints/$(LEVEL)$(SDC_SUFFIX).$$mode.sdc; [ $$kind = handoff ] && sdc=$(HANDOFF_DIR)/$(LEVEL).$$mode.sdc; \
	    libs="$(REFERENCE_LIBS_SS)"; [ $$corner = TT ] && libs="$(REFERENCE_LIBS_TT)"; [ $$corner = FF ] && libs="$(REFERENCE_LIBS_FF)"; \
	    REFERENCE_LIBS="$$libs" REFERENCE_DB=$(LEVEL_DIR)/final.odb REFERENCE_SPEF=$(LEVEL_DIR)/final.spef \
	      COMPARE_SDC=$$sdc COMPARE_OUT=$(COMPARE_DIR)/$(LEVEL).$$mode.$$corner.$$kind.txt \
	      $(call check_layout,$(COMPARE_DIR)/$(LEVEL).$$mode.$$corner.$$kind.log,scripts/compare_sdc.tcl) > /dev/null \
	      || { tail -5 $(COMPARE_DIR)/$(LEVEL).$$mode.$$corner.$$kind.log; exit 1; }; \
	  done; \
	  echo "$$mode $$corner: $$(tr '\n' ' ' < $(COMPARE_DIR)/$(LEVEL).$$mode.$$corner.committed.txt)| $$(tr '\n' ' ' < $(COMPARE_DIR)/$(LEVEL).$$mode.$$corner.handoff.txt)"; \
	done; done

include eco/eco.mk
-include eco/eco2.mk
include tests/mutants/mutants.mk
include flow/grade.mk

include f2048/f2048.mk

-include flow/spare.mk
-include eco/metal.mk
-include tests/spares/spares.mk
-include eco/eco3.mk
