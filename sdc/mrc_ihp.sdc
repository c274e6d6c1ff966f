source /opt/signoff/sdc.tcl

set mode $::env(MRC_MODE)
switch -- $mode {
  func - flow { set period 5.464 }
  shift { set period 40.0 }
  default { error "MRC_MODE is $mode, expected func, shift or flow" }
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.165 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Functional operation holds scan_en low, which the chip guarantees outside scan shift (Interface, Scan).
# Shift mode and the flow keep it free so that the scan paths are timed and repaired.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT DRIVERS AND LOADS
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set sample_outputs [get_ports s_axis_tready]
set llr_inputs [get_ports m_axis_tready]
set llr_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
if {$mode eq "shift"} {
  set_load 0.025 [all_outputs]
} else {
  set_load 0.010 [all_outputs]
  set_load 0.025 $llr_outputs
}

# PORT BUDGETS
if {$mode eq "shift"} {
  set sample_in [expr {0.40 * $period}]
  set sample_out [expr {0.45 * $period}]
  set llr_in $sample_in
  set llr_out $sample_out
  set control_in $sample_in
  set control_out $sample_out
} else {
  set sample_in 2.18
  set sample_out 2.18
  set llr_in 2.46
  set llr_out 2.46
  set control_in 2.18
  set control_out 2.46
}
set outside [at_mean_arrival clk]

# SAMPLE INTERFACE
set_input_delay {*}$outside -max $sample_in $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max $sample_out $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# LLR INTERFACE
set_input_delay {*}$outside -max $llr_in $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max $llr_out $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# RESET AND SCAN
set_input_delay {*}$outside -max $control_in $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_out $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
