// Reset synchronizers of both clock domains and their cross-domain copies.
module reset_control (
    input  wire clk,
    input  wire rx_clk,
    input  wire rst_n,
    input  wire rx_rst_n,
    input  wire test_mode,
    output wire core_rst_n,        // clk: core logic
    output wire fifo_read_rst_n,   // clk: either reset, FIFO read side
    output wire rx_reset_seen,     // clk: receive side in reset
    output wire rx_side_ready,     // clk: receive side up after both resets
    output wire rx_side_rst_n      // rx_clk: either reset
);

    wire core_seen_rst_n;
    wire rx_own_rst_n;
    wire rx_seen_rst_n;
    reg  rx_side_active;

    // CORE RESET
    reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_core_seen_sync (
        .clk       (rx_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_seen_rst_n)
    );

    // RECEIVE RESET
    reset_sync u_rx_sync (
        .clk       (rx_clk),
        .rst_in_n  (rx_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rx_own_rst_n)
    );

    reset_sync u_rx_seen_sync (
        .clk       (clk),
        .rst_in_n  (rx_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rx_seen_rst_n)
    );

    // COMBINED RESETS
    assign rx_side_rst_n = rx_own_rst_n & core_seen_rst_n;
    assign fifo_read_rst_n = core_rst_n & rx_seen_rst_n;
    assign rx_reset_seen = ~rx_seen_rst_n;

    // RECEIVE SIDE READY
    // The level is registered in the receive domain so that the synchronizer
    // takes a flip-flop output, never the gate that combines both resets.
    always @(posedge rx_clk)
        rx_side_active <= rx_side_rst_n;

    sync_bit u_ready_sync (
        .clk      (clk),
        .rst_n    (fifo_read_rst_n),
        .data_in  (rx_side_active),
        .data_out (rx_side_ready)
    );

endmodule
