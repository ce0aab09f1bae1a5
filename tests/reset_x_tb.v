// ----------------------------------------------------------------------------
// reset_x_tb.v  Four-state reset check of melfi_sic
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

    reg          clk        = 1'b0;
    reg          ring_clk   = 1'b0;
    reg          rst_n      = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg  [127:0] in_rx      = 128'd0;
    reg  [63:0]  in_tx      = 64'd0;
    reg          in_strobe  = 1'b0;
    reg          in_symbol  = 1'b0;
    reg  [3:0]   in_beam    = 4'd0;
    reg  [7:0]   ring_in_data  = 8'd0;
    reg          ring_in_frame = 1'b0;
    reg  [15:0]  scan_in    = 16'd0;

    wire [127:0] out_residual;
    wire         out_strobe;
    wire         out_symbol;
    wire [7:0]   ring_out_data;
    wire         ring_out_frame;
    wire [15:0]  scan_out;

    melfi_sic dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_rx          (in_rx),
        .in_tx          (in_tx),
        .in_strobe      (in_strobe),
        .in_symbol      (in_symbol),
        .in_beam        (in_beam),
        .out_residual   (out_residual),
        .out_strobe     (out_strobe),
        .out_symbol     (out_symbol),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #0.4069 clk      = ~clk;
    always #5.0    ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Output watch
    // ------------------------------------------------------------------------

    reg     watch    = 1'b0;
    integer unknown  = 0;
    integer residues = 0;

    always @(negedge clk) begin
        if (watch && ^{out_strobe, out_symbol, ring_out_frame, ring_out_data, scan_out} === 1'bx) begin
            if (unknown < 5)
                $display("unknown control output at %0t ps: strobe %b symbol %b frame %b data %b scan %h",
                         $time, out_strobe, out_symbol, ring_out_frame, ring_out_data, scan_out);
            unknown = unknown + 1;
        end
        if (watch && out_strobe === 1'b1) begin
            residues = residues + 1;
            if (^out_residual === 1'bx) begin
                if (unknown < 5)
                    $display("unknown residual at %0t ps: %h", $time, out_residual);
                unknown = unknown + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset, clear and samples
    // ------------------------------------------------------------------------

    integer sample;
    integer target;
    integer byte_index;
    reg [63:0] frame;

    // One ring write frame: hop 0, write to target, address, data, status
    task ring_write(input [2:0] frame_target, input [7:0] address, input [31:0] data);
        begin
            frame = {8'h00, 5'b10000, frame_target, address, data, 8'h00};
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
                @(negedge ring_clk);
                ring_in_frame <= byte_index == 0;
                ring_in_data  <= frame[63 - 8 * byte_index -: 8];
            end
            @(negedge ring_clk);
            ring_in_frame <= 1'b0;
            ring_in_data  <= 8'd0;
            repeat (24) @(negedge ring_clk);
        end
    endtask

    initial begin
        // Both resets longer than their minimum, 4 ring_clk cycles
        repeat (60) @(posedge clk);
        rst_n      <= 1'b1;
        ring_rst_n <= 1'b1;

        // Outputs settle within the reset synchronizers and pipelines
        repeat (40) @(posedge clk);
        watch = 1'b1;

        // Past the memory clear, then every chain enabled with zero taps, so
        // that the products read the history memory
        repeat (300) @(posedge clk);
        for (target = 0; target < 4; target = target + 1)
            ring_write(target, 8'h00, 32'd1);
        for (sample = 0; sample < 60; sample = sample + 1) begin
            @(posedge clk);
            in_strobe <= 1'b1;
            in_symbol <= (sample % 20) == 0;
            in_beam   <= sample[7:4];
            in_rx     <= {4{sample[15:0] * 16'd977, sample[15:0] * 16'd313}};
            in_tx     <= {2{sample[15:0] * 16'd211, sample[15:0] * 16'd89}};
            @(posedge clk);
            in_strobe <= 1'b0;
            repeat (8) @(posedge clk);
        end
        repeat (60) @(posedge clk);

        if (residues < 50) begin
            $display("RESET-X FAIL only %0d residuals seen", residues);
            $finish;
        end
        if (unknown != 0)
            $display("RESET-X FAIL %0d unknown outputs after reset", unknown);
        else
            $display("RESET-X PASS %0d residuals, no unknown output after reset", residues);
        $finish;
    end

endmodule
