# The flop swap is the partition's, since both levels use the same flops.
# The chains differ: one clock domain each, the core chains starting and
# ending at the west edge beside the scan enable, the ring chain north.
source flow/qrx_pipe/scan.tcl

# Flops of one clock, as database instances
proc flops_of_clock {clock} {
    set block [ord::get_db_block]
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# A chain must not end on the first stage of a synchronizer, which would
# then drive the scan output straight from a metastable flop.
proc first_stage {inst} { string match *u_sync.meta* [$inst getName] }

# Orders flops along bands of the given height, west to east and back in
# turn. The chain runs outwards from y through every other band and returns
# through the rest, so that both of its ends lie near y.
proc snake_order {insts start band} {
    set rows {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {int(abs($y - $start) / $band)}] [list $inst $x]
    }
    set bands [lsort -integer [dict keys $rows]]
    set outward {}
    set inward {}
    foreach {even odd} $bands {
        lappend outward $even
        if {$odd ne ""} { set inward [linsert $inward 0 $odd] }
    }
    set order {}
    set turn 0
    foreach row [concat $outward $inward] {
        set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $sense -index 1 [dict get $rows $row]] { lappend order [lindex $entry 0] }
        incr turn
    }
    return $order
}

proc connect_chain {chain order} {
    set last [llength $order]
    while {$last > 1 && [first_stage [lindex $order [expr {$last - 1}]]]} {
        set order [linsert [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] 0 [lindex $order [expr {$last - 1}]]]
    }
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
        set term [$inst findITerm SI]
        $term disconnect
        $term connect $previous
        set previous [output_net $inst]
    }
    set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
    $port disconnect
    $port connect $previous
    return [llength $order]
}

# Core flops are cut south to north into groups of equal size, one chain a
# group. Every chain runs out from its west-edge pins at the middle channel,
# through its group from the nearest band outwards, and back. The ring flops
# form one chain from the north edge.
proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set middle [[[$block findBTerm clk] getBBox] yCenter]
    set band [dbu 6.0]

    set core [flops_of_clock clk]
    set placed {}
    foreach inst $core { lappend placed [list $inst [lindex [centre $inst] 1]] }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains [llength $::core_chains]
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        set group [lmap entry [lrange $placed [expr {$index * $total / $chains}] \
            [expr {($index + 1) * $total / $chains - 1}]] { lindex $entry 0 }]
        lappend lengths [connect_chain [lindex $::core_chains $index] [snake_order $group $middle $band]]
    }

    set ring [flops_of_clock ring_clk]
    set top [[$block getDieArea] yMax]
    lappend lengths [connect_chain $::ring_chain [snake_order $ring $top $band]]

    drop_unloaded_ties
    puts "SCAN chains [join [concat $::core_chains $::ring_chain] {, }] of [join $lengths {, }] flops"
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > $::chain_limit} {
        puts "WARNING: the longest chain has $longest flops, over the plan's $::chain_limit"
    }
    return $lengths
}
