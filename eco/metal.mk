# ECO 2 in metal layers on the routed top of the spare base; the bank is the spare base's
METAL_BUILD := $(BUILD)/eco2
METAL_TOP := $(METAL_BUILD)/rce_top
METAL_SYNTH := $(METAL_BUILD)/synth
METAL_RTL = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "rtl/" in f))' designs/rce_top_metal.json)
.PHONY: metal metal-synth metal-top metal-stage

metal: metal-synth metal-top

# synthesis of the patched RTL, which sign-off's equivalence check takes as its reference
metal-synth: eco2-source
	$(MAKE) --no-print-directory synth LEVEL=rce_top LEVEL_DIR=$(METAL_SYNTH) RTL_FILES="$(METAL_RTL)" \
	  GRADE=_spare BUILD=$(SPARE_BUILD)

# The bank is the spare base's, linked beside the ECO top so that the own checks find both levels under
# METAL_BUILD.
metal-top:
	$(spare_make) metal-stage LEVEL=rce_top METAL_TOP=$(abspath $(METAL_TOP))
	ln -sfn $(abspath $(SPARE_BUILD))/rce_bank $(METAL_BUILD)/rce_bank

# the stage reads the spare base's final top and its bank views, in the spare base's settings
$(METAL_TOP)/final.stamp: FORCE
	@mkdir -p $(METAL_TOP)
	@python3 scripts/stamp.py $@ $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef eco/metal.tcl flow/top/corners.tcl \
	  flow/top/reports.tcl $(SDC) "=$(FAST_LIBS)"
$(METAL_TOP)/final.odb: $(METAL_TOP)/final.stamp
	ECO_START=$(LEVEL_DIR)/final.odb LEVEL_DIR=$(METAL_TOP) \
	  $(call check_layout,$(METAL_TOP)/eco.log,eco/metal.tcl) > /dev/null || (tail -20 $(METAL_TOP)/eco.log; exit 1)
	grep '^eco:' $(METAL_TOP)/eco.log
	cat $(METAL_TOP)/eco.record.txt
$(METAL_TOP)/final.def $(METAL_TOP)/final.v $(METAL_TOP)/final.spef: $(METAL_TOP)/final.odb ;
$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(METAL_TOP)/final.def --top rce_top \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(METAL_TOP)/gds.log 2>&1 || (tail -20 $(METAL_TOP)/gds.log; exit 1)
	tail -1 $(METAL_TOP)/gds.log
metal-stage: $(METAL_TOP)/final.gds

