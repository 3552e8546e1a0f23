source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl

# The router may give the top ECO's repairs options of its own.
proc eco_repair_options {} { return {} }
proc repair_eco_top {setup_margin hold_margin} { repair_eco $setup_margin $hold_margin }
if {[info exists ::env(PNR_ECO_TOP_HOOKS)]} { source $::env(PNR_ECO_TOP_HOOKS) }

# The ECO revision starts from the base revision's routed and filled top,
# and is timed to the ECO's constraints and the ECO partition's views from
# the start.
set base_dir $build_dir
set build_dir build/qrx_top_eco
if {[info exists ::env(ECO_BUILD)]} { set build_dir $::env(ECO_BUILD) }
set sdc_file constraints/qrx_top_eco.sdc
set partition_dir build/qrx_pipe_eco
set partition_lef $partition_dir/$partition.lef
file mkdir $build_dir

read_top_libraries $corner_names
read_db $base_dir/final.odb
set base_places [cell_places]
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
# The moved registers join the clock leaves and scan enable buffers that
# the base keeps in the room for them, room_spare_sinks to each, in order of
# x, so that the ECO adds no clock cell.
proc room_cells {pattern} {
    set cells [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        list $inst [lindex [$inst getLocation] 0]
    }]
    if {[llength $cells] != $::eco_room_leaves} { error "[llength $cells] cells $pattern in the base, not $::eco_room_leaves" }
    lmap entry [lsort -integer -index 1 $cells] { lindex $entry 0 }
}
set room_leaves [room_cells clk_room_*]
set room_enables [room_cells scan_enable_room_*]
set flops [lmap register $registers {
    if {[string match ICG* [[$register getMaster] getName]]} continue
    list $register [lindex [$register getLocation] 0]
}]
if {[llength $flops] > $eco_room_leaves * $room_spare_sinks} {
    error "[llength $flops] moved registers, room for [expr {$eco_room_leaves * $room_spare_sinks}]"
}
set index 0
foreach entry [lsort -integer -index 1 $flops] {
    set register [lindex $entry 0]
    set group [expr {$index / $room_spare_sinks}]
    foreach {pin cell} [list CLK [lindex $room_leaves $group] SE [lindex $room_enables $group]] {
        set term [$register findITerm $pin]
        $term disconnect
        $term connect [[$cell findITerm Y] getNet]
    }
    incr index
}
puts "ECO $index moved registers on the base's $eco_room_leaves room leaves and scan enable buffers"

# TAPS
# A moved cell that reads a signal from outside the command path takes it
# from the nearest point of that signal's repeater chain with the same
# polarity. Left on their north-strip taps, the moved registers' inputs
# crossed the die twice and came up to 260 ps late. Every driver stays as in
# the base, the core reset's leaf register among them, and the repairs
# buffer the longer nets.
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

# Cells that the repairs may not reach are locked while it legalizes, so that
# only the moved, new and resized cells move. Legalized free, the first
# round of this script moved 1,679 more cells beside the command path.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $editable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# Cells that no edit has touched are locked whenever the edits are
# legalized, because every cell that legalization pushes aside counts as
# moved.
proc lock_unchanged {} {
    set ::unchanged {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $::moving $name] || ![dict exists $::base_places $name]} continue
        if {[dict get $::base_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend ::unchanged $inst
    }
}
proc unlock_unchanged {} {
    foreach inst $::unchanged { $inst setPlacementStatus PLACED }
    set ::unchanged {}
}

# PLACE AND REPAIR
lock_unchanged
eco_route_globally
unlock_unchanged
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin {*}[eco_repair_options]
# Hold is repaired on the routes alone: on the global routes' estimate the
# hold repair put 1,099 buffers on 97 endpoints of the command path, and
# others on egress readies that met hold without them.
lock_unchanged
eco_route
unlock_unchanged

