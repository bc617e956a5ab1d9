# Threshold mix of the routed block: SLVT cells as a share of the standard cells, fill and taps aside
# Reads CHECK_ODB and CHECK_SLVT_PCT from the environment, and exits 1 over the limit.

read_db $::env(CHECK_ODB)
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { error "[$inst getName]: [$master getName] has no threshold" }
    dict incr counts $flavour
    incr total
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "standard cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, limit %s%%)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $::env(CHECK_SLVT_PCT)]
if {$share > $::env(CHECK_SLVT_PCT)} {
    puts "SLVT share [format %.1f $share]% over $::env(CHECK_SLVT_PCT)%"
    exit 1
}
