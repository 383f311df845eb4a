source flow/libraries.tcl

read_db build/rdc/4_1_scan.odb
read_constraints
source $platform/setRC.tcl
source flow/regions.tcl

# The rows outside the macro halos are about 64% full, so a target density just above that
# spreads the logic evenly. Timing-driven mode is left off because its repair passes ran past
# 12 minutes at 90,000 cells, against 2 minutes for the whole placement without them. Timing is
# repaired once the chains are stitched.
global_placement -routability_driven -density 0.65 -pad_left 1 -pad_right 1

# lane regions off again
# The lanes keep their places from here on. Regions would fence them in detailed placement,
# where repair and clock buffers join no group, and the halos go back as blockages.
foreach box $halo_boxes {
  odb::dbBlockage_create $block {*}$box
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db build/rdc/4_2_global.odb
