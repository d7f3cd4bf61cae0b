# ==========================================================================
# lane_supply.tcl  lane LEF with its M5 supply straps as pins
# ==========================================================================

# The lane's abstract blocks all of M5, its supply straps included, so the
# vias from the top's M6 straps would land in the blockage. The straps are
# taken from the lane's own DEF and cut out of the M5 blockage.
lassign $argv lef_in def_in lef_out

set file [open $def_in]
set def_text [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pins_section

proc straps {pins_section net def_units} {
  set found {}
  foreach entry [split $pins_section ";"] {
    if {![regexp "^\\s*-\\s+$net\\s" $entry]} continue
    if {![regexp {\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*N} $entry -> x y]} {
      error "lane_supply: pin $net is not placed upright"
    }
    foreach {all layer x0 y0 x1 y1} [regexp -all -inline \
        {\+ LAYER (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry] {
      # Only the full-height shapes are straps, the rest are their end stubs.
      if {$layer ne "M5" || $y1 - $y0 < 10 * $def_units} continue
      lappend found [list [expr {double($x + $x0) / $def_units}] [expr {double($y + $y0) / $def_units}] \
                          [expr {double($x + $x1) / $def_units}] [expr {double($y + $y1) / $def_units}]]
    }
  }
  if {![llength $found]} { error "lane_supply: no M5 straps of $net in the lane DEF" }
  lsort -real -index 0 $found
}

set vdd [straps $pins_section VDD $def_units]
set vss [straps $pins_section VSS $def_units]

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

set file [open $lef_in]
set lef_text [read $file]
close $file
regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $lef_text -> width height

proc pin_block {net use rects} {
  set lines [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M5 ;"]
  foreach rect $rects {
    lappend lines [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
  lappend lines "    END" "  END $net"
  join $lines \n
}

foreach {net use rects} [list VDD POWER $vdd VSS GROUND $vss] {
  if {![regsub "  PIN $net\n.*?\n  END $net" $lef_text [pin_block $net $use $rects] lef_text]} {
    error "lane_supply: no pin $net in $lef_in"
  }
}

# M5 stays blocked between the straps only.
set obstruction {}
set left 0.0
foreach rect [lsort -real -index 0 [concat $vdd $vss]] {
  lassign $rect x0 y0 x1 y1
  if {$x0 > $left} { lappend obstruction [format "     RECT %.3f 0 %.3f %.3f ;" $left $x0 $height] }
  set left $x1
}
if {$left < $width} { lappend obstruction [format "     RECT %.3f 0 %.3f %.3f ;" $left $width $height] }
set at [string first "\n  OBS\n" $lef_text]
set blockage [string range $lef_text $at end]
if {$at < 0 || ![regsub {(\n    LAYER M5 ;\n)[ ]+RECT [^\n]*\n} $blockage "\\1[join $obstruction \n]\n" blockage]} {
  error "lane_supply: no M5 blockage in $lef_in"
}
set lef_text [string range $lef_text 0 [expr {$at - 1}]]$blockage

set file [open $lef_out w]
puts -nonewline $file $lef_text
close $file
puts "lane_supply: [llength $vdd] VDD and [llength $vss] VSS straps in $lef_out"
