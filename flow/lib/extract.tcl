# Extraction of a routed DEF by the open extractor, with the kit's rules and
# the kit's via resistances, as sign-off reads a layout.
set platform $::env(EXTRACT_PLATFORM)
source flow/lib/$platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRACT_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The kit gives each cut layer's resistance in kilohms in its RC settings,
# which the extractor takes from the technology layers in ohms.
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT $::env(EXTRACT_SPEF)"
