# FENCES RELEASED
# A fence serves global placement only. The legalizer keeps cells outside a fence that
# are not in its group, and the buffers that repair and the clock tree add later join
# no group, so every fence is removed once its cells are placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  utl::info FLW 936 "fence [$group getName] released with [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
