# Times in ps and loads in fF, the units of the ASAP7 libraries.

# CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# scan_en is left free and timed like every other input, against the shift budget below, so that
# its edges into the scan flops and the clock gates' test enables are timed as the tester drives them.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The hand-off timing models are written without a driver on clk, which the model would otherwise count
# into every arc.
if {![info exists ::views_without_clock_driver]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# DESIGN RULES
# One slew limit of 150 ps for every net. The bank models hold the tighter pin budget of 140 ps on their
# inputs, with which the banks were closed (partition budgets note). The capacitance limit is the load at
# which a BUFx8 reaches 150 ps at SS.
set_max_transition 150 [current_design]
set_max_capacitance 90 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
set port_in [all_inputs -no_clocks]
set port_out [all_outputs]
set_input_delay {*}$outside -max 2000 $port_in
set_input_delay {*}$outside -min 0 $port_in
set_output_delay {*}$outside -max 2000 $port_out
set_output_delay {*}$outside -min 0 $port_out
