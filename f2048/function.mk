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
