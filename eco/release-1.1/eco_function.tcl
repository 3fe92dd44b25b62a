# Functional ECO of the tile on its recovered, routed database: the synthesized patch goes between
# the changed registers' old next-state nets and their D pins, in free sites, on the scan chains
# and on the clock tree's leaves, and is repaired and routed. ECO_INPUT_DIR holds the start
# (6_final.odb and its SPEF), ECO_DIR the patch netlist (patch.v) and the results
# (eco1_route.odb and its SPEF, for eco_function_timing.tcl).

source flow/scripts/common.tcl
set ::clock_tree_built 1
set input_dir $::env(ECO_INPUT_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

load_stage $input_dir/6_final.odb $repair_corners $input_dir
set block [ord::get_db_block]
set db [ord::get_db]

# Worst paths at each corner and at the patched registers, for each step's report
proc report_excerpt {name registers} {
  global report_dir repair_corners
  set pins {}
  foreach inst $registers {
    lappend pins [sta::find_pin [$inst getName]/D]
  }
  set setup inf
  set hold inf
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  set handle [open $report_dir/$name.rpt w]
  foreach corner $repair_corners {
    puts $handle "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  }
  puts $handle "patched registers: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  close $handle
  puts [exec cat $report_dir/$name.rpt]
  foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1 >> $report_dir/$name.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 >> $report_dir/$name.rpt
  }
  report_checks -path_delay max -to $pins -group_path_count 5 -format end -digits 1 >> $report_dir/$name.rpt
  report_checks -path_delay min -to $pins -group_path_count 5 -format end -digits 1 >> $report_dir/$name.rpt
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

report_stage eco1_before

# Cells as they stand, to count what the ECO adds, removes and moves
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

# Patch ports: the registers whose QN the patch reads, and the registers whose D pins it takes,
# with ports NAME_old (the net that the D pin had) and NAME_new (the net that it gets)
set patch_sources {
  reset             pins.reset_n
  level_n           detector.level
  average_p9_n      reliability.average_p9
  threshold_n       pins.threshold
  occupied_p9_n     loop.occupied_p9
  held_p9_n         held_p9
  track_p9_n        reliability.track_p9
  state_n           loop.state
  count_n           loop.count_ring[0]
  coast_last_n      loop.coast_last
  reacq_last_n      loop.reacq_last
  coast_off_n       loop.coast_off
  reacq_off_n       loop.reacq_off
  occupied_p10_n    loop.occupied_p10
  residual_ring_1_n loop.residual_ring[1]
}
set patch_targets {
  weight_p10      frame.weight_p10
  sts_weight_zero sts_weight_zero
  state_ring_3    loop.state_ring[3]
  count_ring_3    loop.count_ring[3]
  mode_p10        loop.mode_p10
  residual        loop.residual
}

# The patch's clocks: the ungated clock and the two stages' clock gates. Its registers take the
# stage's name in front of their own.
set patch_clocks {
  clk             {source clk scope reliability.}
  reliability_clk {source reliability.gate.gate scope reliability.}
  loop_clk        {source loop.gate.gate scope loop.}
}

# The patch's rings, with the width of an entry and the alias of the head entry. Yosys names a
# ring's registers either per entry (RING[i][bit]) or as one flat vector (RING[0][k]), and the
# choice changes with the rest of the module, so the patch's names are read in either form. The
# new registers take the names that the tile's synthesis of the patched RTL gives them, so that
# the equivalence check pairs them by name; that synthesis keeps the rings named flat here flat.
set patch_rings {
  band_count_ring {width 8 head band_count flat 0}
  false_lock_ring {width 1 head false_lock flat 0}
  lock_state_ring {width 2 head lock_state flat 1}
  move_ring       {width 3 head move_left flat 0}
  move_down_ring  {width 1 head {} flat 1}
}

proc tile_register_name {name} {
  global patch_rings
  if {![regexp {^(\w+)((?:\[[0-9]+\])*)_reg$} $name -> base indices]} {
    return $name
  }
  set indices [regexp -all -inline {[0-9]+} $indices]
  dict for {ring setting} $patch_rings {
    dict with setting {}
    if {$base eq $head} {
      set entry 0
      set bit [lindex [concat $indices 0] 0]
    } elseif {$base eq $ring && [llength $indices] == 2 && [lindex $indices 0] == 0 &&
              ($width == 1 || [lindex $indices 1] >= $width)} {
      set entry [expr {[lindex $indices 1] / $width}]
      set bit [expr {[lindex $indices 1] % $width}]
    } elseif {$base eq $ring} {
      set entry [lindex $indices 0]
      set bit [lindex [concat [lrange $indices 1 end] 0] 0]
    } else {
      continue
    }
    if {$entry == 0 && $head ne ""} {
      return [expr {$width == 1 ? "${head}_reg" : "${head}\[$bit\]_reg"}]
    }
    if {$flat} {
      return "${ring}\[0\]\[[expr {$entry * $width + $bit}]\]_reg"
    }
    return [expr {$width == 1 ? "${ring}\[$entry\]_reg" : "${ring}\[$entry\]\[$bit\]_reg"}]
  }
  return $name
}

proc register_of {base port_bit} {
  if {[regexp {\[([0-9]+)\]$} $port_bit -> index]} {
    return "$base\[$index\]_reg"
  }
  return "${base}_reg"
}

# Patch netlist
set handle [open $eco_dir/patch.v]
set text [read $handle]
close $handle
set ports {}
foreach {match direction name} [regexp -all -line -inline {^\s*(input|output)\s+\\?(\S+)\s*;} $text] {
  dict set ports $name $direction
}
set cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s\)]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  dict set cells $name [list $master $pins]
}
puts "patch: [dict size $cells] cells, [dict size $ports] port bits"

