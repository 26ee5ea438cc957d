# spare cells of a level against its plan, on the placed or final layout (CHECK_STAGE)
.PHONY: check-spares check-spares-fails

# Every standard cell must lie within this distance of a group centre, from the grid pitches of about
# 15 um in the bank and 20 um in the top.
SPARE_REACH_rce_bank := 11
SPARE_REACH_rce_top := 14.5
SPARE_REGIONS_rce_top := corner pacing
SPARE_REACH ?= $(SPARE_REACH_$(LEVEL))
SPARE_REGIONS ?= $(SPARE_REGIONS_$(LEVEL))
spare_layout_placed = $(BUILD)/$(1)/place.odb
spare_layout_final = $(BUILD)/$(1)/final.odb
SPARE_DESIGN ?= $(call spare_layout_$(CHECK_STAGE),$(LEVEL))
SPARE_PLAN ?= $(LEVEL_DIR)/spares.txt
SPARE_NAME ?= check_spares_$(CHECK_STAGE)
SPARE_DIR ?= $(CHECKS_DIR)/$(LEVEL)/spares

check-spares:
	$(call require,$(SPARE_DESIGN) $(SPARE_PLAN),spare check)
	mkdir -p $(SPARE_DIR)
	CHECK_DESIGN=$(SPARE_DESIGN) SPARE_PLAN=$(SPARE_PLAN) SPARE_REACH=$(SPARE_REACH) SPARE_REGIONS="$(SPARE_REGIONS)" \
	  $(call check_layout,$(SPARE_DIR)/$(SPARE_NAME).log,scripts/check_spares.tcl) | grep -E '^(pass|fail|figure|note|check|Error)'

# the spares of group corner1 moved north out of their region, and a spare flop's SI put on scan_in[0]
check-spares-fails:
	$(call require,$(call LAYOUT_$(CHECK_STAGE),rce_top) $(call LAYOUT_$(CHECK_STAGE),rce_bank),spare check cases)
	mkdir -p $(CASES_DIR)
	sed -f tests/spares/region_pushed_out.sed $(call LAYOUT_$(CHECK_STAGE),rce_top) > $(CASES_DIR)/region_pushed_out.def
	cmp -s $(call LAYOUT_$(CHECK_STAGE),rce_top) $(CASES_DIR)/region_pushed_out.def && { echo "check-spares-fails: region_pushed_out.sed matched nothing"; exit 1; } || true
	sed -f tests/spares/flop_on_chain.sed $(call LAYOUT_$(CHECK_STAGE),rce_bank) > $(CASES_DIR)/flop_on_chain.def
	cmp -s $(call LAYOUT_$(CHECK_STAGE),rce_bank) $(CASES_DIR)/flop_on_chain.def && { echo "check-spares-fails: flop_on_chain.sed matched nothing"; exit 1; } || true
	@failed=0; \
	$(call expect_failure,spares of corner1 north of their region,$(MAKE) --no-print-directory check-spares LEVEL=rce_top \
	  SPARE_DESIGN=$(CASES_DIR)/region_pushed_out.def SPARE_DIR=$(CASES_DIR) SPARE_NAME=region_pushed_out,region_pushed_out,^fail: spare_corner1_[a-z0-9]+_[0-9]+ lies outside region corner) \
	$(call expect_failure,spare flop on chain 0,$(MAKE) --no-print-directory check-spares LEVEL=rce_bank \
	  SPARE_DESIGN=$(CASES_DIR)/flop_on_chain.def SPARE_DIR=$(CASES_DIR) SPARE_NAME=flop_on_chain,flop_on_chain,^fail: spare flop spare_g07_flop_0 is on a scan chain \(SI from port scan_in\[0\]\)) \
	exit $$failed
