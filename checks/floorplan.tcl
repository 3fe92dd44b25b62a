# Floorplan and scan targets on a block's database and its flow settings
# openroad -exit checks/floorplan.tcl with DESIGN, DATABASE and, to see it fail, MUTATE=pin_side
# or MUTATE=outline

set design $::env(DESIGN)
set database $::env(DATABASE)
set mutation [expr {[info exists ::env(MUTATE)] ? $::env(MUTATE) : ""}]
source flow/$design/setup.tcl
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set passed 0
set failed 0

proc result {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# The edge that a pin touches, or "inside"
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box yMax] >= [$die yMax]} {return north}
  return inside
}

# A bad input on request: one signal pin moved to the opposite edge
if {$mutation eq "pin_side"} {
  set bterm [lindex [lsort -dictionary [lmap b [signal_bterms] {$b getName}]] 0]
  set bterm [$block findBTerm $bterm]
  set box [$bterm getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {[pin_edge $bterm] eq "west" ? [um [$die xMax]] - 0.12 : 0.12}]
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -pin_size {0.240 0.024}
  puts "note: [$bterm getName] moved to x = $x um"
} elseif {$mutation eq "outline"} {
  # A bad input on request: the outline grown by ten rows and forty sites on the far edges
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMax] + round(40 * 0.054 * $dbu)}] [expr {[$die yMax] + round(10 * 0.270 * $dbu)}]]
  set die [$block getDieArea]
  puts "note: outline grown to [um [$die dx]] x [um [$die dy]] um"
} elseif {$mutation ne ""} {
  error "unknown mutation $mutation"
}

# The outline frozen with the RTL
set width [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width - $die_width_um) < 0.001 && abs($height - $die_height_um) < 0.001}] \
  "die [format %.3f $width] x [format %.3f $height] um, frozen $die_width_um x $die_height_um um"

# Flow settings
set target_layers [dict create gtr_tile M6 gtr_top M7]
result settings:routing_layers [expr {$max_routing_layer eq [dict get $target_layers $design]}] \
  "signals route up to $max_routing_layer"
if {$design eq "gtr_tile"} {
  result settings:utilization [expr {abs($core_utilization - 0.62) < 1e-6}] \
    "core sized at [expr {100 * $core_utilization}]%"
  result settings:supply_pins [expr {$supply_pin_layer eq "M6"}] "supply pins on $supply_pin_layer"
  result settings:chains [expr {[llength [dict get $scan_plan clk]] == 4}] "[llength [dict get $scan_plan clk]] chains"
} else {
  result settings:channels [expr {$channel_um <= 10.0}] "channels of $channel_um um"
  result settings:halo [expr {$macro_halo_um > 0}] "macro halo $macro_halo_um um"
  set chains 0
  dict for {domain indices} $scan_plan {
    incr chains [llength $indices]
  }
  result settings:chains [expr {$chains == 9 && [llength [dict get $scan_plan cfg_clk]] == 1}] \
    "$chains chains, [llength [dict get $scan_plan cfg_clk]] in the configuration domain"
}

# Utilization of the placed cells, taps included and fill left out
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The tile's outline holds its scan netlist at 62%. Legalization may add 2 points either way, and
# the clock tree and the hold and slew repairs after placement add up to 6 more.
if {$design eq "gtr_tile"} {
  set target [expr {100.0 * $core_utilization}]
  result utilization [expr {$utilization >= $target - 2.0 && $utilization <= $target + 6.0}] \
    "[format %.1f $utilization]% of [format %.0f $core_area] um2, [expr {$target - 2}] to [expr {$target + 6}]% allowed"
} else {
  puts "note: utilization [format %.1f $utilization]% of [format %.0f $core_area] um2"
}

# Routing layers of pins
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins {}
foreach bterm [signal_bterms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result layers:pins [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pin shapes above $max_routing_layer"
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  result layers:$net [expr {[dict keys $layers] eq $supply_pin_layer}] \
    "supply pins on [join [dict keys $layers] {, }]"
}

# Pin sides
set misplaced {}
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach bterm [signal_bterms] {
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  if {$design eq "gtr_tile"} {
    set wanted east
  } elseif {[string match smp* $name]} {
    set wanted west
  } elseif {[string match det* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge)"
  } elseif {$design eq "gtr_top" && $wanted eq "south"} {
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($x - $centre) > $spine_um / 2} {
      lappend misplaced "$name (south, [format %.1f $x] um, outside the spine)"
    }
  }
}
result pins:sides [expr {[llength $misplaced] == 0}] \
  "[llength [signal_bterms]] signal pins, misplaced: [lrange $misplaced 0 4]"

