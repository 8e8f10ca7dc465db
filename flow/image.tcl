# LAYOUT VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Supply wiring is hidden so that cells, macros and pins show, and signal wiring too unless IMAGE_SIGNALS is set.
set signals false
if {[info exists ::env(IMAGE_SIGNALS)]} {
    set signals true
}
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $signals] \
    $::env(IMAGE_FILE)
