# Aggregation slice constraints

source /opt/signoff/sdc.tcl

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the func clock and budgets with scan_en free, as mode flow.
set slice_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set slice_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
}
if {$slice_mode ni {func shift flow}} {
  error "agg_slice.sdc: unknown mode '$slice_mode', expected func, shift or flow"
}

# Define the core clock
set clk_period 1000
if {$slice_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Hold the scan enable at its level in each sign-off mode
# In func the scan_en port is held low. In shift the SE pins of the scan
# flops are held high instead of the port: OpenSTA passes no clock through an
# ICG whose test enable is held at 1, so holding the port would leave every
# flop behind an agg_clock_gate without a clock. With the gates' test enables
# free, their clocks reach those flops and the shift paths are timed. The flow
# leaves scan_en free, so the same hold repair covers both modes.
if {$slice_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$slice_mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
  # A netlist from before scan insertion has no scan flop and no shift
  # path, and keeps scan_en free.
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# Group the ports
set link_inputs [get_ports {rst_core_n row_valid row_last row_key[*] row_count[*] row_sum[*] row_slot[*] out_credit cfg_probe_limit[*]}]
set link_outputs [get_ports {row_credit out_valid out_done out_spill out_record[*] evt_insert[*] evt_merge[*] evt_retry[*] evt_spill[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drive and load the ports
# An abstract is characterized without drivers, because the top level
# times its own buffers into the slice pins.
if {!([info exists ::env(SLICE_ABSTRACT)] && $::env(SLICE_ABSTRACT))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budget the links
# The top level's links of about 480 um take 650 ps of the cycle either way.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 650 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 650 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Budget the scan ports
if {$slice_mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 2000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  set_input_delay {*}$outside -max 650 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 650 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# Budget the scan enable
# In shift the port stays free and reaches the clock gates' test enables, so
# it takes the scan ports' budget. The flow waives setup from scan_en, which
# toggles only with the clock stopped, and keeps its hold checks, so the flow
# repairs hold on the enable as well.
if {$slice_mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
} elseif {$slice_mode eq "flow"} {
  set_input_delay {*}$outside -max 650 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
