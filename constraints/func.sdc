source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# scan_en is low in use, so every flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in use, so both resets pass through their synchronisers.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLK_CORE: SAMPLE STREAM
set core_outside [at_mean_arrival clk_core]
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_outside -max 3.0 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# CLK_CORE: PIXEL STREAM
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 3.4 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# CLK_CORE: RESET
# rst_core_n has no outside budget. The zero delay only gives the bound below
# a start to count from.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
# rst_core_n is asynchronous and sampled by its synchroniser, so its path is
# bounded at one clk_core period, counted without clock latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchroniser resolves an arrival at any time, so rst_core_n has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# CLK_FABRIC: REGISTER BUS AND INTERRUPT
set fabric_outside [at_mean_arrival clk_fabric]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$fabric_outside -max 10.0 $bus_inputs
set_input_delay {*}$fabric_outside -min 0.0 $bus_inputs
set_output_delay {*}$fabric_outside -max 10.0 $bus_outputs
set_output_delay {*}$fabric_outside -min 0.0 $bus_outputs

# CLK_FABRIC: RESET
set_input_delay -clock clk_fabric 0.0 [get_ports rst_fabric_n]
# rst_fabric_n rises synchronously to clk_fabric, 10 ns after the edge like the
# bus, but has no port budget of its own. Its path is bounded at the 10 ns left
# of the period instead, and the zero delay above keeps its hold check.
set_max_delay 10.0 -from [get_ports rst_fabric_n]

# CROSSINGS
# The status word and its toggle cross to the asynchronous clk_fabric. The path
# is bounded at one clk_core period without clock latency, so the word settles
# before the synchronised toggle announces it.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The control word and its toggle cross to clk_core, bounded the same way.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning, since the handshake keeps the word stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold between asynchronous clocks has no meaning, since the handshake keeps the word stable.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# CLK_CORE: SCAN CHAINS 0 TO 2
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# CLK_FABRIC: SCAN CHAIN 3
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[3]}]

# SCAN PORT BOUNDS
# The tester drives and samples the chain ends only at the 40 ns shift
# period, so in this mode their paths keep that bound instead of one
# functional period.
set_max_delay 40.0 -from [get_ports {scan_in[*]}]
# The chain outputs are sampled at the shift period, bounded the same way.
set_max_delay 40.0 -to [get_ports {scan_out[*]}]
