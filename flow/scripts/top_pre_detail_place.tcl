# ----------------------------------------------------------------------
# top_pre_detail_place.tcl
# Fences released once global placement has used them
# ----------------------------------------------------------------------

# The fences of top_regions.tcl steer the global placer only. The
# placement check in this OpenROAD version stops on any region
# (vector::_M_range_check in check_placement), so the regions go before
# legalization, which leaves each cell near where the global placer put
# it inside its fence.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
utl::info FLW 948 "released $released fences before legalization"