# Nets of the patch's ports in the database. Inputs are the registers' QN nets and the D pins'
# old nets; each output is a new net that the D pin then takes.
set port_nets {}
set rewired {}
set clock_ports {}
set source_ports {}
dict for {port direction} $ports {
  set stem $port
  regexp {^(.*)\[[0-9]+\]$} $port -> stem
  set base $stem
  set kind ""
  regexp {^(.*)_(old|new)$} $stem -> base kind
  if {[dict exists $patch_clocks $port]} {
    dict set clock_ports $port 1
  } elseif {[dict exists $patch_sources $stem]} {
    set register [find_inst [register_of [dict get $patch_sources $stem] $port]]
    dict set port_nets $port [[$register findITerm QN] getNet]
    dict set source_ports $port 1
  } elseif {$kind eq "old"} {
    set register [find_inst [register_of [dict get $patch_targets $base] $port]]
    dict set port_nets $port [[$register findITerm D] getNet]
  } elseif {$kind eq "new"} {
    set register [find_inst [register_of [dict get $patch_targets $base] $port]]
    dict set rewired $port $register
  } else {
    error "patch port $port has no register"
  }
}

# Fill cells as they stand; only those under a new cell stay out.
proc record_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $fill
}

# Fill that stands under no new cell goes back under its own name. A fill cell that a new one
# overlaps is replaced by fill of its own flavor in the sites that stay free; the placer's
# filler_placement can't do this, because it ignores fill cells already placed.
proc restore_fill {fill before prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spans {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $master} {
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set removed 0
  set added 0
  foreach entry $fill {
    lassign $entry name master_name location orient status
    lassign $location x y
    set master [$db findMaster $master_name]
    set pieces [list [list $x [expr {$x + [$master getWidth]}]]]
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        lassign $span low high
        set cut {}
        foreach piece $pieces {
          lassign $piece start end
          if {$high <= $start || $low >= $end} {
            lappend cut $piece
            continue
          }
          if {$start < $low} {
            lappend cut [list $start $low]
          }
          if {$high < $end} {
            lappend cut [list $high $end]
          }
        }
        set pieces $cut
      }
    }
    if {$pieces eq [list [list $x [expr {$x + [$master getWidth]}]]]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      continue
    }
    incr removed
    regexp {_([A-Z]+)$} $master_name -> flavor
    set wide [$db findMaster FILLER_ASAP7_75t_$flavor]
    set narrow [$db findMaster FILLERxp5_ASAP7_75t_$flavor]
    foreach piece $pieces {
      lassign $piece start end
      while {$start < $end} {
        set piece_master [expr {$end - $start >= [$wide getWidth] ? $wide : $narrow}]
        set inst [odb::dbInst_create $block $piece_master "$prefix$added"]
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus PLACED
        set start [expr {$start + [$piece_master getWidth]}]
        incr added
      }
    }
  }
  global_connect
  return $removed
}

