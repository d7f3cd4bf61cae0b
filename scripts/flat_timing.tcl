# ==========================================================================
# flat_timing.tcl  setup and hold across the top and its lanes
# ==========================================================================

set check_name flat_timing
source [file join [file dirname [info script]] flat_hierarchy.tcl]

set_thread_count 3

set arguments [read_arguments FLAT_TIMING_ARGS \
  [dict create -corner slow -clocks propagated -parasitics extracted -modes {func shift}] \
  {-top_netlist -lane_netlist -top_spef -lane_spef -func_sdc -shift_sdc}]
require_files $arguments {-top_netlist -lane_netlist -top_spef -lane_spef}

set corner [dict get $arguments -corner]
if {$corner ni {slow fast}} { stop "corner must be slow or fast" }
if {[dict get $arguments -clocks] ni {propagated ideal}} { stop "clocks must be propagated or ideal" }
if {[dict get $arguments -parasitics] ni {extracted estimated}} { stop "parasitics must be extracted or estimated" }
set modes [dict get $arguments -modes]
foreach mode $modes {
  if {$mode ni {func shift}} { stop "unknown mode $mode" }
  require_files $arguments -${mode}_sdc
}

read_corner_views $corner
read_netlists $arguments

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

puts "flat_timing: corner $corner, [dict get $arguments -parasitics] parasitics, [dict get $arguments -clocks] clocks"
if {[dict get $arguments -parasitics] eq "estimated"} {
  puts "flat_timing: parasitics are estimated from placement, not extracted"
}

# Worst path of those that the options select, or none
proc worst_path {delay options} {
  set worst ""
  foreach path [find_timing_paths {*}$options -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc path_ends {path} {
  return [list [get_property $path startpoint] [get_property $path endpoint]]
}

set results {}
foreach mode $modes {
  set lanes [link_flat $arguments]
  set propagated [expr {[dict get $arguments -clocks] eq "propagated"}]
  set references [read_mode_constraints [dict get $arguments -${mode}_sdc] $lanes $propagated]
  foreach {clock pin late} $references {
    puts [format "flat_timing  %-5s %-6s reference %-9s %s (late arrival %s ps)" $corner $mode $clock $pin $late]
  }

  set missing [count_unannotated]
  puts "flat_timing: $mode, $missing loaded nets without parasitics"
  if {$missing} { stop "$missing loaded nets have no parasitics" }

  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  # An empty timing graph gives an infinite slack, which is no pass.
  if {abs($setup_slack) > 1e20 || abs($hold_slack) > 1e20} { stop "$mode has no timed path" }
  set setup_wns [expr {min($setup_slack, 0.0)}]
  set hold_wns  [expr {min($hold_slack, 0.0)}]
  set setup_tns [total_negative_slack -max]
  set hold_tns  [total_negative_slack -min]
  puts [format "flat_timing  %-5s %-6s all       setup_wns %9.1f  setup_tns %12.1f  hold_wns %9.1f  hold_tns %12.1f  ps" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]

  # Register paths, across the lanes' edges included, and port paths are
  # judged apart, so that a miss names its kind.
  set worst {}
  foreach delay {max min} {
    dict set worst registers $delay [worst_path $delay [list -from [all_registers] -to [all_registers]]]
    set ports {}
    foreach options [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
      set path [worst_path $delay $options]
      if {$path ne "" && ($ports eq "" || [get_property $path slack] < [get_property $ports slack])} { set ports $path }
    }
    dict set worst ports $delay $ports
  }

  foreach group {registers ports} {
    set slack {}
    foreach delay {max min} {
      set path [dict get $worst $group $delay]
      if {$path eq ""} { stop "$mode has no $group path" }
      lappend slack [get_property $path slack]
    }
    lassign $slack setup hold
    set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
    lappend results $verdict
    puts [format "flat_timing  %-5s %-6s %-9s setup_slack %7.1f  hold_slack %7.1f  ps  %s" \
      $corner $mode $group $setup $hold $verdict]
  }
  foreach delay {max min} {
    lassign [path_ends [dict get $worst ports $delay]] from to
    puts [format "flat_timing  %-5s %-6s ports     worst %s path from %s to %s" \
      $corner $mode [dict get {max setup min hold} $delay] [get_full_name $from] [get_full_name $to]]
  }

  # A path outside both groups fails the mode too.
  if {$setup_slack < 0 || $hold_slack < 0} { lappend results FAIL }

  dict for {group paths} $worst {
    dict for {delay path} $paths {
      if {[get_property $path slack] >= 0} continue
      lassign [path_ends $path] from to
      report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded
    }
  }
}

if {"FAIL" in $results} {
  puts "flat_timing: FAIL at the $corner corner"
  exit 1
}
puts "flat_timing: PASS at the $corner corner"
