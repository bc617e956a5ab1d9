# Checks of a placed stage: constraints that match nothing, unconstrained endpoints, illegal macros and supply pins
# that no net reaches. Each fault is listed, and the session fails at the end if there is any.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set out $::env(VIEW_REPORT)
set faults {}

# Constraints
# Every query of the committed constraints must find something, unless it says -quiet. The session reads them as
# the functional mode does, with the test controls held.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::found_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::found_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
set ::unmatched {}
unset -nocomplain ::env(SCAN_PATHS_TIMED)
read_sdc $::env(VIEW_SDC)
foreach query $::unmatched { lappend faults "constraint matches nothing: $query" }

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out.setup
if {[file size $out.setup]} { lappend faults "check_setup found gaps, listed in $out.setup" }

# Macros: placed and fixed, inside the core, on the site grid, clear of each other and of the keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name: not fixed ([$inst getPlacementStatus])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name: outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend faults "$name: off the site grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name: overlaps [$other getName]"
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keepout [$blockage getBBox]
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
            lappend faults "$name: on a placement blockage"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} { lappend faults "no macro found" }
check_placement -report_file_name $out.placement
if {[file exists $out.placement] && [file size $out.placement]} { lappend faults "check_placement found faults, listed in $out.placement" }

# Supplies: every supply pin on a net of its kind, and each supply net's grid whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName]: no $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out.$net} message]} {
        lappend faults "$net grid: $message"
    }
}

set report [open $out w]
foreach fault $faults { puts $report $fault }
close $report
if {[llength $faults]} {
    puts "[llength $faults] faults, listed in $out:"
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    exit 1
}
puts "Placed checks: constraints, endpoints, macros and supplies are clean."
