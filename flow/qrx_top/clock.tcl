source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

load_top_stage place $corner_names
read_constraints
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layer M7
forecast_extraction
set block [ord::get_db_block]

# CLOCK CELLS
source flow/qrx_top/balance.tcl

# Makes a clock buffer at x y (microns) on the given input net and returns
# its new output net, named apart from the cell, since a netlist reader takes
# no cell and net of one name. Legalization below moves it onto a row.
proc clock_buffer {name cell x y input} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# A chain of buffers at one place, for padding
proc clock_chain {name cell count x y input} {
    for {set index 0} {$index < $count} {incr index} {
        set input [clock_buffer ${name}_$index $cell $x $y $input]
    }
    return $input
}

proc centre_of {box} {
    list [microns [expr {([lindex $box 0] + [lindex $box 2]) / 2}]] [microns [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
}

# CLOCK GATE COPIES
# A queue entry's registers follow its data bits across a channel or the
# north strip, up to 200 um wide, and a tree behind one gate then arrives
# up to 250 ps after the free registers. Each gate is copied once for every
# run of gated_group registers in x, the copy placed amid its run, so that
# every copy is a leaf like a register and drives a short net of its own.
# A run also ends where it would span more than gated_span in x, since the
# routed top saw up to 194 ps of clock slew at TT behind longer runs. The
# copies and the gates are taken to a size that drives such a run with no
# tree behind it.
proc copy_clock_gate {gate} {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated getITerms] {
        if {[$term isOutputSignal]} continue
        lappend sinks [list [[$term getInst] getBBox] $term]
    }
    set sinks [lsort -integer -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $sinks]

    # A run ends at gated_group registers or gated_span um in x.
    set runs {}
    set run {}
    foreach sink $sinks {
        set x [[lindex $sink 0] xMin]
        if {[llength $run] && ([llength $run] >= $::gated_group || $x - $start > [dbu $::gated_span])} {
            lappend runs $run
            set run {}
        }
        if {![llength $run]} { set start $x }
        lappend run $sink
    }
    if {[llength $run]} { lappend runs $run }

    # The first run keeps the gate itself, and every gate stands amid its run.
    set index 0
    foreach members $runs {
        if {$index == 0} {
            set driver $gate
        } else {
            set name [$gate getName]_copy$index
            set driver [odb::dbInst_create $::block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set output [odb::dbNet_create $::block ${name}_out]
            $output setSigType CLOCK
            [$driver findITerm GCLK] connect $output
            foreach member $members {
                set term [lindex $member 1]
                $term disconnect
                $term connect $output
            }
        }
        set x 0
        set y 0
        foreach member $members {
            set box [lindex $member 0]
            incr x [$box xCenter]
            incr y [$box yCenter]
        }
        $driver setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $driver setPlacementStatus PLACED
        incr index
    }
    return [expr {[llength $runs] - 1}]
}

set gates 0
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    incr copies [copy_clock_gate $inst]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster [master $gate_cell] }
}
detailed_placement
puts "CLOCK $gates clock gates, $copies copies for runs of $gated_group registers or $gated_span um"

# SINKS
# Every clock pin on the port's net is taken off it and later hung on the
# tap of the channel nearest to it.
set root [[$block findBTerm clk] getNet]
set sinks {}
foreach term [$root getITerms] {
    lappend sinks $term
    $term disconnect
}

# CHANNELS
# Each pipe's clock pin and the slice registers lie in the channel that the
# pipe faces. Channel 3/4 holds the hub, the reset control and the root.
set middle_box [list [[partition_box 3] xMin] [[partition_box 3] yMax] [[partition_box 4] xMax] [[partition_box 4] yMin]]
lassign [centre_of $middle_box] centre_x middle_y

# TRUNK
# The port drives a root buffer in the west strip, which drives the centre
# of channel 3/4. From there a spine runs south and one north on M7, with a
# buffer in every channel that faces a pipe.
set west_net [clock_buffer clk_trunk_west $trunk_buffer 2.0 $middle_y $root]
set centre_net [clock_buffer clk_trunk_centre $trunk_buffer $centre_x $middle_y $west_net]
set spine_order {south {3 2 1 0} north {4 5 6 7}}
set stages [llength [dict get $spine_order south]]