# REPAIR ON THE ROUTES
# The routed repairs lock the unchanged cells too, so they only size what an
# edit already moved or added. Hold is padded to 8 ps, not the base's 15,
# because the last round times the sign-off extraction, and hold repair keeps
# the setup margin: at 15 ps without it, hold buffers on the egress readies
# took the setup that the ECO's 489 ps budget leaves them.
set eco_hold_margin 8
# A round on the router's extraction, then the last on the open extractor's
# SPEF, which sign-off shares, with the constraints read after it.
set_max_transition $route_max_slew [current_design]
lock_unchanged
repair_eco_top $setup_margin $eco_hold_margin
unlock_unchanged
extract_as_signoff eco $partition_lef
read_constraints 1
set_propagated_clock [all_clocks]
set_max_transition $route_max_slew [current_design]
set places [cell_places]
eco_begin

# Drivers of the nets over the slew limit are released for repair, even where
# held: the command repeaters towards the slices reach them, and one net of
# the base (323.6 ps at sign-off) went over the kit's limit.
set report [stage_path eco slews]
report_check_types -max_slew -violators > $report
set file [open $report]
set released 0
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set term [$block findITerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "no pin $name" }
    set driver [signal_driver [$term getNet]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[lsearch -exact $tree_cells $inst] >= 0} { error "clock cell [$inst getName] over the slew limit" }
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [[$term getNet] getName]]
    incr released
}
close $file
puts "ECO $released drivers over the slew limit released"
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin {*}[eco_repair_options]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
lock_unchanged
detailed_placement
unlock_unchanged
puts "ECO last round on the sign-off extraction changed [unroute_changed $places] cells"
lock_unchanged
eco_route
unlock_unchanged

