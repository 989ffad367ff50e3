// Descriptor prefetch engine

module ulmac_prefetch_engine
  import ulmac_pkg::*;
#(
  parameter bit YIELD = 1'b0
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         drain_valid,
  input  logic [CHAN_BITS-1:0]                         drain_channel,
  input  logic [NUM_CHANNELS-1:0]                      other_claim,
  input  logic [NUM_BANKS-1:0]                         other_banks,
  input  logic                                         dw_next_valid,
  input  logic [BANK_BITS-1:0]                         dw_next_bank,
  input  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   wr_index,
  input  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   fetch_index,
  input  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   win_index,
  input  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   own_index,
  input  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]       win_ptr,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0] ring_base,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0] ring_size,
  input  logic [NUM_CHANNELS-1:0]                      chan_discard,
  input  logic [NUM_CHANNELS-1:0]                      discard_next,
  input  logic [NUM_CHANNELS-1:0]                      backlogged,
  input  logic [NUM_CHANNELS-1:0]                      starved,
  input  logic                                         queued_valid,
  input  logic [CHAN_BITS-1:0]                         queued_channel,
  input  logic                                         app_direct_valid,
  input  logic [CHAN_BITS-1:0]                         app_direct_channel,
  input  logic [NUM_PACKERS-1:0]                       take_valid,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]        take_channel,
  input  logic [NUM_PACKERS-1:0][2:0]                  take_count,
  input  logic [DRET_BITS-1:0]                         dret,
  output logic [CMD_BITS-CM_PF_REQ-1:0]                pf,
  output logic                                         app_valid,
  output logic [CHAN_BITS-1:0]                         app_channel,
  output logic [1:0]                                   app_count,
  output logic [1:0][LEN_BITS-1:0]                     app_length,
  output logic [NUM_CHANNELS-1:0]                      claim,
  output logic [NUM_BANKS-1:0]                         request_banks,
  output logic [1:0]                                   requests,
  output logic                                         leave,
  output logic [ADDR_BITS-1:0]                         leave_ptr,
  output logic [1:0]                                   desc_errors
);

  localparam int IndexBits = DESC_INDEX_BITS + 1;
  localparam int CreditBits = $clog2(PREFETCH_DEPTH + 1);
  localparam int QueueBits = $clog2(NUM_BANKS * PREFETCH_DEPTH + 1);
  localparam int SpaceBits = $clog2(WINDOW_DEPTH + 1);
  localparam int PopField = CM_PF_POP - CM_PF_REQ;
  localparam int FlushField = CM_PF_FLUSH - CM_PF_REQ;

  typedef enum logic [2:0] {
    Idle,
    Start,
    Load,
    Serve,
    Leave,
    Done
  } state_t;

  state_t state;
  state_t state_next;

  // served channel
  logic [CHAN_BITS-1:0]        channel;
  logic [NUM_CHANNELS-1:0]     channel_select;
  logic                        channel_off;

  // Find a channel to serve
  logic [NUM_CHANNELS-1:0] drain_select;
  logic                    drain_ok;
  logic                    drain_other;
  logic [NUM_CHANNELS-1:0] starved_free;
  logic [NUM_CHANNELS-1:0] starved_first;
  logic [NUM_CHANNELS-1:0] pick_select;
  logic                    pick_valid;
  logic [CHAN_BITS-1:0]    pick_channel;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      drain_select[c] = drain_valid & (drain_channel == CHAN_BITS'(c));
    end
  end

  assign drain_ok = |(drain_select & ~chan_discard & backlogged & ~other_claim);
  assign drain_other = drain_ok & ~(|(drain_select & channel_select));
  assign starved_free = starved & ~chan_discard & ~other_claim & ~channel_select;
  assign starved_first = starved_free & ~(starved_free - 1'b1);
  assign pick_select = drain_ok ? drain_select : starved_first;
  assign pick_valid = drain_ok | (|starved_free);

  always_comb begin
    pick_channel = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pick_channel = pick_channel | ({CHAN_BITS{pick_select[c]}} & CHAN_BITS'(c));
    end
  end

  // Read the ring state of the claimed channel
  logic [IndexBits-1:0]       sel_wr;
  logic [IndexBits-1:0]       sel_fetch;
  logic [IndexBits-1:0]       sel_win;
  logic [IndexBits-1:0]       sel_own;
  logic [ADDR_BITS-1:0]       sel_ptr;
  logic [WORD_INDEX_BITS-1:0] sel_base;
  logic [WORD_INDEX_BITS-1:0] sel_size;

  always_comb begin
    sel_wr = '0;
    sel_fetch = '0;
    sel_win = '0;
    sel_own = '0;
    sel_ptr = '0;
    sel_base = '0;
    sel_size = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      sel_wr = sel_wr | ({IndexBits{channel_select[c]}} & wr_index[c]);
      sel_fetch = sel_fetch | ({IndexBits{channel_select[c]}} & fetch_index[c]);
      sel_win = sel_win | ({IndexBits{channel_select[c]}} & win_index[c]);
      sel_own = sel_own | ({IndexBits{channel_select[c]}} & own_index[c]);
      sel_ptr = sel_ptr | ({ADDR_BITS{channel_select[c]}} & win_ptr[c]);
      sel_base = sel_base | ({WORD_INDEX_BITS{channel_select[c]}} & ring_base[c]);
      sel_size = sel_size | ({WORD_INDEX_BITS{channel_select[c]}} & ring_size[c]);
    end
  end

  // events of the claimed channel
  logic                 in_start;
  logic                 tracking;
  logic                 direct_hit;
  logic                 queued_hit;
  logic [2:0]           take_step;

  assign in_start = state == Start;
  assign tracking = (state != Idle) & ~in_start;
  assign direct_hit = tracking & app_direct_valid & (app_direct_channel == channel);
  assign queued_hit = tracking & queued_valid & (queued_channel == channel);
  assign take_step = ({3{take_valid[0] & (take_channel[0] == channel)}} & 3'(take_count[0])) +
                     ({3{take_valid[1] & (take_channel[1] == channel)}} & 3'(take_count[1]));

  // tracking registers
  logic [IndexBits-1:0]                   avail;
  logic [SpaceBits-1:0]                   space;
  logic [DESC_INDEX_BITS-1:0]             request_index;
  logic [DESC_INDEX_BITS-1:0]             request_after;
  logic [BANK_BITS-1:0]                   request_bank;
  logic [ROW_BITS-1:0]                    request_row;
  logic [DESC_INDEX_BITS-1:0]             pop_index;
  logic [BANK_BITS-1:0]                   pop_bank;
  logic [BANK_BITS-1:0]                   wrap_bank;
  logic [ROW_BITS-1:0]                    wrap_row;
  logic [QueueBits-1:0]                   unpopped;
  logic [SpaceBits-1:0]                   outstanding;
  logic [NUM_BANKS-1:0][CreditBits-1:0]   credits;
  logic [ADDR_BITS-1:0]                   ptr;
  logic [ADDR_BITS-1:0]                   base_addr;
  logic [ADDR_BITS-1:0]                   ring_bytes;

  // Step a descriptor location by one and by two indices, for indices that do not wrap
  function automatic logic [BANK_BITS-1:0] next_bank(
    input logic [BANK_BITS-1:0] bank
  );
    return (bank == BANK_BITS'(NUM_BANKS - 1)) ? '0 : bank + 1'b1;
  endfunction

  function automatic logic [BANK_BITS+ROW_BITS-1:0] next_location(
    input logic [BANK_BITS-1:0] bank,
    input logic [ROW_BITS-1:0]  row
  );
    return {next_bank(bank), (bank == BANK_BITS'(NUM_BANKS - 1)) ? row + 1'b1 : row};
  endfunction

  function automatic logic [BANK_BITS+ROW_BITS-1:0] skip_location(
    input logic [BANK_BITS-1:0] bank,
    input logic [ROW_BITS-1:0]  row
  );
    if (bank >= BANK_BITS'(NUM_BANKS - 2)) begin
      return {bank - BANK_BITS'(NUM_BANKS - 2), row + 1'b1};
    end else begin
      return {bank + 2'd2, row};
    end
  endfunction

  // Keep the location after the request location in registers as well, since the second request's bank
  // decides the other engine's requests. The two steps from it test the index for the ring's last two
  // entries directly rather than through an adder.
  logic [BANK_BITS-1:0]          request_bank_1;
  logic [ROW_BITS-1:0]           request_row_1;
  logic [BANK_BITS-1:0]          request_bank_2;
  logic [ROW_BITS-1:0]           request_row_2;
  logic [BANK_BITS-1:0]          request_bank_3;
  logic [ROW_BITS-1:0]           request_row_3;
  logic [BANK_BITS+ROW_BITS-1:0] wrap_step;
  logic                          next_at_last;
  logic                          second_at_last;
  logic [BANK_BITS-1:0]          pop_bank_1;
  logic [BANK_BITS-1:0]          pop_bank_2;

  assign wrap_step = next_location(wrap_bank, wrap_row);
  assign next_at_last = request_index == DESC_INDEX_BITS'(DESC_PER_CHANNEL - 2);
  assign second_at_last = request_index == DESC_INDEX_BITS'(DESC_PER_CHANNEL - 3);
  assign {request_bank_2, request_row_2} = next_at_last ? {wrap_bank, wrap_row} :
                                           next_location(request_bank_1, request_row_1);
  assign {request_bank_3, request_row_3} = second_at_last ? {wrap_bank, wrap_row} :
                                           next_at_last ? wrap_step : skip_location(request_bank_1, request_row_1);
  assign pop_bank_1 = (&pop_index) ? wrap_bank : next_bank(pop_bank);
  assign pop_bank_2 = (pop_index == DESC_INDEX_BITS'(DESC_PER_CHANNEL - 2)) ? wrap_bank : next_bank(pop_bank_1);

  // Keep the two request banks in one-hot form as well, where a step to the next bank is a rotation
  logic [NUM_BANKS-1:0] request_hot_0;
  logic [NUM_BANKS-1:0] request_hot_1;
  logic [NUM_BANKS-1:0] request_hot_2;
  logic [NUM_BANKS-1:0] request_hot_3;
  logic [NUM_BANKS-1:0] wrap_hot;

  function automatic logic [NUM_BANKS-1:0] bank_hot(
    input logic [BANK_BITS-1:0] bank
  );
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_hot[b] = bank == BANK_BITS'(b);
    end
  endfunction

  function automatic logic [NUM_BANKS-1:0] rotate_hot(
    input logic [NUM_BANKS-1:0] hot,
    input int                   step
  );
    return (hot << step) | (hot >> (NUM_BANKS - step));
  endfunction

  assign request_hot_2 = next_at_last ? wrap_hot : rotate_hot(request_hot_1, 1);
  assign request_hot_3 = second_at_last ? wrap_hot : next_at_last ? rotate_hot(wrap_hot, 1) : rotate_hot(request_hot_1, 2);

  // Request up to two descriptors in banks free of other reads
  logic [NUM_BANKS-1:0] blocked;
  logic [NUM_BANKS-1:0] credit_free;
  logic                 request_0;
  logic                 request_1;
  logic [1:0]           request_step;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      blocked[b] = (dw_next_valid & (dw_next_bank == BANK_BITS'(b))) | (YIELD & other_banks[b]);
      credit_free[b] = credits[b] != CreditBits'(PREFETCH_DEPTH);
    end
  end

  // Offer the banks that this engine may request before the write block, so that the yielding engine
  // need not wait for the other's decision. A write to the first bank then also keeps the yielding engine
  // off the second bank, which costs it at most that cycle.
  logic                 serve_ok;
  logic [NUM_BANKS-1:0] offer_0;
  logic [NUM_BANKS-1:0] offer_1;

  assign offer_0 = {NUM_BANKS{serve_ok & (avail != '0)}} & request_hot_0 & credit_free;
  assign offer_1 = {NUM_BANKS{(|offer_0) & (avail > IndexBits'(1))}} & request_hot_1 & credit_free;
  assign request_banks = offer_0 | offer_1;

  assign request_0 = |(offer_0 & ~blocked);
  assign request_1 = request_0 & (|(offer_1 & ~blocked));
  assign request_step = 2'(request_0) + 2'(request_1);

  // Pop in index order from the second cycle after the request
  logic [QueueBits-1:0] ready_entries;
  logic                 pop_0;
  logic                 pop_1;
  logic [1:0]           pop_step;

  // Count the room that this cycle's take events report, which the window already holds
  logic [SpaceBits-1:0] space_now;

  assign space_now = space + SpaceBits'(take_step);
  assign pop_0 = serve_ok & (ready_entries != '0) & (space_now != '0);
  assign pop_1 = pop_0 & (ready_entries > QueueBits'(1)) & (space_now > SpaceBits'(1));
  assign pop_step = 2'(pop_0) + 2'(pop_1);

  // returns
  logic [DRET_BITS-1:0] returned;
  logic                 return_0;
  logic                 return_1;
  logic [1:0]           return_step;
  logic [1:0]           app_return;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= dret;
    end
  end

  // Copy the valid flags for the appends
  // Keep the copies and the flags, since synthesis merges equal registers back into one. The first flag
  // takes the channel going off from the same terms as channel_off, so the append's valid leaves a flop.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_return <= '0;
    end else begin
      app_return <= {dret[DRET_SLOT_BITS+DR_VALID], dret[DR_VALID] & ~(|(channel_select & discard_next))};
    end
  end

  assign return_0 = returned[DR_VALID];
  assign return_1 = returned[DRET_SLOT_BITS+DR_VALID];
  assign return_step = 2'(return_0) + 2'(return_1);

  assign app_valid = app_return[0];
  assign app_count = {app_return[1], ~app_return[1]};
  assign app_length[0] = returned[DR_DESC+DESC_LEN_LSB+:LEN_BITS];
  assign app_length[1] = returned[DRET_SLOT_BITS+DR_DESC+DESC_LEN_LSB+:LEN_BITS];

  // Add the lengths of each return pair
  logic                 sum_valid;
  logic                 sum_two;
  logic [LEN_BITS:0]    sum_bytes;
  logic [LEN_BITS-1:0]  sum_first;
  logic [ADDR_BITS+1:0] sum_over;
  logic [ADDR_BITS+1:0] first_over;
  logic [1:0][ADDR_BITS-1:0] sum_addr;
  logic [1:0]                sum_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= return_0;
    end
  end

  always_ff @(posedge clk) begin
    sum_two <= return_1;
    sum_bytes <= {1'b0, app_length[0]} + ({LEN_BITS+1{return_1}} & {1'b0, app_length[1]});
    sum_first <= app_length[0];
    // Subtract the ring's size here, so that the pointer steps below need one adder each way
    sum_over <= (ADDR_BITS+2)'(app_length[0]) + (ADDR_BITS+2)'({LEN_BITS{return_1}} & app_length[1]) -
                (ADDR_BITS+2)'(ring_bytes);
    first_over <= (ADDR_BITS+2)'(app_length[0]) - (ADDR_BITS+2)'(ring_bytes);
    // Check the channel and parity at once, since the channel stays until every check is done
    for (int k = 0; k < NUM_PF_POPS; k++) begin
      sum_addr[k] <= returned[k*DRET_SLOT_BITS+DR_DESC+DESC_ADDR_LSB+:ADDR_BITS];
      sum_bad[k] <= (returned[k*DRET_SLOT_BITS+DR_DESC+DESC_CHAN_LSB+:CHAN_BITS] != channel) |
                    (^returned[k*DRET_SLOT_BITS+DR_DESC+:DESC_BITS]);
    end
  end

  // Advance a ring pointer with wrap, given the amount and the amount less the ring's size
  function automatic logic [ADDR_BITS-1:0] ring_add(
    input logic [ADDR_BITS-1:0] pointer,
    input logic [LEN_BITS:0]    amount,
    input logic [ADDR_BITS+1:0] over
  );
    logic [ADDR_BITS:0]   plain;
    logic [ADDR_BITS+1:0] folded;

    plain = {1'b0, pointer} + (ADDR_BITS+1)'(amount);
    folded = {2'b00, pointer} + over;
    return folded[ADDR_BITS+1] ? plain[ADDR_BITS-1:0] : folded[ADDR_BITS-1:0];
  endfunction

  // state machine
  logic idle_here;
  logic switch_away;
  logic returns_done;
  logic yield_now;
  logic choose;

  assign idle_here = (avail == '0) & (unpopped == '0) & (outstanding == '0) & ~sum_valid;
  assign switch_away = drain_other | channel_off | (idle_here & ~drain_ok & (|starved_free));
  assign returns_done = (outstanding == '0) & ~return_0 & ~sum_valid;
  assign yield_now = YIELD & (|(other_claim & channel_select));
  assign choose = (state == Idle) | (state == Done);

  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (pick_valid) begin
          state_next = Start;
        end
      end
      Start: begin
        state_next = yield_now ? Idle : Load;
      end
      Load: begin
        if (!direct_hit) begin
          state_next = Serve;
        end
      end
      Serve: begin
        if (switch_away) begin
          state_next = Leave;
        end
      end
      Leave: begin
        if (returns_done) begin
          state_next = Done;
        end
      end
      // Pick the next channel while leaving, so that a moved drain is served a cycle sooner
      Done: begin
        state_next = pick_valid ? Start : Idle;
      end
      default: begin
        state_next = Idle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      channel_select <= '0;
    end else begin
      state <= state_next;
      if (choose) begin
        channel_select <= pick_select;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (choose) begin
      channel <= pick_channel;
    end
  end

  // Register the claim from the next state and channel, since the ring state's index updates hang on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim <= '0;
    end else begin
      claim <= {NUM_CHANNELS{state_next != Idle}} & (choose ? pick_select : channel_select);
    end
  end

  // Copy the channel for the windows' decode and for the location units
  logic [CHAN_BITS-1:0] location_channel;

  (* keep *) always_ff @(posedge clk) begin
    if (choose) begin
      app_channel <= pick_channel;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (choose) begin
      location_channel <= pick_channel;
    end
  end

  always_ff @(posedge clk) begin
    channel_off <= |(channel_select & discard_next);
  end

  // Register the serve state without a channel going off from the next state and the same terms as channel_off,
  // so that the offers and pops start from one flop rather than from a decode of the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_ok <= 1'b0;
    end else begin
      serve_ok <= (state_next == Serve) & ~(|(channel_select & discard_next));
    end
  end

  // Locate the request index, the index after it and the channel's index 0. The index after it wraps
  // to 0 by itself and has a register of its own, which spares a step from the first location.
  logic [BANK_BITS-1:0]       location_bank;
  logic [ROW_BITS-1:0]        location_row;
  logic [BANK_BITS-1:0]       after_bank;
  logic [ROW_BITS-1:0]        after_row;
  logic [BANK_BITS-1:0]       first_bank;
  logic [ROW_BITS-1:0]        first_row;

  ulmac_store_location request_location (
    .number ({location_channel, request_index}),
    .bank   (location_bank),
    .row    (location_row)
  );

  ulmac_store_location after_location (
    .number ({location_channel, request_after}),
    .bank   (after_bank),
    .row    (after_row)
  );

  ulmac_store_location first_location (
    .number ({location_channel, DESC_INDEX_BITS'(0)}),
    .bank   (first_bank),
    .row    (first_row)
  );

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpopped <= '0;
      ready_entries <= '0;
      outstanding <= '0;
      credits <= '0;
    end else begin
      outstanding <= outstanding + SpaceBits'(pop_step) - SpaceBits'(return_step);
      // The entries requested in this cycle are not ready in the next one
      if (state == Done) begin
        unpopped <= '0;
        ready_entries <= '0;
        credits <= '0;
      end else begin
        unpopped <= unpopped + QueueBits'(request_step) - QueueBits'(pop_step);
        ready_entries <= unpopped - QueueBits'(pop_step);
        for (int b = 0; b < NUM_BANKS; b++) begin
          credits[b] <= credits[b] + CreditBits'(request_0 & request_hot_0[b]) +
                        CreditBits'(request_1 & request_hot_1[b]) -
                        CreditBits'(pop_0 & (pop_bank == BANK_BITS'(b))) -
                        CreditBits'(pop_1 & (pop_bank_1 == BANK_BITS'(b)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      avail <= sel_wr - sel_fetch;
      space <= SpaceBits'(WINDOW_DEPTH) - SpaceBits'(sel_win[SpaceBits-1:0] - sel_own[SpaceBits-1:0]) + SpaceBits'(take_step);
      request_index <= sel_fetch[DESC_INDEX_BITS-1:0];
      request_after <= sel_fetch[DESC_INDEX_BITS-1:0] + 1'b1;
      pop_index <= sel_fetch[DESC_INDEX_BITS-1:0];
      ptr <= sel_ptr;
    end else begin
      avail <= avail + IndexBits'(queued_hit) - IndexBits'(request_step);
      space <= space + SpaceBits'(take_step) - SpaceBits'(pop_step) - SpaceBits'(direct_hit);
      request_index <= request_index + DESC_INDEX_BITS'(request_step) + DESC_INDEX_BITS'(direct_hit);
      request_after <= request_after + DESC_INDEX_BITS'(request_step) + DESC_INDEX_BITS'(direct_hit);
      pop_index <= pop_index + DESC_INDEX_BITS'(pop_step) + DESC_INDEX_BITS'(direct_hit);
      // Take a direct append's end from win_ptr, which the commit has just loaded, rather than adding its length
      if (direct_hit) begin
        ptr <= sel_ptr;
      end else if (sum_valid) begin
        ptr <= ring_add(ptr, sum_bytes, sum_over);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == Load) begin
      request_bank <= location_bank;
      request_row <= location_row;
      request_hot_0 <= bank_hot(location_bank);
      request_bank_1 <= after_bank;
      request_row_1 <= after_row;
      request_hot_1 <= bank_hot(after_bank);
      pop_bank <= location_bank;
    end else begin
      if (request_1) begin
        request_bank <= request_bank_2;
        request_row <= request_row_2;
        request_hot_0 <= request_hot_2;
        request_bank_1 <= request_bank_3;
        request_row_1 <= request_row_3;
        request_hot_1 <= request_hot_3;
      end else if (request_0 | direct_hit) begin
        request_bank <= request_bank_1;
        request_row <= request_row_1;
        request_hot_0 <= request_hot_1;
        request_bank_1 <= request_bank_2;
        request_row_1 <= request_row_2;
        request_hot_1 <= request_hot_2;
      end
      if (pop_1) begin
        pop_bank <= pop_bank_2;
      end else if (pop_0 | direct_hit) begin
        pop_bank <= pop_bank_1;
      end
    end
  end

  // Gate per-channel ring fields
  logic start_clk;
  logic load_clk;

  ulmac_clock_gate start_gate (
    .clk         (clk),
    .enable      (in_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  ulmac_clock_gate load_gate (
    .clk         (clk),
    .enable      (state == Load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge start_clk) begin
    base_addr <= {sel_base, 5'b00000};
    ring_bytes <= {sel_size, 5'b00000};
  end

  always_ff @(posedge load_clk) begin
    wrap_bank <= first_bank;
    wrap_row <= first_row;
    wrap_hot <= bank_hot(first_bank);
  end

  // prefetch fields of the command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf <= '0;
    end else begin
      pf[PF_VALID] <= request_0;
      pf[PF_BANK+:BANK_BITS] <= request_bank;
      pf[PF_ROW+:ROW_BITS] <= request_row;
      pf[PF_REQ_BITS+PF_VALID] <= request_1;
      pf[PF_REQ_BITS+PF_BANK+:BANK_BITS] <= request_bank_1;
      pf[PF_REQ_BITS+PF_ROW+:ROW_BITS] <= request_row_1;
      pf[PopField+PF_VALID] <= pop_0;
      pf[PopField+PF_BANK+:BANK_BITS] <= pop_bank;
      pf[PopField+PF_POP_BITS+PF_VALID] <= pop_1;
      pf[PopField+PF_POP_BITS+PF_BANK+:BANK_BITS] <= pop_bank_1;
      pf[FlushField] <= (state == Leave) & returns_done;
    end
  end

  assign requests = 2'(pf[PF_VALID]) + 2'(pf[PF_REQ_BITS+PF_VALID]);
  assign leave = state == Done;
  assign leave_ptr = ptr;

  // Check each returned descriptor's channel, tracked address and parity
  logic                      check_valid;
  logic                      check_two;
  logic [1:0][ADDR_BITS-1:0] check_ptr;
  logic [1:0][ADDR_BITS-1:0] check_addr;
  logic [1:0]                check_flagged;
  logic [1:0]                check_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_two <= sum_two;
    check_ptr[0] <= ptr;
    check_ptr[1] <= ring_add(ptr, {1'b0, sum_first}, first_over);
    check_addr <= sum_addr;
    check_flagged <= sum_bad;
  end

  always_comb begin
    for (int k = 0; k < NUM_PF_POPS; k++) begin
      check_bad[k] = check_flagged[k] | (check_addr[k] != base_addr + check_ptr[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_errors <= '0;
    end else begin
      desc_errors <= {1'b0, check_valid & check_bad[0]} + {1'b0, check_valid & check_two & check_bad[1]};
    end
  end

endmodule
