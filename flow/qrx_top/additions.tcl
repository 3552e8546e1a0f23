# ADDITIONS_STAGE names the stage database to count (final by default), and
# ADDITIONS_STAGES the stages of the table, each counted by an earlier run.
source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

set stage [expr {[info exists ::env(ADDITIONS_STAGE)] ? $::env(ADDITIONS_STAGE) : "final"}]
set stages [expr {[info exists ::env(ADDITIONS_STAGES)] ? $::env(ADDITIONS_STAGES) : $stage}]
set known_stages {place cts grt route repair final}
foreach name [concat $stage $stages] {
    if {$name ni $known_stages} { error "no stage $name; the stages are $known_stages" }
}
if {[lindex $stages end] ne $stage} { error "stage $stage is not the last of $stages" }
set netlist $build_dir/synth.v
foreach path [list $netlist [stage_path $stage odb] [stage_path $stage figures]] {
    if {![file exists $path]} { error "no $path" }
}

# SYNTHESIZED CELLS
# Every line that opens a connection list must name a master and an
# instance, every instance must have its closing line, and the module must
# end.
set synthesized {}
set closers 0
set header 1
set ended 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {$line eq "endmodule"} { set ended 1 }
    if {$header} {
        if {[string match "*);" $line]} { set header 0 }
        continue
    }
    if {$line eq "  );"} {
        incr closers
    } elseif {[string match "*(" $line]} {
        if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($} $line -> master name]} {
            close $file
            error "unread line in $netlist: $line"
        }
        dict set synthesized $name $master
    }
}
close $file
if {!$ended || ![dict size $synthesized] || [dict size $synthesized] != $closers} {
    error "$netlist: [dict size $synthesized] instances read for $closers instance endings,\
        [expr {$ended ? "" : "no "}]endmodule"
}

load_top_stage $stage
set block [ord::get_db_block]

# CELL TYPES
proc repeater {master} { regexp {^(BUF|INV|CKINV|HB|CKBUF)} [$master getName] }
proc sequential {master} { expr {[$master findMTerm CLK] ne "NULL"} }
proc plain {name} { string map {\\ {}} $name }

proc outputs {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    return $nets
}

proc inputs {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    return $nets
}

# CLOCK NETS
# Nets reached from the clock ports through buffers, inverters and the
# clock gates' clock pins
set clock_nets {}
set queue {}
foreach name {clk ring_clk} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on the clock port $name" }
    lappend queue [$port getNet]
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[repeater $master] || ([string match ICG* [$master getName]] && [[$term getMTerm] getName] eq "CLK")} {
            lappend queue {*}[outputs $inst]
        }
    }
}

# SCAN ENABLE LOADS
# True where every load behind the net, through buffers and inverters, is
# the scan enable of a flop, a clock gate or a partition
set enable_memo {}
proc enables_only {net} {
    if {[dict exists $::enable_memo $net]} { return [dict get $::enable_memo $net] }
    set only [expr {![llength [$net getBTerms]]}]
    set loads 0
    foreach term [$net getITerms] {
        if {!$only} break
        if {![$term isInputSignal]} continue
        incr loads
        set inst [$term getInst]
        set master [$inst getMaster]
        set pin [[$term getMTerm] getName]
        if {[repeater $master]} {
            foreach next [outputs $inst] { if {![enables_only $next]} { set only 0 } }
        } elseif {!(($pin eq "SE" && [sequential $master]) || ($pin eq "scan_en" && [$master isBlock]))} {
            set only 0
        }
    }
    set only [expr {$only && $loads}]
    dict set ::enable_memo $net $only
    return $only
}

# KINDS
# A cell that drives a clock net is a clock cell, named by the clock script,
# by the tree builder (clkbuf) or after its gate (a gate copy). The placer
# and the repairs name the rest: input and output for port buffers, hold,
# remap for resynthesized gates, and rebuffer or load_slew for the other
# buffers and inverters. Of these, one whose loads are all scan enables
# belongs to the scan enable tree, the port buffer of scan_en aside. Row end
# caps are tap cells too.
proc clock_kind {name} {
    switch -regexp -- $name {
        {^clk_trunk_} { return "clock trunk" }
        {^clk_spine_} { return "clock spine" }
        {^clk_(pad|match|trim)_} { return "clock padding" }
        {^clk_(leaf|pipe)_} { return "clock leaf buffers" }
        {^clk_room_} { return "clock room leaves" }
        {_copy\d+$} { return "clock gate copies" }
        {^clkbuf_} { return "clock tree buffers" }
    }
    return "unclassified clock cells"
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} { return "tap cells" }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} { return "fill and decap" }
    set driven [outputs $inst]
    foreach net $driven {
        if {[dict exists $::clock_nets $net]} { return [clock_kind $name] }
    }
    if {[regexp {^remap\d+$} $name]} { return "remapped logic" }
    if {![repeater $master]} { return "unclassified logic" }
    if {[regexp {^(input|output)\d+$} $name]} { return "port buffers" }
    if {[llength $driven] == 1 && [enables_only [lindex $driven 0]]} { return "scan enable tree" }
    if {[regexp {^hold\d+$} $name]} { return "hold buffers" }
    return "repeaters"
}

