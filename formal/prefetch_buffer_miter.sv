// Prefetch buffer read pointer mutant miter

module prefetch_buffer_miter
  import ulmac_pkg::*;
#(
  parameter bit ASSUME = 1'b1
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   push,
  input logic [NUM_PF_POPS-1:0] pop,
  input logic                   flush,
  input logic [DESC_BITS-1:0]   read_data
);

  logic [1:0][DRET_BITS-1:0] desc_return;

  for (genvar m = 0; m < 2; m++) begin : g_side
    if (m == 0) begin : g_unit
      ulmac_prefetch_buffer prefetch (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .push        (push),
        .pop         (pop),
        .flush       (flush),
        .read_data   (read_data),
        .desc_return (desc_return[m])
      );
    end else begin : g_unit
      ulmac_prefetch_buffer_mutant prefetch (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .push        (push),
        .pop         (pop),
        .flush       (flush),
        .read_data   (read_data),
        .desc_return (desc_return[m])
      );
    end
  end

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The engine never names this bank in both pops of one cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (ASSUME) begin
      assume (!(pop[0] & pop[1]));
    end
  end

  always_comb begin
    assert (desc_return[0] == desc_return[1]);
  end

endmodule
