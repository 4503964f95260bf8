OWN_WORK := $(BUILD)/own_checks
SIGNOFF_PARASITICS_DIR ?= build/signoff/$(TOP)/parasitics
SIGNOFF_PARASITICS_1100_DIR ?= build/signoff/$(TOP)_1100/parasitics
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_CONFIG_1100 ?= signoff/$(TOP)_1100.toml
OWN_PENDING ?= signoff/pending
OWN := PYTHONDONTWRITEBYTECODE=1 python3 scripts/own

# checks whose figures depend on the core period run once for each speed
# grade, named by its frequency in MHz
OWN_CHECKS := own-scan-chains own-scan-shift own-scan-enable own-host-bus own-vt-share own-utilization own-x-after-reset \
              own-clock-slew own-clock-slew-target own-hold-buffers own-views-pins \
              own-clock-arrival-1000 own-clock-arrival-1100 own-views-timing-1000 own-views-timing-1100 own-spares

.PHONY: own-checks own-clock-arrival own-views-timing $(OWN_CHECKS)

# every check runs, each in a make of its own, and the misses that the
# pending list names are reported as open
own-checks:
	$(OWN)/run_checks.py --pending $(OWN_PENDING) --logs $(OWN_WORK)/logs --make "$(MAKE)" $(OWN_CHECKS)

own-clock-arrival: own-clock-arrival-1000 own-clock-arrival-1100
own-views-timing: own-views-timing-1000 own-views-timing-1100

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

# spare cells (Riobamba-ECE plan, section Spare cells)
SPARE_DISTANCE_UM ?= 30
SPARE_PORT_ROW_UM ?= 10.8
SPARE_PORT_ROW_DISTANCE_UM ?= 60
SPARE_COUNT_MIN ?= 800
SPARE_COUNT_MAX ?= 1300

# the used spares of a metal-only change, such as build/riobamba_ece_metal/used_spares.txt
SPARE_USED ?=

own-spares:
	$(OWN)/spares.py $(BUILD)/final.def --netlist $(BUILD)/final.v --spares $(BUILD)/spares.txt \
	  --chains $(BUILD)/scan_chains.txt --distance $(SPARE_DISTANCE_UM) \
	  --port-row $(SPARE_PORT_ROW_UM) --port-row-distance $(SPARE_PORT_ROW_DISTANCE_UM) --count $(SPARE_COUNT_MIN) $(SPARE_COUNT_MAX) \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

# four-state reset
own-x-after-reset:
	$(OWN)/x_after_reset.py $(OWN_WORK)/x_after_reset $(BUILD)/synth.v --rtl $(RTL) -- $(SIMULATE)

# clocks on the final layout
own-clock-arrival-1000:
	$(OWN)/timing_checks.py arrival $(OWN_WORK)/timing_1000 --layout $(BUILD)/final.def --netlist $(BUILD)/final.v \
	  --config $(SIGNOFF_CONFIG) --signoff-parasitics $(SIGNOFF_PARASITICS_DIR)

own-clock-arrival-1100:
	$(OWN)/timing_checks.py arrival $(OWN_WORK)/timing_1100 --layout $(BUILD)/final.def --netlist $(BUILD)/final.v \
	  --config $(SIGNOFF_CONFIG_1100) --signoff-parasitics $(SIGNOFF_PARASITICS_1100_DIR)

own-clock-slew:
	$(OWN)/timing_checks.py slew $(OWN_WORK)/timing --layout $(BUILD)/final.def --netlist $(BUILD)/final.v \
	  --signoff-parasitics $(SIGNOFF_PARASITICS_DIR)

# the slew target for the next layout, from the logs of the check above,
# which must run first
own-clock-slew-target:
	$(OWN)/clock_slew_target.py $(OWN_WORK)/timing --layout $(BUILD)/final.def

# hand-off views against the final layout
own-views-pins:
	$(OWN)/views_pins.py --lef $(VIEWS)/$(TOP).lef --def $(BUILD)/final.def --netlist $(VIEWS)/$(TOP).v \
	  --pins $(VIEWS)/$(TOP)_pins.txt

own-views-timing-1000:
	$(OWN)/views_timing.py $(OWN_WORK)/views_1000 --views $(VIEWS) --config $(SIGNOFF_CONFIG) --func-view $(TOP)_func

own-views-timing-1100:
	$(OWN)/views_timing.py $(OWN_WORK)/views_1100 --views $(VIEWS) --config $(SIGNOFF_CONFIG_1100) \
	  --func-view $(TOP)_1100_func
