# BOLAN-SCHED scan shift mode, 1.2 GHz grade
# Written by grade/grade_sdc.py from constraints/bolan_sched_shift.sdc, every one-period
# sched_clk figure at 833 ps. Edit that file and run make grade-constraints.

# Clocks
# The tester shifts both clock pins at 100 MHz from one source, so the two clocks are
# timed as one and the chains may cross between them through their lockup latches.
create_clock -name sched_clk -period 10000 [get_ports sched_clk]
set_clock_uncertainty -setup 30 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty 150 [get_clocks cfg_clk]

# Test controls
# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The reset pins act as synchronous resets, bypassing their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sched_outside [at_mean_arrival sched_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan chains
set_input_delay {*}$sched_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$sched_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$sched_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$sched_outside -min 0 [get_ports {scan_out[*]}]

# Resets, driven by the tester in step with the clocks
set_input_delay {*}$sched_outside -max 2000 [get_ports sched_rst_n]
set_input_delay {*}$sched_outside -min 0 [get_ports sched_rst_n]
set_input_delay {*}$cfg_outside -max 2000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Functional ports, held still by the tester during shift
set sched_in [get_ports {ig_upd_valid[*] ig_upd_output[*] ig_upd_class[*] ig_upd_cells[*] eg_bp[*]}]
set sched_out [get_ports {ig_upd_ready[*] ig_gnt_valid[*] ig_gnt_output[*] xb_sel_valid[*] xb_sel_input[*]}]
set_input_delay {*}$sched_outside -max 2000 $sched_in
set_input_delay {*}$sched_outside -min 0 $sched_in
set_output_delay {*}$sched_outside -max 2000 $sched_out
set_output_delay {*}$sched_outside -min 0 $sched_out

set register_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 2000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# Register port crossings, cfg_clk to sched_clk
# The functional crossings keep their bounds in shift. Their data pins are not
# used while shifting, and their hold between the two trees means nothing.
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_csr_port.request_level*}] -to [get_cells {u_csr.u_request_sync.stage1*}]
set_false_path -hold -from [get_cells {u_csr_port.request_level*}] -to [get_cells {u_csr.u_request_sync.stage1*}]
set request_held [get_cells {u_csr_port.request_write* u_csr_port.request_addr* u_csr_port.request_wdata*}]
set request_copy [get_cells {u_csr.access_write* u_csr.access_addr* u_csr.access_wdata*}]
set_max_delay 833 -ignore_clock_latency -from $request_held -to $request_copy
set_false_path -hold -from $request_held -to $request_copy

# Register port crossings, sched_clk to cfg_clk
# As above, for the acknowledge level, the request echo, the scheduler reset state
# and the read data.
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_csr.ack_level*}] -to [get_cells {u_csr_port.u_ack_sync.stage1*}]
set_false_path -hold -from [get_cells {u_csr.ack_level*}] -to [get_cells {u_csr_port.u_ack_sync.stage1*}]
# Release 1.0's netlist, from which the floorplan is planned, has no request echo.
set echo_sync [get_cells -quiet {u_csr_port.u_echo_sync.stage1*}]
if {[llength $echo_sync]} {
    set_max_delay 833 -ignore_clock_latency -from [get_cells {u_csr.request_last*}] -to $echo_sync
    set_false_path -hold -from [get_cells {u_csr.request_last*}] -to $echo_sync
}
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_slot_timer.reset_hold*}] -to [get_cells {u_csr_port.u_reset_sync.stage1*}]
set_false_path -hold -from [get_cells {u_slot_timer.reset_hold*}] -to [get_cells {u_csr_port.u_reset_sync.stage1*}]
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_csr.ack_rdata*}] -to [get_cells {u_csr_port.csr_rdata*}]
set_false_path -hold -from [get_cells {u_csr.ack_rdata*}] -to [get_cells {u_csr_port.csr_rdata*}]
