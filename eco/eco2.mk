# ECO 2, a write of 0 to line_rate stored as 1, on a copy of release 1.1's sources with its bench and model
ECO2_BUILD := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCHES := eco/line_rate.patch eco/line_rate_test.patch
.PHONY: eco2-source eco2-bench eco2-fails

# release 1.1's RTL from the ECO 1 copy, the released bench and model, both patches applied
$(ECO2_SOURCE)/patches.stamp: FORCE
	@python3 scripts/stamp.py $@ $(ECO2_PATCHES) $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv)
$(ECO2_SOURCE)/rtl/rce_config.sv: $(ECO2_SOURCE)/patches.stamp $(ECO_SOURCE)/rtl/rce_scrubber.sv
	rm -rf $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $(ECO2_SOURCE)/model
	cp -r $(ECO_SOURCE)/rtl $(ECO2_SOURCE)/rtl
	cp -r tb $(ECO2_SOURCE)/tb
	cp -r model $(ECO2_SOURCE)/model
	ln -sfn $(CURDIR)/macros $(ECO2_SOURCE)/macros
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch || exit 1; done
eco2-source: $(ECO2_SOURCE)/rtl/rce_config.sv

# every top bench run of the ECO 2 design in the four-state simulator, the line rate run among them
eco2-bench: eco2-source
	$(MAKE) --no-print-directory sim LEVEL=rce_top GRADE=_metal LEVEL_DIR=$(ECO2_BUILD)/bench

# the line rate run on release 1.1's RTL, which stores a written 0, must fail
ECO2_RELEASED_RTL := $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "rtl/" in f))' designs/rce_top_eco.json)
ECO2_BENCH := $(ECO2_SOURCE)/model/rce_model_pkg.sv $(ECO2_SOURCE)/tb/rce_top_tb.sv
eco2-fails: SIM_INCLUDES = -I $(ECO2_SOURCE)/tb
eco2-fails: eco2-source
	mkdir -p $(ECO2_BUILD)
	$(call sim_command,rce_top_tb,$(ECO2_RELEASED_RTL) $(ECO2_BENCH),+test=line_rate) > $(ECO2_BUILD)/line_rate-fails.txt 2>&1 || true
	! tail -1 $(ECO2_BUILD)/line_rate-fails.txt | grep -qx 'BENCH PASS'
	grep -m 1 'ring read of 002 gave 00000000, expected 00000001' $(ECO2_BUILD)/line_rate-fails.txt
