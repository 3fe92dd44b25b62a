# gtr_top clock settings

# The platform's clock wire estimate (51 ohm/um) is far above the M5 that carries the tree.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs, tiles and clock gates on one macro tree and balances the tiles'
# insertion delay against the clock gates' zero, which clocked the gated registers 100 ps ahead of
# the others and the SRAMs well ahead of the registers that they talk to. The SRAM and tile clock
# pins therefore leave the clock net before the tree is built, so that the tree serves registers
# and clock gates alone. Afterwards each SRAM joins the register leaf buffer nearest to it, and
# the tiles get a tree of their own from the clock root, delayed until a tile's registers, at
# its pin's arrival plus its own insertion delay, meet the mean of the top's registers.
proc before_clock_tree {} {
  global sram_clock_pins tile_clock_pins
  set sram_clock_pins {}
  set tile_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
      set iterm [$inst findITerm clk]
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    } elseif {$master eq "gtr_tile"} {
      set iterm [$inst findITerm clk]
      lappend tile_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  puts "[expr {[llength $sram_clock_pins] / 2}] SRAM and [expr {[llength $tile_clock_pins] / 2}]\
    tile clock pins held back from the tree"
}

# The tile's insertion delay at SS from its Liberty view, midway between the earliest and the
# latest register
proc tile_insertion_ps {} {
  global macro_views
  set handle [open [string map {CORNER SS} [dict get $macro_views gtr_tile lib]]]
  set text [read $handle]
  close $handle
  set delays {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text -> delay]} {
      error "the tile's Liberty view has no ${kind}_clock_tree_path"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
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
  global sram_clock_pins tile_clock_pins cts_buffers cts_root_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SRAMs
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

    # The SRAM gets a buffer of its own beside the leaf buffer, fed from the leaf buffer's input,
    # so that it arrives with the registers and adds no load to their leaf net (which had left
    # two register clock pins over the slew limit at TT).
    set leaf [[$nearest getFirstOutput] getInst]
    set name "[string map {[ _ ] {} . _ \\ {}} [[$iterm getInst] getName]]_clock"
    set location [$leaf getLocation]
    set buffer [place_buffer $name [lindex $location 0] [lindex $location 1]]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    $iterm connect [buffer_output $buffer ${name}_net]
    puts "[[$iterm getInst] getName]/clk beside [$leaf getName],\
      [format %.1f [expr {double($nearest_distance) / $dbu}]] um from it"
  }

  tile_clock_tree
}

proc place_buffer {name x y} {
  global cts_root_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A net never takes the name of a cell: the SPEF name map holds both, and a shared name left
# these nets without parasitics after extraction.
proc buffer_output {buffer name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

proc arrival_ps {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

# Tile clock distribution: from a root buffer at the clock port, a binary tree up the spine
# whose branch points lie midway between the tile rows that they serve, so that every tile sees
# the same number of buffers and about the same wire. Each row has a tap and each tile a buffer of
# its own. The register tree is then delayed at its root until the latest tile meets it, and
# each earlier tile gets delay buffers of its own.
proc tile_branch {rows trunk x y} {
  global tile_rows tile_nets tile_repeat tile_index
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
  while {abs($target - $y) > $tile_repeat} {
    set y [expr {$y + ($target > $y ? $tile_repeat : -$tile_repeat)}]
    set repeater [place_buffer tile_clock_[incr tile_index] $x $y]
    [$repeater findITerm A] connect $trunk
    set trunk [buffer_output $repeater tile_clock_net_$tile_index]
  }
  set branch [place_buffer tile_clock_[incr tile_index] $x $target]
  [$branch findITerm A] connect $trunk
  set trunk [buffer_output $branch tile_clock_net_$tile_index]

  if {[llength $rows] > 1} {
    set half [expr {[llength $rows] / 2}]
    tile_branch [lrange $rows 0 [expr {$half - 1}]] $trunk $x $target
    tile_branch [lrange $rows $half end] $trunk $x $target
    return
  }
  foreach iterm [dict get $tile_rows $target] {
    set name [string map {[ _ ] {} . _ \\ {}} [[$iterm getInst] getName]]
    set box [$iterm getBBox]
    set side [expr {[$box xMin] < $x ? -1 : 1}]
    set buffer [place_buffer ${name}_clock [expr {$x + $side * 3 * $dbu}] $target]
    [$buffer findITerm A] connect $trunk
    set net [buffer_output $buffer ${name}_clock_net]
    $iterm connect $net
    dict set tile_nets $iterm $net
  }
}

proc tile_clock_tree {} {
  global tile_clock_pins cts_root_buffer tile_rows tile_nets tile_repeat tile_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set trunk_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set tile_repeat [expr {80 * $dbu}]
  set tile_index 0

  set tile_rows {}
  foreach {iterm old} $tile_clock_pins {
    set box [$iterm getBBox]
    dict lappend tile_rows [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
  }

  set port_box [[$block findBTerm clk] getBBox]
  set y [expr {[$port_box yMax] + 2 * $dbu}]
  set root [place_buffer tile_clock_root $trunk_x $y]
  [$root findITerm A] connect $port_net
  set tile_nets {}
  tile_branch [lsort -integer [dict keys $tile_rows]] [buffer_output $root tile_clock_root_net] $trunk_x $y
  global_connect
  estimate_parasitics -placement

  # The register tree waits for the latest tile.
  set insertion [tile_insertion_ps]
  set latest 0.0
  dict for {iterm net} $tile_nets {
    set latest [expr {max($latest, [arrival_ps $iterm])}]
  }
  set root_delays 0
  while {[mean_clock_arrival clk SS] - $insertion < $latest && $root_delays < 24} {
    incr root_delays
    set tree_loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $root} {
        lappend tree_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$port_net getName]] \
      -load_pins $tree_loads -buffer_name clock_root_delay -net_name clock_root_delay_net
    estimate_parasitics -placement
  }

  # Each tile up to the target
  set target [expr {[mean_clock_arrival clk SS] - $insertion}]
  set delays 0
  dict for {iterm net} $tile_nets {
    set count 0
    while {[arrival_ps $iterm] < $target - 12.0 && $count < 12} {
      incr count
      insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [[$iterm getNet] getName]] \
        -buffer_name [$net getName]_delay -net_name [$net getName]_delay_net
      estimate_parasitics -placement
    }
    incr delays $count
  }
  puts "tile clock: insertion [format %.1f $insertion] ps, registers at\
    [format %.1f [mean_clock_arrival clk SS]] ps after $root_delays delay buffers at the root,\
    $delays delay buffers at the tiles"
  dict for {iterm net} $tile_nets {
    puts "  [[$iterm getInst] getName]/clk at [format %.1f [arrival_ps $iterm]] ps"
  }
}
