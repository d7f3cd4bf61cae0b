# ==========================================================================
# flat_timing.tcl  setup and hold across the top and its lanes
# ==========================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

set_thread_count 3

# The timer takes no arguments after its script, so they come as one word
# list in FLAT_TIMING_ARGS (option and value pairs).
set arguments [dict create \
  -corner     slow \
  -clocks     propagated \
  -parasitics extracted \
  -lanes      {u_lane0 u_lane1 u_lane2 u_lane3}]
set required {-top_netlist -lane_netlist -top_spef -lane_spef -func_sdc -shift_sdc}

proc stop {text} {
  puts "flat_timing: FAIL: $text"
  exit 1
}

if {![info exists ::env(FLAT_TIMING_ARGS)]} { stop "FLAT_TIMING_ARGS is not set" }
set words $::env(FLAT_TIMING_ARGS)
if {[llength $words] % 2} { stop "arguments must come in pairs: $words" }
foreach {option value} $words {
  if {$option ni [concat $required [dict keys $arguments]]} { stop "unknown option $option" }
  dict set arguments $option $value
}
foreach option $required {
  if {![dict exists $arguments $option]} { stop "$option is missing" }
  if {![file exists [dict get $arguments $option]]} { stop "missing [dict get $arguments $option]" }
}

set corner [dict get $arguments -corner]
if {$corner ni {slow fast}} { stop "corner must be slow or fast" }
if {[dict get $arguments -clocks] ni {propagated ideal}} { stop "clocks must be propagated or ideal" }
if {[dict get $arguments -parasitics] ni {extracted estimated}} { stop "parasitics must be extracted or estimated" }

# ------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------

# The fakeram views exist at the typical corner only and serve both.
set corner_tag [dict get {slow _SS_ fast _FF_} $corner]
set libraries [lmap file $layout_libs { string map [list _SS_ $corner_tag] $file }]
foreach file [concat $libraries $macro_libs] {
  if {![file exists $file]} { stop "missing library $file" }
  read_liberty $file
}

# ------------------------------------------------------------------------
# Hierarchy
# ------------------------------------------------------------------------

read_verilog [dict get $arguments -lane_netlist]
read_verilog [dict get $arguments -top_netlist]

# Linking again deletes the constraints, so each mode starts from a fresh
# link and reads the parasitics again.
proc link_flat {} {
  global arguments
  if {![link_design -hier -no_black_boxes esu]} { stop "the hierarchy does not link" }
  read_spef [dict get $arguments -top_spef]
  foreach lane [dict get $arguments -lanes] {
    if {[catch {read_spef -path $lane [dict get $arguments -lane_spef]} message]} {
      stop "lane parasitics on $lane: $message"
    }
  }
}

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

puts "flat_timing: corner $corner, [dict get $arguments -parasitics] parasitics, [dict get $arguments -clocks] clocks"
if {[dict get $arguments -parasitics] eq "estimated"} {
  puts "flat_timing: parasitics are estimated from placement, not extracted"
}

set results {}
foreach mode {func shift} {
  link_flat
  # Behind built trees the port budgets count from the registers' mean
  # clock arrival, which the constraints measure only on propagated clocks.
  set ::clock_tree_built [expr {[dict get $arguments -clocks] eq "propagated"}]
  read_sdc [dict get $arguments -${mode}_sdc]
  if {[dict get $arguments -clocks] eq "propagated"} { set_propagated_clock [all_clocks] }

  # Unloaded outputs and tie cells carry no parasitics. Any other driver
  # without them means a netlist and a SPEF that do not belong together.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
  }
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

  # Flat, the port budgets count from a mean clock arrival over the lanes'
  # registers too, which no level's sign-off uses, so ports are reported
  # above and only paths between registers, across the lanes' edges
  # included, decide the verdict.
  set internal {}
  foreach delay {max min} {
    set worst 1e30
    foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst > 1e20} { stop "$mode has no path between registers" }
    lappend internal $worst
  }
  lassign $internal internal_setup internal_hold
  set verdict [expr {$internal_setup < 0 || $internal_hold < 0 ? "FAIL" : "PASS"}]
  lappend results $verdict
  puts [format "flat_timing  %-5s %-6s registers setup_slack %7.1f  hold_slack %7.1f  ps  %s" \
    $corner $mode $internal_setup $internal_hold $verdict]
  if {$verdict eq "FAIL"} {
    report_checks -from [all_registers] -to [all_registers] -path_delay max -group_path_count 1 -format end
    report_checks -from [all_registers] -to [all_registers] -path_delay min -group_path_count 1 -format end
  }
}

if {"FAIL" in $results} {
  puts "flat_timing: FAIL at the $corner corner"
  exit 1
}
puts "flat_timing: PASS at the $corner corner"
