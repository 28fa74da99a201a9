# Lampwork-BGS functional mode

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold the scan controls at their functional values.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation, and more on the memories, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x21}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ISP stream
set isp_inputs [get_ports {isp_tvalid isp_tdata[*] isp_tlast isp_tuser}]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 $isp_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $isp_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports isp_tready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports isp_tready]

# AXI master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 550 $axi_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 550 $axi_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $axi_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_outputs

# Bound the asynchronous resets to one period of their own clock. Each goes to a two-flop synchronizer.
# Their delay counts from the pin, not from the tree, because the bound ignores clock latency.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound the APB crossings to the receiving period. Request, acknowledge, reset and interrupt pass
# two-flop synchronizers, and the held address, data and read data are stable before the qualifier arrives.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Give the scan ports half a core period in functional mode. scan_en at 0 leaves the scan inputs
# unselected, and the scan outputs are the last flops of their chains.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 500 $scan_core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 500 $scan_core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_core_outputs
set_input_delay {*}[at_mean_arrival apb_clk] -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival apb_clk] -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_out[15]}]
