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
