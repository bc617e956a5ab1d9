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

# Buffers at the functional inputs
# Each engine, AXI and APB input drives one buffer that stands at its pin, and the port's net is kept from repair.
# A top reads the block's timing model as a lumped pin load. Where the first cell lay up to 90 um inside, the
# wire's resistance made the flat block's arcs differ from the model's by 5 ps (eng_sts1_data[103] at SS).
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset 2.0
set input_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(eng|axi|apb)_} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
    set x [expr {min(max($x, [$core xMin] / double($um) + $inset), [$core xMax] / double($um) - $inset)}]
    set y [expr {min(max($y, [$core yMin] / double($um) + $inset), [$core yMax] / double($um) - $inset)}]
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [[$first getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
        place_inst -name [$first getName] -location [list $x $y]
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name input_port_buffer -net_name input_port_net
    }
    set_dont_touch [get_nets [$net getName]]
    incr input_buffers
}
puts "input port buffers: $input_buffers"
