// Bank arbiter and command registers

module ulmac_bank_arbiter
  import ulmac_pkg::*;
(
  input  logic                                                                          clk,
  input  logic                                                                          rst_n,
  input  logic                                                                          scan_en,
  input  logic [NUM_BANKS-1:0]                                                          wr_lead_hot,
  input  logic [NUM_BANKS-1:0]                                                          wr_yield_hot,
  input  logic [NUM_PACKERS-1:0]                                                        step_valid,
  input  logic [NUM_PACKERS-1:0]                                                        step_ready,
  input  logic [NUM_PACKERS-1:0][STAMP_BITS-1:0]                                        step_stamp,
  input  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0]                                         step_slot_valid,
  input  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0]                                         step_slot_read,
  input  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0][BANK_BITS-1:0]                          step_slot_bank,
  input  logic [NUM_PACKERS-1:0][NUM_BANKS-1:0]                                         step_read_hot,
  input  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0][WORD_INDEX_BITS-1:0]                    step_slot_word,
  input  logic [NUM_PACKERS-1:0][NUM_SLOTS-1:0][NUM_ROTATIONS-1:0][ROTATION_BITS-1:0]   step_slot_rotation,
  output logic [NUM_PACKERS-1:0]                                                        issue,
  output logic                                                                          wr_hold,
  output logic [NUM_PACKERS-1:0][NUM_SLOTS*SLOT_BITS-1:0]                               slots
);

  // Check each step's read banks against the writes' banks and the other packer's reads
  // The planners register the read banks in one-hot form, and the writes' one-hot banks come from registers, so
  // each check is an AND and an OR from flops. A step waits for the banks of the leading writes, and the
  // input's write waits for the banks of the ready steps. The input never offers both kinds at once, so
  // neither decision waits for the other.
  logic [NUM_PACKERS-1:0] write_clash;
  logic [NUM_PACKERS-1:0] write_yield;
  logic [NUM_PACKERS-1:0] ready;
  logic                   packer_clash;

  for (genvar p = 0; p < NUM_PACKERS; p++) begin : g_ready
    assign write_clash[p] = |(step_read_hot[p] & wr_lead_hot);
    assign write_yield[p] = step_valid[p] & step_ready[p] & (|(step_read_hot[p] & wr_yield_hot));
    assign ready[p] = step_valid[p] & step_ready[p] & !write_clash[p];
  end

  // Hold the input's write for a ready step in its bank, even one that then loses the bank to the other packer
  assign wr_hold = |write_yield;

  assign packer_clash = |(step_read_hot[PACKER_NR] & step_read_hot[PACKER_LTE]);

  // Give the bank to the older block, NR on equal stamps
  // The stamps wrap, so the older block is the one whose distance to the other is below half the range. The
  // distance's sign is its top bits' difference and the borrow of the lower bits, which comes from a compare
  // of two kept groups rather than from a ripple.
  localparam int LowBits = 4;

  logic [STAMP_BITS-2:0] lte_low;
  logic [STAMP_BITS-2:0] nr_low;
  (* keep *) logic       low_less;
  (* keep *) logic       high_less;
  (* keep *) logic       high_same;
  logic                  nr_first;

  assign lte_low = step_stamp[PACKER_LTE][STAMP_BITS-2:0];
  assign nr_low = step_stamp[PACKER_NR][STAMP_BITS-2:0];
  assign low_less = lte_low[LowBits-1:0] < nr_low[LowBits-1:0];
  assign high_less = lte_low[STAMP_BITS-2:LowBits] < nr_low[STAMP_BITS-2:LowBits];
  assign high_same = lte_low[STAMP_BITS-2:LowBits] == nr_low[STAMP_BITS-2:LowBits];
  assign nr_first = !(step_stamp[PACKER_LTE][STAMP_BITS-1] ^ step_stamp[PACKER_NR][STAMP_BITS-1] ^
                      (high_less | (high_same & low_less)));
  assign issue[PACKER_NR] = ready[PACKER_NR] & (nr_first | !ready[PACKER_LTE] | !packer_clash);
  assign issue[PACKER_LTE] = ready[PACKER_LTE] & (!nr_first | !ready[PACKER_NR] | !packer_clash);

  // Load the command registers, rows from the global words
  // The late issue drives one clock gate per packer rather than a hold on every field.
  for (genvar p = 0; p < NUM_PACKERS; p++) begin : g_command
    logic command_clk;

    ulmac_clock_gate command_gate (
      .clk         (clk),
      .enable      (issue[p]),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
      logic [ROW_BITS-1:0] half;
      logic [ROW_BITS-1:0] row;
      logic [ROW_BITS:0]   borrow;

      // Divide the word less its bank by six exactly
      // A word and its bank have the same parity, so halving both first keeps the quotient.
      // The half is three times the row, so the row follows bit by bit from the bottom as
      // the half less twice the row, which is the product by 171 modulo 256 without a multiplier.
      assign half = step_slot_word[p][s][ROW_BITS:1] - ROW_BITS'(step_slot_bank[p][s][BANK_BITS-1:1]);

      always_comb begin
        borrow[0] = 1'b0;
        for (int i = 0; i < ROW_BITS; i++) begin
          logic twice;
          twice = (i == 0) ? 1'b0 : row[i-1];
          row[i] = half[i] ^ twice ^ borrow[i];
          borrow[i+1] = (!half[i] & (twice | borrow[i])) | (twice & borrow[i]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slots[p][s*SLOT_BITS+SL_VALID] <= 1'b0;
        end else begin
          slots[p][s*SLOT_BITS+SL_VALID] <= issue[p] & step_slot_valid[p][s];
        end
      end

      always_ff @(posedge command_clk) begin
        slots[p][s*SLOT_BITS+SL_BANK+:BANK_BITS] <= step_slot_bank[p][s];
        slots[p][s*SLOT_BITS+SL_READ] <= step_slot_read[p][s];
        slots[p][s*SLOT_BITS+SL_ROW+:ROW_BITS] <= row;
        slots[p][s*SLOT_BITS+SL_ROT0+:ROTATION_BITS] <= step_slot_rotation[p][s][0];
        slots[p][s*SLOT_BITS+SL_ROT1+:ROTATION_BITS] <= step_slot_rotation[p][s][1];
      end
    end
  end

endmodule
