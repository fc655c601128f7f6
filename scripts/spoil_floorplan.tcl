# Deliberately bad floorplan

# Move the engine's clock pin to the north edge and let the router use met5,
# each of which the floorplan check must catch
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
place_pin -pin_name clk -layer met2 -location [list 410.09 [expr {[ord::dbu_to_microns [$die yMax]] - 0.5}]] \
    -pin_size {0.28 1.0} -force_to_die_boundary
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer met5] getRoutingLevel]

# Drop a hard blockage on placed logic
# It covers 35 um of the 50 um density square at the middle of the core and
# leaves 30% of it free, so that the square still counts and overflows.
set core [$block getCoreArea]
set square [ord::microns_to_dbu 50.0]
set x [expr {[$core xMin] + [$core dx] / 2 / $square * $square}]
set y [expr {[$core yMin] + [$core dy] / 2 / $square * $square}]
odb::dbBlockage_create $block $x $y [expr {$x + [ord::microns_to_dbu 35.0]}] [expr {$y + $square}]
write_db $::env(SPOILED_DB)
