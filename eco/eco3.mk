# ECO 3, the class staging register cleared by the core reset, on the routed top of every product: new cells
# in releases 1.1, 1.2.1 and 1.3, spare cells in metal layers on release 1.4.1. The banks stay as they are.
ECO3_BUILD := $(BUILD)/eco3
ECO3_PATCHES := eco/staging_reset.patch eco/staging_test.patch
ECO3_PRODUCTS := release grade f2048 spare
.PHONY: eco3 eco3-sources eco3-bench eco3-fails eco3-stage

eco3: $(foreach product,$(ECO3_PRODUCTS),eco3-$(product))

# a copy of each product's sources, bench and model with both patches applied: release 1.1's for itself and
# the grade, the derivative's and release 1.4.1's
ECO3_FROM_release := $(ECO_SOURCE)/rtl tb model
ECO3_FROM_f2048 := $(F2048_SOURCE)/rtl $(F2048_SOURCE)/tb model
ECO3_FROM_spare := $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $(ECO2_SOURCE)/model
ECO3_BASE_release := $(ECO_SOURCE)/rtl/rce_scrubber.sv
ECO3_BASE_f2048 := $(F2048_SOURCE)/rtl/rce_pkg.sv
ECO3_BASE_spare := $(ECO2_SOURCE)/rtl/rce_config.sv
define eco3_source
$(ECO3_BUILD)/source-$(1)/patches.stamp: FORCE
	@python3 scripts/stamp.py $$@ $(ECO3_PATCHES) $(F2048_PATCHES) $(ECO2_PATCHES) $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv)
$(ECO3_BUILD)/source-$(1)/rtl/rce_config.sv: $(ECO3_BUILD)/source-$(1)/patches.stamp $(ECO3_BASE_$(1))
	rm -rf $(addprefix $(ECO3_BUILD)/source-$(1)/,rtl tb model)
	for folder in $(ECO3_FROM_$(1)); do cp -r $$$$folder $(ECO3_BUILD)/source-$(1)/ || exit 1; done
	ln -sfn $(CURDIR)/macros $(ECO3_BUILD)/source-$(1)/macros
	for patch in $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO3_BUILD)/source-$(1) < $$$$patch || exit 1; done
endef
$(foreach base,release f2048 spare,$(eval $(call eco3_source,$(base))))
eco3-sources: eco-source f2048-source eco2-source $(foreach base,release f2048 spare,$(ECO3_BUILD)/source-$(base)/rtl/rce_config.sv)

# each product: its make settings, its routed top, the cells that the change takes, and its configuration
ECO3_MAKE_release = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)
ECO3_MAKE_grade = $(grade_make)
ECO3_MAKE_f2048 = $(f2048_make)
ECO3_MAKE_spare = $(spare_make)
ECO3_START_release := $(ECO_BUILD)/rce_top
ECO3_START_grade := $(GRADE_BUILD)/rce_top
ECO3_START_f2048 := $(F2048_BUILD)/rce_top
ECO3_START_spare := $(METAL_TOP)
ECO3_BANK_release := $(ECO_BUILD)/rce_bank
ECO3_BANK_grade := $(GRADE_BUILD)/rce_bank
ECO3_BANK_f2048 := $(F2048_BUILD)/rce_bank
ECO3_BANK_spare := $(SPARE_BUILD)/rce_bank
ECO3_CELLS_release := new
ECO3_CELLS_grade := new
ECO3_CELLS_f2048 := new
ECO3_CELLS_spare := spare
ECO3_DESIGN_release := rce_top_eco3
ECO3_DESIGN_grade := rce_top_1250_eco3
ECO3_DESIGN_f2048 := rce_top_f2048_eco3
ECO3_DESIGN_spare := rce_top_metal_eco3
ECO3_PERIOD_grade := 0.80
eco3_rtl = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "rtl/" in f))' designs/$(ECO3_DESIGN_$(1)).json)

# Synthesis of the patched RTL is the equivalence reference. The top is the product's routed top with the
# change, finished and merged with the product's bank, which is linked beside it.
# the derivative's scan and reset benches, read from BUILD/source/tests
ECO3_TESTS_f2048 := $(F2048_SOURCE)
ECO3_BASE_TARGETS_release := eco
ECO3_BASE_TARGETS_grade := grade
ECO3_BASE_TARGETS_f2048 := f2048
ECO3_BASE_TARGETS_spare := spare metal
define eco3_product
.PHONY: eco3-$(1) eco3-synth-$(1)
eco3-synth-$(1): eco3-sources
	$(ECO3_MAKE_$(1)) synth LEVEL=rce_top LEVEL_DIR=$(abspath $(ECO3_BUILD))/$(1)/synth RTL_FILES="$(call eco3_rtl,$(1))"
eco3-$(1): eco3-synth-$(1)
	$(foreach target,$(ECO3_BASE_TARGETS_$(1)),$(MAKE) --no-print-directory $(target) &&) true
	$(ECO3_MAKE_$(1)) eco3-stage LEVEL=rce_top ECO3_START=$(abspath $(ECO3_START_$(1))) \
	  ECO3_TOP=$(abspath $(ECO3_BUILD))/$(1)/rce_top ECO3_CELLS=$(ECO3_CELLS_$(1))
	ln -sfn $(abspath $(ECO3_BANK_$(1))) $(ECO3_BUILD)/$(1)/rce_bank
	$(if $(ECO3_TESTS_$(1)),ln -sfn $(abspath $(ECO3_TESTS_$(1))) $(ECO3_BUILD)/$(1)/source)
	ln -sfn $(abspath $(ECO3_BUILD))/$(1)/synth/synth.v $(ECO3_BUILD)/$(1)/rce_top/synth.v
