# Slice constraints of both modes

set_units -time ps -capacitance fF
set clock_period [get_property [get_clocks clk_core] period]

# Clock uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Transition and fanout limits
source [file join [file dirname [info script]] .. flow iac_slice transition.tcl]
set_max_fanout 32 [current_design]

# Derate cells by 5% for variation and nets by 5%
# Aging adds 4% to the late cell derate at the slow corner, where setup is closed. Other corners, among
# them the fast one for hold, are unaged. A session without a corner name, as in the flow, takes the aged
# figure. Hold at the slow corner then sees the aged derate on the capture clock, which is pessimistic.
# Sign-off names the corner's role in SIGNOFF_ROLE, and its corner names are the kit's (SS, FF, TT).
set aging 0.04
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
  set aging 0.0
}
set_timing_derate -late [expr {1.05 + $aging}] -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay

# Derate the memories by 10% each way, and aging on top, since they have only a typical view
set_timing_derate -late [expr {1.10 + $aging}] -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]

# Drive the inputs from spine registers and the clock from a spine buffer, and load the outputs
# Timing-model views leave the drivers out, because write_timing_model would add them to every arc.
set data_inputs [get_ports -filter "direction == input" {rst_n scan_* req_* rsp_credit l2_* flush_req block_busy}]
set outputs [all_outputs]
if {![info exists timing_model_view]} {
  set_driving_cell -lib_cell SDFHx2_ASAP7_75t_L -pin QN $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_load 10 $outputs

# Budget the ports against the mean clock arrival
# A slice pin has 40% of the period inside the slice, so 60% remains outside for the spine register
# and the wire to its tap.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.6 * $clock_period}]

# Reset, flush and block activity
set_input_delay {*}$outside -max $budget [get_ports {rst_n flush_req block_busy}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n flush_req block_busy}]
set_output_delay {*}$outside -max $budget [get_ports flush_done]
set_output_delay {*}$outside -min 0 [get_ports flush_done]

# Requests
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_addr* req_operand* req_opcode* req_port* req_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_addr* req_operand* req_opcode* req_port* req_tag*}]
set_output_delay {*}$outside -max $budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# Responses
set_output_delay {*}$outside -max $budget [get_ports {rsp_valid rsp_data* rsp_port* rsp_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data* rsp_port* rsp_tag*}]
set_input_delay {*}$outside -max $budget [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# L2 requests
set_output_delay {*}$outside -max $budget [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_id*}]
set_output_delay {*}$outside -min 0 [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_id*}]
set_input_delay {*}$outside -max $budget [get_ports l2_req_credit]
set_input_delay {*}$outside -min 0 [get_ports l2_req_credit]

# L2 responses
set_input_delay {*}$outside -max $budget [get_ports {l2_rsp_valid l2_rsp_data* l2_rsp_id*}]
set_input_delay {*}$outside -min 0 [get_ports {l2_rsp_valid l2_rsp_data* l2_rsp_id*}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
