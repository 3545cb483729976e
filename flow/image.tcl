# Picture of a level's layout, read from its DEF
source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_def $::env(FLOW_DEF)

save_image -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Scale\ bar true} $::env(FLOW_IMAGE)
