# Outline from the synthesized netlist
# The cells that layout adds are estimated: scan flops in place of plain ones, about 6% for repair and port buffers
# (as measured at placement), a clock buffer (BUFx4f) for every 16 clock pins, and hold buffers (BUFx2), five for
# each SRAM input and one for every four scan flops. Taps take 0.43% of the core (one 0.108 um cell every 25 um of
# 0.27 um rows). The die is 3:2 with a 1.08 um margin round the core, which is sized so that standard cells, taps
# and macros fill 52% of the core less the keep-out.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
proc area {master} {
    upvar um um
    expr {[$master getWidth] * [$master getHeight] / $um / $um}
}

set cells 0.0
set macros 0.0
set scan 0.0
set flops 0
set clock_pins 0
set sram_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macros [expr {$macros + [area $master]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
                incr sram_inputs
            }
        }
        continue
    }
    set cells [expr {$cells + [area $master]}]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive threshold]} {
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$threshold]
        set scan [expr {$scan + [area $twin] - [area $master]}]
        incr flops
    }
    if {[$inst findITerm CLK] ne "NULL"} { incr clock_pins }
}

set repair [expr {0.06 * ($cells + $scan)}]
set tree [expr {ceil($clock_pins / 16.0) * [area [$db findMaster BUFx4f_ASAP7_75t_R]]}]
set hold [expr {(5 * $sram_inputs + ceil($flops / 4.0)) * [area [$db findMaster BUFx2_ASAP7_75t_R]]}]
set standard [expr {$cells + $scan + $repair + $tree + $hold}]

set target 0.52
set keepout [expr {24.0 * 24.0}]
set taps 0.0043
set core [expr {(($standard + $macros) / $target + $keepout) / (1 - $taps / $target)}]

# Die 3:2 on the row and site grid
set margin 1.08
set height [expr {sqrt($core / 1.5)}]
for {} {1} {set height [expr {$height + 0.27}]} {
    set rows [expr {int(ceil(($height - 2 * $margin) / 0.27))}]
    set die_height [expr {$rows * 0.27 + 2 * $margin}]
    set sites [expr {int(round((1.5 * $die_height - 2 * $margin) / 0.054))}]
    set die_width [expr {$sites * 0.054 + 2 * $margin}]
    if {($die_width - 2 * $margin) * ($die_height - 2 * $margin) >= $core} break
}

puts [format "synthesized standard cells %9.1f um2, macros %.1f um2" $cells $macros]
puts [format "scan %.1f, repair %.1f, clock tree %.1f, hold %.1f: standard cells at the end %.1f um2" $scan $repair $tree $hold $standard]
puts [format "%d flops, %d clock pins, %d SRAM inputs" $flops $clock_pins $sram_inputs]
puts [format "core needed %.1f um2" $core]
puts [format "DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