set kinds {
    "port buffers" "repeaters" "hold buffers" "clock trunk" "clock spine" "clock padding"
    "clock leaf buffers" "clock room leaves" "clock gate copies" "clock tree buffers" "scan enable tree" "tap cells"
    "fill and decap" "remapped logic" "unclassified clock cells" "unclassified logic"
}
set physical {"tap cells" "fill and decap"}
set counts {}
foreach kind $kinds { dict set counts $kind 0 }
set found {}
set kept 0
set changed 0
set partitions 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $synthesized $name]} {
        incr kept
        if {[[$inst getMaster] isBlock]} { incr partitions }
        if {[dict get $synthesized $name] ne [[$inst getMaster] getName]} { incr changed }
        continue
    }
    set kind [kind_of $inst]
    dict incr counts $kind
    dict lappend found $kind $inst
}
set removed [expr {[dict size $synthesized] - $kept}]

# Cells of the stage, taps, fill and partitions left out, must match the
# stage's own figures.
set figures_file [open [stage_path $stage figures]]
set figures [read $figures_file]
close $figures_file
if {![dict exists $figures cells]} { error "no cell count in [stage_path $stage figures]" }
set cells [expr {$kept - $partitions}]
dict for {kind count} $counts { if {$kind ni $physical} { incr cells $count } }
if {$cells != [dict get $figures cells]} {
    error "$cells cells counted at $stage, [dict get $figures cells] in its figures"
}

# HOLD PATHS
# Each hold buffer is followed forward through every gate to the register
# pins, partition pins and ports that it reaches, and back through every
# gate to the registers, partition pins and ports that feed it. Each of
# these gets a tag, and the tags name the buffer's group.
proc port_tag {name} {
    switch -regexp -- $name {
        {^ingress\d_(tdata|tkeep|tlast|tvalid)} { return ingress }
        {^(ingress\d_|egress\d_|egress\d_desc_)tready} { return readies }
        {^egress\d_} { return egress }
        {^cmd_} { return commands }
        {^miss_} { return misses }
        {^scan_(in|out)} { return scan }
    }
    return other
}

proc pipe_tag {pin} {
    switch -regexp -- $pin {
        {^(in|out|desc)_tready} { return readies }
        {^in_} { return ingress }
        {^(out|desc)_} { return egress }
        {^cmd_} { return commands }
        {^miss_} { return misses }
        {^scan_(in|out)} { return scan }
    }
    return other
}

# The command path runs from the command port's registers through the hub's
# FIFO to the slices' command registers. The miss path runs from the slices'
# miss FIFOs over the links to the merge.
proc register_tag {name} {
    switch -regexp -- $name {
        {^u_cmd_port\.|^u_hub\.(u_fifo|stage_|credit|hub_open)|\.u_slice\.(cmd_complement|pipe_cmd_valid|credit_return)} {
            return commands
        }
        {^u_miss_merge\.|\.u_link_(forward|credit)\.|\.u_slice\.(u_miss_fifo|link_)} { return misses }
    }
    return core
}

set end_memo {}
proc end_tags {net} {
    if {[dict exists $::end_memo $net]} { return [dict get $::end_memo $net] }
    dict set ::end_memo $net {}
    set tags {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { lappend tags [port_tag [$port getName]] }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        set pin [[$term getMTerm] getName]
        if {[$master isBlock]} {
            lappend tags [pipe_tag $pin]
        } elseif {$pin eq "SI"} {
            lappend tags scan
        } elseif {$pin eq "SE"} {
            lappend tags other
        } elseif {[sequential $master]} {
            lappend tags [register_tag [plain [$inst getName]]]
        } else {
            foreach next [outputs $inst] { lappend tags {*}[end_tags $next] }
        }
    }
    set tags [lsort -unique $tags]
    dict set ::end_memo $net $tags
    return $tags
}

set start_memo {}
proc start_tags {net} {
    if {[dict exists $::start_memo $net]} { return [dict get $::start_memo $net] }
    dict set ::start_memo $net {}
    set tags {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { lappend tags [port_tag [$port getName]] }
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend tags [pipe_tag [[$term getMTerm] getName]]
        } elseif {[sequential $master]} {
            lappend tags [register_tag [plain [$inst getName]]]
        } else {
            foreach previous [inputs $inst] { lappend tags {*}[start_tags $previous] }
        }
    }
    set tags [lsort -unique $tags]
    dict set ::start_memo $net $tags
    return $tags
}

