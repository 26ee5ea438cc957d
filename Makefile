SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= rce_bank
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

MACROS = $(MACROS_$(LEVEL))
BLOCKS = $(BLOCKS_$(LEVEL))
BLOCK_LEFS = $(BLOCK_LEFS_$(LEVEL))
BLOCK_LIBS = $(BLOCK_LIBS_$(LEVEL))
FLOORPLAN_TCL = $(FLOORPLAN_TCL_$(LEVEL))
PDN_TCL = $(PDN_TCL_$(LEVEL))
SCAN_TCL = $(or $(SCAN_TCL_$(LEVEL)),flow/scan_swap.tcl)
PLACE_TCL = $(or $(PLACE_TCL_$(LEVEL)),flow/place.tcl)
STITCH_TCL = $(or $(STITCH_TCL_$(LEVEL)),flow/scan_stitch.tcl)
SDC = constraints/$(LEVEL).func.sdc
SHIFT_SDC = constraints/$(LEVEL).shift.sdc
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' designs/$(LEVEL).json)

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
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

export LEVEL LEVEL_DIR THREADS PLATFORM_DIR SDC SHIFT_SDC RTL_FILES SYNTH_LIBS FAST_LIBS MACRO_LIBS
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE BLOCKS

STAGES := synth floorplan pdn scan place
.PHONY: sim image size all synth floorplan pdn scan place ci ci-flow check-floorplan check-floorplan-fails slvt equivalence signoff-early FORCE
all: place

synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/floorplan.odb
pdn: $(LEVEL_DIR)/pdn.odb
scan: $(LEVEL_DIR)/scan.odb
place: $(LEVEL_DIR)/place.odb

# a stage is redone when the content of its inputs changes
$(LEVEL_DIR)/synth.stamp: FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl $(SDC) $(RTL_FILES) $(SYNTH_LIBS) "=$(DONT_USE)"
$(LEVEL_DIR)/floorplan.stamp: $(LEVEL_DIR)/synth.v FORCE
	@python3 scripts/stamp.py $@ $(LEVEL_DIR)/synth.v $(FLOORPLAN_TCL) flow/open.tcl $(SDC) "=$(DONT_USE)"
$(LEVEL_DIR)/pdn.stamp: $(LEVEL_DIR)/floorplan.odb FORCE
	@python3 scripts/stamp.py $@ $(LEVEL_DIR)/floorplan.odb $(PDN_TCL) flow/open.tcl
$(LEVEL_DIR)/scan.stamp: $(LEVEL_DIR)/pdn.odb FORCE
	@python3 scripts/stamp.py $@ $(LEVEL_DIR)/pdn.odb $(SCAN_TCL) flow/open.tcl
$(LEVEL_DIR)/place.stamp: $(LEVEL_DIR)/scan.odb FORCE
	@python3 scripts/stamp.py $@ $(LEVEL_DIR)/scan.odb $(PLACE_TCL) $(STITCH_TCL) flow/open.tcl $(SDC)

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

# placed netlist against the RTL, scan held off
equivalence: $(LEVEL_DIR)/place.odb
	$(call equiv_run,$(LEVEL_DIR)/place.v)

# sign-off's early run on the placed layout, and the checks that CI runs on every landing
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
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

# layout picture of the placed level
IMAGE_RESOLUTION ?= 0.1
image: $(LEVEL_DIR)/place.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LEVEL_DIR)/place.def IMAGE_PNG=$(CURDIR)/doc/images/$(LEVEL)_place.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(LEVEL_DIR)/image.log 2>&1 || (tail -20 $(LEVEL_DIR)/image.log; exit 1)

# every bench run of a level in the four-state simulator
sim:
	mkdir -p $(LEVEL_DIR)/sim
	python3 scripts/bench_runs.py $(LEVEL) runs | while read -r run; do \
	  name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); \
	  $(call sim_command,$$(python3 scripts/bench_runs.py $(LEVEL) top),$$(python3 scripts/bench_runs.py $(LEVEL) files),$$run) \
	    > $(LEVEL_DIR)/sim/$$name.log 2>&1; \
	  if tail -1 $(LEVEL_DIR)/sim/$$name.log | grep -qx 'BENCH PASS'; then echo "pass: $$run"; else echo "fail: $$run"; exit 1; fi; \
	done
