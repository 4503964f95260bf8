# the flow's extraction against sign-off's on one routed layout, each
# corner in a session of its own (make -j2 runs both at once)
LAYOUT ?= $(BUILD)
PARASITICS ?= $(SIGNOFF_PARASITICS_1100_DIR)
OUT ?= $(BUILD)/reports/extraction_compare
COMPARE_REPORTS ?= $(PARASITICS)/..

.PHONY: extraction-compare extraction-compare-SS extraction-compare-FF

extraction-compare-SS extraction-compare-FF: extraction-compare-%:
	@mkdir -p $(OUT)
	rm -f $(OUT)/slacks_$*.tsv $(if $(filter SS,$*),$(OUT)/own.spef)
	COMPARE_CORNER=$* COMPARE_LAYOUT=$(LAYOUT) COMPARE_PARASITICS=$(PARASITICS) COMPARE_OUT=$(OUT) \
	  timeout 3600 $(PLACE_AND_ROUTE) scripts/extraction_compare.tcl > $(OUT)/timer_$*.log 2>&1 \
	  || { grep "^extraction compare" $(OUT)/timer_$*.log || tail -20 $(OUT)/timer_$*.log; exit 1; }
	@grep "^extraction compare $*: pass" $(OUT)/timer_$*.log

extraction-compare: extraction-compare-SS extraction-compare-FF
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/extraction_compare.py $(OUT) --def $(LAYOUT)/final.def \
	  --parasitics $(PARASITICS) --signoff-reports $(COMPARE_REPORTS)
