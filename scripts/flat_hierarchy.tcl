# ==========================================================================
# flat_hierarchy.tcl  top and lanes linked flat for timing
# ==========================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

proc stop {text} {
  puts "$::check_name: FAIL: $text"
  exit 1
}

# The timer takes no arguments after its script, so they come as one word
# list in an environment variable (option and value pairs).
proc read_arguments {variable arguments required} {
  if {![info exists ::env($variable)]} { stop "$variable is not set" }
  set words $::env($variable)
  if {[llength $words] % 2} { stop "arguments must come in pairs: $words" }
  foreach {option value} $words {
    if {$option ni [concat $required [dict keys $arguments]]} { stop "unknown option $option" }
    dict set arguments $option $value
  }
  foreach option $required {
    if {![dict exists $arguments $option]} { stop "$option is missing" }
  }
  return $arguments
}

proc require_files {arguments options} {
  foreach option $options {
    if {![file exists [dict get $arguments $option]]} { stop "missing [dict get $arguments $option]" }
  }
}

# ------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------

# The fakeram views exist at the typical corner only and serve every corner.
proc read_corner_views {corner} {
  global layout_libs macro_libs tech_lef cell_lefs macro_lefs
  set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  set libraries [lmap file $layout_libs { string map [list _SS_ $tag] $file }]
  foreach file [concat $libraries $macro_libs] {
    if {![file exists $file]} { stop "missing library $file" }
    read_liberty $file
  }

  # A routed netlist of the flow keeps its fill and tap cells, which only
  # the LEF views define.
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
}

proc read_netlists {arguments} {
  read_verilog [dict get $arguments -lane_netlist]
  read_verilog [dict get $arguments -top_netlist]
}

# Linking again deletes the constraints, so each mode starts from a fresh
# link and reads the parasitics again. Every hierarchical instance of the
# top is a lane and gets the lane's parasitics under its path.
proc link_flat {arguments} {
  if {![link_design -hier -no_black_boxes esu]} { stop "the hierarchy does not link" }
  read_spef [dict get $arguments -top_spef]
  set lanes [get_cells -quiet * -filter is_hierarchical]
  if {![llength $lanes]} { stop "the top holds no lane instance" }
  foreach lane $lanes {
    set path [get_full_name $lane]
    if {[catch {read_spef -path $path [dict get $arguments -lane_spef]} message]} {
      stop "lane parasitics on $path: $message"
    }
  }
  return $lanes
}

# Unloaded outputs and tie cells carry no parasitics. Any other driver
# without them means a netlist and a SPEF that do not belong together.
proc count_unannotated {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
  }
  return $missing
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# The port budgets count from the reference register that the SDC names
# for each clock and revision (ESU_REVISION), as in the top's sign-off and
# for the chip. The SDC records the register it took. A clock without one
# counts from its edge at the port.
proc read_mode_constraints {sdc lanes propagated} {
  set ::clock_tree_built $propagated
  array unset ::reference_register
  if {[catch {read_sdc $sdc} message]} { stop "$sdc: $message" }
  if {$propagated} { set_propagated_clock [all_clocks] }

  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[info exists ::reference_register($name)]} {
      set pin [get_pins $::reference_register($name)]
      set late [get_property $pin arrival_max_rise]
      set late [expr {$late eq "" ? "none" : [format %.1f $late]}]
      lappend references $name [get_full_name $pin] $late
    } else {
      lappend references $name port none
    }
  }
  return $references
}
