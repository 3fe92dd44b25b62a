# gtr_top clock settings

# The platform's clock wire estimate (51 ohm/um) is far above the M5 that carries the tree.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs and tiles on one macro tree, which clocked the SRAMs well ahead of
# the registers that they talk to. Their clock pins leave the clock net before the tree is built
# and join the register tree after it, each at the leaf buffer nearest to it. The tiles stay on
# the macro tree, which allows for their own insertion delay from their Liberty views.
proc before_clock_tree {} {
  global sram_clock_pins
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
  puts "[expr {[llength $sram_clock_pins] / 2}] SRAM clock pins held back from the tree"
}

# Nets of the register tree below a root that drive registers, with their buffers; the search
# passes buffers only, so that no SRAM joins a gated branch.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          dict set leaves $net [$driver getInst]
        }
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

proc after_clock_tree {} {
  global sram_clock_pins
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {iterm root} $sram_clock_pins {
    set box [$iterm getBBox]
    set nearest ""
    set nearest_distance inf
    dict for {net buffer} [register_leaves $root] {
      set buffer_box [$buffer getBBox]
      set distance [expr {abs([$buffer_box xMin] + [$buffer_box xMax] - [$box xMin] - [$box xMax]) / 2 +
        abs([$buffer_box yMin] + [$buffer_box yMax] - [$box yMin] - [$box yMax]) / 2}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no register leaf below [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $nearest
    puts "[[$iterm getInst] getName]/clk on [$nearest getName],\
      [format %.1f [expr {double($nearest_distance) / $dbu}]] um from its buffer"
  }
}
