# Dispatch ECO, netlist: the copy's cones moved into release 1.3's database, and the dead gates removed
# New gates take the copy's names behind eco3_ (ECO 1's are behind eco_, ECO 2's behind eco2_), new registers the
# copy's register names. Nothing is placed yet. The list of changed nets is written for the later steps, which
# repair and route those alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] dispatch_patterns.tcl]
source [file join [file dirname [info script]] dispatch_difference.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Registers of the database by name
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { dict set registers [register_name [$inst getName]] $inst }
}

# Database net of a copy net
proc database_net {copy_net} {
    global mapped block registers
    lassign $mapped($copy_net) kind name pin
    switch -- $kind {
        database { set net [$block findNet $name] }
        register {
            set iterm [[dict get $registers $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco3_[string map {\\ {} [ _ ] _ . _} $name]_$pin"]
                $iterm connect $net
            }
        }
        new {
            set net [$block findNet "eco3_$name"]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block "eco3_$name"] }
        }
        inverted {
            set net [$block findNet "eco3_inverted_$name"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco3_inverted_$name"]
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "eco3_inverter_$name"]
                [$inverter findITerm A] connect [$block findNet $name]
                [$inverter findITerm Y] connect $net
            }
        }
    }
    if {$net eq "NULL"} { error "no database net for the copy's $copy_net ($mapped($copy_net))" }
    return $net
}

# New registers, as the scan flops that the flow swaps in; clock, scan enable and scan input follow at placement
foreach name [lsort [array names registers_new]] {
    lassign $registers_new($name) instance master pins
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> drive threshold]} { error "$name: $master has no scan twin" }
    set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$threshold] $instance]
    foreach pin {D QN} { [$flop findITerm $pin] connect [database_net [dict get $pins $pin]] }
    dict set registers $name $flop
}

# New gates
foreach name [lsort [array names added]] {
    lassign $added($name) master pins
    set gate [odb::dbInst_create $block [$db findMaster $master] "eco3_$name"]
    foreach {pin net} $pins { [$gate findITerm $pin] connect [database_net $net] }
}

# Changed pins take the new nets; the gates whose nets new gates now drive let go of them.
set lost {}
dict for {key change} $changes {
    lassign $change iterm copy_net
    dict set lost [[$iterm getNet] getName] 1
    if {[$iterm isOutputSignal]} {
        $iterm disconnect
        continue
    }
    set net [database_net $copy_net]
    $iterm disconnect
    $iterm connect $net
}
puts "changed pins: [dict size $changes]; kept gates: [llength [lsort -unique $kept]]"

# Removed registers leave their scan chain: the next flop, which may read them through buffers or inverters, takes
# their scan input. Those buffers and inverters go too once nothing else reads them.
set between {}
foreach name [array names removed] {
    set inst $removed($name)
    if {![[$inst getMaster] isSequential] || [[$inst findITerm QN] getNet] eq "NULL"} continue
    set scan_in [[$inst findITerm SI] getNet]
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isOutputSignal] || [info exists removed([$cell getName])]} continue
            if {[[$load getMTerm] getName] eq "SI"} {
                $load disconnect
                $load connect $scan_in
            } elseif {[$cell findITerm A] eq $load && ([buffer_cell [[$cell getMaster] getName]] || [inverter_cell [[$cell getMaster] getName]])} {
                lappend between $cell
                lappend queue [net_driver_of $cell]
            }
        }
    }
}

# Dead cells, and the nets that they leave without pins, each listed with its group for the sign-off's frozen
# exceptions
set removed_list [open [file rootname $::env(ECO_OUTPUT_ODB)].removed w]
foreach name [lsort [array names removed]] {
    puts $removed_list "dispatch [string map {\\ {}} $name]"
}
foreach name [array names removed] {
    foreach iterm [$removed($name) getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set lost [[$iterm getNet] getName] 1 }
    }
    odb::dbInst_destroy $removed($name)
}
set destroyed 0
foreach name [dict keys $lost] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset lost $name
        incr destroyed
    }
}
set unloaded 0
foreach cell [lreverse $between] {
    set net [net_driver_of $cell]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    dict set lost [[[$cell findITerm A] getNet] getName] 1
    puts $removed_list "scan [string map {\\ {}} [$cell getName]]"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr unloaded
}
close $removed_list
puts "added: [array size added] gates, [array size registers_new] registers; removed: [array size removed] cells and $unloaded scan path buffers, $destroyed nets"

# No loop of gates through the new cells: a wrong match of nets would show as one
proc find_loop {inst} {
    global loop_state loop_path
    set loop_state($inst) 1
    lappend loop_path "[$inst getName] ([[$inst getMaster] getName])"
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set next [$load getInst]
            if {![$load isInputSignal] || [[$next getMaster] isSequential] || [[$next getMaster] isBlock]} continue
            if {![info exists loop_state($next)]} {
                set found [find_loop $next]
                if {$found ne ""} { return $found }
            } elseif {$loop_state($next) == 1} {
                return [$next getName]
            }
        }
    }
    set loop_state($inst) 2
    set loop_path [lrange $loop_path 0 end-1]
    return ""
}
array unset loop_state
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" || [[$inst getMaster] isSequential] || [info exists loop_state($inst)]} continue
    set loop_path {}
    set found [find_loop $inst]
    if {$found ne ""} { error "a loop of gates passes $found: [lrange $loop_path [lsearch -glob $loop_path "$found *"] end]" }
}

# Nets that the change touched: those of the new cells, and those that lost a pin
set touched {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
foreach name [dict keys $lost] { dict set touched $name 1 }
set list [open [file rootname $::env(ECO_OUTPUT_ODB)].nets w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "touched nets: [dict size $touched]"
write_db $::env(ECO_OUTPUT_ODB)
