# Faulty case for release 1.5's netlist check: release 1.4's case with the inputs of the round-robin pick's lost
# hold and fence registers swapped instead, which the check must reject
set case [open [file join [file dirname [info script]] dispatch_verify_fault.tcl]]
set text [read $case]
close $case
eval [string map {pick_drop$ pick_lost$ pick_claimed$ pick_fence$} $text]
