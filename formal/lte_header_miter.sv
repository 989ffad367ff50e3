// LTE header mutant miter

module lte_header_miter
  import ulmac_pkg::*;
#(
  parameter bit ASSUME = 1'b1
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic [3:0]                      write,
  input logic [3:0][LIST_ENTRY_BITS-1:0] entry,
  input logic                            data_valid,
  input logic [WORD_BITS-1:0]            data_word,
  input logic                            credit
);

  logic [1:0]                    header_ready;
  logic [1:0]                    release_header;
  logic [1:0]                    data_take;
  logic [1:0]                    word_valid;
  logic [1:0][WORD_BITS-1:0]     word_data;
  logic [1:0]                    word_last;
  logic [1:0][HARQ_BITS-1:0]     word_harq;
  logic [1:0][TB_SLOT_BITS-1:0]  word_tb_slot;

  for (genvar m = 0; m < 2; m++) begin : g_side
    lte_header_side #(
      .MUTANT (m == 1)
    ) side (
      .clk            (clk),
      .rst_n          (rst_n),
      .write          (write),
      .entry          (entry),
      .data_valid     (data_valid),
      .data_word      (data_word),
      .credit         (credit),
      .header_ready   (header_ready[m]),
      .release_header (release_header[m]),
      .data_take      (data_take[m]),
      .word_valid     (word_valid[m]),
      .word_data      (word_data[m]),
      .word_last      (word_last[m]),
      .word_harq      (word_harq[m]),
      .word_tb_slot   (word_tb_slot[m])
    );
  end

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // An SDU entry finds the previous header released, or released in its cycle
  logic [3:0] sdu;

  for (genvar p = 0; p < 4; p++) begin : g_sdu
    assign sdu[p] = write[p] & (entry[p][LE_KIND+:2] == LE_KIND_SDU);
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (ASSUME & (|sdu)) begin
      assume (!header_ready[0] | release_header[0]);
    end
  end

  // Every output of the aligner agrees in every cycle
  always_comb begin
    assert (data_take[0] == data_take[1]);
    assert (word_valid[0] == word_valid[1]);
    assert (word_data[0] == word_data[1]);
    assert (word_last[0] == word_last[1]);
    assert (word_harq[0] == word_harq[1]);
    assert (word_tb_slot[0] == word_tb_slot[1]);
    assert (header_ready[0] == header_ready[1]);
    assert (release_header[0] == release_header[1]);
  end

endmodule
