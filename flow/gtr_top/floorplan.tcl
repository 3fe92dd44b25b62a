# gtr_top floorplan: two columns of four tiles, the SRAM stacks in the spine between them

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster gtr_tile]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# The outline is fixed, and the tile columns with their strips, channels and spine must fit it
set needed_width [expr {$west_strip_um + 2 * $tile_width + $spine_um + $east_strip_um}]
set needed_height [expr {$south_strip_um + 4 * $tile_height + 3 * $channel_um + $north_strip_um}]
set die_width $die_width_um
set die_height $die_height_um
if {$needed_width > $die_width + 1e-6 || $needed_height > $die_height + 1e-6} {
  error "tiles need [format %.3f $needed_width] x [format %.3f $needed_height] um, outline $die_width x $die_height um"
}
puts "tile [format %.3f $tile_width] x [format %.3f $tile_height] um, die $die_width x $die_height um"

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
    [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Tiles: i = 0 to 3 in the west column from the south, i = 4 to 7 in the east column. The east
# column is mirrored so that every tile's pins face the spine.
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set tiles [instances_of gtr_tile]
set srams [instances_of fakeram_256x64]
if {[llength $tiles] != 8 || [llength $srams] != 8} {
  error "expected eight tiles and eight SRAMs, found [llength $tiles] and [llength $srams]"
}
set east_column_x [expr {$die_width - $east_strip_um - $tile_width}]
set index 0
foreach tile $tiles sram $srams {
  set row [expr {$index % 4}]
  set row_y [expr {$south_strip_um + $row * ($tile_height + $channel_um)}]

  # Each SRAM stands beside its tile, level with the tile's top, so that the lower part of the
  # row is free for the feeder and capture registers at the tile's stream pins. Its pin edge
  # faces the centre column.
  set sram_y [expr {$row_y + $tile_height - $sram_height}]
  if {$index < 4} {
    place_macro -macro_name $tile -location [list $west_strip_um $row_y] -orientation R0
    set sram_x [expr {$west_strip_um + $tile_width + $sram_gap_um}]
    place_macro -macro_name $sram -location [list $sram_x $sram_y] -orientation MY
  } else {
    place_macro -macro_name $tile -location [list $east_column_x $row_y] -orientation MY
    set sram_x [expr {$east_column_x - $sram_gap_um - $sram_width}]
    place_macro -macro_name $sram -location [list $sram_x $sram_y] -orientation R0
  }
  incr index
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins in groups; horizontal edges take M5, vertical ones M4
proc place_pin_group {patterns edge low high} {
  global die_width die_height
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary $names]
  if {$edge in {west east}} {
    set layer M4
    set pitch 0.048
    set offset 0.012
    set limit $die_height
  } else {
    set layer M5
    set pitch 0.048
    set offset 0.012
    set limit $die_width
  }
  set low [expr {max(0.5, $low)}]
  set high [expr {min($limit - 0.5, $high)}]
  set step [expr {($high - $low) / max(1, [llength $names])}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west {set location [list 0.120 $track]; set size {0.240 0.024}}
      east {set location [list [expr {$die_width - 0.120}] $track]; set size {0.240 0.024}}
      south {set location [list $track 0.120]; set size {0.024 0.240}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# Sample inputs on the west edge and detector streams on the east edge, at the passage below
# each tile row (the south strip and the three channels), which carries both tiles of the row.
for {set row 0} {$row < 4} {incr row} {
  set passage_y [expr {$row == 0 ? $south_strip_um / 2 :
    $south_strip_um + $row * ($tile_height + $channel_um) - $channel_um / 2}]
  set west_tile $row
  set east_tile [expr {$row + 4}]
  place_pin_group [list smp${west_tile}_* smp${east_tile}_*] west \
    [expr {$passage_y - 1.5}] [expr {$passage_y + 1.5}]
  place_pin_group [list det${west_tile}_* det${east_tile}_*] east \
    [expr {$passage_y - 6.5}] [expr {$passage_y + 6.5}]
}

# Register port, clocks, resets and scan on the south edge at the spine
set centre [expr {$die_width / 2}]
place_pin_group {cfg_*} south [expr {$centre - 9.0}] [expr {$centre - 1.0}]
place_pin_group {clk rst_n} south [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_pin_group {scan_*} south [expr {$centre + 1.0}] [expr {$centre + 3.0}]

# Input buffers
# Synthesis buffers the outputs only. An input that reaches logic directly (the register port's
# request, the detector ready inputs and the resets) gets a buffer of its own here, because
# sign-off wants a buffer at every port that switches. Clocks have their trees, and the scan
# inputs are wired by the scan stage.
set block [ord::get_db_block]
set input_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_flavors 0]]
set buffered_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {$name in {clk cfg_clk} || [string match scan_* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  set direct 0
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $input_buffer ${base}_input_buffer]
  set buffered [odb::dbNet_create $block ${base}_input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  incr buffered_inputs
}
puts "$buffered_inputs inputs buffered"
