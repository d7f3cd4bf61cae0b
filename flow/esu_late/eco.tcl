# ==========================================================================
# eco.tcl  late change patched into the routed top
# ==========================================================================

source [file join [file dirname [info script]] .. esu settings.tcl]
source [file join [file dirname [info script]] change.tcl]

set base_odb   $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set late_dir   $::env(ECO_DIR)
file mkdir $late_dir/reports

open_top_corners $base_odb
set_platform_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
source $patch_file

set block [ord::get_db_block]
set db    [ord::get_db]

# The base holds the nets that the change takes over against repair
# (hold_late_takeovers); the change releases them.
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 0
    puts "eco: net [$net getName] released"
  }
}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# The database keeps the brackets of a register's name escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB\d)} [[$inst getMaster] getName]
}

# The net that feeds a pin, behind any repair buffers
proc root_net {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
    set net [pin_net [$driver getInst] A]
  }
}

# The net behind an input port's buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

proc locate {locator} {
  lassign $locator kind name
  switch $kind {
    qn   { return [pin_net [find_inst $name] QN] }
    d    { return [pin_net [find_inst $name] D] }
    root { return [root_net [pin_net [find_inst $name] D]] }
    port { return [port_net $name] }
    default { error "eco: unknown locator $locator" }
  }
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# --------------------------------------------------------------------------
# Base figures
# --------------------------------------------------------------------------

set base_places [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
remove_fillers

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------

# Each new register is a scan flop, placed by the registers it reads and
# feeds, chained after the nearest register of its domain and clocked from
# the nearest leaf buffer with that register's clock root.
set new_flops [dict create]
foreach entry $late_registers {
  lassign $entry name domain near
  set xs {}
  set ys {}
  foreach other $near {
    lassign [location_of [find_inst $other]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set flop [odb::dbInst_create $block [$db findMaster $late_flop_cell] [db_name $name]]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict set new_flops $name $flop
  set qn [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _} $name]_qn"]
  [$flop findITerm QN] connect $qn
}

# --------------------------------------------------------------------------
# Patch logic
# --------------------------------------------------------------------------

proc patch_net {name} {
  global patch_nets block
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block "eco_net_[dict size $patch_nets]"]
  }
  dict get $patch_nets $name
}

set patch_nets [dict create]
foreach port $patch_ports {
  lassign $port name direction net
  if {$direction ne "input"} continue
  set locator [dict get $patch_inputs $name]
  if {[lindex $locator 0] eq "new"} {
    set target [pin_net [dict get $new_flops [lindex $locator 1]] QN]
  } else {
    set target [locate $locator]
  }
  dict set patch_nets $net $target
  touch $target
}

set new_cells {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_$name"]
  lappend new_cells $inst
  foreach {pin net} $pins {
    if {$net eq ""} continue
    set target [patch_net $net]
    [$inst findITerm $pin] connect $target
    touch $target
  }
}

# Outputs take the place of the base's nets
set orphaned {}
foreach port $patch_ports {
  lassign $port name direction net
  if {$direction ne "output"} continue
  set source [patch_net $net]
  lassign [dict get $patch_outputs $name] kind register
  if {[dict exists $new_flops $register]} {
    set inst [dict get $new_flops $register]
  } else {
    set inst [find_inst $register]
  }
  switch $kind {
    d {
      set pin [$inst findITerm D]
      touch [$pin getNet]
      if {[$pin getNet] ne "NULL"} { lappend orphaned [$pin getNet] }
      $pin disconnect
      $pin connect $source
    }
    loads {
      set old [root_net [pin_net $inst D]]
      touch $old
      lappend orphaned $old
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match eco_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $source
      }
    }
    default { error "eco: unknown target $kind" }
  }
  touch $source
}

# --------------------------------------------------------------------------
# Clocks and scan
# --------------------------------------------------------------------------

# A leaf is a clock net driven by a buffer of the tree, or by a copy of a
# clock mux, which the small ring_clk tree uses as its leaves.
proc nearest_register {flop pattern} {
  set best ""
  set best_distance 1e18
  lassign [location_of $flop] x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || ![is_register $inst] || ![string match $pattern [$inst getName]]} continue
    if {[string match eco_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set driver [net_driver $clock]
    if {$driver eq ""} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] && ![string match *clock_mux* [$leaf getName]]} continue
    lassign [location_of $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance >= $best_distance} continue
    # A neighbour whose chain link crosses into another clock domain
    # would leave the new flop on that crossing without the link's hold
    # padding.
    set link [next_link $inst]
    if {$link eq "" || ![string match $pattern [[$link getInst] getName]]} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} { error "eco: no register of [$flop getName]'s domain on a leaf" }
  return $best
}

# The chain link behind a flop. A new flop goes in ahead of the first load
# on its QN net that leads to the next flop's SI pin through buffers and
# inverters of one load each, so that any hold padding of the link stays
# between the new flop and the next one. Where the link shares a buffer
# with other loads, the new flop goes in at the SI pin itself.
proc next_link {flop} {
  set start [pin_net $flop QN]
  foreach first [$start getITerms] {
    if {[$first isOutputSignal]} continue
    set iterm $first
    while 1 {
      if {[[$iterm getMTerm] getName] eq "SI"} { return $first }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} break
      set loads [lsearch -all -inline -not -exact [[pin_net $inst Y] getITerms] [$inst findITerm Y]]
      if {[llength $loads] != 1} break
      set iterm [lindex $loads 0]
    }
  }
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} { lappend nets [pin_net $inst Y] }
    }
  }
  return ""
}

# The net at the top of a clock's buffer chain: the tree's root, a clock
# gate's output or a clock mux's, so that two leaves with the same root
# carry the same clock, gated alike.
proc clock_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return $net }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

# The clock leaf of a new register: the leaf buffer's net nearest to it
# among the registers whose clock has the chain neighbour's root. The chain
# neighbour of a register placed by loads in another unit can lie far away,
# and its leaf then drives a long wire (122 ps of clock slew at TT, against
# 60, on the 1.0 GHz base).
proc nearest_leaf {flop neighbour} {
  set root [clock_root [pin_net $neighbour CLK]]
  set best [pin_net $neighbour CLK]
  lassign [location_of $flop] x y
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || ![is_register $inst] || [string match eco_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set driver [net_driver $clock]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance >= $best_distance} continue
    if {[clock_root $clock] ne $root} continue
    set best $clock
    set best_distance $distance
  }
  return $best
}

set scan_enable_net ""
dict for {name flop} $new_flops {
  set domain [lindex [lsearch -exact -index 0 -inline $late_registers $name] 1]
  set neighbour [nearest_register $flop $domain]
  set leaf [nearest_leaf $flop $neighbour]
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  [$flop findITerm SE] connect [pin_net $neighbour SE]
  set link [next_link $neighbour]
  if {$link eq ""} { error "eco: [$neighbour getName] has no chain link behind it" }
  set link_net [$link getNet]
  $link disconnect
  $link connect [pin_net $flop QN]
  [$flop findITerm SI] connect $link_net
  touch $link_net
  touch [pin_net $flop QN]
  touch [pin_net $neighbour CLK]
  puts [format "eco: %s clocked from %s, chained after %s, before %s" $name [$leaf getName] [$neighbour getName] [[$link getInst] getName]]
}

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------

# Only the drivers of nets that lost loads are looked at, so that cells
# the base leaves unloaded on purpose stay.
set removed {}
set candidates {}
foreach net $orphaned {
  if {[set driver [net_driver $net]] ne ""} { lappend candidates [$driver getInst] }
}
while {[llength $candidates]} {
  set candidates [lassign $candidates inst]
  if {[lsearch -exact $removed [$inst getName]] >= 0} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst] || [regexp {^(TAP|FILL|DECAP|ICG)} [$master getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
  }
  if {$loaded} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    touch $net
    if {[$iterm isInputSignal] && [set driver [net_driver $net]] ne ""} { lappend candidates [$driver getInst] }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] cells left without loads removed"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Each patch cell starts at the median of the cells that drive its inputs
# and of the loads of its outputs, so that the wide nets it taps (degree,
# threshold, the split) do not pull it away from its own logic. The
# threshold registers sit by the lanes that they set, up to 300 um west of
# the balancer, and four of the compare's gates read two threshold bits
# each: counted in, they drew those gates west, and the path from the
# degree registers crossed the die there and back (on the base with the
# half-pitch M6 straps: -1028 ps before repair, which the repair could not
# take back). The drivers named here are left out of a cell's median while
# it has other connections, so that each threshold bit crosses once.
set far_drivers {u_settings.cfg_threshold*}

