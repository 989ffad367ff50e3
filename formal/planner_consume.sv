// Word planner head and consumed items

module planner_consume
  import ulmac_pkg::*;
#(
  parameter bit SUBHEADERS = 1'b1,
  parameter bit HEAD = 1'b0,
  parameter bit ASSUME = 1'b1
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic                           entry_valid,
  input logic [LIST_ENTRY_BITS-1:0]     entry,
  input logic                           later_valid,
  input logic [LIST_ENTRY_BITS-1:0]     later_entry,
  input logic                           wr_next_valid,
  input logic [WORD_INDEX_BITS-1:0]     wr_next_word,
  input logic [BANK_BITS-1:0]           wr_next_bank,
  input logic [WORD_INDEX_BITS-2:0]     wr_next_third,
  input logic                           step_issue,
  input logic                           close_ready
);

  // Hold the scan enable low, so that the clock gates follow their functional enables
  ulmac_word_planner #(
    .SUBHEADERS (SUBHEADERS)
  ) planner (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .later_valid        (later_valid),
    .later_entry        (later_entry),
    .wr_next_valid      (wr_next_valid),
    .wr_next_word       (wr_next_word),
    .wr_next_bank       (wr_next_bank),
    .wr_next_third      (wr_next_third),
    .step_issue         (step_issue),
    .close_ready        (close_ready),
    // verilator lint_off PINCONNECTEMPTY
    .entry_room         (),
    .later_take         (),
    .word_close         (),
    .step_valid         (),
    .step_slot_valid    (),
    .step_slot_read     (),
    .step_slot_bank     (),
    .step_read_hot      (),
    .step_slot_word     (),
    .step_slot_rotation (),
    .step_word_end      (),
    .step_last          (),
    .step_stamp         (),
    .step_harq          (),
    .step_tb_slot       (),
    .step_header        (),
    .step_done_valid    (),
    .step_done          ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Copy the head at the planner's HeadCopies and QueueDepth
  localparam int HeadCopies = 16;
  localparam int QueueDepth = 4;

  logic [HeadCopies-1:0][QueueDepth-1:0] head_hot;
  logic                                  head_valid;

  assign head_hot = planner.head_hot;

  // Check that each copy is one-hot and equal to copy 0
  always_comb begin
    head_valid = 1'b1;
    for (int c = 0; c < HeadCopies; c++) begin
      head_valid = head_valid & (head_hot[c] != '0) & ((head_hot[c] & (head_hot[c] - 1'b1)) == '0) &
                   (head_hot[c] == head_hot[0]);
    end
  end

  // Prove the head invariant from reset
  if (HEAD) begin : g_head
    logic started = 1'b0;

    always_ff @(posedge clk) begin
      started <= 1'b1;
    end

    always_comb begin
      if (!started) begin
        assume (!rst_n);
      end
    end

    always_comb begin
      if (started) begin
        assert (head_valid);
      end
    end

  // Compare the slot decisions with those taken from the selected items, as before 481c819
  // The first step leaves all registers free, so one step covers every state that meets the invariant.
  end else begin : g_consume
    logic old_two;
    logic old_one;

    always_comb begin
      if (ASSUME) begin
        assume (head_valid);
      end
    end

    assign old_two = (planner.tail_end_queued | planner.tail_pair) & planner.following.span_zero;
    assign old_one = !old_two & (planner.case_full | planner.case_tail | (planner.case_pad & planner.x_ends));

    always_comb begin
      assert (planner.consume_two == old_two);
      assert (planner.consume_one == old_one);
    end
  end

endmodule
