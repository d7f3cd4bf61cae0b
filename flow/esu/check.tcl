# ==========================================================================
# check.tcl  constraints, macros and supplies of a placed top
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode  $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set sdc   [dict get [list func $func_sdc shift $shift_sdc] $mode]
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }

open_top_stage $stage
set failures {}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set misses [read_checked_sdc $sdc]
if {$misses} { lappend failures "$misses constraint queries match nothing" }

set_platform_rc
estimate_parasitics -placement
set unconstrained [count_unconstrained]
if {$unconstrained} { lappend failures "$unconstrained unconstrained endpoints or unclocked ports" }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set allowed [dict create esu_lane {R0} $merge_ram {R0 MY} $queue_ram {R0 MY}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$inst getOrient] ni [dict get $allowed [$master getName]]} {
    lappend failures "macro $name stands in [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % [to_dbu $macro_grid_x] || $y % [to_dbu $macro_grid_y]} {
    lappend failures "macro $name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement} message]} { lappend failures "cell placement is illegal: $message" }

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supplies [count_open_supplies]
if {$open_supplies} { lappend failures "$open_supplies supply pins or nets are open" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid is not connected: $message"
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

foreach failure $failures { puts "check $mode: FAIL $failure" }
if {[llength $failures]} {
  error "check $mode: [llength $failures] failures on $stage"
}
puts "check $mode: PASS $stage ([llength $macros] macros, constraints from $sdc)"
