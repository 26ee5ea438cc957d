# ECO 1, the scrubber's read cadence, on the release 1.0 layouts. Its results mirror the build folder in
# ECO_BUILD, so that the own checks run on them with BUILD=$(ECO_BUILD).
ECO_BUILD := $(BUILD)/eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_BANK := $(ECO_BUILD)/rce_bank
ECO_TOP := $(ECO_BUILD)/rce_top
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCHES := eco/scrubber_cadence.patch eco/scrubber_test.patch
ECO_SCOPE := u_pacing_pipeline.u_scrubber.
BANK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' designs/rce_bank.json)
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(BANK_RTL))
.PHONY: eco eco-source eco-synth eco-patch eco-bank eco-views eco-top eco-scrubber

eco: eco-bank eco-views eco-top

# a copy of the frozen sources with the patches applied
$(ECO_SOURCE)/patches.stamp: FORCE
	@python3 scripts/stamp.py $@ $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tests/scrubber/*)
$(ECO_SOURCE)/rtl/rce_scrubber.sv: $(ECO_SOURCE)/patches.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tests
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl $(ECO_SOURCE)/rtl
	cp -r tests/scrubber $(ECO_SOURCE)/tests/scrubber
	for name in tb model macros; do ln -sfn $(CURDIR)/$$name $(ECO_SOURCE)/$$name; done
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
eco-source: $(ECO_SOURCE)/rtl/rce_scrubber.sv

# the scrubber test at reduced widths, on the patched sources
eco-scrubber: eco-source
	BUILD=$(abspath $(ECO_BUILD))/scrubber bash $(ECO_SOURCE)/tests/scrubber/run.sh

# the cadence check on the release 1.0 scrubber, which reads in every slot, must fail
ECO_CHECK_SOURCE := $(ECO_BUILD)/released-source
.PHONY: eco-scrubber-fails
eco-scrubber-fails: eco-source
	rm -rf $(ECO_CHECK_SOURCE)
	mkdir -p $(ECO_CHECK_SOURCE)/tests
	cp -r rtl $(ECO_CHECK_SOURCE)/rtl
	cp -r $(ECO_SOURCE)/tests/scrubber $(ECO_CHECK_SOURCE)/tests/scrubber
	for name in tb model macros; do ln -sfn $(CURDIR)/$$name $(ECO_CHECK_SOURCE)/$$name; done
	! BUILD=$(abspath $(ECO_BUILD))/scrubber-fails bash $(ECO_CHECK_SOURCE)/tests/scrubber/run.sh > $(ECO_BUILD)/scrubber-fails.txt 2>&1
	grep 'scrubber reads after' $(ECO_BUILD)/scrubber-fails.txt

# synthesis of the patched RTL, which the sign-off's equivalence check takes as its reference
eco-synth: eco-source
	$(MAKE) --no-print-directory synth LEVEL=rce_bank LEVEL_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)"

# the changed cones as database commands
$(ECO_BANK)/patch.tcl: eco-synth $(BUILD)/rce_bank/synth.v scripts/eco_patch.py
	mkdir -p $(ECO_BANK)
	python3 scripts/eco_patch.py --scope $(ECO_SCOPE) --released $(BUILD)/rce_bank/synth.v --patched $(ECO_SYNTH)/synth.v \
	  --lib $(SYNTH_LIBS) --tcl $@.new --report $(ECO_BANK)/patch.txt
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new
eco-patch: $(ECO_BANK)/patch.tcl

# the patch in the released routed bank: new cells placed and touched nets routed again, then the
# release's finishing stage for fill and extraction
$(ECO_BANK)/route.stamp: $(ECO_BANK)/patch.tcl FORCE
	@python3 scripts/stamp.py $@ $(ECO_BANK)/patch.tcl $(BUILD)/rce_bank/final.odb $(BUILD)/rce_bank/final.spef \
	  eco/bank.tcl flow/open_corners.tcl $(SDC) "=$(FAST_LIBS)"
$(ECO_BANK)/route.odb: $(ECO_BANK)/route.stamp
	ECO_START=$(BUILD)/rce_bank/final.odb ECO_PATCH=$(ECO_BANK)/patch.tcl LEVEL_DIR=$(ECO_BANK) \
	  $(call check_layout,$(ECO_BANK)/eco.log,eco/bank.tcl) > /dev/null || (tail -20 $(ECO_BANK)/eco.log; exit 1)
	grep '^eco:' $(ECO_BANK)/eco.log
$(ECO_BANK)/final.stamp: $(ECO_BANK)/route.odb FORCE
	@python3 scripts/stamp.py $@ $(ECO_BANK)/route.odb flow/finish.tcl eco/paths.tcl flow/open_corners.tcl $(SDC)
$(ECO_BANK)/final.odb: $(ECO_BANK)/final.stamp
	LEVEL_DIR=$(ECO_BANK) $(call check_layout,$(ECO_BANK)/final.log,flow/finish.tcl) > /dev/null \
	  || (tail -20 $(ECO_BANK)/final.log; exit 1)
	LEVEL_DIR=$(ECO_BANK) $(call check_layout,$(ECO_BANK)/paths.log,eco/paths.tcl) > /dev/null \
	  || (tail -20 $(ECO_BANK)/paths.log; exit 1)
	cat $(ECO_BANK)/final.summary.txt
$(ECO_BANK)/final.def $(ECO_BANK)/final.v $(ECO_BANK)/final.spef: $(ECO_BANK)/final.odb ;
$(ECO_BANK)/final.gds: $(ECO_BANK)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_BANK)/final.def --top rce_bank \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $@ > $(ECO_BANK)/gds.log 2>&1 || (tail -20 $(ECO_BANK)/gds.log; exit 1)
	tail -1 $(ECO_BANK)/gds.log
eco-bank:
	$(MAKE) --no-print-directory gds LEVEL=rce_bank
	$(MAKE) --no-print-directory $(ECO_BANK)/final.gds LEVEL=rce_bank

# the bank's views from the ECO layout, one session a corner
eco-views:
	$(MAKE) --no-print-directory bank-abstract BANK_SOURCE=$(ECO_BANK)/final.odb BANK_VIEWS=$(ECO_BANK)/views

# The top's layout is the release's, read on the ECO bank's abstract and written as the ECO top's
# database, and its GDS is merged with the ECO bank's. The rest of its files are links, so that the own
# checks find both levels under ECO_BUILD.
ECO_TOP_LINKS := final.v final.spef floorplan.def place.def synth.v
ECO_TOP_LEFS := $(foreach macro,$(MACROS_rce_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(ECO_BANK))/views/rce_bank.lef
eco-top:
	$(MAKE) --no-print-directory bank-abstract
	$(MAKE) --no-print-directory gds LEVEL=rce_top
	mkdir -p $(ECO_TOP)
	for file in $(ECO_TOP_LINKS); do ln -sfn $(abspath $(BUILD))/rce_top/$$file $(ECO_TOP)/$$file; done
	ln -sfn $(abspath $(BUILD))/rce_bank/floorplan.def $(ECO_BANK)/floorplan.def
	rm -f $(ECO_TOP)/final.odb $(ECO_TOP)/final.def
	RELEASE_DEF=$(BUILD)/rce_top/final.def LEVEL_DIR=$(ECO_TOP) MACRO_LEFS="$(ECO_TOP_LEFS)" \
	  $(call check_layout,$(ECO_TOP)/top.log,eco/top.tcl) > /dev/null || (tail -20 $(ECO_TOP)/top.log; exit 1)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_TOP)/final.def --top rce_top \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_TOP_LEFS) \
	  --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_BANK)/final.gds \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $(ECO_TOP)/final.gds > $(ECO_TOP)/gds.log 2>&1 || (tail -20 $(ECO_TOP)/gds.log; exit 1)
	tail -1 $(ECO_TOP)/gds.log

# the ECO netlist proved equal to the patched RTL, scan held off
.PHONY: eco-equivalence eco-equivalence-run
eco-equivalence:
	$(MAKE) --no-print-directory eco-equivalence-run LEVEL=rce_bank LEVEL_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" \
	  EQUIV_DIR=$(shell realpath -m $(ECO_BUILD))/equivalence
eco-equivalence-run: $(ECO_BANK)/final.v
	$(call equiv_run,$(ECO_BANK)/final.v)

# power and drop by rail of release 1.1.1, the ECO 1 bank and the ECO 3 top
.PHONY: eco-power-record
eco-power-record:
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  rce_bank=$(BUILD)/signoff/rce_bank_eco/report.json rce_top=$(BUILD)/signoff/rce_top_eco3/report.json

# the ECO bank with the patch's cells highlighted, drawn in the layout viewer without a screen
.PHONY: eco-image
eco-image: $(ECO_BANK)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_BANK)/final.def IMAGE_PNG=$(CURDIR)/doc/images/rce_bank_eco1.png IMAGE_RESOLUTION=0.1 \
	  openroad -gui -no_init -no_splash eco/image.tcl > $(ECO_BANK)/image.log 2>&1 || (tail -20 $(ECO_BANK)/image.log; exit 1)
	test -s doc/images/rce_bank_eco1.png
