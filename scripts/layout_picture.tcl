# Picture of the routed primula for the README (run in openroad with QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def build/primula/final.def

# Fill and the power grid hide the cells, so only routing and placement are shown.
gui::set_display_controls "Misc/Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 480 doc/layout.png
