# CORE PERIOD
# In ps. The 900 MHz grade's period stands unless a grade's constraints,
# read ahead of this file, set another (constraints/grade_1000mhz.sdc). Every
# bound below that follows the core period is derived from it; the port
# budgets of the switch's wires and allocator stay in ps in every grade.
if {![info exists ::core_period]} {
    set ::core_period 1111
}
set core_scan_budget [expr {int(0.3 * $::core_period)}]
set gray_bound [expr {int(0.5 * $::core_period)}]

# CLOCKS
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk rx_clk}]

# TEST CONTROLS
# Functional operation holds scan shift off and keeps the reset synchronizers
# in use, so the reset bypass and the shift enable of the clock gates are not
# timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every output reaches its pin within 60 ps of slew, so that the top sees a
# driver that its budget can rely on, and the timing models, which look an
# output's delay up at the outside load alone, stay close to flat timing.
# Repair left an INVx1 on credit_ready, 16 ps slower flat than modelled.
set_max_transition 60 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they carry twice the margin, on
# their checks as well as their delays.
foreach memory {sram2p_256x64 sram2p_256x32 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$memory]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$memory]
}

source /opt/signoff/sdc.tcl
set link_clock [at_mean_arrival rx_clk]
set core_clock [at_mean_arrival clk]

# LINK INGRESS (rx_clk)
set link_inputs [get_ports {link_valid link_data[*] link_count[*] link_tail link_vc[*]}]
set_input_delay {*}$link_clock -max 576 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs

# SCAN CHAINS 6 AND 7 (rx_clk)
# Chains never change clock. The receive domain holds chains 6 and 7, and the
# scan ports take 30% of the clock period.
set link_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set link_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$link_clock -max 384 $link_scan_inputs
set_input_delay {*}$link_clock -min 0 $link_scan_inputs
set_output_delay {*}$link_clock -max 384 $link_scan_outputs
set_output_delay {*}$link_clock -min 0 $link_scan_outputs

# CREDIT RETURN (clk)
set credit_outputs [get_ports {credit_ready credit_valid credit_vc[*]}]
set_output_delay {*}$core_clock -max 444 $credit_outputs
set_output_delay {*}$core_clock -min 0 $credit_outputs

# SWITCH CREDIT BUS (clk)
set cbus_inputs [get_ports {cbus_valid[*] cbus_port[*] cbus_level[*]}]
set_input_delay {*}$core_clock -max 500 $cbus_inputs
set_input_delay {*}$core_clock -min 0 $cbus_inputs

# ALLOCATOR (clk)
set alloc_inputs [get_ports {alloc_grant_valid alloc_grant_vc[*]}]
set_input_delay {*}$core_clock -max 722 $alloc_inputs
set_input_delay {*}$core_clock -min 0 $alloc_inputs

set alloc_outputs [get_ports {alloc_req_* alloc_end_* alloc_in_reset}]
set_output_delay {*}$core_clock -max 722 $alloc_outputs
set_output_delay {*}$core_clock -min 0 $alloc_outputs

# CROSSBAR (clk)
set xbar_outputs [get_ports {xbar_valid xbar_data[*] xbar_count[*] xbar_tail xbar_vc[*]}]
set_output_delay {*}$core_clock -max 722 $xbar_outputs
set_output_delay {*}$core_clock -min 0 $xbar_outputs

# SCAN CHAINS 0 TO 5 (clk)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# RESETS
# Both resets are asynchronous to either clock and enter a reset synchronizer
# in each domain. Their paths are bounded to one core period instead of being
# timed against a clock, and hold is cut because the synchronizers release
# the reset in step with their own clock.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n}]

# CLOCK CROSSINGS
# Paths between rx_clk and clk are never timed as synchronous, because the
# clocks have no fixed phase. Each crossing is bounded from launch to capture
# with clock latency ignored, and hold is cut because the capturing side never
# depends on the old value.

# The Gray pointer bits are bounded to half a core period so that their skew
# stays well inside one period of either clock, and a synchronizer never sees
# bits of two different updates.
set_max_delay $gray_bound -ignore_clock_latency -from [get_cells {u_ingress.u_fifo.write_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_write_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_ingress.u_fifo.write_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_write_sync.first_stage*}]
set_max_delay $gray_bound -ignore_clock_latency -from [get_cells {u_ingress.u_fifo.read_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_read_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_ingress.u_fifo.read_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_read_sync.first_stage*}]

# A FIFO entry is read only after its write pointer has passed the two-stage
# synchronizer, at least two core cycles after the entry was written, so one
# core period bounds the storage read with room to spare.
set_max_delay $::core_period -ignore_clock_latency -from [get_cells {u_ingress.u_fifo.g_entry*.word*}] -to [get_cells {u_ingress.u_fifo.read_word*}]
set_false_path -hold -from [get_cells {u_ingress.u_fifo.g_entry*.word*}] -to [get_cells {u_ingress.u_fifo.read_word*}]

# The receive side's ready level enters a two-stage synchronizer.
set_max_delay $::core_period -ignore_clock_latency -from [get_cells {u_reset.rx_side_active*}] -to [get_cells {u_reset.u_ready_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_reset.rx_side_active*}] -to [get_cells {u_reset.u_ready_sync.first_stage*}]
