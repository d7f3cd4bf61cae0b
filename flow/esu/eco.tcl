# ==========================================================================
# eco.tcl  routed top repair on extracted parasitics, one mode
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode   $::env(ECO_MODE)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

open_top_corners $input
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $backend_dont_use_cells
unset_dont_use $delay_cells

# The tree is balanced on estimated clock wires, and its extracted
# latencies differ by up to 150 ps at the lanes, so hold and setup are
# repaired again on the routed wires. A round reroutes its changes, which
# moves the slack of nearby nets by a few ps, so up to three rounds run.
set block [ord::get_db_block]
set spef $build_dir/[file rootname [file tail $output]].spef

# A south pin feeds both ingress entries, and the hold repairs before and
# after routing leave its delay cells with far more hold slack at FF than
# the paths need (R025: +24 to +42 ps on failing entries, each ps of it
# paid about 2.4 times over at SS). Before each functional repair, each
# failing south path gives up the one delay cell on its longest path that
# leaves the most hold slack at FF over every register behind it, as long
# as that stays above this floor. The floor keeps 1 ps over the functional
# margin for the shift mode, whose repair ran before. One cell goes per
# path and round, since the slacks are not timed again in between.
set trim_hold_floor [expr {[dict get $eco_hold_margin func] + 1}]

# Where no cell can go, every RVT delay cell and buffer on the failing
# path becomes its SLVT twin, which has the same footprint and pins, and
# the hold repair that follows pads the path again with LVT and SLVT cells
# alone. An RVT buffer gives 2.4 ps at SS for each ps of hold at FF, an
# SLVT one 1.7 (HB1xp67: 14.6 against 8.8 ps), so the same hold costs the
# path about 30% less setup. On the first base that holds the late change's
# net, the south beat paths ended at -10.7 ps on the router with RVT
# padding held at the floor, and above +5 ps with it.

# South paths count as failing below this setup slack at SS, since sign-off
# read them up to 2.8 ps below the router (R025).
set trim_setup_below [expr {$eco_setup_margin + 5}]

proc pin_delay_min {input output} {
  expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}
}

proc trim_south_padding {} {
  global trim_hold_floor trim_setup_below
  set removed {}
  set swapped 0
  set loads {}
  set locked [dict create]
  foreach pin [get_pins -quiet {u_ingress.*/D}] {
    if {[get_property $pin slack_max] >= $trim_setup_below} continue
    set chain {}
    set best ""
    set swap {}
    set best_left $trim_hold_floor
    # The delay cells on the path's longest branch, from the register back
    # to the port, past any logic between them
    set drivers {}
    foreach point [get_property [find_timing_paths -to $pin -path_delay max] points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output" && ![catch {get_cells -of_objects $point_pin} cell] && $cell ne ""} {
        lappend drivers $point_pin
      }
    }
    foreach driver [lreverse $drivers] {
      set cell [get_cells -of_objects $driver]
      if {![string match *BUF* [get_property $cell ref_name]] && ![string match HB* [get_property $cell ref_name]]} continue
      set name [get_name $cell]
      lappend chain $name
      set input [get_pins -of_objects $cell -filter "direction == input"]
      if {[string match hold* $name]} {
        set delay [pin_delay_min $input $driver]
        set left [expr {[get_property $driver slack_min] - $delay}]
        if {$left >= $best_left} {
          set best $name
          set best_left $left
        }
        if {[string match *_R [get_property $cell ref_name]]} { lappend swap $name }
      }
    }
    if {$best eq "" && ![llength $swap]} continue
    set busy 0
    foreach name $chain { if {[dict exists $locked $name]} { set busy 1 } }
    if {$busy} continue
    foreach name $chain { dict set locked $name 1 }
    if {$best eq ""} {
      foreach name $swap {
        set inst [[ord::get_db_block] findInst $name]
        set master [string map {_R _SL} [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr swapped
      }
      continue
    }
    lappend removed $best
    set output [get_pins -of_objects [get_cells $best] -filter "direction == output"]
    foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set full [get_full_name $sink]
      set cut [string last / $full]
      lappend loads [list [string range $full 0 [expr {$cut - 1}]] [string range $full [expr {$cut + 1}] end]]
    }
  }
  if {[llength $removed]} { remove_buffers {*}$removed }
  puts "eco func: [llength $removed] delay cells taken off the south inputs' paths, $swapped made SLVT"
  return $loads
}