set fill [record_fill]
remove_fillers
global_route -start_incremental

# Rewire the D pins
dict for {port register} $rewired {
  set net [odb::dbNet_create $block "eco1_[string map {[ _ ] {}} $port]"]
  set d_pin [$register findITerm D]
  $d_pin disconnect
  $d_pin connect $net
  dict set port_nets $port $net
}
puts "[dict size $rewired] D pins rewired"

# A register output that several patch cells read enters the patch through a buffer of its own.
# The existing net then gains one load, and the repair can buffer inside the patch without
# reaching existing cells. The buffer's name differs from its net's, because SPEF names a net's
# nodes NET:N, which a reader takes for a pin of an instance of that name.
set new_insts {}
set loads {}
foreach {name cell} $cells {
  foreach net [dict values [lindex $cell 1]] {
    dict incr loads $net
  }
}
foreach port [dict keys $source_ports] {
  if {![dict exists $loads $port] || [dict get $loads $port] < 2} continue
  set label [string trim [string map {[ _ ] {}} $port] _]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] \
    eco1_input_buffer_$label]
  [$buffer findITerm A] connect [dict get $port_nets $port]
  set net [odb::dbNet_create $block eco1_input_$label]
  [$buffer findITerm Y] connect $net
  dict set port_nets $port $net
  lappend new_insts $buffer
}
puts "[llength $new_insts] input buffers"

# Patch cells and nets. Registers become the scan twins that the tile uses, and are named as in the
# RTL; other cells and nets take the prefix eco1_.
set new_registers {}
set register_clock {}
foreach {name cell} $cells {
  lassign $cell master pins
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> size flavor]} {
    set master SDFHx${size}_ASAP7_75t_$flavor
    set clock [dict get $pins CLK]
    set inst_name "[dict get $patch_clocks $clock scope][tile_register_name $name]"
  } else {
    set inst_name "eco1_[string trim $name _]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $inst_name]]
  if {$inst eq "NULL"} {
    error "cannot create $inst_name ($master)"
  }
  lappend new_insts $inst
  if {[string match SDFH* $master]} {
    lappend new_registers $inst
    dict set register_clock [$inst getName] [dict get $pins CLK]
  }
  dict for {pin net_name} $pins {
    if {[dict exists $clock_ports $net_name]} continue
    if {![dict exists $port_nets $net_name]} {
      set net [odb::dbNet_create $block [odb_name "eco1_[string trim $net_name _]"]]
      dict set port_nets $net_name $net
    }
    [$inst findITerm $pin] connect [dict get $port_nets $net_name]
  }
}
puts "[llength $new_insts] cells added, [llength $new_registers] of them registers"
set patched [concat $new_registers [dict values $rewired]]

