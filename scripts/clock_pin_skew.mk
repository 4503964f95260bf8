# skew that the chip may add between the two clock pins in shift, on a
# routed layout with its sign-off extraction, FF and SS in a session each
SKEW_BUILD ?= $(BUILD)
SKEW_SDC ?= constraints/shift.sdc
SKEW_REPORT ?= $(BUILD)/reports/clock_pin_skew

.PHONY: clock-pin-skew

clock-pin-skew:
	@mkdir -p $(SKEW_REPORT)
	@status=0; \
	for corner in FF SS; do \
	  SKEW_CORNER=$$corner SKEW_BUILD=$(SKEW_BUILD) SKEW_PARASITICS=$(SIGNOFF_PARASITICS_DIR) SKEW_SDC=$(SKEW_SDC) \
	    timeout 1800 openroad -no_splash -exit scripts/clock_pin_skew.tcl > $(SKEW_REPORT)/$$corner.log 2>&1 || status=1; \
	  grep "^clock pin skew $$corner" $(SKEW_REPORT)/$$corner.log || tail -20 $(SKEW_REPORT)/$$corner.log; \
	  grep -q "^clock pin skew $$corner: pass" $(SKEW_REPORT)/$$corner.log || status=1; \
	done; \
	echo "clock pin skew:" `test $$status = 0 && echo pass || echo FAIL` "(logs in $(SKEW_REPORT))"; \
	exit $$status
