# ILION-SED scan shift mode

source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# register clock, every core pulse while scan mode holds the divider's gate open
set divider_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ u_clock_divider*"]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name clk_axil -source [get_ports clk_core] -divide_by 1 $divider_output

# forwarded register clock at its port
create_generated_clock -name axil_aclk -source $divider_output -master_clock clk_axil -divide_by 1 [get_ports axil_aclk]

# clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# hold scan enable and test mode on while the chains shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan chains, 40% of the shift period each way
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 16.0 [get_ports scan_in[*]]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_reference -max 16.0 [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out[*]]

# functional ports, held to the same share of the shift period
set core_inputs [get_ports {smp_* evt_tready}]
set core_outputs [get_ports {evt_tvalid evt_tdata[*]}]
set_input_delay {*}$core_reference -max 16.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 16.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# forwarded register clock, its own delay to the port bounded like the event stream
set_output_delay {*}$core_reference -max 16.0 [get_ports axil_aclk]
set_output_delay {*}$core_reference -min 0.0 [get_ports axil_aclk]

# register interface against the forwarded clock pin, as in functional mode
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock axil_aclk -max 16.0 $register_inputs
set_input_delay -clock axil_aclk -min 0.0 $register_inputs
set_output_delay -clock axil_aclk -max 16.0 $register_outputs
set_output_delay -clock axil_aclk -min 0.0 $register_outputs

# resets
# The synchronizers sample both resets as data. A zero input delay gives those first stages a clocked
# start, so that check_setup sees them constrained, and the bound below replaces the clocked budget.
set reset_inputs [get_ports {rst_core_n rst_axil_n}]
set_input_delay -clock clk_core 0.0 $reset_inputs
# Scan mode passes both resets straight to the registers, and the tester holds them inactive
# while shifting, so the port path gets a bound in place of a clocked budget.
set_max_delay -ignore_clock_latency -from $reset_inputs 16.0
# A reset held inactive through the shift sets no hold requirement.
set_false_path -hold -from $reset_inputs
