set hold_arcs_script [file join [file dirname [file normalize [info script]]] hold_arcs.py]

# BLOCK MODEL
# The chip lumps the wire behind a model's input pin into the pin capacitance,
# so its driver sees more load than the block's wire presents to it, while the
# model's check arcs still count the delay along that wire. An input then
# arrives later than in the block, which is pessimistic for setup and
# optimistic for hold. The hold arcs at data inputs are therefore taken from a
# second model in which that wire has no delay. They then err the safe way for
# any driver, because a driver's delay into the lumped capacitance never
# exceeds its delay through the wire to the far load.
proc write_block_model {library path} {
    global results hold_arcs_script
    write_timing_model -library_name $library $path

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set pins {}
    foreach port [get_ports -filter "direction == input"] {
        set port_name [get_full_name $port]
        set net [get_nets -quiet -of_objects $port]
        if {$port_name in $clock_ports || [llength $net] != 1} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set_assigned_delay -net -from $port -to $load 0
        }
        lappend pins $port_name
    }
    if {![llength $pins]} {
        error "write_block_model: no data input in $library"
    }

    set hold_model $path.hold
    write_timing_model -library_name $library $hold_model
    set pin_list $results/[file tail $path].pins
    set file [open $pin_list w]
    puts $file [join $pins \n]
    close $file
    puts [exec python3 $hold_arcs_script --model $path --hold-model $hold_model --pins $pin_list --out $path]
    file delete $hold_model
}
