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
    output wire [LANES*16-1:0]    error
);

    localparam SUM_WIDTH = 35;
    localparam ACC_WIDTH = 38;

    // ------------------------------------------------------------------------
    // Lane merge
    // ------------------------------------------------------------------------

    wire [SUM_WIDTH-1:0] wide_ii [0:LANES-1];
    wire [SUM_WIDTH-1:0] wide_qq [0:LANES-1];
    wire [SUM_WIDTH-1:0] wide_iq [0:LANES-1];
    wire [SUM_WIDTH-1:0] wide_qi [0:LANES-1];

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_wide
            assign wide_ii[l] = {{3{product_ii[32*l+31]}}, product_ii[32*l +: 32]};
            assign wide_qq[l] = {{3{product_qq[32*l+31]}}, product_qq[32*l +: 32]};
            assign wide_iq[l] = {{3{product_iq[32*l+31]}}, product_iq[32*l +: 32]};
            assign wide_qi[l] = {{3{product_qi[32*l+31]}}, product_qi[32*l +: 32]};
        end
    endgenerate

    // The products are reduced in carry-save form, so that only the last
    // pair passes a carry adder. A subtracted product enters inverted, and
    // the ones that complete its negation fill the free low bits of the
    // carry words.
    reg [SUM_WIDTH-1:0] save_i;
    reg [SUM_WIDTH-1:0] save_q;
    reg [SUM_WIDTH-1:0] carry_i;
    reg [SUM_WIDTH-1:0] carry_q;
    reg [SUM_WIDTH-1:0] term_i;
    reg [SUM_WIDTH-1:0] term_q;
    reg [SUM_WIDTH-1:0] next_i;
    reg [SUM_WIDTH-1:0] next_q;
    reg [SUM_WIDTH-2:0] majority_i;
    reg [SUM_WIDTH-2:0] majority_q;
    reg [SUM_WIDTH-1:0] lane_sum_i;
    reg [SUM_WIDTH-1:0] lane_sum_q;

    integer t;

    always @(*) begin
        save_i  = wide_ii[0];
        carry_i = ~wide_qq[0];
        save_q  = wide_iq[0];
        carry_q = wide_qi[0];
        for (t = 2; t < 2 * LANES; t = t + 1) begin
            term_i     = (t % 2 == 0) ? wide_ii[t/2] : ~wide_qq[t/2];
            term_q     = (t % 2 == 0) ? wide_iq[t/2] : wide_qi[t/2];
            next_i     = save_i ^ carry_i ^ term_i;
            next_q     = save_q ^ carry_q ^ term_q;
            majority_i = (save_i[SUM_WIDTH-2:0] & carry_i[SUM_WIDTH-2:0])
                       | (save_i[SUM_WIDTH-2:0] & term_i[SUM_WIDTH-2:0])
                       | (carry_i[SUM_WIDTH-2:0] & term_i[SUM_WIDTH-2:0]);
            majority_q = (save_q[SUM_WIDTH-2:0] & carry_q[SUM_WIDTH-2:0])
                       | (save_q[SUM_WIDTH-2:0] & term_q[SUM_WIDTH-2:0])
                       | (carry_q[SUM_WIDTH-2:0] & term_q[SUM_WIDTH-2:0]);
            carry_i    = {majority_i, (t - 2 < LANES)};
            carry_q    = {majority_q, 1'b0};
            save_i     = next_i;
            save_q     = next_q;
        end
        lane_sum_i = save_i + carry_i;
        lane_sum_q = save_q + carry_q;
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

    // Both sums are formed and the first product only selects between
    // them, which keeps the widely loaded select off the carry chain.
    wire [ACC_WIDTH-1:0] wide_sum_i  = {{3{sum_i[SUM_WIDTH-1]}}, sum_i};
    wire [ACC_WIDTH-1:0] wide_sum_q  = {{3{sum_q[SUM_WIDTH-1]}}, sum_q};
    wire [ACC_WIDTH-1:0] restart_i   = start_i - wide_sum_i;
    wire [ACC_WIDTH-1:0] restart_q   = start_q - wide_sum_q;
    wire [ACC_WIDTH-1:0] continued_i = accumulator_i - wide_sum_i;
    wire [ACC_WIDTH-1:0] continued_q = accumulator_q - wide_sum_q;

    always @(posedge clk) begin
        if (sum_valid) begin
            accumulator_i <= sum_first ? restart_i : continued_i;
            accumulator_q <= sum_first ? restart_q : continued_q;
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

    // CUT changes only while the chain is disabled, so a local copy a cycle
    // late is seen by no update and keeps the register file's fan-out off
    // the cut path. One copy each for I and Q halves the load again.
    (* keep *) reg [3:0] cut_i;
    (* keep *) reg [3:0] cut_q;

    always @(posedge clk) begin
        cut_i <= cut;
        cut_q <= cut;
    end

    // Shifting one extra bit left first leaves the rounding bit at bit 0.
    wire signed [16:0] widened_i  = {residual[31:16], 1'b0};
    wire signed [16:0] widened_q  = {residual[15:0], 1'b0};
    wire signed [16:0] shifted_i  = widened_i >>> cut_i;
    wire signed [16:0] shifted_q  = widened_q >>> cut_q;
    wire        [16:0] truncated_i = {shifted_i[16], shifted_i[16:1]};
    wire        [16:0] truncated_q = {shifted_q[16], shifted_q[16:1]};

    // Saturation is decided on the truncated value, so the half-up rounding
    // is an 8-bit increment. Only 127 rounded up leaves the 8-bit range.
    wire high_i = (truncated_i[16:7] != {10{truncated_i[7]}}) | ((truncated_i[7:0] == 8'h7f) & shifted_i[0]);
    wire high_q = (truncated_q[16:7] != {10{truncated_q[7]}}) | ((truncated_q[7:0] == 8'h7f) & shifted_q[0]);
    wire [7:0] rounded_i = truncated_i[7:0] + {7'd0, shifted_i[0]};
    wire [7:0] rounded_q = truncated_q[7:0] + {7'd0, shifted_q[0]};

    wire [15:0] cut_error;

    assign cut_error[15:8] = high_i ? {truncated_i[16], {7{~truncated_i[16]}}} : rounded_i;
    assign cut_error[7:0]  = high_q ? {truncated_q[16], {7{~truncated_q[16]}}} : rounded_q;

    // Each update lane gets its own copy of e8, so that no register drives
    // the byte multipliers of more than one lane. The attribute stops
    // synthesis from merging the copies.
    genvar copy;
    generate
        for (copy = 0; copy < LANES; copy = copy + 1) begin : g_error
            reg [15:0] value;
            (* keep *)
            always @(posedge clk) begin
                if (residual_valid) begin
                    value <= cut_error;
                end
            end
            assign error[16*copy +: 16] = value;
        end
    endgenerate

endmodule
