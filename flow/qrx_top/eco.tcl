source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl

# The ECO revision starts from the base revision's routed and filled top,
# and is timed to the ECO's constraints and the ECO partition's views from
# the start.
set base_dir $build_dir
set build_dir build/qrx_top_eco
set sdc_file constraints/qrx_top_eco.sdc
set partition_dir build/qrx_pipe_eco
set partition_lef $partition_dir/$partition.lef
file mkdir $build_dir

read_top_libraries $corner_names
read_db $base_dir/final.odb
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_limits_only
extract_for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path base paths]
report_stage base [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]]]

set block [ord::get_db_block]
set core [$block getCoreArea]

# NETS
proc signal_driver {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}

proc signal_loads {net} {
    lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# CLOCK TREE
# Every cell of both clock trees, clock gates included, is held as built:
# the ECO changes no clock cell and no clock net but the moved registers'
# own clock pins.
proc clock_cells {port} {
    set cells {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [signal_loads $net] {
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $cells [$inst getName]]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            dict set cells [$inst getName] $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    dict values $cells
}
set tree_cells [concat [clock_cells clk] [clock_cells ring_clk]]
set_dont_touch [lmap inst $tree_cells { get_cells [$inst getName] }]
puts "ECO [llength $tree_cells] clock tree cells held"

# COMMAND PATH
# The command input and ready registers, the logic that only they read, the
# port buffers and the repeaters from them to the hub and back.
set moving [dict create]
foreach inst [$block getInsts] {
    if {[string match u_cmd_port.* [$inst getName]]} { dict set moving [$inst getName] $inst }
}
set registers [dict values $moving]
if {![llength $registers]} { error "no command register found" }

# Fan-in that feeds nothing else, back to other registers, partitions and ports
set grown 1
while {$grown} {
    set grown 0
    foreach inst [dict values $moving] {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set driver [signal_driver $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[dict exists $moving [$source getName]] || [$master isBlock] || [$master isSequential]} continue
            if {[$source isDoNotTouch]} continue
            set own 1
            foreach out [$source getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [signal_loads [$out getNet]] {
                    if {![dict exists $moving [[$load getInst] getName]]} { set own 0 }
                }
            }
            if {$own} {
                dict set moving [$source getName] $source
                set grown 1
            }
        }
    }
}

set fan_in [dict keys $moving]

# Repeaters driven from the moved cells, up to the logic that reads them
set nets {}
foreach inst [dict values $moving] {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [signal_loads $net] {
        set inst [$load getInst]
        if {[dict exists $moving [$inst getName]] || ![is_repeater $inst] || [$inst isDoNotTouch]} continue
        dict set moving [$inst getName] $inst
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
}
puts "ECO [dict size $moving] cells on the command path, [llength $registers] of them registers"

# NEW PLACES
# The router follows the edits from here on.
eco_begin

# Cells in the north strip go to the room kept in the south strip, turned
# over so that the north edge meets the south edge. Repeaters between the
# strip and the hub are mirrored about the middle of channel 3/4, where the
# hub lies, and drawn over in x towards the room as they near the edge.
set strip_bottom [expr {[$core yMax] - [dbu $south_strip_height]}]
set middle [expr {([[partition_box [expr {$partition_count / 2 - 1}]] yMax] + \
    [[partition_box [expr {$partition_count / 2}]] yMin]) / 2}]
set room_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set room_left [expr {$room_centre - [dbu [expr {$eco_room_width / 2}]]}]
set room_width [dbu $eco_room_width]
set room_height [dbu $eco_room_height]
set room_bottom [$core yMin]

set strip_cells {}
foreach inst [dict values $moving] {
    lassign [$inst getLocation] x y
    if {$y >= $strip_bottom} { lappend strip_cells $inst }
}
set left [$core xMax]
set right [$core xMin]
foreach inst $strip_cells {
    lassign [$inst getLocation] x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x + [[$inst getMaster] getWidth])}]
}
set shift [expr {$room_centre - ($left + $right) / 2}]

