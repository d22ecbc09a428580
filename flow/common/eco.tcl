# Procedures for late changes on a saved database

# Frees the sites that the floorplan kept for late changes, runs the change script,
# and legalizes only the cells that it added or moved.
proc apply_eco {database change_script} {
    read_db $database
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    remove_fillers
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    source $change_script
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
