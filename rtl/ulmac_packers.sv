// Packers

module ulmac_packers
  import ulmac_pkg::*;
(
  input  logic                                                   clk_core,
  input  logic                                                   rst_n,
  input  logic                                                   nr_out_rst_n,
  input  logic                                                   scan_en,
  input  logic [NUM_PACKERS-1:0][3:0]                            list_write,
  input  logic [3:0]                                             header_write,
  input  logic [NUM_PACKERS-1:0][3:0][LIST_ENTRY_BITS-1:0]       list_entry,
  output logic [NUM_PACKERS-1:0][LIST_SPACE_BITS-1:0]            list_space,
  output logic                                                   nr_block_start,
  input  logic [WORD_BITS-1:0]                                   gat_nr,
  input  logic [WORD_BITS-1:0]                                   gat_lte,
  input  logic                                                   wr_next_valid,
  input  logic [BANK_BITS-1:0]                                   wr_next_bank,
  input  logic [ROW_BITS-1:0]                                    wr_next_row,
  input  logic [NUM_BANKS-1:0]                                   wr_lead_hot,
  input  logic [NUM_BANKS-1:0]                                   wr_yield_hot,
  output logic                                                   wr_hold,
  output logic [NUM_SLOTS*SLOT_BITS-1:0]                         slots_nr,
  output logic [NUM_SLOTS*SLOT_BITS-1:0]                         slots_lte,
  output logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]               done_select,
  output logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0]            done_index,
  output logic [NUM_PACKERS-1:0][DESC_PER_CHANNEL/8-1:0]         done_group,
  output logic [NUM_PACKERS-1:0][7:0]                            done_low,
  output logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]                  done_end_ptr,
  input  logic                                                   nr_tb_ready,
  output logic                                                   nr_tb_valid,
  output logic [WORD_BITS-1:0]                                   nr_tb_data,
  output logic                                                   nr_tb_last,
  output logic [HARQ_BITS-1:0]                                   nr_tb_harq,
  output logic [TB_SLOT_BITS-1:0]                                nr_tb_slot,
  input  logic                                                   lte_credit,
  output logic                                                   lte_word_valid,
  output logic [WORD_BITS-1:0]                                   lte_word_data,
  output logic                                                   lte_word_last,
  output logic [HARQ_BITS-1:0]                                   lte_word_harq,
  output logic [TB_SLOT_BITS-1:0]                                lte_word_slot
);

  // global word of the data write, and three times its row
  logic [WORD_INDEX_BITS-1:0] wr_next_word;
  logic [WORD_INDEX_BITS-2:0] wr_next_third;

  assign wr_next_word = {1'b0, wr_next_row, 2'b0} + {2'b0, wr_next_row, 1'b0} + WORD_INDEX_BITS'(wr_next_bank);
  assign wr_next_third = {1'b0, wr_next_row, 1'b0} + {2'b0, wr_next_row};

  // SDU lists
  logic                       nr_head_valid;
  logic [LIST_ENTRY_BITS-1:0] nr_head_entry;
  logic                       nr_head_room;
  logic                       nr_later_valid;
  logic [LIST_ENTRY_BITS-1:0] nr_later_entry;
  logic                       nr_later_take;
  logic                       lte_head_valid;
  logic [LIST_ENTRY_BITS-1:0] lte_head_entry;
  logic                       lte_head_room;
  logic                       lte_later_valid;
  logic [LIST_ENTRY_BITS-1:0] lte_later_entry;
  logic                       lte_later_take;

  ulmac_sdu_list #(
    .DEPTH     (NR_LIST_DEPTH),
    .BYPASS    (1'b0),
    .DATA_ONLY (1'b0)
  ) nr_list (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (list_write[PACKER_NR]),
    .entry      (list_entry[PACKER_NR]),
    .space      (list_space[PACKER_NR]),
    .head_valid (nr_head_valid),
    .head_entry (nr_head_entry),
    .room       (nr_head_room),
    .next_valid (nr_later_valid),
    .next_entry (nr_later_entry),
    .next_take  (nr_later_take)
  );

  // Size the LTE list for a block whose data stops at its first SDU to wait for the header
  // The list then takes up to 29 entries, the block's 32 SDU entries and end entry less the four items that the data planner queues. The depth is a multiple of four for the four write buses.
  localparam int LteListDepth = 32;

  // The LTE header builder reads the entries at the list's write ports, so the list keeps only the data planner's fields
  ulmac_sdu_list #(
    .DEPTH     (LteListDepth),
    .BYPASS    (1'b1),
    .DATA_ONLY (1'b1)
  ) lte_list (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (list_write[PACKER_LTE]),
    .entry      (list_entry[PACKER_LTE]),
    .space      (list_space[PACKER_LTE]),
    .head_valid (lte_head_valid),
    .head_entry (lte_head_entry),
    .room       (lte_head_room),
    .next_valid (lte_later_valid),
    .next_entry (lte_later_entry),
    .next_take  (lte_later_take)
  );

  // steps to the arbiter
  logic [NUM_PACKERS-1:0]                                                         issue;
  logic [NUM_PACKERS-1:0]                                                         step_valid;
  logic [NUM_PACKERS-1:0]                                                         step_ready;
  logic [NUM_PACKERS-1:0][STAMP_BITS-1:0]                                         step_stamp;
  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0]                                          step_slot_valid;
  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0]                                          step_slot_read;
  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0][BANK_BITS-1:0]                           step_slot_bank;
  logic [NUM_PACKERS-1:0][NUM_BANKS-1:0]                                          step_read_hot;
  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0][WORD_INDEX_BITS-1:0]                     step_slot_word;
  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0][NUM_ROTATIONS-1:0][ROTATION_BITS-1:0]    step_slot_rotation;
  logic [NUM_PACKERS-1:0][NUM_SLOTS*SLOT_BITS-1:0]                                slots;

  ulmac_packer_nr nr_packer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .out_rst_n          (nr_out_rst_n),
    .scan_en            (scan_en),
    .entry_valid        (nr_head_valid),
    .entry              (nr_head_entry),
    .entry_room         (nr_head_room),
    .later_valid        (nr_later_valid),
    .later_entry        (nr_later_entry),
    .later_take         (nr_later_take),
    .wr_next_valid      (wr_next_valid),
    .wr_next_word       (wr_next_word),
    .wr_next_bank       (wr_next_bank),
    .wr_next_third      (wr_next_third),
    .issue              (issue[PACKER_NR]),
    .step_valid         (step_valid[PACKER_NR]),
    .step_ready         (step_ready[PACKER_NR]),
    .step_stamp         (step_stamp[PACKER_NR]),
    .step_slot_valid    (step_slot_valid[PACKER_NR]),
    .step_slot_read     (step_slot_read[PACKER_NR]),
    .step_slot_bank     (step_slot_bank[PACKER_NR]),
    .step_read_hot      (step_read_hot[PACKER_NR]),
    .step_slot_word     (step_slot_word[PACKER_NR]),
    .step_slot_rotation (step_slot_rotation[PACKER_NR]),
    .gat                (gat_nr),
    .done_select        (done_select[PACKER_NR]),
    .done_index         (done_index[PACKER_NR]),
    .done_group         (done_group[PACKER_NR]),
    .done_low           (done_low[PACKER_NR]),
    .done_end_ptr       (done_end_ptr[PACKER_NR]),
    .block_start        (nr_block_start),
    .tb_ready           (nr_tb_ready),
    .tb_valid           (nr_tb_valid),
    .tb_data            (nr_tb_data),
    .tb_last            (nr_tb_last),
    .tb_harq            (nr_tb_harq),
    .tb_slot            (nr_tb_slot)
  );

  ulmac_packer_lte lte_packer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .header_write       (header_write),
    .list_entry         (list_entry[PACKER_LTE]),
    .entry_valid        (lte_head_valid),
    .entry              (lte_head_entry),
    .entry_room         (lte_head_room),
    .later_valid        (lte_later_valid),
    .later_entry        (lte_later_entry),
    .later_take         (lte_later_take),
    .wr_next_valid      (wr_next_valid),
    .wr_next_word       (wr_next_word),
    .wr_next_bank       (wr_next_bank),
    .wr_next_third      (wr_next_third),
    .issue              (issue[PACKER_LTE]),
    .step_valid         (step_valid[PACKER_LTE]),
    .step_ready         (step_ready[PACKER_LTE]),
    .step_stamp         (step_stamp[PACKER_LTE]),
    .step_slot_valid    (step_slot_valid[PACKER_LTE]),
    .step_slot_read     (step_slot_read[PACKER_LTE]),
    .step_slot_bank     (step_slot_bank[PACKER_LTE]),
    .step_read_hot      (step_read_hot[PACKER_LTE]),
    .step_slot_word     (step_slot_word[PACKER_LTE]),
    .step_slot_rotation (step_slot_rotation[PACKER_LTE]),
    .gat                (gat_lte),
    .done_select        (done_select[PACKER_LTE]),
    .done_index         (done_index[PACKER_LTE]),
    .done_group         (done_group[PACKER_LTE]),
    .done_low           (done_low[PACKER_LTE]),
    .done_end_ptr       (done_end_ptr[PACKER_LTE]),
    .credit             (lte_credit),
    .word_valid         (lte_word_valid),
    .word_data          (lte_word_data),
    .word_last          (lte_word_last),
    .word_harq          (lte_word_harq),
    .word_tb_slot       (lte_word_slot)
  );

  // bank arbiter and command registers
  ulmac_bank_arbiter arbiter (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .wr_lead_hot        (wr_lead_hot),
    .wr_yield_hot       (wr_yield_hot),
    .step_valid         (step_valid),
    .step_ready         (step_ready),
    .step_stamp         (step_stamp),
    .step_slot_valid    (step_slot_valid),
    .step_slot_read     (step_slot_read),
    .step_slot_bank     (step_slot_bank),
    .step_read_hot      (step_read_hot),
    .step_slot_word     (step_slot_word),
    .step_slot_rotation (step_slot_rotation),
    .issue              (issue),
    .wr_hold            (wr_hold),
    .slots              (slots)
  );

  assign slots_nr = slots[PACKER_NR];
  assign slots_lte = slots[PACKER_LTE];

endmodule
