# ==========================================================================
# power.tcl  top power grid over rows, SRAMs and lanes
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_top_stage $build_dir/2_3_pins.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The M7 straps are the supply pins, fed where the chip's M8 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 straps serve the top's rows and SRAMs. The lanes' M5 obstructions
# cut them back at every lane.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the cut spacing rule, so its pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# --------------------------------------------------------------------------
# SRAM and lane grids
# --------------------------------------------------------------------------

# The SRAM supply pins are M4 bars. A denser M5 layer over each SRAM joins
# them to the M6 straps. The halo stays inside the row cut, so the rails
# next to an SRAM still meet a core strap.
set sram_halo [expr {$macro_halo / 2}]
define_pdn_grid -macro -name sram -cells [list $merge_ram $queue_ram] -voltage_domains CORE \
  -halo [lrepeat 4 $sram_halo]
add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 1.0
add_pdn_stripe  -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_m6_pitch -offset 1.0
add_pdn_stripe  -grid sram -layer M7 -width $sram_m7_width -spacing 0.128 -pitch $sram_m7_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# The lanes bring their grid up to M5 pins. Each lane draws about 70 mA,
# which the drop analysis takes in at the middle of each M5 pin, so the
# M6 and M7 straps over a lane are far denser and wider than the core's.
define_pdn_grid -macro -name lane -cells esu_lane -voltage_domains CORE
add_pdn_stripe  -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $lane_m6_pitch -offset 1.0
add_pdn_stripe  -grid lane -layer M7 -width $lane_m7_width -spacing 0.128 -pitch $lane_m7_pitch -offset 1.0
add_pdn_connect -grid lane -layers {M5 M6}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Where a lane or SRAM grid meets the core grid, pdngen adds single-row V6
# arrays at the edges of some M6 and M7 crossings, 8 nm from the cuts of the
# crossing's own array, which breaks the V6 spacing rule. The crossing's own
# array joins the straps, so the single-row arrays are removed.
set single_rows 0
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[string match via6_7_*_48_1_2_* [[$box getBlockVia] getName]]} {
        odb::dbSBox_destroy $box
        incr single_rows
      }
    }
  }
}
puts "power: $single_rows single-row V6 arrays removed"

# --------------------------------------------------------------------------
# Half-pitch M6 straps
# --------------------------------------------------------------------------

