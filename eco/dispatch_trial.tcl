# Trial figures of the dispatch ECO: cells added and removed, and nets rerouted, from the copy's cones against
# release 1.3's final database, before any change is made

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_RELEASE_ODB)
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] dispatch_patterns.tcl]
source [file join [file dirname [info script]] dispatch_difference.tcl]

set out $::env(ECO_TRIAL)
file mkdir $out

# Changed pins
set report [open $out/changes.txt w]
dict for {key change} $changes {
    lassign $change iterm copy_net
    puts $report [format "%-60s %-40s <- %s" $key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $mapped($copy_net)]
}
close $report

# Added cells: the copy's gates and registers that the database lacks, and an inverter for each database net that
# the copy reads in the opposite sense
set inverted {}
foreach net [array names mapped] {
    if {[lindex $mapped($net) 0] eq "inverted"} { dict set inverted [lindex $mapped($net) 1] 1 }
}
set report [open $out/added.txt w]
foreach name [lsort [array names added]] { puts $report "$name [lindex $added($name) 0]" }
foreach name [lsort [array names registers_new]] { puts $report "$name [lindex $registers_new($name) 1]" }
foreach name [lsort [dict keys $inverted]] { puts $report "inverter of $name INVx1_ASAP7_75t_R" }
close $report
set cells_added [expr {[array size added] + [array size registers_new] + [dict size $inverted]}]

# Removed cells
set report [open $out/removed.txt w]
foreach name [lsort [array names removed]] { puts $report "$name [[$removed($name) getMaster] getName]" }
close $report
set cells_removed [array size removed]

# Nets that touch an added or removed cell
# Database nets: those of the removed cells, those that lose a changed pin, and those that added cells read. New
# nets: the added cells' outputs. Each new register also joins a clock leaf, a scan enable net and a scan chain
# net of the database, counted here as three nets a register, since the ECO chooses them.
set database_nets {}
foreach name [array names removed] {
    foreach iterm [$removed($name) getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            dict set database_nets [[$iterm getNet] getName] 1
        }
    }
}
dict for {key change} $changes { dict set database_nets [[[lindex $change 0] getNet] getName] 1 }
set new_nets {}
foreach gate [array names added] {
    foreach {pin net} [lindex $added($gate) 1] {
        lassign $mapped($net) kind name pin_name
        switch -- $kind {
            database - inverted { dict set database_nets $name 1 }
            register { dict set database_nets "$name/$pin_name" 1 }
            new { dict set new_nets $name 1 }
        }
    }
}
foreach name [array names registers_new] {
    foreach {pin net} [lindex $registers_new($name) 2] {
        if {$pin in {D QN} && [info exists mapped($net)] && [lindex $mapped($net) 0] eq "new"} { dict set new_nets $net 1 }
    }
}
foreach name [dict keys $inverted] { dict set new_nets "inverted $name" 1 }
set register_nets [expr {3 * [array size registers_new]}]
set nets_rerouted [expr {[dict size $database_nets] + [dict size $new_nets] + $register_nets}]
set report [open $out/nets.txt w]
foreach name [lsort [dict keys $database_nets]] { puts $report "database $name" }
foreach name [lsort [dict keys $new_nets]] { puts $report "new $name" }
close $report

# Summary
set kept_count [llength [lsort -unique $kept]]
set summary [open $out/trial.rpt w]
foreach line [list \
    "changed pins: [dict size $changes] ([llength [lsearch -all [dict keys $changes] register:*]] register inputs, [llength [lsearch -all [dict keys $changes] pin:*]] inputs of kept gates, [llength [lsearch -all [dict keys $changes] clockgate:*]] clock-gate enables, [llength [lsearch -all [dict keys $changes] driver:*]] nets with a new driver (substituted or to the SRAMs), [llength [lsearch -all [dict keys $changes] macro:*]] SRAM pins)" \
    "kept gates: $kept_count" \
    "substituted nets: [dict size $substituted]" \
    "cells_added: $cells_added ([array size added] gates, [dict size $inverted] inverters, [array size registers_new] registers)" \
    "cells_removed: $cells_removed ([llength [lmap name [array names removed] { expr {[[$removed($name) getMaster] isSequential] ? $name : [continue]} }]] registers)" \
    "nets_rerouted: $nets_rerouted ([dict size $database_nets] database nets, [dict size $new_nets] new nets, $register_nets clock, scan enable and chain nets of new registers)"] {
    puts $line
    puts $summary $line
}
close $summary
