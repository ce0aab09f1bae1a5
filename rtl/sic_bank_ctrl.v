// ----------------------------------------------------------------------------
// sic_bank_ctrl.v  Memory clear, tap bank fetch and write-back
// ----------------------------------------------------------------------------

module sic_bank_ctrl #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bist_mode,
    output reg         ready,
    output reg         clear,
    output reg  [7:0]  clear_addr,

    input  wire        sample_accept,
    input  wire        sample_symbol,
    input  wire [3:0]  sample_beam,
    input  wire        ctrl_enable,

    output reg         swap,
    output reg         swap_copy,
    output reg         bank_valid,
    output reg  [3:0]  bank,
    output reg         late_set,

    output reg         fetch_write,
    output reg  [3:0]  fetch_word,
    output wire [3:0]  store_word,
    input  wire [63:0] store_data,

    input  wire        command_request,
    input  wire        command_write,
    input  wire [7:0]  command_addr,
    input  wire [63:0] command_data,
    output reg         command_done,

    output wire        memory_ce,
    output wire        memory_we,
    output wire [7:0]  memory_addr,
    output wire [63:0] memory_wdata
);

    localparam LAST_WORD = 5 * LANES - 1;

    // ------------------------------------------------------------------------
    // Memory clear and ready
    // ------------------------------------------------------------------------

    // The wrappers register bist_mode once more, so the memories come back
    // one cycle after the pin falls and the clear waits for that cycle.
    reg bist_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_late <= 1'b0;
        end else begin
            bist_late <= bist_mode;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || bist_mode || bist_late) begin
            clear      <= 1'b1;
            clear_addr <= 8'd0;
            ready      <= 1'b0;
        end else if (clear) begin
            clear      <= (clear_addr != 8'd255);
            clear_addr <= clear_addr + 8'd1;
            ready      <= (clear_addr == 8'd255);
        end
    end

    // ------------------------------------------------------------------------
    // Announcement history
    // ------------------------------------------------------------------------

    // A strobe counts toward a proper announcement when it did not start a
    // symbol and came while the chain has been enabled without a break.
    // Older strobes are forgotten at a disable, because no fetch can have
    // been made for them.
    reg [3:0] beam_1;
    reg [3:0] beam_2;
    reg [3:0] beam_3;
    reg       counts_1;
    reg       counts_2;
    reg       counts_3;

    always @(posedge clk) begin
        if (clear || !ctrl_enable) begin
            counts_1 <= 1'b0;
            counts_2 <= 1'b0;
            counts_3 <= 1'b0;
        end else if (sample_accept) begin
            counts_1 <= ~sample_symbol;
            counts_2 <= counts_1;
            counts_3 <= counts_2;
        end
    end

    always @(posedge clk) begin
        if (sample_accept) begin
            beam_1 <= sample_beam;
            beam_2 <= beam_1;
            beam_3 <= beam_2;
        end
    end

    wire symbol_start = sample_accept & sample_symbol & ctrl_enable;
    wire proper       = counts_1 & counts_2 & counts_3 & (beam_2 == beam_1) & (beam_3 == beam_1);

    reg [3:0] swap_bank;

    always @(posedge clk) begin
        if (clear) begin
            swap     <= 1'b0;
            late_set <= 1'b0;
        end else begin
            swap     <= symbol_start & proper;
            late_set <= symbol_start & ~proper;
        end
    end

    always @(posedge clk) begin
        if (symbol_start) begin
            swap_bank <= beam_1;
            swap_copy <= bank_valid & (beam_1 == bank);
        end
    end

    // ------------------------------------------------------------------------
    // Wanted bank
    // ------------------------------------------------------------------------

    reg [3:0] want_bank;
    reg       want_valid;

    always @(posedge clk) begin
        if (clear || !ctrl_enable) begin
            want_valid <= 1'b0;
        end else if (sample_accept) begin
            want_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (sample_accept) begin
            want_bank <= sample_beam;
        end
    end

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    localparam IDLE  = 2'd0;
    localparam FETCH = 2'd1;
    localparam STORE = 2'd2;

    reg [1:0] state;
    reg [3:0] word;
    reg [3:0] fetch_bank;
    reg [3:0] store_bank;
    reg [3:0] staged_bank;
    reg       staged_valid;
    reg       fetch_last;

    wire fetching      = (state == FETCH);
    wire storing       = (state == STORE);
    wire read_issue    = fetching & ctrl_enable & (want_bank == fetch_bank);
    wire last_word     = (word == LAST_WORD[3:0]);
    wire idle          = (state == IDLE) & ~swap;
    wire command_issue = command_request & idle & ~command_done & ~clear;
    wire need_fetch    = ctrl_enable & want_valid & ~fetch_write
                       & ~(bank_valid & (want_bank == bank))
                       & ~(staged_valid & (want_bank == staged_bank));

    always @(posedge clk) begin
        if (clear) begin
            state <= IDLE;
        end else if (swap) begin
            state <= bank_valid ? STORE : IDLE;
        end else if (fetching) begin
            state <= (read_issue && !last_word) ? FETCH : IDLE;
        end else if (storing) begin
            state <= last_word ? IDLE : STORE;
        end else if (need_fetch && !command_request) begin
            state <= FETCH;
        end
    end

    always @(posedge clk) begin
        if (swap || (state == IDLE)) begin
            word <= 4'd0;
        end else begin
            word <= word + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (swap) begin
            store_bank <= bank;
        end
        if (idle) begin
            fetch_bank <= want_bank;
        end
    end

    // Fetched words arrive one cycle after their read
    always @(posedge clk) begin
        if (clear) begin
            fetch_write <= 1'b0;
            fetch_last  <= 1'b0;
        end else begin
            fetch_write <= read_issue;
            fetch_last  <= read_issue & last_word;
        end
        fetch_word <= word;
    end

    // ------------------------------------------------------------------------
    // Current and staged bank
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (clear) begin
            bank_valid   <= 1'b0;
            staged_valid <= 1'b0;
        end else if (swap) begin
            bank_valid   <= ctrl_enable;
            staged_valid <= 1'b0;
        end else if (!ctrl_enable) begin
            bank_valid   <= 1'b0;
            staged_valid <= 1'b0;
        end else if (fetch_write) begin
            staged_valid <= fetch_last;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            bank <= 4'd0;
        end else if (swap) begin
            bank <= swap_bank;
        end
    end

    always @(posedge clk) begin
        if (fetch_last) begin
            staged_bank <= fetch_bank;
        end
    end

    // ------------------------------------------------------------------------
    // Register access and memory port
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (clear) begin
            command_done <= 1'b0;
        end else begin
            command_done <= command_issue;
        end
    end

    assign store_word   = word;
    assign memory_ce    = clear | storing | read_issue | command_issue;
    assign memory_we    = clear | storing | (command_issue & command_write);
    assign memory_addr  = clear      ? clear_addr
                        : storing    ? {store_bank, word}
                        : read_issue ? {fetch_bank, word}
                        :              command_addr;
    assign memory_wdata = clear   ? 64'd0
                        : storing ? store_data
                        :           command_data;

endmodule
