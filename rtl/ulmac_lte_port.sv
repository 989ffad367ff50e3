// LTE port region

module ulmac_lte_port
  import ulmac_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     lte_grant_valid,
  input  logic [63:0]              lte_grant_data,
  output logic                     lte_grant_ready,
  output logic                     grant_valid_int,
  output logic                     grant_good_int,
  output logic [63:0]              grant_data_int,
  output logic [ROOM_BITS-1:0]     grant_room_int,
  input  logic                     grant_ready_int,
  input  logic [1:0]               grant_credit,
  input  logic                     lte_word_valid,
  input  logic [WORD_BITS-1:0]     lte_word_data,
  input  logic                     lte_word_last,
  input  logic [HARQ_BITS-1:0]     lte_word_harq,
  input  logic [TB_SLOT_BITS-1:0]  lte_word_slot,
  output logic                     lte_credit,
  output logic                     block_start,
  input  logic                     lte_tb_ready,
  output logic                     lte_tb_valid,
  output logic [WORD_BITS-1:0]     lte_tb_data,
  output logic                     lte_tb_last,
  output logic [HARQ_BITS-1:0]     lte_tb_harq,
  output logic [TB_SLOT_BITS-1:0]  lte_tb_slot
);

  localparam int GrantCredits = 4;
  localparam int CreditBits = $clog2(GrantCredits + 1);
  localparam int GrantEntries = GrantCredits - 1;
  localparam int WordEntries = LTE_PORT_DEPTH - 1;
  localparam int WordBits = WORD_BITS + 1 + HARQ_BITS + TB_SLOT_BITS;
  localparam int RoomOffset = 1;

  // Register the reset copy that gates the output valid and ready
  // It lives in this module so that the flop and its output inverter are placed with the port, beside the pins.
  logic out_rst_n;

  (* keep *) always_ff @(posedge clk_core) begin
    out_rst_n <= core_rst_n;
  end

  // Spend a credit per grant taken at the port and get it back when the scheduler lets the grant go
  // The port's valid and the returned credits arrive late, so both only select among counts worked out from the register.
  logic [CreditBits-1:0] credits;
  logic [CreditBits-1:0] credits_back;
  logic [CreditBits-1:0] credits_spent;
  logic                  grant_push;

  assign grant_push = lte_grant_valid & lte_grant_ready;

  always_comb begin
    case (grant_credit)
      2'd1: begin
        credits_back = credits + CreditBits'(1);
        credits_spent = credits;
      end
      2'd2: begin
        credits_back = credits + CreditBits'(2);
        credits_spent = credits + CreditBits'(1);
      end
      default: begin
        credits_back = credits;
        credits_spent = credits - CreditBits'(1);
      end
    endcase
  end

  // Ready stays high with a credit returned, two held, or one held and none spent
  logic grant_ready_held;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits <= CreditBits'(GrantCredits);
      grant_ready_held <= 1'b1;
    end else begin
      credits <= grant_push ? credits_spent : credits_back;
      grant_ready_held <= (grant_credit != '0) | (credits > CreditBits'(1)) | ((credits == CreditBits'(1)) & !grant_push);
    end
  end

  // Hold ready low in reset and raise it in the first cycle after
  assign lte_grant_ready = out_rst_n & grant_ready_held;

  // Check each grant at the pin
  // The scheduler takes the result from the head register, so that no logic of the check follows the strip.
  logic grant_good_in;

  assign grant_good_in = (lte_grant_data[GR_BYTES+:GRANT_BYTES_BITS] != '0) & !(|lte_grant_data[GRANT_BITS-1:GR_RESERVED]);

  // Grant skid buffer, a head register with three gated entries behind it
  // It cannot overflow, since each grant in it holds a credit. So a taken grant always finds the entry at the write
  // pointer free, and that entry loads it even when the grant goes straight to the head.
  logic                                grant_head_free;
  logic [GrantEntries-1:0]             grant_read;
  logic [GrantEntries-1:0]             grant_write;
  logic [$clog2(GrantEntries+1)-1:0]   grant_count;
  logic                                grant_stored;
  logic                                grant_refill;
  logic                                grant_direct;
  logic                                grant_store;
  logic [GrantEntries-1:0][63:0]       grant_entry;
  logic [GrantEntries-1:0]             grant_entry_good;
  logic [63:0]                         grant_next;
  logic                                grant_next_good;

  assign grant_head_free = !grant_valid_int | grant_ready_int;
  assign grant_stored = grant_count != '0;
  assign grant_refill = grant_head_free & grant_stored;
  assign grant_direct = grant_head_free & !grant_stored & grant_push;
  assign grant_store = grant_push & !grant_direct;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant_read <= GrantEntries'(1);
      grant_write <= GrantEntries'(1);
      grant_count <= '0;
      grant_valid_int <= 1'b0;
      grant_good_int <= 1'b0;
    end else begin
      if (grant_refill) begin
        grant_read <= {grant_read[GrantEntries-2:0], grant_read[GrantEntries-1]};
      end
      if (grant_store) begin
        grant_write <= {grant_write[GrantEntries-2:0], grant_write[GrantEntries-1]};
      end
      grant_count <= grant_count + ($clog2(GrantEntries+1))'(grant_store) - ($clog2(GrantEntries+1))'(grant_refill);
      if (grant_head_free) begin
        grant_valid_int <= grant_stored | grant_push;
        grant_good_int <= grant_next_good;
      end
    end
  end

  for (genvar i = 0; i < GrantEntries; i++) begin : g_grant_entry
    logic entry_clk;

    ulmac_clock_gate gate (
      .clk         (clk_core),
      .enable      (grant_push & grant_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      grant_entry[i] <= lte_grant_data;
      grant_entry_good[i] <= grant_good_in;
    end
  end

  // Refill the head from the oldest entry, or straight from the port when the entries are empty
  // The selects come from registers, and the scheduler's late ready reaches only the head's clock gate.
  always_comb begin
    grant_next = {64{!grant_stored}} & lte_grant_data;
    grant_next_good = !grant_stored & grant_push & grant_good_in;
    for (int i = 0; i < GrantEntries; i++) begin
      grant_next = grant_next | ({64{grant_stored & grant_read[i]}} & grant_entry[i]);
      grant_next_good = grant_next_good | (grant_stored & grant_read[i] & grant_entry_good[i]);
    end
  end

  logic grant_head_clk;

  ulmac_clock_gate grant_head_gate (
    .clk         (clk_core),
    .enable      (grant_head_free & (grant_stored | lte_grant_valid)),
    .test_enable (scan_en),
    .gated_clk   (grant_head_clk)
  );

  // Register the head's room, tb_bytes less the LTE offset, beside the grant, so that no adder follows the strip
  always_ff @(posedge grant_head_clk) begin
    grant_data_int <= grant_next;
    grant_room_int <= ROOM_BITS'(grant_next[GR_BYTES+:GRANT_BYTES_BITS]) - ROOM_BITS'(RoomOffset);
  end

  // Word FIFO towards the port, a head register with three gated entries behind it
  // The packers' word crosses the north strip and the port's ready comes late, so neither reaches a select of the
  // wide registers. A free head and the free entry at the write pointer load the incoming bus whether or not it
  // carries a word, and only the valid bit and the pointers decide whether the word counts.
  localparam int WordCountBits = $clog2(WordEntries + 1);

  logic                                word_head_free;
  logic [WordEntries-1:0]              word_read;
  logic [WordEntries-1:0]              word_write;
  logic [WordEntries-1:0]              write_before;
  logic [WordCountBits-1:0]            word_count;
  logic [WordCountBits-1:0]            count_before;
  logic                                word_arrived;
  logic                                word_added;
  logic                                head_held;
  logic                                word_shown;
  logic                                word_stored;
  logic                                word_full;
  logic                                word_refill;
  logic                                word_wait;
  logic [WordBits-1:0]                 word_in;
  logic [WordEntries-1:0][WordBits-1:0] word_entry;
  logic [WordBits-1:0]                 word_next;
  logic                                head_last;

  // Count the last cycle's word in now
  // The packers' valid crosses the whole strip, so it only goes into registers: whether a word arrived, and whether
  // it went into an entry. The count and the write pointer are kept as they were before that word, and the port's
  // valid as the head held it without that word.
  assign word_count = count_before + WordCountBits'(word_added);
  assign word_write = word_added ? {write_before[WordEntries-2:0], write_before[WordEntries-1]} : write_before;
  assign word_shown = head_held | word_arrived;

  // Hold valid low in reset
  assign lte_tb_valid = out_rst_n & word_shown;

  assign word_in = {lte_word_slot, lte_word_harq, lte_word_last, lte_word_data};
  assign word_head_free = !word_shown | lte_tb_ready;
  assign word_stored = word_count != '0;
  assign word_full = word_count == WordCountBits'(WordEntries);
  assign word_refill = word_head_free & word_stored;
  assign word_wait = word_stored | !word_head_free;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_read <= WordEntries'(1);
      write_before <= WordEntries'(1);
      count_before <= '0;
      head_held <= 1'b0;
      word_arrived <= 1'b0;
      word_added <= 1'b0;
    end else begin
      if (word_refill) begin
        word_read <= {word_read[WordEntries-2:0], word_read[WordEntries-1]};
      end
      write_before <= word_write;
      count_before <= word_count - WordCountBits'(word_refill);
      head_held <= word_head_free ? word_stored : word_shown;
      word_arrived <= lte_word_valid;
      word_added <= lte_word_valid & word_wait;
    end
  end

  // Load the free entry at the write pointer while a word would have to wait behind the head
  for (genvar i = 0; i < WordEntries; i++) begin : g_word_entry
    logic entry_clk;

    ulmac_clock_gate gate (
      .clk         (clk_core),
      .enable      (word_write[i] & !word_full & word_wait),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_entry[i] <= word_in;
    end
  end

  always_comb begin
    word_next = {WordBits{!word_stored}} & word_in;
    for (int i = 0; i < WordEntries; i++) begin
      word_next = word_next | ({WordBits{word_stored & word_read[i]}} & word_entry[i]);
    end
  end

  logic word_head_clk;

  ulmac_clock_gate word_head_gate (
    .clk         (clk_core),
    .enable      (word_head_free),
    .test_enable (scan_en),
    .gated_clk   (word_head_clk)
  );

  always_ff @(posedge word_head_clk) begin
    {lte_tb_slot, lte_tb_harq, head_last, lte_tb_data} <= word_next;
  end

  // Hold last low without a word, since the head register has no reset.
  assign lte_tb_last = lte_tb_valid & head_last;

  // Return word credits and pulse when the port accepts the first word of a block
  logic port_pop;
  logic first_word;

  assign port_pop = lte_tb_valid & lte_tb_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lte_credit <= 1'b0;
      first_word <= 1'b1;
      block_start <= 1'b0;
    end else begin
      lte_credit <= port_pop;
      if (port_pop) begin
        first_word <= head_last;
      end
      block_start <= port_pop & first_word;
    end
  end

endmodule
