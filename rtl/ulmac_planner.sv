// Block planner of one leg

module ulmac_planner
  import ulmac_pkg::*;
#(
  parameter int LEG = PACKER_NR
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic                                           grant_valid,
  input  logic [GRANT_FIELD_BITS-1:0]                    grant,
  input  logic [1:0][GRANT_BYTES_BITS-1:0]               next_bytes,
  output logic                                           grant_pop,
  input  logic [NUM_CHANNELS-1:0]                        enable,
  input  logic [NUM_CHANNELS-1:0]                        allowed,
  input  logic [NUM_CHANNELS-1:0]                        allowed_other,
  input  logic [NUM_CHANNELS-1:0]                        primary,
  input  logic [NUM_CHANNELS-1:0][NUM_CHANNELS-1:0]      ahead,
  input  logic [NUM_CHANNELS-1:0][5:0]                   lcid,
  input  logic [NUM_CHANNELS-1:0][16:0]                  fill_amount,
  input  logic [NUM_CHANNELS-1:0][19:0]                  bsd,
  input  logic                                           fill,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]   ring_base,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]   ring_size,
  input  logic [NUM_CHANNELS-1:0]                        split_active,
  input  logic [NUM_CHANNELS-1:0]                        chan_discard,
  input  logic [NUM_CHANNELS-1:0]                        chan_waiting,
  input  logic [NUM_CHANNELS-1:0]                        has_one,
  input  logic [NUM_CHANNELS-1:0]                        has_two,
  input  logic [NUM_CHANNELS-1:0][LEN_BITS-1:0]          window_head,
  input  logic [NUM_CHANNELS-1:0]                        appending,
  output logic                                           req,
  output logic [NUM_CHANNELS-1:0]                        req_select,
  output logic [CHAN_BITS-1:0]                           req_channel,
  output logic                                           want_head,
  output logic                                           want_two,
  output logic                                           want_second,
  input  logic [LEN_BITS-1:0]                            head_length,
  input  logic [LEN_BITS-1:0]                            second_length,
  input  logic [PAIR_BITS-1:0]                           pair_length,
  input  logic                                           got_head,
  input  logic                                           got_two,
  input  logic                                           got_second,
  input  logic                                           yield_head,
  input  logic [ADDR_BITS-1:0]                           first_ptr,
  input  logic [ADDR_BITS-1:0]                           second_ptr,
  input  logic [DESC_INDEX_BITS-1:0]                     first_index,
  input  logic [LIST_SPACE_BITS-1:0]                     list_space,
  input  logic                                           block_start,
  output logic [1:0]                                     list_write,
  output logic [1:0][LIST_ENTRY_BITS-1:0]                list_entry,
  output logic                                           drain_valid,
  output logic [CHAN_BITS-1:0]                           drain_channel,
  output logic [31:0]                                    blocks
);

  // Subheader sizes step up above 255 bytes for NR and above 127 bytes for LTE
  localparam logic [LEN_BITS-1:0] ShortLimit = (LEG == PACKER_NR) ? LEN_BITS'(255) : LEN_BITS'(127);
  localparam bit IsLte = (LEG == PACKER_LTE);

  typedef logic signed [ROOM_BITS-1:0]   room_t;
  typedef logic signed [BUCKET_BITS-1:0] bucket_t;

  // block state
  logic                         active;
  room_t                        room;
  room_t                        start_room;
  logic [COUNT_BITS-1:0]        sdu_count;
  logic [1:0]                   last_subheader;
  logic [NUM_CHANNELS-1:0]      passed;
  logic                         choice_valid;
  logic                         choice_found;
  logic                         choice_cancel;
  logic [NUM_CHANNELS-1:0]      choice_select;
  logic [CHAN_BITS-1:0]         choice_channel;
  logic [NUM_CHANNELS-1:0][BUCKET_BITS-1:0] bucket;
  logic [NUM_CHANNELS-1:0]      taken_select;
  logic [PAIR_BITS-1:0]         taken_bytes;
  logic                         apply;
  logic                         started;

  // entries not yet counted in list_space
  logic [1:0]                   rec_valid;
  logic                         rec_second;
  logic [1:0][LIST_ENTRY_BITS-1:0] rec_entry;
  logic [2:0]                   in_flight;
  logic                         space_one;
  logic                         space_two;

  assign in_flight = 3'(rec_valid[0]) + 3'(rec_valid[1]) + 3'(list_write[0]) + 3'(list_write[1]);
  assign space_one = list_space > LIST_SPACE_BITS'(in_flight);
  assign space_two = list_space > LIST_SPACE_BITS'(in_flight) + LIST_SPACE_BITS'(1);

  // Start a block only once the port has taken the previous block's first word, so the leg plans one block ahead
  logic starting;
  logic unstarted;

  assign starting = ~active & grant_valid & space_one & (~unstarted | block_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unstarted <= 1'b0;
    end else if (starting) begin
      unstarted <= 1'b1;
    end else if (block_start) begin
      unstarted <= 1'b0;
    end
  end

  // Keep room as the longest PDU that fits with a short subheader, so that each fit is one compare
  localparam int RoomOffset = IsLte ? 1 : 2;

  room_t [1:0] next_room;
  room_t [1:0] start_rooms;
  logic        popped;

  assign next_room[0] = room_t'(next_bytes[0]) - room_t'(RoomOffset);
  assign next_room[1] = room_t'(next_bytes[1]) - room_t'(RoomOffset);

  // Register the room of both possible queue heads and pick one after the pop, which comes late in the cycle
  always_ff @(posedge clk) begin
    start_rooms <= next_room;
    popped <= grant_pop;
  end

  assign start_room = popped ? start_rooms[1] : start_rooms[0];

  // channel flags from registered state
  logic [NUM_CHANNELS-1:0] serve;
  logic [NUM_CHANNELS-1:0] long_head;
  logic [NUM_CHANNELS-1:0] positive;
  logic                    positive_taken;

  assign serve = enable & allowed & ~chan_discard & (~allowed_other | primary | split_active);

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_flags
    assign long_head[c] = ~IsLte & (window_head[c] > ShortLimit);
    assign positive[c] = taken_select[c] ? positive_taken : (~bucket[c][BUCKET_BITS-1] & (|bucket[c][BUCKET_BITS-2:0]));
  end

  // Check every channel's head against the open block's room and against the grant's, which counts when the block starts
  logic [NUM_CHANNELS-1:0] fit_room;
  logic [NUM_CHANNELS-1:0] fit_start;
  logic [NUM_CHANNELS-1:0] fit_head;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fit
    assign fit_room[c] = fits(PAIR_BITS'(window_head[c]), room, long_head[c]);
    assign fit_start[c] = fits(PAIR_BITS'(window_head[c]), start_room, long_head[c]);
  end

  assign fit_head = active ? fit_room : fit_start;

  // Rank the servable channels whose head fits, and those waiting for a refill, which the allocation skips
  logic [NUM_CHANNELS-1:0] open;
  logic [NUM_CHANNELS-1:0] eligible;
  logic [NUM_CHANNELS-1:0] refill;

  assign open = serve & ~passed & has_one;
  assign refill = serve & ~passed & ~has_one & (chan_waiting | appending);
  assign eligible = (open & fit_head) | refill;

  logic [NUM_CHANNELS-1:0] winner;
  logic                    found;
  logic                    found_open;
  logic [CHAN_BITS-1:0]    winner_channel;

  // Channel i goes before channel j on its bucket, then on the priority order given by ahead
  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < NUM_CHANNELS; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & (~eligible[j] | (positive[i] & ~positive[j]) | (~(positive[i] ^ positive[j]) & ahead[i][j]));
        end
      end
    end
  end

  always_comb begin
    winner_channel = '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      winner_channel = winner_channel | ({CHAN_BITS{winner[i]}} & CHAN_BITS'(i));
    end
  end

  assign found = |eligible;
  assign choice_valid = choice_found & ~choice_cancel;
  assign found_open = |(open & fit_room);

  // Read the chosen channel's flags, bucket and LCID
  logic       chosen_open;
  logic       chosen_fit;
  logic       chosen_two;
  logic       chosen_taken;
  logic [5:0] lcid_chosen;
  bucket_t    bucket_chosen;

  always_comb begin
    chosen_open = 1'b0;
    chosen_fit = 1'b0;
    chosen_two = 1'b0;
    chosen_taken = 1'b0;
    lcid_chosen = '0;
    bucket_chosen = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      chosen_open = chosen_open | (choice_select[c] & open[c]);
      chosen_fit = chosen_fit | (choice_select[c] & fit_room[c]);
      chosen_two = chosen_two | (choice_select[c] & has_two[c]);
      chosen_taken = chosen_taken | (choice_select[c] & taken_select[c]);
      lcid_chosen = lcid_chosen | ({6{choice_select[c]}} & lcid[c]);
      bucket_chosen = bucket_chosen | bucket_t'({BUCKET_BITS{choice_select[c]}} & bucket[c]);
    end
  end

  // Check that the chosen bucket, less a take still pending on it, stays above zero after a length
  logic [PAIR_BITS-1:0] pending;
  logic                 positive_chosen;
  logic                 above_head;
  logic                 above_second;
  logic                 above_pair;

  assign pending = chosen_taken ? taken_bytes : '0;
  assign positive_chosen = stays(bucket_chosen, pending, '0);
  assign above_head = stays(bucket_chosen, pending, PAIR_BITS'(head_length));
  assign above_second = stays(bucket_chosen, pending, PAIR_BITS'(second_length));
  assign above_pair = stays(bucket_chosen, pending, pair_length);

  // Fit the second PDU and the pair of the chosen channel, the pair with the first one's full subheader
  logic  long_first;
  logic  long_next;
  logic  strict_next;
  logic  fit_second;
  logic  fit_pair;
  room_t pair_left;

  assign long_first = head_length > ShortLimit;
  assign long_next = second_length > ShortLimit;
  assign strict_next = ~IsLte & long_next;
  assign pair_left = room - room_t'(head_length) - room_t'(second_length) - room_t'(2) - room_t'(long_first) - room_t'(strict_next);
  assign fit_second = fits(PAIR_BITS'(second_length), room, strict_next);
  assign fit_pair = ~pair_left[ROOM_BITS-1];

  // Request the chosen channel, so that the windows resolve both legs on their chosen channels
  logic full;
  logic limit_one;
  logic limit_two;

  assign full = IsLte & (sdu_count == COUNT_BITS'(LTE_MAX_SDUS));
  assign limit_one = ~IsLte | (sdu_count < COUNT_BITS'(LTE_MAX_SDUS));
  assign limit_two = ~IsLte | (sdu_count < COUNT_BITS'(LTE_MAX_SDUS - 1));
  assign req = choice_valid & space_one & limit_one & chosen_open;
  assign want_head = req & chosen_fit;
  assign want_two = space_two & limit_two & want_head & chosen_two & fit_pair & (~positive_chosen | above_head);
  assign want_second = req & chosen_two & fit_second;
  assign req_select = choice_select;
  assign req_channel = choice_channel;

  // outcome
  logic took;
  logic cancel;
  logic closing;
  logic pass_now;

  assign took = got_head | got_two | got_second;
  assign pass_now = req & ((yield_head & chosen_two & ~fit_second) | (~chosen_fit & ~(yield_head & chosen_two)));
  assign cancel = positive_chosen & ((got_head & ~above_head) | (got_two & ~above_pair) | (got_second & ~above_second));
  // Keep the block open while a channel waits for a refill, also after a cancel dropped the choice of it
  assign closing = active & space_one & (full | (~found_open & ~choice_valid & ~(|refill)));
  assign grant_pop = closing;

  // subheader bytes of the taken SDUs
  logic [2:0] extra_head;
  logic [2:0] extra_second;
  logic [2:0] extra_pair;

  assign extra_head = 3'd2 + 3'(long_first);
  assign extra_second = 3'd2 + 3'(long_next);
  assign extra_pair = 3'd4 + 3'(long_first) + 3'(long_next);

  // block registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      passed <= '0;
      choice_found <= 1'b0;
      choice_cancel <= 1'b0;
      started <= 1'b0;
      blocks <= '0;
    end else begin
      if (starting) begin
        active <= 1'b1;
      end else if (closing) begin
        active <= 1'b0;
      end

      if (closing) begin
        passed <= '0;
      end else begin
        passed <= passed | ({NUM_CHANNELS{pass_now}} & choice_select);
      end

      choice_found <= (starting | (active & ~closing)) & found;
      choice_cancel <= cancel;
      started <= starting;
      blocks <= blocks + 32'(started);
    end
  end

  // Clear the choice while no block is open
  // The windows take the choice without a valid, and the start room behind it
  // is unset until the first grant, so an idle leg must choose no channel.
  always_ff @(posedge clk) begin
    choice_select <= winner & {NUM_CHANNELS{starting | active}};
    choice_channel <= winner_channel & {CHAN_BITS{starting | active}};

    if (starting) begin
      room <= start_room;
      sdu_count <= '0;
      last_subheader <= '0;
    end else begin
      if (got_two) begin
        room <= room - room_t'(pair_length) - room_t'(extra_pair);
        sdu_count <= sdu_count + COUNT_BITS'(2);
        last_subheader <= long_next ? 2'd3 : 2'd2;
      end else if (got_head) begin
        room <= room - room_t'(head_length) - room_t'(extra_head);
        sdu_count <= sdu_count + COUNT_BITS'(1);
        last_subheader <= long_first ? 2'd3 : 2'd2;
      end else if (got_second) begin
        room <= room - room_t'(second_length) - room_t'(extra_second);
        sdu_count <= sdu_count + COUNT_BITS'(1);
        last_subheader <= long_next ? 2'd3 : 2'd2;
      end
    end
  end

  // Keep the prefetch on the best eligible channel, which a waiting channel can be
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_channel <= '0;
    end else if (found) begin
      drain_valid <= 1'b1;
      drain_channel <= winner_channel;
    end
  end

  // Record what a take subtracts from the chosen bucket and subtract it in the next cycle
  logic [PAIR_BITS-1:0] take_bytes;

  assign take_bytes = got_two ? pair_length : (got_head ? PAIR_BITS'(head_length) : PAIR_BITS'(second_length));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_select <= '0;
    end else begin
      taken_select <= choice_select & {NUM_CHANNELS{positive_chosen & took}};
    end
    taken_bytes <= take_bytes;
  end

  // Apply a fill in the cycle after the fill cycle, with the amount and BSD that the scheduler holds from it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= fill;
    end
  end

  logic [NUM_CHANNELS-1:0][BUCKET_BITS-1:0] filled;
  logic [NUM_CHANNELS-1:0]                  capped;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fill
    logic signed [BUCKET_BITS:0] sum;
    logic signed [BUCKET_BITS:0] over;

    // Compare the fill with BSD apart from the sum, so that the cap does not wait for the adder
    assign sum = $signed({bucket[c][BUCKET_BITS-1], bucket[c]}) + $signed({5'b00000, fill_amount[c]});
    assign over = $signed({2'b00, bsd[c]}) - $signed({bucket[c][BUCKET_BITS-1], bucket[c]}) - $signed({5'b00000, fill_amount[c]});
    assign capped[c] = over[BUCKET_BITS];
    assign filled[c] = capped[c] ? BUCKET_BITS'(bsd[c]) : sum[BUCKET_BITS-1:0];
  end

  // Subtract a pending take after the fill of the same cycle, from the taken channel's own values
  bucket_t     bucket_taken;
  logic [16:0] amount_taken;
  logic [19:0] bsd_taken;
  logic        capped_taken;
  bucket_t     plus_taken;
  bucket_t     fill_taken;
  bucket_t     cap_taken;
  bucket_t     keep_taken;

  always_comb begin
    bucket_taken = '0;
    amount_taken = '0;
    bsd_taken = '0;
    capped_taken = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      bucket_taken = bucket_taken | bucket_t'({BUCKET_BITS{taken_select[c]}} & bucket[c]);
      amount_taken = amount_taken | ({17{taken_select[c]}} & fill_amount[c]);
      bsd_taken = bsd_taken | ({20{taken_select[c]}} & bsd[c]);
      capped_taken = capped_taken | (taken_select[c] & capped[c]);
    end
  end

  assign fill_taken = bucket_taken + bucket_t'(amount_taken) - bucket_t'(taken_bytes);
  assign cap_taken = bucket_t'(bsd_taken) - bucket_t'(taken_bytes);
  assign keep_taken = bucket_taken - bucket_t'(taken_bytes);
  assign plus_taken = !apply ? keep_taken : (capped_taken ? cap_taken : fill_taken);
  assign positive_taken = above(bucket_taken, taken_bytes);

  // Load a bucket through a clock gate only when it is filled or loses a take
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_bucket
    logic bucket_clk;

    ulmac_clock_gate bucket_gate (
      .clk         (clk),
      .enable      (~rst_n | apply | taken_select[c]),
      .test_enable (scan_en),
      .gated_clk   (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      if (!rst_n) begin
        bucket[c] <= '0;
      end else if (taken_select[c]) begin
        bucket[c] <= plus_taken;
      end else begin
        bucket[c] <= filled[c];
      end
    end
  end

  // entries generated this cycle
  logic [LIST_ENTRY_BITS-1:0] block_entry;
  logic [LIST_ENTRY_BITS-1:0] end_entry;
  logic [LIST_ENTRY_BITS-1:0] first_entry;
  logic [LIST_ENTRY_BITS-1:0] second_entry;
  logic [GRANT_BYTES_BITS-1:0] remainder;

  assign remainder = IsLte ? GRANT_BYTES_BITS'(room + room_t'(last_subheader)) : GRANT_BYTES_BITS'(room + room_t'(2));
  assign block_entry = {LE_KIND_BLOCK, (LIST_ENTRY_BITS-2-GRANT_FIELD_BITS)'(0), grant};
  assign end_entry = {LE_KIND_END, (LIST_ENTRY_BITS-2-COUNT_BITS-GRANT_BYTES_BITS)'(0), remainder, sdu_count};
  assign first_entry = {LE_KIND_SDU, choice_channel, first_index, lcid_chosen, (2*WORD_INDEX_BITS)'(0), first_ptr, head_length};
  assign second_entry = {LE_KIND_SDU, choice_channel, first_index + DESC_INDEX_BITS'(1), lcid_chosen, (2*WORD_INDEX_BITS)'(0), second_ptr, second_length};

  logic rec_first;

  assign rec_first = starting | closing | took;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      rec_second <= 1'b0;
    end else begin
      rec_valid[0] <= rec_first;
      rec_valid[1] <= got_two;
      rec_second <= got_second;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      rec_entry[0] <= block_entry;
    end else if (closing) begin
      rec_entry[0] <= end_entry;
    end else begin
      rec_entry[0] <= first_entry;
    end
    rec_entry[1] <= second_entry;
  end

  // Take the second PDU's record for port 0 when the leg got only the second PDU
  logic [1:0][LIST_ENTRY_BITS-1:0] record;

  assign record[0] = rec_second ? rec_entry[1] : rec_entry[0];
  assign record[1] = rec_entry[1];

  // Look up the ring of the recorded channel once, since both SDU records of a cycle name the same channel
  logic [CHAN_BITS-1:0]       rec_channel;
  logic [WORD_INDEX_BITS-1:0] base;
  logic [WORD_INDEX_BITS-1:0] size;
  logic [WORD_INDEX_BITS-1:0] last;

  assign rec_channel = rec_entry[1][LE_CHANNEL+:CHAN_BITS];

  always_comb begin
    base = '0;
    size = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      base = base | ({WORD_INDEX_BITS{rec_channel == CHAN_BITS'(c)}} & ring_base[c]);
      size = size | ({WORD_INDEX_BITS{rec_channel == CHAN_BITS'(c)}} & ring_size[c]);
    end
  end

  assign last = base + size - WORD_INDEX_BITS'(1);

  // Turn the ring byte of an SDU into global words
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [LIST_ENTRY_BITS-1:0] entry;

    always_comb begin
      entry = record[p];
      if (record[p][LE_KIND+:2] == LE_KIND_SDU) begin
        entry[LE_WORD+:WORD_INDEX_BITS] = record[p][LE_WORD+:WORD_INDEX_BITS] + base;
        entry[LE_RING_FIRST+:WORD_INDEX_BITS] = base;
        entry[LE_RING_LAST+:WORD_INDEX_BITS] = last;
      end
    end

    always_ff @(posedge clk) begin
      list_entry[p] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write <= '0;
    end else begin
      list_write <= rec_valid;
    end
  end

  // length fits a room threshold, with one byte more when strict
  function automatic logic fits(input logic [PAIR_BITS-1:0] length, input room_t threshold, input logic strict);
    logic below;
    below = strict ? (length < threshold[PAIR_BITS-1:0]) : (length <= threshold[PAIR_BITS-1:0]);
    fits = ~threshold[ROOM_BITS-1] & ((|threshold[ROOM_BITS-2:PAIR_BITS]) | below);
  endfunction

  // bucket stays above zero after a length
  function automatic logic above(input bucket_t value, input logic [PAIR_BITS-1:0] length);
    above = ~value[BUCKET_BITS-1] & ((|value[BUCKET_BITS-2:PAIR_BITS]) | (value[PAIR_BITS-1:0] > length));
  endfunction

  // bucket stays above zero after a pending take and a length
  function automatic logic stays(input bucket_t value, input logic [PAIR_BITS-1:0] earlier, input logic [PAIR_BITS-1:0] length);
    logic signed [BUCKET_BITS:0] left;
    left = $signed({value[BUCKET_BITS-1], value}) - $signed({1'b0, 8'd0, earlier}) - $signed({1'b0, 8'd0, length});
    stays = ~left[BUCKET_BITS] & (|left[BUCKET_BITS-1:0]);
  endfunction

endmodule
