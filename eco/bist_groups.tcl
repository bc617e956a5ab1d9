# BIST ECO, the two SRAM groups' words on a database: the logic that the bank's and the gather's value and
# background registers drive, up to the next register or SRAM pin. Each group's words must reach only its own
# SRAMs and compare registers, so that no write-data or expected-data net crosses the die between the groups.

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Registers (plain and scan flops), clock gates and SRAMs end the logic
proc stops_at {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|ASYNC|DHL|DLL)} [$master getName]]}
}

# Combinational cells driven by the registers, and the register and SRAM pins where the logic ends
proc forward_cone {registers} {
    set cone [dict create]
    set ends [dict create]
    set queue {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend queue $iterm }
        }
    }
    while {[llength $queue]} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            set name [$inst getName]
            if {[stops_at $inst]} {
                # the scan path, held off by scan_en in functional mode, is not part of the words
                set pin [[$sink getMTerm] getName]
                if {$pin ni {SI SE}} { dict set ends "$name/$pin" 1 }
            } elseif {![dict exists $cone $name]} {
                dict set cone $name $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue $out }
                }
            }
        }
    }
    list $cone $ends
}

set failed 0
set report [open $::env(ECO_REPORT) w]
foreach {group own other} {
    bank   {u_core.u_array_buf.g_bank* u_bist.mismatch?0?* u_bist.mismatch?1?* u_bist.mismatch?2?* u_bist.mismatch?3?*
            u_bist.mismatch?4?* u_bist.mismatch?5?* u_bist.mismatch?6?* u_bist.mismatch?7?* u_bist.bank_*}
           {u_core.u_gather.* u_bist.mismatch?8?* u_bist.mismatch?9?* u_bist.gather_*}
    gather {u_core.u_gather.* u_bist.mismatch?8?* u_bist.mismatch?9?* u_bist.gather_*}
           {u_core.u_array_buf.g_bank* u_bist.mismatch?0?* u_bist.mismatch?1?* u_bist.mismatch?2?* u_bist.mismatch?3?*
            u_bist.mismatch?4?* u_bist.mismatch?5?* u_bist.mismatch?6?* u_bist.mismatch?7?* u_bist.bank_*}
} {
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "u_bist.${group}_*value*" $name] || [string match "u_bist.${group}_*background*" $name]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 8} {
        puts $report "$group: [llength $registers] value and background registers, not 8"
        set failed 1
        continue
    }
    lassign [forward_cone $registers] cone ends

    # where the group's logic lies
    set xs {}
    set ys {}
    dict for {name inst} $cone {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / 1000.0}]
        lappend ys [expr {$y / 1000.0}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set count [llength $xs]
    set low [expr {$count / 20}]
    set high [expr {$count - 1 - $count / 20}]
    set places {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend places [format "(%.0f, %.0f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    puts $report [format "%s: registers at %s drive %d cells, 90%% of them between x %.1f and %.1f um, y %.1f and %.1f um" \
        $group [join [lsort -unique $places] " "] [dict size $cone] [lindex $xs $low] [lindex $xs $high] \
        [lindex $ys $low] [lindex $ys $high]]

    # the pins where it ends, by kind
    set kinds [dict create]
    set crossing {}
    dict for {pin flag} $ends {
        set inst_name [string map {\\ {}} [file dirname $pin]]
        set ok 0
        foreach pattern $own { if {[string match $pattern $inst_name]} { set ok 1 } }
        foreach pattern $other { if {[string match $pattern $inst_name]} { set ok 0; lappend crossing $pin } }
        dict incr kinds [expr {$ok ? "own" : "other"}]
    }
    puts $report "  ends at [dict size $ends] pins: [dict get [dict merge {own 0 other 0} $kinds] own] of its own group, [dict get [dict merge {own 0 other 0} $kinds] other] elsewhere"
    if {[llength $crossing]} {
        set failed 1
        puts $report "  reaches the other group at [llength $crossing] pins, such as [lrange $crossing 0 4]"
    }
    set elsewhere {}
    dict for {pin flag} $ends {
        set inst_name [string map {\\ {}} [file dirname $pin]]
        set ok 0
        foreach pattern $own { if {[string match $pattern $inst_name]} { set ok 1 } }
        if {!$ok} { lappend elsewhere $pin }
    }
    if {[llength $elsewhere]} { puts $report "  other ends: [lrange [lsort $elsewhere] 0 9]" }
}
puts $report [expr {$failed ? "FAIL: a group's words reach the other group" : "PASS: each group's words stay within the group"}]
close $report
if {$failed} { exit 1 }
