Layout pictures
===============

The pictures are written by the flow's image steps (OpenROAD's save_image on the stage's DEF)
and scaled to 800 pixels wide for the repository.

==============================  ==========================================  ===================
Picture                         Made by                                     Layout
==============================  ==========================================  ===================
bin_slice_final.png             ``make route-slice`` (route.png)            run slice-06, the
                                                                            signed-off slice
binner_final.png                ``make finish-top`` (final.png)             run top-06, the
                                                                            routed top
==============================  ==========================================  ===================
