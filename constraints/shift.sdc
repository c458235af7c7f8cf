source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# scan_en is high while shifting, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high throughout test, so the reset pins bypass their synchronisers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLK_CORE: SCAN CHAINS 0 TO 2
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# CLK_CORE: SAMPLE AND PIXEL STREAMS
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
# Their zero budgets count from the registers' mean clock arrival, as in use,
# so that their hold checks see the same clock as the registers they meet.
set_input_delay {*}$core_outside 0.0 $sample_inputs
set_output_delay {*}$core_outside 0.0 $stream_outputs
# The chip holds the stream ports still while the chains shift, so they have
# no budget in this mode and their paths are only bounded at the shift period.
set_max_delay 40.0 -from $sample_inputs
# The stream outputs are not observed while shifting, bounded the same way.
set_max_delay 40.0 -to $stream_outputs

# CLK_CORE: RESET
# rst_core_n has no outside budget. The zero delay only gives the bound below
# a start to count from.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
# rst_core_n is asynchronous and reaches the compute registers directly while
# test_mode is high, so it keeps the functional bound without clock latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n]
# The tester holds rst_core_n high while the clocks shift, so it has no hold or removal check.
set_false_path -hold -from [get_ports rst_core_n]

# CLK_FABRIC: SCAN CHAIN 3
set fabric_outside [at_mean_arrival clk_fabric]
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[3]}]

# CLK_FABRIC: REGISTER BUS, INTERRUPT AND RESET
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
# Zero budgets from the mean clock arrival, as for the streams.
set_input_delay {*}$fabric_outside 0.0 $bus_inputs
set_output_delay {*}$fabric_outside 0.0 $bus_outputs
# The bus is idle while the chains shift, so its inputs are only bounded at the shift period.
set_max_delay 40.0 -from $bus_inputs
# The bus outputs are not observed while shifting, bounded the same way.
set_max_delay 40.0 -to $bus_outputs

# CROSSINGS
# No chain crosses clocks, so only the handshake paths join the two clocks.
# They keep the functional bound of one clk_core period without clock latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The control word path keeps the same bound in the other direction.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning, since the handshake keeps the word stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold between asynchronous clocks has no meaning, since the handshake keeps the word stable.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
