# CORE PERIOD
# In ps, as in func.sdc: the bounds on resets and crossings below follow the
# functional core period, which a grade's constraints read ahead of this
# file may set.
if {![info exists ::core_period]} {
    set ::core_period 1111
}
set gray_bound [expr {int(0.5 * $::core_period)}]

# CLOCKS
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk rx_clk}]

# TEST CONTROLS
# Shift mode selects the scan chains, opens every clock gate and bypasses the
# reset synchronizers, so only the shift paths and the bypass are timed here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# RX_CLK PORTS
# Every port takes 30% of its clock's period each way. The receive domain has
# the link inputs and scan chains 6 and 7.
set link_inputs [get_ports {link_valid link_data[*] link_count[*] link_tail link_vc[*] scan_in[6] scan_in[7]}]
set_input_delay {*}$link_clock -max 3000 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs

set link_outputs [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$link_clock -max 3000 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# CLK PORTS
set core_inputs [get_ports {cbus_valid[*] cbus_port[*] cbus_level[*] alloc_grant_valid alloc_grant_vc[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {credit_* alloc_req_* alloc_end_* alloc_in_reset xbar_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RESETS
# Both resets stay asynchronous to either clock, and with the synchronizers
# bypassed they reach every reset register directly. Their paths are bounded
# to one core period instead of being timed against a clock, and hold is cut
# because the tester holds them still around the shift clock.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n}]

# CLOCK CROSSINGS
# The functional paths between rx_clk and clk keep the bounds of functional
# mode, because the clocks have no fixed phase there and the same wires serve
# both modes. Hold is cut because the capturing side never depends on the old
# value.

# The Gray pointer bits are bounded to half a core period so that their skew
# stays well inside one period of either functional clock.
set_max_delay $gray_bound -ignore_clock_latency -from [get_cells {u_ingress.u_fifo.write_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_write_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_ingress.u_fifo.write_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_write_sync.first_stage*}]
set_max_delay $gray_bound -ignore_clock_latency -from [get_cells {u_ingress.u_fifo.read_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_read_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_ingress.u_fifo.read_gray*}] -to [get_cells {u_ingress.u_fifo.g_sync*.u_read_sync.first_stage*}]

# A FIFO entry is read only after its write pointer has passed the two-stage
# synchronizer, so one core period bounds the storage read.
set_max_delay $::core_period -ignore_clock_latency -from [get_cells {u_ingress.u_fifo.g_entry*.word*}] -to [get_cells {u_ingress.u_fifo.read_word*}]
set_false_path -hold -from [get_cells {u_ingress.u_fifo.g_entry*.word*}] -to [get_cells {u_ingress.u_fifo.read_word*}]

# The receive side's ready level enters a two-stage synchronizer.
set_max_delay $::core_period -ignore_clock_latency -from [get_cells {u_reset.rx_side_active*}] -to [get_cells {u_reset.u_ready_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_reset.rx_side_active*}] -to [get_cells {u_reset.u_ready_sync.first_stage*}]
