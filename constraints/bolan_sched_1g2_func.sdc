# BOLAN-SCHED functional mode, 1.2 GHz grade
# Written by grade/grade_sdc.py from constraints/bolan_sched_func.sdc, every one-period
# sched_clk figure at 833 ps. Edit that file and run make grade-constraints.

# Clocks
create_clock -name sched_clk -period 833 [get_ports sched_clk]
set_clock_uncertainty -setup 30 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty 150 [get_clocks cfg_clk]

# Test controls
# Scan shift and the reset bypass are off in functional use. The layout flow sets
# FLOW_SCAN_EN_FREE to leave scan_en open, so that hold is also repaired on the shift paths.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
# The reset synchronizers are bypassed only in test.
set_case_analysis 0 [get_ports test_mode]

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

# Ingress updates and grants
set ingress_in [get_ports {ig_upd_valid[*] ig_upd_output[*] ig_upd_class[*] ig_upd_cells[*]}]
set ingress_out [get_ports {ig_upd_ready[*] ig_gnt_valid[*] ig_gnt_output[*]}]
set_input_delay {*}$sched_outside -max 410 $ingress_in
set_input_delay {*}$sched_outside -min 0 $ingress_in
set_output_delay {*}$sched_outside -max 410 $ingress_out
set_output_delay {*}$sched_outside -min 0 $ingress_out

# Crossbar selects and egress backpressure
set crossbar_out [get_ports {xb_sel_valid[*] xb_sel_input[*]}]
set_output_delay {*}$sched_outside -max 320 $crossbar_out
set_output_delay {*}$sched_outside -min 0 $crossbar_out
set_input_delay {*}$sched_outside -max 365 [get_ports {eg_bp[*]}]
set_input_delay {*}$sched_outside -min 0 [get_ports {eg_bp[*]}]

# Register port
set register_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2500 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 2500 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# Scan ports, timed here only so that no end is left open
set_input_delay {*}$sched_outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$sched_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$sched_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$sched_outside -min 0 [get_ports {scan_out[*]}]
# One scan chain passes into the cfg_clk flops and back through a lockup latch each way.
# With scan_en at 0 these paths carry nothing, so they are bounded like the register
# port's crossings below; the shift mode times them with both clocks as one.
set scan_lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $scan_lockups]} {
    set_max_delay 833 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}

# Resets
# Both reset pins are asynchronous and enter through the first stage of their own
# synchronizer. The bound keeps the pin-to-stage wire short; hold means nothing there.
set_max_delay 833 -ignore_clock_latency -from [get_ports sched_rst_n] -to [get_cells {u_sched_reset.stage1*}]
set_false_path -hold -from [get_ports sched_rst_n] -to [get_cells {u_sched_reset.stage1*}]
set_max_delay 833 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset.stage1*}]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset.stage1*}]

# Register port crossings, cfg_clk to sched_clk
# The request level is captured by a two-flop synchronizer. One sched_clk period
# keeps its arrival skew under one sample.
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_csr_port.request_level*}] -to [get_cells {u_csr.u_request_sync.stage1*}]
set_false_path -hold -from [get_cells {u_csr_port.request_level*}] -to [get_cells {u_csr.u_request_sync.stage1*}]
# Address, direction and write data are held by the handshake and copied two
# sched_clk cycles after the synchronized request rises, so one period is enough.
set request_held [get_cells {u_csr_port.request_write* u_csr_port.request_addr* u_csr_port.request_wdata*}]
set request_copy [get_cells {u_csr.access_write* u_csr.access_addr* u_csr.access_wdata*}]
set_max_delay 833 -ignore_clock_latency -from $request_held -to $request_copy
set_false_path -hold -from $request_held -to $request_copy

# Register port crossings, sched_clk to cfg_clk
# The acknowledge level, the request echo and the scheduler reset state each pass
# a two-flop synchronizer in cfg_clk.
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
# Read data are held from before the acknowledge rises until the next access is
# copied, and are loaded two cfg_clk cycles after the acknowledge is synchronized.
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_csr.ack_rdata*}] -to [get_cells {u_csr_port.csr_rdata*}]
set_false_path -hold -from [get_cells {u_csr.ack_rdata*}] -to [get_cells {u_csr_port.csr_rdata*}]
