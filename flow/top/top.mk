# top level settings
BANK_VIEWS := $(BUILD)/rce_bank/views
MACROS_rce_top := fakeram_256x64 fakeregfile_64x64
BLOCKS_rce_top := rce_bank
# The GDS merge reads a relative LEF path from the DEF's folder, where it finds nothing and places the
# mirrored banks a bank width west, so the bank abstract is named by its full path.
BLOCK_LEFS_rce_top := $(abspath $(BANK_VIEWS))/rce_bank.lef
BLOCK_LIBS_rce_top := $(BANK_VIEWS)/rce_bank_ss.lib
BLOCK_FAST_LIBS_rce_top := $(BANK_VIEWS)/rce_bank_ff.lib
TYPICAL_LIBS = $(foreach vt,$(VTS),$(call cell_libs,$(vt),TT)) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS_$(LEVEL))
BLOCK_TYPICAL_LIBS_rce_top := $(BANK_VIEWS)/rce_bank_tt.lib
export TYPICAL_LIBS
FLOORPLAN_TCL_rce_top := flow/top/floorplan.tcl
PDN_TCL_rce_top := flow/top/pdn.tcl
PLACE_TCL_rce_top := flow/top/place.tcl
STITCH_TCL_rce_top := flow/top/scan_stitch.tcl
CTS_TCL_rce_top := flow/top/cts.tcl
ROUTE_TCL_rce_top := flow/top/route.tcl
FINISH_TCL_rce_top := flow/top/finish.tcl
BLOCK_GDS_rce_top := $(BUILD)/rce_bank/final.gds

# bank abstract, from the placed bank until it is routed
BANK_SOURCE ?= $(BUILD)/rce_bank/final.odb
BANK_SDC := constraints/rce_bank.func.sdc
.PHONY: bank-abstract
bank-abstract: $(BANK_VIEWS)/rce_bank.lef

$(BANK_VIEWS)/abstract.stamp: FORCE
	@python3 scripts/stamp.py $@ $(BANK_SOURCE) $(wildcard $(basename $(BANK_SOURCE)).spef) flow/top/abstract.tcl $(BANK_SDC)

# one session for each corner, so that no view takes another corner's delays
$(BANK_VIEWS)/rce_bank.lef: $(BANK_VIEWS)/abstract.stamp
	for corner in SS TT FF; do \
	  CORNER=$${corner} BANK_DB=$(BANK_SOURCE) BANK_SDC=$(BANK_SDC) VIEWS_DIR=$(BANK_VIEWS) \
	  BANK_LIBS="$(foreach vt,$(VTS),$(call cell_libs,$(vt),$${corner})) $(foreach macro,$(MACROS_rce_bank),$(LIB_DIR)/$(macro).lib)" \
	  $(call pnr_command,abstract_$${corner},flow/top/abstract.tcl) || exit 1; \
	done
$(BANK_VIEWS)/rce_bank_ss.lib $(BANK_VIEWS)/rce_bank_tt.lib $(BANK_VIEWS)/rce_bank_ff.lib: $(BANK_VIEWS)/rce_bank.lef

# shared by the top's back-end stages
STAGE_SOURCES_rce_top := flow/top/corners.tcl flow/top/reports.tcl