# TAPS
# The tap of the channel k stages from the centre waits for stages minus k
# padding buffers, so that every pipe sees the same number of stages. It
# then splits into the pipe's own branch and the branch of the channel's
# registers, which is delayed later by the partition's insertion.
set pipe_nets {}
set leaf_nets {}
dict for {side pipes} $spine_order {
    set spine $centre_net
    set stage 0
    foreach pipe $pipes {
        incr stage
        lassign [centre_of [facing_channel $pipe]] x y
        set spine [clock_buffer clk_spine_${side}_$stage $trunk_buffer $x $y $spine]
        set padded [clock_chain clk_pad_$pipe $trunk_buffer [expr {$stages - $stage}] [expr {$x + 4}] $y $spine]
        dict set pipe_nets $pipe [clock_buffer clk_pipe_$pipe $trunk_buffer [expr {$x + 8}] $y $padded]
        dict set leaf_nets $pipe [clock_buffer clk_leaf_$pipe $trunk_buffer [expr {$x + 12}] $y $padded]
    }
}
set padded [clock_chain clk_pad_middle $trunk_buffer $stages [expr {$centre_x + 4}] $middle_y $centre_net]
dict set leaf_nets middle [clock_buffer clk_leaf_middle $trunk_buffer [expr {$centre_x + 12}] $middle_y $padded]

# Sinks to taps: partitions by index, registers by the nearest channel
set channel_y {}
dict for {pipe net} $pipe_nets { dict set channel_y $pipe [lindex [centre_of [facing_channel $pipe]] 1] }
dict set channel_y middle $middle_y
set leaf_sinks {}
foreach term $sinks {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq $partition} {
        regexp {u_pipe(\d+)$} [$inst getName] -> pipe
        $term connect [dict get $pipe_nets $pipe]
        continue
    }
    set y [microns [[$inst getBBox] yCenter]]
    set nearest [lindex [lsort -real -stride 2 -index 1 [dict map {key at} $channel_y { expr {abs($at - $y)} }]] 0]
    $term connect [dict get $leaf_nets $nearest]
    dict lappend leaf_sinks $nearest [$inst getName]/[[$term getMTerm] getName]
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# LEAF TREES
# The nets behind the clock gates are left out, so they get no tree. The
# ring clock's registers in the north strip get a tree of their own from its
# port.
set ring_net [[$block findBTerm ring_clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat [dict values $leaf_nets] [list $ring_net]] -buf_list $clock_buffers \
    -root_buf $trunk_buffer -sink_clustering_size $leaf_cluster -max_skew $leaf_skew

# MOVED REGISTERS
# The ECO takes the command input and ready registers off their leaves in
# the north strip. A leaf that clocks only such registers trades one of them
# for the nearest register of a leaf that keeps others, so that no leaf is
# left without a sink after the move.
proc clock_net_of {inst} { [$inst findITerm CLK] getNet }

proc other_sinks {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match $::eco_moved_registers [[$term getInst] getName]]} { incr count }
    }
    return $count
}