# Placement: each new cell starts at the centre of the existing cells on its nets, or of its new
# neighbours for cells that only see the patch; it is then spread and legalized with every other
# cell fixed.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set anchors {}
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![dict exists $new_names [$neighbour getName]]} {
        lappend points [center $neighbour]
      }
    }
  }
  dict set anchors [$inst getName] $points
}
set core [$block getCoreArea]
set all_x 0
set all_y 0
set count 0
dict for {name points} $anchors {
  foreach point $points {
    incr all_x [lindex $point 0]
    incr all_y [lindex $point 1]
    incr count
  }
}
set locations {}
foreach inst $new_insts {
  dict set locations [$inst getName] [list [expr {$all_x / $count}] [expr {$all_y / $count}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set points [dict get $anchors [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne [$inst getName] && [dict exists $new_names $neighbour]} {
          lappend points [dict get $locations $neighbour]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set count [llength $points]
    dict set locations [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}
foreach inst $new_insts {
  lassign [dict get $locations [$inst getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalization moves only cells that are new or resized since the given state, never a start cell,
# and returns them. They keep two sites from every other cell while they are placed: a new cell
# that abuts an existing one can leave that cell's pin without an access point for the router
# (DRT-1231).
proc legalize {before} {
  global start
  set block [ord::get_db_block]
  set locked {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start $name] ||
        ([dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master)} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend touched $inst
    }
  }
  set padded [lmap inst $touched {sta::find_instance [$inst getName]}]
  set_placement_padding -instances $padded -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $touched
}

# The anchors pull the patch into one dense block, which the router can't finish, so the new cells
# are spread by global placement with every existing cell fixed, at the tile's placement density.
# It stops at 20% overflow: the fixed cells alone fill many bins beyond the target, and at the
# default of 10% the placer diverged (GPL-0305).
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -density $place_density -overflow 0.2
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
legalize $start
global_connect

# Each new register joins the leaf net of the nearest existing register on its clock: the leaf
# of the ungated clock, or of the clock gate of its stage.
proc clock_driver {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend leaves [clock_driver $clock_pin] [list [center $inst] [$clock_pin getNet]]
}
foreach inst $new_registers {
  set source [dict get $patch_clocks [dict get $register_clock [$inst getName]] source]
  set best inf
  foreach leaf [dict get $leaves $source] {
    lassign $leaf location net
    set gap [distance $location [center $inst]]
    if {$gap < $best} {
      set best $gap
      set leaf_net $net
    }
  }
  [$inst findITerm CLK] connect $leaf_net
}

# Inputs from buffered nets take the copy whose driver is nearest, so that the patch adds no long
# wire to the reset and settings trees. Only the tile's own buffers lead to a copy: the patch's
# input buffers must not take their own outputs.
proc buffered_copies {net} {
  global start
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [dict exists $start [$inst getName]]} {
      lappend nets {*}[buffered_copies [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}
set moved_inputs 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [string match eco1_* [$net getName]]} continue
    set best inf
    set nearest $net
    foreach copy [buffered_copies $net] {
      set driver [$copy getFirstOutput]
      if {$driver eq "NULL"} continue
      set gap [distance [center [$driver getInst]] [center $inst]]
      if {$gap < $best} {
        set best $gap
        set nearest $copy
      }
    }
    if {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      incr moved_inputs
    }
  }
}
puts "$moved_inputs patch inputs moved to a nearer buffered copy"

# Scan: every new register takes the scan enable of its nearest register, and the registers of
# each clock join one chain between the nearest existing register and the register before it.
set scan_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] ||
      [[$inst findITerm SI] getNet] eq "NULL"} continue
  lappend scan_registers [list $inst [center $inst]]
}
proc nearest_register {location registers} {
  set best inf
  foreach entry $registers {
    set gap [distance [lindex $entry 1] $location]
    if {$gap < $best} {
      set best $gap
      set nearest [lindex $entry 0]
    }
  }
  return $nearest
}
set groups {}
foreach inst $new_registers {
  set neighbour [nearest_register [center $inst] $scan_registers]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict lappend groups [dict get $register_clock [$inst getName]] $inst
}
dict for {clock members} $groups {
  set x 0
  set y 0
  foreach inst $members {
    incr x [lindex [center $inst] 0]
    incr y [lindex [center $inst] 1]
  }
  set count [llength $members]
  set next [nearest_register [list [expr {$x / $count}] [expr {$y / $count}]] $scan_registers]
  set scan_in [$next findITerm SI]
  set net [$scan_in getNet]
  set driver [$net getFirstOutput]
  set location [expr {$driver eq "NULL" ? [center $next] : [center [$driver getInst]]}]

  # Nearest-neighbour order from the link's driver
  set order {}
  while {[llength $members]} {
    set best inf
    set index 0
    foreach inst $members {
      set gap [distance [center $inst] $location]
      if {$gap < $best} {
        set best $gap
        set chosen $index
      }
      incr index
    }
    set inst [lindex $members $chosen]
    set members [lreplace $members $chosen $chosen]
    lappend order $inst
    set location [center $inst]
  }
  $scan_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $scan_in connect $net
  puts "scan: [llength $order] registers of $clock ahead of [$next getName]"
}

# The patch's own paths are repaired on placement parasitics before the route, when new buffers
# can still take part in the global route. No existing cell changes. The margin covers the routed
# wires between the patch's spread cells, which placement's estimate reads too fast.
estimate_parasitics -placement
report_excerpt eco1_place $patched
# The resizer stops on a buffer whose loads include a cell it may not touch (RSZ-3006), so every
# net on an existing cell is held as well, and it neither swaps pins nor removes buffers, which
# would move pins on a held net (ODB-0372).
set before {}
set held {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $start [$inst getName]]} continue
  lappend held $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend held $net
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
repair_design
set patch_setup_margin_ps 120
repair_timing -setup -setup_margin $patch_setup_margin_ps -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal
foreach object $held {
  $object setDoNotTouch 0
}

# Hold is repaired here too, with buffers, because after the route only Vt swaps are left, and a
# new scan link from an RVT register has no slower Vt.
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
puts "[llength [legalize $before]] cells added or resized by the repair"
report_excerpt eco1_place_repair $patched

check_placement -verbose
report_design_area
write_db $eco_dir/eco1_place.odb

# Incremental global route of every net on a new cell
set rerouted {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
puts "[dict size $rerouted] nets changed"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

# Every net is detail-routed again from its guide, and only the changed nets have new guides.
# An incremental detailed route of this tile stopped in its third iteration (DRT-1231, three times
# on untouched flops near the patch): its rip-up reaches D, SE and SI pins, whose M2 shapes the
# existing wires meet away from the router's access points. With the wire of that pin's net taken
# away too, the incremental route ran to its end with 651 violations that 60 iterations did not
# lower (shorts on M2 at existing scan flops, spacing on M1 and M2 at clock buffers and at the
# new cells); with the wires of the 232 signal nets in those violations taken away as well, the
# next route left the same 651 (runs/eco1-tile.rst). Routing every net again is clean.
proc route_all {name} {
  global report_dir detailed_route_iterations
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter $detailed_route_iterations \
    -verbose 1
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
route_all eco1_route

# Fill, and the checks of the routed stage
proc check_routed {name} {
  global report_dir
  check_placement -verbose
  check_supplies
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  set violations [llength [regexp -all -inline {violation type:} [exec cat $report_dir/${name}_drc.rpt]]]
  puts "router violations: $violations"
  if {$violations} {
    error "$violations router violations in $report_dir/${name}_drc.rpt"
  }
}
puts "[restore_fill $fill $start ECO1_FILL_] fill cells removed"
check_routed eco1_route
write_db $eco_dir/eco1_route.odb

# Parasitics of the routed patch for the timing step (eco_function_timing.tcl), which makes its
# Vt swaps on the database as written above: the extraction drops the router's patches, so
# nothing is written after it. ASAP7 has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco1_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/eco1_route.spef
}
report_excerpt eco1_route $patched
report_stage eco1_route

# What the ECO changed against the start
set added 0
set moved 0
set removed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr added
    }
  } elseif {[lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
foreach name [dict keys $start] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set handle [open $report_dir/eco1_route.summary a]
puts $handle "rewired_d_pins [dict size $rewired]"
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "cells_moved $moved"
puts $handle "nets_changed [dict size $rerouted]"
close $handle
puts [exec cat $report_dir/eco1_route.summary]
if {$moved} {
  error "$moved cells of the start database moved"
}
