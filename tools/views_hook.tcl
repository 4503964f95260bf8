# Sourced by flow/views.tcl after the routed database is read, before any
# timing is updated, when the make include sets VIEWS_HOOK to this file.
#
# By default laypnr times the inputs of one gate that carry the same signal
# as switching together, and so writes a Liberty model whose arcs differ
# from what the open timer finds on the netlist with its parasitics: the
# open timer, which times the top that reads these models, takes such
# inputs one by one. With the default, the hold check of m1_wready at SS
# read 5.14 ps less slack in the model than in the netlist, where an
# OAI22x1 has A1 and B1 both reached from that port (runs/views.rst).
# The models are therefore written with the inputs timed one by one.
set_joint_inputs 0
