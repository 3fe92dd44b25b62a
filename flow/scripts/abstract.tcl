# Views of the routed block: Liberty for one corner in each session, and the LEF
# With several corners loaded, every view would get the slow clock-to-output.

source flow/scripts/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb
read_libraries $corner
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_abstract
source $platform_dir/setRC.tcl
read_spef $build_dir/6_final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib.tmp
file rename -force $view_dir/${design}_$corner.lib.tmp $view_dir/${design}_$corner.lib

# The block owns every routing layer up to its top one, so the LEF blocks them all, the ones
# that still carry no wire too. A layer with pins on the east edge keeps a window around each
# pin, so that the router at the top can reach it. The obstructions stay in this session.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set margin [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box yMax]]
      }
    }
  }
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} continue
    if {![dict exists $pins [$layer getName]]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
      continue
    }
    set boxes [lsort -integer -index 1 [dict get $pins [$layer getName]]]
    set strip [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $strip [$die yMax]
    set low [$die yMin]
    foreach box $boxes {
      lassign $box x bottom top
      if {$bottom - $margin > $low} {
        odb::dbObstruction_create $block $layer $strip $low [$die xMax] [expr {$bottom - $margin}]
      }
      set low [expr {$top + $margin}]
    }
    if {$low < [$die yMax]} {
      odb::dbObstruction_create $block $layer $strip $low [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_factor 0 $view_dir/$design.lef.tmp
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
}
