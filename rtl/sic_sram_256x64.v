// ----------------------------------------------------------------------------
// sic_sram_256x64.v  Memory wrapper with BIST and scan bypass
// ----------------------------------------------------------------------------

module sic_sram_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,

    input  wire        bist_mode,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire [1:0]  bist_pattern,
    input  wire        bist_clear,
    output reg         bist_fail
);

    // ------------------------------------------------------------------------
    // BIST command register
    // ------------------------------------------------------------------------

    reg        command_mode;
    reg        command_read;
    reg        command_write;
    reg        command_clear;
    reg [7:0]  command_addr;
    reg [1:0]  command_pattern;

    always @(posedge clk) begin
        if (!rst_n) begin
            command_mode  <= 1'b0;
            command_read  <= 1'b0;
            command_write <= 1'b0;
            command_clear <= 1'b0;
        end else begin
            command_mode  <= bist_mode;
            command_read  <= bist_read;
            command_write <= bist_write;
            command_clear <= bist_clear;
        end
    end

    always @(posedge clk) begin
        command_addr    <= bist_addr;
        command_pattern <= bist_pattern;
    end

    // ------------------------------------------------------------------------
    // Data backgrounds
    // ------------------------------------------------------------------------

    // Codes 00 and 01 are all zeros and all ones, 10 and 11 are 55h and AAh.
    wire [63:0] write_pattern;
    wire [63:0] expect_pattern;
    reg  [1:0]  check_pattern;

    assign write_pattern  = command_pattern[1] ? {32{command_pattern[0], ~command_pattern[0]}}
                                               : {64{command_pattern[0]}};
    assign expect_pattern = check_pattern[1]   ? {32{check_pattern[0], ~check_pattern[0]}}
                                               : {64{check_pattern[0]}};

    // ------------------------------------------------------------------------
    // Input multiplexers
    // ------------------------------------------------------------------------

    wire        macro_ce;
    wire        macro_we;
    wire [7:0]  macro_addr;
    wire [63:0] macro_wdata;
    wire [63:0] macro_rdata;

    assign macro_ce    = command_mode ? (command_read | command_write) : ce;
    assign macro_we    = command_mode ? command_write : we;
    assign macro_addr  = command_mode ? command_addr : addr;
    assign macro_wdata = command_mode ? write_pattern : wdata;

    fakeram_256x64 u_ram (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // ------------------------------------------------------------------------
    // Scan bypass
    // ------------------------------------------------------------------------

    // The bypass register is clocked only in test_mode, when the gate's test
    // enable opens it, so it costs no power in functional use.
    wire        bypass_clk;
    reg  [63:0] bypass;

    sic_clock_gate u_bypass_gate (
        .clk       (clk),
        .enable    (1'b0),
        .test_mode (test_mode),
        .gated_clk (bypass_clk)
    );

    always @(posedge bypass_clk) begin
        bypass <= {macro_wdata[63:10], macro_wdata[9:0] ^ {macro_ce, macro_we, macro_addr}};
    end

    assign rdata = test_mode ? bypass : macro_rdata;

    // ------------------------------------------------------------------------
    // Read comparator
    // ------------------------------------------------------------------------

    reg check_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= command_mode & command_read;
        end
    end

    always @(posedge clk) begin
        check_pattern <= command_pattern;
    end

    always @(posedge clk) begin
        if (!rst_n || command_clear) begin
            bist_fail <= 1'b0;
        end else if (check_valid && (rdata != expect_pattern)) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
