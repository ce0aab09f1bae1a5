// ----------------------------------------------------------------------------
// sic_update.v  LMS tap update lane
// ----------------------------------------------------------------------------

module sic_update #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire                           clk,

    input  wire [2*5*LANES*32-1:0]        taps,
    input  wire [2*(5*LANES+1)*32-1:0]    window,
    input  wire [15:0]                    error,
    input  wire [4:0]                     step,
    input  wire                           update_active,
    input  wire [3:0]                     update_cycle,
    input  wire [3:0]                     read_index,

    output wire [31:0]                    new_tap
);

    localparam TAPS    = 5 * LANES;
    localparam ENTRIES = TAPS + 1;

    // ------------------------------------------------------------------------
    // Sweep order
    // ------------------------------------------------------------------------

    // The update of the tap swept at cycle c loads its regressor at 15+c,
    // after one window shift for c below 5 and after two from then on.
    wire [31:0] slot_tap    [0:9];
    wire [31:0] slot_sample [0:9];

    genvar c;
    generate
        for (c = 0; c < 10; c = c + 1) begin : g_slot
            localparam SLOT  = LANES * c + LANE;
            localparam POL   = SLOT % 2;
            localparam DELAY = TAPS - 1 - SLOT / 2;
            localparam SHIFT = (c < 5) ? 1 : 2;
            assign slot_tap[c]    = taps[32*(TAPS*POL+DELAY) +: 32];
            assign slot_sample[c] = window[32*(ENTRIES*POL+DELAY+SHIFT) +: 32];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Operand
    // ------------------------------------------------------------------------

    reg [31:0] sample;

    always @(posedge clk) begin
        if (update_active) begin
            sample <= slot_sample[update_cycle];
        end
    end

    // ------------------------------------------------------------------------
    // Partial products of e8 * conj(x)
    // ------------------------------------------------------------------------

    wire signed [7:0] error_i       = error[15:8];
    wire signed [7:0] error_q       = error[7:0];
    wire signed [7:0] sample_i_high = sample[31:24];
    wire signed [8:0] sample_i_low  = {1'b0, sample[23:16]};
    wire signed [7:0] sample_q_high = sample[15:8];
    wire signed [8:0] sample_q_low  = {1'b0, sample[7:0]};

    reg signed [15:0] ei_xi_high;
    reg signed [16:0] ei_xi_low;
    reg signed [15:0] eq_xq_high;
    reg signed [16:0] eq_xq_low;
    reg signed [15:0] eq_xi_high;
    reg signed [16:0] eq_xi_low;
    reg signed [15:0] ei_xq_high;
    reg signed [16:0] ei_xq_low;

    always @(posedge clk) begin
        ei_xi_high <= error_i * sample_i_high;
        ei_xi_low  <= error_i * sample_i_low;
        eq_xq_high <= error_q * sample_q_high;
        eq_xq_low  <= error_q * sample_q_low;
        eq_xi_high <= error_q * sample_i_high;
        eq_xi_low  <= error_q * sample_i_low;
        ei_xq_high <= error_i * sample_q_high;
        ei_xq_low  <= error_i * sample_q_low;
    end

    // ------------------------------------------------------------------------
    // Gradient and step shift
    // ------------------------------------------------------------------------

    reg signed [24:0] gradient_i;
    reg signed [24:0] gradient_q;

    always @(posedge clk) begin
        gradient_i <= $signed({ei_xi_high[15], ei_xi_high, 8'd0})
                    + $signed({eq_xq_high[15], eq_xq_high, 8'd0})
                    + $signed({{8{ei_xi_low[16]}}, ei_xi_low})
                    + $signed({{8{eq_xq_low[16]}}, eq_xq_low});
        gradient_q <= $signed({eq_xi_high[15], eq_xi_high, 8'd0})
                    - $signed({ei_xq_high[15], ei_xq_high, 8'd0})
                    + $signed({{8{eq_xi_low[16]}}, eq_xi_low})
                    - $signed({{8{ei_xq_low[16]}}, ei_xq_low});
    end

    // One extra bit below the gradient carries the rounding bit G[step-1]
    // through the shift, and is zero when step is 0.
    wire signed [25:0] widened_i = {gradient_i, 1'b0};
    wire signed [25:0] widened_q = {gradient_q, 1'b0};
    wire signed [25:0] shifted_i = widened_i >>> step;
    wire signed [25:0] shifted_q = widened_q >>> step;

    // The update is clamped to 17 bits here, which leaves the saturated tap
    // unchanged because a 16-bit tap saturates with any larger update. The
    // rounding bit is added later as the carry into the tap sum, so that
    // this stage has no carry chain.
    wire        clamp_i = (shifted_i[25:17] != {9{shifted_i[25]}});
    wire        clamp_q = (shifted_q[25:17] != {9{shifted_q[25]}});

    reg  [16:0] update_i;
    reg  [16:0] update_q;
    reg         round_i;
    reg         round_q;
    reg  [31:0] current;

    // The tap is read one cycle ahead of its write. Nothing else writes it
    // in that cycle while an update applies.
    always @(posedge clk) begin
        update_i <= clamp_i ? {shifted_i[25], {16{~shifted_i[25]}}} : shifted_i[17:1];
        update_q <= clamp_q ? {shifted_q[25], {16{~shifted_q[25]}}} : shifted_q[17:1];
        round_i  <= shifted_i[0];
        round_q  <= shifted_q[0];
        current  <= slot_tap[read_index];
    end

    // ------------------------------------------------------------------------
    // Tap sum and saturation
    // ------------------------------------------------------------------------

    // Carry-select sum: the upper half is formed for both carries out of the
    // lower half and saturated ahead, so the lower carry only picks a result.
    wire [17:0] tap_i       = {{2{current[31]}}, current[31:16]};
    wire [17:0] tap_q       = {{2{current[15]}}, current[15:0]};
    wire [17:0] increment_i = {update_i[16], update_i};
    wire [17:0] increment_q = {update_q[16], update_q};

    wire [9:0]  low_i       = {1'b0, tap_i[8:0]} + {1'b0, increment_i[8:0]} + {9'd0, round_i};
    wire [9:0]  low_q       = {1'b0, tap_q[8:0]} + {1'b0, increment_q[8:0]} + {9'd0, round_q};
    wire [8:0]  high_zero_i = tap_i[17:9] + increment_i[17:9];
    wire [8:0]  high_zero_q = tap_q[17:9] + increment_q[17:9];
    wire [8:0]  high_one_i  = tap_i[17:9] + increment_i[17:9] + 9'd1;
    wire [8:0]  high_one_q  = tap_q[17:9] + increment_q[17:9] + 9'd1;

    wire        over_zero_i = (high_zero_i[8:6] != {3{high_zero_i[8]}});
    wire        over_zero_q = (high_zero_q[8:6] != {3{high_zero_q[8]}});
    wire        over_one_i  = (high_one_i[8:6] != {3{high_one_i[8]}});
    wire        over_one_q  = (high_one_q[8:6] != {3{high_one_q[8]}});

    wire [15:0] tap_zero_i  = over_zero_i ? {high_zero_i[8], {15{~high_zero_i[8]}}} : {high_zero_i[6:0], low_i[8:0]};
    wire [15:0] tap_zero_q  = over_zero_q ? {high_zero_q[8], {15{~high_zero_q[8]}}} : {high_zero_q[6:0], low_q[8:0]};
    wire [15:0] tap_one_i   = over_one_i ? {high_one_i[8], {15{~high_one_i[8]}}} : {high_one_i[6:0], low_i[8:0]};
    wire [15:0] tap_one_q   = over_one_q ? {high_one_q[8], {15{~high_one_q[8]}}} : {high_one_q[6:0], low_q[8:0]};

    assign new_tap[31:16] = low_i[9] ? tap_one_i : tap_zero_i;
    assign new_tap[15:0]  = low_q[9] ? tap_one_q : tap_zero_q;

endmodule
