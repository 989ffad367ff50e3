// Bank capture read reset mutant miter

module bank_capture_miter
  import ulmac_pkg::*;
#(
  parameter bit ASSUME = 1'b1
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [BANK_BITS-1:0]  bank_id,
  input logic [BCAST_BITS-1:0] bcast,
  input logic [CMD_BITS-1:0]   cmd_nr,
  input logic [CMD_BITS-1:0]   cmd_lte,
  input logic [WORD_BITS-1:0]  read_data
);

  localparam int OtherBits = 3 + LANE_BITS + WORD_BITS + 4 + 2 * ROW_BITS + DESC_BITS + 1 +
                             NUM_PACKERS * NUM_ROTATIONS * (1 + ROTATION_SETTING_BITS) + NUM_PACKERS * (2 + NUM_PF_POPS);

  logic [1:0][NUM_PACKERS-1:0]                 read;
  logic [1:0][NUM_PACKERS-1:0][WORD_BITS-1:0]  contribution;
  logic [1:0][OtherBits-1:0]                   other;

  // The SRAM output is shared, since both sides give the SRAMs the same pins, which the assertions check
  for (genvar m = 0; m < 2; m++) begin : g_side
    logic                                                                 prev_load;
    logic                                                                 write_first;
    logic                                                                 write_flush;
    logic [LANE_BITS-1:0]                                                 write_offset;
    logic [WORD_BITS-1:0]                                                 write_beat;
    logic                                                                 merge_read;
    logic                                                                 data_enable;
    logic                                                                 data_write;
    logic [ROW_BITS-1:0]                                                  data_row;
    logic                                                                 desc_enable;
    logic                                                                 desc_write;
    logic [ROW_BITS-1:0]                                                  desc_row;
    logic [DESC_BITS-1:0]                                                 desc_data;
    logic [NUM_PACKERS-1:0][NUM_ROTATIONS-1:0]                            rotate_enable;
    logic [NUM_PACKERS-1:0][NUM_ROTATIONS-1:0][ROTATION_SETTING_BITS-1:0] rotate_setting;
    logic [NUM_PACKERS-1:0]                                               push;
    logic [NUM_PACKERS-1:0][NUM_PF_POPS-1:0]                              pop;
    logic [NUM_PACKERS-1:0]                                               flush;

    if (m == 0) begin : g_unit
      ulmac_bank_capture capture (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .bank_id        (bank_id),
        .bcast          (bcast),
        .cmd_nr         (cmd_nr),
        .cmd_lte        (cmd_lte),
        .prev_load      (prev_load),
        .write_first    (write_first),
        .write_flush    (write_flush),
        .write_offset   (write_offset),
        .write_beat     (write_beat),
        .merge_read     (merge_read),
        .data_enable    (data_enable),
        .data_write     (data_write),
        .data_row       (data_row),
        .desc_enable    (desc_enable),
        .desc_write     (desc_write),
        .desc_row       (desc_row),
        .desc_data      (desc_data),
        .read           (read[m]),
        .rotate_enable  (rotate_enable),
        .rotate_setting (rotate_setting),
        .push           (push),
        .pop            (pop),
        .flush          (flush)
      );
    end else begin : g_unit
      ulmac_bank_capture_mutant capture (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .bank_id        (bank_id),
        .bcast          (bcast),
        .cmd_nr         (cmd_nr),
        .cmd_lte        (cmd_lte),
        .prev_load      (prev_load),
        .write_first    (write_first),
        .write_flush    (write_flush),
        .write_offset   (write_offset),
        .write_beat     (write_beat),
        .merge_read     (merge_read),
        .data_enable    (data_enable),
        .data_write     (data_write),
        .data_row       (data_row),
        .desc_enable    (desc_enable),
        .desc_write     (desc_write),
        .desc_row       (desc_row),
        .desc_data      (desc_data),
        .read           (read[m]),
        .rotate_enable  (rotate_enable),
        .rotate_setting (rotate_setting),
        .push           (push),
        .pop            (pop),
        .flush          (flush)
      );
    end

    for (genvar p = 0; p < NUM_PACKERS; p++) begin : g_packer
      ulmac_read_rotator rotator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .read           (read[m][p]),
        .rotate_enable  (rotate_enable[p]),
        .rotate_setting (rotate_setting[p]),
        .read_data      (read_data),
        .contribution   (contribution[m][p])
      );
    end

    assign other[m] = {prev_load, write_first, write_flush, write_offset, write_beat, merge_read, data_enable, data_write,
                       data_row, desc_enable, desc_write, desc_row, desc_data, rotate_enable, rotate_setting, push, pop,
                       flush};
  end

  // Start in reset, with the bank number held as the top ties it
  logic                 started = 1'b0;
  logic [BANK_BITS-1:0] bank_held;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    bank_held <= bank_id;
  end

  // Mark a read of this bank by the NR word planner since the reset
  logic [NUM_SLOTS-1:0] slot_hit;
  logic [NUM_SLOTS-1:0] slot_read;
  logic [NUM_SLOTS-1:0] slot_rotate;
  logic                 read_seen;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic [SLOT_BITS-1:0] slot;

    assign slot = cmd_nr[CM_SLOTS+s*SLOT_BITS+:SLOT_BITS];
    assign slot_hit[s] = slot[SL_VALID] & (slot[SL_BANK+:BANK_BITS] == bank_id);
    assign slot_read[s] = slot_hit[s] & slot[SL_READ];
    assign slot_rotate[s] = slot_hit[s] & (slot[SL_EN0] | slot[SL_EN1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else if (|slot_read) begin
      read_seen <= 1'b1;
    end
  end

  // The NR planner rotates a word in this bank only from a read in that step or an earlier one since the reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (bank_id == bank_held);
    end
    if (ASSUME & rst_n & (|slot_rotate)) begin
      assume ((|slot_read) | read_seen);
    end
  end

  // Every output of the capture but the read flag, and both contributions, agree in every cycle
  always_comb begin
    assert (other[0] == other[1]);
    assert (read[0][PACKER_LTE] == read[1][PACKER_LTE]);
    assert (contribution[0] == contribution[1]);
  end

endmodule
