VIEWS := $(BUILD)/views
BACKEND_COMMON := flow/settings.tcl constraints/func.sdc constraints/shift.sdc
SIGNOFF_PARASITICS ?=
PYTHON_EXE ?= python3

.PHONY: eco picture-final pins

# clock tree and repair at both corners
cts: $(BUILD)/07_cts.odb
$(BUILD)/07_cts.sum: STAGE_INPUTS = $(BUILD)/06_place.odb $(BACKEND_COMMON) flow/cts.tcl flow/scan_chains.tcl flow/clock_balance.tcl flow/clock_gates.tcl \
  $(CTS_HOOK)
$(BUILD)/07_cts.sum: $(BUILD)/06_place.odb
$(BUILD)/07_cts.odb: $(BUILD)/07_cts.sum
	$(call run_stage,cts)
	@cat $(BUILD)/reports/cts_memories.txt

# global and detailed routing, fill
route: $(BUILD)/09_detail_route.odb
$(BUILD)/08_global_route.sum: STAGE_INPUTS = $(BUILD)/07_cts.odb $(BACKEND_COMMON) flow/global_route.tcl flow/clock_balance.tcl flow/clock_gates.tcl
$(BUILD)/08_global_route.sum: $(BUILD)/07_cts.odb
$(BUILD)/08_global_route.odb: $(BUILD)/08_global_route.sum
	$(call run_stage,global_route)
	@head -1 $(BUILD)/reports/global_route_slack.txt

$(BUILD)/09_detail_route.sum: STAGE_INPUTS = $(BUILD)/08_global_route.odb $(BACKEND_COMMON) flow/detail_route.tcl $(ROUTE_HOOK)
$(BUILD)/09_detail_route.sum: $(BUILD)/08_global_route.odb
$(BUILD)/09_detail_route.odb: $(BUILD)/09_detail_route.sum
	$(call run_stage,detail_route)
	@head -2 $(BUILD)/reports/route_slack.txt

# repair on extracted wires, passed through when nothing fails
eco: $(BUILD)/10_eco.odb
$(BUILD)/10_eco.sum: STAGE_INPUTS = $(BUILD)/09_detail_route.odb $(BACKEND_COMMON) flow/eco.tcl $(ROUTE_HOOK) \
  $(if $(SIGNOFF_PARASITICS),$(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef)
$(BUILD)/10_eco.sum: $(BUILD)/09_detail_route.odb
$(BUILD)/10_eco.odb: $(BUILD)/10_eco.sum
	$(call run_stage,eco)
	@cat $(BUILD)/reports/eco.txt

# sign-off database, DEF and netlist
final: $(BUILD)/final.def
$(BUILD)/final.sum: STAGE_INPUTS = $(BUILD)/10_eco.odb flow/settings.tcl flow/kit.tcl flow/finish.tcl flow/scan_chains.tcl flow/spare_list.tcl $(ROUTE_HOOK)
$(BUILD)/final.sum: $(BUILD)/10_eco.odb
$(BUILD)/final.def: $(BUILD)/final.sum
	$(call run_stage,finish)

# layout with the kit's cells; the memories have no layout and stay empty
define gds_merge
	$(PYTHON_EXE) flow/gds_merge.py --def $(1) --out $(2) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  --allow-empty '^fakeram' > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@tail -1 $(3)
endef

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds_merge.py
	$(call gds_merge,$<,$@,$(LOGS)/gds.log)

# hand-off views, one corner a session
views: lef lib spef netlist sdc pins
lef: $(VIEWS)/$(TOP).lef
lib: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib
spef: $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef
netlist: $(VIEWS)/$(TOP).v
SDC_VIEWS := func_ss func_ff shift_ss shift_ff
SDC_GRADE_VIEWS := 1100_func_ss 1100_func_ff
sdc: $(SDC_VIEWS:%=$(VIEWS)/$(TOP)_%.sdc) $(SDC_GRADE_VIEWS:%=$(VIEWS)/$(TOP)_%.sdc)
pins: $(VIEWS)/$(TOP)_pins.txt

$(BUILD)/views_%.sum: STAGE_INPUTS = $(BUILD)/final.def flow/settings.tcl constraints/func.sdc flow/views.tcl $(VIEWS_HOOK) $(ROUTE_HOOK)
$(BUILD)/views_ss.sum $(BUILD)/views_ff.sum: $(BUILD)/final.def
$(VIEWS)/$(TOP)_%.lib: $(BUILD)/views_%.sum
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* VIEWS_HOOK=$(VIEWS_HOOK) $(PLACE_AND_ROUTE) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -40 $(LOGS)/views_$*.log; exit 1; }
$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_%.lib ;
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v: $(VIEWS)/$(TOP)_ss.lib ;

