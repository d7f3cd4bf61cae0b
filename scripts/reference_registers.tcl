# ==========================================================================
# reference_registers.tcl  the register each clock's port budgets count from
# ==========================================================================
# The rule (integration notes, section 3): for each clock of the top, the
# top's own register whose clock arrival, midway between early and late,
# lies nearest the mean arrival over the top's own registers at every
# sign-off corner together, that is, whose largest gap from the mean over
# SS, TT and FF is least; ties go to the first name in sort order. The
# lanes and SRAMs are macros with their timing views, and clock gates and
# dividers are no registers, as sign-off sees the top.
#
# All three corners are loaded in one session, with sign-off's extracted
# parasitics of the routed top, and the constraints are read in the mode
# that holds the clock. With -action write the registers go between the
# marker lines of both SDCs, under the revision's name; with -action check
# the script fails where an SDC names another register than the rule picks
# on this layout.

set check_name reference_registers
source [file join [file dirname [info script]] flat_hierarchy.tcl]

set_thread_count 4

set arguments [read_arguments REFERENCE_ARGS [dict create -action check] \
  {-revision -netlist -lane_view_dir -spef_dir -func_sdc -shift_sdc}]
set action [dict get $arguments -action]
if {$action ni {write check}} { stop "action must be write or check" }
set revision [dict get $arguments -revision]
if {$revision ni {esu esu_late}} { stop "unknown revision $revision" }

set corners {slow typical fast}
set corner_names {slow SS typical TT fast FF}
set spefs {}
foreach corner $corners {
  set spef [file join [dict get $arguments -spef_dir] [dict get $corner_names $corner].spef]
  dict set spefs $corner $spef
  lappend files $spef [file join [dict get $arguments -lane_view_dir] esu_lane_$corner.lib]
}
foreach file [concat $files [dict get $arguments -netlist] [dict get $arguments -func_sdc] [dict get $arguments -shift_sdc]] {
  if {![file exists $file]} { stop "missing $file" }
}

# ------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  foreach file [concat [lmap file $layout_libs { string map [list _SS_ $tag] $file }] $macro_libs] {
    if {![file exists $file]} { stop "missing library $file" }
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner [file join [dict get $arguments -lane_view_dir] esu_lane_$corner.lib]
}
read_verilog [dict get $arguments -netlist]

# The register of one clock, and each corner's gap of it from the mean, in ps
proc pick {clock} {
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 3} { stop "$clock has arrivals at [dict size $found] corners, not 3" }
  set means {}
  set gaps {}
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    dict set means $corner $mean
    dict for {pin time} $pins { dict lappend gaps $pin [expr {abs($time - $mean)}] }
  }
  set ranked [lmap {pin list} $gaps { list [tcl::mathfunc::max {*}$list] [get_full_name $pin] $pin }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] largest name pin
  set runner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 1 0]
  set detail {}
  dict for {corner pins} $found {
    lappend detail [format "%s %.1f %+.2f" [dict get $::corner_names $corner] [dict get $means $corner] \
      [expr {[dict get $pins $pin] - [dict get $means $corner]}]]
  }
  # The helper that the SDCs source picks by the same rule from the
  # corners loaded; a disagreement means that this script misreads it.
  set helper [dict get [at_mean_arrival $clock] -reference_pin]
  if {[get_full_name $helper] ne $name} { stop "$clock: the helper picks [get_full_name $helper], this script $name" }
  puts [format "reference_registers %-8s %-8s %s  registers %d  largest gap %.2f ps, next %.2f ps  (mean, gap: %s)" \
    $::revision $clock $name [dict size $gaps] $largest $runner [join $detail ", "]]
  return $name
}

set picks {}
foreach mode {func shift} {
  if {![link_design esu]} { stop "the top does not link" }
  dict for {corner spef} $spefs { read_spef -corner $corner $spef }
  set ::clock_tree_built 1
  set ::reference_estimate 1
  if {[catch {read_sdc [dict get $arguments -${mode}_sdc]} message]} { stop "$mode constraints: $message" }
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    dict set picks $mode [get_name $clock] [pick [get_name $clock]]
  }
}

# ------------------------------------------------------------------------
# The SDCs' blocks
# ------------------------------------------------------------------------

set begin "# reference registers begin (written by scripts/reference_registers.tcl)"
set end   "# reference registers end"

# {revision {clock register}} of the block in an SDC, and its text around it
proc read_block {path} {
  global begin end
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} { stop "$path has no reference register block" }
  set body [string range $text [expr {$first + [string length $begin]}] [expr {$last - 1}]]
  set registers {}
  foreach line [split $body \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "set reference_registers \{" || $line eq "\}"} continue
    if {[llength $line] != 3} { stop "$path: unread line in the reference register block: $line" }
    lassign $line name clock register
    dict set registers $name $clock $register
  }
  list $registers [string range $text 0 [expr {$first - 1}]] [string range $text $last end]
}

set failed 0
foreach mode {func shift} {
  set path [dict get $arguments -${mode}_sdc]
  lassign [read_block $path] registers head tail
  if {$action eq "check"} {
    dict for {clock name} [dict get $picks $mode] {
      set named [expr {[dict exists $registers $revision $clock] ? [dict get $registers $revision $clock] : "nothing"}]
      if {$named ne $name} {
        puts "reference_registers: FAIL: $path names $named for $clock of $revision, the rule picks $name"
        set failed 1
      }
    }
    continue
  }
  dict set registers $revision [dict get $picks $mode]
  set lines [list $begin "set reference_registers \{"]
  foreach name [lsort [dict keys $registers]] {
    dict for {clock register} [dict get $registers $name] {
      lappend lines [format "  %-8s %-8s %s" $name $clock [list $register]]
    }
  }
  lappend lines "\}" ""
  set file [open $path w]
  puts -nonewline $file "$head[join $lines \n]$tail"
  close $file
  puts "reference_registers: $path holds the registers of $revision"
}

if {$failed} {
  puts "reference_registers: FAIL"
  exit 1
}
puts "reference_registers: PASS, $action $revision"
exit 0
