# sign-off of a metal-only change
METAL_VIEWS := $(METAL_BUILD)/views
METAL_DESIGN := designs/$(TOP)_metal.json
METAL_RELEASE_PATCHES := eco/flagged_rtl.patch eco/flagged_tb.patch

.PHONY: metal-design metal-design-check metal-views metal-own-checks ci-metal

# sign-off takes at most twelve runs of a bench, so the FLAGGED test follows
# the 2+3 copy in its run, as the halt cause test follows the error test
METAL_BENCH_THEN := +test=k2 flagged

METAL_DESIGN_WRITE = $(PYTHON_EXE) scripts/metal_design.py design.json $(METAL_SOURCE) $(METAL_DESIGN) --then $(METAL_BENCH_THEN)

metal-design:
	$(METAL_DESIGN_WRITE)

metal-design-check:
	$(METAL_DESIGN_WRITE) --check

# the two grades of a configuration run one after the other, since each
# takes most of the machine's memory. SIGNOFF_JOBS=2 runs them side by side,
# and make's output sync then holds each run's lines until it ends
SIGNOFF_JOBS ?= 1
signoff_pair = $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-run-,$(1))

signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

# hand-off views of the changed layout. They follow the layout's content
# and never start the change, which would run again with whatever
# METAL_PATCHES the command line gives
metal-views: $(METAL_VIEWS)/$(TOP).gds $(METAL_VIEWS)/$(TOP).lef $(METAL_VIEWS)/$(TOP)_ss.lib $(METAL_VIEWS)/$(TOP)_ff.lib \
  $(METAL_VIEWS)/$(TOP).v $(METAL_VIEWS)/$(TOP)_ss.spef $(METAL_VIEWS)/$(TOP)_ff.spef \
  $(SDC_VIEWS:%=$(METAL_VIEWS)/$(TOP)_%.sdc) $(SDC_GRADE_VIEWS:%=$(METAL_VIEWS)/$(TOP)_%.sdc) $(METAL_VIEWS)/$(TOP)_pins.txt

$(METAL_BUILD)/views_gds.sum: STAGE_INPUTS = $(METAL_BUILD)/final.gds
$(METAL_VIEWS)/$(TOP).gds: $(METAL_BUILD)/views_gds.sum
	@mkdir -p $(METAL_VIEWS)
	cp --remove-destination $(METAL_BUILD)/final.gds $@

$(METAL_BUILD)/views_%.sum: STAGE_INPUTS = $(METAL_BUILD)/final.def flow/settings.tcl constraints/func.sdc flow/views.tcl $(VIEWS_HOOK) \
  $(ROUTE_HOOK)
$(METAL_VIEWS)/$(TOP)_ss.lib $(METAL_VIEWS)/$(TOP)_ff.lib: $(METAL_VIEWS)/$(TOP)_%.lib: $(METAL_BUILD)/views_%.sum
	@mkdir -p $(METAL_LOGS)
	LAYOUT_BUILD=$(METAL_BUILD) VIEW_CORNER=$* VIEWS_HOOK=$(VIEWS_HOOK) $(PLACE_AND_ROUTE) flow/views.tcl \
	  > $(METAL_LOGS)/views_$*.log 2>&1 || { tail -40 $(METAL_LOGS)/views_$*.log; exit 1; }
$(METAL_VIEWS)/$(TOP)_%.spef: $(METAL_VIEWS)/$(TOP)_%.lib ;
$(METAL_VIEWS)/$(TOP).lef $(METAL_VIEWS)/$(TOP).v: $(METAL_VIEWS)/$(TOP)_ss.lib ;

$(METAL_BUILD)/views_sdc_%.period: FORCE
	@test -n "$(SDC_VIEW_PERIOD_$*)" || { echo "no core period for the $* views"; exit 1; }
	@mkdir -p $(@D)
	@echo "CLK_PERIOD_PS=$(SDC_VIEW_PERIOD_$*)" | cmp -s - $@ || echo "CLK_PERIOD_PS=$(SDC_VIEW_PERIOD_$*)" > $@

METAL_SDC_INPUTS := $(METAL_BUILD)/final.def flow/settings.tcl flow/views_sdc.tcl
$(METAL_BUILD)/views_sdc_func_ss.sum: STAGE_INPUTS = $(METAL_SDC_INPUTS) constraints/func.sdc $(METAL_BUILD)/views_sdc_func.period \
  $(METAL_VIEWS)/$(TOP)_ss.spef
$(METAL_BUILD)/views_sdc_func_ff.sum: STAGE_INPUTS = $(METAL_SDC_INPUTS) constraints/func.sdc $(METAL_BUILD)/views_sdc_func.period \
  $(METAL_VIEWS)/$(TOP)_ff.spef
$(METAL_BUILD)/views_sdc_1100_func_ss.sum: STAGE_INPUTS = $(METAL_SDC_INPUTS) constraints/func.sdc $(METAL_BUILD)/views_sdc_1100_func.period \
  $(METAL_VIEWS)/$(TOP)_ss.spef
