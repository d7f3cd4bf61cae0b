# ==========================================================================
# settings.tcl  lane layout settings by stage
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

set design_name  esu_lane
set build_dir    build/esu_lane
if {[info exists ::env(LANE_BUILD_DIR)]} { set build_dir $::env(LANE_BUILD_DIR) }
set func_sdc     constraints/esu_lane.func.sdc
set shift_sdc    constraints/esu_lane.shift.sdc

# Fixed so that every run places and repairs the same way
set_thread_count 6

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

set target_utilization  0.52
set outline_ratio       {2 3}
set die_size            {113.940 170.910}
set core_margin         2.16
set macro_halo          2.0
set feature_ram         fakeram_256x128
set descriptor_ram      fakeram_256x64

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

set pin_layers          {M3 M5}
set pin_corner_keepout  4.32

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

set tap_distance        25
set strap_width         0.12
set strap_spacing       0.072
set strap_pitch         5.4
set strap_offset        0.3

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

set scan_enable_port    scan_enable
set scan_in_ports       {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports      {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_avoid_last     {*first_stage*}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

set routing_layers      M2-M5
set clock_layers        M4-M5
set place_density       0.60

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

set clock_root_buffer   BUFx12f_ASAP7_75t_R
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew      20
set sram_clock_pin      clk

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

set repair_corners      {slow fast}
set port_input_buffer   BUFx6f_ASAP7_75t_R
set setup_margin        10
set hold_margin         12
set routed_hold_margin  3
set slvt_share_limit    0.25

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

set top_routing_layer   M5

# ------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers alone. Each threshold flavour needs
# fillers of its own implant beside it.
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules    $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------

# The kit names its corners SS, TT and FF in every file name. The fakeram
# views are typical only and serve every corner, derated by the SDC.
proc corner_libs {corner} {
  global layout_libs macro_libs
  set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  concat [lmap file $layout_libs { string map [list _SS_ $tag] $file }] $macro_libs
}

proc open_stage_at {path corners} {
  global tech_lef cell_lefs macro_lefs
  define_corners {*}$corners
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
  foreach corner $corners {
    foreach file [corner_libs $corner] { read_liberty -corner $corner $file }
  }
  read_db $path
}

proc slvt_share {} {
  global slvt_cells
  set standard 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr standard
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
  }
  list $slvt $standard
}
