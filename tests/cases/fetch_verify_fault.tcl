# Faulty case for the fetch ECO's netlist check: the netlist step's database with the inputs of two loss-count
# registers swapped, which the check must reject
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {u_core.u_fetch.lost[0][0]$*} $name] || [string match {u_core.u_fetch.lost[1][0]$*} $name]} {
        lappend pins [$inst findITerm D]
    }
}
if {[llength $pins] != 2} { error "found [llength $pins] of the two loss-count registers" }
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped: the inputs of [[$first getInst] getName] and [[$second getInst] getName]"
write_db $::env(ECO_OUTPUT_ODB)
