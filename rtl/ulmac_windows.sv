// Channel windows and sequence ownership

module ulmac_windows
  import ulmac_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,
  input  logic                                                app_direct_valid,
  input  logic [CHAN_BITS-1:0]                                app_direct_channel,
  input  logic [LEN_BITS-1:0]                                 app_direct_length,
  input  logic [NUM_PACKERS-1:0]                              app_valid,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]               app_channel,
  input  logic [NUM_PACKERS-1:0][1:0]                         app_count,
  input  logic [NUM_PACKERS-1:0][1:0][LEN_BITS-1:0]           app_length,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]        ring_size,
  input  logic [NUM_CHANNELS-1:0]                             ring_empty,
  input  logic [NUM_CHANNELS-1:0]                             chan_discard,
  input  logic [NUM_CHANNELS-1:0]                             primary_lte,
  output logic [NUM_CHANNELS-1:0]                             has_one,
  output logic [NUM_CHANNELS-1:0]                             has_two,
  output logic [NUM_CHANNELS-1:0][LEN_BITS-1:0]               window_head,
  output logic [NUM_CHANNELS-1:0]                             appending,
  input  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]            select,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]               channel,
  input  logic [NUM_PACKERS-1:0]                              req,
  input  logic [NUM_PACKERS-1:0]                              want_head,
  input  logic [NUM_PACKERS-1:0]                              want_two,
  input  logic [NUM_PACKERS-1:0]                              want_second,
  output logic [NUM_PACKERS-1:0][LEN_BITS-1:0]                head_length,
  output logic [NUM_PACKERS-1:0][LEN_BITS-1:0]                second_length,
  output logic [NUM_PACKERS-1:0][PAIR_BITS-1:0]               pair_length,
  output logic [NUM_PACKERS-1:0]                              got_head,
  output logic [NUM_PACKERS-1:0]                              got_two,
  output logic [NUM_PACKERS-1:0]                              got_second,
  output logic [NUM_PACKERS-1:0]                              yield_head,
  output logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]               first_ptr,
  output logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]               second_ptr,
  output logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0]         first_index,
  output logic [NUM_PACKERS-1:0]                              take_valid,
  output logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]               take_channel,
  output logic [NUM_PACKERS-1:0][1:0]                         take_count,
  output logic [NUM_PACKERS-1:0][LEN_BITS:0]                  take_bytes
);

  // The first two lengths sit in registers, the other 14 in a ring of two banks
  localparam int RingSlots = WINDOW_DEPTH - 2;
  localparam int BankSlots = RingSlots / 2;
  localparam int SlotBits = $clog2(BankSlots);

  logic [NUM_CHANNELS-1:0][WINDOW_COUNT_BITS-1:0] count;
  logic [NUM_CHANNELS-1:0][LEN_BITS-1:0]          window_second;
  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]         own_ptr;
  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS-1:0]   own_index;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_flags
    assign has_one[c] = (count[c] != '0);
    assign has_two[c] = (count[c][WINDOW_COUNT_BITS-1:1] != '0);
  end

  // Read the chosen channel of each leg
  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]       chosen_ptr;
  logic [NUM_PACKERS-1:0][WORD_INDEX_BITS-1:0] chosen_size;
  logic                                        chosen_primary_lte;

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_read
    always_comb begin
      head_length[l] = '0;
      second_length[l] = '0;
      chosen_ptr[l] = '0;
      chosen_size[l] = '0;
      first_index[l] = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        head_length[l] = head_length[l] | ({LEN_BITS{select[l][c]}} & window_head[c]);
        second_length[l] = second_length[l] | ({LEN_BITS{select[l][c]}} & window_second[c]);
        chosen_ptr[l] = chosen_ptr[l] | ({ADDR_BITS{select[l][c]}} & own_ptr[c]);
        chosen_size[l] = chosen_size[l] | ({WORD_INDEX_BITS{select[l][c]}} & ring_size[c]);
        first_index[l] = first_index[l] | ({DESC_INDEX_BITS{select[l][c]}} & own_index[c]);
      end
    end
  end

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_pair
    assign pair_length[l] = PAIR_BITS'(head_length[l]) + PAIR_BITS'(second_length[l]);
  end

  assign chosen_primary_lte = |(select[PACKER_NR] & primary_lte);

  // Give the head to the primary leg and the next PDU to the other leg when both request one channel
  logic                   same;
  logic                   shared;
  logic [NUM_PACKERS-1:0] is_primary;
  logic [NUM_PACKERS-1:0] took;
  logic [NUM_PACKERS-1:0] past_both;

  assign same = (channel[PACKER_NR] == channel[PACKER_LTE]);
  assign shared = req[PACKER_NR] & req[PACKER_LTE] & same;
  assign is_primary[PACKER_NR] = shared & ~chosen_primary_lte;
  assign is_primary[PACKER_LTE] = shared & chosen_primary_lte;
  assign yield_head[PACKER_NR] = is_primary[PACKER_LTE] & want_head[PACKER_LTE];
  assign yield_head[PACKER_LTE] = is_primary[PACKER_NR] & want_head[PACKER_NR];

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_leg
    assign got_second[l] = yield_head[l] & want_second[l];
    assign got_two[l] = ~yield_head[l] & ~is_primary[l] & want_two[l];
    assign got_head[l] = ~yield_head[l] & want_head[l] & (is_primary[l] | ~want_two[l]);
    assign took[l] = got_head[l] | got_two[l] | got_second[l];
  end

  // A channel that both legs take from loses two PDUs
  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_past
    assign past_both[l] = got_two[l] | (shared & took[PACKER_NR] & took[PACKER_LTE]);
  end

  // Count what both legs take from each leg's chosen channel, also when only the other leg requested it
  logic [NUM_PACKERS-1:0] lose_one;
  logic [NUM_PACKERS-1:0] lose_two;

  assign lose_one[PACKER_NR] = took[PACKER_NR] | (same & took[PACKER_LTE]);
  assign lose_one[PACKER_LTE] = took[PACKER_LTE] | (same & took[PACKER_NR]);
  assign lose_two[PACKER_NR] = past_both[PACKER_NR] | (same & past_both[PACKER_LTE]);
  assign lose_two[PACKER_LTE] = past_both[PACKER_LTE] | (same & past_both[PACKER_NR]);

  // Advance the chosen channel's ring byte past its head PDU and past its first two PDUs
  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]       next_ptr;
  logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0] next_index;

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_advance
    logic [ADDR_BITS:0]   ring_bytes;
    logic [ADDR_BITS-1:0] sum_one;
    logic [ADDR_BITS-1:0] sum_two;
    logic [ADDR_BITS:0]   wrap_one;
    logic [ADDR_BITS:0]   wrap_two;
    logic [ADDR_BITS-1:0] past_two;

    assign ring_bytes = {1'b0, chosen_size[l], 5'd0};
    assign sum_one = chosen_ptr[l] + ADDR_BITS'(head_length[l]);
    assign sum_two = chosen_ptr[l] + ADDR_BITS'(head_length[l]) + ADDR_BITS'(second_length[l]);
    assign wrap_one = {1'b0, chosen_ptr[l]} + (ADDR_BITS+1)'(head_length[l]) - ring_bytes;
    assign wrap_two = {1'b0, chosen_ptr[l]} + (ADDR_BITS+1)'(head_length[l]) + (ADDR_BITS+1)'(second_length[l]) - ring_bytes;
    assign second_ptr[l] = wrap_one[ADDR_BITS] ? sum_one : wrap_one[ADDR_BITS-1:0];
    assign past_two = wrap_two[ADDR_BITS] ? sum_two : wrap_two[ADDR_BITS-1:0];
    assign first_ptr[l] = chosen_ptr[l];
    assign next_ptr[l] = lose_two[l] ? past_two : (lose_one[l] ? second_ptr[l] : chosen_ptr[l]);
    assign next_index[l] = lose_two[l] ? first_index[l] + DESC_INDEX_BITS'(2) : (lose_one[l] ? first_index[l] + DESC_INDEX_BITS'(1) : first_index[l]);
  end

  // take events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= '0;
    end else begin
      take_valid <= took;
    end
  end

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_take
    always_ff @(posedge clk) begin
      take_channel[l] <= channel[l];
      take_count[l] <= got_two[l] ? 2'd2 : 2'd1;
      if (got_two[l]) begin
        take_bytes[l] <= pair_length[l];
      end else if (got_second[l]) begin
        take_bytes[l] <= {1'b0, second_length[l]};
      end else begin
        take_bytes[l] <= {1'b0, head_length[l]};
      end
    end
  end

  // per channel state
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    // appends
    logic                 direct_hit;
    logic [1:0]           engine_hit;
    logic [1:0]           added;
    logic [LEN_BITS-1:0]  add_first;
    logic [LEN_BITS-1:0]  add_second;

    assign direct_hit = app_direct_valid & (app_direct_channel == CHAN_BITS'(c));
    assign engine_hit[0] = app_valid[0] & (app_channel[0] == CHAN_BITS'(c));
    assign engine_hit[1] = app_valid[1] & (app_channel[1] == CHAN_BITS'(c));
    assign appending[c] = direct_hit | engine_hit[0] | engine_hit[1];

    always_comb begin
      if (direct_hit) begin
        added = 2'd1;
        add_first = app_direct_length;
        add_second = app_length[0][1];
      end else if (engine_hit[0]) begin
        added = app_count[0];
        add_first = app_length[0][0];
        add_second = app_length[0][1];
      end else if (engine_hit[1]) begin
        added = app_count[1];
        add_first = app_length[1][0];
        add_second = app_length[1][1];
      end else begin
        added = 2'd0;
        add_first = app_length[1][0];
        add_second = app_length[1][1];
      end
    end

    // removals
    logic remove_two;
    logic remove_one;

    assign remove_two = (select[PACKER_NR][c] & lose_two[PACKER_NR]) | (select[PACKER_LTE][c] & lose_two[PACKER_LTE]);
    assign remove_one = ((select[PACKER_NR][c] & lose_one[PACKER_NR]) | (select[PACKER_LTE][c] & lose_one[PACKER_LTE])) & ~remove_two;

    // Keep the ring head at window position 2 and the write slot at the position of count
    logic [SlotBits-1:0] head_slot;
    logic                head_odd;
    logic [SlotBits-1:0] tail_slot;
    logic                tail_odd;
    logic [1:0][BankSlots-1:0][LEN_BITS-1:0] bank;

    // Read window positions 2 and 3, one from each bank
    logic [SlotBits-1:0] even_read;
    logic [LEN_BITS-1:0] even_value;
    logic [LEN_BITS-1:0] odd_value;
    logic [LEN_BITS-1:0] third;
    logic [LEN_BITS-1:0] fourth;

    assign even_read = (head_odd && (head_slot == SlotBits'(BankSlots - 1))) ? '0 : head_slot + SlotBits'(head_odd);

    always_comb begin
      even_value = '0;
      odd_value = '0;
      for (int i = 0; i < BankSlots; i++) begin
        even_value = even_value | ({LEN_BITS{even_read == SlotBits'(i)}} & bank[0][i]);
        odd_value = odd_value | ({LEN_BITS{head_slot == SlotBits'(i)}} & bank[1][i]);
      end
    end
    assign third = head_odd ? odd_value : even_value;
    assign fourth = head_odd ? even_value : odd_value;

    // Select the new head lengths from the held lengths and the appends, on the count and the removals
    logic                          keep;
    logic [4:0]                    above;
    logic [3:0]                    equal;
    logic [4:0]                    head_from;
    logic [4:0]                    second_from;
    logic [4:0][LEN_BITS-1:0]      head_source;
    logic [4:0][LEN_BITS-1:0]      second_source;

    assign keep = ~remove_one & ~remove_two;

    for (genvar i = 0; i < 4; i++) begin : g_count
      assign above[i] = (count[c] > WINDOW_COUNT_BITS'(i));
      assign equal[i] = (count[c] == WINDOW_COUNT_BITS'(i));
    end

    assign above[4] = 1'b0;
    assign head_source = {add_second, add_first, third, window_second[c], window_head[c]};
    assign second_source = {add_second, add_first, fourth, third, window_second[c]};
    assign head_from[0] = keep & above[0];
    assign head_from[1] = remove_one & above[1];
    assign head_from[2] = remove_two & above[2];
    assign head_from[3] = (keep & equal[0]) | (remove_one & equal[1]) | (remove_two & equal[2]);
    assign head_from[4] = (remove_one & ~above[0]) | (remove_two & ~above[1]);
    assign second_from[0] = keep & above[1];
    assign second_from[1] = remove_one & above[2];
    assign second_from[2] = remove_two & above[3];
    assign second_from[3] = (keep & equal[1]) | (remove_one & equal[2]) | (remove_two & equal[3]);
    assign second_from[4] = (keep & ~above[0]) | (remove_one & ~above[1]) | (remove_two & ~above[2]);

    always_ff @(posedge clk) begin
      window_head[c] <= pick(head_from, head_source);
      window_second[c] <= pick(second_from, second_source);
    end

    // Add the appends to the count ahead of the removals, which come late in the cycle
    logic [WINDOW_COUNT_BITS-1:0]      count_more;
    logic [1:0][WINDOW_COUNT_BITS-1:0] count_less;

    assign count_more = count[c] + WINDOW_COUNT_BITS'(added);
    assign count_less[0] = count_more - WINDOW_COUNT_BITS'(1);
    assign count_less[1] = count_more - WINDOW_COUNT_BITS'(2);

    always_ff @(posedge clk) begin
      if (!rst_n || chan_discard[c]) begin
        count[c] <= '0;
        {head_slot, head_odd} <= '0;
        {tail_slot, tail_odd} <= {SlotBits'(BankSlots - 1), 1'b0};
      end else begin
        count[c] <= remove_two ? count_less[1] : (remove_one ? count_less[0] : count_more);
        {head_slot, head_odd} <= step(head_slot, head_odd, {remove_two, remove_one});
        {tail_slot, tail_odd} <= step(tail_slot, tail_odd, added);
      end
    end

    // Write the appends at the tail through one clock gate per slot, the first into the bank of the tail slot
    logic [SlotBits-1:0]      even_write;
    logic [1:0]               write;
    logic [1:0][LEN_BITS-1:0] write_length;

    assign even_write = (tail_odd && (tail_slot == SlotBits'(BankSlots - 1))) ? '0 : tail_slot + SlotBits'(tail_odd);
    assign write[0] = tail_odd ? (added == 2'd2) : (added != 2'd0);
    assign write[1] = tail_odd ? (added != 2'd0) : (added == 2'd2);
    assign write_length[0] = tail_odd ? add_second : add_first;
    assign write_length[1] = tail_odd ? add_first : add_second;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar i = 0; i < BankSlots; i++) begin : g_slot
        logic slot_clk;

        ulmac_clock_gate slot_gate (
          .clk         (clk),
          .enable      (write[b] & ((b == 0) ? (even_write == SlotBits'(i)) : (tail_slot == SlotBits'(i)))),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          bank[b][i] <= write_length[b];
        end
      end
    end

    // Load the ownership pointers of a chosen channel through a clock gate, cleared at reset and once a discarded ring is empty
    logic clear;
    logic own_clk;

    assign clear = ~rst_n | (chan_discard[c] & ring_empty[c]);

    ulmac_clock_gate own_gate (
      .clk         (clk),
      .enable      (clear | select[PACKER_NR][c] | select[PACKER_LTE][c]),
      .test_enable (scan_en),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      if (clear) begin
        own_ptr[c] <= '0;
        own_index[c] <= '0;
      end else if (select[PACKER_NR][c]) begin
        own_ptr[c] <= next_ptr[PACKER_NR];
        own_index[c] <= next_index[PACKER_NR];
      end else begin
        own_ptr[c] <= next_ptr[PACKER_LTE];
        own_index[c] <= next_index[PACKER_LTE];
      end
    end
  end

  // one-hot select
  function automatic logic [LEN_BITS-1:0] pick(input logic [4:0] from, input logic [4:0][LEN_BITS-1:0] source);
    pick = '0;
    for (int i = 0; i < 5; i++) begin
      pick = pick | ({LEN_BITS{from[i]}} & source[i]);
    end
  endfunction

  // Step a slot pointer by one or two within the ring
  function automatic logic [SlotBits:0] step(input logic [SlotBits-1:0] slot, input logic odd, input logic [1:0] amount);
    logic [SlotBits-1:0] next_slot;
    next_slot = (slot == SlotBits'(BankSlots - 1)) ? '0 : slot + SlotBits'(1);
    case (amount)
      2'd1:    step = {odd ? next_slot : slot, ~odd};
      2'd2:    step = {next_slot, odd};
      default: step = {slot, odd};
    endcase
  endfunction

endmodule
