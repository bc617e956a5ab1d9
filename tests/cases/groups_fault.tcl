# Deliberate fault for the SRAM group check: one write-data pin of a gather SRAM taken off its own net and put on
# the net that the bank's write value register drives, as if the ECO had shared that register across the die. The
# check must reject it.

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

set register [$block findInst {u_bist.bank_write_value$_DFF_P_}]
if {$register eq "NULL"} { error "no bank write value register" }
set value_net NULL
foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set value_net [$iterm getNet] }
}
if {$value_net eq "NULL"} { error "the bank write value register drives no net" }

set sram NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match u_core.u_gather.* [$inst getName]]} {
        set sram $inst
        break
    }
}
if {$sram eq "NULL"} { error "no gather SRAM" }

set pin [$sram findITerm {wdata_in[5]}]
$pin disconnect
$pin connect $value_net
puts "moved [$sram getName]/wdata_in\[5\] onto [$value_net getName]"
write_db $::env(ECO_OUTPUT_ODB)