# Macros: orientation, pin edges facing the spine, channels, halos
if {$design eq "gtr_top"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      gtr_tile {lappend tiles $inst}
      fakeram_256x64 {lappend srams $inst}
    }
  }
  result macros:count [expr {[llength $tiles] == 8 && [llength $srams] == 8}] \
    "[llength $tiles] tiles, [llength $srams] SRAMs"

  # The signal pins of a macro face the spine when their mean lies on its side of the centre
  set facing {}
  foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
      incr count
    }
    set pins [expr {$sum / max(1, $count)}]
    set west_column [expr {$middle < $centre}]
    set wanted [expr {$west_column ? "MY" : "R0"}]
    if {[[$inst getMaster] getName] eq "gtr_tile"} {
      set wanted [expr {$west_column ? "R0" : "MY"}]
    }
    if {[$inst getOrient] ne $wanted || ($west_column ? $pins < $middle : $pins > $middle)} {
      lappend facing "[$inst getName] [$inst getOrient]"
    }
  }
  result macros:orientation [expr {[llength $facing] == 0}] "pin edges away from the spine: $facing"

  # Vertical gaps between the tiles of a column
  set gaps {}
  foreach column {west east} {
    set boxes {}
    foreach inst $tiles {
      set box [$inst getBBox]
      set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {($middle < $centre) == ($column eq "west")} {
        lappend boxes [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
    set boxes [lsort -real -index 0 $boxes]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      lappend gaps [expr {[lindex $upper 0] - [lindex $lower 1]}]
    }
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  result macros:channels [expr {$widest <= 10.0 && $narrowest > 0}] \
    "channels [format %.2f $narrowest] to [format %.2f $widest] um"

  # No standard cell within the halo of a macro; fill, which carries no logic, may stand there
  set halo [expr {round(($macro_halo_um - 0.01) * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach macro [concat $tiles $srams] {
      set keep_out [$macro getBBox]
      if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
          [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
        incr intruders
      }
    }
  }
  result macros:halo [expr {$intruders == 0}] "$intruders cells within $macro_halo_um um of a macro"
}

# Scan chains, traced from each scan input through buffers, flops and hardened blocks
# The next scan input on a net, looked for through repair buffers and inverters
proc next_scan_input {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match scan_in* $pin]} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set frontier $further
  }
  return ""
}

# The scan output port on a net, looked for through repair buffers
proc reaches_port {net name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $name] >= 0} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set frontier $further
  }
  return 0
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {return ""}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {return [$bterm getName]}
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      foreach input [[$candidate getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next $input
        }
      }
    }
    if {$next eq ""} {return ""}
    set iterm $next
  }
  return ""
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  puts "note: the scan chains are not stitched in this database"
} else {
  set chains 0
  set problems {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set net [$bterm getNet]
    set domains {}
    set last ""
    set length 0
    set ended 0
    for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
      if {[reaches_port $net "scan_out\[$index\]"]} {
        set ended 1
        break
      }
      set next [next_scan_input $net]
      if {$next eq ""} break
      set inst [$next getInst]
      set pin [[$next getMTerm] getName]
      if {$pin eq "SI"} {
        dict set domains [clock_root [$inst findITerm CLK]] 1
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        regexp {^scan_in\[([0-9]+)\]$} $pin -> inner
        dict set domains [clock_root [$inst findITerm clk]] 1
        set last "[$inst getName]/$pin"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
      incr length
    }
    if {!$ended} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $domains] != 1} {
      lappend problems "chain $index has clock domains [dict keys $domains]"
    }
    if {[string match $synchronizer_pattern $last]} {
      lappend problems "chain $index ends on the synchronizer stage $last"
    }
    puts "note: chain $index, $length segments, domain [dict keys $domains], last $last"
  }
  set planned 0
  dict for {domain indices} $scan_plan {
    incr planned [llength $indices]
  }
  result scan:chains [expr {$chains == $planned && [llength $problems] == 0}] \
    "$chains chains of $planned planned; [join $problems {; }]"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
