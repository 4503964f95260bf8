TOP := riobamba_ece
BUILD := build/$(TOP)
LOGS := $(BUILD)/logs

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR ?= /tmp

.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/own/own.mk
include formal/formal.mk
include scripts/hold_report.mk
include scripts/clock_pin_skew.mk
include scripts/extraction_compare.mk

RTL := $(shell scripts/design_field files)
FLOW_COMMON := flow/settings.tcl flow/kit.tcl flow/checks.tcl constraints/func.sdc

.PHONY: all synth floorplan place picture equiv check early sim sim-verilator sim-simulator sim-lanes16 rate-by-length model ci ci-rtl signoff pin-outline \
        cts route final views gds lef lib spef netlist sdc clean FORCE

all: place

# stages are redone when the content of their inputs changes
$(BUILD)/%.sum: FORCE
	@scripts/content_sum $@ $(STAGE_INPUTS)

define run_stage
	@mkdir -p $(LOGS)
	$(PLACE_AND_ROUTE) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
endef

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.sum: STAGE_INPUTS = $(RTL) constraints/func.sdc tools/synth.tcl
$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(LOGS)
	$(SYNTHESIZE) $(BUILD) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	@grep -E "$(SYNTHESIS_SUMMARY)" $(LOGS)/synth.log

# floorplan, power grid and scan flops
floorplan: $(BUILD)/03_scan.odb
$(BUILD)/01_floorplan.sum: STAGE_INPUTS = $(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl
$(BUILD)/01_floorplan.sum: $(BUILD)/synth.v
$(BUILD)/01_floorplan.odb: $(BUILD)/01_floorplan.sum
	$(call run_stage,floorplan)

$(BUILD)/02_grid.sum: STAGE_INPUTS = $(BUILD)/01_floorplan.odb flow/settings.tcl flow/grid.tcl
$(BUILD)/02_grid.sum: $(BUILD)/01_floorplan.odb
$(BUILD)/02_grid.odb: $(BUILD)/02_grid.sum
	$(call run_stage,grid)

$(BUILD)/03_scan.sum: STAGE_INPUTS = $(BUILD)/02_grid.odb flow/settings.tcl flow/scan_swap.tcl
$(BUILD)/03_scan.sum: $(BUILD)/02_grid.odb
$(BUILD)/03_scan.odb: $(BUILD)/03_scan.sum
	$(call run_stage,scan_swap)

# spare cells
$(BUILD)/03_spares.sum: STAGE_INPUTS = $(BUILD)/03_scan.odb flow/settings.tcl flow/spares.tcl flow/spare_list.tcl
$(BUILD)/03_spares.sum: $(BUILD)/03_scan.odb
$(BUILD)/03_spares.odb: $(BUILD)/03_spares.sum
	$(call run_stage,spares)
	@tail -1 $(LOGS)/spares.log

# placement, scan chains and repair
place: $(BUILD)/06_place.odb
$(BUILD)/04_global.sum: STAGE_INPUTS = $(BUILD)/03_spares.odb $(FLOW_COMMON) flow/global_place.tcl
$(BUILD)/04_global.sum: $(BUILD)/03_spares.odb
$(BUILD)/04_global.odb: $(BUILD)/04_global.sum
	$(call run_stage,global_place)

$(BUILD)/05_stitch.sum: STAGE_INPUTS = $(BUILD)/04_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/scan_chains.tcl flow/spare_list.tcl
$(BUILD)/05_stitch.sum: $(BUILD)/04_global.odb
$(BUILD)/05_stitch.odb: $(BUILD)/05_stitch.sum
	$(call run_stage,scan_stitch)

$(BUILD)/06_place.sum: STAGE_INPUTS = $(BUILD)/05_stitch.odb $(FLOW_COMMON) flow/place.tcl
$(BUILD)/06_place.sum: $(BUILD)/05_stitch.odb
$(BUILD)/06_place.odb: $(BUILD)/06_place.sum
	$(call run_stage,place)
	@cat $(BUILD)/reports/place_slack.txt

picture: $(BUILD)/06_place.png
$(BUILD)/06_place.png: $(BUILD)/06_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	convert $(BUILD)/06_place_full.png -resize 1400x $@

# checks of the placed design
equiv: $(BUILD)/06_place.odb
	$(PROVE_EQUAL) $(BUILD)/06_place.v $(BUILD)/equivalence $(RTL)

check: $(BUILD)/06_place.odb
	openroad -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { tail -30 $(LOGS)/check_floorplan.log; exit 1; }
	@tail -3 $(LOGS)/check_floorplan.log

# both speed grades, the second run even when the first fails
early: $(BUILD)/06_place.odb
	status=0; \
	signoff run signoff/$(TOP).toml --early $(BUILD)/06_place.def --out $(BUILD)/signoff/early || status=1; \
	signoff run signoff/$(TOP)_1100.toml --early $(BUILD)/06_place.def --out $(BUILD)/signoff/early_1100 || status=1; \
	exit $$status

# simulation
sim: sim-verilator sim-simulator

sim-verilator:
	scripts/run_bench verilator $(BUILD)/bench

sim-simulator:
	scripts/run_bench $(BUILD)/bench $(SIMULATE)

# every run with 16 lanes, where the rate floors halve
sim-lanes16:
	BENCH_LANES=16 scripts/run_bench verilator $(BUILD)/bench_lanes16

# aligned and 2+3 rates against the length of the run, from a scratch copy of the bench
rate-by-length:
	@mkdir -p $(BUILD)
	SEEDS="1 2 3 4 5 6 7 8" scripts/rate_by_length verilator $(BUILD)/rate_by_length > $(BUILD)/rate_by_length.txt
	BENCH_LANES=16 ROWS="64 256 512" scripts/rate_by_length verilator $(BUILD)/rate_by_length_lanes16 > $(BUILD)/rate_by_length_lanes16.txt
	ROWS="64 512" scripts/rate_by_length $(BUILD)/rate_by_length_simulator $(SIMULATE) > $(BUILD)/rate_by_length_simulator.txt

model:
	sh murphi/run.sh

# continuous integration
# the checks of the RTL and of the release's patched copy run beside the
# flow to placement
ci:
	$(MAKE) -j2 ci-rtl place formal ci-metal
	$(MAKE) -j2 equiv early
	$(MAKE) check

# the RTL checks do not depend on the grade, and the lock is held for both
ci-rtl:
	status=0; \
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci || status=1; \
	signoff run signoff/$(TOP)_1100.toml --only lock --out $(BUILD)/signoff/ci_1100 || status=1; \
	exit $$status

# whole sign-off: the base layout to GDS and views and the sign-off command
# at each speed grade, then the metal-only change of the release, its views
# and its sign-off at each grade, the own checks and the clock pin skew of
# the changed layout, which read its extracted parasitics, and the ECO
# stage's null update on the base;
# every step runs when one before it fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and SIGNOFF_JOBS=2 runs the two grades side by side
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) final gds views check || status=1; \
	$(call signoff_pair,$(TOP) $(TOP)_1100) || status=1; \
	$(MAKE) metal-change $(BUILD)/base.odb METAL_PATCHES="$(METAL_RELEASE_PATCHES)" \
	  || { status=1; echo "signoff: the metal-only change failed, and the steps after it read what an earlier change left"; }; \
	$(MAKE) metal-views metal-picture || status=1; \
	$(call signoff_pair,$(TOP)_metal $(TOP)_metal_1100) || status=1; \
	$(MAKE) metal-own-checks || status=1; \
	$(MAKE) clock-pin-skew SKEW_BUILD=$(METAL_BUILD) SKEW_REPORT=$(METAL_BUILD)/reports/clock_pin_skew \
	  SIGNOFF_PARASITICS_DIR=build/signoff/$(TOP)_metal/parasitics || status=1; \
	$(MAKE) eco-null || status=1; \
	exit $$status

# start file of the frozen table: outline, macros and pins of release 1.4's
# routed layout, from the DEF of its record run (commit c636964), given as
# PIN_OUTLINE_LAYOUT=.../riobamba_ece_eco/final.def
PIN_OUTLINE_LAYOUT ?=
pin-outline:
	@test -n "$(PIN_OUTLINE_LAYOUT)" || { echo "pin-outline: give PIN_OUTLINE_LAYOUT"; exit 1; }
	$(PYTHON_EXE) scripts/pin_outline_def.py $(PIN_OUTLINE_LAYOUT) signoff/release_1_4_pins.def \
	  --source "the routed database of release 1.4 (commit c636964, DEF of its record run)" \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# later stages
include flow/backend.mk
include flow/eco.mk
include flow/metal.mk
include flow/metal_signoff.mk

clean:
	rm -rf $(BUILD)
