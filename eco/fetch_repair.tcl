# Fetch ECO, repair: slew, capacitance, setup and hold on the changed nets alone
# ECO 1's repair step, with setup repaired at every violating endpoint (-repair_tns 100): by default only the
# worst endpoint is, and after ECO 2's placement that is the BIST sequencer's path from busy, whose cells and
# nets the step may not touch, so the arbitration's paths were left at the margin of that one path.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
proc read_list {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}
set new_cells {}
foreach name [read_list [file rootname $::env(ECO_INPUT_ODB)].cells] { dict set new_cells $name 1 }
set changed {}
foreach name [read_list [file rootname $::env(ECO_INPUT_ODB)].nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} { dict set changed $name 1 }
}

# Paths through the new cells
proc report_new_paths {title} {
    global new_cells
    set pins [get_pins -of_objects [get_cells [dict keys $new_cells]] -filter "direction == output"]
    puts "\n$title"
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -through $pins -group_path_count 3 -digits 1
    puts "worst setup through new cells (ps): [sta::time_sta_ui [sta::worst_slack_cmd max]]"
}
estimate_parasitics -placement
report_new_paths "before repair"

# Repair on the changed nets
# The release's cells are also locked in place for the whole step: dont_touch alone keeps their size, and repair's
# own legalization moved 38 of them by a site or two.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legal places for what repair added
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# New cells of this step join the list; the hold on the rest is taken off again.
set added {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $new_cells [$inst getName]]} { lappend added [$inst getName] }
}
set nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} { lappend nets [$net getName] }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach name $added { dict set new_cells $name 1 }
puts "repair added [llength $added] cells"

estimate_parasitics -placement
report_new_paths "after repair"

set list [open [file rootname $::env(ECO_OUTPUT_ODB)].cells w]
puts $list [join [lsort [dict keys $new_cells]] \n]
close $list
set list [open [file rootname $::env(ECO_OUTPUT_ODB)].nets w]
puts $list [join [lsort -unique [concat [read_list [file rootname $::env(ECO_INPUT_ODB)].nets] $nets]] \n]
close $list
write_db $::env(ECO_OUTPUT_ODB)
