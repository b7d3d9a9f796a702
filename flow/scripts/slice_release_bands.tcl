# BANDS RELEASED
# The band regions shape the placement only. The tree builder puts no clock buffer into a region, so
# the leaves of the lower bands stood 30 um away at 90 ps of slew. The regions therefore go before
# the tree is built, and the cells stay where they were placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
