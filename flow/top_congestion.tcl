# Congestion map of the placed top. OpenROAD cannot read the routes of the
# flow's router, so it routes the same placement again with the same layers
# and capacity cuts, and draws its own routes: a map of all layers, which the
# slices' blockages fill, and one of M6, which carries the buses over the
# staging macros.

foreach file $::env(TOP_LEFS) {
    read_lef $file
}
read_def $::env(IMAGE_DEF)
read_liberty [lindex $::env(TOP_LIBS_SLOW) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

gui::set_heatmap Routing ShowLegend 1

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
foreach {layer suffix} {All "" M6 _M6} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 1600 \
        -display_option [list "Heat Maps/Routing Congestion" true] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
        [file rootname $::env(IMAGE_FILE)]$suffix.png
}
