// ----------------------------------------------------------------------------
// sic_spine_column.v  Spine registers at one pair's column
// ----------------------------------------------------------------------------

// Both columns register the same pair inputs. Keeping each column whole stops
// synthesis from merging its registers with those of the other column, which
// sits at the other pair.
(* keep_hierarchy *)
module sic_spine_column (
    input  wire        clk,
    input  wire        rst_n,

    // Samples from the west registers
    input  wire [63:0] tx,
    input  wire [31:0] rx_north,
    input  wire [31:0] rx_south,
    input  wire        strobe,
    input  wire        symbol,
    input  wire [3:0]  beam,

    // Residuals to the east registers
    output reg  [31:0] residual_north,
    output reg  [31:0] residual_south,
    output reg         strobe_north,
    output reg         strobe_south,
    output reg         symbol_north,
    output reg         symbol_south,

    // Register bus from the register file
    input  wire        reg_valid_north,
    input  wire        reg_valid_south,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ready_north,
    output reg         reg_ready_south,
    output reg  [31:0] reg_rdata_north,
    output reg  [31:0] reg_rdata_south,
    output reg  [1:0]  reg_status_north,
    output reg  [1:0]  reg_status_south,

    // BIST command and chain state
    input  wire        bist_mode,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire [1:0]  bist_pattern,
    input  wire        bist_clear,
    output reg  [1:0]  bist_fail_north,
    output reg  [1:0]  bist_fail_south,
    output reg         chain_ready_north,
    output reg         chain_ready_south,
    output reg         chain_enabled_north,
    output reg         chain_enabled_south,

    // Pair, common to both partitions
    output reg         pair_rst_n,
    output reg  [63:0] pair_in_tx,
    output reg         pair_in_strobe,
    output reg         pair_in_symbol,
    output reg  [3:0]  pair_in_beam,
    output reg         pair_reg_write,
    output reg  [7:0]  pair_reg_addr,
    output reg  [31:0] pair_reg_wdata,
    output reg         pair_bist_mode,
    output reg         pair_bist_read,
    output reg         pair_bist_write,
    output reg  [7:0]  pair_bist_addr,
    output reg  [1:0]  pair_bist_pattern,
    output reg         pair_bist_clear,

    // North partition
    output reg  [31:0] north_in_rx,
    output reg         north_reg_valid,
    input  wire [31:0] north_out_residual,
    input  wire        north_out_strobe,
    input  wire        north_out_symbol,
    input  wire        north_reg_ready,
    input  wire [31:0] north_reg_rdata,
    input  wire [1:0]  north_reg_status,
    input  wire [1:0]  north_bist_fail,
    input  wire        north_chain_ready,
    input  wire        north_chain_enabled,

    // South partition
    output reg  [31:0] south_in_rx,
    output reg         south_reg_valid,
    input  wire [31:0] south_out_residual,
    input  wire        south_out_strobe,
    input  wire        south_out_symbol,
    input  wire        south_reg_ready,
    input  wire [31:0] south_reg_rdata,
    input  wire [1:0]  south_reg_status,
    input  wire [1:0]  south_bist_fail,
    input  wire        south_chain_ready,
    input  wire        south_chain_enabled
);

    // ------------------------------------------------------------------------
    // Reset to the pair
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        pair_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Control towards the pair
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_in_strobe  <= 1'b0;
            north_reg_valid <= 1'b0;
            south_reg_valid <= 1'b0;
            pair_bist_mode  <= 1'b0;
            pair_bist_read  <= 1'b0;
            pair_bist_write <= 1'b0;
            pair_bist_clear <= 1'b0;
        end else begin
            pair_in_strobe  <= strobe;
            north_reg_valid <= reg_valid_north;
            south_reg_valid <= reg_valid_south;
            pair_bist_mode  <= bist_mode;
            pair_bist_read  <= bist_read;
            pair_bist_write <= bist_write;
            pair_bist_clear <= bist_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Data towards the pair
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        pair_in_tx        <= tx;
        north_in_rx       <= rx_north;
        south_in_rx       <= rx_south;
        pair_in_symbol    <= symbol;
        pair_in_beam      <= beam;
        pair_reg_write    <= reg_write;
        pair_reg_addr     <= reg_addr;
        pair_reg_wdata    <= reg_wdata;
        pair_bist_addr    <= bist_addr;
        pair_bist_pattern <= bist_pattern;
    end

    // ------------------------------------------------------------------------
    // Control from the pair
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            strobe_north        <= 1'b0;
            strobe_south        <= 1'b0;
            reg_ready_north     <= 1'b0;
            reg_ready_south     <= 1'b0;
            bist_fail_north     <= 2'b00;
            bist_fail_south     <= 2'b00;
            chain_ready_north   <= 1'b0;
            chain_ready_south   <= 1'b0;
            chain_enabled_north <= 1'b0;
            chain_enabled_south <= 1'b0;
        end else begin
            strobe_north        <= north_out_strobe;
            strobe_south        <= south_out_strobe;
            reg_ready_north     <= north_reg_ready;
            reg_ready_south     <= south_reg_ready;
            bist_fail_north     <= north_bist_fail;
            bist_fail_south     <= south_bist_fail;
            chain_ready_north   <= north_chain_ready;
            chain_ready_south   <= south_chain_ready;
            chain_enabled_north <= north_chain_enabled;
            chain_enabled_south <= south_chain_enabled;
        end
    end

    // ------------------------------------------------------------------------
    // Data from the pair
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        residual_north   <= north_out_residual;
        residual_south   <= south_out_residual;
        symbol_north     <= north_out_symbol;
        symbol_south     <= south_out_symbol;
        reg_rdata_north  <= north_reg_rdata;
        reg_rdata_south  <= south_reg_rdata;
        reg_status_north <= north_reg_status;
        reg_status_south <= south_reg_status;
    end

endmodule
