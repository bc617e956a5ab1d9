# Faulty case for the dispatch ECO's netlist check: the netlist step's database with the inputs of the round-robin
# pick's drop and hold registers swapped, which the check must reject
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set pins {}
foreach prefix {u_core.u_dispatch.pick_drop$ u_core.u_dispatch.pick_claimed$} {
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend pins [$inst findITerm D] }
    }
}
if {[llength $pins] != 2} { error "found [llength $pins] of the two registers" }
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped: the inputs of [[$first getInst] getName] and [[$second getInst] getName]"
write_db $::env(ECO_OUTPUT_ODB)
