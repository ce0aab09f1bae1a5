// ----------------------------------------------------------------------------
// melfi_sic.v  Self-interference canceller top level
// ----------------------------------------------------------------------------

module melfi_sic (
    // West
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] in_rx,
    input  wire [63:0]  in_tx,
    input  wire         in_strobe,
    input  wire         in_symbol,
    input  wire [3:0]   in_beam,

    // East
    output wire [127:0] out_residual,
    output wire         out_strobe,
    output wire         out_symbol,

    // North
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_frame,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_frame,

    // South
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire ring_clock;
    wire sample_rst_n;
    wire ring_domain_rst_n;

    sic_clock_mux u_ring_clock_mux (
        .clk_functional (ring_clk),
        .clk_test       (clk),
        .test_mode      (test_mode),
        .clk_out        (ring_clock)
    );

    sic_reset_sync u_reset_sync (
        .clk        (clk),
        .test_mode  (test_mode),
        .rst_n_pin  (rst_n),
        .rst_n_sync (sample_rst_n)
    );

    sic_reset_sync u_ring_reset_sync (
        .clk        (ring_clock),
        .test_mode  (test_mode),
        .rst_n_pin  (ring_rst_n),
        .rst_n_sync (ring_domain_rst_n)
    );

    // ------------------------------------------------------------------------
    // Ring node and crossing
    // ------------------------------------------------------------------------
    wire        request_toggle;
    wire        request_write;
    wire [2:0]  request_target;
    wire        request_reserved;
    wire [7:0]  request_address;
    wire [31:0] request_wdata;
    wire        answer_toggle;
    wire        answer_done;
    wire        answer_error;
    wire [31:0] answer_rdata;

    sic_ring_node u_ring_node (
        .clk              (ring_clock),
        .rst_n            (ring_domain_rst_n),
        .ring_in_data     (ring_in_data),
        .ring_in_frame    (ring_in_frame),
        .ring_out_data    (ring_out_data),
        .ring_out_frame   (ring_out_frame),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_target   (request_target),
        .request_reserved (request_reserved),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .answer_toggle    (answer_toggle),
        .answer_done      (answer_done),
        .answer_error     (answer_error),
        .answer_rdata     (answer_rdata)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    wire [3:0]   bus_valid;
    wire         bus_write;
    wire [7:0]   bus_addr;
    wire [31:0]  bus_wdata;
    wire [3:0]   bus_ready;
    wire [127:0] bus_rdata;
    wire [7:0]   bus_status;
    wire [3:0]   chain_ready;
    wire [3:0]   chain_enabled;

    wire         bist_start;
    wire         bist_running;
    wire         bist_done;
    wire [7:0]   bist_fail;
    wire [15:0]  bist_cycles;
    wire [7:0]   bist_fail_flags;

    wire         clear_late;
    wire         clear_short;
    wire         late_seen;
    wire         short_seen;
    wire [15:0]  symbol_count;

    sic_reg_file u_reg_file (
        .clk              (clk),
        .rst_n            (sample_rst_n),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_target   (request_target),
        .request_reserved (request_reserved),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .answer_toggle    (answer_toggle),
        .answer_done      (answer_done),
        .answer_error     (answer_error),
        .answer_rdata     (answer_rdata),
        .bus_valid        (bus_valid),
        .bus_write        (bus_write),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_ready        (bus_ready),
        .bus_rdata        (bus_rdata),
        .bus_status       (bus_status),
        .chain_ready      (chain_ready),
        .chain_enabled    (chain_enabled),
        .bist_start       (bist_start),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_cycles      (bist_cycles),
        .clear_late       (clear_late),
        .clear_short      (clear_short),
        .late_seen        (late_seen),
        .short_seen       (short_seen),
        .symbol_count     (symbol_count)
    );

    // ------------------------------------------------------------------------
    // BIST controller
    // ------------------------------------------------------------------------
    wire       bist_mode;
    wire       bist_clear;
    wire       bist_read;
    wire       bist_write;
    wire [7:0] bist_addr;
    wire [1:0] bist_pattern;

    sic_bist_ctrl u_bist_ctrl (
        .clk          (clk),
        .rst_n        (sample_rst_n),
        .start        (bist_start),
        .bist_mode    (bist_mode),
        .bist_clear   (bist_clear),
        .bist_read    (bist_read),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .fail_flags   (bist_fail_flags),
        .running      (bist_running),
        .done         (bist_done),
        .fail         (bist_fail),
        .cycles       (bist_cycles)
    );

    // ------------------------------------------------------------------------
    // West registers and sequencer
    // ------------------------------------------------------------------------
    wire [127:0] west_rx;
    wire [63:0]  west_tx;
    wire         west_strobe;
    wire         west_symbol;
    wire [3:0]   west_beam;

    sic_spine_west u_spine_west (
        .clk       (clk),
        .rst_n     (sample_rst_n),
        .in_rx     (in_rx),
        .in_tx     (in_tx),
        .in_strobe (in_strobe),
        .in_symbol (in_symbol),
        .in_beam   (in_beam),
        .rx        (west_rx),
        .tx        (west_tx),
        .strobe    (west_strobe),
        .symbol    (west_symbol),
        .beam      (west_beam)
    );

    sic_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (sample_rst_n),
        .strobe       (west_strobe),
        .symbol       (west_symbol),
        .beam         (west_beam),
        .clear_late   (clear_late),
        .clear_short  (clear_short),
        .late_seen    (late_seen),
        .short_seen   (short_seen),
        .symbol_count (symbol_count)
    );

    // ------------------------------------------------------------------------
    // Partition signals
    // ------------------------------------------------------------------------
    wire         near_rst_n;
    wire [63:0]  near_in_tx;
    wire         near_in_strobe;
    wire         near_in_symbol;
    wire [3:0]   near_in_beam;
    wire         near_reg_write;
    wire [7:0]   near_reg_addr;
    wire [31:0]  near_reg_wdata;
    wire         near_bist_mode;
    wire         near_bist_read;
    wire         near_bist_write;
    wire [7:0]   near_bist_addr;
    wire [1:0]   near_bist_pattern;
    wire         near_bist_clear;

    wire         far_rst_n;
    wire [63:0]  far_in_tx;
    wire         far_in_strobe;
    wire         far_in_symbol;
    wire [3:0]   far_in_beam;
    wire         far_reg_write;
    wire [7:0]   far_reg_addr;
    wire [31:0]  far_reg_wdata;
    wire         far_bist_mode;
    wire         far_bist_read;
    wire         far_bist_write;
    wire [7:0]   far_bist_addr;
    wire [1:0]   far_bist_pattern;
    wire         far_bist_clear;

    wire [127:0] chain_in_rx;
    wire [3:0]   chain_reg_valid;
    wire [127:0] chain_residual;
    wire [3:0]   chain_strobe;
    wire [3:0]   chain_symbol;
    wire [3:0]   chain_reg_ready;
    wire [127:0] chain_reg_rdata;
    wire [7:0]   chain_reg_status;
    wire [7:0]   chain_bist_fail;
    wire [3:0]   chain_ready_pin;
    wire [3:0]   chain_enabled_pin;

    wire [127:0] column_residual;
    wire [3:0]   column_strobe;
    wire [3:0]   column_symbol;

    // ------------------------------------------------------------------------
    // Near column (u_chain0 north, u_chain1 south)
    // ------------------------------------------------------------------------
    sic_spine_column u_column_near (
        .clk                 (clk),
        .rst_n               (sample_rst_n),
        .tx                  (west_tx),
        .rx_north            (west_rx[31:0]),
        .rx_south            (west_rx[63:32]),
        .strobe              (west_strobe),
        .symbol              (west_symbol),
        .beam                (west_beam),
        .residual_north      (column_residual[31:0]),
        .residual_south      (column_residual[63:32]),
        .strobe_north        (column_strobe[0]),
        .strobe_south        (column_strobe[1]),
        .symbol_north        (column_symbol[0]),
        .symbol_south        (column_symbol[1]),
        .reg_valid_north     (bus_valid[0]),
        .reg_valid_south     (bus_valid[1]),
        .reg_write           (bus_write),
        .reg_addr            (bus_addr),
        .reg_wdata           (bus_wdata),
        .reg_ready_north     (bus_ready[0]),
        .reg_ready_south     (bus_ready[1]),
        .reg_rdata_north     (bus_rdata[31:0]),
        .reg_rdata_south     (bus_rdata[63:32]),
        .reg_status_north    (bus_status[1:0]),
        .reg_status_south    (bus_status[3:2]),
        .bist_mode           (bist_mode),
        .bist_read           (bist_read),
        .bist_write          (bist_write),
        .bist_addr           (bist_addr),
        .bist_pattern        (bist_pattern),
        .bist_clear          (bist_clear),
        .bist_fail_north     (bist_fail_flags[1:0]),
        .bist_fail_south     (bist_fail_flags[3:2]),
        .chain_ready_north   (chain_ready[0]),
        .chain_ready_south   (chain_ready[1]),
        .chain_enabled_north (chain_enabled[0]),
        .chain_enabled_south (chain_enabled[1]),
        .pair_rst_n          (near_rst_n),
        .pair_in_tx          (near_in_tx),
        .pair_in_strobe      (near_in_strobe),
        .pair_in_symbol      (near_in_symbol),
        .pair_in_beam        (near_in_beam),
        .pair_reg_write      (near_reg_write),
        .pair_reg_addr       (near_reg_addr),
        .pair_reg_wdata      (near_reg_wdata),
        .pair_bist_mode      (near_bist_mode),
        .pair_bist_read      (near_bist_read),
        .pair_bist_write     (near_bist_write),
        .pair_bist_addr      (near_bist_addr),
        .pair_bist_pattern   (near_bist_pattern),
        .pair_bist_clear     (near_bist_clear),
        .north_in_rx         (chain_in_rx[31:0]),
        .north_reg_valid     (chain_reg_valid[0]),
        .north_out_residual  (chain_residual[31:0]),
        .north_out_strobe    (chain_strobe[0]),
        .north_out_symbol    (chain_symbol[0]),
        .north_reg_ready     (chain_reg_ready[0]),
        .north_reg_rdata     (chain_reg_rdata[31:0]),
        .north_reg_status    (chain_reg_status[1:0]),
        .north_bist_fail     (chain_bist_fail[1:0]),
        .north_chain_ready   (chain_ready_pin[0]),
        .north_chain_enabled (chain_enabled_pin[0]),
        .south_in_rx         (chain_in_rx[63:32]),
        .south_reg_valid     (chain_reg_valid[1]),
        .south_out_residual  (chain_residual[63:32]),
        .south_out_strobe    (chain_strobe[1]),
        .south_out_symbol    (chain_symbol[1]),
        .south_reg_ready     (chain_reg_ready[1]),
        .south_reg_rdata     (chain_reg_rdata[63:32]),
        .south_reg_status    (chain_reg_status[3:2]),
        .south_bist_fail     (chain_bist_fail[3:2]),
        .south_chain_ready   (chain_ready_pin[1]),
        .south_chain_enabled (chain_enabled_pin[1])
    );

    // ------------------------------------------------------------------------
    // Far column (u_chain2 north, u_chain3 south)
    // ------------------------------------------------------------------------
    sic_spine_column u_column_far (
        .clk                 (clk),
        .rst_n               (sample_rst_n),
        .tx                  (west_tx),
        .rx_north            (west_rx[95:64]),
        .rx_south            (west_rx[127:96]),
        .strobe              (west_strobe),
        .symbol              (west_symbol),
        .beam                (west_beam),
        .residual_north      (column_residual[95:64]),
        .residual_south      (column_residual[127:96]),
        .strobe_north        (column_strobe[2]),
        .strobe_south        (column_strobe[3]),
        .symbol_north        (column_symbol[2]),
        .symbol_south        (column_symbol[3]),
        .reg_valid_north     (bus_valid[2]),
        .reg_valid_south     (bus_valid[3]),
        .reg_write           (bus_write),
        .reg_addr            (bus_addr),
        .reg_wdata           (bus_wdata),
        .reg_ready_north     (bus_ready[2]),
        .reg_ready_south     (bus_ready[3]),
        .reg_rdata_north     (bus_rdata[95:64]),
        .reg_rdata_south     (bus_rdata[127:96]),
        .reg_status_north    (bus_status[5:4]),
        .reg_status_south    (bus_status[7:6]),
        .bist_mode           (bist_mode),
        .bist_read           (bist_read),
        .bist_write          (bist_write),
        .bist_addr           (bist_addr),
        .bist_pattern        (bist_pattern),
        .bist_clear          (bist_clear),
        .bist_fail_north     (bist_fail_flags[5:4]),
        .bist_fail_south     (bist_fail_flags[7:6]),
        .chain_ready_north   (chain_ready[2]),
        .chain_ready_south   (chain_ready[3]),
        .chain_enabled_north (chain_enabled[2]),
        .chain_enabled_south (chain_enabled[3]),
        .pair_rst_n          (far_rst_n),
        .pair_in_tx          (far_in_tx),
        .pair_in_strobe      (far_in_strobe),
        .pair_in_symbol      (far_in_symbol),
        .pair_in_beam        (far_in_beam),
        .pair_reg_write      (far_reg_write),
        .pair_reg_addr       (far_reg_addr),
        .pair_reg_wdata      (far_reg_wdata),
        .pair_bist_mode      (far_bist_mode),
        .pair_bist_read      (far_bist_read),
        .pair_bist_write     (far_bist_write),
        .pair_bist_addr      (far_bist_addr),
        .pair_bist_pattern   (far_bist_pattern),
        .pair_bist_clear     (far_bist_clear),
        .north_in_rx         (chain_in_rx[95:64]),
        .north_reg_valid     (chain_reg_valid[2]),
        .north_out_residual  (chain_residual[95:64]),
        .north_out_strobe    (chain_strobe[2]),
        .north_out_symbol    (chain_symbol[2]),
        .north_reg_ready     (chain_reg_ready[2]),
        .north_reg_rdata     (chain_reg_rdata[95:64]),
        .north_reg_status    (chain_reg_status[5:4]),
        .north_bist_fail     (chain_bist_fail[5:4]),
        .north_chain_ready   (chain_ready_pin[2]),
        .north_chain_enabled (chain_enabled_pin[2]),
        .south_in_rx         (chain_in_rx[127:96]),
        .south_reg_valid     (chain_reg_valid[3]),
        .south_out_residual  (chain_residual[127:96]),
        .south_out_strobe    (chain_strobe[3]),
        .south_out_symbol    (chain_symbol[3]),
        .south_reg_ready     (chain_reg_ready[3]),
        .south_reg_rdata     (chain_reg_rdata[127:96]),
        .south_reg_status    (chain_reg_status[7:6]),
        .south_bist_fail     (chain_bist_fail[7:6]),
        .south_chain_ready   (chain_ready_pin[3]),
        .south_chain_enabled (chain_enabled_pin[3])
    );

    // ------------------------------------------------------------------------
    // East registers
    // ------------------------------------------------------------------------
    sic_spine_east u_spine_east (
        .clk          (clk),
        .rst_n        (sample_rst_n),
        .residual     (column_residual),
        .strobe       (column_strobe),
        .symbol       (column_symbol),
        .out_residual (out_residual),
        .out_strobe   (out_strobe),
        .out_symbol   (out_symbol)
    );

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------
    sic_chain u_chain0 (
        .clk           (clk),
        .rst_n         (near_rst_n),
        .in_tx         (near_in_tx),
        .in_rx         (chain_in_rx[31:0]),
        .in_strobe     (near_in_strobe),
        .in_symbol     (near_in_symbol),
        .in_beam       (near_in_beam),
        .out_residual  (chain_residual[31:0]),
        .out_strobe    (chain_strobe[0]),
        .out_symbol    (chain_symbol[0]),
        .reg_valid     (chain_reg_valid[0]),
        .reg_write     (near_reg_write),
        .reg_addr      (near_reg_addr),
        .reg_wdata     (near_reg_wdata),
        .reg_ready     (chain_reg_ready[0]),
        .reg_rdata     (chain_reg_rdata[31:0]),
        .reg_status    (chain_reg_status[1:0]),
        .bist_mode     (near_bist_mode),
        .bist_read     (near_bist_read),
        .bist_write    (near_bist_write),
        .bist_addr     (near_bist_addr),
        .bist_pattern  (near_bist_pattern),
        .bist_clear    (near_bist_clear),
        .bist_fail     (chain_bist_fail[1:0]),
        .chain_ready   (chain_ready_pin[0]),
        .chain_enabled (chain_enabled_pin[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    sic_chain u_chain1 (
        .clk           (clk),
        .rst_n         (near_rst_n),
        .in_tx         (near_in_tx),
        .in_rx         (chain_in_rx[63:32]),
        .in_strobe     (near_in_strobe),
        .in_symbol     (near_in_symbol),
        .in_beam       (near_in_beam),
        .out_residual  (chain_residual[63:32]),
        .out_strobe    (chain_strobe[1]),
        .out_symbol    (chain_symbol[1]),
        .reg_valid     (chain_reg_valid[1]),
        .reg_write     (near_reg_write),
        .reg_addr      (near_reg_addr),
        .reg_wdata     (near_reg_wdata),
        .reg_ready     (chain_reg_ready[1]),
        .reg_rdata     (chain_reg_rdata[63:32]),
        .reg_status    (chain_reg_status[3:2]),
        .bist_mode     (near_bist_mode),
        .bist_read     (near_bist_read),
        .bist_write    (near_bist_write),
        .bist_addr     (near_bist_addr),
        .bist_pattern  (near_bist_pattern),
        .bist_clear    (near_bist_clear),
        .bist_fail     (chain_bist_fail[3:2]),
        .chain_ready   (chain_ready_pin[1]),
        .chain_enabled (chain_enabled_pin[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    sic_chain u_chain2 (
        .clk           (clk),
        .rst_n         (far_rst_n),
        .in_tx         (far_in_tx),
        .in_rx         (chain_in_rx[95:64]),
        .in_strobe     (far_in_strobe),
        .in_symbol     (far_in_symbol),
        .in_beam       (far_in_beam),
        .out_residual  (chain_residual[95:64]),
        .out_strobe    (chain_strobe[2]),
        .out_symbol    (chain_symbol[2]),
        .reg_valid     (chain_reg_valid[2]),
        .reg_write     (far_reg_write),
        .reg_addr      (far_reg_addr),
        .reg_wdata     (far_reg_wdata),
        .reg_ready     (chain_reg_ready[2]),
        .reg_rdata     (chain_reg_rdata[95:64]),
        .reg_status    (chain_reg_status[5:4]),
        .bist_mode     (far_bist_mode),
        .bist_read     (far_bist_read),
        .bist_write    (far_bist_write),
        .bist_addr     (far_bist_addr),
        .bist_pattern  (far_bist_pattern),
        .bist_clear    (far_bist_clear),
        .bist_fail     (chain_bist_fail[5:4]),
        .chain_ready   (chain_ready_pin[2]),
        .chain_enabled (chain_enabled_pin[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    sic_chain u_chain3 (
        .clk           (clk),
        .rst_n         (far_rst_n),
        .in_tx         (far_in_tx),
        .in_rx         (chain_in_rx[127:96]),
        .in_strobe     (far_in_strobe),
        .in_symbol     (far_in_symbol),
        .in_beam       (far_in_beam),
        .out_residual  (chain_residual[127:96]),
        .out_strobe    (chain_strobe[3]),
        .out_symbol    (chain_symbol[3]),
        .reg_valid     (chain_reg_valid[3]),
        .reg_write     (far_reg_write),
        .reg_addr      (far_reg_addr),
        .reg_wdata     (far_reg_wdata),
        .reg_ready     (chain_reg_ready[3]),
        .reg_rdata     (chain_reg_rdata[127:96]),
        .reg_status    (chain_reg_status[7:6]),
        .bist_mode     (far_bist_mode),
        .bist_read     (far_bist_read),
        .bist_write    (far_bist_write),
        .bist_addr     (far_bist_addr),
        .bist_pattern  (far_bist_pattern),
        .bist_clear    (far_bist_clear),
        .bist_fail     (chain_bist_fail[7:6]),
        .chain_ready   (chain_ready_pin[3]),
        .chain_enabled (chain_enabled_pin[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

endmodule
