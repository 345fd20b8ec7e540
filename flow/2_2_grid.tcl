source flow/stage.tcl
load_stage 2_1_taps
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double([microns 1])}]
set core_y0 [expr {[$core yMin] / double([microns 1])}]

source flow/supply.tcl

# CORE GRID
# Offsets count from the core's corner.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The reserved M7 channels leave most SRAMs without an M7 strap above them, so
# the M6 straps, at twice the M5 density, carry each SRAM's current sideways to
# the nearest M7 pair.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Three pairs of M7 straps in each free band, one in the middle and one near
# each edge. Routing uses about a fifth of the M7 tracks that remain.
set m7_spacing 0.2
set m7_free_middle [expr {$m7_reserve_width + ($m7_reserve_pitch - $m7_reserve_width) / 2}]
foreach pair_offset $m7_pair_offsets {
  set middle [expr {$m7_free_middle + $pair_offset}]
  set m7_offset [expr {fmod($middle - $m7_width - $m7_spacing / 2 - $core_x0 + 10 * $m7_reserve_pitch, $m7_reserve_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_reserve_pitch -offset $m7_offset
}

# M8 and M9 take the bumps: VDD and VSS straps alternate across the whole
# block at the least spacing, so that every pad, on the bump grid or shifted
# from it, lands on straps of its own net in each direction. M8 and M9 have
# about the sheet resistance of M5, so they are made as wide as the rules allow.
foreach layer {M9 M8} width [list $m9_width $m8_width] origin [list $core_x0 $core_y0] {
  set pair_width [expr {2 * $width + $mesh_spacing}]
  set pitch [expr {$pair_width + $mesh_spacing}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $mesh_spacing -pitch $pitch \
    -offset [expr {fmod($bump_offset - $pair_width / 2 - $origin + 100 * $pitch, $pitch)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the wire rules of the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAMs' supply pins are M4 bars across the macro, reached by their own
# M5 straps. The straps stay clear of both vertical edges, because the signal
# pins of an SRAM lie on one of them, R0 or mirrored, and a strap over them
# leaves their wires no V4 to climb to M5.
foreach master {fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double([microns 1])}]
  set pair [expr {2 * $sram_strap_width + $sram_strap_spacing}]
  set straps [expr {int(floor(($width - 2 * $sram_strap_edge - $pair) / $sram_strap_pitch)) + 1}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $master -layer M5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_edge -number_of_straps $straps
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

save_stage 2_2_grid
