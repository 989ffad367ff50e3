// LTE packer

module ulmac_packer_lte
  import ulmac_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        rst_n,
  input  logic                                                        scan_en,
  input  logic [3:0]                                                  header_write,
  input  logic [3:0][LIST_ENTRY_BITS-1:0]                             list_entry,
  input  logic                                                        entry_valid,
  input  logic [LIST_ENTRY_BITS-1:0]                                  entry,
  output logic                                                        entry_room,
  input  logic                                                        later_valid,
  input  logic [LIST_ENTRY_BITS-1:0]                                  later_entry,
  output logic                                                        later_take,
  input  logic                                                        wr_next_valid,
  input  logic [WORD_INDEX_BITS-1:0]                                  wr_next_word,
  input  logic [BANK_BITS-1:0]                                        wr_next_bank,
  input  logic [WORD_INDEX_BITS-2:0]                                  wr_next_third,
  input  logic                                                        issue,
  output logic                                                        step_valid,
  output logic                                                        step_ready,
  output logic [STAMP_BITS-1:0]                                       step_stamp,
  output logic [NUM_SLOTS-1:0]                                        step_slot_valid,
  output logic [NUM_SLOTS-1:0]                                        step_slot_read,
  output logic [NUM_SLOTS-1:0][BANK_BITS-1:0]                         step_slot_bank,
  output logic [NUM_BANKS-1:0]                                        step_read_hot,
  output logic [NUM_SLOTS-1:0][WORD_INDEX_BITS-1:0]                   step_slot_word,
  output logic [NUM_SLOTS-1:0][NUM_ROTATIONS-1:0][ROTATION_BITS-1:0]  step_slot_rotation,
  input  logic [WORD_BITS-1:0]                                        gat,
  output logic [NUM_CHANNELS-1:0]                                     done_select,
  output logic [DESC_INDEX_BITS-1:0]                                  done_index,
  output logic [DESC_PER_CHANNEL/8-1:0]                               done_group,
  output logic [7:0]                                                  done_low,
  output logic [ADDR_BITS-1:0]                                        done_end_ptr,
  input  logic                                                        credit,
  output logic                                                        word_valid,
  output logic [WORD_BITS-1:0]                                        word_data,
  output logic                                                        word_last,
  output logic [HARQ_BITS-1:0]                                        word_harq,
  output logic [TB_SLOT_BITS-1:0]                                     word_tb_slot
);

  // data stream planner without subheaders
  logic                      step_word_end;
  logic [1:0]                step_done_valid;
  logic [1:0][DONE_BITS-1:0] step_done;
  logic                      close_ready;
  logic                      word_close;
  logic                      merge_close_ready;
  logic                      close_taken;

  ulmac_word_planner #(
    .SUBHEADERS (1'b0)
  ) planner (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .entry_room         (entry_room),
    .later_valid        (later_valid),
    .later_entry        (later_entry),
    .later_take         (later_take),
    .wr_next_valid      (wr_next_valid),
    .wr_next_word       (wr_next_word),
    .wr_next_bank       (wr_next_bank),
    .wr_next_third      (wr_next_third),
    .step_issue         (issue),
    .close_ready        (close_ready),
    .word_close         (word_close),
    .step_valid         (step_valid),
    .step_slot_valid    (step_slot_valid),
    .step_slot_read     (step_slot_read),
    .step_slot_bank     (step_slot_bank),
    .step_read_hot      (step_read_hot),
    .step_slot_word     (step_slot_word),
    .step_slot_rotation (step_slot_rotation),
    .step_word_end      (step_word_end),
    // verilator lint_off PINCONNECTEMPTY
    .step_last          (),
    .step_stamp         (step_stamp),
    .step_harq          (),
    .step_tb_slot       (),
    .step_header        (),
    // verilator lint_on PINCONNECTEMPTY
    .step_done_valid    (step_done_valid),
    .step_done          (step_done)
  );

  // Count data FIFO room left after the words in flight
  // A close without a step ends a word as well, so it takes a credit in the cycle in which it reaches the merge.
  localparam int CreditBits = $clog2(LTE_FIFO_DEPTH + 1);

  logic [CreditBits-1:0] credits;
  logic                  data_take;
  logic                  credit_take;
  logic                  done_room;

  assign credit_take = (issue & step_word_end) | close_taken;
  assign close_ready = (credits != '0) & (step_valid | merge_close_ready);

  // Register the close towards the merge, so that the late issue, which the close's decision includes, ends in one flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_taken <= 1'b0;
    end else begin
      close_taken <= word_close;
    end
  end

  // Select the new count by the late issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CreditBits'(LTE_FIFO_DEPTH);
    end else if (data_take & !credit_take) begin
      credits <= credits + 1'b1;
    end else if (credit_take & !data_take) begin
      credits <= credits - 1'b1;
    end
  end

  assign step_ready = (!step_word_end | (credits != '0)) & (!(|step_done_valid) | done_room);

  // done events
  ulmac_done_queue done_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (step_done_valid),
    .issue        (issue),
    .push_record  (step_done),
    .room         (done_room),
    .done_select  (done_select),
    .done_index   (done_index),
    .done_group   (done_group),
    .done_low     (done_low),
    .done_end_ptr (done_end_ptr)
  );

  // merge of the data stream
  logic                 merged_valid;
  logic                 merged_next;
  logic [WORD_BITS-1:0] merged_data;

  ulmac_step_merge #(
    .SUBHEADERS (1'b0)
  ) merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue         (issue),
    .close         (close_taken),
    .close_ready   (merge_close_ready),
    .step_word_end (step_word_end),
    .step_last     (1'b0),
    .step_harq     ('0),
    .step_tb_slot  ('0),
    .step_header   ('0),
    .gat           (gat),
    .word_valid    (merged_valid),
    .word_next     (merged_next),
    .word_data     (merged_data),
    // verilator lint_off PINCONNECTEMPTY
    .word_last     (),
    .word_harq     (),
    .word_tb_slot  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Hand a merged word straight to the aligner when the FIFO is empty
  logic                 fifo_valid;
  logic [WORD_BITS-1:0] fifo_data;
  logic                 data_valid;
  logic [WORD_BITS-1:0] data_word;
  logic                 merged_only;

  assign merged_only = merged_valid & !fifo_valid;
  assign data_valid = fifo_valid | merged_valid;
  assign data_word = ({WORD_BITS{fifo_valid}} & fifo_data) | ({WORD_BITS{merged_only}} & merged_data);

  // Leave the FIFO's valid ungated by reset
  // It feeds the aligner, not a pin: the LTE port gates its own outputs, and everything that a
  // valid in the first cycle of a reset could change is cleared at the same edge. Gated, it put the
  // packers' reset tree on the aligner's data path.
  ulmac_output_fifo #(
    .DEPTH (LTE_FIFO_DEPTH),
    .WIDTH (WORD_BITS)
  ) fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_rst_n (1'b1),
    .scan_en   (scan_en),
    .push      (merged_valid & (fifo_valid | !data_take)),
    .push_data (merged_data),
    .out_valid (fifo_valid),
    .out_data  (fifo_data),
    .pop       (data_take & fifo_valid)
  );

  // header builder, fed by the list's write ports
  logic                        header_ready;
  logic [WORD_BYTES/4-1:0][3:0] word_hot;
  logic [WORD_BITS-1:0]        header_word;
  logic [WORD_BITS-1:0]        tail_word;
  logic [1:0]                  header_words;
  logic [LANE_BITS-1:0]        header_shift;
  logic [BLOCK_WORD_BITS-1:0]  data_words;
  logic                        has_data;
  logic [BLOCK_WORD_BITS-1:0]  last_word;
  logic [HARQ_BITS-1:0]        harq;
  logic [TB_SLOT_BITS-1:0]     tb_slot;
  logic                        release_header;

  ulmac_lte_header header (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (header_write),
    .entry          (list_entry),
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

  // output aligner
  ulmac_lte_aligner aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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
    .data_next      (merged_next),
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
