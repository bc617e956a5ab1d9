# Clock tree set-up: clock wire values and the SRAMs taken off the clock

# The platform prices clock wires at about 51 ohm/um; the tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAMs off the clock
# The tree builder gives the SRAMs a macro tree of their own, clocked well ahead of the registers, which costs hold
# buffers at every SRAM input. Their clock pins leave the clock here and join the register tree once it stands.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
        set bterm [$block findBTerm [$net getName]]
        if {$bterm eq "NULL" || [$net getName] ni {core_clk pclk}} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {![llength $::sram_clock_pins]} { error "no SRAM clock pin found on a clock port's net" }
# The list also goes into the database, for a later session.
odb::dbStringProperty_create $block sram_clock_pins $::sram_clock_pins
puts "SRAM clock pins taken off the clock: [llength $::sram_clock_pins]"
