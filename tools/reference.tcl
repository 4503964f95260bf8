# synth.tcl once more, with the design as read written beside the netlist in
# word-level cells whose flip-flops carry the netlist's instance names, so that
# the proof against the RTL pairs registers by name
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -words [lindex $::argv 0]/words.v
}

source tools/synth.tcl
