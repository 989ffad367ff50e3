// LTE header and aligner, unmutated or mutated

module lte_header_side
  import ulmac_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      write,
  input  logic [3:0][LIST_ENTRY_BITS-1:0] entry,
  input  logic                            data_valid,
  input  logic [WORD_BITS-1:0]            data_word,
  input  logic                            credit,
  output logic                            header_ready,
  output logic                            release_header,
  output logic                            data_take,
  output logic                            word_valid,
  output logic [WORD_BITS-1:0]            word_data,
  output logic                            word_last,
  output logic [HARQ_BITS-1:0]            word_harq,
  output logic [TB_SLOT_BITS-1:0]         word_tb_slot
);

  logic [WORD_BYTES/4-1:0][3:0] word_hot;
  logic [WORD_BITS-1:0]         header_word;
  logic [WORD_BITS-1:0]         tail_word;
  logic [1:0]                   header_words;
  logic [LANE_BITS-1:0]         header_shift;
  logic [BLOCK_WORD_BITS-1:0]   data_words;
  logic                         has_data;
  logic [BLOCK_WORD_BITS-1:0]   last_word;
  logic [HARQ_BITS-1:0]         harq;
  logic [TB_SLOT_BITS-1:0]      tb_slot;

  // header builder as in the LTE packer
  if (MUTANT) begin : g_header
    ulmac_lte_header_mutant header (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .write          (write),
      .entry          (entry),
      .release_header (release_header),
      .header_ready   (header_ready),
      .word_hot       (word_hot),
      .header_word    (header_word),
      .tail_word      (tail_word),
      .header_words   (header_words),
      .header_shift   (header_shift),
      .data_words     (data_words),
      .has_data       (has_data),
      .last_word      (last_word),
      .harq           (harq),
      .tb_slot        (tb_slot)
    );
  end else begin : g_header
    ulmac_lte_header header (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .write          (write),
      .entry          (entry),
      .release_header (release_header),
      .header_ready   (header_ready),
      .word_hot       (word_hot),
      .header_word    (header_word),
      .tail_word      (tail_word),
      .header_words   (header_words),
      .header_shift   (header_shift),
      .data_words     (data_words),
      .has_data       (has_data),
      .last_word      (last_word),
      .harq           (harq),
      .tb_slot        (tb_slot)
    );
  end

  // output aligner
  // Tie data_next low. It only releases the first word of a block that begins with header words, and in that cycle
  // the free data_valid releases the word alike and steers nothing else, so no behavior of the aligner is lost.
  ulmac_lte_aligner aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .header_ready   (header_ready),
    .header_words   (header_words),
    .header_shift   (header_shift),
    .data_words     (data_words),
    .has_data       (has_data),
    .last_word      (last_word),
    .harq           (harq),
    .tb_slot        (tb_slot),
    .word_hot       (word_hot),
    .header_word    (header_word),
    .tail_word      (tail_word),
    .release_header (release_header),
    .data_valid     (data_valid),
    .data_next      (1'b0),
    .data_word      (data_word),
    .data_take      (data_take),
    .credit         (credit),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_harq      (word_harq),
    .word_tb_slot   (word_tb_slot)
  );

endmodule
