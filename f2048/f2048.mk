# Derivative of 2,048 flows, in its own build folder: release 1.1's sources with the derivative's patches
F2048_BUILD := $(BUILD)/f2048
F2048_SOURCE := $(F2048_BUILD)/source
F2048_PATCHES := $(sort $(wildcard f2048/*.patch))
f2048_make = $(MAKE) --no-print-directory GRADE=_f2048 BUILD=$(F2048_BUILD)
.PHONY: f2048 f2048-source f2048-bank f2048-views f2048-top

f2048: f2048-bank f2048-views f2048-top

# a copy of the ECO's patched sources, benches and own tests, with the derivative's patches applied
$(F2048_SOURCE)/patches.stamp: FORCE
	@python3 scripts/stamp.py $@ $(F2048_PATCHES) $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/scrubber/* tests/reset/* tests/scan/*)
$(F2048_SOURCE)/rtl/rce_pkg.sv: $(F2048_SOURCE)/patches.stamp $(ECO_SOURCE)/rtl/rce_scrubber.sv
	rm -rf $(F2048_SOURCE)/rtl $(F2048_SOURCE)/tb $(F2048_SOURCE)/tests
	mkdir -p $(F2048_SOURCE)/tests
	cp -r $(ECO_SOURCE)/rtl $(F2048_SOURCE)/rtl
	cp -r tb $(F2048_SOURCE)/tb
	cp -r $(ECO_SOURCE)/tests/scrubber $(F2048_SOURCE)/tests/scrubber
	cp -r tests/reset tests/scan $(F2048_SOURCE)/tests/
	for name in model macros; do ln -sfn $(CURDIR)/$$name $(F2048_SOURCE)/$$name; done
	for patch in $(F2048_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(F2048_SOURCE) < $$patch || exit 1; done
f2048-source: $(F2048_SOURCE)/rtl/rce_pkg.sv

f2048-bank: f2048-source
	$(f2048_make) gds LEVEL=rce_bank

# the bank's abstract and timing views, one session a corner
f2048-views:
	$(f2048_make) bank-abstract

f2048-top: f2048-source
	$(f2048_make) gds LEVEL=rce_top

-include f2048/function.mk
include f2048/checks.mk

# worst setup slack of the stages that each register file launches, at a stage of a level
MACRO_PATHS_STAGE ?= place
.PHONY: macro-paths
macro-paths:
	MACRO_PATHS_DB=$(LEVEL_DIR)/$(MACRO_PATHS_STAGE).odb MACRO_PATHS_OUT=$(LEVEL_DIR)/$(MACRO_PATHS_STAGE).macro_paths.txt \
	  $(call check_layout,$(LEVEL_DIR)/macro_paths.log,scripts/macro_paths.tcl) > /dev/null \
	  || (tail -20 $(LEVEL_DIR)/macro_paths.log; exit 1)
	cat $(LEVEL_DIR)/$(MACRO_PATHS_STAGE).macro_paths.txt
