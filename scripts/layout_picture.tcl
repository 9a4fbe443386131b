foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# The rails on M1 and M2 would hide the cells, so only the straps above them are drawn.
# The drawing runs in a GUI session of its own, which closes when the image is written.
set picture [file normalize $::env(FLOW_PICTURE)]
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.25}]
gui::show [join [list \
  {gui::set_display_controls "Layers/M1" visible false} \
  {gui::set_display_controls "Layers/M2" visible false} \
  "save_image -resolution $resolution $picture"] "\n"] false
