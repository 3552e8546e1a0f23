# The top's cells in the strips and channels get rails on M1 and M2 and
# straps on M5 and M6. M7, M8 and M9 run over the whole block, and the
# partitions join M7 through their M6 pins. M9 carries only the bump columns.

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.0
# M7 straps stand in pairs, a VDD strap beside a VSS strap, with one pair
# astride the middle of the partitions' M6 supply pins. Sign-off's IR check
# put the worst drop at the partitions, at the middle of those pins, while
# the M7 straps stood 2.6 and 2.8 um to either side, and by estimate the M6
# pins between gave about half of the 11 mV found there on VSS.
set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
set pin_middle [microns [[partition_box 0] xCenter]]
set m7_offset [expr {fmod($pin_middle - $core_x - $m7_width - $m7_pair_spacing / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_pair_spacing \
    -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0 -extend_to_boundary

# Bump columns: VDD every bump pitch from the first column and VSS half a
# pitch east of each. M9 may be at most 2 um wide, so each column is a group
# of straps under its bump's pad. The offset places a strap's middle here.
for {set strap 0} {$strap < $m9_straps} {incr strap} {
    set shift [expr {($strap - ($m9_straps - 1) / 2.0) * $m9_strap_pitch - $core_x}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -nets VDD \
        -offset [expr {$vdd_bump_x + $shift}] -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -nets VSS \
        -offset [expr {$vdd_bump_x + $bump_pitch / 2 + $shift}] -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays of V6 and V8 break the deck's cut spacing, so the
# cuts are spread to a pitch that it takes.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 supply pins take vias to the M7 straps that cross it.
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE -halo 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
