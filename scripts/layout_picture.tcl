foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {!$::env(PICTURE_POWER)} {
    lappend options {Nets/Power false} {Nets/Ground false}
}

# SPARE CELLS
# A spare list marks free spares and tie cells in cyan and used spares in
# red, over the cells without nets or fill. Each cluster's number stands
# above it in the colour of its marks, red once any of its spares is used,
# because at the top level a cell is smaller than a pixel. Highlight groups
# 2 and 4 are the GUI's cyan and red. Marks need the GUI, which is run
# offscreen.
set spares [expr {[info exists ::env(PICTURE_SPARES)] ? $::env(PICTURE_SPARES) : ""}]
if {$spares ne ""} {
    if {![gui::enabled]} {
        error "picture: spare marks need openroad -gui"
    }
    set block [ord::get_db_block]
    set file [open $spares]
    gets $file
    set clusters {}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance cluster cell x y orientation used
        if {[$block findInst $instance] eq "NULL"} {
            error "picture: no instance $instance in $::env(PICTURE_DEF)"
        }
        gui::highlight_inst $instance [expr {$used eq "yes" ? 4 : 2}]
        dict lappend clusters $cluster [list $x $y [expr {$used eq "yes"}]]
    }
    close $file
    if {[dict size $clusters] == 0} {
        error "picture: no spare in $spares"
    }

    dict for {cluster cells} $clusters {
        set sum_x 0.0
        set top -1e9
        set any_used 0
        foreach entry $cells {
            lassign $entry x y used
            set sum_x [expr {$sum_x + $x}]
            set top [expr {max($top, $y)}]
            set any_used [expr {$any_used || $used}]
        }
        add_label -position [list [expr {$sum_x / [llength $cells]}] [expr {$top + 0.5}]] -anchor "bottom center" \
            -color [expr {$any_used ? "red" : "cyan"}] -size 12 [string range $cluster 7 end]
    }
    puts "picture: [dict size $clusters] clusters marked"
    lappend options {Nets/Signal false} {Nets/Clock false} {{Instances/Physical/Fill cell} false}
}

set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}

# The offscreen GUI's viewer has no size of its own, so it is given the
# area and a resolution in place of a width. A margin of 16 pixels keeps
# the labels at the edges.
if {$spares eq ""} {
    save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_PNG)
} else {
    set box [$block getBBox]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set resolution [expr {([$box getDX] / $microns) / ($::env(PICTURE_WIDTH) - 32)}]
    set margin [expr {16 * $resolution}]
    set area [list [expr {[$box xMin] / $microns - $margin}] [expr {[$box yMin] / $microns - $margin}] \
        [expr {[$box xMax] / $microns + $margin}] [expr {[$box yMax] / $microns + $margin}]]
    save_image -area $area -resolution $resolution {*}$arguments $::env(PICTURE_PNG)
}
