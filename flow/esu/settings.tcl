# ==========================================================================
# settings.tcl  top layout settings by stage
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

set design_name  esu
set build_dir    build/esu
if {[info exists ::env(ESU_BUILD_DIR)]} { set build_dir $::env(ESU_BUILD_DIR) }
set lane_dir     $build_dir/lane
set func_sdc     constraints/esu.func.sdc
set shift_sdc    constraints/esu.shift.sdc

# Fixed so that every run places and repairs the same way
set_thread_count 6

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set target_utilization  0.52
set outline_ratio       {2 1}
set die_size            {592.920 296.460}
set core_margin         2.16
set south_band          35.0
set channel_max         12.0
set macro_halo          2.16
set merge_ram           fakeram7_64x256
set queue_ram           fakeram_256x64
set merge_gap           24.0
set queue_offset        24.0
set queue_gap           16.0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_list            flow/esu/pins_release_1_1.txt
set south_span          120.0

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

set tap_distance        25
set m5_pitch            5.4
set m6_pitch            10.8
set m7_pitch            21.6
set sram_m5_pitch       2.7
set sram_m6_pitch       2.7
set sram_m7_pitch       5.4
set sram_m7_width       0.544
set lane_m6_pitch       2.7
set lane_m7_pitch       2.7
set lane_m7_width       0.544

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_enable_port    scan_enable
set scan_in_ports       {}
set scan_out_ports      {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_in_ports  "scan_in\[$chain\]"
  lappend scan_out_ports "scan_out\[$chain\]"
}
set scan_avoid_last     {*first_stage*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set routing_layers      M2-M7
set place_density       0.60
set ingress_reach       18.0
set ingress_cells       u_ingress.*

# The late change adds its gates at the lane choice's pins. Its cells keep
# one free site on each side through every legalization, so that the
# change can be placed beside them without moving its neighbours.
set choice_cells        u_balancer.u_lane_choice/*
set choice_padding      1

# The late change takes over every load of the net on the split register's
# D pin (flow/esu_late/change.tcl). A repair that rebuilt a cone through
# that net from the split's own inputs left a load that the change cannot
# find: on the 1.0 GHz base of R026 the first repair did so, and the late
# layout was not equivalent to the late RTL. The net is held from the
# first repair on, so that every user of the split stays on it.
set late_takeover_registers {u_balancer.asg_split$_DFF_P_}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set clock_layers        M4-M7
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer   BUFx12f_ASAP7_75t_R
set clock_max_skew      40
set sram_clock_pin      clk
set sram_clock_buffer   BUFx8_ASAP7_75t_R
set hold_margin         5

# A tree built for 55 ps on estimated wires left 15 clock pins at 63 ps on
# the routed wires, over the 60 ps limit at the typical corner.
set clock_max_slew      45

# Sign-off's extraction reads hold up to 4 ps worse than the router's on
# the input ports' padded paths, so the functional repair on extracted
# wires aims 10 ps past zero. At 1.0 GHz every ps of it costs the south
# inputs about 2 ps of setup at SS (15 ps left them at -27 ps). Its hold repair keeps setup, which the shift
# mode's repair cannot see. Shift mode pads the same input paths, and the
# functional padding already covers most of them, so its repair on
# extracted wires aims only 5 ps past zero and the estimated stages 10 ps.
set routed_hold_margin  10

# Hold buffers go where they leave setup this much slack, so that on the
# input ports' paths they pad the short branches and not the long one. On
# the longest path into the ingress they had taken 75 ps at the slow corner.
set hold_setup_margin     40
set eco_hold_setup_margin 10
set eco_hold_margin     [dict create func 10 shift 5]

# A routed repair ends once hold stands this far past zero at both corners.
# Sign-off read the worst functional hold at FF, on the south inputs, 5 ps
# below the router on the same layout (R026: +5.2 against +10.2 ps), and a
# functional round that ended at +1.8 ps on the router, on the ingress
# registers, would have missed it.
set eco_hold_done       [dict create func 6 shift 0]

# In shift, scan_clk reaches the ring registers through the ring clock mux
# and the buffers ahead of it, about 100 ps before the core registers' tree
# ends, so the ring registers' paths into the core and out of the ring
# ports rest on their own delay for hold. Sign-off's extraction reads these
# paths 12 to 15 ps shorter than the router's (R021: ring_out_flit[36] at
# +10.3 ps on the router's wires and -1.7 ps in flat timing, the chain link
# into u_merge.g_intake[0].data[27] at +15.8 and +0.8 ps, fast corner). The
# shift repair on extracted wires therefore counts that clock branch early
# at this derate in place of the constraints' 0.95, about 23 ps on its
# 235 ps, which pads those paths alone. Sign-off reads the constraints as
# they stand.
set ring_shift_early_derate 0.85

# Hold padding placed before detailed routing gains 20 to 35 ps on the
# routed wires: the south inputs ended at +24 to +34 ps of hold at FF in
# both modes, each ps of it costing about 2.4 ps of setup at SS in a window
# of 350 ps, and counting them 15 ps later changed little. The repairs on
# estimated wires therefore count those inputs this much later than their
# minimum of 0, and the repairs on extracted wires pad them to the
# constraints as they stand.
set south_preroute_minimum 40

proc count_south_inputs_later {reference} {
  global south_preroute_minimum
  set_input_delay {*}[set ::$reference] -min $south_preroute_minimum [get_ports {edge_valid edge_data[*]}]
}

# Setup on the south inputs ends within a ps of zero, and sign-off's own
# extraction reads it a little differently, so the functional repair on
# extracted wires aims 5 ps past zero.
set eco_setup_margin    5

# Behind the tree, repair may use SLVT and the HB delay cells, which hold
# repair needs far fewer of than plain buffers. Only the LVT and SLVT delay
# cells are taken: their delay grows 2.05 to 2.1 times from FF to SS, the
# RVT ones' 2.4 to 2.6 times, and on the south inputs each ps of hold
# padding at FF is paid again at SS inside a window of 350 ps.
set backend_dont_use_cells [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]
set delay_cells            {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustment    0.25
set slew_margin         15
set default_max_slew    220
set route_iterations    64
set extraction_rules    $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------

# Rows hold cells of three flavours, and each needs fill of its own implant.
set fill_cells {}
foreach flavour {R L SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$flavour
  }
}

# --------------------------------------------------------------------------
# Views and helpers
# --------------------------------------------------------------------------

proc lane_choice_cells {} {
  global choice_cells
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $choice_cells [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc hold_late_takeovers {} {
  global late_takeover_registers
  foreach name $late_takeover_registers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no register $name for the late change" }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { error "$name has no net on D" }
    # The net and any buffers' nets behind it, up to the logic that drives it
    while {1} {
      $net setDoNotTouch 1
      puts "late change: net [$net getName] behind $name/D held"
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}

proc pad_lane_choice {} {
  global choice_cells choice_padding
  set cells [lane_choice_cells]
  if {[llength $cells] == 0} { error "no cell matches $choice_cells" }
  set names {}
  foreach inst $cells { lappend names [$inst getName] }
  set_placement_padding -instances [get_cells $names] -left $choice_padding -right $choice_padding
  puts "lane choice: [llength $cells] gates padded by $choice_padding site a side"
}

# The lane's LEF and slow view, either its own or the abstract that
# stands in for them
proc read_lane_views {} {
  global lane_dir
  read_lef $lane_dir/esu_lane.lef
  read_liberty $lane_dir/esu_lane_slow.lib
}

proc open_top_stage {path} {
  read_libraries
  read_lane_views
  read_db $path
}

# The tree and everything after it are repaired at the slow and the fast
# corner. The fakeram views exist at the typical corner only and serve all.
proc open_top_at {path corners} {
  global tech_lef cell_lefs macro_lefs layout_libs macro_libs lane_dir
  define_corners {*}$corners
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
  read_lef $lane_dir/esu_lane.lef
  foreach corner $corners {
    set process [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
    foreach file [string map [list _SS_ $process] $layout_libs] { read_liberty -corner $corner $file }
    foreach file $macro_libs { read_liberty -corner $corner $file }
    read_liberty -corner $corner $lane_dir/esu_lane_$corner.lib
  }
  read_db $path
}

proc open_top_corners {path} {
  open_top_at $path {slow fast}
}

# Constraints as sign-off reads them behind a built tree, where the port
# budgets count from the reference registers that the SDCs name
proc read_tree_constraints {path} {
  set ::clock_tree_built 1
  if {[read_checked_sdc $path]} { error "$path names objects that do not exist" }
  set_propagated_clock [all_clocks]
}

# The clock branch that only the ring registers see: the ring clock mux
# and its copies, and every cell ahead of them that the core clock mux
# does not share, with the nets that these cells drive
proc ring_clock_branch {} {
  set fanin {}
  foreach pattern {*ring_clock_mux* *core_clock_mux*} {
    set pins {}
    foreach inst [get_cells -hier $pattern] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] { lappend pins $pin }
    }
    if {![llength $pins]} { error "no cell matches $pattern" }
    dict set fanin $pattern [get_fanin -to $pins -flat -only_cells]
  }
  set shared [lmap cell [dict get $fanin *core_clock_mux*] { get_full_name $cell }]
  set cells {}
  set nets {}
  foreach cell [dict get $fanin *ring_clock_mux*] {
    if {[get_full_name $cell] in $shared} continue
    lappend cells $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  return [list $cells $nets]
}

proc derate_ring_clock_branch {derate} {
  lassign [ring_clock_branch] cells nets
  set_timing_derate -early -clock -cell_delay $derate $cells
  set_timing_derate -early -clock -net_delay $derate $nets
  return [llength $cells]
}

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_microns {units} {
  expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Pins where release 1.1 has them, so that the top drops into the same chip
# floorplan: name, layer, centre and shape come from the list that
# scripts/pin_list.py wrote from that layout. Supply pins are the grid's.
proc place_top_pins {} {
  global pin_list
  set placed 0
  set file [open $pin_list]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "pin" || [lindex $line 1] eq "core"} { continue }
    lassign $line - - - name - layer x y - x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $file
  set signal_ports 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[[$term getNet] getSigType] ni {POWER GROUND}} { incr signal_ports }
  }
  if {$placed != $signal_ports} {
    error "pins: $placed listed in $pin_list, $signal_ports signal ports in the design"
  }
  puts "pins: $placed placed from $pin_list"
}

# Instances of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
