# First bin bank moved 1 nm off the 5 nm grid
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set inst [$block findInst [lindex $names 0]]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 1}] $y
$inst setPlacementStatus FIRM
