# The strip registers were held FIRM for global placement only
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

source $::env(TOP_DIR)/scan_stitch.tcl
