# Spare base of release 1.4, in its own build folder: release 1.1's sources laid out again with spare cells
SPARE_BUILD := $(BUILD)/spare
spare_make = $(MAKE) --no-print-directory GRADE=_spare BUILD=$(SPARE_BUILD)
.PHONY: spare spare-bank spare-views spare-top

spare: spare-bank spare-views spare-top

spare-bank: eco-source
	$(spare_make) gds LEVEL=rce_bank

# the bank's abstract and timing views, one session a corner
spare-views:
	$(spare_make) bank-abstract

spare-top: eco-source
	$(spare_make) gds LEVEL=rce_top

# power and drop by rail of the spare base and of ECO 2, and power by instance group beside release 1.1
.PHONY: spare-power-record
spare-power-record:
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  rce_bank=$(BUILD)/signoff/rce_bank_spare/report.json rce_top=$(BUILD)/signoff/rce_top_spare/report.json
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  rce_bank=$(BUILD)/signoff/rce_bank_spare/report.json rce_top=$(BUILD)/signoff/rce_top_metal/report.json
	python3 scripts/power_share.py release-1.1=$(BUILD)/signoff/rce_bank_eco/power/instances.tsv \
	  spare-base=$(BUILD)/signoff/rce_bank_spare/power/instances.tsv
	python3 scripts/power_share.py release-1.1=$(BUILD)/signoff/rce_top_eco/power/instances.tsv \
	  spare-base=$(BUILD)/signoff/rce_top_spare/power/instances.tsv eco-2=$(BUILD)/signoff/rce_top_metal/power/instances.tsv
