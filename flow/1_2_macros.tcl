source flow/stage.tcl
load_stage 1_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double([microns 1])}]
set core_y0 [expr {[$core yMin] / double([microns 1])}]
set core_x1 [expr {[$core xMax] / double([microns 1])}]
set core_y1 [expr {[$core yMax] / double([microns 1])}]
set core_height [expr {$core_y1 - $core_y0}]

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([microns 1])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([microns 1])} }

# Macros go on the manufacturing grid. The caller rounds x to the placement
# sites, and y to the rows and M4 tracks unless the macro touches the top
# edge of the core, which lies on that grid too.
proc site_x {x} {
  expr {$::core_x0 + $::site_width * round(($x - $::core_x0) / $::site_width)}
}

proc place {inst x y orient} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  set halo [microns $::macro_halo]
  set box [$inst getBBox]
  odb::dbBlockage_create $::block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]

  # The signal pins lie on the west edge, or the east edge when mirrored, one
  # every three M4 tracks. Global placement keeps cells further off that
  # edge, so that the pins' wires can turn onto M5 and M3 beside it. The
  # blockage is soft because the rows' end caps stand in it.
  set keepout [microns $::sram_pin_keepout]
  if {$orient eq "MY"} {
    set blockage [odb::dbBlockage_create $::block [$box xMax] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $halo}]]
  } else {
    set blockage [odb::dbBlockage_create $::block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $halo}] \
      [$box xMin] [expr {[$box yMax] + $halo}]]
  }
  $blockage setSoft
}

# The M3 and M5 tracks repeat every 0.144 um. A bank SRAM's pin column is
# reached cleanly by the router only at some offsets against them: at this one
# its pins routed clean, at others with up to several hundred violations.
proc track_x {x} {
  expr {$::bank_pin_offset + $::track_period * round(($x - $::bank_pin_offset) / $::track_period)}
}

# A mirrored SRAM's pin column (0.024 um wide, on its east edge) needs an
# offset of its own. The mirror image of the west offset left 2,020
# violations, abutting partners 12 to 14, and this one none, so the mirrored
# SRAM stands a few nm off its partner.
proc mirror_x {x width} {
  set pins [expr {$x + $width - 0.024}]
  set gap [expr {$::bank_mirror_pin_offset - fmod($pins, $::track_period)}]
  if {$gap < 0} { set gap [expr {$gap + $::track_period}] }
  expr {$x + $gap}
}

proc row_y {y} {
  expr {$::core_y0 + $::macro_grid_y * round(($y - $::core_y0) / $::macro_grid_y)}
}

# EAST BAND
# The staging SRAMs touch the north and south core edges beside the AXI strip,
# with the offset tables one channel further west at the bank rows' heights.
set staging [macros_of fakeram7_64x256]
set staging_x [site_x [expr {$core_x1 - $axi_strip - [width_of [lindex $staging 0]]}]]
place [lindex $staging 0] $staging_x $core_y0 R0
place [lindex $staging 1] $staging_x [expr {$core_y1 - [height_of [lindex $staging 1]]}] R0

set tables [macros_of fakeram7_128x64]
set table_x [site_x [expr {$staging_x - $table_channel - [width_of [lindex $tables 0]]}]]
foreach table $tables fraction {0.25 0.75} {
  place $table $table_x [row_y [expr {$core_y0 + $fraction * $core_height - [height_of $table] / 2}]] R0
}

# BANK SRAMS
# Sixteen upright SRAMs in two rows of four back-to-back pairs. Each SRAM's
# pins face the channel that holds its own bank writer and encoders, and the
# five channels share the width that is left. The mirrored SRAM of a pair
# stands beside its partner, off the site grid.
set banks [macros_of fakeregfile_128x64]
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set channel [expr {($table_x - $core_x0 - 8 * $bank_width) / 5}]
set number 0
foreach bank $banks {
  set pair [expr {($number % 8) / 2}]
  set row [expr {$number / 8}]
  set x [track_x [expr {$core_x0 + ($pair + 1) * $channel + 2 * $pair * $bank_width}]]
  set orient R0
  if {$number % 2} {
    set x [mirror_x [expr {$x + $bank_width}] $bank_width]
    set orient MY
  }
  set y [row_y [expr {$core_y0 + (0.25 + 0.5 * $row) * $core_height - $bank_height / 2}]]
  place $bank $x $y $orient
  incr number
}
puts [format "macros: bank channels %.2f um" $channel]

save_stage 1_2_macros
