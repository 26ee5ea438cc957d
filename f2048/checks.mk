# These targets read the derivative's layouts by name, so that they never redo a layout stage, and write
# under its checks folder. The shared checks run on it with GRADE=_f2048 BUILD=$(F2048_BUILD).
F2048_BANK = $(F2048_BUILD)/rce_bank
F2048_CHECKS = $(F2048_BUILD)/checks
.PHONY: f2048-check-floorplan f2048-check-floorplan-fails f2048-equivalence f2048-equivalence-run f2048-power-record

# scan and reset benches from the copy that the derivative's patches apply to, under BUILD=$(F2048_BUILD)
TESTS_DIR__f2048 = $(BUILD)/source/tests

# floorplan and scan targets of the placed bank
f2048-check-floorplan:
	$(call require,$(F2048_BANK)/place.odb,floorplan check)
	mkdir -p $(F2048_CHECKS)/rce_bank
	$(f2048_make) check-floorplan LEVEL=rce_bank LEVEL_DIR=$(F2048_CHECKS)/rce_bank CHECK_DESIGN=$(F2048_BANK)/place.odb

# the west inner half of u_rate_state0 pushed against the outer column, which closes the channel
f2048-check-floorplan-fails:
	$(call require,$(F2048_BANK)/place.def,floorplan check case)
	mkdir -p $(F2048_CHECKS)/cases
	sed -f tests/cases/closed_channel.sed $(F2048_BANK)/place.def > $(F2048_CHECKS)/cases/closed_channel.def
	cmp -s $(F2048_BANK)/place.def $(F2048_CHECKS)/cases/closed_channel.def && { echo "f2048-check-floorplan-fails: the edit matched nothing"; exit 1; } || true
	! $(f2048_make) check-floorplan LEVEL=rce_bank LEVEL_DIR=$(F2048_CHECKS)/cases CHECK_DESIGN=$(F2048_CHECKS)/cases/closed_channel.def \
	  CHECK_NAME=closed_channel > $(F2048_CHECKS)/cases/closed_channel.txt
	grep '^fail: channel between the halves of u_rate_state0 ' $(F2048_CHECKS)/cases/closed_channel.txt

# the bank's placed or final netlist (CHECK_STAGE) against its RTL, scan held off
F2048_EQUIV_NETLIST = $(F2048_BANK)/$(if $(filter placed,$(CHECK_STAGE)),place,final).v
f2048-equivalence:
	$(call require,$(F2048_EQUIV_NETLIST),equivalence)
	$(f2048_make) f2048-equivalence-run LEVEL=rce_bank EQUIV_NETLIST=$(F2048_EQUIV_NETLIST) \
	  EQUIV_DIR=$(shell realpath -m $(F2048_CHECKS))/rce_bank/equivalence
f2048-equivalence-run:
	$(call equiv_run,$(EQUIV_NETLIST))

# power and drop by rail from the derivative's sign-off runs
f2048-power-record:
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  rce_bank=$(BUILD)/signoff/rce_bank_f2048/report.json rce_top=$(BUILD)/signoff/rce_top_f2048_eco3/report.json
