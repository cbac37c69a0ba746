# Upper bin bank flipped, with its pins against the center bank's back
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set inst [$block findInst [lindex $names 0]]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM
