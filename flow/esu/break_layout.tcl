# ==========================================================================
# break_layout.tcl  placed top with known faults, for the check
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_top_stage $build_dir/3_place.odb

# Lane 1 moved onto lane 0
set lanes [instances_of esu_lane]
lassign [[lindex $lanes 0] getLocation] x y
set lane [lindex $lanes 1]
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + [to_dbu 40.0]}] $y

# Merge SRAM turned upside down
set sram [lindex [instances_of $merge_ram] 0]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM

# Descriptor SRAM with its power pin open
[[lindex [instances_of $queue_ram] 0] findITerm VDD] disconnect

write_db $build_dir/bad/broken.odb
