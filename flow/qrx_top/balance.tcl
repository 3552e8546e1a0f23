# Clock balance of the top, after the tree (placement estimate) and again
# on the first global routes. Pipe branches are padded to the latest pipe
# clock pin. Each channel's register branch is then padded until its
# registers' mean arrival reaches the pipes' mean pin plus the mean arrival
# of the partition's registers, so that the top's registers and the pipes'
# own clock together, as flat timing and the port budgets of both levels
# count them.
#
# The balance reads the slow corner alone. With both corners loaded the
# early arrival is the fast corner's, and the mean of the two that earlier
# tops balanced on left the routed pipe pins 33 ps apart at SS. Without the
# derates, the late arrival is the slow corner's midway one, from which the
# port budgets count.
set balance_estimate -placement

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}

proc estimate {} { estimate_parasitics $::balance_estimate }

proc arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

proc driver_of {pin} {
    lassign [split $pin /] owner port
    foreach term [[[[[ord::get_db_block] findInst $owner] findITerm $port] getNet] getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "no driver of $pin"
}

proc take_out {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap term [$output getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    odb::dbInst_destroy $buffer
    foreach term $loads { $term connect $input }
    odb::dbNet_destroy $output
}

proc padding {inst} { regexp {^clk_(match|trim)_} [$inst getName] }

# Buffers are added until the pins reach the target. The one that passes it
# takes the size that lands nearest, or is taken out again where the pins
# were nearer without it, since one buffer moves a branch by 12 to 25 ps.
# A branch past its target loses padding buffers of its own while that
# brings it nearer.
proc pad_to {pins before target name} {
    set count 0
    while {$count < 40} {
        set now [arrival $pins]
        if {$now >= $target} break
        insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $before] -buffer_name ${name}_$count -net_name ${name}_${count}_out
        estimate
        if {[arrival $pins] <= $target} {
            incr count
            continue
        }
        set last [driver_of $before]
        set best ""
        foreach cell $::padding_buffers {
            $last swapMaster [master $cell]
            estimate
            set miss [expr {abs([arrival $pins] - $target)}]
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $cell $miss] }
        }
        if {[lindex $best 1] < $target - $now} {
            $last swapMaster [master [lindex $best 0]]
            incr count
        } else {
            take_out $last
        }
        estimate
        break
    }
    if {!$count} {
        while {1} {
            set now [arrival $pins]
            set last [driver_of $before]
            if {$now <= $target || ![padding $last]} break
            set cell [[$last getMaster] getName]
            take_out $last
            estimate
            if {abs([arrival $pins] - $target) > $now - $target} {
                insert_buffer -buffer_cell $cell -load_pins [get_pins $before] -buffer_name ${name}_back -net_name ${name}_back_out
                estimate
                break
            }
            incr count -1
        }
    }
    return $count
}

# Trim on the global routes: each branch takes one padding buffer more, one
# less or none, and its own driver the size, whichever lands nearest to the
# target. A padding buffer moves a branch by 12 to 25 ps, a size of the
# driver by 1 to 3 ps.
proc best_size {pins driver target} {
    set best ""
    foreach cell $::trim_driver_sizes {
        $driver swapMaster [master $cell]
        estimate
        set miss [expr {abs([arrival $pins] - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $cell $miss] }
    }
    $driver swapMaster [master [lindex $best 0]]
    estimate
    return $best
}

proc trim_to {pins driver_name target name} {
    set block [ord::get_db_block]
    set driver [$block findInst $driver_name]
    set before $driver_name/A
    set original [[$driver getMaster] getName]
    lassign [best_size $pins $driver $target] cell miss
    set best [list 0 $cell $miss]

    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $before] -buffer_name ${name}_more -net_name ${name}_more_out
    estimate
    lassign [best_size $pins $driver $target] cell miss
    if {$miss < [lindex $best 2]} { set best [list 1 $cell $miss] }
    take_out [driver_of $before]
    estimate

    set last [driver_of $before]
    if {[padding $last]} {
        set kept [[$last getMaster] getName]
        take_out $last
        estimate
        lassign [best_size $pins $driver $target] cell miss
        if {$miss < [lindex $best 2]} { set best [list -1 $cell $miss] }
        if {[lindex $best 0] != -1} {
            insert_buffer -buffer_cell $kept -load_pins [get_pins $before] -buffer_name ${name}_kept -net_name ${name}_kept_out
        }
    }
    if {[lindex $best 0] == 1} {
        insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $before] -buffer_name ${name}_more -net_name ${name}_more_out
    }
    $driver swapMaster [master [lindex $best 1]]
    estimate
    return [lindex $best 0]
}

