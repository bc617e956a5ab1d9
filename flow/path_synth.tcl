# Worst setup path into an endpoint in a build's synthesized netlist, at SS in func with ideal clocks and no wires

set netlist $::env(TRACE_NETLIST)
if {![file readable $netlist]} { error "missing $netlist" }
foreach lef $::env(TRACE_LEFS) { read_lef $lef }
foreach library $::env(TRACE_LIBS) { read_liberty $library }
read_verilog $netlist
link_design gardon_bde
read_sdc $::env(TRACE_SDC)

set endpoint $::env(TRACE_ENDPOINT)
if {[get_pins -quiet $endpoint] eq ""} { error "no pin $endpoint in $netlist" }
set report $::env(TRACE_OUT).rpt
report_checks -to [get_pins $endpoint] -path_delay max -fields {input_pins} -digits 4 > $report

# Cells of the data path, after the start register's clock pin or the input port
set text [open $report]
set start ""
set cells {}
set launched 0
while {[gets $text line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} { continue }
    if {[regexp {^\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+) \(in\)$} $line -> port] && $port eq $start} {
        set launched 1
        continue
    }
    if {[regexp {^\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+)/(\S+) \((\S+)\)$} $line -> name pin master]} {
        if {$name eq $start} { set launched 1 }
        if {!$launched} { continue }
        # A full adder's sum follows its carry inside the cell, so the cell can show two output pins.
        if {[get_property [get_pins $name/$pin] direction] eq "output" && $name ne [lindex $cells end 0]} {
            lappend cells [list $name $master]
        }
    }
    if {![info exists arrival] && [regexp {^\s+([-\d.]+)\s+data arrival time$} $line -> arrival]} { continue }
    if {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} { break }
}
close $text
foreach key {arrival slack} {
    if {![info exists $key]} { error "$report: no $key for $endpoint" }
}
if {[llength $cells] < 2} { error "$report: no data stages for $endpoint" }

set out [open $::env(TRACE_OUT) w]
puts $out [list netlist $netlist]
puts $out [list endpoint $endpoint]
puts $out [list start $start]
puts $out [list arrival $arrival]
puts $out [list slack $slack]
puts $out [list cells $cells]
close $out
puts [format "%s in %s: slack %.1f ps, arrival %.1f ps, %d cells" $endpoint $netlist $slack $arrival [llength $cells]]
