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
# SRAM clock pins off the tree
# ------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here
# and hung on the nearest register branch once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  set clock_net [$pin getNet]
  $pin disconnect
  lappend srams $inst
}

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers are those that drive register clock pins.
proc clock_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer, fed
# from the same net, so that it sits at the registers' depth of the tree.
set leaves [clock_leaf_buffers]
if {![llength $leaves]} { error "cts: no clock leaf buffers found" }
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
  $pin connect $feed
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list [$sram getName]/$sram_clock_pin] \
    -location $location -buffer_name [$sram getName]_clock_buffer -net_name [$sram getName]_clock
  puts [format "cts: %s clocked beside %s from %s" [$sram getName] [$best getName] [$feed getName]]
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
report_cts -out_file $build_dir/reports/4_cts.tree.rpt

if {$share > $slvt_share_limit} { error "cts: SLVT share above [expr {100 * $slvt_share_limit}]%" }

save_stage $build_dir/4_cts.odb
