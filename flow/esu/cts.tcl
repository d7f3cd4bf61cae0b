# ==========================================================================
# cts.tcl  top clock tree and repair at both corners
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The routed layout, on which the reference registers are picked, does not
# exist yet: the budgets count from the register nearest the mean here.
set reference_estimate 1

open_top_corners $build_dir/3_place.odb
if {[read_checked_sdc $func_sdc]} { error "functional constraints name objects that do not exist" }
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $backend_dont_use_cells
unset_dont_use $delay_cells

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder would put the four SRAMs on a macro branch of their own,
# clocked well ahead of the registers around them. Their clock pins are
# taken off the root here and joined to the nearest register leaf below.
set block [ord::get_db_block]
set srams {}
foreach inst [concat [instances_of $merge_ram] [instances_of $queue_ram]] {
  set pin [$inst findITerm $sram_clock_pin]
  lappend srams [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# --------------------------------------------------------------------------
# Clock muxes
# --------------------------------------------------------------------------

# Synthesis maps each clock mux to an OA222 that takes the clock on two
# pins, one of them for the consensus term. Timing then launches through
# one pin and captures through the other, which cost every port path about
# 12 ps at the slow corner. Each mux is rebuilt as an AO22 that takes the
# clock once. The consensus term only masks a glitch while the select
# changes, and scan_mode changes only with both clocks stopped.
set mux_cell AO22x2_ASAP7_75t_SL
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *clock_mux/* [$inst getName]] && [string match OA222* [[$inst getMaster] getName]]} {
    lappend muxes $inst
  }
}
if {![info exists muxes]} { error "cts: no OA222 clock mux found" }
foreach old_mux $muxes {
  set net [dict create]
  foreach pin {A1 A2 B1 B2 C1 C2 Y} { dict set net $pin [[$old_mux findITerm $pin] getNet] }
  if {[dict get $net B2] ne [dict get $net C2] || [dict get $net A2] ne [dict get $net C1]} {
    error "cts: [$old_mux getName] is not the expected clock mux"
  }
  set name [$old_mux getName]
  set location [$old_mux getLocation]
  odb::dbInst_destroy $old_mux
  set new_mux [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $mux_cell] $name]
  $new_mux setLocation {*}$location
  $new_mux setPlacementStatus PLACED
  foreach {pin from} {A1 B2 A2 A1 B1 A2 B2 B1 Y Y} {
    [$new_mux findITerm $pin] connect [dict get $net $from]
  }
  puts "cts: $name rebuilt as $mux_cell"
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The lanes stay on the root, so the tree meets their clock pins early by
# the insertion delay that their views state.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}[tree_bound_options $clock_max_skew $clock_max_slew]

# A leaf is a tree net that drives register clock pins and hangs from the
# root, or from a copy of the clock mux that the tree builder made, through
# buffers alone. A leaf behind a clock gate would stop the
# SRAM's clock whenever that gate closes.
proc ungated {net root_name} {
  while {[$net getName] ne $root_name} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match *clock_mux* [$driver getName]]} { return 1 }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc leaf_nets {root_name} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated $net $root_name]} continue
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
  return $leaves
}

set root_name [lindex $srams 0 1]
set leaves [leaf_nets $root_name]
if {![llength $leaves]} { error "cts: no ungated register leaf found for the SRAM clocks" }
# Each SRAM takes a leaf of its own and a buffer beside its clock pin, so
# that the leaf drives one small input. Two SRAM pins on one BUFx4 leaf
# left 20 clock pins at 155 ps of slew.
set taken {}
foreach entry $srams {
  lassign $entry inst root_name
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {[$net getName] in $taken} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no free register leaf for [$inst getName]" }
  lappend taken [$best getName]
  $pin connect $best
  set label [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  insert_buffer -buffer_cell $sram_clock_buffer -net [$best getName] \
    -load_pins [get_pins "[$inst getName]/$sram_clock_pin"] \
    -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name ${label}_clock_buffer -net_name ${label}_clock
  puts [format "cts: %s clock on %s, %.1f um from its driver" [$inst getName] [$best getName] [to_microns $best_distance]]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The port budgets take the reference register nearest the mean clock
# arrival when the constraints are read, so they are read again each time
# the parasitics change.
estimate_parasitics -placement
read_tree_constraints $func_sdc
count_south_inputs_later core_clock
report_clock_skew -digits 1
report_clock_latency -digits 1

# Hold first, so that setup repair sees the hold buffers that the port
# paths take at the fast corner.
repair_design {*}[case_port_options]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}[missed_hold_options] -max_utilization 70
repair_timing -setup -max_utilization 70
pad_lane_choice
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_tree_constraints $func_sdc
foreach corner {slow fast} {
  puts [format "cts %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
    [total_negative_slack -corner $corner -max]]
}

save_stage $build_dir/4_1_cts.odb
