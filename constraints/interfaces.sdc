# Port drivers, loads and budgets

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output, and every input for its wire from the neighbouring tile
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival cfg_clk]
set tap_arrival [at_mean_arrival tap_tck]

# Packet input, west edge
set packet_in [get_ports {pkt_valid pkt_data[*] pkt_first pkt_last pkt_bytes[*] pkt_id[*]}]
set_input_delay {*}$core_arrival -max 450 $packet_in
set_input_delay {*}$core_arrival -min 0 $packet_in
set_output_delay {*}$core_arrival -max 450 [get_ports pkt_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports pkt_ready]

# Egress, east edge
set egress_out [get_ports {egr_valid egr_data[*] egr_first egr_last egr_bytes[*]}]
set_output_delay {*}$core_arrival -max 500 $egress_out
set_output_delay {*}$core_arrival -min 0 $egress_out
set_input_delay {*}$core_arrival -max 500 [get_ports egr_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports egr_ready]

# Map interface, north edge
set map_in [get_ports {map_req_ready map_rsp_valid map_rsp_data[*] map_rsp_tag[*]}]
set map_out [get_ports {map_req_valid map_req_data[*] map_rsp_ready}]
set_input_delay {*}$core_arrival -max 600 $map_in
set_input_delay {*}$core_arrival -min 0 $map_in
set_output_delay {*}$core_arrival -max 600 $map_out
set_output_delay {*}$core_arrival -min 0 $map_out

# Register port, south edge
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port_arrival -max 2500 $register_in
set_input_delay {*}$port_arrival -min 0 $register_in
set_output_delay {*}$port_arrival -max 2500 $register_out
set_output_delay {*}$port_arrival -min 0 $register_out

# Test access port, south edge
set_input_delay {*}$tap_arrival -max 2500 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_arrival -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_arrival -max 2500 [get_ports tap_tdo]
set_output_delay {*}$tap_arrival -min 0 [get_ports tap_tdo]

# Scan and test controls, south edge
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$core_arrival -max 2500 $test_in
set_input_delay {*}$core_arrival -min 0 $test_in

# Scan chains of the core clock
set core_chain_in [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_chain_out [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core_arrival -max 2500 $core_chain_in
set_input_delay {*}$core_arrival -min 0 $core_chain_in
set_output_delay {*}$core_arrival -max 2500 $core_chain_out
set_output_delay {*}$core_arrival -min 0 $core_chain_out

# Scan chain of the register-port clock. The layout shares the chains among
# the scan clocks in the order clk, cfg_clk, so the few register-port flops
# take the last chain.
set_input_delay {*}$port_arrival -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$port_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_arrival -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$port_arrival -min 0 [get_ports {scan_out[15]}]
