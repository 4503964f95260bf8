# metal-only change on the routed base layout: a change of function made
# from the base's spare cells in the metal and via layers alone. Every cell
# stays where it is, and the base folder stays as it is
METAL_BUILD := build/$(TOP)_metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES ?=
METAL_SPARE_DISTANCE_UM ?= 30
METAL_SPARE_FLOP_DISTANCE_UM ?= 60
# the free spares' reach that a change keeps, the own spare check's bars
METAL_SPARE_REACH_UM ?= $(SPARE_DISTANCE_UM)
METAL_SPARE_PORT_ROW_UM ?= $(SPARE_PORT_ROW_UM)
METAL_SPARE_PORT_ROW_REACH_UM ?= $(SPARE_PORT_ROW_DISTANCE_UM)
METAL_SETTINGS = $(METAL_SPARE_DISTANCE_UM) $(METAL_SPARE_FLOP_DISTANCE_UM) $(METAL_SPARE_REACH_UM) $(METAL_SPARE_PORT_ROW_UM) \
  $(METAL_SPARE_PORT_ROW_REACH_UM)
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(RTL))
METAL_LOGS := $(METAL_BUILD)/logs

.PHONY: metal-change metal-frozen spare-remap metal-picture

$(METAL_BUILD)/%.sum: FORCE
	@scripts/content_sum $@ $(STAGE_INPUTS)

