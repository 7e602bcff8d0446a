set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]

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
# Scan enable is held high for the whole shift, so only the chains and the
# clock gates' test enables are live.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN CHAINS
# The chains run through the top unchanged, so the shard takes the same 60%
# split of the shift period as of the functional one.
set_input_delay {*}$core -max 6000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 6000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set_input_delay {*}$core -max 6000 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 6000 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs
