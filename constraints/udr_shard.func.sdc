set_units -time ps -capacitance fF

# CORE CLOCK
# The 900 MHz grade sets CLK_PERIOD_PS to 1111 in the environment.
set clk_period 1176
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its delays and checks are derated by
# the widest TT to SS and TT to FF scaling of the kit's flops, clock gate and
# repeaters at the SRAM's slews and loads, with 5% on top (delay 1.56 and
# 0.68, setup 1.68, hold 1.55, from scripts/sram_derate.py). The timer scales
# a setup value by the late and a hold value by the early check derate, so
# both lie above 1.
set_timing_derate -early 0.64 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.65 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.63 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.77 -cell_check [get_lib_cells */fakeram_256x128]

# MODE
# Scan shift is off in functional mode, which takes the scan multiplexers and
# the clock gates' test enables out of every functional path.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The top puts a repeater right at every pin of the shard.
set data_inputs [get_ports {rst_n cfg_* snd_in_* ack_in_* swp_in_*}]
set data_outputs [get_ports {snd_out_* rtx_out_* swp_done swp_rtx_count* snd_pop ack_pop init_done evt_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk scan_en scan_in*}]
set_load 4 $data_outputs
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# WIRE CYCLES TO THE CENTRE
# Every input is registered at the pin and every output comes straight from a
# flop, so the shard needs 40% of the cycle and leaves 60% to the repeated
# wire between the centre column and the shard: 706 ps at 1176 ps, 667 ps at
# 1111 ps.
set wire_budget [expr {round(0.6 * $clk_period)}]
set_input_delay {*}$core -max $wire_budget $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max $wire_budget $data_outputs
set_output_delay {*}$core -min 0 $data_outputs

# SCAN PORTS
# The chains shift only in shift mode, but their ports keep the same budget
# here, so that no path from or to them goes unchecked.
set_input_delay {*}$core -max $wire_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $wire_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
