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
