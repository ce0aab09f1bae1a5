// ----------------------------------------------------------------------------
// sic_sweep_ctrl.v  Sweep and update sequencing
// ----------------------------------------------------------------------------

module sic_sweep_ctrl (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       sample_accept,
    input  wire       sample_symbol,
    input  wire       ctrl_enable,
    input  wire       ctrl_adapt,
    input  wire       residual_done,

    output reg        sample_shift,
    output reg        sweep_active,
    output reg  [3:0] sweep_cycle,
    output reg        sweep_enabled,
    output reg        product_valid,
    output reg        product_first,
    output reg        product_last,
    output reg        product_symbol,

    output reg        update_active,
    output reg  [3:0] update_cycle,
    output reg  [3:0] update_read_index,
    output reg  [3:0] update_index,
    output wire       update_write,
    output reg        update_busy
);

    // ------------------------------------------------------------------------
    // Sample boundary
    // ------------------------------------------------------------------------

    reg sample_marker;
    reg sweep_adapt;
    reg sweep_symbol;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_shift  <= 1'b0;
            sample_marker <= 1'b0;
        end else begin
            sample_shift  <= sample_accept;
            sample_marker <= sample_accept & sample_symbol;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply-accumulate sweep
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active  <= 1'b0;
            sweep_cycle   <= 4'd0;
            sweep_enabled <= 1'b0;
            sweep_adapt   <= 1'b0;
            sweep_symbol  <= 1'b0;
        end else if (sample_shift) begin
            sweep_active  <= 1'b1;
            sweep_cycle   <= 4'd0;
            sweep_enabled <= ctrl_enable;
            sweep_adapt   <= ctrl_enable & ctrl_adapt;
            sweep_symbol  <= sample_marker;
        end else if (sweep_active) begin
            sweep_active  <= (sweep_cycle != 4'd9);
            sweep_cycle   <= sweep_cycle + 4'd1;
        end
    end

    // Flags follow the products through the operand and two multiplier stages
    reg operand_valid;
    reg operand_first;
    reg operand_last;
    reg operand_symbol;
    reg partial_valid;
    reg partial_first;
    reg partial_last;
    reg partial_symbol;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid  <= 1'b0;
            operand_first  <= 1'b0;
            operand_last   <= 1'b0;
            operand_symbol <= 1'b0;
            partial_valid  <= 1'b0;
            partial_first  <= 1'b0;
            partial_last   <= 1'b0;
            partial_symbol <= 1'b0;
            product_valid  <= 1'b0;
            product_first  <= 1'b0;
            product_last   <= 1'b0;
            product_symbol <= 1'b0;
        end else begin
            operand_valid  <= sweep_active;
            operand_first  <= sweep_active & (sweep_cycle == 4'd0);
            operand_last   <= sweep_active & (sweep_cycle == 4'd9);
            operand_symbol <= sweep_symbol;
            partial_valid  <= operand_valid;
            partial_first  <= operand_first;
            partial_last   <= operand_last;
            partial_symbol <= operand_symbol;
            product_valid  <= partial_valid;
            product_first  <= partial_first;
            product_last   <= partial_last;
            product_symbol <= partial_symbol;
        end
    end

    // ------------------------------------------------------------------------
    // Update qualification
    // ------------------------------------------------------------------------

    // Sample n+1 is in the input register at cycle 8 of sweep n exactly when
    // it follows at ten cycles.
    reg update_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_pending <= 1'b0;
        end else if (sweep_active && (sweep_cycle == 4'd8)) begin
            update_pending <= sweep_adapt & sample_accept & ~sample_symbol;
        end
    end

    // ------------------------------------------------------------------------
    // Update sweep
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            update_active <= 1'b0;
            update_cycle  <= 4'd0;
        end else if (residual_done) begin
            update_active <= update_pending;
            update_cycle  <= 4'd0;
        end else if (update_active) begin
            update_active <= (update_cycle != 4'd9);
            update_cycle  <= update_cycle + 4'd1;
        end
    end

    reg       update_operand_valid;
    reg       update_operand_first;
    reg [3:0] update_operand_index;
    reg       update_partial_valid;
    reg       update_partial_first;
    reg [3:0] update_partial_index;
    reg       update_gradient_valid;
    reg       update_gradient_first;
    reg       update_valid;
    reg       update_first;
    reg       update_apply;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_operand_valid  <= 1'b0;
            update_operand_first  <= 1'b0;
            update_partial_valid  <= 1'b0;
            update_partial_first  <= 1'b0;
            update_gradient_valid <= 1'b0;
            update_gradient_first <= 1'b0;
            update_valid          <= 1'b0;
            update_first          <= 1'b0;
        end else begin
            update_operand_valid  <= update_active;
            update_operand_first  <= update_active & (update_cycle == 4'd0);
            update_partial_valid  <= update_operand_valid;
            update_partial_first  <= update_operand_first;
            update_gradient_valid <= update_partial_valid;
            update_gradient_first <= update_partial_first;
            update_valid          <= update_gradient_valid;
            update_first          <= update_gradient_first;
        end
    end

    always @(posedge clk) begin
        update_operand_index <= update_cycle;
        update_partial_index <= update_operand_index;
        update_read_index    <= update_partial_index;
        update_index         <= update_read_index;
    end

    // The first tap write of update n falls one cycle after sample n+2 was
    // in the input register, so its registered marker decides the whole
    // update.
    wire update_start;

    assign update_start = ctrl_enable & sample_shift & ~sample_marker;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_apply <= 1'b0;
        end else if (update_valid && update_first) begin
            update_apply <= update_start;
        end
    end

    assign update_write = update_valid & (update_first ? update_start : update_apply);

    // Busy is registered from the next state of every update stage, so that
    // it equals their OR in each cycle without lying on the tap write path.
    wire update_active_next = residual_done ? update_pending : (update_active & (update_cycle != 4'd9));

    always @(posedge clk) begin
        if (!rst_n) begin
            update_busy <= 1'b0;
        end else begin
            update_busy <= update_active_next | update_active | update_operand_valid | update_partial_valid | update_gradient_valid;
        end
    end

endmodule
