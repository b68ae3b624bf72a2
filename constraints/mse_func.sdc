# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 1333 [get_ports fabric_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# MODE
# scan_en is left free here. Functional mode adds constraints/mse_func_mode.sdc, which holds it low, and the
# flow adds constraints/mse_flow.sdc, which times it, so that its net is buffered and the scan paths get hold
# repair under the functional clock tree.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a single typical view, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# CSI INPUT STREAM
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set csi_inputs [get_ports {s_csi_tdata[*] s_csi_tvalid s_csi_tlast s_csi_tuser}]
set_input_delay {*}$core_outside -max 320 $csi_inputs
set_input_delay {*}$core_outside -min 0 $csi_inputs

set_output_delay {*}$core_outside -max 360 [get_ports s_csi_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_csi_tready]

# SPECTRUM OUTPUT STREAM
set fabric_outside [at_mean_arrival fabric_clk]

set spec_outputs [get_ports {m_spec_tdata[*] m_spec_tvalid m_spec_tlast m_spec_tuser[*]}]
set_output_delay {*}$fabric_outside -max 600 $spec_outputs
set_output_delay {*}$fabric_outside -min 0 $spec_outputs

set_input_delay {*}$fabric_outside -max 600 [get_ports m_spec_tready]
set_input_delay {*}$fabric_outside -min 0 [get_ports m_spec_tready]

# SCAN PORTS
# Chains 0 to 14 are in the core domain and chain 15 in the fabric domain. In functional mode the scan ports
# carry no data, but each chain's last register still reaches scan_out, so the ports keep the stream budgets
# of their domain to stay timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 320 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 360 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$fabric_outside -max 600 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 600 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK DOMAIN CROSSING
# The only crossing is the spectrum FIFO. Its Gray pointers and the reset request and acknowledge flags pass
# two-stage synchronizers, and each FIFO word is written before its pointer moves. Bound every crossing path
# below the faster period (909 ps) so that a pointer never skews by more than one code and a word settles
# before its pointer is seen, and drop the hold check between the asynchronous clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# RESETS
# Each reset pin is asynchronous to both clocks and only feeds the first stage of its own reset synchronizer.
# A virtual clock for each pin starts the path, so the path into the synchronizer is a crossing and not a
# path inside core_clk or fabric_clk.
create_clock -name core_rst_source -period [get_property [get_clocks core_clk] period]
create_clock -name fabric_rst_source -period [get_property [get_clocks fabric_clk] period]
set_input_delay 0 -clock core_rst_source [get_ports core_rst_n]
set_input_delay 0 -clock fabric_rst_source [get_ports fabric_rst_n]

# The reset edge must reach its synchronizer within one core cycle.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# A hold check has no meaning for a pin that is asynchronous to the capturing clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
