# Cone endpoints of release 1.4's ECO: fetch_patterns.tcl's registers and SRAM inputs, and the enables of the clock
# gates whose names match ECO_GATES. The dispatch repair changes when the pick, load and link registers are
# clocked, so the gates' enables are compared as endpoints too.

source [file join [file dirname [info script]] fetch_patterns.tcl]
rename cone_endpoints register_endpoints

# The core's patterns match its SRAMs too, which are endpoints of their own
proc flop_master {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc cone_endpoints {block patterns} {
    set endpoints [register_endpoints $block $patterns]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [plain_name [$inst getName]]
        if {![register_matches $name $::env(ECO_GATES)]} continue
        set enable [$inst findITerm ENA]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} { lappend endpoints "clockgate:$name:ENA" $enable }
    }
    return $endpoints
}
