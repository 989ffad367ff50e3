// SRAM macros for netlist simulation

// Read data stays zero, since no scan path passes through a macro. Each
// clock edge with the chip enable high while shifting is counted as a
// fault of the test-mode gating.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = '0;

  always @(posedge clk) begin
    if (ce_in) begin
      scan_flush_tb.sram_enables++;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = '0;

  always @(posedge clk) begin
    if (ce_in) begin
      scan_flush_tb.sram_enables++;
    end
  end

endmodule
