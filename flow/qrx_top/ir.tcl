# Early static IR drop of the top's grid at SS, fed at the bumps. The
# partitions draw the power given in PARTITION_MW (an estimate until their
# own runs give it) at their M6 pins, and the top's cells draw what their
# Liberty gives. Also writes the bump feed points for sign-off.
source flow/qrx_top/setup.tcl
source flow/lib/flow.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
load_top_stage $stage
read_constraints

# The kit gives M8 and M9 no resistance, which stops the analysis. These
# are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARTITION POWER
set partition_mw [expr {[info exists ::env(PARTITION_MW)] ? $::env(PARTITION_MW) : 45.0}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
    }
}

# BUMPS
# VDD bumps from the first column and row at the bump pitch, VSS half a
# pitch east and north of each. Each is fed over the M9 straps under its pad.
set die [[ord::get_db_block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set sources {VDD {} VSS {}}
for {set x $vdd_bump_x} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $bump_y} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
        dict lappend sources VDD [list $x $y]
        set vss_x [expr {$x + $bump_pitch / 2}]
        set vss_y [expr {$y + $bump_pitch / 2}]
        if {$vss_x < $width && $vss_y < $height} { dict lappend sources VSS [list $vss_x $vss_y] }
    }
}

set toml [open [stage_path bumps toml] w]
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set file [open [stage_path bumps_$net vsrc] w]
    set points {}
    foreach bump [dict get $sources $net] {
        lassign $bump x y
        puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
        for {set strap 0} {$strap < $m9_straps} {incr strap} {
            set strap_x [expr {$x + ($strap - ($m9_straps - 1) / 2.0) * $m9_strap_pitch}]
            if {$strap_x - $m9_width / 2 < 0 || $strap_x + $m9_width / 2 > $width} continue
            for {set step -2} {$step <= 2} {incr step} {
                lappend points [format {["M9", %.2f, %.2f]} $strap_x [expr {$y + $step * $bump_pad / 4}]]
            }
        }
    }
    close $file
    puts $toml "sources.$net = \[[join $points {, }]\]"
    puts "BUMPS $net [llength [dict get $sources $net]]"
}
close $toml

# DROP
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc [stage_path bumps_$net vsrc] -voltage_file [stage_path ir_$net csv]
    set worst 0.0
    set file [open [stage_path ir_$net csv]]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $file
    puts [format "IR %s worst %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net [expr {1000 * $worst}] \
        [expr {100 * $worst / $supply_volts}] $supply_volts 1.6]
}
