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

# each level of the spare base with its spares highlighted, and the ECO 2 top with the spares it used
.PHONY: spare-images
spare_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(CURDIR)/doc/images/$(2).png IMAGE_RESOLUTION=$(3) \
  IMAGE_SELECT="$(4)" MACRO_LEFS="$(5)" openroad -gui -no_init -no_splash eco/image.tcl > $(SPARE_BUILD)/$(2).log 2>&1 \
  || (tail -20 $(SPARE_BUILD)/$(2).log; exit 1)
spare_top_lefs = $(foreach macro,$(MACROS_rce_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(SPARE_BUILD))/rce_bank/views/rce_bank.lef
spare_bank_lefs = $(foreach macro,$(MACROS_rce_bank),$(PLATFORM_DIR)/lef/$(macro).lef)
spare-images:
	$(call spare_image,$(SPARE_BUILD)/rce_bank/final.def,rce_bank_spare_final,0.1,spare_*,$(spare_bank_lefs))
	$(call spare_image,$(SPARE_BUILD)/rce_top/final.def,rce_top_spare_final,0.25,spare_*,$(spare_top_lefs))
	IMAGE_AREA="0 0 60 40" $(call spare_image,$(METAL_TOP)/final.def,rce_top_metal_corner,0.04,$$(awk '/^spare /{print $$2}' $(METAL_TOP)/eco.record.txt),$(spare_top_lefs))
