# Read-back of the supply netlist: it links against the LEFs, and every supply pin of every instance is on its rail

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST_PG)
link_design gardon_bde

set instances 0
set pins 0
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set rail [dict get {POWER VDD GROUND VSS} $type]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $rail} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $rail"
        }
    }
}
if {!$pins} { lappend faults "no supply pin is connected" }
set result [open $::env(HANDOFF_RESULT) w]
puts $result "netlist with supplies: [expr {[llength $faults] ? "FAIL" : "PASS"}] $instances instances linked,\
    $pins supply pins, [llength $faults] off their rail"
foreach fault [lrange $faults 0 9] {
    puts $result "netlist with supplies:   $fault"
}
close $result