# core period of each speed grade's functional views: the 1.0 GHz views keep
# the names without a grade, and the shift views serve both grades
SDC_VIEW_PERIOD_func := 1000
SDC_VIEW_PERIOD_1100_func := 909
view_period = $(SDC_VIEW_PERIOD_$(patsubst %_ss,%,$(patsubst %_ff,%,$(1))))

# the period stands in a file of its own, so that a new period writes the
# views again
$(BUILD)/views_sdc_%.period: FORCE
	@test -n "$(SDC_VIEW_PERIOD_$*)" || { echo "no core period for the $* views"; exit 1; }
	@mkdir -p $(@D)
	@echo "CLK_PERIOD_PS=$(SDC_VIEW_PERIOD_$*)" | cmp -s - $@ || echo "CLK_PERIOD_PS=$(SDC_VIEW_PERIOD_$*)" > $@

# constraints of each mode and corner, with the port delays referred to the
# clock ports by the mean clock arrival that the corner's parasitics give
SDC_VIEW_INPUTS := $(BUILD)/final.def flow/settings.tcl flow/views_sdc.tcl
$(BUILD)/views_sdc_func_ss.sum: STAGE_INPUTS = $(SDC_VIEW_INPUTS) constraints/func.sdc $(BUILD)/views_sdc_func.period $(VIEWS)/$(TOP)_ss.spef
$(BUILD)/views_sdc_func_ff.sum: STAGE_INPUTS = $(SDC_VIEW_INPUTS) constraints/func.sdc $(BUILD)/views_sdc_func.period $(VIEWS)/$(TOP)_ff.spef
$(BUILD)/views_sdc_1100_func_ss.sum: STAGE_INPUTS = $(SDC_VIEW_INPUTS) constraints/func.sdc $(BUILD)/views_sdc_1100_func.period $(VIEWS)/$(TOP)_ss.spef
$(BUILD)/views_sdc_1100_func_ff.sum: STAGE_INPUTS = $(SDC_VIEW_INPUTS) constraints/func.sdc $(BUILD)/views_sdc_1100_func.period $(VIEWS)/$(TOP)_ff.spef
$(BUILD)/views_sdc_shift_ss.sum: STAGE_INPUTS = $(SDC_VIEW_INPUTS) constraints/shift.sdc $(VIEWS)/$(TOP)_ss.spef
$(BUILD)/views_sdc_shift_ff.sum: STAGE_INPUTS = $(SDC_VIEW_INPUTS) constraints/shift.sdc $(VIEWS)/$(TOP)_ff.spef
$(BUILD)/views_sdc_func_ss.sum $(BUILD)/views_sdc_1100_func_ss.sum $(BUILD)/views_sdc_shift_ss.sum: $(BUILD)/final.def $(VIEWS)/$(TOP)_ss.spef
$(BUILD)/views_sdc_func_ff.sum $(BUILD)/views_sdc_1100_func_ff.sum $(BUILD)/views_sdc_shift_ff.sum: $(BUILD)/final.def $(VIEWS)/$(TOP)_ff.spef
$(BUILD)/views_sdc_func_ss.sum $(BUILD)/views_sdc_func_ff.sum: $(BUILD)/views_sdc_func.period
$(BUILD)/views_sdc_1100_func_ss.sum $(BUILD)/views_sdc_1100_func_ff.sum: $(BUILD)/views_sdc_1100_func.period
$(VIEWS)/$(TOP)_%.sdc: $(BUILD)/views_sdc_%.sum
	@mkdir -p $(LOGS)
	$(if $(call view_period,$*),CLK_PERIOD_PS=$(call view_period,$*)) VIEW_NAME=$(TOP)_$* \
	  VIEW_MODE=$(lastword $(filter func shift,$(subst _, ,$*))) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(PLACE_AND_ROUTE) flow/views_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1 || { tail -40 $(LOGS)/views_sdc_$*.log; exit 1; }
	@grep "^mean arrival" $(LOGS)/views_sdc_$*.log

# pin order from the final DEF
$(VIEWS)/$(TOP)_pins.txt: $(BUILD)/final.def flow/pin_order.py
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) flow/pin_order.py $< $@

# routed layout picture for the README, with the spare groups framed
picture-final: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.def $(BUILD)/spares.txt flow/picture_final.tcl scripts/spare_marks.py
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_final.tcl > $(LOGS)/picture_final.log 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	python3 scripts/spare_marks.py $(BUILD)/final_full.png $(BUILD)/final.def $(BUILD)/spares.txt $(BUILD)/final_marked.png
	convert $(BUILD)/final_marked.png -resize 900x $@
