# Scan insertion by odb, in two steps. After the floorplan every flop becomes
# its scan twin with SE on scan_en; after the first global placement the flops
# are stitched by location into chains that start and end at the north edge.

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The twin keeps the instance name, place and threshold flavour. SDFHx1 has
# only QN, as DFFHQNx1 does, so no net changes polarity.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [flops] {
        set master [[$inst getMaster] getName]
        if {![string match "$::plain_flop_master*" $master]} continue
        set twin [[ord::get_db] findMaster [string map [list $::plain_flop_master $::scan_flop_master] $master]]
        set nets {}
        foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {term net} $nets { if {$net ne "NULL"} { [$inst findITerm $term] connect $net } }
        [$inst findITerm SE] connect $enable
        incr count
    }

    # Clock gates take the same enable on SE, so that shift reaches every flop.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set term [$inst findITerm SE]
        if {[$term getNet] ne $enable} {
            $term disconnect
            $term connect $enable
        }
        incr gates
    }
    puts "SCAN swapped $count flops, $gates clock gates on scan_en"
}

# CHAINS
proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $term connect $net
    }
    return $net
}

# A scan output that the RTL ties low leaves its tie cell without a load.
proc drop_unloaded_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
        }
        if {!$loaded} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flops are split west to east into equal groups, one chain each. A chain
# snakes through its group in an even number of columns, north to south and
# back, so that it starts and ends beside its scan pins on the north edge.
proc stitch_scan_chains {chains columns} {
    set placed {}
    foreach inst [flops] { lappend placed [list $inst {*}[centre $inst]] }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set group [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set west [lindex $group 0 1]
        set span [expr {max(1, [lindex $group end 1] - $west + 1)}]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set members {}
            foreach entry $group {
                if {[lindex $entry 1] - $west >= 0 && ([lindex $entry 1] - $west) * $columns / $span == $column} {
                    lappend members $entry
                }
            }
            set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
            lappend order {*}[lsort -integer $direction -index 2 $members]
        }

        set previous [port_net scan_in\[$chain\]]
        foreach entry $order {
            set inst [lindex $entry 0]
            set term [$inst findITerm SI]
            $term disconnect
            $term connect $previous
            set previous [output_net $inst]
        }
        set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
        $port disconnect
        $port connect $previous
        lappend lengths [llength $order]
    }
    drop_unloaded_ties
    puts "SCAN $chains chains of [join $lengths {, }] flops"
    return $lengths
}
