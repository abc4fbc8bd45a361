# options that only laypnr gives OpenROAD's commands, called by name from the layout scripts

# the repairs keep each cluster's tie cell instead of merging ties that stand close
proc keep_tie_cells {} {
  set_opt_config -keep_tie_cells 1
}

# hold repair that adds cells only at the ends that miss the margin, and keeps nothing in hand at the others
proc hold_at_missed_ends {} {
  return {-hold_missed_only}
}
