# Procedures of the ECO scripts, in OpenROAD's own terms. The build may name
# a file in PNR_ECO_HOOKS that gives its router's forms of them.

# Opens a session of edits on a routed database, whose routes follow them.
proc eco_begin {} {
    global_route -start_incremental
}

# Legalizes the edited cells and routes their nets globally, and keeps the
# session open for repairs.
proc eco_route_globally {} {
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
}

# Legalizes and routes what the session changed, and times it on the
# extracted routes.
proc eco_route {} {
    detailed_placement
    global_route -end_incremental
    detailed_route
    extract_for_timing
}

# Setup and hold repair on the extracted routes of the edited database.
proc repair_eco {setup_margin hold_margin} {
    repair_after_route $setup_margin $hold_margin
}

if {[info exists ::env(PNR_ECO_HOOKS)]} { source $::env(PNR_ECO_HOOKS) }
