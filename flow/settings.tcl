# DESIGN
set design_name iport
set min_routing_layer M2
set max_routing_layer M7

# LIBRARIES
set setup_corner SS
set hold_corner FF
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* *_ASAP7_75t_SL}
set register_dont_use {SDFH*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_R ICG*_ASAP7_75t_R}   ;# flops and clock gates stay LVT

# FLOORPLAN
set core_utilization 0.48
set core_aspect_ratio 1.6
set frozen_core {112.428 179.820}   ;# RTL freeze at 48%
set frozen_area 9708.8              ;# cells and memories synthesized at the freeze, um2
set core_margin 2.16                ;# eight rows between die and core
set receive_strip_density 0.4       ;# before scan flops add a quarter

# MACROS
set data_memory_master sram2p_256x64
set sideband_memory_master sram2p_256x32
set route_table_master fakeram7_256x32
set macro_halo 2.0
set macro_pitch_y 2.16               ;# eight rows, 45 M4 tracks
set memory_gap 1.2                  ;# stacked memories keep to the row grid
set east_band_width 14.0            ;# prefetch, output and allocator registers
set pin_channel 8.0                 ;# from a macro's pin edge to its neighbour
set north_band_depth 8.1            ;# credit bus registers above the route tables

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_reach 25.0                  ;# the kit allows 30 um from a tap

# POWER GRID
set rail_width 0.018
set m4_strap_width 0.312            ;# the widest that keeps 72 nm from the other net's via stacks a row away
set m4_strap_pitch 4.32             ;# 16 rows, per net
set m4_strap_offset 0.54            ;# VSS on the rail two rows up
set m4_strap_spacing 2.43           ;# VDD nine rows above VSS, an odd count so it lands on a VDD rail
set m5_strap_width 0.312
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set upper_strap_width 0.544         ;# M6 and M7
set upper_strap_pitch 5.76          ;# per net, so VSS sits half a pitch from VDD
set upper_strap_offset 2.4
set memory_strap_width 0.216        ;# the memories draw three quarters of the power
set memory_strap_pitch 1.08         ;# M5 over the memories
set v6_cut_pitch {0.08 0.08}
set supply_pin_depth 1.0
set grid_track_share_limit 0.25
set supply_voltage 0.63             ;# slow corner

# PINS
set port_edges {
    link_*    west
    credit_*  west
    rx_clk    west
    rx_rst_n  west
    cbus_*    north
    alloc_*   east
    xbar_*    east
    clk       south
    rst_n     south
    scan_*    south
    test_mode south
}

# SCAN
set scan_chain_count 8
set scan_chains_by_domain {clk 6 rx_clk 2}  ;# scan_out[0] to [5] on clk, [6] and [7] on rx_clk
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable_buffer BUFx6f_ASAP7_75t_L
set scan_enable_fanout 48             ;# flops in chain order; the enable is a constant in every timed mode, so only slew limits a net
set scan_enable_upper_fanout 16       ;# clock gates and buffers, taken in rows: 48 such loads a net broke the 320 ps slew limit
set scan_enable_band 20.0             ;# um, height of the rows in which those loads are taken
set scan_band_height 10.0           ;# serpentine band inside each chain's strip

# PLACEMENT
set placement_density 0.62
set placement_keeps_buffers 0        ;# timing-driven placement buffers no net itself; repair after it buffers only what breaks a limit
set setup_slack_margin 0.0

# PORT BUFFERS
set port_buffer_cell BUFx4_ASAP7_75t_L
set ports_without_buffer {clk rx_clk scan_en test_mode}   ;# clocks, and controls held in both modes

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set memory_clock_pin clk
set memory_clock_advance 1          ;# tree levels above the leaves
set hold_slack_margin 5.0           ;# ps, at the fast corner
set hold_delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}   ;# HB1xp67 is a weaker BUFx2
set memory_hold_buffer BUFx4_ASAP7_75t_R
set link_hold_inputs {link_valid link_data[*] link_count[*] link_tail link_vc[*]}
set link_hold_margin 14.0           ;# ps, at the fast corner in the flow's timing, which read 4 to 6 ps more than sign-off on the link inputs
set link_capture_levels 1          ;# tree levels that the link capture leaves may move up, only while a link input misses the margin; delay cells alone left +2.5 ps flat and -0.3 ps in the parent design
set reset_tree_fanout 100           ;# unbuffered, a reset or scan enable drives thousands

# ROUTING
set min_clock_routing_layer M4
set routing_layer_adjustment 0.25
set m2_layer_adjustment 0.20        ;# M2 carries a sixth of its tracks; release 1.2 lowered it to 0.15, and the spare layout routes at 0.20 again
set m3_layer_adjustment 0.05        ;# the busiest vertical layer; 0.10 in release 1.3, which left one M3 track over in one gcell in each grade of release 1.4
set grid_layer_adjustment 0.10      ;# M6 and M7, whose straps already block a quarter of their tracks; one M6 edge stood over at 0.15

# ECO
set eco_hold_margin 5.0             ;# ps, sign-off takes each corner's own reference register for port paths
set memory_hold_trim_threshold 12.0 ;# ps, the ECO margin and 7 ps for the rejoined net's wire and the typical corner
set memory_hold_trim_setup_guard 50.0 ;# ps

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# SPARE CELLS
# One cluster's cells, and the cells that tie their inputs. The derivation
# is in the plan's section Spare cells.
set spare_prefix spare_
set spare_cluster_cells {
    INVx1_ASAP7_75t_R       2
    BUFx2_ASAP7_75t_R       1
    NAND2xp33_ASAP7_75t_R   1
    NOR2xp33_ASAP7_75t_R    1
    AND2x2_ASAP7_75t_R      1
    OR2x2_ASAP7_75t_R       1
    XNOR2xp5_ASAP7_75t_R    1
    OAI22xp33_ASAP7_75t_R   1
    AOI21xp33_ASAP7_75t_R   1
    OAI21xp33_ASAP7_75t_R   1
    AO22x1_ASAP7_75t_R      1
    SDFHx1_ASAP7_75t_L      1
    DFFASRHQNx1_ASAP7_75t_L 1
    ICGx1_ASAP7_75t_L       1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low_count 1             ;# 36 inputs
set spare_high_pins {SETN RESETN}     ;# held inactive, so a used register leaves reset by its own pin
set spare_cluster_rows 3
set spare_base_clusters 24            ;# spread over all registers of the logic
set spare_fix_clusters 10             ;# added over the units where fixes are likeliest
set spare_fix_units {u_route.* u_buffer.u_request.* u_buffer.u_lookahead.* u_buffer.u_skip.* u_decode.*}
set spare_port_clearance 2.0          ;# um from a register at a port
set spare_channel_depth 4.0           ;# um of a memory's pin channel kept clear
set spare_macro_clearance 3.0         ;# um from a memory, pin channels aside
set spare_candidate_pitch 1.08        ;# um between candidate cluster corners
set spare_distance_limit 35.0         ;# um from any register of the logic to the nearest spare of each type, routed
set spare_fix_distance_limit 28.0     ;# um, the same over the registers of the fix units

# SPEED GRADE
# A faster grade's file changes only the settings that it names; the
# 900 MHz grade has none.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "900mhz"} {
    source [file join [file dirname [file normalize [info script]]] grade_$::env(FLOW_GRADE).tcl]
}
