# survivors of the top's mutant check on the ECO bank
MUTANTS_BUILD ?= $(BUILD)/mutants-3
MUTANTS := read_gate_open utilization_load
MUTANTS_PROOF := $(MUTANTS_BUILD)/proof
.PHONY: mutants-source mutants-proof mutants-outputs

# a copy of the ECO source for each mutant with its patch, and one without
$(MUTANTS_BUILD)/%/rtl/rce_pkg.sv: $(ECO_SOURCE)/rtl/rce_scrubber.sv $(wildcard tests/mutants/*.patch)
	rm -rf $(MUTANTS_BUILD)/$* && mkdir -p $(MUTANTS_BUILD)/$*
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tests $(MUTANTS_BUILD)/$*/
	for name in tb model macros; do ln -sfn $(CURDIR)/$$name $(MUTANTS_BUILD)/$*/$$name; done
	if [ -f tests/mutants/$*.patch ]; then patch -p1 --no-backup-if-mismatch -d $(MUTANTS_BUILD)/$* < tests/mutants/$*.patch; fi
mutants-source: $(foreach name,released $(MUTANTS),$(MUTANTS_BUILD)/$(name)/rtl/rce_pkg.sv)

# Each mutant against the released module, where the module's users read it. The comparison of the event
# pipeline's outputs in every cycle must fail, since the mutant does change them in cycles without an event.
mutants-proof: mutants-source
	rm -rf $(MUTANTS_PROOF) && mkdir -p $(MUTANTS_PROOF)
	cp $(addprefix $(MUTANTS_BUILD)/released/rtl/,rce_pkg.sv rce_clock_gate.sv rce_rf_1r1w.sv rce_divider.sv rce_event_pipeline.sv) \
	  macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tb/cells/icg_cell.v tests/mutants/*.sby tests/mutants/*_miter.sv $(MUTANTS_PROOF)/
	sed 's/^module rce_rf_1r1w\b/module rce_rf_1r1w_mutant/' $(MUTANTS_BUILD)/read_gate_open/rtl/rce_rf_1r1w.sv > $(MUTANTS_PROOF)/rce_rf_1r1w_mutant.sv
	sed 's/^module rce_event_pipeline\b/module rce_event_pipeline_mutant/' $(MUTANTS_BUILD)/utilization_load/rtl/rce_event_pipeline.sv \
	  > $(MUTANTS_PROOF)/rce_event_pipeline_mutant.sv
	cd $(MUTANTS_PROOF) && sby -j $(THREADS) read_gate.sby > read_gate.log 2>&1 || (tail -20 read_gate.log; exit 1)
	cd $(MUTANTS_PROOF) && sby utilization.sby prove > utilization.log 2>&1 || (tail -20 utilization.log; exit 1)
	cd $(MUTANTS_PROOF) && sby utilization.sby every_cycle > every_cycle.log 2>&1; grep -q 'DONE (FAIL' every_cycle.log
	grep -h 'DONE' $(MUTANTS_PROOF)/read_gate.log $(MUTANTS_PROOF)/utilization.log $(MUTANTS_PROOF)/every_cycle.log

# every bench run of the top on each copy, with the top's outputs logged at each clock edge where they change
MUTANTS_OUTPUTS = $(MUTANTS_BUILD)/outputs$(GRADE)
MUTANTS_BENCH_FILES = $(shell python3 scripts/bench_runs.py rce_top_eco files)
mutants-outputs: LEVEL := rce_top
mutants-outputs: mutants-source
	rm -rf $(MUTANTS_OUTPUTS) && mkdir -p $(MUTANTS_OUTPUTS)
	python3 scripts/bench_runs.py rce_top_eco runs | while read -r run; do \
	  label=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  for name in released $(MUTANTS); do \
	    $(call sim_command,rce_top_tb,$(subst build/eco1/source/,$(MUTANTS_BUILD)/$$name/,$(MUTANTS_BENCH_FILES)) tests/mutants/rce_port_log.sv,$$run) \
	      > $(MUTANTS_OUTPUTS)/$$name.$$label.log 2>&1; \
	  done; \
	done
	bash tests/mutants/compare.sh $(MUTANTS_OUTPUTS) released $(MUTANTS) | tee $(MUTANTS_OUTPUTS)/summary.txt
