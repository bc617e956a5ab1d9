# After global placement: density cap off, scan chains stitched by location

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
