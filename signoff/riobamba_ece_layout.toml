# the block's own layout, which both speed grades judge
[files]
synth = "build/riobamba_ece/synth.v"
def = "build/riobamba_ece/final.def"
gds = "build/riobamba_ece/final.gds"

# ports, pins, their order and the outline stay those of release 1.4, which
# the top level has placed; the start file holds the outline, macros and pins
# of release 1.4's routed layout (make pin-outline)
[frozen]
start = "signoff/release_1_4_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top level has placed the block by the pins and outline of release 1.4, and release 1.5 changes only the layout inside them"
