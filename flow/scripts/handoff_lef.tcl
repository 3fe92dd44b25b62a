# Hand-off LEF abstract of the level that handoff_views.tcl has loaded

# Every routing layer up to the block's top one is blocked whole, the ones that still carry no
# wire too. A layer with pins keeps a strip open along each edge that has them, blocked again
# between the pins, so that each pin gets a window reaching 100 nm beyond it on either side.
# The obstructions count as wide metal, which needs 72 nm to a minimum-width wire on M4; at
# 50 nm the router of the level above found no access point (DRT-0073).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.1 * $dbu)}]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Signal pin shapes by layer and edge
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict lappend pins [list [[$box getTechLayer] getName] $edge] $shape
    }
  }
}

# An edge strip runs from the die edge to 100 nm inside its deepest pin. West and east strips
# take the whole height, south and north ones the width between them. Along the strip, each
# pin is a span of the edge coordinate (y on the west and east edges, x on the others).
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set strips {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $top_level} continue
  set name [$layer getName]
  lassign $die_box left bottom right top
  set inner [dict create west $left east $right south $bottom north $top]
  foreach edge {west east south north} {
    if {![dict exists $pins [list $name $edge]]} continue
    set boxes [dict get $pins [list $name $edge]]
    switch $edge {
      west {dict set inner west [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]}
      east {dict set inner east [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]}
      south {dict set inner south [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]}
      north {dict set inner north [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]}
    }
  }
  set west [dict get $inner west]
  set east [dict get $inner east]
  set south [dict get $inner south]
  set north [dict get $inner north]
  odb::dbObstruction_create $block $layer $west $south $east $north

  foreach edge {west east south north} {
    if {![dict exists $pins [list $name $edge]]} continue
    switch $edge {
      west {set strip [list $left $bottom $west $top]; set axis y}
      east {set strip [list $east $bottom $right $top]; set axis y}
      south {set strip [list $west $bottom $east $south]; set axis x}
      north {set strip [list $west $north $east $top]; set axis x}
    }
    dict set strips $name $edge [lmap value $strip {expr {double($value) / $dbu}}]
    lassign $strip x1 y1 x2 y2
    set spans [lmap box [dict get $pins [list $name $edge]] {
      expr {$axis eq "y" ? [list [lindex $box 1] [lindex $box 3]] : [list [lindex $box 0] [lindex $box 2]]}
    }]
    set low [expr {$axis eq "y" ? $y1 : $x1}]
    set high [expr {$axis eq "y" ? $y2 : $x2}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start - $margin > $low} {
        if {$axis eq "y"} {
          odb::dbObstruction_create $block $layer $x1 $low $x2 [expr {$start - $margin}]
        } else {
          odb::dbObstruction_create $block $layer $low $y1 [expr {$start - $margin}] $y2
        }
      }
      set low [expr {$end + $margin}]
    }
    if {$low < $high} {
      if {$axis eq "y"} {
        odb::dbObstruction_create $block $layer $x1 $low $x2 $high
      } else {
        odb::dbObstruction_create $block $layer $low $y1 $high $y2
      }
    }
  }
}
set lef $out_dir/$design.lef
write_abstract_lef -bloat_factor 0 $lef.tmp

# The abstract also lists the block's own wires inside a pin window as obstructions. A wire that
# runs into its pin on the pin's layer then leaves the router of the level above no access point
# (DRT-0073), so every obstruction that lies inside a strip without reaching the die edge goes;
# each window then holds only its pin's own net.
set handle [open $lef.tmp]
set lines [split [read $handle] "\n"]
close $handle
lassign [lmap value $die_box {expr {double($value) / $dbu}}] left bottom right top
set epsilon 1e-4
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
      [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    set inside 0
    dict for {edge strip} [dict get $strips $layer] {
      lassign $strip sx1 sy1 sx2 sy2
      if {$x1 < $sx1 - $epsilon || $y1 < $sy1 - $epsilon || $x2 > $sx2 + $epsilon || $y2 > $sy2 + $epsilon} continue
      switch $edge {
        west {set inside [expr {$x1 > $left + $epsilon}]}
        east {set inside [expr {$x2 < $right - $epsilon}]}
        south {set inside [expr {$y1 > $bottom + $epsilon}]}
        north {set inside [expr {$y2 < $top - $epsilon}]}
      }
      if {$inside} break
    }
    if {$inside} {
      incr removed
      continue
    }
  }
  lappend kept $line
}
set handle [open $lef.tmp w]
puts -nonewline $handle [join $kept "\n"]
close $handle
rename_into_place $lef
puts "removed $removed wire pieces from the pin windows"
puts "wrote $lef"
