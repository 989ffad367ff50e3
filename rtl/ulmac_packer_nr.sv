// NR packer

module ulmac_packer_nr
  import ulmac_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        rst_n,
  input  logic                                                        out_rst_n,
  input  logic                                                        scan_en,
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
  output logic                                                        block_start,
  input  logic                                                        tb_ready,
  output logic                                                        tb_valid,
  output logic [WORD_BITS-1:0]                                        tb_data,
  output logic                                                        tb_last,
  output logic [HARQ_BITS-1:0]                                        tb_harq,
  output logic [TB_SLOT_BITS-1:0]                                     tb_slot
);

  // word planner
  logic                     step_word_end;
  logic                     step_last;
  logic [HARQ_BITS-1:0]     step_harq;
  logic [TB_SLOT_BITS-1:0]  step_tb_slot;
  logic [1:0][GEN_BITS-1:0] step_header;
  logic [1:0]               step_done_valid;
  logic [1:0][DONE_BITS-1:0] step_done;

  ulmac_word_planner #(
    .SUBHEADERS (1'b1)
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
    .close_ready        (1'b0),
    // verilator lint_off PINCONNECTEMPTY
    .word_close         (),
    // verilator lint_on PINCONNECTEMPTY
    .step_valid         (step_valid),
    .step_slot_valid    (step_slot_valid),
    .step_slot_read     (step_slot_read),
    .step_slot_bank     (step_slot_bank),
    .step_read_hot      (step_read_hot),
    .step_slot_word     (step_slot_word),
    .step_slot_rotation (step_slot_rotation),
    .step_word_end      (step_word_end),
    .step_last          (step_last),
    .step_stamp         (step_stamp),
    .step_harq          (step_harq),
    .step_tb_slot       (step_tb_slot),
    .step_header        (step_header),
    .step_done_valid    (step_done_valid),
    .step_done          (step_done)
  );

  // Count FIFO room left after the words in flight
  logic [$clog2(NR_FIFO_DEPTH+1)-1:0] credits;
  logic                               credit_return;
  logic                               credit_take;
  logic                               done_room;

  assign credit_return = tb_valid & tb_ready;
  assign credit_take = issue & step_word_end;

  // Select the new count by the late port ready and issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= ($clog2(NR_FIFO_DEPTH+1))'(NR_FIFO_DEPTH);
    end else if (credit_return & !credit_take) begin
      credits <= credits + 1'b1;
    end else if (credit_take & !credit_return) begin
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

  // merge
  logic                    word_valid;
  logic [WORD_BITS-1:0]    word_data;
  logic                    word_last;
  logic [HARQ_BITS-1:0]    word_harq;
  logic [TB_SLOT_BITS-1:0] word_tb_slot;

  ulmac_step_merge #(
    .SUBHEADERS (1'b1)
  ) merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue         (issue),
    .close         (1'b0),
    // verilator lint_off PINCONNECTEMPTY
    .close_ready   (),
    // verilator lint_on PINCONNECTEMPTY
    .step_word_end (step_word_end),
    .step_last     (step_last),
    .step_harq     (step_harq),
    .step_tb_slot  (step_tb_slot),
    .step_header   (step_header),
    .gat           (gat),
    .word_valid    (word_valid),
    // verilator lint_off PINCONNECTEMPTY
    .word_next     (),
    // verilator lint_on PINCONNECTEMPTY
    .word_data     (word_data),
    .word_last     (word_last),
    .word_harq     (word_harq),
    .word_tb_slot  (word_tb_slot)
  );

  // output FIFO on the NR port
  logic fifo_last;

  ulmac_output_fifo #(
    .DEPTH (NR_FIFO_DEPTH),
    .WIDTH (WORD_BITS + 1 + HARQ_BITS + TB_SLOT_BITS)
  ) fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_rst_n (out_rst_n),
    .scan_en   (scan_en),
    .push      (word_valid),
    .push_data ({word_tb_slot, word_harq, word_last, word_data}),
    .out_valid (tb_valid),
    .out_data  ({tb_slot, tb_harq, fifo_last, tb_data}),
    .pop       (tb_ready)
  );

  // Hold last low without a word, since the head register has no reset.
  assign tb_last = tb_valid & fifo_last;

  // Pulse when the port accepts the first word of a block
  logic first_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_word <= 1'b1;
      block_start <= 1'b0;
    end else begin
      if (credit_return) begin
        first_word <= tb_last;
      end
      block_start <= credit_return & first_word;
    end
  end

endmodule
