# Band blockage of run compact-0b

# Read run compact-0's scan database
source flow/libraries.tcl
read_db build/flow/2_scan.odb.orig

# Cap the band's density at 35% between the halos
# The first try left out setSoft and stopped at legalization (DPL-0033).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set box [lmap value {1.728 87.08 192.514 100.288} {expr {round($value * $micron)}}]
set blockage [odb::dbBlockage_create $block {*}$box]
$blockage setMaxDensity 35
$blockage setSoft
puts "band: [$blockage getMaxDensity] soft [$blockage isSoft]"
write_db build/flow/2_scan.odb
