# Netlist step of release 1.5's ECO: release 1.4's step, with new cells and nets named eco4_ so that they stay
# apart from release 1.4's eco3_ ones in the same database
set step [open [file join [file dirname [info script]] dispatch_netlist.tcl]]
set text [read $step]
close $step
eval [string map {eco3_ eco4_} $text]
