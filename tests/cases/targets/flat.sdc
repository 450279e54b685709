# Clocks of the two-level test design, named and derived as in the top's constraints

create_clock -name core -period 941 [get_ports clk_core]
create_generated_clock -name core_gated -source [get_ports clk_core] -master_clock core \
  -divide_by 1 [get_pins u_clock_gen.u_gate_core.gate/GCLK]
create_generated_clock -name half -source [get_ports clk_core] -master_clock core \
  -edges {1 2 5} [get_pins u_clock_gen.u_gate_half.gate/GCLK]
create_generated_clock -name quarter -source [get_ports clk_core] -master_clock core \
  -edges {1 2 9} [get_pins u_clock_gen.u_gate_quarter.gate/GCLK]
set_clock_uncertainty -setup 30 [get_clocks {core core_gated}]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

set_input_delay -clock core_gated 200 [get_ports data_in]
set_output_delay -clock core_gated 200 [get_ports data_out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
