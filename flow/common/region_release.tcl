# ============================================================================
# region_release.tcl
# Groups and regions dropped once the cells are placed
# ============================================================================

# Regions steer global placement alone. The tree builder and the repairs
# after it add cells outside every group, which legalisation would push out
# of the regions and away from their loads, so the groups and regions go
# before the tree is built.

set release_block [ord::get_db_block]
set release_groups 0
foreach release_group [$release_block getGroups] {
    foreach release_inst [$release_group getInsts] {
        $release_group removeInst $release_inst
    }
    odb::dbGroup_destroy $release_group
    incr release_groups
}
set release_regions 0
foreach release_region [$release_block getRegions] {
    odb::dbRegion_destroy $release_region
    incr release_regions
}
puts "region_release: $release_groups groups and $release_regions regions dropped"