# At 1.0 GHz the ingress select trees in the south band draw about 4 W/mm2,
# and the static drop there rose to 2.1% against the 2.0% limit (run R026),
# most of it along the M6 straps between M7 straps. A second set of core M6
# straps half a pitch above the first halves that run. pdngen trims each M7
# strap in the channels between lanes to the M6 straps that it crosses, and
# the M7 straps are the supply pins of release 1.1, so the second set is
# drawn here, after pdngen, with the grid's own via arrays at each M5 and M7
# crossing, and it stays clear of the lanes, the SRAMs and their grids.
# Every supply shape on M6 before the second set is drawn, which the new
# straps keep clear of
proc supply_m6_shapes {} {
  set block [ord::get_db_block]
  set shapes {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set bv [$box getBlockVia]
          if {$bv eq "NULL"} continue
          if {[[$bv getBottomLayer] getName] ne "M6" && [[$bv getTopLayer] getName] ne "M6"} continue
        } elseif {[[$box getTechLayer] getName] ne "M6"} continue
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc half_pitch_straps {net_name shift margin clearance m6_shapes} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set shift  [expr {round($shift * $dbu)}]
  set margin [expr {round($margin * $dbu)}]
  set clearance [expr {round($clearance * $dbu)}]
  set m6 [$tech findLayer M6]
  set core_top [[$block getCoreArea] yMax]

  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc inside_macro {x y macros} {
    foreach m $macros {
      lassign $m x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
  }

  # This net's straps and crossing straps by layer
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  set cross {M5 {} M7 {}}
  set templates {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set bv [$box getBlockVia]
      if {$bv eq "NULL"} continue
      set pair "[[$bv getBottomLayer] getName]-[[$bv getTopLayer] getName]"
      if {$pair ni {M5-M6 M6-M7}} continue
      lassign [$box getViaXY] vx vy
      if {[inside_macro $vx $vy $macros]} continue
      dict lappend templates $pair [list $bv $vx $vy]
      continue
    }
    set layer [[$box getTechLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer eq "M6" && [$box getDY] < [$box getDX] && ![inside_macro $cx $cy $macros]} {
      lappend straps $rect
    } elseif {$layer in {M5 M7} && [$box getDX] < [$box getDY]} {
      dict lappend cross $layer $rect
    }
  }

  # A via template is the array that pdngen put at a crossing of a core
  # strap, with its place relative to the crossing's centre.
  set via_of {}
  foreach pair {M5-M6 M6-M7} {
    set lower [lindex [split $pair -] 0]
    set upper [lindex [split $pair -] 1]
    set vertical [expr {$lower eq "M5" ? "M5" : "M7"}]
    foreach candidate [dict get $templates $pair] {
      lassign $candidate bv vx vy
      set found ""
      foreach s $straps {
        lassign $s sx0 sy0 sx1 sy1
        if {$vy < $sy0 || $vy > $sy1 || $vx < $sx0 || $vx > $sx1} continue
        foreach v [dict get $cross $vertical] {
          lassign $v ux0 uy0 ux1 uy1
          if {$vx < $ux0 || $vx > $ux1 || $vy < $uy0 || $vy > $uy1} continue
          set found [list $bv [expr {$vx - ($ux0 + $ux1) / 2}] [expr {$vy - ($sy0 + $sy1) / 2}] [expr {$ux1 - $ux0}]]
          break
        }
        if {$found ne ""} break
      }
      if {$found ne ""} { dict set via_of $vertical $found; break }
    }
    if {![dict exists $via_of $vertical]} { error "power: no $pair via template on $net_name" }
  }

  set added 0
  set vias 0
  foreach s $straps {
    lassign $s sx0 sy0 sx1 sy1
    set ny0 [expr {$sy0 + $shift}]
    set ny1 [expr {$sy1 + $shift}]
    if {$ny1 > $core_top - $margin} continue
    # The strap is cut where it would come near a macro or a supply shape on M6
    set segments [list [list $sx0 $sx1]]
    set keepouts {}
    foreach m $macros {
      lassign $m mx0 my0 mx1 my1
      if {$ny1 + $margin < $my0 || $ny0 - $margin > $my1} continue
      lappend keepouts [list [expr {$mx0 - $margin}] [expr {$mx1 + $margin}]]
    }
    foreach r $m6_shapes {
      lassign $r rx0 ry0 rx1 ry1
      if {$ny1 + $clearance < $ry0 || $ny0 - $clearance > $ry1} continue
      lappend keepouts [list [expr {$rx0 - $clearance}] [expr {$rx1 + $clearance}]]
    }
    foreach k $keepouts {
      lassign $k kx0 kx1
      set cut {}
      foreach seg $segments {
        lassign $seg a b
        if {$kx1 <= $a || $kx0 >= $b} { lappend cut $seg; continue }
        if {$kx0 > $a} { lappend cut [list $a $kx0] }
        if {$kx1 < $b} { lappend cut [list $kx1 $b] }
      }
      set segments $cut
    }
    foreach seg $segments {
      lassign $seg a b
      # Vias at every crossing that lies wholly on the segment
      set at {}
      foreach vertical {M5 M7} {
        lassign [dict get $via_of $vertical] bv dx dy width
        foreach v [dict get $cross $vertical] {
          lassign $v ux0 uy0 ux1 uy1
          if {$ux1 - $ux0 != $width} continue
          if {$ux0 < $a + $margin / 4 || $ux1 > $b - $margin / 4} continue
          if {$uy0 > $ny0 || $uy1 < $ny1} continue
          lappend at [list $bv [expr {($ux0 + $ux1) / 2 + $dx}] [expr {($ny0 + $ny1) / 2 + $dy}] $vertical]
        }
      }
      # A segment that reaches no M7 strap is left out.
      if {[lsearch -index 3 $at M7] < 0} continue
      odb::dbSBox_create $swire $m6 $a $ny0 $b $ny1 STRIPE
      foreach v $at {
        lassign $v bv x y
        odb::dbSBox_create $swire $bv $x $y STRIPE
        incr vias
      }
      incr added
    }
  }
  puts "power: $added half-pitch M6 straps on $net_name with $vias vias"
  return $added
}

# Macros keep 1.7 um, other supply shapes on M6 0.5 um.
set m6_shapes [supply_m6_shapes]
foreach net {VDD VSS} {
  if {![half_pitch_straps $net [expr {$m6_pitch / 2}] 1.7 0.5 $m6_shapes]} { error "power: no half-pitch straps on $net" }
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set open_supplies [count_open_supplies]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "power: $net grid check failed: $message"
    incr open_supplies
  }
}
if {$open_supplies} { error "power: $open_supplies supply connections are open" }

save_stage $build_dir/2_4_power.odb
