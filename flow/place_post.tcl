# After global placement: density cap off, scan chains stitched by location, scan ports buffered

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers on the scan ports
# The ports were buffered before the chains existed, so the scan ports get their buffers now. A scan output gets a
# buffer of its own before the port: the last flop of a chain often drives a functional output too, and a buffer
# shared with that output makes its clock-to-output arc depend on the scan port's load. Repair keeps the buffer.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name]} continue
    set net [$bterm getNet]
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
            -buffer_name scan_port_buffer -net_name scan_port_net]
        set_dont_touch [get_cells [get_full_name $buffer]]
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name scan_port_buffer \
            -net_name scan_port_net
    }
}
