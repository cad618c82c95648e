# Hand-off steps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set handoff_source $::env(HANDOFF_SOURCE)
set handoff_work $::env(HANDOFF_WORK)
set routed_db $handoff_source/$design.final.odb
set routed_spef $::env(HANDOFF_SPEF)

# Read the cell and SRAM views of one corner alone
proc read_corner_views {corner} {
  set tag [string toupper $corner]
  foreach vt $::vt_tags {
    foreach group $::lib_groups {
      read_liberty $::lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach lib $::macro_libs { read_liberty $lib }
}

# Put a title of our own over the writer's first comment
proc retitle {path title} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set first [lindex $lines 0]
  if {[regexp {^#} $first] || [regexp {^/\*.*\*/$} $first]} {
    set lines [lrange $lines 1 end]
  } elseif {[regexp {^/\*} $first]} {
    error "$path starts with a comment over several lines"
  }
  set channel [open $path w]
  puts -nonewline $channel [join [concat $title $lines] \n]
  close $channel
}
