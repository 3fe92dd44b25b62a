# Views of the routed block: Liberty for one corner in each session, and the LEF
# With several corners loaded, every view would get the slow clock-to-output.

# A recovered database gives its own folder (ABSTRACT_DIR), and its views go under it.

source flow/scripts/common.tcl
set corner $::env(VIEW_CORNER)
if {[info exists ::env(ABSTRACT_DIR)]} {
  set build_dir $::env(ABSTRACT_DIR)
}
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb
read_libraries $corner
read_spef $build_dir/6_final_$corner.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_abstract

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib.tmp
file rename -force $view_dir/${design}_$corner.lib.tmp $view_dir/${design}_$corner.lib

# The block owns every routing layer up to its top one, so the LEF blocks them all, the ones
# that still carry no wire too. A layer with pins on the east edge keeps a window around each
# pin, so that the router at the top can reach it. The obstructions stay in this session. The
# obstructions count as wide metal, which needs 72 nm to a minimum-width wire on M4, so a window
# reaches 100 nm beyond its pin; at 50 nm the top's router found no access point (DRT-0073).
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set pins {}
  set strips {}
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
    dict set strips [$layer getName] [expr {double($strip) / [$block getDbUnitsPerMicron]}]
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

  # The abstract also lists the block's own wires inside a pin window as obstructions. A wire that
  # runs into its pin on the pin's layer then leaves the top's router no access point (DRT-0073),
  # so such pieces go; each window holds only its pin's own net.
  set dbu [$block getDbUnitsPerMicron]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set handle [open $view_dir/$design.lef.tmp]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set layer ""
  set obstructions 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
      set obstructions 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$obstructions && [dict exists $strips $layer] &&
        [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] &&
        $x1 >= [dict get $strips $layer] - 1e-4 && $x2 < $die_right - 1e-4} {
      incr removed
      continue
    }
    lappend kept $line
  }
  set handle [open $view_dir/$design.lef.tmp w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "removed $removed wire pieces from the pin windows"
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
}
