# 1,250 MHz grade
GRADE_BUILD := $(BUILD)/grade1250
grade_make = $(MAKE) --no-print-directory GRADE=_1250 BUILD=$(GRADE_BUILD)
.PHONY: grade grade-bank grade-views grade-top grade-power-record

grade: grade-bank grade-views grade-top

# the patched sources of release 1.1 come from the ECO's copy
grade-bank: eco-source
	$(grade_make) gds LEVEL=rce_bank

# the bank's abstract and timing views, one session a corner
grade-views:
	$(grade_make) bank-abstract

grade-top: eco-source
	$(grade_make) gds LEVEL=rce_top

# power and drop by rail from the grade's sign-off runs, and power by instance group beside an earlier
# product's sign-off, release 1.1.1's unless GRADE_POWER_BESIDE names another folder of sign-off runs
GRADE_POWER_BESIDE ?= release-1.1.1 $(BUILD)/signoff/rce_bank_eco $(BUILD)/signoff/rce_top_eco3
grade-power-record:
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  rce_bank=$(BUILD)/signoff/rce_bank_1250/report.json rce_top=$(BUILD)/signoff/rce_top_1250_eco3/report.json
	python3 scripts/power_share.py $(word 1,$(GRADE_POWER_BESIDE))=$(word 2,$(GRADE_POWER_BESIDE))/power/instances.tsv \
	  grade=$(BUILD)/signoff/rce_bank_1250/power/instances.tsv
	python3 scripts/power_share.py $(word 1,$(GRADE_POWER_BESIDE))=$(word 3,$(GRADE_POWER_BESIDE))/power/instances.tsv \
	  grade=$(BUILD)/signoff/rce_top_1250_eco3/power/instances.tsv

# setup and hold of the top's interfaces at each corner of the final layout
INTERFACE_DIR ?= $(BUILD)/interfaces
.PHONY: interface-timing
interface-timing:
	$(call require,$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef,interface timing)
	mkdir -p $(INTERFACE_DIR)
	@echo "$(LEVEL) interface: worst setup and hold slack (ps) at SS, TT and FF"
	@for corner in $(REFERENCE_CORNERS); do \
	  libs="$(REFERENCE_LIBS_SS)"; [ $$corner = TT ] && libs="$(REFERENCE_LIBS_TT)"; [ $$corner = FF ] && libs="$(REFERENCE_LIBS_FF)"; \
	  REFERENCE_LIBS="$$libs" REFERENCE_DB=$(LEVEL_DIR)/final.odb REFERENCE_SPEF=$(LEVEL_DIR)/final.spef REFERENCE_SDC=$(SDC) \
	    REFERENCE_OUT=$(INTERFACE_DIR)/$(LEVEL).$$corner.txt \
	    $(call check_layout,$(INTERFACE_DIR)/$(LEVEL).$$corner.log,scripts/interface_timing.tcl) > /dev/null \
	    || { tail -5 $(INTERFACE_DIR)/$(LEVEL).$$corner.log; exit 1; }; \
	  sed "s/^/$$corner /" $(INTERFACE_DIR)/$(LEVEL).$$corner.txt; \
	done

# worst setup and hold of each interface of a placed level at SS, ideal clocks
PORT_STAGE ?= place
.PHONY: port-timing
port-timing:
	$(call require,$(LEVEL_DIR)/$(PORT_STAGE).odb,port timing)
	mkdir -p $(INTERFACE_DIR)
	PORT_TIMING_DB=$(LEVEL_DIR)/$(PORT_STAGE).odb PORT_TIMING_OUT=$(INTERFACE_DIR)/$(LEVEL).$(PORT_STAGE).txt \
	  $(call check_layout,$(INTERFACE_DIR)/$(LEVEL).$(PORT_STAGE).log,scripts/port_timing.tcl) > /dev/null \
	  || { tail -5 $(INTERFACE_DIR)/$(LEVEL).$(PORT_STAGE).log; exit 1; }
	@echo "$(LEVEL) $(PORT_STAGE): interface, worst setup and hold (ps), start and end of the worst setup"
	@cat $(INTERFACE_DIR)/$(LEVEL).$(PORT_STAGE).txt
