// ----------------------------------------------------------------------------
// sic_bist_ctrl.v  Memory BIST controller, checkerboard and March C-
// ----------------------------------------------------------------------------

module sic_bist_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,

    // Command to the chains
    output reg         bist_mode,
    output reg         bist_clear,
    output reg         bist_read,
    output reg         bist_write,
    output reg  [7:0]  bist_addr,
    output reg  [1:0]  bist_pattern,

    // Result
    input  wire [7:0]  fail_flags,
    output reg         running,
    output reg         done,
    output reg  [7:0]  fail,
    output reg  [15:0] cycles
);

    localparam [1:0] ZEROS   = 2'b00;
    localparam [1:0] ONES    = 2'b01;
    localparam [1:0] BYTE_55 = 2'b10;
    localparam [1:0] BYTE_AA = 2'b11;

    localparam [3:0] FIRST_STEP = 4'd1;
    localparam [3:0] LAST_STEP  = 4'd10;

    // The result of the last read reaches the spine's fail registers at most
    // eight cycles after the read leaves the controller (column, partition
    // pin and wrapper registers, macro, fail flag, partition output and
    // column registers). The drain waits twelve.
    localparam [3:0] DRAIN_LAST = 4'd11;

    // ------------------------------------------------------------------------
    // Step table
    // ------------------------------------------------------------------------
    reg [3:0] step;
    reg       step_pair;
    reg       step_read;
    reg       step_down;
    reg [1:0] read_pattern;
    reg [1:0] write_pattern;

    // A pair step reads and then writes each word. Other steps do one
    // operation per word, a read when step_read is set.
    always @(*) begin
        case (step)
            4'd1:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b0, 1'b0, 1'b0, BYTE_55, BYTE_55};
            4'd2:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b0, 1'b1, 1'b0, BYTE_55, BYTE_55};
            4'd3:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b0, 1'b0, 1'b0, BYTE_AA, BYTE_AA};
            4'd4:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b0, 1'b1, 1'b0, BYTE_AA, BYTE_AA};
            4'd5:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b0, 1'b0, 1'b0, ZEROS,   ZEROS};
            4'd6:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b1, 1'b1, 1'b0, ZEROS,   ONES};
            4'd7:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b1, 1'b1, 1'b0, ONES,    ZEROS};
            4'd8:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b1, 1'b1, 1'b1, ZEROS,   ONES};
            4'd9:    {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b1, 1'b1, 1'b1, ONES,    ZEROS};
            // Step 10
            default: {step_pair, step_read, step_down, read_pattern, write_pattern} = {1'b0, 1'b1, 1'b0, ZEROS,   ZEROS};
        endcase
    end

    // ------------------------------------------------------------------------
    // Operation
    // ------------------------------------------------------------------------
    reg       testing;
    reg       draining;
    reg [7:0] word;
    reg       second;
    reg [3:0] drain_count;

    wire       op_read      = step_pair ? ~second : step_read;
    wire       op_write     = step_pair ? second : ~step_read;
    wire [1:0] op_pattern   = op_read ? read_pattern : write_pattern;
    wire       element_last = ~step_pair | second;
    wire       step_last    = element_last & (word == 8'hFF);
    wire       test_last    = step_last & (step == LAST_STEP);
    wire       drain_last   = draining & (drain_count == DRAIN_LAST);

    always @(posedge clk) begin
        if (!rst_n) begin
            testing     <= 1'b0;
            draining    <= 1'b0;
            step        <= FIRST_STEP;
            word        <= 8'h00;
            second      <= 1'b0;
            drain_count <= 4'd0;
        end else if (start) begin
            testing     <= 1'b1;
            step        <= FIRST_STEP;
            word        <= 8'h00;
            second      <= 1'b0;
        end else if (testing) begin
            second <= step_pair & ~second;
            if (element_last) begin
                word <= word + 8'd1;
            end
            if (step_last) begin
                step <= step + 4'd1;
            end
            if (test_last) begin
                testing  <= 1'b0;
                draining <= 1'b1;
            end
        end else if (draining) begin
            drain_count <= drain_count + 4'd1;
            if (drain_last) begin
                draining    <= 1'b0;
                drain_count <= 4'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_mode  <= 1'b0;
            bist_clear <= 1'b0;
            bist_read  <= 1'b0;
            bist_write <= 1'b0;
        end else begin
            bist_clear <= start;
            bist_read  <= testing & op_read;
            bist_write <= testing & op_write;
            if (start) begin
                bist_mode <= 1'b1;
            end else if (drain_last) begin
                bist_mode <= 1'b0;
            end
        end
    end

    // A descending step walks the inverted word count
    always @(posedge clk) begin
        bist_addr    <= word ^ {8{step_down}};
        bist_pattern <= op_pattern;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
            fail    <= 8'h00;
            cycles  <= 16'h0000;
        end else if (start) begin
            running <= 1'b1;
            done    <= 1'b0;
            fail    <= 8'h00;
            cycles  <= 16'h0000;
        end else if (running) begin
            cycles <= cycles + 16'd1;
            if (drain_last) begin
                running <= 1'b0;
                done    <= 1'b1;
                fail    <= fail_flags;
            end
        end
    end

endmodule