endef
$(foreach product,$(ECO3_PRODUCTS),$(eval $(call eco3_product,$(product))))

# the stage, run in the product's settings so that it reads the product's constraints and bank views
ECO3_TOP ?= $(ECO3_BUILD)/release/rce_top
$(ECO3_TOP)/eco.stamp: FORCE
	@mkdir -p $(ECO3_TOP)
	@python3 scripts/stamp.py $@ $(ECO3_START)/final.odb $(ECO3_START)/final.spef eco/staging.tcl flow/top/corners.tcl \
	  flow/top/reports.tcl $(SDC) "=$(FAST_LIBS)" "=$(ECO3_CELLS)"
$(ECO3_TOP)/eco.odb: $(ECO3_TOP)/eco.stamp
	ECO_START=$(ECO3_START)/final.odb STAGING_CELLS=$(ECO3_CELLS) LEVEL_DIR=$(ECO3_TOP) \
	  $(call check_layout,$(ECO3_TOP)/eco.log,eco/staging.tcl) > /dev/null || (tail -20 $(ECO3_TOP)/eco.log; exit 1)
	grep '^eco:' $(ECO3_TOP)/eco.log
	tail -1 $(ECO3_TOP)/eco.record.txt
$(ECO3_TOP)/final.stamp: $(ECO3_TOP)/eco.odb FORCE
	@python3 scripts/stamp.py $@ $(ECO3_TOP)/eco.odb flow/top/finish.tcl flow/top/corners.tcl flow/top/reports.tcl $(SDC)
$(ECO3_TOP)/final.odb: $(ECO3_TOP)/final.stamp
	FINISH_INPUT=eco LEVEL_DIR=$(ECO3_TOP) $(call check_layout,$(ECO3_TOP)/final.log,flow/top/finish.tcl) > /dev/null \
	  || (tail -20 $(ECO3_TOP)/final.log; exit 1)
	cat $(ECO3_TOP)/final.summary.txt
$(ECO3_TOP)/final.def $(ECO3_TOP)/final.v $(ECO3_TOP)/final.spef: $(ECO3_TOP)/final.odb ;
$(ECO3_TOP)/final.gds: $(ECO3_TOP)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO3_TOP)/final.def --top rce_top \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(ECO3_TOP)/gds.log 2>&1 || (tail -20 $(ECO3_TOP)/gds.log; exit 1)
	tail -1 $(ECO3_TOP)/gds.log
eco3-stage: $(ECO3_TOP)/final.gds

# every top bench run of each patched copy in the four-state simulator, the staging run among them
eco3-bench: eco3-sources
	$(foreach product,$(ECO3_PRODUCTS),$(MAKE) --no-print-directory sim LEVEL=rce_top GRADE=$(ECO3_DESIGN_$(product):rce_top%=%) \
	  LEVEL_DIR=$(ECO3_BUILD)/bench-$(product) SIM_PERIOD_NS=$(or $(ECO3_PERIOD_$(product)),$(SIM_PERIOD_NS)) &&) true

# the staging run on each product's released RTL, whose staging register holds through a reset, must fail
ECO3_RELEASED_release := designs/rce_top_eco.json
ECO3_RELEASED_f2048 := designs/rce_top_f2048.json
ECO3_RELEASED_spare := designs/rce_top_metal.json
define eco3_fails
.PHONY: eco3-fails-$(1)
eco3-fails-$(1): SIM_INCLUDES = -I $(ECO3_BUILD)/source-$(1)/tb
eco3-fails-$(1): eco3-sources
	$$(call sim_command,rce_top_tb,$$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "rtl/" in f))' $(ECO3_RELEASED_$(1))) \
	  $(ECO3_BUILD)/source-$(1)/model/rce_model_pkg.sv $(ECO3_BUILD)/source-$(1)/tb/rce_top_tb.sv,+test=staging) \
	  > $(ECO3_BUILD)/staging-fails-$(1).txt 2>&1 || true
	! tail -1 $(ECO3_BUILD)/staging-fails-$(1).txt | grep -qx 'BENCH PASS'
	grep -m 1 'ring read of 242 gave xxxxxxxx, expected 00000000' $(ECO3_BUILD)/staging-fails-$(1).txt
	grep -m 1 'ring read of 386 gave 12345679, expected 00000000' $(ECO3_BUILD)/staging-fails-$(1).txt
	grep -m 1 'ring read of 32c gave ffffffff, expected 00000000' $(ECO3_BUILD)/staging-fails-$(1).txt
endef
$(foreach base,release f2048 spare,$(eval $(call eco3_fails,$(base))))
eco3-fails: eco3-fails-release eco3-fails-f2048 eco3-fails-spare

# the corner of the top with ECO 3's cells highlighted: the new cells of release 1.1.1 and the spares of
# release 1.4.2
.PHONY: eco3-images
eco3_top_lefs = $(foreach macro,$(MACROS_rce_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(1))/views/rce_bank.lef
eco3-images:
	IMAGE_AREA="0 0 60 60" $(call spare_image,$(ECO3_BUILD)/release/rce_top/final.def,rce_top_eco3_corner,0.04,staging_reset_*,$(call eco3_top_lefs,$(ECO_BUILD)/rce_bank))
	IMAGE_AREA="0 0 60 60" $(call spare_image,$(ECO3_BUILD)/spare/rce_top/final.def,rce_top_metal_eco3_corner,0.04,$$(awk '/^spare /{print $$2}' $(ECO3_BUILD)/spare/rce_top/eco.record.txt),$(call eco3_top_lefs,$(SPARE_BUILD)/rce_bank))
