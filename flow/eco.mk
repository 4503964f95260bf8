# functional ECO on the routed base layout: the patched RTL and bench are
# copies under the ECO's build folder, and the base folder stays as it is.
# ECO_PATCHES names the patches, and signoff/$(TOP)_eco.toml and
# signoff/$(TOP)_eco_1100.toml judge the result at the two speed grades
ECO_BUILD := build/$(TOP)_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES ?=
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_LOGS := $(ECO_BUILD)/logs
ECO_VIEWS := $(ECO_BUILD)/views
ECO_COPIED := $(RTL) $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.v model/*.sv)

.PHONY: eco-source eco-synth eco-netlist eco-layout eco-gds eco-views eco-own-checks eco-paths eco-picture eco-null

$(ECO_BUILD)/%.sum: FORCE
	@scripts/content_sum $@ $(STAGE_INPUTS)

# patched copy of the RTL, bench and model
eco-source: $(ECO_SOURCE)/patched
$(ECO_BUILD)/source.sum: STAGE_INPUTS = $(ECO_PATCHES) $(ECO_COPIED)
$(ECO_SOURCE)/patched: $(ECO_BUILD)/source.sum
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch given in ECO_PATCHES"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --quiet < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL by the base's script
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.sum: STAGE_INPUTS = $(ECO_RTL) constraints/func.sdc tools/synth.tcl
$(ECO_BUILD)/synth.sum: $(ECO_SOURCE)/patched
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	@mkdir -p $(ECO_LOGS)
	$(SYNTHESIZE) $(ECO_BUILD) $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 || { tail -40 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -E "$(SYNTHESIS_SUMMARY)" $(ECO_LOGS)/synth.log

# the new netlist with the base's scan flops and chains, new flops inserted
eco-netlist: $(ECO_BUILD)/eco_target.v
$(ECO_BUILD)/eco_netlist.sum: STAGE_INPUTS = $(ECO_BUILD)/synth.v $(BUILD)/final.def $(BUILD)/scan_chains.txt $(BUILD)/gate_copies.txt $(BUILD)/spares.txt \
  flow/settings.tcl flow/kit.tcl flow/scan_chains.tcl flow/eco_netlist.tcl
$(ECO_BUILD)/eco_netlist.sum: $(ECO_BUILD)/synth.v $(BUILD)/final.def
$(ECO_BUILD)/eco_target.v: $(ECO_BUILD)/eco_netlist.sum
	@mkdir -p $(ECO_LOGS)
	ECO_BUILD=$(ECO_BUILD) $(PLACE_AND_ROUTE) flow/eco_netlist.tcl > $(ECO_LOGS)/eco_netlist.log 2>&1 || { tail -40 $(ECO_LOGS)/eco_netlist.log; exit 1; }
	@grep "^eco netlist" $(ECO_LOGS)/eco_netlist.log

# the change on the routed base database
eco-layout: $(ECO_BUILD)/final.def
$(ECO_BUILD)/eco_apply.sum: STAGE_INPUTS = $(ECO_BUILD)/eco_target.v $(BUILD)/final.odb $(BACKEND_COMMON) flow/eco_apply.tcl $(ECO_HOOK) \
  $(ROUTE_HOOK)
$(ECO_BUILD)/eco_apply.sum: $(ECO_BUILD)/eco_target.v $(BUILD)/final.def
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco_apply.sum
	@mkdir -p $(ECO_LOGS)
	ECO_BUILD=$(ECO_BUILD) ECO_HOOK=$(ECO_HOOK) $(PLACE_AND_ROUTE) flow/eco_apply.tcl > $(ECO_LOGS)/eco_apply.log 2>&1 || { tail -40 $(ECO_LOGS)/eco_apply.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco_apply.txt

eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds_merge.py
	$(call gds_merge,$<,$@,$(ECO_LOGS)/gds.log)

# hand-off views of the changed layout, by the base's scripts
eco-views: $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP)_ss.lib $(ECO_VIEWS)/$(TOP)_ff.lib \
  $(SDC_VIEWS:%=$(ECO_VIEWS)/$(TOP)_%.sdc) $(SDC_GRADE_VIEWS:%=$(ECO_VIEWS)/$(TOP)_%.sdc) $(ECO_VIEWS)/$(TOP)_pins.txt

$(ECO_BUILD)/views_%.sum: STAGE_INPUTS = $(ECO_BUILD)/final.def flow/settings.tcl constraints/func.sdc flow/views.tcl $(VIEWS_HOOK) $(ROUTE_HOOK)
$(ECO_BUILD)/views_ss.sum $(ECO_BUILD)/views_ff.sum: $(ECO_BUILD)/final.def
$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_BUILD)/views_%.sum
	@mkdir -p $(ECO_LOGS)
	LAYOUT_BUILD=$(ECO_BUILD) VIEW_CORNER=$* VIEWS_HOOK=$(VIEWS_HOOK) $(PLACE_AND_ROUTE) flow/views.tcl \
	  > $(ECO_LOGS)/views_$*.log 2>&1 || { tail -40 $(ECO_LOGS)/views_$*.log; exit 1; }
$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_VIEWS)/$(TOP)_%.lib ;
$(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v: $(ECO_VIEWS)/$(TOP)_ss.lib ;

# the functional views of both speed grades, at the base's periods
$(ECO_BUILD)/views_sdc_%.period: FORCE
	@test -n "$(SDC_VIEW_PERIOD_$*)" || { echo "no core period for the $* views"; exit 1; }
	@mkdir -p $(@D)
	@echo "CLK_PERIOD_PS=$(SDC_VIEW_PERIOD_$*)" | cmp -s - $@ || echo "CLK_PERIOD_PS=$(SDC_VIEW_PERIOD_$*)" > $@

ECO_SDC_INPUTS := $(ECO_BUILD)/final.def flow/settings.tcl flow/views_sdc.tcl
$(ECO_BUILD)/views_sdc_func_ss.sum: STAGE_INPUTS = $(ECO_SDC_INPUTS) constraints/func.sdc $(ECO_BUILD)/views_sdc_func.period $(ECO_VIEWS)/$(TOP)_ss.spef
$(ECO_BUILD)/views_sdc_func_ff.sum: STAGE_INPUTS = $(ECO_SDC_INPUTS) constraints/func.sdc $(ECO_BUILD)/views_sdc_func.period $(ECO_VIEWS)/$(TOP)_ff.spef
$(ECO_BUILD)/views_sdc_1100_func_ss.sum: STAGE_INPUTS = $(ECO_SDC_INPUTS) constraints/func.sdc $(ECO_BUILD)/views_sdc_1100_func.period \
  $(ECO_VIEWS)/$(TOP)_ss.spef
$(ECO_BUILD)/views_sdc_1100_func_ff.sum: STAGE_INPUTS = $(ECO_SDC_INPUTS) constraints/func.sdc $(ECO_BUILD)/views_sdc_1100_func.period \
  $(ECO_VIEWS)/$(TOP)_ff.spef
$(ECO_BUILD)/views_sdc_shift_ss.sum: STAGE_INPUTS = $(ECO_SDC_INPUTS) constraints/shift.sdc $(ECO_VIEWS)/$(TOP)_ss.spef
$(ECO_BUILD)/views_sdc_shift_ff.sum: STAGE_INPUTS = $(ECO_SDC_INPUTS) constraints/shift.sdc $(ECO_VIEWS)/$(TOP)_ff.spef
$(ECO_BUILD)/views_sdc_func_ss.sum $(ECO_BUILD)/views_sdc_1100_func_ss.sum $(ECO_BUILD)/views_sdc_shift_ss.sum: \
  $(ECO_BUILD)/final.def $(ECO_VIEWS)/$(TOP)_ss.spef
$(ECO_BUILD)/views_sdc_func_ff.sum $(ECO_BUILD)/views_sdc_1100_func_ff.sum $(ECO_BUILD)/views_sdc_shift_ff.sum: \
  $(ECO_BUILD)/final.def $(ECO_VIEWS)/$(TOP)_ff.spef
$(ECO_BUILD)/views_sdc_func_ss.sum $(ECO_BUILD)/views_sdc_func_ff.sum: $(ECO_BUILD)/views_sdc_func.period
$(ECO_BUILD)/views_sdc_1100_func_ss.sum $(ECO_BUILD)/views_sdc_1100_func_ff.sum: $(ECO_BUILD)/views_sdc_1100_func.period
$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_BUILD)/views_sdc_%.sum
	@mkdir -p $(ECO_LOGS)
	LAYOUT_BUILD=$(ECO_BUILD) $(if $(call view_period,$*),CLK_PERIOD_PS=$(call view_period,$*)) VIEW_NAME=$(TOP)_$* \
	  VIEW_MODE=$(lastword $(filter func shift,$(subst _, ,$*))) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(PLACE_AND_ROUTE) flow/views_sdc.tcl > $(ECO_LOGS)/views_sdc_$*.log 2>&1 || { tail -40 $(ECO_LOGS)/views_sdc_$*.log; exit 1; }
	@grep "^mean arrival" $(ECO_LOGS)/views_sdc_$*.log

$(ECO_VIEWS)/$(TOP)_pins.txt: $(ECO_BUILD)/final.def flow/pin_order.py
	@mkdir -p $(ECO_VIEWS)
	$(PYTHON_EXE) flow/pin_order.py $< $@

# own checks of the changed layout, against the patched RTL and the ECO's
# sign-off parasitics of each speed grade
eco-own-checks:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) RTL="$(ECO_RTL)" \
	  SIGNOFF_PARASITICS_DIR=build/signoff/$(TOP)_eco/parasitics \
	  SIGNOFF_PARASITICS_1100_DIR=build/signoff/$(TOP)_eco_1100/parasitics

# slack at the touched registers before and after the ECO, on each
# layout's sign-off extraction, for the ECO's record
eco-paths:
	@mkdir -p $(ECO_BUILD)/reports
	for layout in base eco; do \
	  if [ $$layout = base ]; then folder=$(BUILD); name=$(TOP); else folder=$(ECO_BUILD); name=$(TOP)_eco; fi; \
	  for mode in func shift; do for corner in ss ff; do \
	    LAYOUT=$$folder/final.odb PARASITICS=build/signoff/$$name/parasitics MODE=$$mode CORNER=$$corner \
	      OUT=$(ECO_BUILD)/reports/eco_paths_$${layout}_$${mode}_$${corner}.txt \
	      $(PLACE_AND_ROUTE) scripts/eco_paths.tcl > $(ECO_LOGS)/eco_paths_$${layout}_$${mode}_$${corner}.log 2>&1 || exit 1; \
	  done; done; \
	done
	@echo "eco paths: $(ECO_BUILD)/reports/eco_paths_*.txt"

# routed layout picture of the changed layout for the README
eco-picture: $(ECO_BUILD)/final.png
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/picture_final.tcl
	LAYOUT_BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_final.tcl > $(ECO_LOGS)/picture_final.log 2>&1 || { tail -20 $(ECO_LOGS)/picture_final.log; exit 1; }
	convert $(ECO_BUILD)/final_full.png -resize 900x $@

# the netlist update taken to the base's own netlist changes nothing
ECO_NULL := build/$(TOP)_eco_null
eco-null: $(BUILD)/final.def
	@mkdir -p $(ECO_NULL)/logs
	cp $(BUILD)/synth.v $(ECO_NULL)/synth.v
	ECO_BUILD=$(ECO_NULL) $(PLACE_AND_ROUTE) flow/eco_netlist.tcl > $(ECO_NULL)/logs/eco_netlist.log 2>&1 || { tail -20 $(ECO_NULL)/logs/eco_netlist.log; exit 1; }
	ECO_BUILD=$(ECO_NULL) ECO_HOOK=$(ECO_HOOK) $(PLACE_AND_ROUTE) scripts/eco_null.tcl > $(ECO_NULL)/logs/eco_null.log 2>&1 || { tail -20 $(ECO_NULL)/logs/eco_null.log; exit 1; }
	@grep "^eco null update" $(ECO_NULL)/logs/eco_null.log