# Hold repair pads a net that a register input shares with other branches,
# or leaves it, where one of those branches has little setup slack (RSZ-0064):
# on the first layout with the half-pitch M6 straps, the functional repair
# left u_ingress.edge_ready_q at +1.8 ps of hold at FF with 51 ps of setup
# at SS, since its input edge_valid also feeds the south paths that close
# within 5 ps. Each register input that still lies under the hold margin
# and keeps this much setup slack gets a delay cell of its own ahead of the
# pin, which no other path passes. The cell takes 17 to 27 ps at SS and 10
# to 15 ps at FF on such a pin, so the register keeps at least 30 ps of
# setup slack before it.
set hold_pad_cell HB1xp67_ASAP7_75t_L
set hold_pad_setup_keep 30

proc pad_missed_hold {margin setup_keep} {
  global hold_pad_cell
  set padded 0
  foreach pin [all_registers -data_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *DFF* $ref] && ![string match SDF* $ref]} continue
    if {[get_property $pin slack_min] >= $margin} continue
    if {[get_property $pin slack_max] < $setup_keep} continue
    insert_buffer -buffer_cell $hold_pad_cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad_net
    incr padded
  }
  return $padded
}

# A south control register, such as u_ingress.entry_valid[1], meets hold
# through the delay cells on its port's trunk, and its longest path runs
# through the same cells and then through several gates. Where its hold
# path leaves the longest one, at a gate's input, that input gets a delay
# cell of its own if the paths through it keep the setup slack, so that
# the register no longer holds the trunk's cells for hold.
proc pad_short_branches {setup_keep} {
  global trim_setup_below hold_pad_cell
  set padded [dict create]
  foreach pin [get_pins -quiet {u_ingress.*/D}] {
    if {[get_property $pin slack_max] >= $trim_setup_below} continue
    set short {}
    set long {}
    foreach point [get_property [find_timing_paths -to $pin -path_delay min] points] { lappend short [get_property $point pin] }
    foreach point [get_property [find_timing_paths -to $pin -path_delay max] points] { lappend long [get_property $point pin] }
    set short [lreverse $short]
    set long [lreverse $long]
    set branch ""
    for {set i 0} {$i < min([llength $short], [llength $long])} {incr i} {
      if {[get_full_name [lindex $short $i]] ne [get_full_name [lindex $long $i]]} {
        set branch [lindex $short $i]
        break
      }
    }
    if {$branch eq "" || [get_property $branch direction] ne "input"} continue
    if {[catch {get_cells -of_objects $branch} cell] || $cell eq ""} continue
    set name [get_full_name $branch]
    if {[dict exists $padded $name]} continue
    if {[get_property $branch slack_max] < $setup_keep} continue
    insert_buffer -buffer_cell $hold_pad_cell -load_pins $branch -buffer_name hold_branch -net_name hold_branch_net
    dict set padded $name 1
  }
  return [dict size $padded]
}

# The two modes take their port budgets from different reference
# registers, which lie on different copies of the core clock mux, so the
# south inputs' hold at FF can read lower in shift than in func on the
# same paths (R030: 14.7 ps lower on every beat register, which the
# functional repair had padded to +10 ps). The shift repair writes each
# ingress register's hold in shift. The functional repair counts the south
# inputs earlier by the largest difference, less the gap between the two
# modes' hold margins, so that its padding, its trim floor and its end
# condition cover the shift mode as well.
set south_shift_hold [file rootname [expr {$mode eq "shift" ? $output : $input}]].south_hold
set south_shift_offset 0

proc count_south_shift_offset {} {
  global south_shift_offset
  if {$south_shift_offset > 0} {
    set_input_delay {*}$::core_clock -min [expr {-$south_shift_offset}] [get_ports {edge_valid edge_data[*]}]
  }
}

proc measure_south_shift_offset {} {
  global south_shift_hold south_shift_offset eco_hold_margin
  if {![file exists $south_shift_hold]} { error "no shift hold of the south inputs at $south_shift_hold" }
  set file [open $south_shift_hold]
  set shift_slacks [dict create]
  foreach line [split [string trim [read $file]] \n] {
    dict set shift_slacks [lindex $line 0] [lindex $line 1]
  }
  close $file
  set largest 0
  set count 0
  foreach pin [get_pins -quiet {u_ingress.*/D}] {
    set name [get_full_name $pin]
    if {![dict exists $shift_slacks $name]} continue
    set largest [expr {max($largest, [get_property $pin slack_min] - [dict get $shift_slacks $name])}]
    incr count
  }
  if {!$count || $count != [dict size $shift_slacks]} {
    error "$south_shift_hold names [dict size $shift_slacks] registers, of which $count are found"
  }
  set gap [expr {[dict get $eco_hold_margin func] - [dict get $eco_hold_margin shift]}]
  set south_shift_offset [expr {max(0, $largest - $gap)}]
  puts [format "eco func: south inputs' hold %.1f ps lower in shift over %d registers, counted %.1f ps earlier" \
          $largest $count $south_shift_offset]
}

