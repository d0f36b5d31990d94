# Picture of a saved slice stage, from its DEF

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Cells and macros over the rails, without the supply straps
save_image -width 1400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
