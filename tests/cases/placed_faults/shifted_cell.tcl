# One cell moves half a site off the row's grid
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $site_width / 2 }] $y
    break
  }
}