# A chain that ends only on scan inputs is a scan link. Otherwise the one
# interface group among its tags names it, the registers of the core and the
# scan inputs beside a data pin aside. A chain with tags of two groups is
# mixed, and one with none is other.
set groups {ingress egress readies commands misses "scan links" other mixed}
proc group_of {starts ends} {
    if {$ends eq "scan"} { return "scan links" }
    set named {}
    foreach tag [concat $starts $ends] {
        if {$tag in {ingress egress readies commands misses}} { lappend named $tag }
    }
    switch [llength [lsort -unique $named]] {
        0 { return other }
        1 { return [lindex $named 0] }
    }
    return mixed
}

# DELAYS AT SS
# Each stage is timed on the parasitics that its own script used: the
# placement estimate with the wire values of the placement and clock
# scripts, the global routes, or the extracted routes.
read_constraints [expr {$stage ne "place"}]
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
switch $stage {
    place - cts {
        set_wire_rc -signal -layers {M4 M7}
        if {$stage eq "cts"} { set_wire_rc -clock -layer M7 }
        estimate_parasitics -placement
        set parasitics "placement estimate (signals on M4 and M7)"
    }
    grt {
        estimate_parasitics -global_routing
        set parasitics "global routes of the stage database"
    }
    default {
        extract_for_timing
        set parasitics "extraction of the routes"
    }
}

# A buffer's delay is the mean of its rise and fall delays from A to Y on
# the early arrivals, derated as the hold checks see them.
proc cell_delay {inst} {
    set name [$inst getName]
    set total 0.0
    foreach edge {rise fall} {
        set times {}
        foreach pin {A Y} {
            set time [get_property [get_pins $name/$pin] arrival_min_$edge]
            if {![string is double -strict $time] || abs($time) > 1e6} { return "" }
            lappend times $time
        }
        set total [expr {$total + [lindex $times 1] - [lindex $times 0]}]
    }
    expr {$total / 2}
}

set hold_group {}
set hold_delay {}
set untimed {}
foreach inst [expr {[dict exists $found "hold buffers"] ? [dict get $found "hold buffers"] : {}}] {
    dict set hold_group $inst [group_of [start_tags [lindex [inputs $inst] 0]] [end_tags [lindex [outputs $inst] 0]]]
    set delay [cell_delay $inst]
    if {$delay eq ""} { lappend untimed [$inst getName] }
    dict set hold_delay $inst $delay
}
if {[llength $untimed]} {
    error "[llength $untimed] hold buffers without an early arrival at $stage: [join [lrange $untimed 0 9] {, }]"
}

# CHAINS
# A chain starts at a hold buffer that no hold buffer drives. The delay of a
# chain up to a buffer is summed from its start.
set chain_memo {}
proc reach {inst} {
    if {[dict exists $::chain_memo $inst]} { return [dict get $::chain_memo $inst] }
    set before 0.0
    foreach term [[lindex [inputs $inst] 0] getITerms] {
        if {[$term isOutputSignal] && [dict exists $::hold_group [$term getInst]]} { set before [reach [$term getInst]] }
    }
    set total [expr {$before + [dict get $::hold_delay $inst]}]
    dict set ::chain_memo $inst $total
    return $total
}

set hold {}
foreach group $groups { dict set hold $group {0 0.0 0 0.0} }
dict for {inst group} $hold_group {
    lassign [dict get $hold $group] count sum chains longest
    set head 1
    foreach term [[lindex [inputs $inst] 0] getITerms] {
        if {[$term isOutputSignal] && [dict exists $hold_group [$term getInst]]} { set head 0 }
    }
    dict set hold $group [list [incr count] [expr {$sum + [dict get $hold_delay $inst]}] \
        [incr chains $head] [expr {max($longest, [reach $inst])}]]
}

# STAGE RECORD
proc key_of {stage} {
    if {![file exists [stage_path $stage key]]} { return "none" }
    set file [open [stage_path $stage key]]
    set key [lindex [read $file] 0]
    close $file
    return [string range $key 0 11]
}

set unclassified {}
foreach kind {"unclassified clock cells" "unclassified logic"} {
    if {[dict exists $found $kind]} {
        dict set unclassified $kind [lmap inst [dict get $found $kind] { plain [$inst getName] }]
    }
}
set record [dict create stage $stage key [key_of $stage] counts $counts kept $kept removed $removed \
    changed $changed partitions $partitions cells $cells hold $hold parasitics $parasitics unclassified $unclassified]
