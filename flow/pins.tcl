# Pin placement by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set um [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]

# Tracks of each pin layer: offset and pitch in um
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Lays the ports in order along one edge from start to end (um), spread evenly and taking the layers in turn.
proc place_edge {ports edge start end layers} {
    upvar tracks tracks width width height height
    set count [llength $ports]
    set step [expr {($end - $start) / $count}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $tracks $layer] offset pitch
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set layer_width [expr {$pitch / 2}]
        switch $edge {
            north { set location [list $along $height]; set size [list $layer_width 0.4] }
            south { set location [list $along 0]; set size [list $layer_width 0.4] }
            west { set location [list 0 $along]; set size [list 0.4 $layer_width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Bits of a bus from the lowest up, or a single port
proc bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# Engine links, north: engine N owns the Nth quarter from the west, dispatch and status pins together
set quarter [expr {$width / 4}]
for {set engine 0} {$engine < 4} {incr engine} {
    set ports [concat \
        [bits eng_dsp${engine}_data*] [bits eng_dsp${engine}_valid] [bits eng_dsp${engine}_ready] \
        [bits eng_sts${engine}_ready] [bits eng_sts${engine}_valid] [bits eng_sts${engine}_data*]]
    set west_end [expr {$engine * $quarter + 1}]
    place_edge $ports north $west_end [expr {$west_end + $quarter - 2}] {M5 M7}
}

# AXI read, south, west half
set ports [concat [bits axi_araddr*] [bits axi_arlen*] [bits axi_aruser*] [bits axi_arvalid] [bits axi_arready] \
    [bits axi_rvalid] [bits axi_rready] [bits axi_rlast] [bits axi_rresp*] [bits axi_rdata*]]
place_edge $ports south 2 [expr {$width / 2 - 1}] {M5 M7}

# AXI write, south, east half
set ports [concat [bits axi_wdata*] [bits axi_wvalid] [bits axi_wready] [bits axi_awvalid] [bits axi_awready] \
    [bits axi_awaddr*] [bits axi_awuser*] [bits axi_bvalid] [bits axi_bready] [bits axi_bresp*]]
place_edge $ports south [expr {$width / 2 + 1}] [expr {$width - 2}] {M5 M7}

# West, from south to north: scan, core clock and reset, test controls, then APB with its clock and reset
set scan {}
for {set chain 0} {$chain < [llength [bits scan_in*]]} {incr chain} {
    lappend scan scan_in\[$chain\] scan_out\[$chain\]
}
place_edge $scan west 2 [expr {$height / 2 - 3}] {M4 M6}
place_edge {core_rst_n core_clk scan_en test_mode} west [expr {$height / 2 - 3}] [expr {$height / 2 + 3}] {M4}
set ports [concat pclk presetn [bits apb_psel] [bits apb_penable] [bits apb_pwrite] [bits apb_paddr*] \
    [bits apb_pwdata*] [bits apb_prdata*] [bits apb_pready] [bits apb_pslverr]]
place_edge $ports west [expr {$height / 2 + 3}] [expr {$height - 2}] {M4 M6}
