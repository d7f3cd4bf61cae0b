# ==========================================================================
# checks.tcl  lane macro, placement and supply checks
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set faults 0

proc fault {text} {
  upvar faults faults
  puts "check: $text"
  incr faults
}

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

set grid_x [expr {round($macro_grid_x * $dbu)}]
set grid_y [expr {round($macro_grid_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fault "$name leaves the core" }
  if {[$box xMin] % $grid_x || [$box yMin] % $grid_y} { fault "$name is off the macro grid" }
  if {[$inst getOrient] ni {R0 MY MX R180}} { fault "$name is turned ([$inst getOrient])" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} { fault "placement is not legal: $message" }

# ------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------

set open_supplies [count_open_supplies]
if {$open_supplies} { fault "$open_supplies supply connections are open" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fault "$net grid is not connected: $message" }
}

write_figures $build_dir/3_checks.figures [dict create \
  macros [llength $macros] \
  faults $faults]
if {$faults} { error "checks: $faults faults" }
puts "checks: [llength $macros] macros, no faults"
