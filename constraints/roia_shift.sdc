# Mindelo-ROIA scan shift mode, times in ps and loads in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# scan_en is held high while shifting, so every scan flop takes its scan input
# and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers, and the
# functional ports keep their functional values
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# feature stream
set feat_inputs [get_ports {feat_valid feat_data[*]}]
set_input_delay {*}$core_outside -max 500 $feat_inputs
set_input_delay {*}$core_outside -min 0 $feat_inputs
set_output_delay {*}$core_outside -max 500 [get_ports feat_ready]
set_output_delay {*}$core_outside -min 0 [get_ports feat_ready]

# descriptor stream
set desc_inputs [get_ports {desc_valid desc_data[*] desc_last}]
set_input_delay {*}$core_outside -max 450 $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max 450 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# crop stream
set crop_outputs [get_ports {crop_valid crop_data[*] crop_last}]
set_input_delay {*}$core_outside -max 400 [get_ports crop_ready]
set_input_delay {*}$core_outside -min 0 [get_ports crop_ready]
set_output_delay {*}$core_outside -max 400 $crop_outputs
set_output_delay {*}$core_outside -min 0 $crop_outputs

# scan chains 0 to 6
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chain 7
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# resets, whose zero delays only give the bound below a start
set reset_pins [get_ports {core_rst_n apb_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# The reset pins are asynchronous and feed only the two-flop reset synchronizers
# of both domains. They keep the functional bound of 1000 ps to every first stage,
# since the layout is the same in both modes. Hold has no meaning against an
# asynchronous pin.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# crossings between core_clk and apb_clk

# The clocks stay asynchronous while shifting, and no chain crosses between them.
# Every crossing keeps the functional bound of 1000 ps, since the layout is the
# same in both modes. Hold has no meaning between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
