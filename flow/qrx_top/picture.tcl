# Draws a DEF of the top to a PNG, with the partitions from their abstract.
# OpenROAD passes no arguments to a script, so the DEF, the PNG and the
# width in pixels come from PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH.
source flow/qrx_top/setup.tcl
source flow/lib/$platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $partition_lef]] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set resolution [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
gui::set_display_controls "Misc/Instances/Pin names" visible false
# The supply straps would hide the signal wires over the partitions.
save_image -width $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE_PNG)
