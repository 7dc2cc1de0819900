source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# scan_en is left free and timed like every other input, against the shift budget below, so that
# its edges into the scan flops and the clock gates' test enables are timed as the tester drives them.

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it is taken at 10%: early arcs faster, late arcs slower, and its
# setup and hold times longer.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICALS
set inputs [all_inputs -no_clocks]
# The top's last repeater, a BUFx4, drives each bank input through its wire. With 42 fF on it the edge at
# the pin reaches the 140 ps pin budget at SS (partition budgets note). Hold is timed with a short wire.
# The models for the top are written without this outside load, which would count into their pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
if {![info exists ::views_without_clock_driver]} {
    set_load -max 42 $inputs
    set_load -min 2 $inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
# The top's first repeater is about 50 um from a bank pin.
set_load 10 [all_outputs]

# DESIGN RULES
# One slew limit of 150 ps for every net of both levels. The capacitance limit is the
# load at which a BUFx8 reaches that slew at SS.
set_max_transition 150 [current_design]
set_max_capacitance 90 [current_design]

# SCAN AND SPINE INTERFACE
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
