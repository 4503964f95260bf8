# Sourced by flow/cts.tcl when the make include sets CTS_HOOK to this file.

# register trees
# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and aims the slew at register clock pins at -max_slew
proc build_clock_trees {buffer max_skew max_slew} {
  clock_tree_synthesis -root_buf $buffer -buf_list $buffer -max_skew $max_skew -max_slew $max_slew
}

# trials
# end_trial -undo takes the design back with its wiring, parasitics and
# constraints, so a memory tap that misses its target leaves nothing behind
proc start_trial {} {
  begin_trial
}

proc keep_trial {} {
  end_trial -keep
}

proc undo_trial {} {
  end_trial -undo
}
