// ----------------------------------------------------------------------------
// tiny_block.v  Small netlist for the flow checks' bad-input cases
// ----------------------------------------------------------------------------

module tiny_block (clk, data_in, data_out, scan_en, scan_in, scan_out);
  input clk;
  input data_in;
  output data_out;
  input scan_en;
  input scan_in;
  output scan_out;
  wire stage;
  wire [63:0] read_data;
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk), .D(stage), .QN(data_out));
  TIELOx1_ASAP7_75t_L tie (.L(scan_out));
  fakeram_256x64 memory (.clk(clk), .ce_in(stage), .we_in(stage), .rd_out(read_data));
endmodule
