foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {!$::env(PICTURE_POWER)} {
    lappend options {Nets/Power false} {Nets/Ground false}
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_PNG)
