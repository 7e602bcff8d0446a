set_units -time ps -capacitance fF

# CLOCKS
# Both clocks shift at 100 MHz, and they stay asynchronous to each other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan enable is held high for the whole shift, so only the chains and the
# clock gates' test enables are live.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set core_inputs [get_ports {snd_req_valid snd_req_key* snd_req_tag* ack_valid ack_key* ack_psn* ack_sack* rtx_ready}]
set core_outputs [get_ports {snd_req_ready snd_rsp_* ack_ready rtx_valid rtx_key* rtx_psn*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports scan_in*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {pclk presetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $apb_inputs
set_load 10 $core_outputs
set_load 4 $apb_outputs
set_load 4 $core_scan_outputs
set_load 4 $apb_scan_output

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SCAN CHAINS
# The tester drives and samples the chains with 30% of the shift period.
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 3000 $apb_scan_input
set_input_delay {*}$apb -min 0 $apb_scan_input
set_output_delay {*}$apb -max 3000 $apb_scan_output
set_output_delay {*}$apb -min 0 $apb_scan_output

# FUNCTIONAL PORTS
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# The resets stay asynchronous in shift mode and reach only their
# synchronizers. The input delay only gives the timer a start point, and one
# shift period bounds the wire.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The same resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# No chain mixes clocks, and the handshake paths between the domains are
# bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the status data cross back under the same handshake.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Likewise from the core clock to the APB clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