$(METAL_BUILD)/views_sdc_1100_func_ff.sum: STAGE_INPUTS = $(METAL_SDC_INPUTS) constraints/func.sdc $(METAL_BUILD)/views_sdc_1100_func.period \
  $(METAL_VIEWS)/$(TOP)_ff.spef
$(METAL_BUILD)/views_sdc_shift_ss.sum: STAGE_INPUTS = $(METAL_SDC_INPUTS) constraints/shift.sdc $(METAL_VIEWS)/$(TOP)_ss.spef
$(METAL_BUILD)/views_sdc_shift_ff.sum: STAGE_INPUTS = $(METAL_SDC_INPUTS) constraints/shift.sdc $(METAL_VIEWS)/$(TOP)_ff.spef
$(METAL_BUILD)/views_sdc_func_ss.sum $(METAL_BUILD)/views_sdc_1100_func_ss.sum $(METAL_BUILD)/views_sdc_shift_ss.sum: $(METAL_VIEWS)/$(TOP)_ss.spef
$(METAL_BUILD)/views_sdc_func_ff.sum $(METAL_BUILD)/views_sdc_1100_func_ff.sum $(METAL_BUILD)/views_sdc_shift_ff.sum: $(METAL_VIEWS)/$(TOP)_ff.spef
$(METAL_BUILD)/views_sdc_func_ss.sum $(METAL_BUILD)/views_sdc_func_ff.sum: $(METAL_BUILD)/views_sdc_func.period
$(METAL_BUILD)/views_sdc_1100_func_ss.sum $(METAL_BUILD)/views_sdc_1100_func_ff.sum: $(METAL_BUILD)/views_sdc_1100_func.period
$(METAL_VIEWS)/$(TOP)_%.sdc: $(METAL_BUILD)/views_sdc_%.sum
	@mkdir -p $(METAL_LOGS)
	LAYOUT_BUILD=$(METAL_BUILD) $(if $(call view_period,$*),CLK_PERIOD_PS=$(call view_period,$*)) VIEW_NAME=$(TOP)_$* \
	  VIEW_MODE=$(lastword $(filter func shift,$(subst _, ,$*))) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(PLACE_AND_ROUTE) flow/views_sdc.tcl > $(METAL_LOGS)/views_sdc_$*.log 2>&1 || { tail -40 $(METAL_LOGS)/views_sdc_$*.log; exit 1; }
	@grep "^mean arrival" $(METAL_LOGS)/views_sdc_$*.log

$(METAL_BUILD)/views_pins.sum: STAGE_INPUTS = $(METAL_BUILD)/final.def flow/pin_order.py
$(METAL_VIEWS)/$(TOP)_pins.txt: $(METAL_BUILD)/views_pins.sum
	@mkdir -p $(METAL_VIEWS)
	$(PYTHON_EXE) flow/pin_order.py $(METAL_BUILD)/final.def $@

# own checks of the changed layout, against the patched RTL, the metal
# configurations and their sign-off parasitics. The change keeps every cell
# and chain of the base, so the base's spare list and chains hold for it
$(METAL_BUILD)/spares.txt $(METAL_BUILD)/scan_chains.txt: $(METAL_BUILD)/%: $(BUILD)/%
	cp $< $@

metal-own-checks: $(METAL_BUILD)/spares.txt $(METAL_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory own-checks BUILD=$(METAL_BUILD) VIEWS=$(METAL_VIEWS) RTL="$(METAL_RTL)" \
	  SIGNOFF_CONFIG=signoff/$(TOP)_metal.toml SIGNOFF_CONFIG_1100=signoff/$(TOP)_metal_1100.toml \
	  SIGNOFF_PARASITICS_DIR=build/signoff/$(TOP)_metal/parasitics \
	  SIGNOFF_PARASITICS_1100_DIR=build/signoff/$(TOP)_metal_1100/parasitics SPARE_USED=$(METAL_BUILD)/used_spares.txt

# lock, design and bench of the release's patched copy, for CI, which needs
# no layout. The recipe calls no make of its own, so make -n ci runs nothing
ci-metal: METAL_PATCHES = $(METAL_RELEASE_PATCHES)
ci-metal: $(METAL_SOURCE)/patched
	status=0; \
	$(METAL_DESIGN_WRITE) --check || status=1; \
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench --out $(BUILD)/signoff/ci_metal || status=1; \
	signoff run signoff/$(TOP)_metal_1100.toml --only lock --out $(BUILD)/signoff/ci_metal_1100 || status=1; \
	exit $$status

# with BUILD at the change's folder, as in its own checks, only the own
# checks may run. That folder has no 10_eco.odb and the like, and the
# rules of the base flow would build the whole flow again in it. Every
# stage goes through a content sum on FORCE, which then fails even under
# make -n, should an own check ever reach a stage
ifeq ($(or $(realpath $(BUILD)),$(abspath $(BUILD))),$(or $(realpath $(METAL_BUILD)),$(abspath $(METAL_BUILD))))
ifneq ($(filter-out own-%,$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))),)
$(error BUILD=$(BUILD) is the metal-only change's folder, where only own checks run, not $(filter-out own-%,$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))))
endif
FORCE:
	+@echo "no stage of the flow runs with BUILD=$(BUILD), the metal-only change's folder" >&2; exit 1
endif