foreach inst [dict values $moving] {
    lassign [$inst getLocation] x y
    if {$y >= $strip_bottom} {
        set new_x [expr {$room_left + ($x - $left) * $room_width / max(1, $right - $left)}]
        set new_y [expr {$room_bottom + ([$core yMax] - $y) * $room_height / [dbu $south_strip_height]}]
    } else {
        set new_y [expr {2 * $middle - $y}]
        set new_x [expr {$x + round($shift * double($y - $middle) / ([$core yMax] - $middle))}]
    }
    $inst setLocation [expr {round($new_x)}] [expr {round($new_y)}]
    $inst setPlacementStatus PLACED
}

# PINS
# The command pins face the room from the south edge.
place_edge_pins {cmd_valid cmd_ready cmd_data*} south $north_pin_layers \
    [microns $room_left] [microns [expr {$room_left + $room_width}]]

# CLOCK AND SCAN ENABLE
# The moved registers get clock leaves and scan enable buffers of their
# own, one of each for at most register_group registers that lie side by
# side. The leaves hang on the parent of the south strip's leaf nearest
# the moved registers, so they come as late as their siblings. Joined to the
# nearest leaves of the strip instead, the registers spread over 64 ps of
# clock and their scan chain missed hold between them; and the strip's scan
# enable nets had no room for them (25 scan enable pins broke the slew limit).
set register_group 16
set leaf_buffer BUFx12f_ASAP7_75t_R
set enable_buffer BUFx4f_ASAP7_75t_R
set leaf_limit 24

# Nets of the south strip driven by other than a clock gate that reach the
# given pin of registers, as {net x y loads}; for CLK, only leaves, which
# drive nothing but registers.
proc south_nets {pin} {
    set block [ord::get_db_block]
    set top [expr {[[$block getCoreArea] yMin] + [dbu $::south_strip_height]}]
    set found {}
    foreach net [$block getNets] {
        set driver [signal_driver $net]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        if {$y > $top} continue
        set count 0
        set others 0
        foreach load [signal_loads $net] {
            if {[[$load getMTerm] getName] eq $pin && [[[$load getInst] getMaster] isSequential]} { incr count } else { incr others }
        }
        if {$pin eq "CLK" && $others} continue
        if {$count && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend found [list $net $x $y [llength [signal_loads $net]]]
        }
    }
    return $found
}

# The nearest net among candidates {net x y loads} with room for one more
# load, and the candidates with that load counted.
proc nearest_net {candidates x y what} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net net_x net_y loads
        if {$loads >= $::leaf_limit} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
    }
    if {$best eq ""} { error "no net in the south strip has room for $what" }
    set index [lsearch -exact $candidates [lindex $best 0]]
    lset candidates $index 3 [expr {[lindex $candidates $index 3] + 1}]
    list [lindex $best 0 0] $candidates
}

proc new_buffer {master name x y input output} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} { $term connect $input }
        if {[$term isOutputSignal]} { $term connect $output }
    }
    return $buffer
}

foreach name [list $leaf_buffer $enable_buffer] {
    if {[[ord::get_db] findMaster $name] eq "NULL"} { error "no cell $name" }
}
set flops [lmap register $registers {
    if {[string match ICG* [[$register getMaster] getName]]} continue
    list $register {*}[$register getLocation]
}]
set flops [lsort -integer -index 1 $flops]
set sum_x 0
set sum_y 0
foreach entry $flops {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
}
lassign [nearest_net [south_nets CLK] [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] "the moved registers"] sibling
set sibling_driver [signal_driver $sibling]
foreach term [[$sibling_driver getInst] getITerms] {
    if {[$term isInputSignal]} { set parent [$term getNet] }
}
puts "ECO clock leaves of the moved registers hang on [$parent getName], parent of [$sibling getName]"

