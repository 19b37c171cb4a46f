# Rorqual-AGG top-level constraints

# check mode
if {![info exists agg_mode] || $agg_mode ni {func shift flow}} {
  error "rorqual_agg constraints: set agg_mode to func, shift or flow before reading this file"
}

# clocks
if {$agg_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
set reg_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The slice views carry no slew limit on their pins, so the libraries' own
# 320 ps is set for the whole design. Without it, a 700 um link net into a
# slice was left on one inverter with 3.3 ns at the slice pin.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have only a typical view, so they take 10% instead of 5%. They sit
# inside the slices and are seen here only when the levels are timed flat.
set srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# Sign-off holds the scan enable at its level in each mode: the scan_en port
# low in func, and in shift the SE pins of the scan flops high instead of the
# port. OpenSTA passes no clock through an ICG whose test enable is held at 1,
# so holding the port would leave the flops behind each agg_clock_gate without
# a clock; with the gates' test enables free, their shift paths are timed. The
# flow leaves scan_en free, so the same hold repair covers both modes.
if {$agg_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$agg_mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
  # A netlist from before scan insertion has no scan flop and no shift
  # path, and keeps scan_en free.
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# input stream
set stream_in_budget 450
set_input_delay {*}$core_outside -max $stream_in_budget [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_output_delay {*}$core_outside -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# output stream
set stream_out_budget 400
set_input_delay {*}$core_outside -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max $stream_out_budget [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast}]

# register port
set reg_budget 4000
set_input_delay {*}$reg_outside -max $reg_budget [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max $reg_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan, chains 0 to 18 on clk_core and chain 19 on clk_reg
set scan_budget 2000
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[19]}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# resets, given a delay so that every input is constrained
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# Both resets are asynchronous and enter through synchronizers, so each gets
# one core period from its pin and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The clocks are asynchronous. Every crossing goes through a synchronizer or is
# a word held steady behind one, so it is bounded to one core period whatever
# the latencies and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Scan data has no function while scan_en is low, and its 2 ns budget does not
# fit a core cycle, so the functional mode leaves the scan ports untimed.
if {$agg_mode eq "func"} {
  set_false_path -from [get_ports scan_in[*]]
  set_false_path -to [get_ports scan_out[*]]
}

# The flow times func clocks with scan_en free. Scan ports and scan_en keep
# their hold checks for repair, and their setup is judged in shift only.
if {$agg_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  set_false_path -setup -to [get_ports scan_out[*]]
}