# HOLD RECOVERY ON THE ECO'S PORT PATHS
# Flat timing counts the port budgets from the mean clock arrival of all the
# block's registers, which lies about 10 ps later at SS and 17 ps later at FF
# than the mean of the top's own registers that sign-off of the top counts
# from (run record: flat timing of the ECO revision). On the ECO's input
# ports the top's own hold at FF thus binds one end and flat setup at SS the
# other. The hold repairs pad in whole buffers, the base's for the base's
# partition views and the ECO's on top of them, so these inputs carry more
# hold than either check asks: up to 50 ps at FF on the datagram inputs.
# On each datagram, command or egress ready input whose setup slack at SS is
# under 40 ps, the hold buffers on its path to the first register or
# partition pin (the base's and the ECO's) are weighed, and the set that
# gains the most setup comes out while every hold path through them keeps
# 2 ps above the margin at FF and at SS. A buffer costs the delay from its
# driver's output to its load's input, wire included, since the driver then
# reaches the load over a new wire whose delay only adds to hold; the room is
# the worst hold slack through any buffer of the path, so that paths from a
# gate's other input are counted too. What the estimate misses (a driver's
# lighter load, a sharper slew at a register) is checked on the sign-off
# extraction once the buffers are out.
# Taking out cells does not count against the ECO's change limit.
set recovery_setup_below 40.0
extract_as_signoff recovery $partition_lef
read_constraints 1
set_propagated_clock [all_clocks]
proc point_arrival {points pin offset} {
    set index 0
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property [lindex $points [expr {$index + $offset}]] arrival]
        }
        incr index
    }
    error "no point $pin on the path"
}
proc worst_path {kind corner args} {
    lindex [find_timing_paths -path_delay $kind -corner $corner {*}$args] 0
}
# The delay that a buffer adds between its driver's output and its load's
# input, on the worst path of one kind through it
proc span {name kind corner} {
    set path [worst_path $kind $corner -through [get_pins $name/Y]]
    if {$path eq {}} { error "no $kind path at $corner through $name" }
    set points [get_property $path points]
    expr {[point_arrival $points $name/Y 1] - [point_arrival $points $name/A -1]}
}
# The hold buffers on a port's path, through cells of one load and one
# output, up to the first register, partition or fan-out
proc hold_chain {port} {
    set net [$port getNet]
    set chain {}
    while {$net ne "NULL"} {
        set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} break
        set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        if {[llength $outputs] != 1} break
        set net [[lindex $outputs 0] getNet]
        if {![regexp {^hold\d+$} [$inst getName]] || ![string match BUF* [$master getName]]} continue
        # A buffer that drives a partition pin stays: the partition view's
        # hold time at the pin rises as the pin's slew sharpens (by up to
        # 20 ps at FF when a hold buffer on a detour came out in a trial).
        set drives_partition 0
        foreach term [$net getITerms] { if {[[[$term getInst] getMaster] isBlock]} { set drives_partition 1 } }
        if {!$drives_partition} { lappend chain [$inst getName] }
    }
    return $chain
}
set recovered {}
set recovered_ports {}
set weighed 0
foreach port [$block getBTerms] {
    if {![regexp {^(cmd_|ingress\d_t|egress\d_(desc_)?tready)} [$port getName]] || [$port getIoType] ne "INPUT"} continue
    set name [$port getName]
    set chain [hold_chain $port]
    if {![llength $chain]} continue
    set path [worst_path max SS -from [get_ports $name]]
    if {$path eq {} || [get_property $path slack] >= $recovery_setup_below} continue
    set setup [get_property $path slack]
    if {[llength $chain] > 12} { error "hold chain of [llength $chain] buffers on $name" }
    incr weighed
    set room_ff Inf
    set room_ss Inf
    set costs {}
    foreach buffer $chain {
        foreach corner {FF SS} {
            set slack [get_property [worst_path min $corner -through [get_pins $buffer/Y]] slack]
            set room_[string tolower $corner] [expr {min([set room_[string tolower $corner]], $slack - $eco_hold_margin - 2.0)}]
        }
        lappend costs [list [span $buffer min FF] [span $buffer min SS] [span $buffer max SS]]
    }
    # Every subset of the path's buffers; the one that gains the most
    set best {}
    set best_gain 0.0
    for {set subset 1} {$subset < (1 << [llength $chain])} {incr subset} {
        set ff 0.0; set ss 0.0; set gain 0.0; set taken {}
        set bit 0
        foreach buffer $chain cost $costs {
            if {$subset & (1 << $bit)} {
                lassign $cost c_ff c_ss c_gain
                set ff [expr {$ff + $c_ff}]; set ss [expr {$ss + $c_ss}]; set gain [expr {$gain + $c_gain}]
                lappend taken $buffer
            }
            incr bit
        }
        if {$ff <= $room_ff && $ss <= $room_ss && $gain > $best_gain} { set best $taken; set best_gain $gain }
    }
    puts [format "ECO recovery %s: setup %.1f, hold room %.1f FF %.1f SS, path %s, out {%s} (about %.1f ps at SS)" \
        $name $setup $room_ff $room_ss $chain $best $best_gain]
    lappend recovered {*}$best
    if {[llength $best]} { lappend recovered_ports $name }
}
set recovered [lsort -unique $recovered]
if {[llength $recovered]} {
    set places [cell_places]
    eco_begin
    set merged {}
    foreach name $recovered {
        set inst [$block findInst $name]
        foreach pin {A Y} { lappend merged [[[$inst findITerm $pin] getNet] getName] }
    }
    remove_buffers {*}[lmap name $recovered { get_cells $name }]
    foreach name [lsort -unique $merged] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    lock_unchanged
    eco_route
    unlock_unchanged
    # Every input whose buffers came out keeps the margin at both corners on
    # the sign-off extraction, or the stage fails.
    extract_as_signoff recovered $partition_lef
    read_constraints 1
    set_propagated_clock [all_clocks]
    set short {}
    foreach port $recovered_ports {
        foreach corner {FF SS} {
            set slack [get_property [worst_path min $corner -from [get_ports $port]] slack]
            if {$slack < $eco_hold_margin} { lappend short [format "%s %s %.1f" $port $corner $slack] }
        }
    }
    if {[llength $short]} { error "hold under the margin after the recovery: [join $short {, }]" }
}
puts "ECO [llength $recovered] hold buffers taken out on $weighed input paths"
set antennas [check_antennas -report_file [stage_path eco antenna]]
foreach inst $locked { $inst setPlacementStatus PLACED }
save_stage eco

# FILL
filler_placement $fill_masters
global_connect
check_placement
save_stage final

# REPORTS
extract_as_signoff final $partition_lef
read_constraints 1
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > [stage_path final paths]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > [stage_path final hold]
report_clock_skew > [stage_path final skew]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path final limits]
report_stage final [list hold_ss_ps [format %.1f [worst_slack -min -corner SS]] \
    hold_ff_ps [format %.1f [worst_slack -min -corner FF]] antennas $antennas \
    moved_cells [dict size $moving]]
