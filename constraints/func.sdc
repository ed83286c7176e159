# Blackthorn-NICE functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Ports by interface
set residual_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set residual_outputs [get_ports s_axis_tready]
set whitening_inputs [get_ports m_axis_tready]
set whitening_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_input [get_ports {scan_in[8]}]
set apb_scan_output [get_ports {scan_out[8]}]

# Test controls
# Hold scan shift off, because functional operation never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM by 10%, because its Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $residual_inputs
set_load 3.0 $residual_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $whitening_inputs
set_load 10.0 $whitening_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_pclk apb_presetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 5.0 $apb_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk core_rst_n scan_en scan_mode scan_in[*]}]
set_load 5.0 [get_ports {scan_out[*]}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_pclk]

# Residual stream, west edge
set_input_delay {*}$core_reference -max 400 $residual_inputs
set_input_delay {*}$core_reference -min 0 $residual_inputs
set_output_delay {*}$core_reference -max 400 $residual_outputs
set_output_delay {*}$core_reference -min 0 $residual_outputs

# Whitening stream, east edge
set_input_delay {*}$core_reference -max 500 $whitening_inputs
set_input_delay {*}$core_reference -min 0 $whitening_inputs
set_output_delay {*}$core_reference -max 500 $whitening_outputs
set_output_delay {*}$core_reference -min 0 $whitening_outputs

# APB3, north edge
set_input_delay {*}$apb_reference -max 4500 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Scan chains, south edge (chains 0 to 7 on core_clk, chain 8 on apb_pclk)
set_input_delay {*}$core_reference -max 500 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 500 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 5000 $apb_scan_input
set_input_delay {*}$apb_reference -min 0 $apb_scan_input
set_output_delay {*}$apb_reference -max 5000 $apb_scan_output
set_output_delay {*}$apb_reference -min 0 $apb_scan_output

# Resets, north edge
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$apb_reference 0 [get_ports apb_presetn]
# Bound core_rst_n to one core_clk period of wire, because it changes at any time
# and only its two-flop synchronizer samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Skip hold on core_rst_n, which has no edge relation to core_clk at the port.
set_false_path -hold -from [get_ports core_rst_n]
# Bound apb_presetn to one core_clk period of wire, because it changes at any time
# and only its two-flop synchronizer samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_presetn]
# Skip hold on apb_presetn, which has no edge relation to apb_pclk at the port.
set_false_path -hold -from [get_ports apb_presetn]

# Clock domain crossings
# Bound apb_pclk to core_clk paths to one core_clk period. The configuration words
# are captured only after their toggle has passed a two-flop synchronizer, and the
# bound leaves the synchronizers a full cycle to settle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Skip hold from apb_pclk to core_clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Bound core_clk to apb_pclk paths to one core_clk period. Status words stay in
# the hold register while the request and acknowledge levels pass their
# synchronizers, and the reset indication passes a synchronizer of its own.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Skip hold from core_clk to apb_pclk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
