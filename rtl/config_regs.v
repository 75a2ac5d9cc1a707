// Configuration registers, accessed by configuration requests in cycle 1.
module config_regs #(parameter NUM_VCS = 8) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access_valid,    // register request in cycle 1
    input  wire        access_write,
    input  wire [7:0]  access_addr,
    input  wire [11:0] access_wdata,
    input  wire        error_seen,      // discarded header word in cycle 1
    output reg  [31:0] read_data,       // value before this request
    output wire        unknown_address,
    output wire [11:0] self_coord,
    output wire [11:0] self_coord_next, // with this cycle's write applied
    output wire [3:0]  deroute_bias,
    output wire        adaptive
);

    localparam [3:0] VC_COUNT = NUM_VCS[3:0];
    localparam integer REGION_WORDS = 256 / NUM_VCS;

    localparam [7:0] ADDR_SELF = 8'd0;
    localparam [7:0] ADDR_DEROUTE_BIAS = 8'd1;
    localparam [7:0] ADDR_CONTROL = 8'd2;
    localparam [7:0] ADDR_ERRORS = 8'd3;
    localparam [7:0] ADDR_PORT_INFO = 8'd4;

    // ADDRESS DECODE
    wire write_access = access_valid & access_write;
    wire write_self = write_access & (access_addr == ADDR_SELF);
    wire write_bias = write_access & (access_addr == ADDR_DEROUTE_BIAS);
    wire write_control = write_access & (access_addr == ADDR_CONTROL);
    wire clear_errors = write_access & (access_addr == ADDR_ERRORS);

    assign unknown_address = access_addr > ADDR_PORT_INFO;

    // REGISTERS
    reg [11:0] self_value;
    reg [3:0]  bias_value;
    reg        adaptive_value;
    reg [15:0] error_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            self_value <= 12'd0;
            bias_value <= 4'd4;
            adaptive_value <= 1'b0;
        end else begin
            if (write_self)
                self_value <= access_wdata[11:0];
            if (write_bias)
                bias_value <= access_wdata[3:0];
            if (write_control)
                adaptive_value <= access_wdata[0];
        end
    end

    // The clear and the count act in the same cycle, so a discarded header
    // is counted exactly when it arrived after the clearing request.
    always @(posedge clk) begin
        if (!rst_n)
            error_count <= 16'd0;
        else if (clear_errors)
            error_count <= 16'd0;
        else if (error_seen && error_count != 16'hffff)
            error_count <= error_count + 16'd1;
    end

    // READ MUX
    always @* begin
        case (access_addr)
            ADDR_SELF:         read_data = {20'd0, self_value};
            ADDR_DEROUTE_BIAS: read_data = {28'd0, bias_value};
            ADDR_CONTROL:      read_data = {31'd0, adaptive_value};
            ADDR_ERRORS:       read_data = {16'd0, error_count};
            ADDR_PORT_INFO:    read_data = {18'd0, REGION_WORDS[5:0], 4'd0, VC_COUNT};
            default:           read_data = 32'd0;
        endcase
    end

    assign self_coord = self_value;
    assign self_coord_next = write_self ? access_wdata[11:0] : self_value;
    assign deroute_bias = bias_value;
    assign adaptive = adaptive_value;

endmodule
