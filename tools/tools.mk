# synthesis, place and route, simulation and equivalence, by the team's tools

SYNTHESIZE = gatesyn tools/synth.tcl
PLACE_AND_ROUTE = laypnr -exit
SIMULATE = poppy sim --threads 4
PROVE_EQUAL = tools/equivalence.sh

# lines of the synthesis log that make repeats
SYNTHESIS_SUMMARY = ^(cells|registers|area|worst slack)

# sourced by flow/views.tcl: how the router's timer writes the Liberty models
VIEWS_HOOK = tools/views_hook.tcl

# sourced by flow/eco_apply.tcl: the netlist update, routing and repair of the ECO
ECO_HOOK = tools/eco_hook.tcl

# sourced by flow/cts.tcl: the tree builder's bounds and the trials of the memory taps
export CTS_HOOK = tools/cts_hook.tcl

# sourced by the stages after detailed routing: extraction, the router's
# markers, the wiring check and the repair on extracted wires
export ROUTE_HOOK = tools/route_hook.tcl

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# sourced by flow/metal_edits.tcl: the netlist update that finds the edits
# of a metal-only change
METAL_HOOK = tools/metal_hook.tcl
