# Top pins by edge, from where the slices stand
#
# West: the primitive link in the spine, the test ports just north of the
# keep-out. East: the AXI4 write master, along the whole edge, so that the
# master also takes the strip east of the south row. North: AXI4-Lite and
# the interrupt over the north-east strip, and the clocks and resets in the
# north channel, the one way down to the spine that no slice blocks.

set block [ord::get_db_block]
proc slice_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [slice_box u_slice0] keepout_edge - - -
lassign [slice_box u_slice2] - spine_top west_column_east -
lassign [slice_box u_slice3] channel_east - strip_x -
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} \
    -region left:[expr {$keepout_edge + 2}]-[expr {$keepout_edge + 16}]
set_io_pin_constraint -pin_names {prim_*} \
    -region left:[expr {$keepout_edge + 18}]-[expr {$spine_top - 1}]
set_io_pin_constraint -pin_names {m_axi_*} \
    -region right:4-[expr {$die_height - 4}]
set_io_pin_constraint -pin_names {s_axil_* irq} \
    -region top:[expr {$strip_x + 2}]-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names {clk ctrl_clk rst_n ctrl_rst_n} \
    -region top:[expr {$west_column_east + 2}]-[expr {$channel_east - 2}]
place_pins -hor_layers M4 -ver_layers M5
