# Bad copies of a layout for the spare check

source [file join [file dirname [info script]] .. flow common.tcl]

set case $::env(SPARE_BAD_CASE)
set out $::env(SPARE_BAD_OUT)
read_db $::env(SPARE_BAD_DB)
set block [ord::get_db_block]
file mkdir $out

# Take the first listed spare of the kind that the case spoils
set kind [dict get {removed nand2 moved xnor2} $case]
set listing [open $::env(SPARE_BAD_LIST)]
set victim ""
while {[gets $listing line] >= 0} {
  if {[regexp {^(spare_\S+)\s+(\S+)\s} $line -> name listed_kind] && $listed_kind eq $kind} {
    set victim $name
    break
  }
}
close $listing
if {$victim eq ""} { error "no spare of kind $kind in $::env(SPARE_BAD_LIST)" }
set inst [$block findInst $victim]
if {$inst eq "NULL"} { error "spare $victim is not in $::env(SPARE_BAD_DB)" }

if {$case eq "removed"} {
  # Delete the spare, which the database refuses while the spare or its tie
  # net is dont_touch
  set tie_net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  odb::dbInst_destroy $inst
  $tie_net setDoNotTouch 1
  set expected "FAULT spare missing from the layout: $victim"
  puts "bad copy removed: deleted $victim"
} else {
  # Find the nearest logic cell whose output drives a load
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best Inf
  set target ""
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$other getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    set other_box [$other getBBox]
    set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
    if {$distance >= $best} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]]} {
        set best $distance
        set target $net
        break
      }
    }
  }
  if {$target eq ""} { error "no functional net near $victim" }

  # Move the spare's first input off its tie net onto that net
  set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {![llength $inputs]} { error "$victim has no input" }
  set iterm [lindex $inputs 0]
  set pin "$victim/[[$iterm getMTerm] getName]"
  set tie_net [$iterm getNet]
  # Lift dont_touch for the move alone and set it again, so that the copy
  # differs from the layout in the one connection
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $target
  $inst setDoNotTouch 1
  $tie_net setDoNotTouch 1
  set expected "FAULT spare input not on a spare tie net: $pin on [$target getName],"
  puts "bad copy moved: $pin from [$tie_net getName] to [$target getName] (driven by [[[net_driver $target] getInst] getName])"
}

# Write the copy and the fault that the check must name
write_db $out/bad_$case.odb
set channel [open $out/bad_$case.expected w]
puts $channel $expected
close $channel
puts "wrote $out/bad_$case.odb"
