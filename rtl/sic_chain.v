// ----------------------------------------------------------------------------
// sic_chain.v  Self-interference canceller partition
// ----------------------------------------------------------------------------

module sic_chain #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] in_tx,
    input  wire [31:0] in_rx,
    input  wire        in_strobe,
    input  wire        in_symbol,
    input  wire [3:0]  in_beam,
    output reg  [31:0] out_residual,
    output reg         out_strobe,
    output reg         out_symbol,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ready,
    output reg  [31:0] reg_rdata,
    output reg  [1:0]  reg_status,

    input  wire        bist_mode,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire [1:0]  bist_pattern,
    input  wire        bist_clear,
    output reg  [1:0]  bist_fail,
    output reg         chain_ready,
    output reg         chain_enabled,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam TAPS    = 5 * LANES;
    localparam ENTRIES = TAPS + 1;

    // ========================================================================
    // Input registers
    // ========================================================================

    // The reset is already synchronous to clk and is registered once more
    // here like every other input.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Samples
    wire        sample_clk;
    reg  [63:0] transmit;
    reg  [31:0] received;
    reg         strobe;
    reg         symbol;
    reg  [3:0]  beam;

    sic_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (in_strobe),
        .test_mode (test_mode),
        .gated_clk (sample_clk)
    );

    always @(posedge sample_clk) begin
        transmit <= in_tx;
        received <= in_rx;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            strobe <= 1'b0;
        end else begin
            strobe <= in_strobe;
        end
        symbol <= in_symbol;
        beam   <= in_beam;
    end

    // Register requests
    wire        request_clk;
    reg         request_valid;
    reg         request_write;
    reg  [7:0]  request_addr;
    reg  [31:0] request_wdata;

    sic_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (reg_valid),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_write <= reg_write;
        request_addr  <= reg_addr;
        request_wdata <= reg_wdata;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= reg_valid;
        end
    end

    // BIST commands
    reg       test_active;
    reg       test_read;
    reg       test_write;
    reg       test_clear;
    reg [7:0] test_addr;
    reg [1:0] test_pattern;

    always @(posedge clk) begin
        if (!reset_n) begin
            test_active <= 1'b0;
            test_read   <= 1'b0;
            test_write  <= 1'b0;
            test_clear  <= 1'b0;
        end else begin
            test_active <= bist_mode;
            test_read   <= bist_read;
            test_write  <= bist_write;
            test_clear  <= bist_clear;
        end
        test_addr    <= bist_addr;
        test_pattern <= bist_pattern;
    end

    // ========================================================================
    // Control
    // ========================================================================

    wire        ready;
    wire        clear;
    wire [7:0]  clear_addr;
    wire        sample_accept;

    wire        ctrl_enable;
    wire        ctrl_adapt;
    wire [7:0]  delay;
    wire [4:0]  step;
    wire [3:0]  cut;
    wire [4:0]  tap_index;
    wire        tap_write;

    wire        swap;
    wire        swap_copy;
    wire        bank_valid;
    wire [3:0]  bank;
    wire        late_set;
    wire        fetch_write;
    wire [3:0]  fetch_word;
    wire [3:0]  store_word;
    wire [63:0] store_data;
    wire        command_request;
    wire        command_write;
    wire [7:0]  command_addr;
    wire [63:0] command_data;
    wire        command_done;

    wire        sample_shift;
    wire        sweep_active;
    wire [3:0]  sweep_cycle;
    wire        sweep_enabled;
    wire        product_valid;
    wire        product_first;
    wire        product_last;
    wire        product_symbol;
    wire        update_active;
    wire [3:0]  update_cycle;
    wire [3:0]  update_read_index;
    wire [3:0]  update_index;
    wire        update_write;
    wire        update_busy;

    wire        response_valid;
    wire [1:0]  response_status;
    wire [31:0] response_rdata;

    wire        history_ce;
    wire        history_we;
    wire [7:0]  history_addr;
    wire [63:0] history_wdata;
    wire [63:0] history_rdata;
    wire        taps_ce;
    wire        taps_we;
    wire [7:0]  taps_addr;
    wire [63:0] taps_wdata;
    wire [63:0] taps_rdata;
    wire        history_fail;
    wire        taps_fail;

    wire                        delay_zero;
    wire [2*ENTRIES*32-1:0]     window;
    wire [2*TAPS*32-1:0]        taps;
    wire [LANES*32-1:0]         product_ii;
    wire [LANES*32-1:0]         product_qq;
    wire [LANES*32-1:0]         product_iq;
    wire [LANES*32-1:0]         product_qi;
    wire [LANES*32-1:0]         update_tap;
    wire                        accumulate_done;
    wire [31:0]                 residual;
    wire                        residual_valid;
    wire                        residual_symbol;
    wire [LANES*16-1:0]         error;

    // Strobes are ignored until the memory clear is done
    assign sample_accept = strobe & ready;

    sic_chain_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk             (clk),
        .rst_n           (reset_n),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .response_valid  (response_valid),
        .response_status (response_status),
        .response_rdata  (response_rdata),
        .ready           (ready),
        .bank_valid      (bank_valid),
        .bank            (bank),
        .late_set        (late_set),
        .taps            (taps),
        .update_busy     (update_busy),
        .ctrl_enable     (ctrl_enable),
        .ctrl_adapt      (ctrl_adapt),
        .delay           (delay),
        .step            (step),
        .cut             (cut),
        .tap_index       (tap_index),
        .tap_write       (tap_write),
        .command_request (command_request),
        .command_write   (command_write),
        .command_addr    (command_addr),
        .command_data    (command_data),
        .command_done    (command_done),
        .memory_rdata    (taps_rdata)
    );

    sic_bank_ctrl #(
        .LANES (LANES)
    ) u_bank_ctrl (
        .clk             (clk),
        .rst_n           (reset_n),
        .bist_mode       (test_active),
        .ready           (ready),
        .clear           (clear),
        .clear_addr      (clear_addr),
        .sample_accept   (sample_accept),
        .sample_symbol   (symbol),
        .sample_beam     (beam),
        .ctrl_enable     (ctrl_enable),
        .swap            (swap),
        .swap_copy       (swap_copy),
        .bank_valid      (bank_valid),
        .bank            (bank),
        .late_set        (late_set),
        .fetch_write     (fetch_write),
        .fetch_word      (fetch_word),
        .store_word      (store_word),
        .store_data      (store_data),
        .command_request (command_request),
        .command_write   (command_write),
        .command_addr    (command_addr),
        .command_data    (command_data),
        .command_done    (command_done),
        .memory_ce       (taps_ce),
        .memory_we       (taps_we),
        .memory_addr     (taps_addr),
        .memory_wdata    (taps_wdata)
    );

    sic_sweep_ctrl u_sweep_ctrl (
        .clk               (clk),
        .rst_n             (reset_n),
        .sample_accept     (sample_accept),
        .sample_symbol     (symbol),
        .ctrl_enable       (ctrl_enable),
        .ctrl_adapt        (ctrl_adapt),
        .residual_done     (accumulate_done),
        .sample_shift      (sample_shift),
        .sweep_active      (sweep_active),
        .sweep_cycle       (sweep_cycle),
        .sweep_enabled     (sweep_enabled),
        .product_valid     (product_valid),
        .product_first     (product_first),
        .product_last      (product_last),
        .product_symbol    (product_symbol),
        .update_active     (update_active),
        .update_cycle      (update_cycle),
        .update_read_index (update_read_index),
        .update_index      (update_index),
        .update_write      (update_write),
        .update_busy       (update_busy)
    );

    sic_history_ctrl u_history_ctrl (
        .clk           (clk),
        .clear         (clear),
        .clear_addr    (clear_addr),
        .sample_accept (sample_accept),
        .sample_shift  (sample_shift),
        .delay         (delay),
        .transmit      (transmit),
        .delay_zero    (delay_zero),
        .memory_ce     (history_ce),
        .memory_we     (history_we),
        .memory_addr   (history_addr),
        .memory_wdata  (history_wdata)
    );

    // ========================================================================
    // Datapath
    // ========================================================================

    sic_window #(
        .LANES (LANES)
    ) u_window (
        .clk        (clk),
        .test_mode  (test_mode),
        .clear      (clear),
        .shift      (sample_shift),
        .delay_zero (delay_zero),
        .transmit   (transmit),
        .history    (history_rdata),
        .window     (window)
    );

    sic_taps #(
        .LANES (LANES)
    ) u_tap_sets (
        .clk          (clk),
        .test_mode    (test_mode),
        .clear        (clear),
        .swap         (swap),
        .swap_copy    (swap_copy),
        .update_tap   (update_tap),
        .update_index (update_index),
        .update_write (update_write),
        .ring_write   (tap_write),
        .ring_index   (tap_index),
        .ring_data    (request_wdata),
        .fetch_write  (fetch_write),
        .fetch_word   (fetch_word),
        .fetch_data   (taps_rdata),
        .store_word   (store_word),
        .store_data   (store_data),
        .taps         (taps)
    );

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            sic_lane #(
                .LANES (LANES),
                .LANE  (l)
            ) u_lane (
                .clk           (clk),
                .taps          (taps),
                .window        (window),
                .sweep_active  (sweep_active),
                .sweep_cycle   (sweep_cycle),
                .sweep_enabled (sweep_enabled),
                .product_ii    (product_ii[32*l +: 32]),
                .product_qq    (product_qq[32*l +: 32]),
                .product_iq    (product_iq[32*l +: 32]),
                .product_qi    (product_qi[32*l +: 32])
            );

            sic_update #(
                .LANES (LANES),
                .LANE  (l)
            ) u_update (
                .clk           (clk),
                .taps          (taps),
                .window        (window),
                .error         (error[16*l +: 16]),
                .step          (step),
                .update_active (update_active),
                .update_cycle  (update_cycle),
                .read_index    (update_read_index),
                .new_tap       (update_tap[32*l +: 32])
            );
        end
    endgenerate

    sic_residual #(
        .LANES (LANES)
    ) u_residual (
        .clk             (clk),
        .rst_n           (reset_n),
        .product_ii      (product_ii),
        .product_qq      (product_qq),
        .product_iq      (product_iq),
        .product_qi      (product_qi),
        .product_valid   (product_valid),
        .product_first   (product_first),
        .product_last    (product_last),
        .product_symbol  (product_symbol),
        .received        (received),
        .cut             (cut),
        .accumulate_done (accumulate_done),
        .residual        (residual),
        .residual_valid  (residual_valid),
        .residual_symbol (residual_symbol),
        .error           (error)
    );

    // ========================================================================
    // Memories
    // ========================================================================

    sic_sram_256x64 u_history (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .ce           (history_ce),
        .we           (history_we),
        .addr         (history_addr),
        .wdata        (history_wdata),
        .rdata        (history_rdata),
        .bist_mode    (test_active),
        .bist_read    (test_read),
        .bist_write   (test_write),
        .bist_addr    (test_addr),
        .bist_pattern (test_pattern),
        .bist_clear   (test_clear),
        .bist_fail    (history_fail)
    );

    sic_sram_256x64 u_taps (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .ce           (taps_ce),
        .we           (taps_we),
        .addr         (taps_addr),
        .wdata        (taps_wdata),
        .rdata        (taps_rdata),
        .bist_mode    (test_active),
        .bist_read    (test_read),
        .bist_write   (test_write),
        .bist_addr    (test_addr),
        .bist_pattern (test_pattern),
        .bist_clear   (test_clear),
        .bist_fail    (taps_fail)
    );

    // ========================================================================
    // Output registers
    // ========================================================================

    always @(posedge clk) begin
        if (!reset_n) begin
            out_residual <= 32'd0;
        end else if (residual_valid) begin
            out_residual <= residual;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            out_strobe    <= 1'b0;
            out_symbol    <= 1'b0;
            reg_ready     <= 1'b0;
            bist_fail     <= 2'b00;
            chain_ready   <= 1'b0;
            chain_enabled <= 1'b0;
        end else begin
            out_strobe    <= residual_valid;
            out_symbol    <= residual_valid & residual_symbol;
            reg_ready     <= response_valid;
            bist_fail     <= {taps_fail, history_fail};
            chain_ready   <= ready;
            chain_enabled <= ctrl_enable;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            reg_rdata  <= 32'd0;
            reg_status <= 2'b00;
        end else if (response_valid) begin
            reg_rdata  <= response_rdata;
            reg_status <= response_status;
        end
    end

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

endmodule
