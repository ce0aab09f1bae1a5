// ----------------------------------------------------------------------------
// sic_reg_file.v  Register file, sample side of the crossing
// ----------------------------------------------------------------------------

module sic_reg_file (
    input  wire         clk,
    input  wire         rst_n,

    // Request from the ring node
    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [2:0]   request_target,
    input  wire         request_reserved,
    input  wire [7:0]   request_address,
    input  wire [31:0]  request_wdata,

    // Answer to the ring node
    output reg          answer_toggle,
    output reg          answer_done,
    output reg          answer_error,
    output reg  [31:0]  answer_rdata,

    // Register bus to the chains
    output reg  [3:0]   bus_valid,
    output wire         bus_write,
    output wire [7:0]   bus_addr,
    output wire [31:0]  bus_wdata,
    input  wire [3:0]   bus_ready,
    input  wire [127:0] bus_rdata,
    input  wire [7:0]   bus_status,

    // Chain state
    input  wire [3:0]   chain_ready,
    input  wire [3:0]   chain_enabled,

    // BIST controller
    output reg          bist_start,
    input  wire         bist_running,
    input  wire         bist_done,
    input  wire [7:0]   bist_fail,
    input  wire [15:0]  bist_cycles,

    // Sequencer
    output reg          clear_late,
    output reg          clear_short,
    input  wire         late_seen,
    input  wire         short_seen,
    input  wire [15:0]  symbol_count
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] DECODE = 2'd1;
    localparam [1:0] CHAIN  = 2'd2;

    localparam [7:0] BIST_CTRL   = 8'h00;
    localparam [7:0] BIST_STATUS = 8'h01;
    localparam [7:0] BIST_CYCLES = 8'h02;
    localparam [7:0] SEQ_STATUS  = 8'h03;

    localparam [1:0] BUS_DONE  = 2'b01;
    localparam [1:0] BUS_ERROR = 2'b11;

    // ------------------------------------------------------------------------
    // Request toggle
    // ------------------------------------------------------------------------
    wire request_seen;

    sic_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_seen)
    );

    // For four cycles after reset the synchronized toggle is taken as served
    // and acknowledged without being served, while the answer reads busy. A
    // request pending across the reset completes busy and never acts.
    reg  [2:0] adopt_count;
    wire       adopting = ~adopt_count[2];

    reg  [1:0] state;
    reg        served;
    reg  [3:0] chain_select;
    wire       request_new = (state == IDLE) & ~adopting & (request_seen ^ served);

    // ------------------------------------------------------------------------
    // Access capture
    // ------------------------------------------------------------------------
    reg        access_write;
    reg [2:0]  access_target;
    reg        access_reserved;
    reg [7:0]  access_addr;
    reg [31:0] access_wdata;

    always @(posedge clk) begin
        if (request_new) begin
            access_write    <= request_write;
            access_target   <= request_target;
            access_reserved <= request_reserved;
            access_addr     <= request_address;
            access_wdata    <= request_wdata;
        end
    end

    assign bus_write = access_write;
    assign bus_addr  = access_addr;
    assign bus_wdata = access_wdata;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    wire [1:0] chain_index     = access_target[1:0];
    wire       target_chain    = ~access_target[2];
    wire       target_global   = (access_target == 3'd4);
    wire       global_mapped   = (access_addr[7:2] == 6'd0);
    wire       global_readonly = (access_addr == BIST_STATUS) | (access_addr == BIST_CYCLES);

    wire access_error = access_reserved
                      | (~target_chain & ~target_global)
                      | (target_global & ~global_mapped)
                      | (target_global & access_write & global_readonly);

    // Busy rules
    wire memory_clear = ~bist_running & ~(&chain_ready);
    wire chain_busy   = bist_running | ~chain_ready[chain_index];
    wire start_write  = (access_addr == BIST_CTRL) & access_write & access_wdata[0];
    wire global_busy  = memory_clear | (start_write & (bist_running | (|chain_enabled)));

    wire in_decode     = (state == DECODE);
    wire in_chain      = state[1];
    wire global_done   = ~access_error & target_global & ~global_busy;
    wire chain_issue   = in_decode & ~access_error & target_chain & ~chain_busy;
    wire decode_answer = in_decode & ~chain_issue;
    wire chain_answer  = in_chain & (|(bus_ready & chain_select));
    wire answer_ready  = decode_answer | chain_answer;

    // Global side effects
    wire seq_clear = in_decode & global_done & access_write & (access_addr == SEQ_STATUS);

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_start  <= 1'b0;
            clear_late  <= 1'b0;
            clear_short <= 1'b0;
        end else begin
            bist_start  <= in_decode & global_done & start_write;
            clear_late  <= seq_clear & access_wdata[0];
            clear_short <= seq_clear & access_wdata[1];
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    reg [31:0] global_rdata;

    always @(*) begin
        case (access_addr[1:0])
            2'd1:    global_rdata = {16'h0000, bist_fail, 6'b000000, bist_done, bist_running};
            2'd2:    global_rdata = {16'h0000, bist_cycles};
            2'd3:    global_rdata = {symbol_count, 14'h0000, short_seen, late_seen};
            default: global_rdata = 32'h0000_0000;
        endcase
    end

    // The response is selected by a one-hot copy of the target, so that the
    // decode and the 128-bit select do not load the same flops.
    wire [1:0]  chain_status = ({2{chain_select[0]}} & bus_status[1:0])
                             | ({2{chain_select[1]}} & bus_status[3:2])
                             | ({2{chain_select[2]}} & bus_status[5:4])
                             | ({2{chain_select[3]}} & bus_status[7:6]);
    wire [31:0] chain_rdata  = ({32{chain_select[0]}} & bus_rdata[31:0])
                             | ({32{chain_select[1]}} & bus_rdata[63:32])
                             | ({32{chain_select[2]}} & bus_rdata[95:64])
                             | ({32{chain_select[3]}} & bus_rdata[127:96]);

    wire        next_done  = in_chain ? (chain_status == BUS_DONE) : global_done;
    wire        next_error = in_chain ? (chain_status == BUS_ERROR) : access_error;
    wire [31:0] next_rdata = in_chain ? chain_rdata : global_rdata;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            adopt_count  <= 3'd0;
            state        <= IDLE;
            served       <= 1'b0;
            bus_valid    <= 4'b0000;
            chain_select <= 4'b0000;
        end else begin
            if (adopting) begin
                adopt_count <= adopt_count + 3'd1;
            end

            if (adopting | request_new) begin
                served <= request_seen;
            end

            bus_valid <= chain_issue ? (4'b0001 << chain_index) : 4'b0000;

            if (chain_issue) begin
                chain_select <= 4'b0001 << chain_index;
            end

            case (state)
                IDLE: begin
                    if (request_new) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    state <= chain_issue ? CHAIN : IDLE;
                end
                default: begin
                    if (chain_answer) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------------
    // Status codes are chosen so that the reset, which returns them to busy,
    // flips one bit only. A ring capture racing with a reset then reads
    // either the old code or busy. The read data holds through resets.
    always @(posedge clk) begin
        if (!rst_n) begin
            answer_toggle <= 1'b0;
            answer_done   <= 1'b0;
            answer_error  <= 1'b0;
        end else if (adopting) begin
            answer_toggle <= request_seen;
        end else if (answer_ready) begin
            answer_toggle <= served;
            answer_done   <= next_done;
            answer_error  <= next_error;
        end
    end

    always @(posedge clk) begin
        if (answer_ready) begin
            answer_rdata <= next_rdata;
        end
    end

endmodule
