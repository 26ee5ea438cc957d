# Spare base of release 1.4.1, in its own build folder: release 1.1's sources laid out again with spare cells on
# release 1.1's pins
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

# power and drop by rail of the spare base and of release 1.4.2, and power by instance group beside release 1.1.1
.PHONY: spare-power-record
spare-power-record:
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  rce_bank=$(BUILD)/signoff/rce_bank_spare/report.json rce_top=$(BUILD)/signoff/rce_top_spare/report.json
	python3 scripts/power_record.py --limit $(IR_DROP_LIMIT_PCT) \
	  rce_bank=$(BUILD)/signoff/rce_bank_spare/report.json rce_top=$(BUILD)/signoff/rce_top_metal_eco3/report.json
	python3 scripts/power_share.py release-1.1.1=$(BUILD)/signoff/rce_bank_eco/power/instances.tsv \
	  spare-base=$(BUILD)/signoff/rce_bank_spare/power/instances.tsv
	python3 scripts/power_share.py release-1.1.1=$(BUILD)/signoff/rce_top_eco3/power/instances.tsv \
	  spare-base=$(BUILD)/signoff/rce_top_spare/power/instances.tsv release-1.4.2=$(BUILD)/signoff/rce_top_metal_eco3/power/instances.tsv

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

# release 1.1's pins at each level, as the spare base's floorplans place them, and the tables written again
# from the layouts that make builds, which must equal the committed ones
.PHONY: pin-tables pin-tables-check pin-tables-check-fails pins-placed
PIN_SOURCE_rce_bank := $(BUILD)/eco1/rce_bank/final.odb
PIN_SOURCE_rce_top := $(BUILD)/eco1/rce_top/final.odb
pin_table = mkdir -p $(dir $(2)) && PIN_SOURCE=$(1) PIN_TABLE_OUT=$(2) PIN_RELEASE="$(3)" \
  $(PNR) -no_init -no_splash -exit -threads 1 -log $(2).log flow/pin_table.tcl > /dev/null || (tail -20 $(2).log; exit 1)
pin-tables:
	$(call pin_table,$(PIN_SOURCE_rce_bank),flow/pins/rce_bank.txt,release 1.1)
	$(call pin_table,$(PIN_SOURCE_rce_top),flow/pins/rce_top.txt,release 1.1)
pin-tables-check:
	$(call pin_table,$(PIN_SOURCE_rce_bank),$(BUILD)/pins/rce_bank.txt,release 1.1)
	$(call pin_table,$(PIN_SOURCE_rce_top),$(BUILD)/pins/rce_top.txt,release 1.1)
	python3 scripts/same_table.py $(BUILD)/pins/rce_bank.txt $(or $(PIN_TABLE_CHECKED),flow/pins/rce_bank.txt)
	python3 scripts/same_table.py $(BUILD)/pins/rce_top.txt flow/pins/rce_top.txt

# the placed level's pins against its table
pins-placed:
	$(call pin_table,$(LEVEL_DIR)/place.odb,$(BUILD)/pins/$(LEVEL)_placed.txt,the placed level)
	python3 scripts/same_table.py $(BUILD)/pins/$(LEVEL)_placed.txt $(PIN_TABLE)

# the bank's table with one pin moved by a track must fail
pin-tables-check-fails:
	mkdir -p $(BUILD)/pins/bad
	awk '$$1 == "bank_ready" { $$3 += 192; $$5 += 192 } { print }' flow/pins/rce_bank.txt > $(BUILD)/pins/bad/rce_bank.txt
	! $(MAKE) --no-print-directory pin-tables-check PIN_TABLE_CHECKED=$(BUILD)/pins/bad/rce_bank.txt

# sign-off's frozen check of each product's pins against release 1.1's final layouts, with the largest move;
# every product must keep them, and PINS_REPORT_ONLY=1 reports an older layout's moves without failing
.PHONY: pins-compare
PINS_SPARE ?= $(SPARE_BUILD)
PINS_METAL ?= $(BUILD)/eco2
PINS_GRADE ?= $(BUILD)/grade1250
PINS_OUT ?= $(BUILD)/pins
PINS_ECO3 ?= $(BUILD)/eco3
pins_products = spare-bank:rce_bank:$(PINS_SPARE)/rce_bank:$(PINS_SPARE)/rce_bank/views \
  spare-top:rce_top:$(PINS_SPARE)/rce_top:$(PINS_SPARE)/rce_bank/views \
  metal-top:rce_top:$(PINS_METAL)/rce_top:$(PINS_SPARE)/rce_bank/views \
  grade-bank:rce_bank:$(PINS_GRADE)/rce_bank:$(PINS_GRADE)/rce_bank/views \
  grade-top:rce_top:$(PINS_GRADE)/rce_top:$(PINS_GRADE)/rce_bank/views \
  eco3-release-top:rce_top:$(PINS_ECO3)/release/rce_top:$(PINS_ECO3)/release/rce_bank/views \
  eco3-grade-top:rce_top:$(PINS_ECO3)/grade/rce_top:$(PINS_ECO3)/grade/rce_bank/views \
  eco3-spare-top:rce_top:$(PINS_ECO3)/spare/rce_top:$(PINS_ECO3)/spare/rce_bank/views
pins-compare:
	mkdir -p $(PINS_OUT)
	$(foreach product,$(pins_products),$(call pins_compare,$(subst :, ,$(product)))$(newline))
define pins_compare
signoff run signoff/pins/$(word 2,$(1)).toml -D layout=$(word 3,$(1))/final.def \
  $(if $(filter rce_top,$(word 2,$(1))),-D bank_views=$(word 4,$(1))) \
  --only frozen --out $(PINS_OUT)/$(word 1,$(1)) > $(PINS_OUT)/$(word 1,$(1)).log 2>&1; \
  grep -qE '^SIGNOFF (PARTIAL|FAIL) ' $(PINS_OUT)/$(word 1,$(1)).log
$(call pin_table,$(word 3,$(1))/final.odb,$(PINS_OUT)/$(word 1,$(1)).txt,$(word 1,$(1)))
python3 scripts/pin_moves.py $(word 1,$(1)) $(PINS_OUT)/$(word 1,$(1))/report.json flow/pins/$(word 2,$(1)).txt \
  $(PINS_OUT)/$(word 1,$(1)).txt
$(if $(PINS_REPORT_ONLY),,grep -q '^PASS  frozen' $(PINS_OUT)/$(word 1,$(1)).log || { echo "$(word 1,$(1)): pins moved"; exit 1; })
endef
define newline


endef
