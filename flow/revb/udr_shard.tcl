# RETRY LIMIT 15
# The compare stage keeps its registered give-up and retransmit flags. At
# limit 15 the update stage takes a swept give-up as a retransmit: the
# entry stays valid, the retransmit request and count see it, and the
# give-up count doesn't. Count and deadline stay as they are.

set change_clusters {spare_c00 spare_c01 spare_c02}

# Limit 15, from the shard's copy of the limit (NOR of the inverted bits),
# buffered for its twelve loads
set limit_inputs {}
foreach bit {0 1 2 3} {
    lappend limit_inputs [lindex {A B C D} $bit] [pin_net "retry_limit\[$bit\]\$_DFF_P_" QN]
}
set limit_15 [gate NOR4xp25 revb_limit_15 "u_compare.compare_giveup\[0\]\$_SDFF_PP0_" $limit_inputs]
set no_limit [gate BUFx4 revb_no_limit "u_compare.compare_giveup\[0\]\$_SDFF_PP0_" [list A $limit_15]]
set limit_below_15 [gate INVx1 revb_limit_below_15 "u_compare.compare_giveup\[0\]\$_SDFF_PP0_" [list A $limit_15]]

foreach way {0 1 2 3} {
    set giveup_flop "u_compare.compare_giveup\[$way\]\$_SDFF_PP0_"
    set retransmit_flop "u_compare.compare_retransmit\[$way\]\$_SDFF_PP0_"
    set valid_flop "u_update.update_ways\[[expr {128 * $way}]\]\$_DFFE_PP_"
    set request_flop "u_update.update_retransmit\[$way\]\$_SDFF_PP0_"
    set giveup_n [pin_net $giveup_flop QN]
    set retransmit_n [pin_net $retransmit_flop QN]

    # Released structure. The give-up or age clear is the AOI21 on the
    # inverted give-up and the inverted sweep, and the swept retransmit the
    # NOR2 on the inverted retransmit and the same sweep. The swept
    # retransmit's inverse goes into the request register's gate. Every
    # other load of the two flags is in the counts' adders.
    set clear_term [load_of $giveup_n AOI21*]
    set sweep_n [[[$clear_term getInst] findITerm B] getNet]
    set swept_term ""
    foreach term [loads $retransmit_n] {
        if {[string match NOR2x* [master_of $term]]
                && [dict get [other_input $term] [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]] eq $sweep_n} {
            set swept_term $term
        }
    }
    if {$swept_term eq ""} {
        error "patch: way $way has no swept retransmit"
    }
    set swept [output_net $swept_term]
    set swept_n [output_net [load_of $swept INV*]]
    set request_term ""
    foreach term [[driver_of [pin_net $request_flop D]] getInst] {
        foreach input [$term getITerms] {
            if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] eq $swept_n} {
                set request_term $input
            }
        }
    }
    if {$request_term eq ""} {
        error "patch: way $way's swept retransmit doesn't reach $request_flop"
    }
    set giveup_counts {}
    foreach term [loads $giveup_n] {
        if {$term ne $clear_term} {
            lappend giveup_counts $term
        }
    }
    set retransmit_counts {}
    foreach term [loads $retransmit_n] {
        if {$term ne $swept_term} {
            lappend retransmit_counts $term
        }
    }

    # Swept give-up and its hold at limit 15
    set swept_giveup [gate NOR2x1 revb_swept_giveup_$way $giveup_flop [list A $sweep_n B $giveup_n]]

    # Valid bit: set again by a held give-up
    set valid_next [pin_net $valid_flop D]
    set valid_kept [gate AO21x1 revb_valid_$way $valid_flop [list A1 $swept_giveup A2 $no_limit B $valid_next]]
    move_load [[inst $valid_flop] findITerm D] $valid_kept

    # Give-up count: give-ups below limit 15 (inverted)
    set giveup_kept_n [gate OR2x2 revb_giveup_n_$way $giveup_flop [list A $giveup_n B $no_limit]]
    foreach term $giveup_counts {
        move_load $term $giveup_kept_n
    }

    # Retransmit request: a swept retransmit, or a held give-up (inverted)
    set request_n [gate AOI22x1 revb_request_n_$way $request_flop \
        [list A1 $swept A2 $swept B1 $swept_giveup B2 $no_limit]]
    move_load $request_term $request_n

    # Retransmit count: a retransmit, or a give-up at limit 15 (inverted),
    # taken from the flags as before, since the adders' sweep comes later
    set retransmit_kept_n [gate OA21x2 revb_retransmit_n_$way $retransmit_flop \
        [list A1 $giveup_n A2 $limit_below_15 B $retransmit_n]]
    foreach term $retransmit_counts {
        move_load $term $retransmit_kept_n
    }
}
