source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

load_top_stage place $corner_names
read_constraints
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layer M7
set block [ord::get_db_block]

# CLOCK CELLS
proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}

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
        dict set spine_pads $pipe [expr {$stages - $stage}]
        dict set pipe_nets $pipe [clock_buffer clk_pipe_$pipe $trunk_buffer [expr {$x + 8}] $y $padded]
        dict set leaf_nets $pipe [clock_buffer clk_leaf_$pipe $trunk_buffer [expr {$x + 12}] $y $padded]
    }
}
set padded [clock_chain clk_pad_middle $trunk_buffer $stages [expr {$centre_x + 4}] $middle_y $centre_net]
dict set spine_pads middle $stages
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
# The south strip's leaf buffers are taken one size up after the build, so
# that the ECO's command registers can join them with the slew in limits.
# The nets behind the clock gates are left out, so they get no tree. The
# ring clock's registers in the north strip get a tree of their own from its
# port.
set ring_net [[$block findBTerm ring_clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat [dict values $leaf_nets] [list $ring_net]] -buf_list $clock_buffers \
    -root_buf $trunk_buffer -sink_clustering_size $leaf_cluster -max_skew $leaf_skew
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    set y [microns [[$inst getBBox] yCenter]]
    if {$y > [microns [[partition_box 0] yMin]]} continue
    set bigger [string map $south_leaf_upsize [[$inst getMaster] getName]]
    if {$bigger ne [[$inst getMaster] getName]} { $inst swapMaster [master $bigger] }
}
detailed_placement

# BALANCE
# Pipe branches are padded to the latest pipe clock pin. Each channel's
# register branch is then padded until its registers' mean arrival reaches
# its pipe's pin plus the partition's own insertion, so that both ends of a
# path across the partition edge see the same edge. The placement estimate
# leaves out the vias that join the buffers of a padding chain on the clock
# layers, so every padding buffer on a branch counts padding_error more.
estimate_parasitics -placement
proc arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set pin [get_pins $pin]
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    expr {$total / [llength $pins]}
}

proc pad_to {pins before target name chain error} {
    set count 0
    while {[arrival $pins] + $error * ($chain + $count) < $target - $::balance_step && $count < 40} {
        insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $before] -buffer_name ${name}_$count -net_name ${name}_${count}_out
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# The partition's insertion is the mean of the earliest and the latest clock
# pin inside it, as its SS timing view gives them at a sharp clock edge.
set view [open $partition_dir/${partition}_SS.lib]
set text [read $view]
close $view
set paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\) \{\s*values\("([\d.]+)}]
    if {![regexp $pattern $text -> value]} { error "no $kind in the partition's SS view" }
    lappend paths $value
}
set partition_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
puts [format "CLOCK partition insertion %.1f ps, %.1f to %.1f ps in its view" $partition_insertion {*}$paths]

# A branch is judged by the clock pins of all its registers, those behind
# the clock gate copies included, which come a gate's delay later. The first
# pins of a branch alone left the registers of channel 3/4, which hang mostly
# on gates, 50 ps before the mean of the routed top.
dict for {leaf pins} $leaf_sinks {
    set registers {}
    foreach pin $pins {
        lassign [split $pin /] name port
        set inst [$block findInst $name]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend registers $pin
            continue
        }
        foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$term isInputSignal]} { lappend registers [[$term getInst] getName]/[[$term getMTerm] getName] }
        }
    }
    dict set leaf_registers $leaf $registers
}

# The common target is the latest pipe pin, or the latest register branch
# less the partition's insertion where that comes later.
set latest 0.0
dict for {pipe net} $pipe_nets {
    set latest [expr {max($latest, [arrival u_pipe$pipe/clk] + $padding_error * [dict get $spine_pads $pipe])}]
}
dict for {leaf pins} $leaf_registers {
    set routed [expr {[arrival $pins] + $leaf_padding_error * [dict get $spine_pads $leaf]}]
    set latest [expr {max($latest, $routed - $partition_insertion)}]
}
dict for {pipe net} $pipe_nets {
    set chain [dict get $spine_pads $pipe]
    set added [pad_to u_pipe$pipe/clk u_pipe$pipe/clk $latest clk_match_pipe$pipe $chain $padding_error]
    puts [format "CLOCK u_pipe%s/clk %.1f ps with %.1f for %d padding buffers" $pipe [arrival u_pipe$pipe/clk] \
        [expr {$padding_error * ($chain + $added)}] [expr {$chain + $added}]]
}
dict for {leaf pins} $leaf_registers {
    set sample $pins
    set late [expr {[dict exists $branch_late $leaf] ? [dict get $branch_late $leaf] : 0.0}]
    set target [expr {$latest + $partition_insertion + $late}]
    set chain [dict get $spine_pads $leaf]
    set added [pad_to $sample clk_leaf_$leaf/A $target clk_match_leaf_$leaf $chain $leaf_padding_error]
    puts [format "CLOCK leaves %-6s %.1f ps with %.1f for %d padding buffers, for %.1f" $leaf [arrival $sample] \
        [expr {$leaf_padding_error * ($chain + $added)}] [expr {$chain + $added}] $target]
}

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
