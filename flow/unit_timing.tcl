foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(INPUT)
link_design $::env(TOP)

# CLOCK AND PORTS
# The unit is timed alone with ideal clock and wires, so its slack is an upper bound for the placed block.
set_cmd_units -time ns -capacitance pF
create_clock -name clk -period $::env(CLOCK_PERIOD_NS) [get_ports clk]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY_NS) [get_clocks clk]
set_timing_derate -late -cell_delay 1.05
set ports [all_inputs -no_clocks]
set_input_delay -clock clk 0 $ports
set_output_delay -clock clk 0 [all_outputs]

# WORST PATHS
puts "unit $::env(TOP), period $::env(CLOCK_PERIOD_NS) ns, setup uncertainty $::env(SETUP_UNCERTAINTY_NS) ns, late derate 1.05"
puts "\nREGISTER TO REGISTER"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3
puts "\nINPUT TO REGISTER"
report_checks -from $ports -to [all_registers -data_pins] -format full -digits 3
puts "\nREGISTER TO OUTPUT"
report_checks -from [all_registers -clock_pins] -to [all_outputs] -format full -digits 3
