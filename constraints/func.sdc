set constraints_dir [file dirname [file normalize [info script]]]

# clocks
create_clock -name link_clk -period 1000 [get_ports link_clk]
create_clock -name pix_clk -period 3333 [get_ports pix_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -setup 101 [get_clocks pix_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# The clock multiplexers pass the port clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops load D and the row clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]

# frl phy, against the clock at the pin
set frl_inputs [get_ports {frl_rx_data[*] frl_rx_valid}]
set_input_delay -clock link_clk -max 650 $frl_inputs
set_input_delay -clock link_clk -min 40 $frl_inputs
set_output_delay -clock link_clk -max 650 [get_ports {frl_lane_lock[*]}]
set_output_delay -clock link_clk -min 0 [get_ports {frl_lane_lock[*]}]

source /opt/signoff/sdc.tcl

# tmds phy and pll word
set pix_side [at_mean_arrival pix_clk]
set pix_outputs [get_ports {tmds_data[*] pll_freq_word[*] pll_freq_load}]
set_input_delay {*}$pix_side 1500 [get_ports tmds_ready]
set_output_delay {*}$pix_side -max 1500 $pix_outputs
set_output_delay {*}$pix_side -min 0 $pix_outputs

# axi4-lite
set cfg_side [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid cfg_irq}]
set_input_delay {*}$cfg_side 1000 $axi_inputs
set_output_delay {*}$cfg_side -max 1000 $axi_outputs
set_output_delay {*}$cfg_side -min 0 $axi_outputs

# asynchronous inputs
set async_inputs [get_ports {link_rst_n pix_rst_n cfg_rst_n pll_lock}]
# The resets and pll_lock change at any time and each enters a reset synchronizer or a two-flop synchronizer. Their paths are bounded to 1 ns.
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
# Hold at an asynchronous input is left to the synchronizer that it enters.
set_false_path -hold -from $async_inputs

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# In functional mode the first stage of each chain ignores scan_in, because scan_en is low. The port is bounded like an asynchronous input to keep its wire short.
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
# A zero minimum keeps the hold side of each first stage timed.
set_min_delay 0 -ignore_clock_latency -from $scan_inputs
# Nothing outside samples scan_out in functional mode, so the last stage of each chain is bounded to the port instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
# A zero minimum keeps the hold side of each last stage timed.
set_min_delay 0 -ignore_clock_latency -to $scan_outputs

# link to pix
# The Gray write pointers and the link reset cross through two-flop synchronizers. The bound keeps the bits of a pointer within one link cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks pix_clk]
# The first synchronizer stage absorbs a hold miss on a crossing from link to pix.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks pix_clk]

# pix to link
# The Gray read pointers and the pix reset cross through two-flop synchronizers, bounded like the write pointers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks link_clk]
# The first synchronizer stage absorbs a hold miss on a crossing from pix to link.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks link_clk]

# cfg to pix
# The configuration words are held by the handshake while its request crosses. The bound keeps the words within 1 ns of the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# The held configuration words do not change while the pix side takes them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]

# pix to cfg
# The pix status words and the acknowledge of the configuration handshake cross, with the pix reset seen by the register file.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
# The held status words do not change while the register file takes them.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]

# link to cfg
# The link status words cross by handshake, with the link reset seen by the register file.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks cfg_clk]
# The held status words do not change while the register file takes them.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks cfg_clk]

# cfg to link
# The acknowledge of the link status handshake crosses through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks link_clk]
# The first synchronizer stage absorbs a hold miss on a crossing from cfg to link.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks link_clk]