set file [open $build_dir/additions.$stage w]
puts $file $record
close $file
puts [format "ADDED %s: %d cells of %d synthesized kept, %d removed, %d added, %d taps and fill" $stage \
    [expr {$kept - $partitions}] [expr {[dict size $synthesized] - $partitions}] $removed \
    [expr {$cells - $kept + $partitions}] [expr {[dict get $counts "tap cells"] + [dict get $counts "fill and decap"]}]]

# TABLE
set records {}
foreach name $stages {
    set path $build_dir/additions.$name
    if {![file exists $path]} { error "no $path; each stage's run comes before the table" }
    set file [open $path]
    dict set records $name [read $file]
    close $file
    if {[dict get $records $name key] ne [key_of $name]} { error "$path is older than the $name database's key" }
}
set checkout [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} { append checkout " with uncommitted changes" }

set lines {}
lappend lines "Cells added to qrx_top by the layout flow"
lappend lines ""
lappend lines "Checkout $checkout, [dict size $synthesized] synthesized instances\
    ([expr {[dict size $synthesized] - $partitions}] cells and $partitions partitions) in $netlist."
lappend lines "Stage keys: [join [lmap name $stages { string cat $name " " [dict get $records $name key] }] {, }]."
lappend lines "An added cell is one whose instance name the synthesized netlist lacks."
lappend lines ""
set rule [string repeat - [expr {26 + 9 * [llength $stages]}]]
lappend lines [format "%-26s" kind][join [lmap name $stages { format %9s $name }] ""]
lappend lines $rule
proc row {label values} { string cat [format "%-26s" $label] [join [lmap value $values { format %9s $value }] ""] }
foreach kind $kinds {
    lappend lines [row $kind [lmap name $stages { dict get $records $name counts $kind }]]
}
lappend lines $rule
lappend lines [row "added, taps and fill aside" [lmap name $stages {
    set total 0
    dict for {kind count} [dict get $records $name counts] { if {$kind ni $physical} { incr total $count } }
    set total
}]]
lappend lines [row "synthesized cells kept" [lmap name $stages {
    expr {[dict get $records $name kept] - [dict get $records $name partitions]}
}]]
lappend lines [row "synthesized cells removed" [lmap name $stages { dict get $records $name removed }]]
lappend lines [row "cells of the stage" [lmap name $stages { dict get $records $name cells }]]
lappend lines [row "kept, master changed" [lmap name $stages { dict get $records $name changed }]]
lappend lines ""
lappend lines "Kept cells whose master changed (scan swap, sizing, threshold swap) are not added."
lappend lines "Cells of the stage leave out taps, fill and the partitions, as the stage figures do."

lappend lines ""
lappend lines "Hold buffers by path and their summed cell delay at SS (ps)"
lappend lines ""
lappend lines [format "%-12s" group][join [lmap name $stages { format "%8s %9s" $name ps }] ""]
set rule [string repeat - [expr {12 + 18 * [llength $stages]}]]
lappend lines $rule
foreach group $groups {
    lappend lines [format "%-12s" $group][join [lmap name $stages {
        lassign [dict get $records $name hold $group] count sum
        format "%8d %9.1f" $count $sum
    }] ""]
}
lappend lines $rule
lappend lines ""
lappend lines "Hold buffer chains at $stage"
lappend lines ""
lappend lines [format "%-12s %8s %8s %10s %10s %13s" group buffers chains ps "ps/chain" "longest, ps"]
lappend lines [string repeat - 66]
foreach group $groups {
    lassign [dict get $hold $group] count sum chains longest
    lappend lines [format "%-12s %8d %8d %10.1f %10s %13.1f" $group $count $chains $sum \
        [expr {$chains ? [format %.1f [expr {$sum / $chains}]] : "-"}] $longest]
}
lappend lines [string repeat - 66]
lappend lines ""
lappend lines "A buffer's delay is the mean of its rise and fall delays from A to Y on early arrivals."
foreach name $stages { lappend lines "Parasitics at $name: [dict get $records $name parasitics]." }

lappend lines ""
set loose {}
foreach name $stages {
    foreach {kind names} [dict get $records $name unclassified] {
        lappend loose "$name, $kind ([llength $names]): [join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? ", ..." : ""}]"
    }
}
lappend lines [expr {[llength $loose] ? "Not classified:" : "Every added cell was classified."}]
foreach line $loose { lappend lines "  $line" }

set file [open $build_dir/additions.rpt w]
puts $file [join $lines \n]
close $file
foreach line $lines { if {$line ne ""} { puts "ADDITIONS $line" } }
