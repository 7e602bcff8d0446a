# The router's own open check on the spliced design: any open, dead end,
# ring or joint by metal alone fails the held route.
set wiring_faults [check_wiring]
puts "held route: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
    error "held route: $wiring_faults wiring faults"
}