set moved_leaves {}
foreach inst [$block getInsts] {
    if {[string match $eco_moved_registers [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend moved_leaves [[clock_net_of $inst] getName] $inst
    }
}
set traded 0
dict for {name registers} $moved_leaves {
    set net [$block findNet $name]
    if {[other_sinks $net]} continue
    set moved [lindex $registers 0]
    set x [microns [[$moved getBBox] xCenter]]
    set y [microns [[$moved getBBox] yCenter]]
    set partner ""
    foreach pair [lsort -real -index 1 [lmap inst [flops] { list $inst [expr {abs([microns [[$inst getBBox] xCenter]] - $x) + abs([microns [[$inst getBBox] yCenter]] - $y)}] }]] {
        set inst [lindex $pair 0]
        if {[string match $eco_moved_registers [$inst getName]]} continue
        set other [clock_net_of $inst]
        if {$other eq "NULL" || ![string match clknet_* [$other getName]] || [other_sinks $other] < 2} continue
        set partner $inst
        break
    }
    if {$partner eq ""} { error "no register to trade with leaf $name" }
    set other [clock_net_of $partner]
    [$moved findITerm CLK] disconnect
    [$partner findITerm CLK] disconnect
    [$moved findITerm CLK] connect $other
    [$partner findITerm CLK] connect $net
    incr traded
}
puts "CLOCK $traded leaves of the moved registers traded a register with a neighbour"

# ECO ROOM
# The ECO revision moves the command input and ready registers into the room
# kept free in the south strip, onto clock leaves and scan enable buffers
# that the base already has there. Each room leaf clocks the nearest
# south-strip registers that its neighbours can spare, and hangs on the
# input of the tree's leaf buffer nearest the room, so that it is a leaf
# buffer itself. Hung on that leaf buffer's output, the moved registers came
# a buffer later than the others, 74 ps after the mean at FF.
proc distance_to {inst x y} {
    set box [$inst getBBox]
    expr {abs([microns [$box xCenter]] - $x) + abs([microns [$box yCenter]] - $y)}
}

set core [$block getCoreArea]
set room_left [expr {[microns [[$block getDieArea] xCenter]] - $eco_room_width / 2}]
set room_y [expr {[microns [$core yMin]] + $eco_room_height / 2}]
set south_registers {}
foreach pin [dict get $leaf_sinks 0] {
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {![string match ICG* [[$inst getMaster] getName]]} { lappend south_registers $inst }
}

set south_leaves [lmap inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_leaf_0_out [$inst getName]]} continue
    list $inst [distance_to $inst [expr {$room_left + $eco_room_width / 2}] $room_y]
}]
if {![llength $south_leaves]} { error "no leaf buffer in the south strip's tree" }
set nearest [lindex [lsort -real -index 1 $south_leaves] 0 0]
set room_parent [[$nearest findITerm A] getNet]
set taken {}
for {set index 0} {$index < $eco_room_leaves} {incr index} {
    set x [expr {$room_left + ($index + 0.5) * $eco_room_width / $eco_room_leaves}]
    set clock_net [clock_buffer clk_room_$index $room_leaf_buffer $x $room_y $room_parent]
    set enable [odb::dbInst_create $block [master $room_enable_buffer] scan_enable_room_$index]
    $enable setLocation [dbu $x] [dbu [expr {$room_y + 1.0}]]
    $enable setPlacementStatus PLACED
    set enable_net [odb::dbNet_create $block scan_enable_room_${index}_out]
    [$enable findITerm Y] connect $enable_net

    set count 0
    foreach pair [lsort -real -index 1 [lmap inst $south_registers { list $inst [distance_to $inst $x $room_y] }]] {
        set inst [lindex $pair 0]
        if {$count == $room_base_sinks} break
        if {[dict exists $taken [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        set old [$clock getNet]
        if {[llength [$old getITerms]] <= 3} continue
        set scan_enable [$inst findITerm SE]
        if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} continue
        if {$count == 0} { [$enable findITerm A] connect [$scan_enable getNet] }
        $clock disconnect
        $clock connect $clock_net
        $scan_enable disconnect
        $scan_enable connect $enable_net
        dict set taken [$inst getName] 1
        incr count
    }
    if {$count < $room_base_sinks} { error "room leaf $index found $count of $room_base_sinks registers" }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_room_* [$inst getName]] || [string match scan_enable_room_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
set_dont_touch [get_cells {clk_room_* scan_enable_room_*}]
puts [format "CLOCK %d room leaves on %s, %d registers each" $eco_room_leaves [$room_parent getName] $room_base_sinks]

# BALANCE
unset_timing_derate
estimate
balance_clock clk_match

detailed_placement
set clock_tree_built 1
read_constraints 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
report_clock_skew
report_checks -path_delay min_max -group_path_count 5 -digits 1 > [stage_path cts paths]
save_stage cts
report_stage cts
