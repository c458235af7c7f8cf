source $::env(CONSTRAINTS_DIR)/func.sdc

# SCAN CONTROLS
# The flow repairs both modes in one session, so it leaves the scan controls
# free: the stitch then gets hold repair and the reset bypass gets buffering.
# Sign-off holds them by case analysis in each mode's own file.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The flow times the scan controls like the sample stream, so that their
# trees are buffered within a compute cycle.
set_input_delay {*}[at_mean_arrival clk_core] -max 3.0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_en test_mode}]

# test_mode is constant in every mode and is left free here only so that the
# reset bypass gets buffered. Its paths into the bus outputs exist only through
# that bypass, which no mode uses while the bus runs.
set_false_path -from [get_ports test_mode] -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# The reset bypass also joins rst_fabric_n to the bus responses, which only
# shift mode uses, and bounds there at the shift period.
set_false_path -from [get_ports rst_fabric_n] -to [get_ports {ahb_hreadyout ahb_hresp}]

# scan_en is timed against clk_core, which would put its paths into the chain 3
# registers under the 7.5 ns crossing bound. It settles before either clock is
# pulsed, so those paths get one clk_fabric period instead.
set_max_delay 20.0 -from [get_ports scan_en] -to [get_clocks clk_fabric]
