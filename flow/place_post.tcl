# After global placement: density cap off, scan chains stitched by location, scan ports buffered

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers on the scan ports
# The ports were buffered before the chains existed, so the scan ports get their buffers now.
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name scan_port_buffer \
        -net_name scan_port_net
}
