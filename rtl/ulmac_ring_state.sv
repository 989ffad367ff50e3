// Channel ring state

module ulmac_ring_state
  import ulmac_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,
  input  logic [NUM_CHANNELS-1:0]                                cfg_enable,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]           cfg_ring_base,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]           cfg_ring_size,
  input  logic [NUM_CHANNELS-1:0][19:0]                          cfg_thresh,
  input  logic                                                   commit_valid,
  input  logic [CHAN_BITS-1:0]                                   commit_channel,
  input  logic [NUM_CHANNELS-1:0]                                commit_select,
  input  logic [NUM_CHANNELS-1:0]                                commit_clear,
  input  logic [LEN_BITS-1:0]                                    commit_length,
  input  logic [6:0]                                             commit_words,
  input  logic [ADDR_BITS-1:0]                                   commit_ptr,
  input  logic [BANK_BITS-1:0]                                   commit_bank,
  input  logic [ROW_BITS-1:0]                                    commit_row,
  input  logic [NUM_CHANNELS-1:0]                                writing,
  input  logic [NUM_PACKERS-1:0]                                 take_valid,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]                  take_channel,
  input  logic [NUM_PACKERS-1:0][2:0]                            take_count,
  input  logic [NUM_PACKERS-1:0][12:0]                           take_bytes,
  input  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]               done_select,
  input  logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0]            done_index,
  input  logic [NUM_PACKERS-1:0][DESC_PER_CHANNEL/8-1:0]         done_group,
  input  logic [NUM_PACKERS-1:0][7:0]                            done_low,
  input  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]                  done_end_ptr,
  input  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]               engine_claim,
  input  logic [NUM_PACKERS-1:0][1:0]                            engine_requests,
  input  logic [NUM_PACKERS-1:0]                                 engine_leave,
  input  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]                  engine_leave_ptr,
  input  logic [NUM_PACKERS-1:0]                                 app_valid,
  input  logic [NUM_PACKERS-1:0][1:0]                            app_count,
  output logic [NUM_CHANNELS-1:0]                               discarding,
  output logic [NUM_CHANNELS-1:0]                               discard_next,
  output logic [NUM_CHANNELS-1:0]                               room,
  output logic [NUM_CHANNELS-1:0]                               spare_entry,
  output logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]                wr_ptr,
  output logic [NUM_CHANNELS-1:0][BANK_BITS-1:0]                wr_bank,
  output logic [NUM_CHANNELS-1:0][ROW_BITS-1:0]                 wr_row,
  output logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]            wr_index,
  output logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]            fetch_index,
  output logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]            win_index,
  output logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]            own_index,
  output logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]                win_ptr,
  output logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]          ring_base,
  output logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]          ring_size,
  output logic [NUM_CHANNELS-1:0][BANK_BITS-1:0]                base_bank,
  output logic [NUM_CHANNELS-1:0][ROW_BITS-1:0]                 base_row,
  output logic [NUM_CHANNELS-1:0]                               backlogged,
  output logic [NUM_CHANNELS-1:0]                               starved,
  output logic                                                   commit_drop,
  output logic                                                   queued_valid,
  output logic [CHAN_BITS-1:0]                                   queued_channel,
  output logic                                                   app_direct_valid,
  output logic [CHAN_BITS-1:0]                                   app_direct_channel,
  output logic [LEN_BITS-1:0]                                    app_direct_length,
  output logic [NUM_CHANNELS-1:0]                                ring_empty,
  output logic [NUM_CHANNELS-1:0]                                split_active,
  output logic [NUM_CHANNELS-1:0]                                split_full,
  output logic [NUM_CHANNELS-1:0]                                chan_waiting,
  output logic [NUM_CHANNELS-1:0][19:0]                          st_backlog,
  output logic [NUM_CHANNELS-1:0][7:0]                           st_stored,
  output logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]          st_free_words
);

  localparam int IndexBits = DESC_INDEX_BITS + 1;
  localparam int RoomWords = 65;
  localparam int BacklogBits = ADDR_BITS;
  localparam int MarginBits = BacklogBits + 2;

  logic [NUM_CHANNELS-1:0][BacklogBits-1:0]     thresh;
  logic [NUM_CHANNELS-1:0]                      thresh_high;

  // Flag thresholds from 2^16 up, which no backlog reaches
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      thresh[c] = cfg_thresh[c][BacklogBits-1:0];
      thresh_high[c] = |cfg_thresh[c][19:BacklogBits];
    end
  end

  // Locate a changed base in one divider, lowest channel first, while the channel has no room
  logic [NUM_CHANNELS-1:0]                      takeover;
  logic [NUM_CHANNELS-1:0]                      base_changed;
  logic [NUM_CHANNELS-1:0]                      base_stale;
  logic [NUM_CHANNELS-1:0]                      base_zero;
  logic [NUM_CHANNELS-1:0]                      stale_waiting;
  logic [NUM_CHANNELS-1:0]                      stale_pick;
  logic [WORD_INDEX_BITS-1:0]                   stale_base;
  logic [NUM_CHANNELS-1:0]                      locating;
  logic [WORD_INDEX_BITS-1:0]                   locate_base;
  logic [BANK_BITS-1:0]                         locate_bank;
  logic [ROW_BITS-1:0]                          locate_row;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      base_changed[c] = takeover[c] & (cfg_ring_base[c] != ring_base[c]);
      base_zero[c] = ring_base[c] == '0;
    end
  end

  assign stale_waiting = base_stale & ~base_zero;

  // Hold back room from a new base other than zero until the divider has located it
  logic [NUM_CHANNELS-1:0] base_owed;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      base_owed[c] = (base_changed[c] & (|cfg_ring_base[c])) | stale_waiting[c];
    end
  end

  // Pick a stale base that is not being located already, and register it for the divider
  logic [NUM_CHANNELS-1:0] stale_free;

  assign stale_free = stale_waiting & ~locating;
  assign stale_pick = stale_free & ~(stale_free - 1'b1);

  always_comb begin
    stale_base = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      stale_base = stale_base | ({WORD_INDEX_BITS{stale_pick[c]}} & ring_base[c]);
    end
  end

  // Drop a pick whose base moves in the same cycle, which leaves it stale for the next pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locating <= '0;
    end else begin
      locating <= stale_pick & ~base_changed;
    end
  end

  always_ff @(posedge clk) begin
    locate_base <= stale_base;
  end

  ulmac_store_location base_location (
    .number (locate_base),
    .bank   (locate_bank),
    .row    (locate_row)
  );

  // Keep a base stale until its location is loaded, and leave the stale marks without reset,
  // since a core reset must not lose a location that is still owed
  always_ff @(posedge clk) begin
    base_stale <= base_changed | (base_stale & ~base_zero & ~locating);
  end

  // Load a zero base's location in every cycle, so that a register reset needs no divider
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_base
    logic base_clk;

    ulmac_clock_gate base_gate (
      .clk         (clk),
      .enable      (base_zero[c] | locating[c]),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base_bank[c] <= {BANK_BITS{~base_zero[c]}} & locate_bank;
      base_row[c] <= {ROW_BITS{~base_zero[c]}} & locate_row;
    end
  end

  // per-channel state
  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]       rel_ptr;
  logic [NUM_CHANNELS-1:0][IndexBits-1:0]       rel_index;
  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0] free_words;
  logic [NUM_CHANNELS-1:0][BacklogBits-1:0]     backlog;
  logic [NUM_CHANNELS-1:0][1:0]                 discard_age;
  logic [NUM_CHANNELS-1:0]                      discard_copy;
  logic [NUM_CHANNELS-1:0][DESC_PER_CHANNEL-1:0] sent;
  logic [NUM_CHANNELS-1:0][NUM_PACKERS-1:0]     done_pending;
  logic [NUM_CHANNELS-1:0][NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0] done_last;
  logic [NUM_CHANNELS-1:0][NUM_PACKERS-1:0][ADDR_BITS-1:0]       done_end;

  // Decode the events of the cycle, where the input and the done queues have decoded their channels already
  logic [NUM_CHANNELS-1:0]                  commit_hit;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0] take_hit;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0] done_hit;

  assign commit_hit = commit_select;
  assign done_hit = done_select;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int l = 0; l < NUM_PACKERS; l++) begin
        take_hit[l][c] = take_valid[l] & (take_channel[l] == CHAN_BITS'(c));
      end
    end
  end

  // Hold the take events for the backlog, which subtracts them one cycle later
  // Give the backlog registers' selects a copy of their own, and keep both, since synthesis merges
  // equal registers back into one
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0] taken_hit;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0] taken_load;
  logic [NUM_PACKERS-1:0][12:0]             taken_bytes;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_hit <= '0;
      taken_load <= '0;
    end else begin
      taken_hit <= take_hit;
      taken_load <= take_hit;
    end
  end

  // Keep a copy without reset for the backlog reads, which spares the reset copy most of its load
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0] taken_select;

  always_ff @(posedge clk) begin
    taken_select <= take_hit;
    taken_bytes <= take_bytes;
  end

  // A commit goes straight to the window of a channel whose window, fetch and write indices are equal
  // and whose window is not full, which each channel keeps in a register. Decide it per channel from
  // commit_select alone, which has at most one bit set and only with commit_valid, so that no OR across
  // the channels reaches their index adders.
  logic                    commit_discard;
  logic [NUM_CHANNELS-1:0] aligned;
  logic [NUM_CHANNELS-1:0] direct_select;
  logic                    direct;

  assign commit_discard = |(commit_hit & discarding);
  assign direct_select = commit_hit & aligned & ~discarding;
  assign direct = |direct_select;

  // Clear the sent flag of the committed index, read through the commit's second select. The done queues
  // give each done's flag in two levels, by group of eight and within the group.
  localparam int FlagGroups = DESC_PER_CHANNEL / 8;

  logic [DESC_INDEX_BITS-1:0]  clear_index;
  logic [DESC_PER_CHANNEL-1:0] commit_slot;

  always_comb begin
    clear_index = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      clear_index = clear_index | ({DESC_INDEX_BITS{commit_clear[c]}} & wr_index[c][DESC_INDEX_BITS-1:0]);
    end
    for (int k = 0; k < DESC_PER_CHANNEL; k++) begin
      commit_slot[k] = clear_index == DESC_INDEX_BITS'(k);
    end
  end

  // event outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_drop <= 1'b0;
      queued_valid <= 1'b0;
      app_direct_valid <= 1'b0;
    end else begin
      commit_drop <= commit_valid & commit_discard;
      queued_valid <= commit_valid & ~commit_discard & ~direct;
      app_direct_valid <= direct;
    end
  end

  always_ff @(posedge clk) begin
    queued_channel <= commit_channel;
    app_direct_length <= commit_length;
  end

  // Load the port's direct channel only with a direct append, which keeps it a register of its own beside queued_channel
  always_ff @(posedge clk) begin
    if (direct) begin
      app_direct_channel <= commit_channel;
    end
  end

  // Release pipeline, stage 0: read the fields of the scanned channel into registers, with this cycle's
  // dones and ring load applied, so that stage 1 sees what a read in its own cycle would give. A commit's
  // clear of a sent flag is left out, as the written index lies outside every range checked, and so are
  // takes, which end before a discard settles.
  logic [NUM_CHANNELS-1:0]                       read_hit;
  logic [NUM_CHANNELS-1:0]                       claimed;
  logic [NUM_CHANNELS-1:0]                       settled;
  logic [NUM_CHANNELS-1:0]                       zeroing;
  logic [NUM_CHANNELS-1:0][IndexBits-1:0]        own_next;
  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]  size_next;
  logic [NUM_PACKERS-1:0]                        read_done;
  logic [NUM_PACKERS-1:0]                        read_flag_done;
  logic [DESC_PER_CHANNEL-1:0]                   read_held;
  logic [NUM_PACKERS-1:0][DESC_PER_CHANNEL-1:0]  read_done_flags;
  logic [DESC_PER_CHANNEL-1:0]                   read_sent;
  logic [IndexBits-1:0]                          read_rel;
  logic [DESC_INDEX_BITS-1:0]                    read_leg_rel;
  logic [IndexBits-1:0]                          read_own;
  logic [WORD_INDEX_BITS-1:0]                    read_rel_word;
  logic [WORD_INDEX_BITS-1:0]                    read_size;
  logic [NUM_PACKERS-1:0]                        read_pending;
  logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0]   read_last;
  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]         read_end;
  logic                                          read_discard;
  logic                                          read_zero;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      claimed[c] = engine_claim[0][c] | engine_claim[1][c];
      settled[c] = discarding[c] & (&discard_age[c]);
    end
  end

  // Keep the read channel in one-hot form, since its select drives every bit of the read.
  // Start one channel ahead, so that stage 1 takes channel 0 in the first cycle after reset.
  // Give each group of about 30 loads a copy of its own, and keep the copies and the original,
  // since synthesis merges equal registers back into one.
  localparam int SentCopies = DESC_PER_CHANNEL / 32;

  logic [NUM_CHANNELS-1:0]                 read_index_hit;
  logic [NUM_CHANNELS-1:0]                 read_leg_hit;
  logic [NUM_CHANNELS-1:0]                 read_end_hit;
  logic [NUM_CHANNELS-1:0]                 read_done_hit;
  logic [SentCopies-1:0][NUM_CHANNELS-1:0] read_sent_hit;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit <= NUM_CHANNELS'(2);
    end else begin
      read_hit <= {read_hit[NUM_CHANNELS-2:0], read_hit[NUM_CHANNELS-1]};
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_hit <= NUM_CHANNELS'(2);
      read_leg_hit <= NUM_CHANNELS'(2);
      read_end_hit <= NUM_CHANNELS'(2);
      read_done_hit <= NUM_CHANNELS'(2);
    end else begin
      read_index_hit <= {read_index_hit[NUM_CHANNELS-2:0], read_index_hit[NUM_CHANNELS-1]};
      read_leg_hit <= {read_leg_hit[NUM_CHANNELS-2:0], read_leg_hit[NUM_CHANNELS-1]};
      read_end_hit <= {read_end_hit[NUM_CHANNELS-2:0], read_end_hit[NUM_CHANNELS-1]};
      read_done_hit <= {read_done_hit[NUM_CHANNELS-2:0], read_done_hit[NUM_CHANNELS-1]};
    end
  end

  for (genvar g = 0; g < SentCopies; g++) begin : g_read_sent
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_sent_hit[g] <= NUM_CHANNELS'(2);
      end else begin
        read_sent_hit[g] <= {read_sent_hit[g][NUM_CHANNELS-2:0], read_sent_hit[g][NUM_CHANNELS-1]};
      end
    end
  end

  always_comb begin
    read_held = '0;
    read_rel = '0;
    read_leg_rel = '0;
    read_own = '0;
    read_rel_word = '0;
    read_size = '0;
    read_pending = '0;
    read_last = '0;
    read_end = '0;
    read_discard = 1'b0;
    read_zero = 1'b0;
    for (int l = 0; l < NUM_PACKERS; l++) begin
      read_done[l] = |(done_hit[l] & read_leg_hit);
      read_flag_done[l] = |(done_hit[l] & read_done_hit);

      // Decode the done's flag beside the read, so that the read match only gates it
      for (int k = 0; k < DESC_PER_CHANNEL; k++) begin
        read_done_flags[l][k] = done_group[l][k/8] & done_low[l][k%8];
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int g = 0; g < SentCopies; g++) begin
        read_held[32*g+:32] = read_held[32*g+:32] | ({32{read_sent_hit[g][c]}} & sent[c][32*g+:32]);
      end
      read_rel = read_rel | ({IndexBits{read_index_hit[c]}} & rel_index[c]);
      read_leg_rel = read_leg_rel | ({DESC_INDEX_BITS{read_leg_hit[c]}} & rel_index[c][DESC_INDEX_BITS-1:0]);
      read_own = read_own | ({IndexBits{read_index_hit[c]}} & own_index[c]);
      read_rel_word = read_rel_word | ({WORD_INDEX_BITS{read_hit[c]}} & rel_ptr[c][ADDR_BITS-1:LANE_BITS]);
      read_size = read_size | ({WORD_INDEX_BITS{read_hit[c]}} & size_next[c]);
      read_pending = read_pending | ({NUM_PACKERS{read_hit[c]}} & done_pending[c]);
      read_last = read_last | ({NUM_PACKERS*DESC_INDEX_BITS{read_leg_hit[c]}} & done_last[c]);
      read_end = read_end | ({NUM_PACKERS*ADDR_BITS{read_end_hit[c]}} & done_end[c]);
      read_discard = read_discard | (read_hit[c] & settled[c] & ~claimed[c]);
      read_zero = read_zero | (read_hit[c] & zeroing[c]);
    end
    read_sent = read_held;
    for (int l = 0; l < NUM_PACKERS; l++) begin
      read_sent = read_sent | ({DESC_PER_CHANNEL{read_flag_done[l]}} & read_done_flags[l]);
      read_pending[l] = read_pending[l] | read_flag_done[l];
      if (read_done[l]) begin
        read_last[l] = done_index[l];
        read_end[l] = done_end_ptr[l];
      end
    end
  end

  // Compare the ends of each range ahead of the flag check, the legs' on a read of their own
  logic [NUM_PACKERS-1:0]                        read_forward;
  logic [IndexBits-1:0]                          read_owned;
  logic [DESC_INDEX_BITS-1:0]                    read_owned_last;
  logic                                          read_owned_forward;

  always_comb begin
    for (int l = 0; l < NUM_PACKERS; l++) begin
      read_forward[l] = read_last[l] >= read_leg_rel;
    end
  end

  // Compare the owned range's last index without forming it first. A full range ends one below its
  // start, which lies at or above the start only from index 0, and an own index of 0 ends at the top.
  assign read_owned = read_own - read_rel;
  assign read_owned_last = read_owned[DESC_INDEX_BITS] ? read_rel[DESC_INDEX_BITS-1:0] - 1'b1 :
                           read_own[DESC_INDEX_BITS-1:0] - 1'b1;
  assign read_owned_forward = read_owned[DESC_INDEX_BITS] ? (read_rel[DESC_INDEX_BITS-1:0] == '0) :
                              (read_own[DESC_INDEX_BITS-1:0] == '0) |
                              (read_own[DESC_INDEX_BITS-1:0] > read_rel[DESC_INDEX_BITS-1:0]);

  // Stage 1: find the released range of each leg and of a discard in the channel read
  logic [NUM_CHANNELS-1:0]                       scan_hit;
  logic [DESC_PER_CHANNEL-1:0]                   scan_sent;
  logic [FlagGroups-1:0]                         scan_groups;
  logic                                          scan_rel_top;
  logic [2:0]                                    scan_low;
  logic [WORD_INDEX_BITS-1:0]                    scan_rel_word;
  logic [WORD_INDEX_BITS-1:0]                    scan_size;
  logic [NUM_PACKERS-1:0]                        scan_pending;
  logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0]   scan_last;
  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]         scan_end;
  logic                                          scan_discard;
  logic [NUM_PACKERS-1:0]                        scan_forward;
  logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0]   scan_distance;
  logic                                          scan_owned_zero;
  logic [2:0]                                    scan_owned_low;
  logic                                          scan_owned_forward;
  logic [FlagGroups-1:0]                         scan_low_hot;
  logic [NUM_PACKERS-1:0][FlagGroups-1:0]        scan_last_hot;
  logic [FlagGroups-1:0]                         scan_owned_hot;

  // A channel zeroed in the read cycle has no range left to release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_hit <= '0;
      scan_pending <= '0;
      scan_discard <= 1'b0;
    end else begin
      scan_hit <= read_hit;
      scan_pending <= read_pending & {NUM_PACKERS{~read_zero}};
      scan_discard <= read_discard & ~read_zero;
    end
  end

  // Check each group of flags for every pair of the legs' read matches, so that the late matches only pick a result
  logic [FlagGroups-1:0][3:0] group_choices;

  always_comb begin
    for (int g = 0; g < FlagGroups; g++) begin
      group_choices[g][0] = &read_held[8*g+:8];
      group_choices[g][1] = &(read_held[8*g+:8] | read_done_flags[0][8*g+:8]);
      group_choices[g][2] = &(read_held[8*g+:8] | read_done_flags[1][8*g+:8]);
      group_choices[g][3] = &(read_held[8*g+:8] | read_done_flags[0][8*g+:8] | read_done_flags[1][8*g+:8]);
    end
  end

  always_ff @(posedge clk) begin
    scan_sent <= read_sent;
    for (int g = 0; g < FlagGroups; g++) begin
      scan_groups[g] <= group_choices[g][read_flag_done];
    end
    scan_rel_top <= read_rel[DESC_INDEX_BITS];
    scan_low <= read_rel[2:0];
    scan_rel_word <= read_rel_word;
    scan_size <= read_size;
    scan_last <= read_last;
    scan_end <= read_end;
    scan_forward <= read_forward;
    for (int l = 0; l < NUM_PACKERS; l++) begin
      scan_distance[l] <= read_last[l] - read_leg_rel;
    end
    scan_owned_zero <= read_own == read_rel;
    scan_owned_low <= read_owned_last[2:0];
    scan_owned_forward <= read_owned_forward;
    for (int g = 0; g < FlagGroups; g++) begin
      scan_low_hot[g] <= read_rel[DESC_INDEX_BITS-1:3] == 4'(g);
      scan_owned_hot[g] <= read_owned_last[DESC_INDEX_BITS-1:3] == 4'(g);
      for (int l = 0; l < NUM_PACKERS; l++) begin
        scan_last_hot[l][g] <= read_last[l][DESC_INDEX_BITS-1:3] == 4'(g);
      end
    end
  end

  logic [NUM_PACKERS-1:0]                      leg_ready;
  logic                                        discard_ready;
  logic                                        pick_leg;
  logic                                        release_any;

  // Check a range of sent flags by groups of eight, with the partial groups at its two ends, where the
  // ends' groups come in one-hot form
  function automatic logic range_sent(
    input logic [DESC_PER_CHANNEL-1:0] flags,
    input logic [FlagGroups-1:0]       group_sent,
    input logic [2:0]                  low,
    input logic [FlagGroups-1:0]       low_hot,
    input logic [2:0]                  last,
    input logic [FlagGroups-1:0]       last_hot,
    input logic                        forward
  );
    logic [7:0]            low_flags;
    logic [7:0]            last_flags;
    logic [7:0]            low_mask;
    logic [7:0]            last_mask;
    logic [FlagGroups-1:0] above_low;
    logic [FlagGroups-1:0] below_last;
    logic [FlagGroups-1:0] between;
    logic                  ends_sent;

    low_flags = '0;
    last_flags = '0;
    for (int g = 0; g < FlagGroups; g++) begin
      low_flags = low_flags | ({8{low_hot[g]}} & flags[8*g+:8]);
      last_flags = last_flags | ({8{last_hot[g]}} & flags[8*g+:8]);
    end
    for (int j = 0; j < 8; j++) begin
      low_mask[j] = 3'(j) >= low;
      last_mask[j] = 3'(j) <= last;
    end
    for (int g = 0; g < FlagGroups; g++) begin
      above_low[g] = 1'b0;
      below_last[g] = 1'b0;
      for (int h = 0; h < FlagGroups; h++) begin
        if (h < g) begin
          above_low[g] = above_low[g] | low_hot[h];
        end
        if (h > g) begin
          below_last[g] = below_last[g] | last_hot[h];
        end
      end
    end
    between = forward ? (above_low & below_last) : (above_low | below_last);

    // Both ends in one group cover the bits between them, or all but those between them after a wrap
    if (|(low_hot & last_hot)) begin
      ends_sent = &(low_flags | ~(forward ? (low_mask & last_mask) : (low_mask | last_mask)));
    end else begin
      ends_sent = (&(low_flags | ~low_mask)) & (&(last_flags | ~last_mask));
    end
    return ends_sent & (&(group_sent | ~between));
  endfunction

  always_comb begin
    for (int l = 0; l < NUM_PACKERS; l++) begin
      leg_ready[l] = scan_pending[l] & range_sent(scan_sent, scan_groups, scan_low, scan_low_hot, scan_last[l][2:0],
                                                  scan_last_hot[l], scan_forward[l]);
    end
    discard_ready = scan_discard &
                    (scan_owned_zero | range_sent(scan_sent, scan_groups, scan_low, scan_low_hot, scan_owned_low,
                                                  scan_owned_hot, scan_owned_forward));
  end

  // Form both candidate indices beside the choice, as the index after the leg's last done, whose top bit
  // flips when the range wraps or ends at the ring's last index
  logic [NUM_PACKERS-1:0][IndexBits-1:0] leg_next;

  always_comb begin
    for (int l = 0; l < NUM_PACKERS; l++) begin
      leg_next[l] = {scan_rel_top ^ (~scan_forward[l] | (&scan_last[l])), scan_last[l] + 1'b1};
    end
  end

  // Release to the farther leg when both are ready
  assign pick_leg = leg_ready[1] & (~leg_ready[0] | (scan_distance[1] > scan_distance[0]));
  assign release_any = discard_ready | (|leg_ready);

  logic                                        range_valid;
  logic                                        range_zero;
  logic [NUM_CHANNELS-1:0]                     range_select;
  logic [IndexBits-1:0]                        range_rel;
  logic [ADDR_BITS-1:0]                        range_end;
  logic [WORD_INDEX_BITS-1:0]                  range_old_word;
  logic [WORD_INDEX_BITS-1:0]                  range_size;
  logic [NUM_PACKERS-1:0]                      range_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= release_any;
    end
  end

  always_ff @(posedge clk) begin
    range_zero <= discard_ready;
    range_select <= scan_hit;
    range_rel <= leg_next[pick_leg];
    range_end <= scan_end[pick_leg];
    range_old_word <= scan_rel_word;
    range_size <= scan_size;
    // Keep a leg's last done valid when a newer one arrives after the read, in place of comparing the indices
    for (int l = 0; l < NUM_PACKERS; l++) begin
      range_clear[l] <= leg_ready[l] & ~(|(done_hit[l] & scan_hit));
    end
  end

  // Stage 2: count the words left behind, where an end at the ring's end counts as its last word
  logic [WORD_INDEX_BITS:0]   end_word;
  logic [WORD_INDEX_BITS-1:0] end_word_wrapped;
  logic [WORD_INDEX_BITS:0]   word_gap;
  logic [WORD_INDEX_BITS-1:0] left_words;

  assign end_word = {1'b0, range_end[ADDR_BITS-1:LANE_BITS]};
  assign end_word_wrapped = (end_word[WORD_INDEX_BITS-1:0] == range_size) ? '0 : end_word[WORD_INDEX_BITS-1:0];
  assign word_gap = end_word - {1'b0, range_old_word};
  assign left_words = word_gap[WORD_INDEX_BITS] ? word_gap[WORD_INDEX_BITS-1:0] + range_size : word_gap[WORD_INDEX_BITS-1:0];

  logic                                        apply_valid;
  logic                                        apply_zero;
  logic [NUM_CHANNELS-1:0]                     apply_select;
  logic [IndexBits-1:0]                        apply_rel;
  logic [ADDR_BITS-1:0]                        apply_ptr;
  logic [WORD_INDEX_BITS-1:0]                  apply_words;
  logic [NUM_PACKERS-1:0]                      apply_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= range_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_zero <= range_zero;
    apply_select <= range_select;
    apply_rel <= range_rel;
    apply_ptr <= {end_word_wrapped, range_end[LANE_BITS-1:0]};
    apply_words <= left_words;
    for (int l = 0; l < NUM_PACKERS; l++) begin
      apply_clear[l] <= range_clear[l] & ~(|(done_hit[l] & range_select));
    end
  end

  // Sum four terms in carry-save form, plus two for the terms given inverted
  function automatic logic [MarginBits-1:0] sum_four(
    input logic [MarginBits-1:0] a,
    input logic [MarginBits-1:0] b,
    input logic [MarginBits-1:0] c,
    input logic [MarginBits-1:0] d
  );
    logic [MarginBits-1:0] partial_sum;
    logic [MarginBits-1:0] partial_carry;
    logic [MarginBits-1:0] sum;
    logic [MarginBits-1:0] carry;

    partial_sum = a ^ b ^ c;
    partial_carry = {(a[MarginBits-2:0] & b[MarginBits-2:0]) | (a[MarginBits-2:0] & c[MarginBits-2:0]) |
                     (b[MarginBits-2:0] & c[MarginBits-2:0]), 1'b1};
    sum = partial_sum ^ partial_carry ^ d;
    carry = {(partial_sum[MarginBits-2:0] & partial_carry[MarginBits-2:0]) |
             (partial_sum[MarginBits-2:0] & d[MarginBits-2:0]) |
             (partial_carry[MarginBits-2:0] & d[MarginBits-2:0]), 1'b1};
    return sum + carry;
  endfunction

  // Update the backlog in three shared units, for the channel of each held take and for a commit to a third channel
  logic [NUM_CHANNELS-1:0] second_hit;
  logic [NUM_CHANNELS-1:0] commit_alone;
  logic [BacklogBits-1:0]  first_old;
  logic [BacklogBits-1:0]  first_limit;
  logic                    first_high;
  logic [BacklogBits-1:0]  second_old;
  logic [BacklogBits-1:0]  second_limit;
  logic                    second_high;
  logic [BacklogBits-1:0]  alone_old;
  logic                    first_both;
  logic                    first_commit;
  logic                    second_commit;

  assign second_hit = taken_hit[1] & ~taken_hit[0];
  assign commit_alone = commit_hit & ~taken_hit[0] & ~taken_hit[1];
  assign first_both = |(taken_hit[0] & taken_hit[1]);
  assign first_commit = |(taken_hit[0] & commit_hit);
  assign second_commit = |(second_hit & commit_hit);

  logic [NUM_CHANNELS-1:0] second_select;

  assign second_select = taken_select[1] & ~taken_select[0];

  always_comb begin
    first_old = '0;
    first_limit = '0;
    first_high = 1'b0;
    second_old = '0;
    second_limit = '0;
    second_high = 1'b0;
    alone_old = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      first_old = first_old | ({BacklogBits{taken_select[0][c]}} & backlog[c]);
      first_limit = first_limit | ({BacklogBits{taken_select[0][c]}} & thresh[c]);
      first_high = first_high | (taken_select[0][c] & thresh_high[c]);
      second_old = second_old | ({BacklogBits{second_select[c]}} & backlog[c]);
      second_limit = second_limit | ({BacklogBits{second_select[c]}} & thresh[c]);
      second_high = second_high | (second_select[c] & thresh_high[c]);
      alone_old = alone_old | ({BacklogBits{commit_alone[c]}} & backlog[c]);
    end
  end

  logic [MarginBits-1:0]  first_take;
  logic [MarginBits-1:0]  first_other;
  logic [MarginBits-1:0]  second_take;
  logic [MarginBits-1:0]  first_length;
  logic [MarginBits-1:0]  second_length;
  logic [BacklogBits-1:0] first_backlog;
  logic [BacklogBits-1:0] second_backlog;
  logic [BacklogBits-1:0] alone_backlog;
  logic [MarginBits-1:0]  first_margin;
  logic [MarginBits-1:0]  second_margin;
  logic                   first_over;
  logic                   second_over;

  assign first_take = ~MarginBits'(taken_bytes[0]);
  assign first_other = ~MarginBits'({13{first_both}} & taken_bytes[1]);
  assign second_take = ~MarginBits'(taken_bytes[1]);
  assign first_length = MarginBits'({LEN_BITS{first_commit}} & commit_length);
  assign second_length = MarginBits'({LEN_BITS{second_commit}} & commit_length);

  assign first_backlog = BacklogBits'(sum_four(MarginBits'(first_old), first_length, first_take, first_other));
  assign second_backlog = BacklogBits'(sum_four(MarginBits'(second_old), second_length, second_take, '1));
  assign alone_backlog = alone_old + BacklogBits'(commit_length);

  // Compare the backlog less the held takes with the threshold by the sign of their difference
  assign first_margin = sum_four(MarginBits'(first_old), first_take, first_other, ~MarginBits'(first_limit));
  assign second_margin = sum_four(MarginBits'(second_old), second_take, ~MarginBits'(second_limit), '1);
  assign first_over = ~first_high & ~first_margin[MarginBits-1];
  assign second_over = ~second_high & ~second_margin[MarginBits-1];

  // Update the free words in two shared adders, for the committing channel and for the released one
  logic [WORD_INDEX_BITS-1:0] commit_old_free;
  logic [WORD_INDEX_BITS-1:0] release_old_free;
  logic                       release_same;
  logic [WORD_INDEX_BITS-1:0] commit_free;
  logic [WORD_INDEX_BITS-1:0] release_free;

  always_comb begin
    commit_old_free = '0;
    release_old_free = '0;
    release_same = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      commit_old_free = commit_old_free | ({WORD_INDEX_BITS{commit_hit[c]}} & free_words[c]);
      release_old_free = release_old_free | ({WORD_INDEX_BITS{apply_select[c]}} & free_words[c]);
      release_same = release_same | (commit_hit[c] & apply_select[c]);
    end
  end

  assign commit_free = commit_old_free - WORD_INDEX_BITS'(commit_words) +
                       ({WORD_INDEX_BITS{apply_valid & ~apply_zero & release_same}} & apply_words);
  assign release_free = release_old_free + apply_words;

  // Check the committing channel's room after the commit, so that room shows the commit a cycle after it
  // Compare the free words before the commit, beside the adder, which leaves a release in the same cycle
  // to the next cycle's room as any other release.
  logic commit_room;

  assign commit_room = commit_old_free >= WORD_INDEX_BITS'(commit_words) + WORD_INDEX_BITS'(RoomWords);

  // Stage 3 is applied in each channel below
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic                        empty;
    logic                        zero;
    logic                        zero_pointers;
    logic                        accept;
    logic                        direct_hit;
    logic                        leave_hit;
    logic                        direct_before;
    logic                        release_hit;
    logic [IndexBits-1:0]        request_step;
    logic [IndexBits-1:0]        append_step;
    logic [IndexBits-1:0]        take_step;
    logic [IndexBits-1:0]        win_next;
    logic [IndexBits-1:0]        fetch_next;
    logic [IndexBits-1:0]        wr_next;
    logic [4:0]                  window_next;
    logic [IndexBits-1:0]        stored;
    logic                        room_now;
    logic                        room_next;
    logic                        spare_next;
    logic                        over_thresh;

    assign stored = wr_index[c] - rel_index[c];
    assign empty = wr_index[c] == rel_index[c];
    assign zero = discarding[c] & ~writing[c] & ((empty & ~claimed[c]) | (apply_valid & apply_zero & apply_select[c]));
    assign zero_pointers = discard_copy[c] & ~writing[c] & ((empty & ~claimed[c]) | (apply_valid & apply_zero & apply_select[c]));
    assign zeroing[c] = zero;
    assign takeover[c] = empty & (wr_ptr[c] == '0) & ~writing[c];
    assign accept = commit_hit[c] & ~discarding[c];
    assign direct_hit = direct_select[c];
    assign leave_hit = (engine_leave[0] & engine_claim[0][c]) | (engine_leave[1] & engine_claim[1][c]);
    assign direct_before = app_direct_valid & (queued_channel == CHAN_BITS'(c));
    assign release_hit = apply_valid & ~apply_zero & apply_select[c];

    assign request_step = ({IndexBits{engine_claim[0][c]}} & IndexBits'(engine_requests[0])) +
                          ({IndexBits{engine_claim[1][c]}} & IndexBits'(engine_requests[1]));
    assign append_step = ({IndexBits{app_valid[0] & engine_claim[0][c]}} & IndexBits'(app_count[0])) +
                         ({IndexBits{app_valid[1] & engine_claim[1][c]}} & IndexBits'(app_count[1]));
    assign take_step = ({IndexBits{take_hit[0][c]}} & IndexBits'(take_count[0])) +
                       ({IndexBits{take_hit[1][c]}} & IndexBits'(take_count[1]));
    assign win_next = win_index[c] + append_step + IndexBits'(direct_hit);
    assign own_next[c] = own_index[c] + take_step;
    assign fetch_next = leave_hit ? win_next : fetch_index[c] + request_step + IndexBits'(direct_hit);
    assign wr_next = wr_index[c] + IndexBits'(accept);
    assign window_next = win_next[4:0] - own_next[c][4:0];
    assign size_next[c] = takeover[c] ? cfg_ring_size[c] : ring_size[c];

    // Start the discard in the first cycle of the registered enable being low
    assign discard_next[c] = ~cfg_enable[c] | (discarding[c] & ~zero);

    // Zero the pointers from a copy of the discard flag, which splits the zero's load, and keep both,
    // since synthesis merges equal registers back into one
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        discarding[c] <= 1'b1;
        discard_copy[c] <= 1'b1;
        discard_age[c] <= '0;
      end else begin
        discarding[c] <= discard_next[c];
        discard_copy[c] <= discard_next[c];
        discard_age[c] <= ~discarding[c] ? '0 : discard_age[c] + {1'b0, ~(&discard_age[c])};
      end
    end

    // Gate the ring and the word of wr_ptr
    logic ring_clk;
    logic write_clk;

    ulmac_clock_gate ring_gate (
      .clk         (clk),
      .enable      (takeover[c]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    ulmac_clock_gate write_gate (
      .clk         (clk),
      .enable      (accept | takeover[c] | zero),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_base[c] <= cfg_ring_base[c];
      ring_size[c] <= cfg_ring_size[c];
    end

    // pointers
    always_ff @(posedge clk) begin
      if (!rst_n | zero_pointers) begin
        wr_ptr[c] <= '0;
        rel_ptr[c] <= '0;
      end else begin
        if (accept) begin
          wr_ptr[c] <= commit_ptr;
        end
        if (release_hit) begin
          rel_ptr[c] <= apply_ptr;
        end
      end
    end

    // indices
    always_ff @(posedge clk) begin
      if (!rst_n | zero) begin
        wr_index[c] <= '0;
        rel_index[c] <= '0;
        own_index[c] <= '0;
        win_index[c] <= '0;
        fetch_index[c] <= '0;
      end else begin
        if (release_hit) begin
          rel_index[c] <= apply_rel;
        end
        wr_index[c] <= wr_next;
        own_index[c] <= own_next[c];
        win_index[c] <= win_next;
        fetch_index[c] <= fetch_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n | zero) begin
        aligned[c] <= 1'b1;
      end else begin
        aligned[c] <= (win_next == fetch_next) & (fetch_next == wr_next) & (window_next != 5'(WINDOW_DEPTH));
      end
    end

    // Keep the pointer of a direct append that the leaving engine has not seen yet
    logic window_clk;

    ulmac_clock_gate window_gate (
      .clk         (clk),
      .enable      (~rst_n | zero | direct_hit | (leave_hit & ~direct_before)),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (!rst_n | zero) begin
        win_ptr[c] <= '0;
      end else if (direct_hit) begin
        win_ptr[c] <= commit_ptr;
      end else begin
        win_ptr[c] <= engine_leave_ptr[engine_leave[1] & engine_claim[1][c]];
      end
    end

    // Free words start from the ring size, as an empty ring with a zero pointer holds no words
    logic free_clk;

    ulmac_clock_gate free_gate (
      .clk         (clk),
      .enable      (~rst_n | zero | takeover[c] | accept | release_hit),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    always_ff @(posedge free_clk) begin
      if (!rst_n | zero | takeover[c]) begin
        free_words[c] <= takeover[c] ? cfg_ring_size[c] : ring_size[c];
      end else if (accept) begin
        free_words[c] <= commit_free;
      end else begin
        free_words[c] <= release_free;
      end
    end

    // word of wr_ptr
    always_ff @(posedge write_clk) begin
      wr_bank[c] <= accept ? commit_bank : base_bank[c];
      wr_row[c] <= accept ? commit_row : base_row[c];
    end

    // backlog of unowned bytes
    logic backlog_clk;

    ulmac_clock_gate backlog_gate (
      .clk         (clk),
      .enable      (~rst_n | discarding[c] | taken_hit[0][c] | second_hit[c] | commit_alone[c]),
      .test_enable (scan_en),
      .gated_clk   (backlog_clk)
    );

    always_ff @(posedge backlog_clk) begin
      if (!rst_n | discarding[c]) begin
        backlog[c] <= '0;
      end else if (taken_load[0][c]) begin
        backlog[c] <= first_backlog;
      end else if (taken_load[1][c]) begin
        backlog[c] <= second_backlog;
      end else begin
        backlog[c] <= alone_backlog;
      end
    end

    assign over_thresh = taken_hit[0][c] ? first_over :
                         second_hit[c] ? second_over : ~thresh_high[c] & (backlog[c] > thresh[c]);

    // Set the sent flags through each leg's group match, which keeps the done match to one load per group
    logic [NUM_PACKERS-1:0][FlagGroups-1:0] done_group_hit;

    always_comb begin
      for (int l = 0; l < NUM_PACKERS; l++) begin
        done_group_hit[l] = {FlagGroups{done_hit[l][c]}} & done_group[l];
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < DESC_PER_CHANNEL; k++) begin
        if (commit_clear[c] & ~discarding[c] & commit_slot[k]) begin
          sent[c][k] <= 1'b0;
        end else if ((done_group_hit[0][k/8] & done_low[0][k%8]) | (done_group_hit[1][k/8] & done_low[1][k%8])) begin
          sent[c][k] <= 1'b1;
        end
      end
    end

    // last done of each leg
    for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_leg
      always_ff @(posedge clk) begin
        if (!rst_n | zero) begin
          done_pending[c][l] <= 1'b0;
        end else if (done_hit[l][c]) begin
          done_pending[c][l] <= 1'b1;
        end else if (release_hit & apply_clear[l]) begin
          done_pending[c][l] <= 1'b0;
        end
      end

      // Load the last done behind a clock gate, since every channel takes the same fields
      logic done_clk;

      ulmac_clock_gate done_gate (
        .clk         (clk),
        .enable      (done_hit[l][c]),
        .test_enable (scan_en),
        .gated_clk   (done_clk)
      );

      always_ff @(posedge done_clk) begin
        done_last[c][l] <= done_index[l];
        done_end[c][l] <= done_end_ptr[l];
      end
    end

    // status
    assign st_stored[c] = stored;
    assign st_free_words[c] = free_words[c];
    assign room_now = ~discarding[c] & ~base_owed[c] & (free_words[c] >= WORD_INDEX_BITS'(RoomWords)) & ~stored[DESC_INDEX_BITS];

    // Count a commit's words and entry at once, and a release from the next cycle as before
    assign room_next = accept ? ~base_owed[c] & commit_room & (stored < IndexBits'(DESC_PER_CHANNEL - 1)) : room_now;
    assign spare_next = stored < (accept ? IndexBits'(DESC_PER_CHANNEL - 2) : IndexBits'(DESC_PER_CHANNEL - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room[c] <= 1'b0;
        spare_entry[c] <= 1'b0;
        split_active[c] <= 1'b0;
        split_full[c] <= 1'b0;
        chan_waiting[c] <= 1'b0;
        ring_empty[c] <= 1'b1;
        backlogged[c] <= 1'b0;
        starved[c] <= 1'b0;
      end else begin
        room[c] <= room_next;
        spare_entry[c] <= spare_next;
        split_active[c] <= ~room_now | over_thresh;
        split_full[c] <= ~room_now;
        chan_waiting[c] <= ~discarding[c] & (wr_index[c] != win_index[c]);
        ring_empty[c] <= empty;
        backlogged[c] <= wr_index[c] != fetch_index[c];
        starved[c] <= ~discarding[c] & (win_index[c] == own_index[c]) & (wr_index[c] != win_index[c]);
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_backlog
    assign st_backlog[c] = 20'(backlog[c]);
  end

endmodule
