// ----------------------------------------------------------------------------
// bist_fault_tb.sv  Memory BIST against one faulty memory
// ----------------------------------------------------------------------------

module bist_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] DONE = 8'h01;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  wire          ring_rst_n;
  wire  [7:0]   ring_in_data;
  wire          ring_in_frame;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [127:0] out_residual;
  wire          out_strobe;
  wire          out_symbol;
  wire  [15:0]  scan_out;

  melfi_sic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_rx          (128'h0),
    .in_tx          (64'h0),
    .in_strobe      (1'b0),
    .in_symbol      (1'b0),
    .in_beam        (4'h0),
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
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  ring_host host (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  initial begin
    clk = 1'b0;
    forever #0.4069 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.9;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // +expect_fail=N names the BIST_STATUS fail bit that must be set (8 + 2c
  // for the history memory of chain c, 9 + 2c for its tap memory), or none
  // when absent. +check_passed, for release 1.3 on, also requires passed
  // (bit 2) to read 0 while BIST runs and beside a fail bit, and 1 after a
  // run without one.
  initial begin
    int          expected_bit;
    logic [7:0]  expected;
    logic [31:0] rdata;
    logic [7:0]  status;
    int          polls;
    int          errors;
    bit          done;
    bit          check_passed;

    errors       = 0;
    expected     = 8'h00;
    check_passed = $test$plusargs("check_passed");
    if ($value$plusargs("expect_fail=%d", expected_bit)) expected[expected_bit - 8] = 1'b1;
    rst_n = 1'b0;
    fork
      host.reset(6);
    join_none
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    wait (ring_rst_n === 1'b1);
    host.idle(6);

    host.access(1'b1, 4, 8'h00, 32'h1, rdata, status);
    if (status !== DONE) begin
      $display("ERROR BIST start answered %02h", status);
      errors++;
    end

    done  = 0;
    polls = 0;
    while (!done && polls < 200) begin
      host.access(1'b0, 4, 8'h01, 32'h0, rdata, status);
      polls++;
      done = status == DONE && rdata[1];
      if (check_passed && status == DONE && !done && rdata[2]) begin
        $display("ERROR BIST_STATUS %08h shows passed before done", rdata);
        errors++;
      end
    end
    if (!done) begin
      $display("ERROR BIST never reported done");
      errors++;
    end else if (rdata[15:8] !== expected) begin
      $display("ERROR BIST fail flags %08b, expected %08b", rdata[15:8], expected);
      errors++;
    end else begin
      $display("BIST fail flags %08b as expected", rdata[15:8]);
    end

    if (check_passed && done) begin
      if (rdata[2] !== (expected == 8'h00)) begin
        $display("ERROR BIST passed %b with fail flags %08b, expected %b", rdata[2], rdata[15:8], expected == 8'h00);
        errors++;
      end else begin
        $display("BIST passed %b as expected", rdata[2]);
      end
    end

    errors += host.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
