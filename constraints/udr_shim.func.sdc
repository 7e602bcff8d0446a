set_units -time ps -capacitance fF

# CORE CLOCK
# The 900 MHz grade sets CLK_PERIOD_PS to 1111 in the environment.
set clk_period 1176
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]

# APB CLOCK
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is off in functional mode, which takes the scan multiplexers and
# the clock gates' test enables out of every functional path.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set north_inputs [get_ports {snd_req_valid snd_req_key* snd_req_tag*}]
set north_outputs [get_ports {snd_req_ready snd_rsp_*}]
set south_inputs [get_ports {ack_valid ack_key* ack_psn* ack_sack* rtx_ready}]
set south_outputs [get_ports {ack_ready rtx_valid rtx_key* rtx_psn*}]
set west_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set west_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# The last chain holds the APB registers and shifts on pclk, the others on clk.
set chains [llength [get_ports scan_in*]]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set apb_scan_input [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set apb_scan_output [get_ports "scan_out\[[expr {$chains - 1}]\]"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk rst_n scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $north_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $south_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports scan_in*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {pclk presetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $west_inputs
set_load 4 $north_outputs
set_load 10 $south_outputs
set_load 4 $west_outputs
set_load 4 $core_scan_outputs
set_load 4 $apb_scan_output

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SEND INTERFACE
set_input_delay {*}$core -max 470 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 470 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# ACKNOWLEDGMENT AND RETRANSMIT INTERFACES
set_input_delay {*}$core -max 590 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 590 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# APB
set_input_delay {*}$apb -max 4000 $west_inputs
set_input_delay {*}$apb -min 0 $west_inputs
set_output_delay {*}$apb -max 4000 $west_outputs
set_output_delay {*}$apb -min 0 $west_outputs

# SCAN PORTS
# The ports keep half their clock's period as a budget (588 ps at 1176 ps,
# 556 ps at 1111 ps). The scan inputs stay timed: they reach only the first
# flop of each chain, and a false path would make them asynchronous inputs to
# the crossing check.
set scan_budget [expr {round($clk_period / 2.0)}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 5000 $apb_scan_input
set_input_delay {*}$apb -min 0 $apb_scan_input
set_output_delay {*}$apb -max 5000 $apb_scan_output
set_output_delay {*}$apb -min 0 $apb_scan_output
# With scan_en low a scan output only mirrors the last flop of its chain, and
# the tester samples it in shift mode alone, where it is timed at 10 ns. The
# east shards' chains end on the west edge, a wire of the block's whole length
# that no functional path has.
set_false_path -to [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously and reach only the first stage of
# their synchronizers. The input delay only gives the timer a start point. One
# core period bounds the wire from the port to the synchronizer, which absorbs
# the unknown phase, so hold is not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The same resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# Configuration and status cross by a four-phase handshake. The held data must
# settle within one core period, well ahead of the two-stage synchronized
# request that qualifies it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the status data cross back under the same handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Likewise from the core clock to the APB clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
