# gtr_top power grid: M1 and M2 rails, M5 to M9 straps, the tiles joined on M7, the SRAMs on M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps for the top's own cells; the tiles block M5 and M6, so these stop at them
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps over the whole die
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
# M8 and M9 pairs every 10 um, so that a bump pad of 16 um covers a strap of each rail wherever
# it stands. M9 is wider over the spine, where the SRAMs draw about 7 W/mm2. M8 crosses both
# columns and the spine in one piece, so it keeps one width.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set spine_low 0.0
set spine_high [expr {$core_x + $core_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gtr_tile"} continue
  set box [$inst getBBox]
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu}]
  if {$high < $core_x + $core_width / 2} {
    set spine_low [expr {max($spine_low, $high)}]
  } else {
    set spine_high [expr {min($spine_high, $low)}]
  }
}

# Offsets count from the core's west edge; a pair of 1.6 um straps takes 4.2 um, a wide one 9 um.
set pitch 10.0
set west_count [expr {int(($spine_low - $core_x - 2.0 - 4.2) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $pitch -offset 2.0 \
  -number_of_straps $west_count
set spine_offset [expr {2.0 + $west_count * $pitch}]
set spine_count [expr {int(($spine_high - $core_x - $spine_offset - 9.0) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch $pitch -offset $spine_offset \
  -number_of_straps $spine_count
set east_offset [expr {$spine_offset + $spine_count * $pitch}]
set east_count [expr {int(($core_width - $east_offset - 4.2) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $pitch -offset $east_offset \
  -number_of_straps $east_count
puts "M9 pairs: $west_count west, $spine_count wide over the spine, $east_count east"

# pdngen's own via pitch breaks the V6 and V8 spacing rules, so these take the wider pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M6 supply pins meet the M7 straps. The halo keeps the core straps and their via
# stacks a micron off the tiles' edges: a stack's M4 pad beside a tile pin on the same row of
# tracks left the top's router no access point to that pin (DRT-0073).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gtr_tile -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps onto their M4 supply pins, tied to the M6 straps above
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
