# Draws a DEF of the layout to a PNG in OpenROAD's GUI, without a display and
# without the supply nets, which would hide the cells.
# Arguments: platform, DEF, PNG, and optionally the width in pixels.
lassign $argv platform def png resolution
source [file dirname [info script]]/$platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
if {$resolution eq ""} { set resolution 1600 }
save_image -width $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $png
