# These procs hold laypnr's own commands and options, which OpenROAD lacks. The flow scripts call
# them by these names only. Another layout tool replaces this file with one that defines the same
# procs through its own equivalents.

# EXTRACTION RULES
proc set_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# TIMER PINS
proc timer_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

# PORT BUFFERS AND DESIGN RULES
proc repair_design_rules {} {
  repair_design -case_ports
}

# CLOCK TREES
proc build_clock_trees {root_buffer buffers max_skew} {
  clock_tree_synthesis \
    -root_buf $root_buffer \
    -buf_list $buffers \
    -max_skew $max_skew \
    -latency_as_skew
}

# MODE CONSTRAINTS
# The file is read in the caller's frame, as a plain read_sdc would be.
proc read_mode_constraints {mode sdc_file} {
  uplevel 1 [list read_sdc -mode $mode $sdc_file]
}

# SHIFT MODE HOLD
proc repair_shift_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
