# The placed top with u_channel1 moved 4 um east, which opens the channel beside u_channel0 to about 14.4 um
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set partition [$block findInst u_channel1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
$partition setPlacementStatus LOCKED
write_db $::env(CASE_DATABASE)
