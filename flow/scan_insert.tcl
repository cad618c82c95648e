# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Refuse sequential cells that have no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_} $master]} {
      error "[$inst getName] is a $master, which has no scan replacement"
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# Swap each flop for the scan flop of the same drive and flavour
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Join SI to the flop's own D net until the chains are stitched, so placement sees no new connection
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "replaced $swapped flops with scan flops"
if {$swapped == 0} { error "no flop was replaced" }

global_connect
report_design_area
save_stage 2_scan
