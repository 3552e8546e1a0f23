# Stops the flow on a placed design that no later step may inherit: an
# illegal macro or cell, a supply net that is not joined, an endpoint without
# a constraint in either mode, or (under the runner's strict reading of the
# constraints) a constraint that matches nothing.
source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl

load_stage place

# PLACEMENT
check_placement -verbose
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { error "[$macro getName] is not fixed" }
}

# SUPPLIES
foreach net {VDD VSS} { check_power_grid -net $net }
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
        }
    }
}

# CONSTRAINTS
# One mode a session, named by SIGNOFF_MODE as in the constraints.
read_constraints
with_output_to_variable report { check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $report] ne ""} { error "the constraints leave:\n$report" }
puts "CHECK placement, supplies and constraints of mode $mode"
