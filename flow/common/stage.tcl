# ==========================================================================
# stage.tcl  loading, saving and checking of layout stages
# ==========================================================================

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] .. .. tools layout_options.tcl]

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs layout_libs macro_libs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
  foreach file [concat $layout_libs $macro_libs] { read_liberty $file }
}

proc open_stage {path} {
  read_libraries
  read_db $path
}

# Each stage leaves a database for the router and a DEF for the open tools.
proc save_stage {path} {
  write_db $path
  write_def [file rootname $path].def
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# An SDC query that matches nothing is only a warning to the timer, but
# sign-off fails it, so each pattern of each query is counted while the
# file is read.
proc read_checked_sdc {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename $query ::sdc_checked_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::sdc_checked_QUERY {*}$args]
      if {"-quiet" ni $args} { sdc_check_patterns QUERY $args $found }
      return $found
    }]
  }
  set failure [catch {read_sdc $path} message]
  foreach query $queries {
    rename $query {}
    rename ::sdc_checked_$query $query
  }
  if {$failure} { error $message }
  foreach miss $::sdc_misses { puts "constraint matches nothing: $miss" }
  return [llength $::sdc_misses]
}

proc sdc_check_patterns {query words found} {
  set flags {}
  set patterns {}
  foreach word $words {
    if {[string match -* $word]} { lappend flags $word } else { lappend patterns {*}$word }
  }
  if {"-of_objects" in $flags || "-filter" in $flags} {
    if {![llength $found]} { lappend ::sdc_misses "$query $words" }
    return
  }
  foreach pattern $patterns {
    if {![llength [::sdc_checked_$query {*}$flags -quiet $pattern]]} {
      lappend ::sdc_misses "$query $pattern"
    }
  }
}

proc count_unconstrained {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
  }
  set text [string trim $text]
  if {$text eq ""} { return 0 }
  puts $text
  # Items are listed indented under each warning.
  set items [llength [lsearch -all -regexp [split $text \n] {^\s}]]
  expr {max($items, 1)}
}

# ------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------

proc write_figures {path figures} {
  set file [open $path w]
  dict for {key value} $figures { puts $file [format "%-28s %s" $key $value] }
  close $file
}

# ------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------

# Counts supply pins of cells and macros that are not joined to a net, and
# supply nets without a pin on the block's edge.
proc count_open_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      puts "supply net $name has no pin"
      incr open
    }
  }
  return $open
}
