# Stage 4: scan flops
# OpenROAD's scan_replace fails on ASAP7, so each DFFHQN is replaced by its SDFH twin here. The
# twin has two more pins, which odb's swapMaster refuses, so the instance is made again.

source flow/scripts/common.tcl
load_stage $build_dir/3_power.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavor]} continue
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient $orientation
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr replaced
}
puts "replaced $replaced flops by scan flops"
global_connect

report_design_area
puts "utilization_pct [format %.1f [expr {100.0 * [core_utilization]}]]"
write_stage 4_scan
