# Draws a DEF of the layout to a PNG in OpenROAD's GUI, without a display.
# Arguments: platform, DEF, PNG, and optionally the width in pixels.
lassign $argv platform def png resolution
source [file dirname [info script]]/$platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
if {$resolution eq ""} { set resolution 1600 }
gui::set_display_controls "Misc/Instances/Pin names" visible false
save_image -width $resolution $png
