source flow/qrx_pipe/setup.tcl
source flow/lib/flow.tcl

load_stage place $corner_names
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout 24 [current_design]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops, and their inputs would need far more hold buffers.
# Their clock pins leave the clock net here and join the register tree below.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend sram_pins $term
        $term disconnect
    }
}

# TREE
build_clock_tree $clock_root_buffer $clock_buffers $clock_skew_limit
set_propagated_clock [all_clocks]

# Each SRAM gets a leaf buffer of its own, a copy of the nearest leaf buffer
# of the ungated tree on that leaf's input, so that it is clocked with the
# registers around it. Its clock pins (25 fF each) put on the register leaf
# itself slowed the edge at those registers past the 60 ps limit at TT.
proc leaf_nets {net {inverted 0}} {
    set leaves {}
    set flops 0
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set master [[$term getInst] getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV)} $name]} {
            set flip [expr {[string match INV* $name] ? !$inverted : $inverted}]
            foreach out [[$term getInst] getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$out getNet] $flip]
                }
            }
        } elseif {[string match "$::scan_flop_master*" $name]} {
            incr flops
        }
    }
    if {$flops && !$inverted} { lappend leaves $net }
    return $leaves
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} { return [$term getInst] }
    }
    error "[$net getName] has no driver"
}

set leaves [leaf_nets $clock_net]
if {![llength $leaves]} { error "no leaf of the clock tree drives flops" }
set pins_of {}
foreach term $sram_pins { dict lappend pins_of [$term getInst] $term }
set count 0
dict for {sram terms} $pins_of {
    lassign [lrange [[lindex $terms 0] getAvgXY] 1 2] x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        lassign [[driver_of $net] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    set leaf_buffer [driver_of $best]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach term $terms { $term connect $net }
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "CLOCK %s on %s beside %s, %.1f um from the SRAM" [$sram getName] [$buffer getName] \
        [$leaf_buffer getName] [microns $best_distance]]
    incr count
}
detailed_placement

# REPAIR
# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival.
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path cts paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path cts hold]
report_clock_skew > [stage_path cts skew]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path cts limits]
report_design_area
save_stage cts
report_stage cts [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]]]
