read_db $::env(IMAGE_ODB)

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# OUTLINES ONLY
# The partitions' abstracts block M1 to M6 over their whole outline, so drawn layers would hide the spine's cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 900 $::env(IMAGE_PNG)

exit