set enable_nets [south_nets SE]
set leaf_cells {}
set group_count 0
for {set first 0} {$first < [llength $flops]} {incr first $register_group} {
    set group [lrange $flops $first [expr {$first + $register_group - 1}]]
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    set x [expr {[tcl::mathfunc::round [expr {double([tcl::mathop::+ {*}$xs]) / [llength $group]}]]}]
    set y [expr {[tcl::mathfunc::round [expr {double([tcl::mathop::+ {*}$ys]) / [llength $group]}]]}]
    puts [format "ECO register group %d: %d registers over %.1f by %.1f um" $group_count [llength $group] \
        [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]

    set clock_net [odb::dbNet_create $block u_cmd_port.clock_leaf_$group_count]
    $clock_net setSigType CLOCK
    lappend leaf_cells [new_buffer [[ord::get_db] findMaster $leaf_buffer] u_cmd_port.clock_leaf_buffer_$group_count \
        $x $y $parent $clock_net]

    set enable_net [odb::dbNet_create $block u_cmd_port.scan_enable_$group_count]
    lassign [nearest_net $enable_nets $x $y "scan enable buffer $group_count"] source enable_nets
    set name u_cmd_port.scan_enable_buffer_$group_count
    dict set moving $name [new_buffer [[ord::get_db] findMaster $enable_buffer] $name $x $y $source $enable_net]

    foreach entry $group {
        set register [lindex $entry 0]
        foreach {pin net} [list CLK $clock_net SE $enable_net] {
            set term [$register findITerm $pin]
            $term disconnect
            $term connect $net
        }
    }
    incr group_count
}
set_dont_touch [lmap inst $leaf_cells { get_cells [$inst getName] }]
global_connect
puts "ECO [llength $flops] moved registers on $group_count clock leaves and scan enable buffers of their own"

# TAPS
# A moved cell that reads a signal from outside the command path takes it
# from the nearest point of that signal's repeater chain with the same
# polarity, and a reset of the core leaves from the nearest copy of its leaf
# register, since every copy takes the same next value on the same edge.
# Left on their north-strip taps, the moved registers' reset and open
# signals crossed the die twice and came up to 260 ps late.
proc chain_taps {net} {
    set taps [list [list $net 0]]
    set parity 0
    while {1} {
        set driver [signal_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[dict exists $::moving [$inst getName]]} break
        if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
            if {[string match INV* [[$inst getMaster] getName]]} { set parity [expr {1 - $parity}] }
            set input ""
            foreach term [$inst getITerms] { if {[$term isInputSignal]} { set input $term } }
            set net [$input getNet]
            lappend taps [list $net $parity]
            continue
        }
        if {[regexp {^u_core_reset\.reset_n\\?\[\d+\\?\]} [$inst getName]]} {
            foreach copy [[ord::get_db_block] getInsts] {
                if {[regexp {^u_core_reset\.reset_n\\?\[\d+\\?\]} [$copy getName]] && $copy ne $inst} {
                    lappend taps [list [[$copy findITerm QN] getNet] $parity]
                }
            }
        }
        break
    }
    return $taps
}

set retapped 0
foreach inst [dict values $moving] {
    lassign [$inst getLocation] x y
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set best $net
        set best_distance ""
        foreach tap [chain_taps $net] {
            lassign $tap candidate parity
            if {$parity} continue
            set driver [signal_driver $candidate]
            if {$driver eq ""} continue
            lassign [[$driver getInst] getLocation] tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $term disconnect
            $term connect $best
            incr retapped
        }
    }
}
puts "ECO $retapped inputs of moved cells taken from nearer taps"

