# hold buffers and clock tree slew of a routed layout on its sign-off extraction
HOLD_LAYOUT ?= $(BUILD)/final.odb
HOLD_PARASITICS ?= build/signoff/$(TOP)/parasitics
HOLD_REPORT ?= $(BUILD)/reports/hold_report

.PHONY: hold-report

hold-report:
	@mkdir -p $(HOLD_REPORT)
	rm -f $(HOLD_REPORT)/*.tsv $(HOLD_REPORT)/*.txt
	HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_REPORT=$(HOLD_REPORT) \
	  $(PLACE_AND_ROUTE) scripts/hold_report.tcl > $(HOLD_REPORT)/timer.log 2>&1 \
	  || { grep "^hold report" $(HOLD_REPORT)/timer.log || tail -20 $(HOLD_REPORT)/timer.log; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/hold_report.py $(HOLD_REPORT)
