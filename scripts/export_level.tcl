# ==========================================================================
# export_level.tcl  level netlist, estimated SPEF and scan chain report
# ==========================================================================

source [file join [file dirname [info script]] .. flow common stage.tcl]

set_thread_count 3

foreach name {EXPORT_DEF EXPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "export: $name is not set" }
}
set def_file $::env(EXPORT_DEF)
set out_dir  $::env(EXPORT_DIR)
set lane_lef [expr {[info exists ::env(EXPORT_LANE_LEF)] ? $::env(EXPORT_LANE_LEF) : ""}]
if {![file exists $def_file]} { error "export: missing $def_file" }
file mkdir $out_dir

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

read_libraries
if {$lane_lef ne ""} {
  if {![file exists $lane_lef]} { error "export: missing $lane_lef" }
  read_lef $lane_lef
}
read_def $def_file

set block  [ord::get_db_block]
set design [$block getName]
puts "export: $design from $def_file"

# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

# Taps, fillers and decaps have no function and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out_dir/$design.v

# ------------------------------------------------------------------------
# Parasitics estimated from placement
# ------------------------------------------------------------------------

set_platform_rc
estimate_parasitics -placement -spef_file $out_dir/$design.estimated.spef

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

# The next stop of a chain from a net: the one scan input, lane scan input
# or scan output port that the net reaches, through any buffers and
# inverters that repair put in. Synthesis also uses the clock inverters
# (CKINVDC) on data paths, so those are followed too. A fork is a fault.
proc chain_step {net inversions_name} {
  upvar $inversions_name inversions
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^SDFH} $master] && $pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {$master eq "esu_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend stops [list lane $inst $bit]
    } elseif {[regexp {^(BUF|INV|HB\d|CKBUF|CKINV)} $master] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      set inner 0
      set found [chain_step $next inner]
      if {[llength $found]} {
        if {[regexp {^(INV|CKINV)} $master]} { incr inner }
        set inversions [expr {$inversions + $inner}]
        lappend stops {*}$found
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  return $stops
}

set report [open $out_dir/$design.chains w]
set faults 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
  set net [[$block findBTerm $bterm] getNet]
  set flops 0
  set inversions 0
  set lanes {}
  set end ""
  set seen {}
  while {$net ne "NULL" && $end eq ""} {
    set stops [chain_step $net inversions]
    if {[llength $stops] != 1} {
      puts "export: chain $chain forks or stops after $flops flops at net [$net getName] ([llength $stops] stops)"
      break
    }
    lassign [lindex $stops 0] kind object bit
    switch $kind {
      flop {
        if {[dict exists $seen [$object getName]]} { puts "export: chain $chain loops"; break }
        dict set seen [$object getName] 1
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      lane {
        lappend lanes "[$object getName]:$bit"
        set net [[$object findITerm "scan_out\[$bit\]"] getNet]
      }
      port {
        set end $object
      }
    }
  }
  if {$end eq ""} { incr faults }
  puts $report [format "chain %-3s in %-13s out %-14s flops %-5d inversions %-5d lanes %s" \
    $chain $bterm [expr {$end eq "" ? "none" : $end}] $flops $inversions [expr {[llength $lanes] ? [join $lanes ,] : "-"}]]
}
close $report
puts "export: chains in $out_dir/$design.chains"
if {$faults} { error "export: $faults chains do not reach a scan output" }