# HOLD BUFFERS OF THE COMMAND INPUTS
# The base's hold buffers in the moved registers' fan-in kept hold against
# the north strip's leaves; on the moved registers' own leaves they only
# cost setup (seven of them, about 100 ps at SS, on cmd_valid to cmd_ready
# in an earlier try). They are taken out, and the hold repair below puts
# back what the new clock asks for. Those on the registers' outputs stay:
# taken out too, they left scan links to the slices unbuffered over 500 um.
set hold_buffers [lmap name $fan_in {
    if {![regexp {^hold\d+$} $name] || ![string match BUF* [[[dict get $moving $name] getMaster] getName]]} continue
    set name
}]
if {[llength $hold_buffers]} {
    remove_buffers {*}[lmap name $hold_buffers { get_cells $name }]
    foreach name $hold_buffers { dict unset moving $name }
}
puts "ECO [llength $hold_buffers] hold buffers of the command path taken out"

# WIRES OF THE COMMAND PATH
# Sign-off's extraction read the wires of the first ECO's mirrored command
# chains 30% slower than the router's own (266 ps against 346 ps of wire
# delay on u_cmd_port.data_complement[65] to u_hub.stage_data[65], whose
# setup was -0.7 ps here and -48.5 ps at sign-off, with about the same total
# resistance and capacitance on each net): on the one net compared in full
# its SPEF put a long segment's coupling at the far end. The repairs time
# the command path's nets 1.3 times late, and the nets that new repeaters
# split off them too. The
# datagram port paths, which sign-off read as the router did, are left as
# they are.
set command_net_derate 1.3
set late_nets [dict create]
proc derate_command_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach inst [dict values $::moving] {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
        }
    }
    foreach name [dict keys $::late_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend queue $net }
    }
    set seen [dict create]
    set added {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        if {![dict exists $::late_nets [$net getName]]} {
            dict set ::late_nets [$net getName] 1
            lappend added [get_nets [$net getName]]
        }
        foreach load [signal_loads $net] {
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    if {[llength $added]} { set_timing_derate -late -net_delay $::command_net_derate $added }
    puts "ECO [llength $added] more command path nets timed late, [dict size $::late_nets] in all"
}

# REACH OF THE REPAIRS
# Repairs may change only the command path and the paths between the
# datagram ports and the partitions, whose budgets the ECO moves. Every
# other cell and net is held, since on estimated wires the rest of the
# routed top reads hold misses that it does not have (a first ECO without
# this bound added some 2,000 hold buffers all over the top).
set editable $moving
set nets {}
foreach port [$block getBTerms] {
    if {[regexp {^(ingress|egress)} [$port getName]] && [$port getNet] ne "NULL"} { lappend nets [$port getNet] }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[dict exists $editable [$inst getName]] || [$master isBlock] || [$master isSequential]} continue
        if {[$inst isDoNotTouch]} continue
        dict set editable [$inst getName] $inst
        foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && $other ne $term} { lappend nets [$other getNet] }
        }
    }
}
set open_nets {}
foreach inst [dict values $editable] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [[$term getMTerm] getName] ne "CLK" && [$term getNet] ne "NULL"} { dict set open_nets [[$term getNet] getName] 1 }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $editable [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        lappend held_cells [get_cells [$inst getName]]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} { lappend held_nets [get_nets [$net getName]] }
}
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "ECO repairs reach [dict size $editable] cells and [dict size $open_nets] nets"
derate_command_nets

# PLACE AND REPAIR
eco_route_globally
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
derate_command_nets
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired on the routes alone: on the global routes' estimate the
# hold repair put 1,099 buffers on 97 endpoints of the command path, and
# others on egress readies that met hold without them.
eco_route

# REPAIR ON THE ROUTES
# In three calls, so that the nets split off the command path between them
# are timed late too.
set_max_transition $route_max_slew [current_design]
foreach call {1 2 3} {
    derate_command_nets
    repair_eco $setup_margin $route_hold_margin
}
set antennas [check_antennas -report_file [stage_path eco antenna]]
save_stage eco

# FILL
filler_placement $fill_masters
global_connect
check_placement
save_stage final

# REPORTS
# The command path's nets stay timed late here, as the repairs timed them.
extract_for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path final paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path final hold]
report_clock_skew > [stage_path final skew]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path final limits]
report_stage final [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]] antennas $antennas \
    moved_cells [dict size $moving]]
