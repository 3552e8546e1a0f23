# PLATFORM FILES
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_tags {R L SL}                       ;# cell name suffixes of RVT, LVT and SLVT
set cell_lefs [lmap tag $threshold_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set cell_gds [lmap tag $threshold_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]

# Liberty by corner. The SRAM models exist at one typical point only, so every
# corner reads the same macro view and the constraints derate it by 10%.
proc liberty_files {corner} {
    set dir $::platform_dir/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach name $::macro_masters { lappend files $dir/$name.lib }
    return $files
}
set corner_names {SS FF}                          ;# slow first: it sets up and times the repair

# CELL CHOICE
# Flops are limited to DFFHQNx1, whose scan twin SDFHx1 is swapped in after the floorplan.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASR* DHL* DLL*
    SDFL* SDFHx2_* SDFHx3_* SDFHx4_*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set scan_flop_master SDFHx1
set plain_flop_master DFFHQNx1
set tap_master TAPCELL_ASAP7_75t_R

# Fill and decap cells come in every flavour, because a gap takes the
# implant of the cells beside it.
set fill_masters {}
foreach tag $threshold_tags {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_masters ${cell}_ASAP7_75t_$tag }
}

set hold_buffer_master BUFx2_ASAP7_75t_R

# ROWS AND TRACKS
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_distance 25

# WIRES
# Per-layer values follow the platform's correlation. Clock nets are estimated
# on M5 because the tree is routed there, not at the stock 51 ohm/um.
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}