# patched copy of the RTL, bench and model; with no patch it is the base's
$(METAL_BUILD)/source.sum: STAGE_INPUTS = $(METAL_PATCHES) $(RTL) $(wildcard tb/*.sv model/*.sv)
$(METAL_SOURCE)/patched: $(METAL_BUILD)/source.sum
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SOURCE) -p1 --quiet < $$patch || exit 1; done
	touch $@

# kinds of the spare cells in the base's spare list; synthesis takes a scan
# flop by its plain twin, and the base's own registers keep the plain flop
# and the reset synchronizers' set flop, which no spare replaces
$(METAL_BUILD)/kinds.sum: STAGE_INPUTS = $(BUILD)/spares.txt
$(METAL_BUILD)/kinds.sum: $(BUILD)/final.def
$(METAL_BUILD)/kinds.txt: $(METAL_BUILD)/kinds.sum
	awk '$$1 == "cell" { print $$3 }' $(BUILD)/spares.txt | sort -u > $@
	@test -s $@ || { echo "metal: no spare cell in $(BUILD)/spares.txt"; rm -f $@; exit 1; }
	{ sed 's/^SDFH/DFFHQN/' $@; echo DFFHQNx1_ASAP7_75t_L; echo DFFASRHQNx1_ASAP7_75t_L; } | sort -u > $(METAL_BUILD)/synth_kinds.txt
	@echo "metal: spare kinds $$(tr '\n' ' ' < $@)"

# synthesis of the patched RTL onto the spare kinds alone
$(METAL_BUILD)/synth.sum: STAGE_INPUTS = $(METAL_RTL) $(METAL_BUILD)/synth_kinds.txt constraints/func.sdc tools/synth.tcl
$(METAL_BUILD)/synth.sum: $(METAL_SOURCE)/patched $(METAL_BUILD)/kinds.txt
$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.sum
	@mkdir -p $(METAL_LOGS)
	SYNTH_ALLOWED_CELLS=$(METAL_BUILD)/synth_kinds.txt $(SYNTHESIZE) $(METAL_BUILD) $(METAL_RTL) \
	  > $(METAL_LOGS)/synth.log 2>&1 || { tail -40 $(METAL_LOGS)/synth.log; exit 1; }
	@grep -E "$(SYNTHESIS_SUMMARY)" $(METAL_LOGS)/synth.log

# the new netlist with the base's scan flops, chains, gate copies and spares
$(METAL_BUILD)/metal_netlist.sum: STAGE_INPUTS = $(METAL_BUILD)/synth.v $(BUILD)/final.def $(BUILD)/scan_chains.txt \
  $(BUILD)/gate_copies.txt $(BUILD)/spares.txt flow/settings.tcl flow/kit.tcl flow/scan_chains.tcl flow/metal_netlist.tcl
$(METAL_BUILD)/metal_netlist.sum: $(METAL_BUILD)/synth.v $(BUILD)/final.def
$(METAL_BUILD)/metal_target.v: $(METAL_BUILD)/metal_netlist.sum
	@mkdir -p $(METAL_LOGS)
	METAL_BUILD=$(METAL_BUILD) $(PLACE_AND_ROUTE) flow/metal_netlist.tcl > $(METAL_LOGS)/metal_netlist.log 2>&1 \
	  || { tail -40 $(METAL_LOGS)/metal_netlist.log; exit 1; }
	@grep "^metal netlist" $(METAL_LOGS)/metal_netlist.log

# the edits, learnt by the netlist update on a scratch copy of the base
$(METAL_BUILD)/metal_edits.sum: STAGE_INPUTS = $(METAL_BUILD)/metal_target.v $(BUILD)/final.odb $(METAL_BUILD)/kinds.txt \
  flow/settings.tcl flow/metal_edits.tcl $(METAL_HOOK)
$(METAL_BUILD)/metal_edits.sum: $(METAL_BUILD)/metal_target.v
$(METAL_BUILD)/edits.txt: $(METAL_BUILD)/metal_edits.sum
	@mkdir -p $(METAL_LOGS)
	METAL_START=$(BUILD)/final.odb METAL_TARGET=$(METAL_BUILD)/metal_target.v METAL_EDITS=$@ \
	  METAL_KINDS=$(METAL_BUILD)/kinds.txt METAL_HOOK=$(METAL_HOOK) \
	  $(PLACE_AND_ROUTE) flow/metal_edits.tcl > $(METAL_LOGS)/metal_edits.log 2>&1 || { tail -40 $(METAL_LOGS)/metal_edits.log; exit 1; }
	@grep "^metal edits" $(METAL_LOGS)/metal_edits.log

# the edits on spare cells, timed, then the changed nets routed; with no
# patch the layout must come out as the base's
metal-change: $(METAL_BUILD)/final.gds
$(METAL_BUILD)/metal_change.sum: STAGE_INPUTS = $(METAL_BUILD)/edits.txt $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/spares.txt \
  $(BACKEND_COMMON) flow/metal_change.tcl $(ROUTE_HOOK) scripts/same_layout.py scripts/rerouted_nets.py scripts/spare_map.py $(METAL_BUILD)/distance.txt
$(METAL_BUILD)/metal_change.sum: $(METAL_BUILD)/edits.txt $(METAL_BUILD)/distance.txt
$(METAL_BUILD)/final.def: $(METAL_BUILD)/metal_change.sum
	@mkdir -p $(METAL_LOGS)
	rm -f $(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def $(METAL_BUILD)/final.v $(METAL_BUILD)/final.gds $(METAL_BUILD)/used_spares.txt \
	  $(METAL_BUILD)/reports/rerouted_nets.txt
	METAL_BUILD=$(METAL_BUILD) METAL_SPARE_DISTANCE_UM=$(METAL_SPARE_DISTANCE_UM) METAL_SPARE_FLOP_DISTANCE_UM=$(METAL_SPARE_FLOP_DISTANCE_UM) \
	  METAL_SPARE_REACH_UM=$(METAL_SPARE_REACH_UM) METAL_SPARE_PORT_ROW_UM=$(METAL_SPARE_PORT_ROW_UM) \
	  METAL_SPARE_PORT_ROW_REACH_UM=$(METAL_SPARE_PORT_ROW_REACH_UM) \
	  $(PLACE_AND_ROUTE) flow/metal_change.tcl > $(METAL_LOGS)/metal_change.log 2>&1 || { tail -40 $(METAL_LOGS)/metal_change.log; exit 1; }
	@grep "^metal:" $(METAL_BUILD)/reports/metal_change.txt
	cp $(BUILD)/spares.txt $(BUILD)/scan_chains.txt $(BUILD)/gate_copies.txt $(METAL_BUILD)/
	$(if $(strip $(METAL_PATCHES)),,$(PYTHON_EXE) scripts/same_layout.py $(BUILD)/final.def $@ || { rm -f $@; exit 1; })
	$(if $(strip $(METAL_PATCHES)),python3 scripts/rerouted_nets.py $(BUILD)/final.def $@ --report $(METAL_BUILD)/reports/metal_change.txt \
	  --out $(METAL_BUILD)/reports/rerouted_nets.txt || { rm -f $@; exit 1; })

# the distances stand in a file of their own, so that a new one runs the change again
$(METAL_BUILD)/distance.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(strip $(METAL_SETTINGS))" | cmp -s - $@ || echo "$(strip $(METAL_SETTINGS))" > $@

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def flow/gds_merge.py
	$(call gds_merge,$<,$@,$(METAL_LOGS)/gds.log)

# frozen check of the change against the base's routed layout. Sign-off
# takes a start file that equals the final DEF byte for byte as the final
# layout itself and refuses it, and an empty change writes exactly the
# base's DEF, so the start is the base's layout as a database
$(BUILD)/base.odb: $(BUILD)/final.def scripts/base_database.tcl
	BASE_DEF=$(BUILD)/final.def BASE_ODB=$@ openroad -exit scripts/base_database.tcl > $(LOGS)/base_database.log 2>&1 \
	  || { tail -20 $(LOGS)/base_database.log; rm -f $@; exit 1; }

metal-frozen: metal-change $(BUILD)/base.odb
	signoff run signoff/$(TOP)_metal.toml --only frozen --out build/signoff/metal_frozen

# cells that a change of RTL adds when both sides are synthesized onto the
# spare kinds. By default the change is the halt cause of release 1.4, whose
# RTL before it is that of de47c93^ and which the present rtl/ holds; with
# SPARE_REMAP_PATCHES the present rtl/ is the side before and its patched
# copy the side after. SPARE_REMAP_KINDS names the kinds, the layout gives
# the places, and SPARE_REMAP_SPARES, if given, the spares to map the new
# cells onto
SPARE_REMAP := build/spare_remap
SPARE_REMAP_BEFORE := de47c93^
SPARE_REMAP_KINDS ?= XOR2x2 XNOR2x2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO21x1 AO22x1 OA22x2 OA222x2 INVx1 INVx3 \
  BUFx2 BUFx4 SDFHx1 TIEHIx1 TIELOx1
SPARE_REMAP_NAME ?= group
SPARE_REMAP_LAYOUT ?= $(BUILD)/final.def
SPARE_REMAP_SPARES ?=
SPARE_REMAP_PATCHES ?=
spare-remap:
	@test -f $(SPARE_REMAP_LAYOUT) || { echo "spare-remap: no layout $(SPARE_REMAP_LAYOUT)"; exit 1; }
	rm -rf $(SPARE_REMAP)/$(SPARE_REMAP_NAME)
	mkdir -p $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before_source $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after
	$(if $(strip $(SPARE_REMAP_PATCHES)),cp -r rtl $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before_source/,git archive $(SPARE_REMAP_BEFORE) rtl | tar -x -C $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before_source)
	rm -rf $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after_source
	mkdir -p $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after_source
	cp -r rtl $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after_source/
	for patch in $(SPARE_REMAP_PATCHES); do patch -d $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after_source -p1 --quiet < $$patch || exit 1; done
	{ for kind in $(SPARE_REMAP_KINDS); do echo $${kind}_ASAP7_75t_L; done; echo DFFASRHQNx1_ASAP7_75t_L; } \
	  | sed 's/^SDFH/DFFHQN/' > $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/kinds.txt
	SYNTH_ALLOWED_CELLS=$(SPARE_REMAP)/$(SPARE_REMAP_NAME)/kinds.txt $(SYNTHESIZE) $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before \
	  $(addprefix $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before_source/,$(RTL)) > $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before/synth.log 2>&1 \
	  || { tail -20 $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before/synth.log; exit 1; }
	SYNTH_ALLOWED_CELLS=$(SPARE_REMAP)/$(SPARE_REMAP_NAME)/kinds.txt $(SYNTHESIZE) $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after \
	  $(addprefix $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after_source/,$(RTL)) \
	  > $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after/synth.log 2>&1 || { tail -20 $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after/synth.log; exit 1; }
	@grep -E "$(SYNTHESIS_SUMMARY)" $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before/synth.log $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after/synth.log
	METAL_START=$(SPARE_REMAP)/$(SPARE_REMAP_NAME)/before/synth.v METAL_TARGET=$(SPARE_REMAP)/$(SPARE_REMAP_NAME)/after/synth.v \
	  METAL_EDITS=$(SPARE_REMAP)/$(SPARE_REMAP_NAME)/edits.txt METAL_KINDS=$(SPARE_REMAP)/$(SPARE_REMAP_NAME)/kinds.txt \
	  METAL_HOOK=$(METAL_HOOK) $(PLACE_AND_ROUTE) flow/metal_edits.tcl > $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/edits.log 2>&1 \
	  || { tail -20 $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/edits.log; exit 1; }
	@grep "^metal edits" $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/edits.log
	$(PYTHON_EXE) scripts/spare_remap.py $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/edits.txt --def $(SPARE_REMAP_LAYOUT) \
	  --out $(SPARE_REMAP)/$(SPARE_REMAP_NAME)/clusters.txt $(if $(SPARE_REMAP_SPARES),--spares $(SPARE_REMAP_SPARES))

# layout picture of the change, with the spare groups framed and the spares
# that it used ringed
metal-picture: $(METAL_BUILD)/final.png
# it follows the layout's content and never starts the change, which would
# run again with whatever METAL_PATCHES the command line gives
$(METAL_BUILD)/picture.sum: STAGE_INPUTS = $(METAL_BUILD)/final.def $(METAL_BUILD)/used_spares.txt $(BUILD)/spares.txt \
  flow/picture_final.tcl scripts/spare_marks.py
$(METAL_BUILD)/final.png: $(METAL_BUILD)/picture.sum
	QT_QPA_PLATFORM=offscreen LAYOUT_BUILD=$(METAL_BUILD) openroad -exit flow/picture_final.tcl > $(METAL_LOGS)/picture_final.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/picture_final.log; exit 1; }
	python3 scripts/spare_marks.py $(METAL_BUILD)/final_full.png $(METAL_BUILD)/final.def $(BUILD)/spares.txt $(METAL_BUILD)/final_marked.png \
	  $(METAL_BUILD)/used_spares.txt
	convert $(METAL_BUILD)/final_marked.png -resize 900x $@
