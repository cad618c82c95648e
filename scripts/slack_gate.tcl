# Worst setup and hold of a saved layout

source [file join [file dirname [info script]] .. flow common.tcl]

# Clear the last report, so that a failed session leaves none
set report $::env(GATE_REPORT)
file delete -force $report $report.part

# Check the inputs
foreach name {GATE_DB GATE_SPEF} {
  if {![file isfile $::env($name)]} { error "missing $::env($name)" }
}

# Read both corners and the layout's own extraction ahead of the constraints,
# as sign-off does, since the port budgets count from the mean clock arrival
# that the constraints measure when they are read. The eco stage reads its
# extraction after them, so its own report can differ by a few ps on port paths.
read_timing_views
read_db $::env(GATE_DB)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
load_constraints

# Stop on a cell without a timing view, whose paths would go untimed
set untimed {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[get_lib_cells -quiet */$master] ne ""} { continue }
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
  }
  if {$signal} { lappend untimed $master }
}
if {[llength $untimed]} { error "no timing view for [join $untimed {, }]" }

# Stop on a loaded net without parasitics, as from the extraction of another database
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found 0 partially unannotated drivers} $annotation]} { error "drivers partly without parasitics:\n$annotation" }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} { continue }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend bare $name }
}
if {[llength $bare]} { error "[llength $bare] loaded nets have no parasitics in $::env(GATE_SPEF), among them [lindex $bare 0]" }

# Write the worst path of setup at SS and of hold at FF
set lines [list "layout $::env(GATE_DB)" "parasitics $::env(GATE_SPEF)"]
foreach {scene delay check} {ss max setup ff min hold} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no timed $check path at $scene" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set worst [worst_slack -$delay -scene $scene]
  if {abs($slack - $worst) > 0.001} { error "worst $check path at $scene has $slack ps, the worst slack is $worst ps" }
  lappend lines [format "%s %s %.3f ps at %s" $scene $check $slack [get_full_name [get_property $path endpoint]]]
}

# Write the report whole, or not at all
set channel [open $report.part w]
puts $channel [join $lines \n]
close $channel
file rename $report.part $report
puts [join $lines \n]
