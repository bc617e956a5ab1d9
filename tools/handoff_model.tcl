# laypnr settings for the session that writes the timing models (sourced by flow/handoff_liberty.tcl)

# laypnr times the inputs of a gate that one signal drives as switching together, which sign-off's timer does not.
# Left on, the models' hold arcs at the APB inputs came out 17 to 21 ps below the flat block's at SS (run 23).
set_joint_inputs 0
