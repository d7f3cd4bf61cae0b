# ==========================================================================
# synth.tcl  gatesyn script for one level of the design
# ==========================================================================

# ------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------

array set option {blackbox {} stages {} threads 1 keep {}}
if {[llength $argv] % 2} { error "synth.tcl: options come in pairs: $argv" }
foreach {key value} $argv {
  set option([string trimleft $key -]) $value
}
foreach key {top files sdc out} {
  if {![info exists option($key)]} { error "synth.tcl: -$key is missing" }
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/common/platform.tcl

set_thread_count $option(threads)

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# The first file sets the units, and the macros come last.
read_liberty {*}$synthesis_libs
read_liberty {*}$macro_libs
set_dont_use -quiet $dont_use_cells

# ------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------

set sources {}
set include_dirs {}
set list_file [open $option(files)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
  if {[regexp {^\+incdir\+(.*?)\+?$} $line -> folder]} {
    lappend include_dirs $folder
  } elseif {[string match *.sv $line] || [string match *.v $line]} {
    lappend sources $line
  }
}
close $list_file

# A module kept whole is built where it stands, with its ports as written,
# so that a later change can be patched in at its pins.
if {[llength $option(keep)]} {
  set_keep_hierarchy -in_place {*}$option(keep)
}

set read_options [list -top $option(top)]
foreach folder $include_dirs { lappend read_options -include $folder }
foreach module $option(blackbox) { lappend read_options -blackbox $module }
read_rtl {*}$read_options {*}$sources

# ------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the equivalence check and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $option(top)

# An always-enabled clock gate would be removed without this.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gate cells kept"

read_sdc -read_dir /opt/signoff $option(sdc)

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

set synthesize_options {}
if {$option(stages) ne ""} { lappend synthesize_options -stages $option(stages) }
synthesize {*}$synthesize_options

report_results
report_results > [file rootname $option(out)].figures
report_cell_usage > [file rootname $option(out)].cells.rpt
report_checks -path_count 5 > [file rootname $option(out)].timing.rpt
write_netlist $option(out)
