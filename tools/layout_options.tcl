# ==========================================================================
# layout_options.tcl  layout tool options beyond OpenROAD's own
# ==========================================================================

# The layout scripts under flow/ call these procedures where laypnr takes
# an option that OpenROAD's command does not have. Each returns the
# option words to append to the command.

# Clock tree skew and slew bounds (clock_tree_synthesis)
proc tree_bound_options {max_skew {max_slew ""}} {
  set words [list -max_skew $max_skew]
  if {$max_slew ne ""} { lappend words -max_slew $max_slew }
  return $words
}

# Buffer trees also for ports held by case analysis (repair_design)
proc case_port_options {} {
  return {-case_ports}
}

# Hold repair that leaves ends meeting the margin as they are (repair_timing)
proc missed_hold_options {} {
  return {-hold_missed_only}
}

# Extraction with the timer's corner settings (extract_parasitics)
proc timing_extraction_options {} {
  return {-for_timing}
}