lassign [split $routing_layers -] bottom_layer top_layer

# The functional mode takes a fourth round, in which the trim can take a
# second cell off the chains that still fail.
set rounds [expr {$mode eq "func" ? 4 : 3}]

for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  global_route -start_incremental
  read_spef $spef
  read_tree_constraints $sdc
  if {$mode eq "shift"} {
    puts "eco shift round $round: [derate_ring_clock_branch $ring_shift_early_derate] ring clock branch cells counted early"
  }
  if {$mode eq "func" && $round == 1} { measure_south_shift_offset }
  if {$mode eq "func"} { count_south_shift_offset }
  # Sign-off holds every pin to the libraries' default slew limit of 320 ps
  # and reads slews about 1.4 times as long as the router on the same
  # wires, so the router aims at 220 ps.
  set_max_transition $default_max_slew [current_design]

  set clean 1
  foreach corner {slow fast} {
    set setup [worst_slack -corner $corner -max]
    set hold  [worst_slack -corner $corner -min]
    puts [format "eco %s round %d %s: setup %.1f ps, hold %.1f ps" $mode $round $corner $setup $hold]
    if {$hold < [dict get $eco_hold_done $mode] || ($mode eq "func" && $corner eq "slow" && $setup < $eco_setup_margin)} { set clean 0 }
  }

  # Case analysis holds scan_enable in both modes and hides its tree from
  # the slew check, while sign-off checks every pin. Slew and capacitance
  # are checked and repaired with it lifted (24 SE pins at 351 ps in R010).
  unset_case_analysis [get_ports $scan_enable_port]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set limit_misses [regexp -all {VIOLATED} $limits]
  puts "eco $mode round $round: $limit_misses slew and capacitance misses"
  if {$limit_misses} { set clean 0 }
  if {$clean} {
    global_route -end_incremental
    break
  }

  # ------------------------------------------------------------------------
  # Repair
  # ------------------------------------------------------------------------

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  set trimmed_loads {}
  if {$mode eq "func"} {
    set trimmed_loads [trim_south_padding]
    puts "eco func: [pad_short_branches $hold_pad_setup_keep] short branches of failing south paths padded"
  }

  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  read_tree_constraints $sdc
  if {$mode eq "shift"} { derate_ring_clock_branch $ring_shift_early_derate }
  if {$mode eq "func"} { count_south_shift_offset }
  set_max_transition $default_max_slew [current_design]
  # The functional hold repair pads with LVT and SLVT cells (see the
  # SLVT twins above).
  if {$mode eq "func"} { set_dont_use {BUF*_ASAP7_75t_R} }
  repair_timing -hold -hold_margin [dict get $eco_hold_margin $mode] -setup_margin $eco_hold_setup_margin {*}[missed_hold_options] -max_utilization 70
  if {$mode eq "func"} { unset_dont_use {BUF*_ASAP7_75t_R} }
  if {$mode eq "func"} {
    puts "eco func: [pad_missed_hold [dict get $eco_hold_margin func] $hold_pad_setup_keep] register inputs padded alone"
  }
  if {$mode eq "func"} { repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 70 }
  pad_lane_choice
  detailed_placement

  # Wires of every net on a new, moved or resized cell are removed, so
  # that the router connects them afresh.
  set touched [dict create]
  foreach load $trimmed_loads {
    lassign $load name pin
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    dict set touched [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco $mode round $round: [dict size $touched] nets to route again"
  global_route -end_incremental
  check_placement -verbose

  detailed_route \
    -output_drc $build_dir/reports/[file rootname [file tail $output]].drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -verbose 1
}

if {$mode eq "shift"} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
  read_tree_constraints $sdc
  derate_ring_clock_branch $ring_shift_early_derate
  set file [open $south_shift_hold w]
  foreach pin [get_pins -quiet {u_ingress.*/D}] {
    puts $file "[get_full_name $pin] [get_property $pin slack_min]"
  }
  close $file
}

save_stage $output
