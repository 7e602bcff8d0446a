# The top's constraints know no SRAM, so a run that times the shards inside
# the top takes the SRAM's derates from the shard's own constraints, line for
# line, and stops if it finds none.
proc apply_sram_derates {mode} {
    set file [open constraints/udr_shard.$mode.sdc]
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^set_timing_derate .*fakeram_256x128} $line]} {
            eval $line
            incr count
        }
    }
    close $file
    if {$count == 0} {
        puts "SRAM derates: none in constraints/udr_shard.$mode.sdc"
        exit 1
    }
    return $count
}
