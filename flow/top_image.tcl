# Picture of a stage of the top from its DEF: macros, cells and pins, without
# the supply grid and the taps

foreach file $::env(TOP_LEFS) {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
