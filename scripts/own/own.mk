OWN_WORK := $(BUILD)/own_checks
SIGNOFF_PARASITICS_DIR ?= build/signoff/$(TOP)/parasitics
OWN := PYTHONDONTWRITEBYTECODE=1 python3 scripts/own

.PHONY: own-checks own-scan-shift own-scan-chains own-scan-enable own-x-after-reset own-vt-share own-utilization \
        own-clock-arrival own-host-bus own-clock-slew own-clock-slew-target own-hold-buffers own-views-pins own-views-timing

own-checks: own-scan-chains own-scan-shift own-scan-enable own-host-bus own-vt-share own-utilization own-x-after-reset \
            own-clock-arrival own-clock-slew own-clock-slew-target own-hold-buffers own-views-pins own-views-timing

# scan
own-scan-shift:
	$(OWN)/scan_shift.py $(OWN_WORK)/scan_shift $(BUILD)/final.v -- $(SIMULATE)

own-scan-chains:
	$(OWN)/scan_chains.py $(BUILD)/final.v --stitch $(BUILD)/scan_chains.txt

own-scan-enable:
	$(OWN)/scan_enable.py $(OWN_WORK)/scan_enable --layout $(BUILD)/final.def --netlist $(BUILD)/final.v \
	  --signoff-parasitics $(SIGNOFF_PARASITICS_DIR)

# netlist and layout
own-host-bus:
	$(OWN)/host_bus.py $(BUILD)/final.v

own-vt-share:
	$(OWN)/vt_share.py $(BUILD)/final.v

own-utilization:
	$(OWN)/utilization.py $(BUILD)/final.def

own-hold-buffers:
	$(OWN)/hold_buffers.py $(BUILD)/final.v

# four-state reset
own-x-after-reset:
	$(OWN)/x_after_reset.py $(OWN_WORK)/x_after_reset $(BUILD)/synth.v --rtl $(RTL) -- $(SIMULATE)

# clocks on the final layout
own-clock-arrival:
	$(OWN)/timing_checks.py arrival $(OWN_WORK)/timing --layout $(BUILD)/final.def --netlist $(BUILD)/final.v \
	  --signoff-parasitics $(SIGNOFF_PARASITICS_DIR)

own-clock-slew:
	$(OWN)/timing_checks.py slew $(OWN_WORK)/timing --layout $(BUILD)/final.def --netlist $(BUILD)/final.v \
	  --signoff-parasitics $(SIGNOFF_PARASITICS_DIR)

# the slew target for the next layout, from the logs of the check above
own-clock-slew-target: own-clock-slew
	$(OWN)/clock_slew_target.py $(OWN_WORK)/timing --layout $(BUILD)/final.def

# hand-off views against the final layout
own-views-pins:
	$(OWN)/views_pins.py --lef $(VIEWS)/$(TOP).lef --def $(BUILD)/final.def --netlist $(VIEWS)/$(TOP).v \
	  --pins $(VIEWS)/$(TOP)_pins.txt

own-views-timing:
	$(OWN)/views_timing.py $(OWN_WORK)/views --views $(VIEWS)
