# board side
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interfaces
set outside [at_mean_arrival core_clk]

set ingest_inputs [get_ports {ing_axis_tdata* ing_axis_tuser* ing_axis_tlast ing_axis_tvalid}]
set_input_delay {*}$outside -max $ingest_budget $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max $ingest_budget [get_ports ing_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports ing_axis_tready]

set egress_outputs [get_ports {egr_axis_tdata* egr_axis_tuser* egr_axis_tlast egr_axis_tvalid}]
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $egress_budget [get_ports egr_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports egr_axis_tready]

set_output_delay {*}$outside -max $request_budget [get_ports {sreq_data* sreq_valid}]
set_output_delay {*}$outside -min 0 [get_ports {sreq_data* sreq_valid}]
set_input_delay {*}$outside -max $request_budget [get_ports sreq_ready]
set_input_delay {*}$outside -min 0 [get_ports sreq_ready]

# scan chains 0 to 14 are clocked by core_clk and take the soft-read request budget
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $request_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $request_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# apb_clk interfaces
set outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 2000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

set_input_delay {*}$outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
