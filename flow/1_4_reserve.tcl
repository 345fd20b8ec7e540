source flow/stage.tcl
load_stage 1_3_pins
set block [ord::get_db_block]
set die [$block getDieArea]

# M7 RESERVATION
# A third of the M7 tracks over the block belongs to the GPU's buses. They are
# kept as routing blockages in evenly spaced vertical channels, so that the
# abstract shows them.
set layer [[[ord::get_db] getTech] findLayer M7]
set count 0
for {set x 0.0} {[microns [expr {$x + $m7_reserve_width}]] <= [$die xMax]} {set x [expr {$x + $m7_reserve_pitch}]} {
  odb::dbObstruction_create $block $layer [microns $x] [$die yMin] [microns [expr {$x + $m7_reserve_width}]] [$die yMax]
  incr count
}
puts "M7 reservation: $count channels of $m7_reserve_width um every $m7_reserve_pitch um"

save_stage 1_4_reserve
