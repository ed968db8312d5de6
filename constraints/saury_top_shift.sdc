# saury_top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Shift holds scan_en high, and test_mode high bypasses the reset synchronizers with the raw
# reset ports so that the tester controls reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# A slice's view holds one table an arc, written by write_timing_model without derates from the
# latest path: at FF 202 ps from clk to ar_valid, where the slice's earliest path takes 192 ps
# before its derate and 182 ps after it. The top's late derate of 1.05 therefore counts once on
# the slices, and their early derate takes the earliest path's 0.95 and its shorter length:
# 0.95 * 192 / 202.
set slice_cells [get_cells -filter "ref_name == saury_slice" *]
set_timing_derate -early 0.905 -cell_delay $slice_cells
# The view's setup and hold arcs stand for the paths from a slice's inputs to its registers, and
# they carry no derate either. The top adds the slice's own: 5% of the clock tree inside the slice
# (up to 153 ps at FF, 224 ps mean at SS) and of the input path. At the slices' inputs, flat timing
# read hold 10 to 11 ps worse at FF than the views with the uncertainty of the other registers.
set slice_clock_pins [get_pins -of_objects $slice_cells -filter "name == clk"]
set_clock_uncertainty -hold 18 $slice_clock_pins
set_clock_uncertainty -setup 50 $slice_clock_pins

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# scan chains
# Chains 0 to 18 hold core flops and chain 19 the hclk flops.
set scan_clk_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                 scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                                 scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$clk_arrival -max 4000 $scan_clk_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $scan_clk_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_clk_outputs
set_input_delay {*}$hclk_arrival -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$hclk_arrival -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[19]}]

# functional ports
# The tester holds these ports still during shift. They keep the scan budget so that every
# port stays timed.
set core_inputs [get_ports {rst_n req0_valid req0_data[*] req1_valid req1_data[*]
                            fill0_valid fill0_data[*] fill0_id[*] fill0_resp[*]
                            fill1_valid fill1_data[*] fill1_id[*] fill1_resp[*] m0_arready m1_arready}]
set core_outputs [get_ports {req0_ready req1_ready fill0_ready fill1_ready
                             m0_arvalid m0_araddr[*] m0_arlen[*] m0_arsize[*] m0_arburst[*] m0_arid[*] m0_aruser[*]
                             m1_arvalid m1_araddr[*] m1_arlen[*] m1_arsize[*] m1_arburst[*] m1_arid[*] m1_aruser[*]}]
set fabric_inputs [get_ports {hresetn cfg_hsel cfg_haddr[*] cfg_htrans[*] cfg_hwrite cfg_hsize[*] cfg_hwdata[*] cfg_hready}]
set fabric_outputs [get_ports {cfg_hreadyout cfg_hrdata[*] cfg_hresp}]
set_input_delay {*}$clk_arrival -max 4000 $core_inputs
set_input_delay {*}$clk_arrival -min 0 $core_inputs
set_output_delay {*}$clk_arrival -max 4000 $core_outputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs
set_input_delay {*}$hclk_arrival -max 4000 $fabric_inputs
set_input_delay {*}$hclk_arrival -min 0 $fabric_inputs
set_output_delay {*}$hclk_arrival -max 4000 $fabric_outputs
set_output_delay {*}$hclk_arrival -min 0 $fabric_outputs

# AHB crossing
# The handshake between clk and hclk stays asynchronous in this mode. Every path between the
# domains is bounded by one core period, and no hold check applies across them, as in the
# functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
