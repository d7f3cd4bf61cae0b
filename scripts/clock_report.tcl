# ==========================================================================
# clock_report.tcl  insertion delay and skew over every clock sink
# ==========================================================================

set check_name clock_report
source [file join [file dirname [info script]] flat_hierarchy.tcl]

set_thread_count 3

set arguments [read_arguments CLOCK_REPORT_ARGS \
  [dict create -corner slow -modes {func shift}] \
  {-top_netlist -lane_netlist -top_spef -lane_spef -func_sdc -shift_sdc -figures}]
require_files $arguments {-top_netlist -lane_netlist -top_spef -lane_spef}

set corner [dict get $arguments -corner]
if {$corner ni {slow typical fast}} { stop "corner must be slow, typical or fast" }
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set modes [dict get $arguments -modes]
foreach mode $modes {
  if {$mode ni {func shift}} { stop "unknown mode $mode" }
  require_files $arguments -${mode}_sdc
}

# Only one corner is loaded, because the arrivals of several would mix.
read_corner_views $corner
read_netlists $arguments

# ------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------

# Arrival of the clock's active edge at a pin, midway between early and
# late as sign-off takes it, counted from that edge at the clock port
proc sink_arrival {pin clock edge} {
  set mark [dict get {rise ^ fall v} $edge]
  set head "([get_name $clock] $mark) "
  with_output_to_variable text { report_arrival -digits 6 $pin }
  foreach line [split $text \n] {
    if {[string first $head $line] != 0} continue
    foreach {pin_edge times} [string range $line [string length $head] end] {
      if {[scan $times %f:%f early late] == 2} {
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
        return [expr {($early + $late) / 2 - $edge_time}]
      }
    }
  }
  return ""
}

proc statistics {times} {
  set count [llength $times]
  set low   [tcl::mathfunc::min {*}$times]
  set high  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

set figures {}
set problems {}
foreach mode $modes {
  set lanes [link_flat $arguments]
  set missing [count_unannotated]
  if {$missing} { stop "$mode: $missing loaded nets have no parasitics" }
  read_mode_constraints [dict get $arguments -${mode}_sdc] $lanes 1

  # Sinks: every register and every SRAM clock pin, each in its group
  set sinks [all_registers -clock_pins]
  foreach memory [get_cells -hierarchical * -filter is_memory] {
    set clock_pins [lmap pin [get_pins -of_objects $memory -filter "direction == input"] {
      if {[sta::is_clock $pin]} { set pin } else continue
    }]
    if {![llength $clock_pins]} { lappend problems "$mode: SRAM [get_full_name $memory] has no clock" }
    lappend sinks {*}$clock_pins
  }
  set sinks [lsort -unique $sinks]
  if {![llength $sinks]} { stop "$mode: no sinks found" }

  set lane_paths [lmap lane $lanes { get_full_name $lane }]
  set group_of {}
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      set group srams
    } elseif {[lindex [split [get_full_name $cell] /] 0] in $lane_paths} {
      set group lanes
    } else {
      set group top
    }
    dict set group_of $pin $group
  }

  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {![llength $clocks]} { lappend problems "$mode: the constraints create no clock" }
  lappend figures [format "%-40s %s" ${mode}_${corner_name}_clocks $clocks]

  set clocked {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times [dict create all {} top {} lanes {} srams {}]
    set unreached 0
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        dict set clocked $pin 1
        set time [sink_arrival $pin $clock $edge]
        if {$time eq ""} {
          incr unreached
          continue
        }
        dict lappend times all $time
        if {[dict exists $group_of $pin]} { dict lappend times [dict get $group_of $pin] $time }
      }
    }
    if {$unreached} { lappend problems "$mode: $unreached sinks of $name have no arrival" }
    if {![llength [dict get $times all]]} {
      lappend problems "$mode: $name reaches no sinks"
      continue
    }

    foreach group {all top lanes srams} {
      set values [dict get $times $group]
      if {![llength $values]} {
        puts [format "clock_report  %-3s %-6s %-9s %-6s %6d" $corner_name $mode $name $group 0]
        lappend figures [format "%-40s %d" ${name}_${mode}_${corner_name}_${group}_sinks 0]
        continue
      }
      lassign [statistics $values] count low mean high skew
      puts [format "clock_report  %-3s %-6s %-9s %-6s %6d  %7.1f  %7.1f  %7.1f  %7.1f" \
        $corner_name $mode $name $group $count $low $mean $high $skew]
      set key ${name}_${mode}_${corner_name}_${group}
      lappend figures [format "%-40s %d" ${key}_sinks $count]
      foreach stat {min mean max skew} value [list $low $mean $high $skew] {
        lappend figures [format "%-40s %.1f" ${key}_${stat}_ps $value]
      }
    }
  }

  # A sink that no clock reaches has no arrival either.
  set unclocked [lmap pin $sinks { if {[dict exists $clocked $pin]} continue else { get_full_name $pin } }]
  if {[llength $unclocked]} {
    lappend problems "$mode: [llength $unclocked] sinks have no clock, first [lrange $unclocked 0 4]"
  }
}

# ------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------

if {[llength $problems]} {
  foreach problem $problems { puts "clock_report: $problem" }
  stop "[llength $problems] problems at $corner_name"
}

file mkdir [file dirname [dict get $arguments -figures]]
set file [open [dict get $arguments -figures] w]
puts $file [join $figures \n]
close $file
puts "clock_report: PASS at $corner_name, figures in [dict get $arguments -figures]"
