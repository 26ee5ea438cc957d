# the scrubber test of the derivative at reduced widths
.PHONY: f2048-scrubber f2048-scrubber-fails

f2048-scrubber: f2048-source
	BUILD=$(abspath $(F2048_BUILD))/scrubber bash $(F2048_SOURCE)/tests/scrubber/run.sh

# the release 1.0 scrubber, which reads in every free slot, must fail the cadence check
F2048_CHECK_SOURCE := $(F2048_BUILD)/released-scrubber
f2048-scrubber-fails: f2048-source
	rm -rf $(F2048_CHECK_SOURCE)
	cp -a $(F2048_SOURCE) $(F2048_CHECK_SOURCE)
	cp rtl/rce_scrubber.sv $(F2048_CHECK_SOURCE)/rtl/rce_scrubber.sv
	! BUILD=$(abspath $(F2048_BUILD))/scrubber-fails bash $(F2048_CHECK_SOURCE)/tests/scrubber/run.sh \
	  > $(F2048_BUILD)/scrubber-fails.txt 2>&1
	grep 'scrubber reads after' $(F2048_BUILD)/scrubber-fails.txt

# the 256-word register file alone, with every read word and each half's clock edges checked
READ_GATES_BUILD := $(F2048_BUILD)/read_gates
READ_GATES_SEED ?= 1
read_gates_sim = $(call sim_command,rce_rf_gates_tb,$(addprefix $(1)/rtl/,rce_clock_gate.sv rce_rf_1r1w.sv) \
  tests/read_gates/rce_rf_gates_tb.sv,+seed=$(READ_GATES_SEED))
.PHONY: f2048-read-gates f2048-read-gates-fails

f2048-read-gates: f2048-source
	mkdir -p $(READ_GATES_BUILD)
	$(call read_gates_sim,$(F2048_SOURCE)) > $(READ_GATES_BUILD)/wrapper.log 2>&1 || (tail -20 $(READ_GATES_BUILD)/wrapper.log; exit 1)
	tail -2 $(READ_GATES_BUILD)/wrapper.log
	tail -1 $(READ_GATES_BUILD)/wrapper.log | grep -qx 'BENCH PASS'

# top mutant 17, the upper half's read enable held at 1, must fail the edge check
READ_GATES_MUTANT := $(READ_GATES_BUILD)/upper_read_held
f2048-read-gates-fails: f2048-source
	rm -rf $(READ_GATES_MUTANT) && mkdir -p $(READ_GATES_MUTANT)/rtl
	cp $(addprefix $(F2048_SOURCE)/rtl/,rce_clock_gate.sv rce_rf_1r1w.sv) $(READ_GATES_MUTANT)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(READ_GATES_MUTANT) < tests/read_gates/upper_read_held.patch
	! $(call read_gates_sim,$(READ_GATES_MUTANT)) > $(READ_GATES_BUILD)/upper_read_held.log 2>&1
	grep -m1 'read clock of half 1 rose' $(READ_GATES_BUILD)/upper_read_held.log
