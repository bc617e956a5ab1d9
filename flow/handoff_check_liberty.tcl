# Read-back of the timing model at one corner, with the LEF abstract, by the timer: a small top that instantiates the
# block times every port's figures, which must come within HANDOFF_TOLERANCE_PS of the block's flat timing.

source [file join [file dirname [info script]] handoff_check_ports.tcl]

set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set faults {}
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_liberty $::env(HANDOFF_LIB)

# Header note on the SRAM views
set file [open $::env(HANDOFF_LIB)]
set text [read $file]
close $file
if {![regexp {^/\*[^*]*\* [^\n]*model at ([A-Z]+) } $text -> named] || [string tolower $named] ne $corner} {
    lappend faults "the header does not name the corner [string toupper $corner]"
}
if {![string match "*typical-only SRAM models*" [string range $text 0 2000]]} {
    lappend faults "the header does not say that the model rests on typical-only SRAM models"
}

# The same pins in the model and the abstract
set master [[ord::get_db] findMaster gardon_bde]
if {$master eq "NULL"} { error "no macro gardon_bde in $::env(HANDOFF_LEF)" }
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
set lib_pins [lmap {match name} [regexp -all -inline -line {^\s*pin\("([^"]+)"\)} $text] { set name }]
set only_lef {}
foreach name $lef_pins {
    dict set only_lef $name 1
}
set only_lib {}
foreach name $lib_pins {
    if {[dict exists $only_lef $name]} {
        dict unset only_lef $name
    } else {
        lappend only_lib $name
    }
}
set only_lef [dict keys $only_lef]
if {[llength $only_lef]} { lappend faults "[llength $only_lef] LEF pins not in the model, first [lindex $only_lef 0]" }
if {[llength $only_lib]} { lappend faults "[llength $only_lib] model pins not in the LEF, first [lindex $only_lib 0]" }

# Arcs of each model pin
set arcs {}
set directions {}
set starts [regexp -all -indices -inline {pin\("[^"]+"\) \{\s+direction : \w+;} $text]
lappend starts [list [string length $text] 0]
foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set chunk [string range $text [lindex $start 0] [lindex $next 0]-1]
    regexp {^pin\("([^"]+)"\) \{\s+direction : (\w+);} $chunk -> name direction
    dict set directions $name $direction
    dict set chunks $name $chunk
    dict set arcs $name [lsort -unique [lmap {match type} [regexp -all -inline {timing_type : (\w+);} $chunk] { set type }]]
}

# Small top: every pin of the block on a port of its own
set buses {}
dict for {name direction} $directions {
    if {![regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        set base $name
        set index ""
    }
    dict set buses $base $direction
    dict lappend indices $base $index
}
set top $::env(HANDOFF_TOP)
set file [open $top w]
puts $file "module handoff_top ([join [dict keys $buses] {, }]);"
dict for {base direction} $buses {
    set range [dict get $indices $base]
    if {$range eq "{}"} {
        puts $file "  $direction $base;"
    } else {
        puts $file "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $base;"
    }
}
puts $file ""
puts $file "  gardon_bde u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design handoff_top

# The model's constraints on the top. The SRAMs' derates have no cell to act on here. Every arc of the model holds
# the derates, so the block instance takes no late derate, and the early one that its header gives, which brings
# the clock-to-output arcs from their late value to their early one.
set constraints [port_constraints $::env(HANDOFF_MODEL_SDC)]
set derates {}
foreach command [dict get $constraints commands] {
    if {[string match "current_design *" $command] || [string match "*get_lib_cells*" $command]} continue
    regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $command -> side factor
    if {[info exists side]} {
        dict set derates $side $factor
        unset side
    }
    eval $command
}
if {![dict exists $derates early] || ![dict exists $derates late]} {
    error "no early and late derate in $::env(HANDOFF_MODEL_SDC)"
}
set instance_early [format %.4f [expr {[dict get $derates early] / [dict get $derates late]}]]
if {![regexp "no\\s+\\*?\\s*late derate on this instance, and an early cell-delay derate of $instance_early" $text]} {
    lappend faults "the header does not give the instance's derates (none late, $instance_early early)"
}
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
set_timing_derate -early -cell_delay $instance_early [get_cells u_block]
set figures [port_figures $constraints]
set file [open [file rootname $top].figures w]
dict for {name clocks} $figures {
    dict for {clock slacks} $clocks {
        puts $file [list figure $name $clock {*}$slacks]
    }
}
close $file

# Flat figures
set flat {}
set reasons {}
set file [open $::env(HANDOFF_FIGURES)]
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        figure { dict set flat [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
        clock { dict set flat_clocks [lindex $line 1] [lrange $line 2 4] }
        none { dict set reasons [lindex $line 1] [lindex $line 2] }
        "" {}
        default { error "unparsed line in $::env(HANDOFF_FIGURES): $line" }
    }
}
close $file
if {![dict size $flat]} { error "no flat figure in $::env(HANDOFF_FIGURES)" }
if {![info exists flat_clocks]} { error "no clock figure in $::env(HANDOFF_FIGURES)" }

# Clock arcs against the flat block: the minimum period, and the earliest and latest insertion at a clock slew of 0,
# since the clock ports have no driver in the constraints. The pulse-width arcs have no flat figure: the flat timer
# finds no pulse-width check at the registers.
proc first_value {chunk type table} {
    set pattern [string map [list TYPE $type TABLE $table] {timing_type : TYPE;.*?TABLE\((\w+)\) \{\s*values\("([-0-9.]+)[,"]}]
    if {![regexp $pattern $chunk -> template value]} {
        error "no $table table of a $type arc"
    }
    if {$template ne "scalar"} {
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([-0-9.]+)[,"]}]
        if {![regexp $pattern $::text -> index] || $index != 0} {
            error "the $type arc's table $template does not start at a slew of 0"
        }
    }
    return $value
}
set clock_results {}
dict for {clock clock_figures} $flat_clocks {
    set port [dict get [dict get $constraints clock_ports] $clock]
    if {![dict exists $chunks $port]} {
        lappend faults "$port: no pin in the model"
        continue
    }
    set chunk [dict get $chunks $port]
    set view [list [first_value $chunk minimum_period rise_constraint] [first_value $chunk min_clock_tree_path cell_rise] \
        [first_value $chunk max_clock_tree_path cell_rise]]
    set line "$clock:"
    foreach what {"minimum period" "earliest insertion" "latest insertion"} view_value $view flat_value $clock_figures {
        set difference [expr {$view_value - $flat_value}]
        append line [format " %s %.2f ps (flat %.2f)," $what $view_value $flat_value]
        if {abs($difference) > $tolerance} {
            lappend faults [format "%s %s: the view gives %.2f ps, the flat block %.2f ps (%+.2f)" $port $what \
                $view_value $flat_value $difference]
        }
    }
    lappend clock_results [string trimright $line ,]
}

# Every port against the flat block
# A port that one side times against a clock and the other does not is a fault, and so is a model arc on a port
# that the flat block does not time, other than a clock's own arcs.
set groups {eng_ {} axi_ {} apb_ {} others {}}
set worst {}
set over {}
set compared 0
set unchecked {}
set untimed {}
foreach name [dict keys $directions] {
    set group [port_group $name]
    set kinds [expr {[dict get $directions $name] eq "input" ? {setup hold} : {max min}}]
    set view_clocks [expr {[dict exists $figures $name] ? [dict get $figures $name] : {}}]
    set flat_clocks [expr {[dict exists $flat $name] ? [dict get $flat $name] : {}}]
    if {![dict size $flat_clocks]} {
        if {![dict exists $reasons $name]} {
            lappend faults "$name: not in the flat figures"
            continue
        }
        set reason [dict get $reasons $name]
        set model_arcs [dict get $arcs $name]
        if {$reason eq "clock"} {
            set model_arcs [lsearch -all -inline -not -regexp $model_arcs {clock_tree_path|pulse_width|minimum_period}]
        }
        if {[dict size $view_clocks]} {
            lappend faults "$name: the view times it against [join [dict keys $view_clocks] { and }], the flat block\
                not at all ($reason)"
        } elseif {[llength $model_arcs]} {
            lappend faults "$name: the model has [join $model_arcs { and }] arcs, the flat block no path ($reason)"
        }
        dict lappend untimed $reason $name
        continue
    }
    dict for {clock view} $view_clocks {
        if {![dict exists $flat_clocks $clock]} {
            lappend faults "$name: the view times it against $clock, the flat block does not"
        }
    }
    incr compared
    dict for {clock flat_slacks} $flat_clocks {
        if {![dict exists $view_clocks $clock]} {
            lappend faults "$name: the flat block times it against $clock, the view does not"
            continue
        }
        foreach kind $kinds view_slack [dict get $view_clocks $clock] flat_slack $flat_slacks {
            if {$view_slack eq "none" && $flat_slack eq "none"} {
                if {$name in [dict get $constraints hold_free]} {
                    dict lappend unchecked "$kind not checked in either (false path in the constraints)" $name
                } else {
                    dict lappend unchecked "$kind without a path in either" $name
                }
                continue
            }
            if {$view_slack eq "none" || $flat_slack eq "none"} {
                lappend faults "$name $kind against $clock: the view gives $view_slack, the flat block $flat_slack"
                continue
            }
            set difference [expr {$view_slack - $flat_slack}]
            set entry [list [expr {abs($difference)}] $name $kind $view_slack $flat_slack $difference]
            if {![dict exists $worst $group] || [lindex $entry 0] > [lindex [dict get $worst $group] 0]} {
                dict set worst $group $entry
            }
            if {abs($difference) > $tolerance} {
                dict lappend over $group $name
                lappend faults [format "%s %s against %s: the view gives %.2f ps, the flat block %.2f ps (%+.2f)" \
                    $name $kind $clock $view_slack $flat_slack $difference]
            }
        }
    }
    dict lappend groups $group $name
}
foreach name [lsort -unique [concat [dict keys $flat] [dict keys $reasons]]] {
    if {![dict exists $directions $name]} { lappend faults "$name: a port of the flat block, not of the model" }
}

set result [open $::env(HANDOFF_RESULT) w]
set overall {0}
dict for {group entry} $worst {
    if {[lindex $entry 0] > [lindex $overall 0]} { set overall $entry }
}
puts $result "liberty at $corner: [expr {[llength $faults] ? "FAIL" : "PASS"}] [llength $lib_pins] pins as in the LEF;\
    $compared of [dict size $directions] ports compared with flat timing, worst difference\
    [format %.2f [lindex $overall 0]] ps ([lindex $overall 1] [lindex $overall 2]), tolerance $tolerance ps"
dict for {group names} $groups {
    if {![dict exists $worst $group]} {
        puts $result "liberty at $corner:   $group: 0 ports compared"
        continue
    }
    lassign [dict get $worst $group] size name kind view flat_slack difference
    set count [expr {[dict exists $over $group] ? [llength [lsort -unique [dict get $over $group]]] : 0}]
    puts $result [format "liberty at %s:   %s: %d ports compared, %d over the tolerance, worst %.2f ps at %s %s\
        (view %.2f, flat %.2f ps)" $corner $group [llength $names] $count $size $name $kind $view $flat_slack]
}
foreach line $clock_results {
    puts $result "liberty at $corner:   clock $line"
}
puts $result "liberty at $corner:   pulse-width arcs not compared: the flat timer finds no pulse-width check at the\
    registers"
dict for {reason names} $untimed {
    puts $result "liberty at $corner:   no arc in either, [llength $names] ports, $reason: [join [port_ranges $names] { }]"
}
dict for {note names} $unchecked {
    set names [lsort -unique $names]
    puts $result "liberty at $corner:   $note, [llength $names] ports: [join [port_ranges $names] { }]"
}
foreach fault $faults {
    puts $result "liberty at $corner:   $fault"
}
close $result
