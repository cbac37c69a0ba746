# First center bank moved onto the die edge, outside the core
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set inst [$block findInst [lindex $names 0]]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation 0 $y
$inst setPlacementStatus FIRM
