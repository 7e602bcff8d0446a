# DEADLINE OF A KEPT WAY
# Revision B keeps a swept give-up at limit 15 with its count at 15 and its
# deadline as it was. Revision C arms the deadline too. Each way's deadline
# field is loaded from the compare stage's new deadline where the arm net
# is high, through one inverter for the twelve bits' select. An AO21 ORs
# revision B's swept give-up and limit-15 nets into that arm net. The
# count's select is a separate net, so the count stays at 15.

foreach way {0 1 2 3} {
    set first_bit [expr {128 * $way + 105}]
    set flop "u_update.update_ways\[$first_bit\]\$_DFFE_PP_"
    set select [driver_of [pin_net $flop D]]
    set hold [[[$select getInst] findITerm A1] getNet]
    set inverter [driver_of $hold]
    if {![string match INV* [master_of $inverter]]} {
        error "patch: way $way's deadline select isn't driven by an inverter"
    }
    set arm [[[$inverter getInst] findITerm A] getNet]

    # Every load of the arm net and its inverse is a deadline bit's select
    set deadline_selects {}
    for {set bit $first_bit} {$bit < $first_bit + 12} {incr bit} {
        lappend deadline_selects [[driver_of [pin_net "u_update.update_ways\[$bit\]\$_DFFE_PP_" D]] getInst]
    }
    foreach net [list $arm $hold] {
        foreach term [loads $net] {
            set inst [$term getInst]
            if {[lsearch -exact $deadline_selects $inst] < 0
                    && !([string match INV* [master_of $term]] && [string match *rebuffer* [$inst getName]])
                    && $inst ne [$inverter getInst]} {
                error "patch: [$inst getName] on way $way's deadline select is no deadline bit's"
            }
        }
    }

    set swept_giveup [$block findNet revb_swept_giveup_$way]
    set no_limit [$block findNet revb_no_limit]
    if {$swept_giveup eq "NULL" || $no_limit eq "NULL"} {
        error "patch: revision B's nets for way $way are missing"
    }
    set arm_loads [loads $arm]
    set armed [gate AO21x1 revc_arm_$way [[$inverter getInst] getName] \
        [list A1 $swept_giveup A2 $no_limit B $arm]]
    foreach term $arm_loads {
        move_load $term $armed
    }
}
