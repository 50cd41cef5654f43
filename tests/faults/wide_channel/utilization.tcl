# Partition 3 of the top moves 15 um east, which widens the channel west of it.
if {$level eq "rrc_top"} {
    set partition [[ord::get_db_block] findInst u_group3]
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation [expr {$x + 15 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
}