proc is_far_driver {inst} {
  global far_drivers
  foreach pattern $far_drivers {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    set near_xs {}
    set near_ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      } else {
        set others [net_driver $net]
      }
      foreach other $others {
        if {$other eq ""} continue
        lassign [location_of [$other getInst]] x y
        lappend xs $x
        lappend ys $y
        if {![is_far_driver [$other getInst]]} {
          lappend near_xs $x
          lappend near_ys $y
        }
      }
      if {![$iterm isOutputSignal] && [net_driver $net] eq "" && [llength [$net getBTerms]]} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        lappend near_xs [$box xMin]
        lappend near_ys [$box yMin]
      }
    }
    if {[llength $near_xs]} {
      $inst setLocation [median $near_xs] [median $near_ys]
    } elseif {[llength $xs]} {
      $inst setLocation [median $xs] [median $ys]
    }
    $inst setPlacementStatus PLACED
  }
}

# Every new cell starts on a site of the row it lies in, so that the
# legalizer, which leaves legal cells alone, sees it as a cell to place.
proc snap_to_row {inst} {
  lassign [$inst getLocation] x y
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + $site * (($x - [$box xMin]) / $site)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    return
  }
}

set new_insts [concat [dict values $new_flops] $new_cells]
foreach inst $new_insts { snap_to_row $inst }
set new_names [lmap inst $new_insts {$inst getName}]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_names} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -report_file_name $late_dir/reports/eco_place.rpt
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name $late_dir/reports/eco_check.rpt

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $late_dir/reports/eco.drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# The patch taps nets that the base sized for their old loads, so setup,
# hold, slew and capacitance are repaired on extracted wires, as in the
# base's own last stage. Only new and resized cells may move.
set_dont_use $backend_dont_use_cells
unset_dont_use $delay_cells
set spef $late_dir/eco.spef

# The patch's paths are padded for hold up to the base's own worst hold at
# most. A margin above it padded every base path below it, over 1,000 cells
# on a base whose fast corner ended at 6.9 ps.
set hold_margin_late ""

# The patch's path into cfg_keep_whole ended within a few ps of zero at the
# slow corner at 900 MHz, and flat timing read it 14 ps below the router's
# own extraction (-6.3 against +8.1 ps on a rebuilt base); the repair then
# aimed 15 ps past zero. At 1.0 GHz that path has some 50 ps, and a margin
# of 15 ps on every path sized up about 400 of the base's cells in the
# south band, where the base ends at +5 ps, and legalizing them moved 470
# cells. The repair now aims at the base's own routed margin, and a fourth
# round checks the third one's repair.
set setup_margin_late $eco_setup_margin

for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  global_route -start_incremental
  read_spef $spef
  read_tree_constraints $func_sdc
  set_max_transition $default_max_slew [current_design]

  set clean 1
  foreach corner {slow fast} {
    set setup [worst_slack -corner $corner -max]
    set hold  [worst_slack -corner $corner -min]
    puts [format "eco round %d %s: setup %.1f ps, hold %.1f ps" $round $corner $setup $hold]
    if {$hold < 0 || ($corner eq "slow" && $setup < $setup_margin_late) || $setup < 0} { set clean 0 }
    if {$round == 1} {
      if {$hold_margin_late eq ""} { set hold_margin_late [dict get $eco_hold_margin func] }
      set hold_margin_late [expr {max(0.0, min($hold_margin_late, $hold))}]
    }
  }
  if {$round == 1} { puts [format "eco: hold margin %.1f ps, setup margin %.1f ps" $hold_margin_late $setup_margin_late] }
  unset_case_analysis [get_ports $scan_enable_port]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set limit_misses [regexp -all {VIOLATED} $limits]
  puts "eco round $round: $limit_misses slew and capacitance misses"
  if {$limit_misses} { set clean 0 }
  if {$clean} {
    global_route -end_incremental
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  read_tree_constraints $func_sdc
  set_max_transition $default_max_slew [current_design]
  repair_timing -setup -setup_margin $setup_margin_late -max_utilization 70
  repair_timing -hold -hold_margin $hold_margin_late -setup_margin $eco_hold_setup_margin {*}[missed_hold_options] -max_utilization 70

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
    if {$inst in $new_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { snap_to_row $inst }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  check_placement -verbose
  detailed_route \
    -output_drc $late_dir/reports/eco_repair.drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -verbose 1
}

# --------------------------------------------------------------------------
# Fill and counts
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
if {[count_open_supplies]} { error "eco: supply pins are open after fill" }

set added 0
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    incr added
  } elseif {[dict get $base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: cells added $added, moved $moved, removed [llength $removed]"
write_figures $late_dir/eco.figures [dict create \
  cells_added   $added \
  cells_moved   $moved \
  cells_removed [llength $removed] \
  nets_routed   [dict size $touched]]

save_stage $late_dir/6_final.odb
write_verilog $late_dir/6_final.v
