# Second center bank moved 100 um down onto the first bin bank
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set inst [$block findInst [lindex $names 1]]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - 100000}]
$inst setPlacementStatus FIRM
