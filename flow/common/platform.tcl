# ==========================================================================
# platform.tcl  ASAP7 paths, libraries, sites and layers
# ==========================================================================

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set platform_lib_dir $platform_dir/lib/NLDM
set platform_lef_dir $platform_dir/lef

# ------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------

set tech_lef  $platform_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set macro_lefs  [lmap name $macro_names { file join $platform_lef_dir $name.lef }]

# ------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------

# Slow corner (SS, 0.63 V, 100 C) for each threshold flavour. SLVT is read
# only by layout, where timing repair may pick it.
proc slow_libs {flavour} {
  global platform_lib_dir
  list \
    $platform_lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $platform_lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $platform_lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $platform_lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $platform_lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

set synthesis_libs [concat [slow_libs RVT] [slow_libs LVT]]
set layout_libs    [concat $synthesis_libs [slow_libs SLVT]]

# The fakeram views exist at the typical corner only.
set macro_libs [lmap name $macro_names { file join $platform_lib_dir $name.lib }]

# ------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN.
# Scan flops and clock gates are placed only by the scan swap and the RTL.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
  ICG*
}

# Layout may resize scan flops and clock gates but keeps SLVT for the
# timing repair after the clock tree.
set slvt_cells            *_ASAP7_75t_SL
set layout_dont_use_cells [concat [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}] $slvt_cells]

set tap_cell          TAPCELL_ASAP7_75t_R
set port_buffer_cell  BUFx4_ASAP7_75t_R

# Plain flop to scan flop, by drive strength
set scan_swap_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ------------------------------------------------------------------------
# Sites, rows and tracks
# ------------------------------------------------------------------------

set site_name     asap7sc7p5t

# Macro origins on this grid keep the rows (0.054 x 0.27 um sites) and the
# M4 and M5 tracks (0.048 um) aligned with the macro pins.
set macro_grid_x  0.432
set macro_grid_y  2.160

# Die of an exact width to height ratio on the site and row grid
# Every candidate is a whole number of sites wide and of rows high, so the
# core inside a margin of whole rows and sites stays on the grid too. The
# candidate whose core comes nearest the target utilization is taken.
set site_width_nm  54
set row_height_nm  270

proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

proc exact_outline {area target_utilization ratio margin least_height} {
  global site_width_nm row_height_nm
  lassign $ratio ratio_width ratio_height
  set sites [expr {$row_height_nm * $ratio_width}]
  set rows  [expr {$site_width_nm * $ratio_height}]
  set common [gcd $sites $rows]
  set step_width  [expr {$sites / $common * $site_width_nm}]
  set step_height [expr {$rows / $common * $row_height_nm}]

  set best {}
  set best_error 1.0
  set start [expr {max(1, int(sqrt($area / $target_utilization / $step_width / $step_height) * 1000) - 20)}]
  for {set step $start} {$step < $start + 40} {incr step} {
    set width  [expr {$step * $step_width / 1000.0}]
    set height [expr {$step * $step_height / 1000.0}]
    if {$height < $least_height} { continue }
    set utilization [expr {$area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
    set error [expr {abs($utilization - $target_utilization)}]
    if {$error < $best_error} {
      set best [list $width $height $utilization]
      set best_error $error
    }
  }
  if {$best eq {}} { error "no outline of ratio $ratio fits the area $area" }
  return $best
}

proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# ------------------------------------------------------------------------
# Wire parasitics for placement estimates
# ------------------------------------------------------------------------

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets are expected on M5 (19 ohm/mm), not at the platform's mixed estimate.
  set_wire_rc -clock -layer M5
}