# Register clock pins behind a leaf tree, through buffers and clock gates
proc branch_registers {leaf} {
    set pins {}
    set nets [list [[[[ord::get_db_block] findInst clk_leaf_$leaf] findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend pins [$inst getName]/CLK
            } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

# The partition's flow writes its registers' mean clock arrival at SS.
proc partition_insertion {} {
    set file [open $::partition_dir/${::partition}_SS.clock]
    set text [read $file]
    close $file
    if {![regexp {mean_register_clock_ps ([\d.]+)} $text -> value]} {
        error "no mean register clock arrival in the partition's SS clock file"
    }
    return $value
}

proc balance_clock {name} {
    set insertion [partition_insertion]
    set leaves {}
    for {set pipe 0} {$pipe < $::partition_count} {incr pipe} { dict set leaves $pipe [branch_registers $pipe] }
    dict set leaves middle [branch_registers middle]
    set latest 0.0
    for {set pipe 0} {$pipe < $::partition_count} {incr pipe} {
        set latest [expr {max($latest, [arrival u_pipe$pipe/clk])}]
    }
    dict for {leaf pins} $leaves {
        set latest [expr {max($latest, [arrival $pins] - $insertion)}]
    }
    set total 0.0
    for {set pipe 0} {$pipe < $::partition_count} {incr pipe} {
        set added [pad_to u_pipe$pipe/clk clk_pipe_$pipe/A $latest ${name}_pipe$pipe]
        set total [expr {$total + [arrival u_pipe$pipe/clk]}]
        puts [format "CLOCK %s u_pipe%d/clk %.1f ps, %+d buffers" $name $pipe [arrival u_pipe$pipe/clk] $added]
    }
    set target [expr {$total / $::partition_count + $insertion}]
    dict for {leaf pins} $leaves {
        set added [pad_to $pins clk_leaf_$leaf/A $target ${name}_leaf_$leaf]
        puts [format "CLOCK %s leaves %-6s %.1f ps, %+d buffers, for %.1f" $name $leaf [arrival $pins] $added $target]
    }
}

# On the global routes the pipes are trimmed to their mean pin and the
# register branches to that mean plus the partition's insertion, in both
# directions.
proc trim_clock {name} {
    set insertion [partition_insertion]
    set total 0.0
    for {set pipe 0} {$pipe < $::partition_count} {incr pipe} { set total [expr {$total + [arrival u_pipe$pipe/clk]}] }
    set mean [expr {$total / $::partition_count}]
    set total 0.0
    for {set pipe 0} {$pipe < $::partition_count} {incr pipe} {
        set change [trim_to u_pipe$pipe/clk clk_pipe_$pipe $mean ${name}_pipe$pipe]
        set total [expr {$total + [arrival u_pipe$pipe/clk]}]
        puts [format "CLOCK %s u_pipe%d/clk %.1f ps for %.1f, %+d buffers, %s" $name $pipe [arrival u_pipe$pipe/clk] $mean \
            $change [[[[ord::get_db_block] findInst clk_pipe_$pipe] getMaster] getName]]
    }
    set target [expr {$total / $::partition_count + $insertion}]
    set leaves {}
    for {set pipe 0} {$pipe < $::partition_count} {incr pipe} { dict set leaves $pipe [branch_registers $pipe] }
    dict set leaves middle [branch_registers middle]
    dict for {leaf pins} $leaves {
        set change [trim_to $pins clk_leaf_$leaf $target ${name}_leaf_$leaf]
        puts [format "CLOCK %s leaves %-6s %.1f ps for %.1f, %+d buffers, %s" $name $leaf [arrival $pins] $target \
            $change [[[[ord::get_db_block] findInst clk_leaf_$leaf] getMaster] getName]]
    }
}

# Sizes alone, driver first, then each padding buffer of the branch's own,
# each taking the size that lands nearest
proc size_branch {pins before driver target} {
    set cells [list $driver]
    set net [[$driver findITerm A] getNet]
    while {1} {
        set upstream ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set upstream [$term getInst] } }
        if {$upstream eq "" || ![padding $upstream]} break
        lappend cells $upstream
        set net [[$upstream findITerm A] getNet]
    }
    foreach inst $cells {
        set choices [expr {$inst eq $driver ? $::trim_driver_sizes : $::padding_buffers}]
        set best ""
        foreach cell $choices {
            $inst swapMaster [master $cell]
            estimate
            set miss [expr {abs([arrival $pins] - $target)}]
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $cell $miss] }
        }
        $inst swapMaster [master [lindex $best 0]]
        estimate
    }
}
