// ----------------------------------------------------------------------------
// sic_sequencer.v  Symbol and beam-state rule monitor
// ----------------------------------------------------------------------------

module sic_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        strobe,
    input  wire        symbol,
    input  wire [3:0]  beam,
    input  wire        clear_late,
    input  wire        clear_short,
    output reg         late_seen,
    output reg         short_seen,
    output reg  [15:0] symbol_count
);

    // ------------------------------------------------------------------------
    // Beam history of the last four strobes
    // ------------------------------------------------------------------------
    reg [15:0] beam_history;
    reg [2:0]  history_count;

    wire history_full  = history_count[2];
    wire history_equal = (beam_history[3:0] == beam_history[7:4])
                       & (beam_history[7:4] == beam_history[11:8])
                       & (beam_history[11:8] == beam_history[15:12]);

    always @(posedge clk) begin
        if (!rst_n) begin
            history_count <= 3'd0;
        end else if (strobe & ~history_full) begin
            history_count <= history_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (strobe) begin
            beam_history <= {beam_history[11:0], beam};
        end
    end

    // ------------------------------------------------------------------------
    // Strobes since the last symbol start
    // ------------------------------------------------------------------------
    // The count starts saturated, so the first symbol after reset is never
    // short.
    reg [3:0] symbol_gap;

    always @(posedge clk) begin
        if (!rst_n) begin
            symbol_gap <= 4'd8;
        end else if (strobe & symbol) begin
            symbol_gap <= 4'd1;
        end else if (strobe & ~symbol_gap[3]) begin
            symbol_gap <= symbol_gap + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Flags and count
    // ------------------------------------------------------------------------
    // A symbol start with fewer than four strobes before it since reset has
    // no proper announcement and counts as late. A new event wins over a
    // clear in the same cycle.
    wire symbol_start = strobe & symbol;
    wire late_now     = symbol_start & ~(history_full & history_equal);
    wire short_now    = symbol_start & ~symbol_gap[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            late_seen    <= 1'b0;
            short_seen   <= 1'b0;
            symbol_count <= 16'h0000;
        end else begin
            if (late_now) begin
                late_seen <= 1'b1;
            end else if (clear_late) begin
                late_seen <= 1'b0;
            end

            if (short_now) begin
                short_seen <= 1'b1;
            end else if (clear_short) begin
                short_seen <= 1'b0;
            end

            if (symbol_start) begin
                symbol_count <= symbol_count + 16'd1;
            end
        end
    end

endmodule
