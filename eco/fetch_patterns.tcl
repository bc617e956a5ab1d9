# Cone endpoints of release 1.3's ECO: the registers of several patterns (ECO_REGISTERS holds them apart by spaces)
# and every SRAM input. Sourced after cones.tcl, whose one-pattern procedure it replaces. Clock gates are no
# registers here: the flow renames them, and the ECO leaves them alone.

proc flop_master {master} {
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc register_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc cone_endpoints {block patterns} {
    set endpoints {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                lappend endpoints "macro:[plain_name [$inst getName]]:[[$iterm getMTerm] getName]" $iterm
            }
        } elseif {[flop_master $master] && [register_matches [register_name [$inst getName]] $patterns]} {
            set d [$inst findITerm D]
            if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend endpoints "register:[register_name [$inst getName]]:D" $d }
        }
    }
    return $endpoints
}
