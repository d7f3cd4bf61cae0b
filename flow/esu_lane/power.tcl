# ==========================================================================
# power.tcl  lane taps and power grid
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/2_2_pins.odb

# ------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------

# The SRAMs sit flush with the core edge, so no short row pieces are left
# beside them to go without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------

# The supply pins are the M5 straps. The top joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------

# The SRAM supply pins run east-west on M4. The core's M5 straps pass over
# the SRAMs and are joined to those pins here.
define_pdn_grid -name sram -macro -cells [list $feature_ram $descriptor_ram] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

set open_supplies [count_open_supplies]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "power: $net grid check failed: $message"
    incr open_supplies
  }
}
if {$open_supplies} { error "power: $open_supplies supply connections are open" }

save_stage $build_dir/2_3_power.odb
