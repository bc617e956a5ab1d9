# Cones of release 1.4's registers, clock-gate enables and the SRAM inputs in the synthesized copy with three
# patches, written for release 1.3's database to read (ECO_REGISTERS, ECO_GATES)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] dispatch_patterns.tcl]

set block [ord::get_db_block]
set out [open $::env(ECO_CONES) w]

# Endpoints and their signatures
set endpoints [cone_endpoints $block $::env(ECO_REGISTERS)]
foreach {key iterm} $endpoints {
    set net [$iterm getNet]
    net_signature $net
    puts $out [list endpoint $key [$net getName] [digest [$net getName]]]
}

# Every net and gate of the cones
foreach name [lsort [array names eco_signature]] {
    puts $out [list net $name [digest $name] $eco_source($name)]
}
proc pins_of {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}
# A gate of several outputs (a full or half adder) is written as one gate for each output, with that output
# alone, since the difference pairs and adds gates of one output. Each becomes a cell of its own if it is added.
foreach name [lsort [array names eco_gates]] {
    set inst $eco_gates($name)
    set master [[$inst getMaster] getName]
    set inputs {}
    set outputs {}
    foreach {pin net} [pins_of $inst] {
        if {[pin_expression $master $pin] eq ""} { lappend inputs $pin $net } else { lappend outputs $pin $net }
    }
    if {[llength $outputs] == 2} {
        puts $out [list gate $name $master [concat $inputs $outputs]]
        continue
    }
    foreach {pin net} $outputs {
        puts $out [list gate ${name}_$pin $master [concat $inputs [list $pin $net]]]
    }
}

# Registers of the patterns, with their pins
foreach inst [$block getInsts] {
    if {![flop_master [$inst getMaster]] || ![register_matches [register_name [$inst getName]] $::env(ECO_REGISTERS)]} continue
    puts $out [list register [register_name [$inst getName]] [$inst getName] [[$inst getMaster] getName] [pins_of $inst]]
}
close $out
puts "cones: [expr {[llength $endpoints] / 2}] endpoints, [array size eco_signature] nets, [array size eco_gates] gates"
