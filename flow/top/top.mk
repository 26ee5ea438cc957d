# top level settings
BANK_VIEWS := $(BUILD)/rce_bank/views
MACROS_rce_top := fakeram_256x64 fakeregfile_64x64
BLOCKS_rce_top := rce_bank
BLOCK_LEFS_rce_top := $(BANK_VIEWS)/rce_bank.lef
BLOCK_LIBS_rce_top := $(BANK_VIEWS)/rce_bank_ss.lib
BLOCK_FAST_LIBS_rce_top := $(BANK_VIEWS)/rce_bank_ff.lib
FLOORPLAN_TCL_rce_top := flow/top/floorplan.tcl
PDN_TCL_rce_top := flow/top/pdn.tcl
PLACE_TCL_rce_top := flow/top/place.tcl
STITCH_TCL_rce_top := flow/top/scan_stitch.tcl

# bank abstract, from the placed bank until it is routed
BANK_SOURCE ?= $(BUILD)/rce_bank/place.odb
BANK_SDC := constraints/rce_bank.func.sdc
.PHONY: bank-abstract
bank-abstract: $(BANK_VIEWS)/rce_bank.lef

$(BANK_VIEWS)/abstract.stamp: FORCE
	@python3 scripts/stamp.py $@ $(BANK_SOURCE) flow/top/abstract.tcl $(BANK_SDC)

# one session for each corner, so that no view takes another corner's delays
$(BANK_VIEWS)/rce_bank.lef: $(BANK_VIEWS)/abstract.stamp
	for corner in SS TT FF; do \
	  CORNER=$${corner} BANK_DB=$(BANK_SOURCE) BANK_SDC=$(BANK_SDC) VIEWS_DIR=$(BANK_VIEWS) \
	  BANK_LIBS="$(foreach vt,$(VTS),$(call cell_libs,$(vt),$${corner})) $(foreach macro,$(MACROS_rce_bank),$(LIB_DIR)/$(macro).lib)" \
	  $(call pnr_command,abstract_$${corner},flow/top/abstract.tcl) || exit 1; \
	done
$(BANK_VIEWS)/rce_bank_ss.lib $(BANK_VIEWS)/rce_bank_tt.lib $(BANK_VIEWS)/rce_bank_ff.lib: $(BANK_VIEWS)/rce_bank.lef
