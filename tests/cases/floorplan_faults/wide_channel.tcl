# The second partition moves 6 um east, which widens its west channel past 12 um
set block [ord::get_db_block]
set inst [$block findInst u_chan1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr { $x + 6 * [$block getDbUnitsPerMicron] }] $y
