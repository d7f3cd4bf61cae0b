# ==========================================================================
# cts.tcl  lane clock tree and timing repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage_at $build_dir/3_place.odb $repair_corners
if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Pins clear of the straps
# ------------------------------------------------------------------------

# The pins were placed before the power grid, and M5 straps run out to the
# north and south edges. An M5 pin on or beside a strap leaves the router
# shorts and end-of-line faults, so such pins are moved along the edge to
# the nearest free track.
proc strap_spans {layer clearance} {
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  return $spans
}

proc pin_is_clear {x half_width spans taken spacing} {
  foreach span $spans {
    if {$x + $half_width > [lindex $span 0] && $x - $half_width < [lindex $span 1]} { return 0 }
  }
  foreach other $taken {
    if {abs($other - $x) < $spacing} { return 0 }
  }
  return 1
}

set pin_layer  [[ord::get_db_tech] findLayer M5]
set pin_pitch  [$pin_layer getPitchX]
set clearance  [expr {round(0.072 * $dbu)}]
set spans      [strap_spans $pin_layer $clearance]
set die        [$block getDieArea]

set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $pin_layer} continue
      set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : ""}]
      if {$edge eq ""} continue
      dict lappend edge_pins $edge [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set moved 0
dict for {edge pins} $edge_pins {
  set taken [lmap pin $pins { expr {([lindex $pin 1] + [lindex $pin 3]) / 2} }]
  foreach pin $pins {
    lassign $pin name x_min y_min x_max y_max
    set x [expr {($x_min + $x_max) / 2}]
    set half_width [expr {($x_max - $x_min) / 2}]
    set others [lsearch -all -inline -not -exact $taken $x]
    if {[pin_is_clear $x $half_width $spans $others [expr {2 * $pin_pitch}]]} continue
    set found ""
    for {set step 1} {$step < 200 && $found eq ""} {incr step} {
      foreach candidate [list [expr {$x + $step * $pin_pitch}] [expr {$x - $step * $pin_pitch}]] {
        if {[pin_is_clear $candidate $half_width $spans $taken [expr {2 * $pin_pitch}]]} {
          set found $candidate
          break
        }
      }
    }
    if {$found eq ""} { error "cts: no free track for pin $name" }
    set y [expr {($y_min + $y_max) / 2.0}]
    set size [list [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}]]
    place_pin -pin_name $name -layer M5 -location [list [expr {double($found) / $dbu}] [expr {$y / $dbu}]] -pin_size $size
    set taken [lreplace $taken [lsearch -exact $taken $x] [lsearch -exact $taken $x] $found]
    incr moved
  }
}
puts "cts: $moved M5 pins moved off the straps"

# ------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here
# and hung on the nearest register branch once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm $sram_clock_pin] disconnect
  lappend srams $inst
}

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tree_bound_options $clock_max_skew] -apply_ndr none

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net is ungated when buffers alone lead from it back to the clock port.
# A leaf behind a clock gate would stop an SRAM's clock whenever that gate
# closes.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

# Leaf buffers are those that drive register clock pins from an ungated
# net.
proc clock_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![ungated $input]} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Each SRAM is hung on the net that feeds the nearest leaf buffer, one
# buffer ahead of the registers. Clocked at the registers' mean it would
# be taken as the reference pin of the port budgets by the router's timer,
# which counts it as a sink, while sign-off leaves macros out.
set leaves [clock_leaf_buffers]
if {![llength $leaves]} { error "cts: no ungated clock leaf buffers found" }
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [pin_center $pin] x y
  set best ""
  foreach leaf $leaves {
    lassign [inst_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  if {![ungated $feed]} { error "cts: [$sram getName] would hang behind a clock gate" }
  $pin connect $feed
  puts [format "cts: %s clocked from %s beside %s" [$sram getName] [$feed getName] [$best getName]]
}
detailed_placement

# ------------------------------------------------------------------------
# Budgets against the tree
# ------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }
set_propagated_clock [all_clocks]

# The scan enable is left free here, so that hold repair also covers the
# shift paths, which are timed in a mode of their own at sign-off.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

report_clock_skew
foreach corner $repair_corners {
  puts "cts: $corner setup [format %.1f [worst_slack -max -corner $corner]] ps"
}

# ------------------------------------------------------------------------
# Input port buffers
# ------------------------------------------------------------------------

# A weak port buffer on a long wire to its port register costs the slow
# corner its setup margin twice, in delay and in the register's setup
# time, and hold repair at the fast corner would size it down further.
# Every data input's buffer is made strong and kept, so that hold buffers
# are added instead.
set resized 0
foreach port [get_ports -quiet {beat_* cfg_*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    replace_cell [$inst getName] $port_input_buffer
    set_dont_touch [get_cells [$inst getName]]
    incr resized
  }
}
puts "cts: $resized input port buffers made $port_input_buffer"

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

# SLVT is kept for this step alone.
unset_dont_use $slvt_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $slvt_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------

lassign [slvt_share] slvt standard
set share [expr {double($slvt) / $standard}]
puts [format "cts: %d of %d cells SLVT (%.1f%%)" $slvt $standard [expr {100 * $share}]]

set figures [dict create cells $standard slvt_cells $slvt slvt_share [format %.4f $share]]
foreach corner $repair_corners {
  dict set figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
  dict set figures hold_wns_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
}
write_figures $build_dir/4_cts.figures $figures
file mkdir $build_dir/reports
report_cts -out_file $build_dir/reports/4_cts.tree.rpt

if {$share > $slvt_share_limit} { error "cts: SLVT share above [expr {100 * $slvt_share_limit}]%" }

save_stage $build_dir/4_cts.odb
