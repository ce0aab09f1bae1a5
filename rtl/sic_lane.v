// ----------------------------------------------------------------------------
// sic_lane.v  Complex multiply lane of the residual sweep
// ----------------------------------------------------------------------------

module sic_lane #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire                           clk,

    input  wire [2*5*LANES*32-1:0]        taps,
    input  wire [2*(5*LANES+1)*32-1:0]    window,
    input  wire                           sweep_active,
    input  wire [3:0]                     sweep_cycle,
    input  wire                           sweep_enabled,

    output reg  signed [31:0]             product_ii,
    output reg  signed [31:0]             product_qq,
    output reg  signed [31:0]             product_iq,
    output reg  signed [31:0]             product_qi
);

    localparam TAPS    = 5 * LANES;
    localparam ENTRIES = TAPS + 1;

    // ------------------------------------------------------------------------
    // Sweep order
    // ------------------------------------------------------------------------

    // Slot LANES*c+LANE of the sweep takes polarization slot%2 and tap
    // TAPS-1-slot/2, so each lane sweeps its oldest tap first.
    wire [31:0] slot_tap    [0:9];
    wire [31:0] slot_sample [0:9];

    genvar c;
    generate
        for (c = 0; c < 10; c = c + 1) begin : g_slot
            localparam SLOT  = LANES * c + LANE;
            localparam POL   = SLOT % 2;
            localparam DELAY = TAPS - 1 - SLOT / 2;
            assign slot_tap[c]    = taps[32*(TAPS*POL+DELAY) +: 32];
            assign slot_sample[c] = window[32*(ENTRIES*POL+DELAY) +: 32];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    // The operands are held twice, once for the real products ii and qq and
    // once for the cross products iq and qi, to halve the fan-out of each
    // register into the byte multipliers. The attribute stops synthesis
    // from merging the copies.
    reg [31:0] weight;
    reg [31:0] sample;
    reg [31:0] cross_weight;
    reg [31:0] cross_sample;

    (* keep *)
    always @(posedge clk) begin
        if (sweep_active) begin
            weight <= sweep_enabled ? slot_tap[sweep_cycle] : 32'd0;
            sample <= slot_sample[sweep_cycle];
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (sweep_active) begin
            cross_weight <= sweep_enabled ? slot_tap[sweep_cycle] : 32'd0;
            cross_sample <= slot_sample[sweep_cycle];
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    wire signed [7:0]  weight_i_high       = weight[31:24];
    wire signed [8:0]  weight_i_low        = {1'b0, weight[23:16]};
    wire signed [7:0]  weight_q_high       = weight[15:8];
    wire signed [8:0]  weight_q_low        = {1'b0, weight[7:0]};
    wire signed [7:0]  sample_i_high       = sample[31:24];
    wire signed [8:0]  sample_i_low        = {1'b0, sample[23:16]};
    wire signed [7:0]  sample_q_high       = sample[15:8];
    wire signed [8:0]  sample_q_low        = {1'b0, sample[7:0]};
    wire signed [7:0]  cross_weight_i_high = cross_weight[31:24];
    wire signed [8:0]  cross_weight_i_low  = {1'b0, cross_weight[23:16]};
    wire signed [7:0]  cross_weight_q_high = cross_weight[15:8];
    wire signed [8:0]  cross_weight_q_low  = {1'b0, cross_weight[7:0]};
    wire signed [7:0]  cross_sample_i_high = cross_sample[31:24];
    wire signed [8:0]  cross_sample_i_low  = {1'b0, cross_sample[23:16]};
    wire signed [7:0]  cross_sample_q_high = cross_sample[15:8];
    wire signed [8:0]  cross_sample_q_low  = {1'b0, cross_sample[7:0]};

    // Each 16x16 product is split into four byte products
    reg signed [15:0] ii_high_high;
    reg signed [16:0] ii_high_low;
    reg signed [16:0] ii_low_high;
    reg        [15:0] ii_low_low;
    reg signed [15:0] qq_high_high;
    reg signed [16:0] qq_high_low;
    reg signed [16:0] qq_low_high;
    reg        [15:0] qq_low_low;
    reg signed [15:0] iq_high_high;
    reg signed [16:0] iq_high_low;
    reg signed [16:0] iq_low_high;
    reg        [15:0] iq_low_low;
    reg signed [15:0] qi_high_high;
    reg signed [16:0] qi_high_low;
    reg signed [16:0] qi_low_high;
    reg        [15:0] qi_low_low;

    always @(posedge clk) begin
        ii_high_high <= weight_i_high * sample_i_high;
        ii_high_low  <= weight_i_high * sample_i_low;
        ii_low_high  <= weight_i_low  * sample_i_high;
        ii_low_low   <= weight[23:16] * sample[23:16];
        qq_high_high <= weight_q_high * sample_q_high;
        qq_high_low  <= weight_q_high * sample_q_low;
        qq_low_high  <= weight_q_low  * sample_q_high;
        qq_low_low   <= weight[7:0]   * sample[7:0];
        iq_high_high <= cross_weight_i_high * cross_sample_q_high;
        iq_high_low  <= cross_weight_i_high * cross_sample_q_low;
        iq_low_high  <= cross_weight_i_low  * cross_sample_q_high;
        iq_low_low   <= cross_weight[23:16] * cross_sample[7:0];
        qi_high_high <= cross_weight_q_high * cross_sample_i_high;
        qi_high_low  <= cross_weight_q_high * cross_sample_i_low;
        qi_low_high  <= cross_weight_q_low  * cross_sample_i_high;
        qi_low_low   <= cross_weight[7:0]   * cross_sample[23:16];
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // The high-high and low-low byte products do not overlap, so they are
    // joined without an adder, and the cross products enter shifted by 8.
    always @(posedge clk) begin
        product_ii <= $signed({ii_high_high, ii_low_low})
                    + $signed({{7{ii_high_low[16]}}, ii_high_low, 8'd0})
                    + $signed({{7{ii_low_high[16]}}, ii_low_high, 8'd0});
        product_qq <= $signed({qq_high_high, qq_low_low})
                    + $signed({{7{qq_high_low[16]}}, qq_high_low, 8'd0})
                    + $signed({{7{qq_low_high[16]}}, qq_low_high, 8'd0});
        product_iq <= $signed({iq_high_high, iq_low_low})
                    + $signed({{7{iq_high_low[16]}}, iq_high_low, 8'd0})
                    + $signed({{7{iq_low_high[16]}}, iq_low_high, 8'd0});
        product_qi <= $signed({qi_high_high, qi_low_low})
                    + $signed({{7{qi_high_low[16]}}, qi_high_low, 8'd0})
                    + $signed({{7{qi_low_high[16]}}, qi_low_high, 8'd0});
    end

endmodule
