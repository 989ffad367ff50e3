// Channel windows and sequence ownership

module ulmac_windows
  import ulmac_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  input  logic                                                 app_direct_valid,
  input  logic [CHAN_BITS-1:0]                                 app_direct_channel,
  input  logic [LEN_BITS-1:0]                                  app_direct_length,
  input  logic [NUM_PACKERS-1:0]                               app_valid,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]                app_channel,
  input  logic [NUM_PACKERS-1:0][1:0]                          app_count,
  input  logic [NUM_PACKERS-1:0][1:0][LEN_BITS-1:0]            app_length,
  input  logic [NUM_CHANNELS-1:0]                              ring_empty,
  input  logic [NUM_CHANNELS-1:0]                              chan_discard,
  input  logic [NUM_CHANNELS-1:0]                              primary_lte,
  output logic [NUM_CHANNELS-1:0][WINDOW_COUNT_BITS-1:0]       count,
  output logic [NUM_CHANNELS-1:0][7:0][LEN_BITS-1:0]           length,
  output logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]               own_ptr,
  output logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS-1:0]         own_index,
  output logic [NUM_CHANNELS-1:0]                              appending,
  output logic [NUM_CHANNELS-1:0][LEN_BITS-1:0]                append_first,
  input  logic [NUM_PACKERS-1:0]                               req,
  input  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]             select,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]                channel,
  input  logic [NUM_PACKERS-1:0][3:0]                          want,
  input  logic [NUM_PACKERS-1:0]                               offer_second,
  input  logic [NUM_PACKERS-1:0][4:0][ADDR_BITS-1:0]           next_ptr,
  output logic [NUM_PACKERS-1:0][3:0]                          got,
  output logic [NUM_PACKERS-1:0]                               got_second,
  output logic [NUM_PACKERS-1:0]                               yield_head,
  output logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]             taken_from
);

  // The first eight lengths sit in registers, the other eight in a ring
  localparam int HeadSlots = 8;
  localparam int RingSlots = WINDOW_DEPTH - HeadSlots;
  typedef logic [RingSlots-1:0] slot_t;

  // Give the head to the primary leg and the next PDU to the other leg when both request one channel
  logic                        shared;
  logic                        chosen_primary_lte;
  logic [NUM_PACKERS-1:0]      is_primary;
  logic [NUM_PACKERS-1:0]      took;
  (* keep *) logic             own_from_nr;

  assign shared = req[PACKER_NR] & req[PACKER_LTE] & (channel[PACKER_NR] == channel[PACKER_LTE]);
  assign chosen_primary_lte = |(select[PACKER_NR] & primary_lte);
  assign is_primary[PACKER_NR] = shared & ~chosen_primary_lte;
  assign is_primary[PACKER_LTE] = shared & chosen_primary_lte;
  assign yield_head[PACKER_NR] = is_primary[PACKER_LTE] & want[PACKER_LTE][0];
  assign yield_head[PACKER_LTE] = is_primary[PACKER_NR] & want[PACKER_NR][0];

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_leg
    assign got_second[l] = yield_head[l] & offer_second[l];

    always_comb begin
      if (yield_head[l]) begin
        got[l] = {3'b000, offer_second[l]};
      end else if (is_primary[l]) begin
        got[l] = {3'b000, want[l][0]};
      end else begin
        got[l] = want[l];
      end
    end

    assign took[l] = got[l][0];
    assign taken_from[l] = select[l] & {NUM_CHANNELS{took[l]}};
  end

  // Shift of each leg, as sums of early weights times late terms of want
  // A leg's weights hold its shift when it alone selects its channel. The NR leg's weights hold the shift of both
  // legs when both select one channel, and the LTE leg's weights then go unused. The sums rely on want being a run
  // from the head and on each select being one-hot or zero, as the planner builds them.
  logic       both_select;
  logic [2:0] share_case;
  logic [5:0] nr_case;
  logic       lte_alone;
  logic       lte_yield;
  logic       lte_first;

  assign both_select = |(select[PACKER_NR] & select[PACKER_LTE]);
  assign share_case = {is_primary[PACKER_LTE], is_primary[PACKER_NR], ~shared};
  assign nr_case = {{3{both_select}} & share_case, {3{~both_select}} & share_case};
  assign lte_alone = share_case[0];
  assign lte_yield = share_case[1];
  assign lte_first = share_case[2];

  // late terms
  // Keep the terms, the weights and the partial sums below as nets of their own. Synthesis maps the module with
  // every input at the start of the cycle, and without them it builds the sums with want further from the registers.
  localparam int Terms = 7;
  localparam int RunHot = 0;
  localparam int RunFree = 2;
  localparam int Head = 4;
  localparam int HeadsBoth = 6;

  (* keep *) logic [Terms-1:0][4:0]                    term;
  (* keep *) logic [NUM_PACKERS-1:0][Terms-1:0][4:0]   leg_weight;

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_term
    assign term[RunHot+l] = one_hot(want[l]);
    assign term[RunFree+l] = one_hot(want[l]) & {5{~want[NUM_PACKERS-1-l][0]}};
    assign term[Head+l] = {5{want[l][0]}};
  end

  assign term[HeadsBoth] = {5{want[PACKER_NR][0] & want[PACKER_LTE][0]}};

  // NR weights: alone, first or yield on its own channel, or the free, NR first or LTE first share of both
  assign leg_weight[PACKER_NR][RunHot+PACKER_NR] = {5{nr_case[0]}} | {4'b0000, nr_case[1]};
  assign leg_weight[PACKER_NR][RunHot+PACKER_LTE] = '0;
  assign leg_weight[PACKER_NR][RunFree+PACKER_NR] = {5{nr_case[2] | nr_case[3] | nr_case[5]}};
  assign leg_weight[PACKER_NR][RunFree+PACKER_LTE] = {5{nr_case[3] | nr_case[4]}};
  assign leg_weight[PACKER_NR][Head+PACKER_NR] = {2'b00, nr_case[4] & offer_second[PACKER_LTE],
                                                  nr_case[1] | (nr_case[4] & ~offer_second[PACKER_LTE]), 1'b0};
  assign leg_weight[PACKER_NR][Head+PACKER_LTE] = {2'b00, nr_case[5] & offer_second[PACKER_NR],
                                                   (nr_case[2] & offer_second[PACKER_NR]) | (nr_case[5] & ~offer_second[PACKER_NR]),
                                                   nr_case[2] & ~offer_second[PACKER_NR]};
  assign leg_weight[PACKER_NR][HeadsBoth] = {2'b00, nr_case[3], 2'b00};

  // LTE weights: alone, yield or first
  assign leg_weight[PACKER_LTE][RunHot+PACKER_NR] = '0;
  assign leg_weight[PACKER_LTE][RunHot+PACKER_LTE] = {5{lte_alone}} | {4'b0000, lte_first};
  assign leg_weight[PACKER_LTE][RunFree+PACKER_NR] = '0;
  assign leg_weight[PACKER_LTE][RunFree+PACKER_LTE] = {5{lte_yield}};
  assign leg_weight[PACKER_LTE][Head+PACKER_NR] = {3'b000, lte_yield & offer_second[PACKER_LTE], lte_yield & ~offer_second[PACKER_LTE]};
  assign leg_weight[PACKER_LTE][Head+PACKER_LTE] = {3'b000, lte_first, 1'b0};
  assign leg_weight[PACKER_LTE][HeadsBoth] = '0;

  // Ring byte from the NR leg unless the LTE leg got the second PDU
  // This is the NR leg's take without a second PDU for the LTE leg, written as a sum in the same way.
  (* keep *) logic [2:0] own_weight;

  assign own_weight[0] = share_case[0] | (share_case[1] & ~offer_second[PACKER_LTE]);
  assign own_weight[1] = share_case[2];
  assign own_weight[2] = share_case[2] & offer_second[PACKER_NR];
  assign own_from_nr = (want[PACKER_NR][0] & own_weight[0]) | (want[PACKER_NR][0] & ~want[PACKER_LTE][0] & own_weight[1]) |
                       (want[PACKER_LTE][0] & own_weight[2]);

  // per channel state
  logic [NUM_CHANNELS-1:0][HeadSlots-1:0][LEN_BITS-1:0] head;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    // appends
    logic                 direct_hit;
    logic [1:0]           engine_hit;
    logic [1:0]           added;
    logic [LEN_BITS-1:0]  add_first;
    logic [LEN_BITS-1:0]  add_second;
    logic [WINDOW_COUNT_BITS-1:0] held_count;

    assign direct_hit = app_direct_valid & (app_direct_channel == CHAN_BITS'(c));
    assign engine_hit[0] = app_valid[0] & (app_channel[0] == CHAN_BITS'(c));
    assign engine_hit[1] = app_valid[1] & (app_channel[1] == CHAN_BITS'(c));
    assign appending[c] = direct_hit | engine_hit[0] | engine_hit[1];
    assign append_first[c] = add_first;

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

    // Weigh the late terms by the legs that select the channel
    // A channel that no leg selects keeps its window and adds the appends.
    logic                            select_nr;
    logic                            select_lte;
    logic                            by_lte;
    logic                            from_nr;
    logic                            from_lte;
    (* keep *) logic [Terms-1:0][4:0] weight;

    assign select_nr = select[PACKER_NR][c];
    assign select_lte = select[PACKER_LTE][c];
    assign by_lte = select_lte & ~select_nr;
    assign from_nr = taken_from[PACKER_NR][c];
    assign from_lte = taken_from[PACKER_LTE][c];

    for (genvar t = 0; t < Terms; t++) begin : g_weight
      assign weight[t] = ({5{select_nr}} & leg_weight[PACKER_NR][t]) | ({5{by_lte}} & leg_weight[PACKER_LTE][t]);
    end

    // Add the products in three groups and then the groups, which keeps the sum two gates deep
    (* keep *) logic [2:0][4:0] shift_part;

    assign shift_part[0] = (term[0] & weight[0]) | (term[1] & weight[1]) | (term[2] & weight[2]);
    assign shift_part[1] = (term[3] & weight[3]) | (term[4] & weight[4]) | (term[5] & weight[5]);
    assign shift_part[2] = (term[6] & weight[6]) | {4'b0000, ~select_nr & ~select_lte};

    // Read window positions 8 to 11 from the ring, which refill the head when PDUs leave
    // The ring head and tail are one-hot slot pointers, so that every read and write select is a rotation.
    slot_t                                   ring_head;
    slot_t                                   ring_tail;
    logic [RingSlots-1:0][LEN_BITS-1:0]      ring;
    logic [3:0][LEN_BITS-1:0]                behind;
    logic [HeadSlots+3:0][LEN_BITS-1:0]      held;

    for (genvar k = 0; k < 4; k++) begin : g_read
      slot_t slot;

      assign slot = rotate(ring_head, k);

      always_comb begin
        behind[k] = '0;
        for (int i = 0; i < RingSlots; i++) begin
          behind[k] = behind[k] | ({LEN_BITS{slot[i]}} & ring[i]);
        end
      end
    end

    assign length[c] = head[c];
    assign held = {behind, head[c]};

    // Extend the held lengths with the appends, then shift the view by the lengths taken
    logic [HeadSlots+3:0][LEN_BITS-1:0] view;

    for (genvar p = 0; p < HeadSlots + 4; p++) begin : g_view
      always_comb begin
        if (held_count > WINDOW_COUNT_BITS'(p)) begin
          view[p] = held[p];
        end else if (held_count == WINDOW_COUNT_BITS'(p)) begin
          view[p] = add_first;
        end else begin
          view[p] = add_second;
        end
      end
    end

    // Shift each pair of head slots through a pick of its own
    // The shift comes late and selects over a hundred bits. Each pick is a module instance, which adds the shift parts
    // once for its own loads and keeps the select two gates deep behind them, since synthesis would otherwise merge
    // the copies and fold the select into the logic in front of it. Pairs keep the shift parts to seven loads.
    for (genvar g = 0; g < HeadSlots / 2; g++) begin : g_head
      logic [4:0][2*LEN_BITS-1:0] choice;
      logic [2*LEN_BITS-1:0]      shifted;

      for (genvar s = 0; s < 5; s++) begin : g_choice
        assign choice[s] = {view[2*g+1+s], view[2*g+s]};
      end

      ulmac_window_shift #(
        .WIDTH   (2 * LEN_BITS),
        .CHOICES (5)
      ) u_pick (
        .part   (shift_part),
        .choice (choice),
        .picked (shifted)
      );

      always_ff @(posedge clk) begin
        head[c][2*g] <= shifted[LEN_BITS-1:0];
        head[c][2*g+1] <= shifted[2*LEN_BITS-1:LEN_BITS];
      end
    end

    // Add the appends to the count ahead of the removals, which come late in the cycle
    // Reset and discard clear the candidates rather than the registers, so that the shift stays the last select.
    logic                              reset;
    logic [WINDOW_COUNT_BITS-1:0]      count_more;
    logic [4:0][WINDOW_COUNT_BITS-1:0] count_less;
    logic [WINDOW_COUNT_BITS-1:0]      count_next;

    assign reset = ~rst_n | chan_discard[c];
    assign count_more = held_count + WINDOW_COUNT_BITS'(added);

    for (genvar m = 0; m < 5; m++) begin : g_less
      assign count_less[m] = reset ? '0 : count_more - WINDOW_COUNT_BITS'(m);
    end

    // Copy the count for the window's own view
    // Keep both registers, since synthesis merges equal registers back into one.
    (* keep *) always_ff @(posedge clk) begin
      count[c] <= count_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      held_count <= count_next;
    end

    // Move the ring head with the PDUs lost, picked below with the count and the index
    slot_t [4:0] ring_after;
    slot_t       ring_next;

    for (genvar m = 0; m < 5; m++) begin : g_ring_after
      assign ring_after[m] = reset ? rotate(slot_t'(1), 0) : rotate(ring_head, m);
    end

    always_ff @(posedge clk) begin
      ring_head <= ring_next;
    end

    // Move the ring tail with the appends
    always_ff @(posedge clk) begin
      if (reset) begin
        ring_tail <= rotate(slot_t'(1), RingSlots - HeadSlots);
      end else begin
        ring_tail <= (added == 2'd2) ? rotate(ring_tail, 2) : ((added == 2'd1) ? rotate(ring_tail, 1) : ring_tail);
      end
    end

    // Write the appends at window positions 4 and above into the ring, through one clock gate per slot
    slot_t      first_slot;
    slot_t      second_slot;
    logic [1:0] to_ring;

    assign first_slot = ring_tail;
    assign second_slot = rotate(ring_tail, 1);
    assign to_ring[0] = (added != 2'd0) & (held_count >= WINDOW_COUNT_BITS'(HeadSlots));
    assign to_ring[1] = (added == 2'd2) & (held_count >= WINDOW_COUNT_BITS'(HeadSlots - 1));

    for (genvar i = 0; i < RingSlots; i++) begin : g_slot
      logic first_here;
      logic second_here;
      logic slot_clk;

      assign first_here = to_ring[0] & first_slot[i];
      assign second_here = to_ring[1] & second_slot[i];

      ulmac_clock_gate slot_gate (
        .clk         (clk),
        .enable      (first_here | second_here),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        ring[i] <= first_here ? add_first : add_second;
      end
    end

    // Advance the ownership pointers past the lengths taken, cleared at reset and once a discarded ring is empty
    // When both legs take, the leg with the second PDU gives the ring byte, since only an allocation on the cursor
    // can get it.
    // The clear zeroes the index candidates and the ring byte selects, so that the shift stays the last select.
    logic                             clear;
    logic                             own_clk;
    logic                             discarded;
    logic                             ptr_nr;
    logic                             ptr_lte;
    logic [4:0][DESC_INDEX_BITS-1:0]  index_after;
    logic [DESC_INDEX_BITS-1:0]       index_next;
    logic [9:0]                       own_shift;
    logic [ADDR_BITS-1:0]             ptr_next;

    for (genvar m = 0; m < 5; m++) begin : g_index
      assign index_after[m] = clear ? '0 : own_index[c] + DESC_INDEX_BITS'(m);
    end

    assign ptr_nr = ~clear & select_nr & own_from_nr;
    assign ptr_lte = ~clear & ~(select_nr & own_from_nr);

    // Pick the ring byte from both legs' pointers at once, with the shift split by the leg that gives it
    // Add the shift parts here, so that the pointers from the planner pass two gates in the pick.
    assign own_shift = {(shift_part[0] | shift_part[1] | shift_part[2]) & {5{ptr_lte}},
                        (shift_part[0] | shift_part[1] | shift_part[2]) & {5{ptr_nr}}};

    ulmac_window_shift #(
      .WIDTH   (ADDR_BITS),
      .CHOICES (10),
      .PARTS   (1)
    ) u_ptr (
      .part   (own_shift),
      .choice ({next_ptr[PACKER_LTE], next_ptr[PACKER_NR]}),
      .picked (ptr_next)
    );

    // Pick the count, the ring head and the index in one module
    localparam int PositionBits = DESC_INDEX_BITS + RingSlots + WINDOW_COUNT_BITS;

    logic [4:0][PositionBits-1:0] position_after;

    for (genvar m = 0; m < 5; m++) begin : g_position
      assign position_after[m] = {index_after[m], ring_after[m], count_less[m]};
    end

    ulmac_window_shift #(
      .WIDTH   (PositionBits),
      .CHOICES (5)
    ) u_position (
      .part   (shift_part),
      .choice (position_after),
      .picked ({index_next, ring_next, count_next})
    );

    // Clear also in the first cycle after a discard. A discard ends only where the ring state zeroes its pointers,
    // and for a channel enabled again that is the cycle in which a release empties the ring, before ring_empty shows it.
    always_ff @(posedge clk) begin
      discarded <= chan_discard[c];
    end

    assign clear = ~rst_n | (chan_discard[c] & ring_empty[c]) | (discarded & ~chan_discard[c]);

    ulmac_clock_gate own_gate (
      .clk         (clk),
      .enable      (clear | from_nr | from_lte),
      .test_enable (scan_en),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      own_ptr[c] <= ptr_next;
      own_index[c] <= index_next;
    end
  end

  // PDUs lost as a one-hot shift of 0 to 4 positions
  function automatic logic [4:0] one_hot(input logic [3:0] lost);
    one_hot = {lost[3], lost[2] & ~lost[3], lost[1] & ~lost[2], lost[0] & ~lost[1], ~lost[0]};
  endfunction

  // Move a one-hot slot pointer forward by some slots
  function automatic slot_t rotate(input slot_t slot, input int amount);
    for (int i = 0; i < RingSlots; i++) begin
      rotate[(i + amount) % RingSlots] = slot[i];
    end
  endfunction

endmodule
