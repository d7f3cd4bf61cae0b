# ==========================================================================
# scan.tcl  scan flop swap and chain stitching by location
# ==========================================================================

# ------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------

# The router has no scan insertion, so the database is edited. SDFH has
# only QN, like DFFHQN, and stores the same value in capture, so no logic
# changes. Scan inputs stay open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  global scan_swap_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master_name -> base flavour]} continue
    if {![dict exists $scan_swap_map $base]} continue
    set scan_master [$db findMaster [dict get $scan_swap_map $base]$flavour]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# ------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain takes an equal strip of the placed flops from west to east,
# runs north along the strip's west half and back south along its east
# half, so that both ends lie near the scan pins on the south edge.
proc stitch_scan_chains {in_ports out_ports avoid_last} {
  set block [ord::get_db_block]
  set chain_count [llength $in_ports]

  set masters [scan_masters]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "[$inst getName] is stitched already" }
    lassign [inst_center $inst] x y
    lappend flops [list [$inst getName] $x $y $inst]
  }
  # Names break ties, so the order repeats from run to run.
  set flops [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 0 $flops]]]

  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap flop [concat $north $south] { lindex $flop 3 }]

    # Keep a synchronizer's first stage off the end of the chain.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [matches_any [[lindex $order $end] getName] $avoid_last]} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    connect_chain $order [lindex $in_ports $chain] [lindex $out_ports $chain]
    lappend lengths [llength $order]
  }
  return $lengths
}

proc scan_masters {} {
  global scan_swap_map
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(SDFH[A-Za-z0-9]+)_ASAP7} [$master getName] -> base] && $base in [dict values $scan_swap_map]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The RTL ties the scan outputs low. Each port is moved off its tie cell
# onto the last flop's output net, and the tie cell is removed.
proc connect_chain {order in_port out_port} {
  set block [ord::get_db_block]
  set previous_net [[$block findBTerm $in_port] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $previous_net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$inst getName]_scan_out]
      $output connect $previous_net
    }
  }

  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous_net
  if {$old_net ne "NULL"} { remove_dangling_driver $old_net }
}

# Removes a net and its drivers once nothing reads it, with whatever fed
# only those drivers.
proc remove_dangling_driver {net} {
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
  }
  incr readers [llength [$net getBTerms]]
  if {$readers > 0} return
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} { remove_dangling_driver $input }
    }
  }
  odb::dbNet_destroy $net
}
