// ----------------------------------------------------------------------------
// sic_residual.v  Lane merge, accumulator, residual and cut
// ----------------------------------------------------------------------------

module sic_residual #(
    parameter LANES = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire [LANES*32-1:0]    product_ii,
    input  wire [LANES*32-1:0]    product_qq,
    input  wire [LANES*32-1:0]    product_iq,
    input  wire [LANES*32-1:0]    product_qi,
    input  wire                   product_valid,
    input  wire                   product_first,
    input  wire                   product_last,
    input  wire                   product_symbol,

    input  wire [31:0]            received,
    input  wire [3:0]             cut,

    output reg                    accumulate_done,
    output reg  [31:0]            residual,
    output reg                    residual_valid,
    output reg                    residual_symbol,
    output reg  [15:0]            error
);

    localparam SUM_WIDTH = 35;
    localparam ACC_WIDTH = 38;

    // ------------------------------------------------------------------------
    // Lane merge
    // ------------------------------------------------------------------------

    reg signed [SUM_WIDTH-1:0] lane_sum_i;
    reg signed [SUM_WIDTH-1:0] lane_sum_q;

    integer l;

    always @(*) begin
        lane_sum_i = {SUM_WIDTH{1'b0}};
        lane_sum_q = {SUM_WIDTH{1'b0}};
        for (l = 0; l < LANES; l = l + 1) begin
            lane_sum_i = lane_sum_i + {{3{product_ii[32*l+31]}}, product_ii[32*l +: 32]} - {{3{product_qq[32*l+31]}}, product_qq[32*l +: 32]};
            lane_sum_q = lane_sum_q + {{3{product_iq[32*l+31]}}, product_iq[32*l +: 32]} + {{3{product_qi[32*l+31]}}, product_qi[32*l +: 32]};
        end
    end

    reg signed [SUM_WIDTH-1:0] sum_i;
    reg signed [SUM_WIDTH-1:0] sum_q;
    reg                        sum_valid;
    reg                        sum_first;
    reg                        sum_last;
    reg                        sum_symbol;

    always @(posedge clk) begin
        sum_i <= lane_sum_i;
        sum_q <= lane_sum_q;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid  <= 1'b0;
            sum_first  <= 1'b0;
            sum_last   <= 1'b0;
            sum_symbol <= 1'b0;
        end else begin
            sum_valid  <= product_valid;
            sum_first  <= product_first;
            sum_last   <= product_last;
            sum_symbol <= product_symbol;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    // The accumulator starts from r * 2^15 + 2^14, which folds the rounding
    // of the residual into the sum.
    wire signed [ACC_WIDTH-1:0] start_i = {{(ACC_WIDTH-31){received[31]}}, received[31:16], 1'b1, 14'd0};
    wire signed [ACC_WIDTH-1:0] start_q = {{(ACC_WIDTH-31){received[15]}}, received[15:0], 1'b1, 14'd0};

    reg signed [ACC_WIDTH-1:0] accumulator_i;
    reg signed [ACC_WIDTH-1:0] accumulator_q;
    reg                        accumulate_symbol;

    always @(posedge clk) begin
        if (sum_valid) begin
            accumulator_i <= (sum_first ? start_i : accumulator_i) - {{3{sum_i[SUM_WIDTH-1]}}, sum_i};
            accumulator_q <= (sum_first ? start_q : accumulator_q) - {{3{sum_q[SUM_WIDTH-1]}}, sum_q};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            accumulate_done   <= 1'b0;
            accumulate_symbol <= 1'b0;
        end else begin
            accumulate_done   <= sum_valid & sum_last;
            accumulate_symbol <= sum_symbol;
        end
    end

    // ------------------------------------------------------------------------
    // Residual
    // ------------------------------------------------------------------------

    wire [22:0] scaled_i = accumulator_i[ACC_WIDTH-1:15];
    wire [22:0] scaled_q = accumulator_q[ACC_WIDTH-1:15];
    wire        over_i   = (scaled_i[22:15] != {8{scaled_i[15]}});
    wire        over_q   = (scaled_q[22:15] != {8{scaled_q[15]}});

    always @(posedge clk) begin
        if (accumulate_done) begin
            residual[31:16] <= over_i ? {scaled_i[22], {15{~scaled_i[22]}}} : scaled_i[15:0];
            residual[15:0]  <= over_q ? {scaled_q[22], {15{~scaled_q[22]}}} : scaled_q[15:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            residual_valid  <= 1'b0;
            residual_symbol <= 1'b0;
        end else begin
            residual_valid  <= accumulate_done;
            residual_symbol <= accumulate_symbol;
        end
    end

    // ------------------------------------------------------------------------
    // Cut to 8 bits
    // ------------------------------------------------------------------------

    // Shifting one extra bit left first leaves the rounding bit at bit 0, so
    // the half-up rounding needs only an increment.
    wire signed [16:0] widened_i = {residual[31:16], 1'b0};
    wire signed [16:0] widened_q = {residual[15:0], 1'b0};
    wire signed [16:0] shifted_i = widened_i >>> cut;
    wire signed [16:0] shifted_q = widened_q >>> cut;
    wire        [16:0] rounded_i = {shifted_i[16], shifted_i[16:1]} + {16'd0, shifted_i[0]};
    wire        [16:0] rounded_q = {shifted_q[16], shifted_q[16:1]} + {16'd0, shifted_q[0]};
    wire               high_i    = (rounded_i[16:7] != {10{rounded_i[7]}});
    wire               high_q    = (rounded_q[16:7] != {10{rounded_q[7]}});

    always @(posedge clk) begin
        if (residual_valid) begin
            error[15:8] <= high_i ? {rounded_i[16], {7{~rounded_i[16]}}} : rounded_i[7:0];
            error[7:0]  <= high_q ? {rounded_q[16], {7{~rounded_q[16]}}} : rounded_q[7:0];
        end
    end

endmodule
