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
  input  logic [1:0][ROOM_BITS-1:0]                      next_room,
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
  input  logic [NUM_CHANNELS-1:0]                        split_full,
  input  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]         wr_ptr,
  input  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]         thresh,
  input  logic [NUM_CHANNELS-1:0]                        chan_discard,
  input  logic [NUM_CHANNELS-1:0]                        chan_waiting,
  input  logic [NUM_CHANNELS-1:0][WINDOW_COUNT_BITS-1:0] window_count,
  input  logic [NUM_CHANNELS-1:0][7:0][LEN_BITS-1:0]     window_length,
  input  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]         own_ptr,
  input  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS-1:0]   own_index,
  input  logic [NUM_CHANNELS-1:0]                        appending,
  input  logic [NUM_CHANNELS-1:0][LEN_BITS-1:0]          append_first,
  output logic                                           req,
  output logic [NUM_CHANNELS-1:0]                        req_select,
  output logic [CHAN_BITS-1:0]                           req_channel,
  output logic [3:0]                                     want,
  output logic                                           offer_second,
  output logic [4:0][ADDR_BITS-1:0]                      next_ptr,
  input  logic [3:0]                                     got,
  input  logic                                           got_second,
  input  logic                                           yield_head,
  input  logic [NUM_CHANNELS-1:0]                        taken_self,
  input  logic [NUM_CHANNELS-1:0]                        taken_other,
  input  logic [LIST_SPACE_BITS-1:0]                     list_space,
  input  logic                                           block_start,
  output logic [3:0]                                     list_write,
  output logic [3:0]                                     header_write,
  output logic [3:0][LIST_ENTRY_BITS-1:0]                list_entry,
  output logic                                           take_valid,
  output logic [CHAN_BITS-1:0]                           take_channel,
  output logic [2:0]                                     take_count,
  output logic [12:0]                                    take_bytes,
  output logic                                           drain_valid,
  output logic [CHAN_BITS-1:0]                           drain_channel,
  output logic [31:0]                                    blocks
);

  // Subheader sizes step up above 255 bytes for NR and above 127 bytes for LTE
  localparam logic [LEN_BITS-1:0] ShortLimit = (LEG == PACKER_NR) ? LEN_BITS'(255) : LEN_BITS'(127);
  localparam bit IsLte = (LEG == PACKER_LTE);
  localparam int RawBits = 14;
  localparam int CostBits = 15;
  localparam int TakeBytesBits = PAIR_BITS + 1;

  typedef logic signed [ROOM_BITS-1:0]   room_t;
  typedef logic signed [BUCKET_BITS-1:0] bucket_t;

  // block state
  logic                         active;
  room_t                        room;
  room_t                        rank_room;
  room_t                        room_prev;
  room_t                        start_room;
  logic [COUNT_BITS-1:0]        sdu_count;
  logic [1:0]                   last_subheader;
  logic [NUM_CHANNELS-1:0]      passed;
  logic                         choice_valid;
  logic [NUM_CHANNELS-1:0]      choice_select;
  logic [3:0][NUM_CHANNELS-1:0] length_select;
  logic [NUM_CHANNELS-1:0]      ring_select;
  logic [NUM_CHANNELS-1:0]      bucket_select;
  logic [CHAN_BITS-1:0]         choice_channel;
  logic [NUM_CHANNELS-1:0][BUCKET_BITS-1:0] bucket;
  logic [NUM_CHANNELS-1:0]      taken_select;
  logic [NUM_CHANNELS-1:0]      taken_pick;
  logic [NUM_CHANNELS-1:0]      taken_load;
  logic [NUM_CHANNELS-1:0]      taken_fill;
  logic [3:0][TakeBytesBits-1:0] compare_bytes;
  logic [TakeBytesBits-1:0]     taken_bytes;
  logic [1:0][TakeBytesBits-1:0] pending_bytes;
  logic [2:0][NUM_CHANNELS-1:0] apply;
  logic                         started;

  // Count the entries of the last cycle, which list_space does not count yet
  // Compare list_space with every count first and pick by the count, so that no adder or compare follows the writes.
  logic [2:0]                   in_flight;
  logic [7:0]                   space_above;
  logic [3:0]                   space;

  always_comb begin
    in_flight = '0;
    for (int p = 0; p < 4; p++) begin
      in_flight = in_flight + 3'(list_write[p]);
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_space_above
    assign space_above[m] = list_space > LIST_SPACE_BITS'(m);
  end

  for (genvar j = 0; j < 4; j++) begin : g_space
    assign space[j] = space_above[in_flight + 3'(j)];
  end

  // Start a block only once the port has taken the previous block's first word, so the leg plans one block ahead
  logic starting;
  logic unstarted;

  assign starting = ~active & grant_valid & space[0] & (~unstarted | block_start);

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
  logic [1:0][ROOM_BITS-1:0] start_rooms;
  logic                      popped;

  // Register the room of both possible queue heads and pick one after the pop, which comes late in the cycle
  always_ff @(posedge clk) begin
    start_rooms <= next_room;
    popped <= grant_pop;
  end

  assign start_room = room_t'(popped ? start_rooms[1] : start_rooms[0]);

  // Mark the long lengths of every window ahead of the read, so that the counts of long lengths start with the read
  (* keep *) logic [NUM_CHANNELS-1:0][7:0] window_long;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_window_long
    for (genvar k = 0; k < 8; k++) begin : g_length
      assign window_long[c][k] = window_length[c][k] > ShortLimit;
    end
  end

  // channel flags from registered state
  logic [NUM_CHANNELS-1:0] serve;
  logic [NUM_CHANNELS-1:0] has_one;
  logic [NUM_CHANNELS-1:0] long_head;
  logic [NUM_CHANNELS-1:0] positive;

  assign serve = enable & allowed & ~chan_discard & (~allowed_other | primary | split_active);

  // Hold a split bearer on the other leg to its threshold PDU by PDU while its rings have room
  // split_active lags a take by three cycles, so the cursor checks each PDU against the backlog that the
  // write pointer and own_ptr give, and an allocation straight from the choice waits until no take is in flight.
  logic [NUM_CHANNELS-1:0] threshold_only;
  logic [NUM_CHANNELS-1:0] took_last;
  logic [NUM_CHANNELS-1:0] settling;

  assign threshold_only = allowed_other & ~primary & ~split_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took_last <= '0;
      settling <= '0;
    end else begin
      took_last <= taken_self | taken_other;
      settling <= taken_self | taken_other | took_last;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_flags
    assign has_one[c] = (window_count[c] != '0);
    assign long_head[c] = ~IsLte & window_long[c][0];
  end

  // Compares of lengths with rooms, and of sums and takes with buckets, in four-bit groups
  // Synthesis maps a compare whose result leaves the module, or looks short inside it, as a ripple through every bit.
  // Keep each group's result, so that a ripple spans at most four bits and then the groups.
  localparam int RoomAt = 0;
  localparam int StartAt = RoomAt + NUM_CHANNELS;
  localparam int AppendAt = StartAt + NUM_CHANNELS;
  localparam int CursorAt = AppendAt + NUM_CHANNELS;
  localparam int NowAt = CursorAt + 8;
  localparam int AloneAt = NowAt + 4;
  localparam int AboveAt = AloneAt + 5;
  localparam int PositiveAt = AboveAt + 9;
  localparam int SplitAt = PositiveAt + NUM_CHANNELS;
  localparam int Compares = SplitAt + 7;

  logic [Compares-1:0][CostBits-1:0] compare_left;
  logic [Compares-1:0][CostBits-1:0] compare_right;
  logic [Compares-1:0]               compare_less;
  logic [Compares-1:0]               compare_same;

  for (genvar n = 0; n < Compares; n++) begin : g_compare
    localparam int Width = (n < CursorAt) ? LEN_BITS : (n < AloneAt) ? CostBits : (n < AboveAt) ? LEN_BITS : RawBits;
    localparam int Groups = (Width + 3) / 4;

    (* keep *) logic [Groups-1:0] group_less;
    (* keep *) logic [Groups-1:0] group_same;

    always_comb begin
      for (int g = 0; g < Groups; g++) begin
        group_less[g] = 1'b0;
        group_same[g] = 1'b1;
        for (int b = 4 * g; b < 4 * g + 4 && b < Width; b++) begin
          group_less[g] = (~compare_left[n][b] & compare_right[n][b]) | (~(compare_left[n][b] ^ compare_right[n][b]) & group_less[g]);
          group_same[g] = group_same[g] & ~(compare_left[n][b] ^ compare_right[n][b]);
        end
      end
    end

    logic less;

    always_comb begin
      less = 1'b0;
      for (int g = 0; g < Groups; g++) begin
        less = group_less[g] | (group_same[g] & less);
      end
    end

    assign compare_less[n] = less;
    assign compare_same[n] = &group_same;
  end

  // Compare each bucket with the pending take apart, so that the taken channel needs no select ahead of its compare
  // Each copy of the take's bytes serves a quarter of the channels.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_positive
    assign compare_left[PositiveAt+c] = CostBits'({RawBits{taken_select[c]}} & RawBits'(compare_bytes[c/(NUM_CHANNELS/4)]));
    assign compare_right[PositiveAt+c] = CostBits'(bucket[c][RawBits-1:0]);
    assign positive[c] = ~bucket[c][BUCKET_BITS-1] & ((|bucket[c][BUCKET_BITS-2:RawBits]) | compare_less[PositiveAt+c]);
  end

  // Check every channel's head against the open block's room and against the grant's, which counts when the block starts
  logic [NUM_CHANNELS-1:0] fit_room;
  logic [NUM_CHANNELS-1:0] fit_start;
  logic [NUM_CHANNELS-1:0] fit_head;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fit
    assign compare_left[RoomAt+c] = CostBits'(window_length[c][0]);
    assign compare_right[RoomAt+c] = CostBits'(rank_room[LEN_BITS-1:0]);
    assign compare_left[StartAt+c] = CostBits'(window_length[c][0]);
    assign compare_right[StartAt+c] = CostBits'(start_room[LEN_BITS-1:0]);
    assign fit_room[c] = ~rank_room[ROOM_BITS-1] & ((|rank_room[ROOM_BITS-2:LEN_BITS]) | compare_less[RoomAt+c] |
                                                   (compare_same[RoomAt+c] & ~long_head[c]));
    assign fit_start[c] = ~start_room[ROOM_BITS-1] & ((|start_room[ROOM_BITS-2:LEN_BITS]) | compare_less[StartAt+c] |
                                                     (compare_same[StartAt+c] & ~long_head[c]));
  end

  assign fit_head = active ? fit_room : fit_start;

  // A refill that arrives in this cycle counts only when its first length fits
  logic [NUM_CHANNELS-1:0] fit_append;

  room_t append_room;

  assign append_room = active ? rank_room : start_room;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fit_append
    logic long_append;

    assign long_append = ~IsLte & (append_first[c] > ShortLimit);
    assign compare_left[AppendAt+c] = CostBits'(append_first[c]);
    assign compare_right[AppendAt+c] = CostBits'(append_room[LEN_BITS-1:0]);
    assign fit_append[c] = ~append_room[ROOM_BITS-1] & ((|append_room[ROOM_BITS-2:LEN_BITS]) | compare_less[AppendAt+c] |
                                                       (compare_same[AppendAt+c] & ~long_append));
  end

  // Rank the servable channels whose head fits, and those waiting for a refill, which the allocation skips
  // The refill flags and the first refill length come late from the windows. Keep the terms from registers, so that
  // synthesis does not put the late flags at the start of the ranking.
  logic [NUM_CHANNELS-1:0]            open;
  (* keep *) logic [NUM_CHANNELS-1:0] open_fit;
  (* keep *) logic [NUM_CHANNELS-1:0] empty;
  logic [NUM_CHANNELS-1:0]            eligible;
  logic [NUM_CHANNELS-1:0]            refill;

  assign open = serve & ~passed & has_one;
  assign open_fit = open & fit_head;
  assign empty = serve & ~passed & ~has_one;
  assign refill = empty & ((chan_waiting & ~appending) | (appending & fit_append));
  assign eligible = open_fit | refill;

  logic [NUM_CHANNELS-1:0] winner;
  logic                    found;
  logic                    found_open;
  logic [CHAN_BITS-1:0]    winner_channel;

  // Channel i goes before channel j on its bucket, then on the priority order given by ahead
  // Keep the order of each pair, which comes from registers, so that the late eligible flags only gate it.
  (* keep *) logic [NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] beats;

  for (genvar i = 0; i < NUM_CHANNELS; i++) begin : g_beats_row
    for (genvar j = 0; j < NUM_CHANNELS; j++) begin : g_beats
      if (j < i) begin : g_later
        assign beats[i][j] = ~beats[j][i];
      end else if (j > i) begin : g_earlier
        assign beats[i][j] = (positive[i] & ~positive[j]) | (~(positive[i] ^ positive[j]) & ahead[i][j]);
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < NUM_CHANNELS; j++) begin
        winner[i] = winner[i] & (~eligible[j] | beats[i][j]);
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
  assign found_open = |(open & fit_room);

  // Read the chosen channel's window, pointers and ring
  logic [7:0][LEN_BITS-1:0]     read_length;
  logic [7:0]                   read_long;
  logic [WINDOW_COUNT_BITS-1:0] read_count;
  logic [ADDR_BITS-1:0]         read_ptr;
  logic [DESC_INDEX_BITS-1:0]   read_index;
  logic [WORD_INDEX_BITS-1:0]   read_base;
  logic [WORD_INDEX_BITS-1:0]   read_size;
  bucket_t                      read_bucket;
  logic                         read_taken;

  // Buckets as this cycle's fill leaves them
  logic [NUM_CHANNELS-1:0][BUCKET_BITS-1:0] filled;
  logic [NUM_CHANNELS-1:0][BUCKET_BITS-1:0] updated;
  bucket_t                                  plus_taken;

  always_comb begin
    read_length = '0;
    read_long = '0;
    read_count = '0;
    read_ptr = '0;
    read_index = '0;
    read_base = '0;
    read_size = '0;
    read_bucket = '0;
    read_taken = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      read_length[1:0] = read_length[1:0] | ({2*LEN_BITS{length_select[0][c]}} & window_length[c][1:0]);
      read_length[3:2] = read_length[3:2] | ({2*LEN_BITS{length_select[1][c]}} & window_length[c][3:2]);
      read_length[5:4] = read_length[5:4] | ({2*LEN_BITS{length_select[2][c]}} & window_length[c][5:4]);
      read_length[7:6] = read_length[7:6] | ({2*LEN_BITS{length_select[3][c]}} & window_length[c][7:6]);
      read_long[1:0] = read_long[1:0] | ({2{length_select[0][c]}} & window_long[c][1:0]);
      read_long[3:2] = read_long[3:2] | ({2{length_select[1][c]}} & window_long[c][3:2]);
      read_long[5:4] = read_long[5:4] | ({2{length_select[2][c]}} & window_long[c][5:4]);
      read_long[7:6] = read_long[7:6] | ({2{length_select[3][c]}} & window_long[c][7:6]);
      read_count = read_count | ({WINDOW_COUNT_BITS{length_select[0][c]}} & window_count[c]);
      read_ptr = read_ptr | ({ADDR_BITS{ring_select[c]}} & own_ptr[c]);
      read_index = read_index | ({DESC_INDEX_BITS{ring_select[c]}} & own_index[c]);
      read_base = read_base | ({WORD_INDEX_BITS{ring_select[c]}} & ring_base[c]);
      read_size = read_size | ({WORD_INDEX_BITS{ring_select[c]}} & ring_size[c]);
      read_bucket = read_bucket | bucket_t'({BUCKET_BITS{bucket_select[c]}} & updated[c]);
      read_taken = read_taken | (choice_select[c] & taken_select[c]);
    end
  end

  logic [ADDR_BITS-1:0]       read_global;
  logic [WORD_INDEX_BITS-1:0] read_last;

  assign read_global = {read_base, 5'd0} + read_ptr;
  assign read_last = read_base + read_size - WORD_INDEX_BITS'(1);

  // Sum the costs of the first eight PDUs from the head
  // fit[k] is what PDU k needs with all PDUs before it, and full[k] the bytes that PDUs 0 to k-1 take from room.
  logic [8:0][4:0]             long_count;
  logic [8:1][RawBits-1:0]     read_raw;
  logic [8:1][CostBits-1:0]    read_full;
  logic [7:0][CostBits-1:0]    read_fit;

  // Count the long lengths ahead of each PDU as one sum each, so that no count waits for the one before it
  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      long_count[k] = '0;
      for (int i = 0; i < k; i++) begin
        long_count[k] = long_count[k] + 5'(read_long[i]);
      end
    end
  end

  // Reduce the lengths ahead of each PDU in 3:2 compressors, and add the subheader bytes in one more row
  // Each sum then waits for one carry-propagate adder, where a tree of pair and quad sums waited for three.
  logic [7:0][CostBits-1:0] operand;

  for (genvar k = 0; k < 8; k++) begin : g_operand
    assign operand[k] = CostBits'(read_length[k]);
  end

  for (genvar k = 1; k <= 8; k++) begin : g_sum
    logic [7:0][CostBits-1:0] ahead_lengths;
    logic [1:0][CostBits-1:0] saved;
    logic [1:0][CostBits-1:0] saved_full;
    logic [1:0][CostBits-1:0] saved_fit;
    logic [4:0]               full_extra;
    logic [4:0]               fit_extra;
    logic [CostBits-1:0]      raw_sum;

    for (genvar i = 0; i < 8; i++) begin : g_term
      assign ahead_lengths[i] = (i < k) ? operand[i] : '0;
    end

    assign saved = reduce(ahead_lengths);
    assign full_extra = 5'(2 * k) + long_count[k];
    assign fit_extra = 5'(2 * (k - 1)) + (IsLte ? long_count[k-1] : long_count[k]);
    assign saved_full = compress(saved[0], saved[1], CostBits'(full_extra));
    assign saved_fit = compress(saved[0], saved[1], CostBits'(fit_extra));
    assign raw_sum = saved[0] + saved[1];
    assign read_raw[k] = raw_sum[RawBits-1:0];
    assign read_full[k] = saved_full[0] + saved_full[1];
    assign read_fit[k-1] = saved_fit[0] + saved_fit[1];
  end

  // The cursor holds the chosen channel's window from the cycle before the allocation
  logic                                cursor_valid;
  logic [NUM_CHANNELS-1:0]             cursor_select;
  logic [CHAN_BITS-1:0]                cursor_channel;
  logic [WINDOW_COUNT_BITS-1:0]        cursor_count;
  logic [7:0][LEN_BITS-1:0]            cursor_length;
  logic [7:0]                          cursor_long;
  logic [8:0][RawBits-1:0]             cursor_raw;
  logic [8:0][CostBits-1:0]            cursor_full;
  logic [7:0][CostBits-1:0]            cursor_fit;
  logic [ADDR_BITS-1:0]                cursor_ptr;
  logic [ADDR_BITS-1:0]                cursor_global;
  logic [ADDR_BITS-1:0]                cursor_headroom;
  logic [ADDR_BITS-1:0]                cursor_global_wrap;
  logic [WORD_INDEX_BITS-1:0]          cursor_base;
  logic [WORD_INDEX_BITS-1:0]          cursor_last;
  logic [DESC_INDEX_BITS-1:0]          cursor_index;
  logic [2:0][BUCKET_BITS-1:0]         cursor_bucket;
  logic [2:0]                          offset;
  logic                                stale;

  always_ff @(posedge clk) begin
    cursor_select <= choice_select;
    cursor_channel <= choice_channel;
    cursor_count <= read_count;
    cursor_length <= read_length;
    cursor_long <= read_long;
    cursor_raw <= {read_raw, RawBits'(0)};
    cursor_full <= {read_full, CostBits'(0)};
    cursor_fit <= read_fit;
    cursor_ptr <= read_ptr;
    cursor_global <= read_global;
    cursor_headroom <= {read_size, 5'd0} - read_ptr;
    cursor_global_wrap <= {read_base, 5'd0} + read_ptr - {read_size, 5'd0};
    cursor_base <= read_base;
    cursor_last <= read_last;
    cursor_index <= read_index;
  end

  // Load the chosen channel's backlog less its threshold, counted from own_ptr to the write pointer
  // own_ptr moves in the cycle of every take of either leg, so the margin holds each take before this cycle.
  localparam int SplitBits = ADDR_BITS + 1;

  logic [NUM_CHANNELS-1:0]     split_select;
  logic [ADDR_BITS-1:0]        read_wr;
  logic [ADDR_BITS-1:0]        read_thresh;
  logic [SplitBits-1:0]        margin_plain;
  logic [SplitBits-1:0]        margin_wrap;
  logic [SplitBits-1:0]        cursor_margin;

  always_comb begin
    read_wr = '0;
    read_thresh = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      read_wr = read_wr | ({ADDR_BITS{split_select[c]}} & wr_ptr[c]);
      read_thresh = read_thresh | ({ADDR_BITS{split_select[c]}} & thresh[c]);
    end
  end

  assign margin_plain = SplitBits'(read_wr) - SplitBits'(read_ptr) - SplitBits'(read_thresh);
  assign margin_wrap = SplitBits'(read_wr) + SplitBits'({read_size, 5'd0}) - SplitBits'(read_ptr) - SplitBits'(read_thresh);

  always_ff @(posedge clk) begin
    cursor_margin <= (read_wr < read_ptr) ? margin_wrap : margin_plain;
  end

  // Copy the cursor's bucket for each third of its compares
  // A chosen channel with a pending take is the taken channel, whose bucket after the take is already worked out.
  for (genvar g = 0; g < 3; g++) begin : g_cursor_bucket
    (* keep *) always_ff @(posedge clk) begin
      cursor_bucket[g] <= read_taken ? plus_taken : read_bucket;
    end
  end

  // Allocation on the cursor
  // When the leg took PDUs of the cursor's channel in the cycle before, the cursor still holds them. The allocation
  // then starts at offset and compares with the room of that cycle, which gives the same fits without a subtraction.
  room_t                limit;
  logic [7:0]           cursor_fits;
  logic [3:0]           fits_now;
  logic [4:0]           offset_hot;
  logic [4:0]           raw_offset;
  logic [4:0]           full_offset;
  logic [4:0]           length_offset;
  logic [3:0]           fit_at;
  logic [3:0]           avail;
  logic [8:0]           above_at;
  logic [4:0][RawBits-1:0] raw_at;
  logic [4:0][CostBits-1:0] full_at;
  logic [3:0][LEN_BITS-1:0] length_at;
  logic [4:0]           long_at;
  logic [5:1]           alone_fits;
  logic                 alone_at;
  logic                 positive_cursor;
  logic                 positive_prev;
  logic                 unsettled;

  assign limit = offset_hot[0] ? room : room_prev;

  // Compare with both rooms, and pick by the offset, which is known at the start of the cycle
  for (genvar k = 0; k < 8; k++) begin : g_cursor_fit
    assign compare_left[CursorAt+k] = CostBits'(cursor_fit[k]);
    assign compare_right[CursorAt+k] = CostBits'(room_prev[CostBits-1:0]);
    assign cursor_fits[k] = ~room_prev[ROOM_BITS-1] & ((|room_prev[ROOM_BITS-2:CostBits]) | compare_less[CursorAt+k] |
                                                      compare_same[CursorAt+k]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_cursor_fit_now
    assign compare_left[NowAt+k] = CostBits'(cursor_fit[k]);
    assign compare_right[NowAt+k] = CostBits'(room[CostBits-1:0]);
    assign fits_now[k] = ~room[ROOM_BITS-1] & ((|room[ROOM_BITS-2:CostBits]) | compare_less[NowAt+k] | compare_same[NowAt+k]);
  end

  for (genvar k = 1; k <= 5; k++) begin : g_alone
    assign compare_left[AloneAt+k-1] = CostBits'(cursor_length[k]);
    assign compare_right[AloneAt+k-1] = CostBits'(room[LEN_BITS-1:0]);
    assign alone_fits[k] = ~room[ROOM_BITS-1] & ((|room[ROOM_BITS-2:LEN_BITS]) | compare_less[AloneAt+k-1] |
                                               (compare_same[AloneAt+k-1] & (IsLte | ~cursor_long[k])));
  end

  for (genvar k = 0; k <= 8; k++) begin : g_above
    assign compare_left[AboveAt+k] = CostBits'(cursor_raw[k]);
    assign compare_right[AboveAt+k] = CostBits'(cursor_bucket[k/3][RawBits-1:0]);
    assign above_at[k] = ~cursor_bucket[k/3][BUCKET_BITS-1] & ((|cursor_bucket[k/3][BUCKET_BITS-2:RawBits]) |
                                                          compare_less[AboveAt+k]);
  end

  // Align the cursor at the offset
  always_comb begin
    fit_at = '0;
    avail = '0;
    raw_at = '0;
    full_at = '0;
    length_at = '0;
    long_at = '0;
    alone_at = 1'b0;
    for (int o = 0; o <= 4; o++) begin
      for (int j = 0; j < 4; j++) begin
        fit_at[j] = fit_at[j] | (offset_hot[o] & ((o == 0) ? fits_now[j] : cursor_fits[o+j]));
        avail[j] = avail[j] | (offset_hot[o] & (cursor_count > WINDOW_COUNT_BITS'(o + j)));
        length_at[j] = length_at[j] | ({LEN_BITS{length_offset[o]}} & cursor_length[(o+j) % 8]);
      end
      for (int j = 0; j < 5; j++) begin
        raw_at[j] = raw_at[j] | ({RawBits{raw_offset[o]}} & cursor_raw[o+j]);
        full_at[j] = full_at[j] | ({CostBits{full_offset[o]}} & cursor_full[o+j]);
        long_at[j] = long_at[j] | (offset_hot[o] & cursor_long[(o+j) % 8]);
      end
      alone_at = alone_at | (offset_hot[o] & alone_fits[o+1]);
    end
  end

  // Judge the bucket from the cursor, whose value already holds the take of the cycle before when it was above zero.
  // A fill that lifts the bucket above zero after a take at or below zero leaves the cursor unsettled for a cycle.
  logic [4:0] above_from;

  always_comb begin
    above_from = '0;
    for (int o = 0; o <= 4; o++) begin
      for (int j = 0; j < 5; j++) begin
        above_from[j] = above_from[j] | (offset_hot[o] & above_at[o+j]);
      end
    end
  end

  // Pass PDU k of the cursor while the PDUs ahead of it sum to less than the margin, so the backlog before its take
  // stays above the threshold
  // Keep the flags, so that synthesis adds them to the request and the offers as one term each and leaves the late
  // space and fit terms last.
  logic [7:0]            split_at;
  logic [3:0]            split_from;
  logic                  split_gate;
  (* keep *) logic [3:0] split_ok;

  assign split_at[0] = ~cursor_margin[SplitBits-1] & (|cursor_margin[SplitBits-2:0]);

  for (genvar k = 1; k < 8; k++) begin : g_split
    assign compare_left[SplitAt+k-1] = CostBits'(cursor_raw[k]);
    assign compare_right[SplitAt+k-1] = CostBits'(cursor_margin[RawBits-1:0]);
    assign split_at[k] = ~cursor_margin[SplitBits-1] & ((|cursor_margin[SplitBits-2:RawBits]) | compare_less[SplitAt+k-1]);
  end

  always_comb begin
    split_from = '0;
    for (int o = 0; o <= 4; o++) begin
      for (int j = 0; j < 4; j++) begin
        split_from[j] = split_from[j] | (offset_hot[o] & split_at[o+j]);
      end
    end
  end

  assign split_gate = |(cursor_select & threshold_only);
  assign split_ok = ~{4{split_gate}} | split_from;

  assign positive_prev = |(cursor_select & taken_select);
  assign positive_cursor = positive_prev ? above_from[0] : above_at[0];
  assign unsettled = ~positive_prev & ~offset_hot[0] & above_at[0];

  // Request up to four PDUs that fit, while the bucket stays above zero if it was above zero at the head
  logic full;
  logic served_cursor;
  logic passed_cursor;
  logic [3:0] limit_ok;
  logic [3:1] more;

  assign full = IsLte & (sdu_count == COUNT_BITS'(LTE_MAX_SDUS));
  assign served_cursor = |(cursor_select & serve);
  assign passed_cursor = |(cursor_select & passed);

  for (genvar j = 0; j < 4; j++) begin : g_limit
    assign limit_ok[j] = ~IsLte | (sdu_count < COUNT_BITS'(LTE_MAX_SDUS - j));
  end

  for (genvar j = 1; j < 4; j++) begin : g_more
    assign more[j] = ~positive_cursor | above_from[j];
  end

  // Take the choice instead when no cursor holds the chosen channel with a PDU left, as in the first allocation of a
  // block, after the choice has moved on to another channel and after a refill
  logic fast;

  assign fast = choice_valid & active & (~cursor_valid | ~(|(cursor_select & choice_select)) | ~avail[0]);

  logic req_cursor;
  logic [3:0] want_cursor;

  assign req_cursor = cursor_valid & ~fast & ~stale & ~unsettled & served_cursor & ~passed_cursor & avail[0] & space[0] &
                      limit_ok[0] & split_ok[0];
  assign want_cursor[0] = req_cursor & fit_at[0];

  // Offer PDU j on its own flags
  // Each flag that holds for PDU j holds for every PDU before it, since the sums grow along the run and the count, the
  // space and the SDU limit are compared with a growing j. So no offer waits for the ones before it.
  for (genvar j = 1; j < 4; j++) begin : g_want
    assign want_cursor[j] = req_cursor & more[j] & avail[j] & fit_at[j] & space[j] & limit_ok[j] & split_ok[j];
  end

  // Allocate the head alone straight from the choice
  logic req_fast;
  logic fit_fast;
  logic positive_fast;

  assign fit_fast = |(choice_select & fit_room);
  assign positive_fast = |(choice_select & positive);
  assign req_fast = fast & (|(choice_select & serve & ~passed & has_one & ~(threshold_only & settling))) & space[0] & limit_ok[0];

  assign req = req_cursor | req_fast;
  assign want = fast ? {3'b000, req_fast & fit_fast} : want_cursor;
  assign offer_second = req_cursor & avail[1] & alone_at & split_ok[1];
  assign req_select = fast ? choice_select : cursor_select;
  assign req_channel = fast ? choice_channel : cursor_channel;

  // Rank the channels once more without the requested one
  // A request that takes every PDU of its channel, with nothing stored behind the window and no append in the
  // cycle, leaves the channel without a PDU, so the next choice goes to the best other channel at once. Both
  // rankings come from registered state, and the request only picks one at the end.
  logic [NUM_CHANNELS-1:0] rest_eligible;
  logic [NUM_CHANNELS-1:0] rest_winner;
  logic [CHAN_BITS-1:0]    rest_channel;
  logic                    rest_found;

  assign rest_eligible = eligible & ~req_select;
  assign rest_found = |rest_eligible;

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      rest_winner[i] = rest_eligible[i];
      for (int j = 0; j < NUM_CHANNELS; j++) begin
        rest_winner[i] = rest_winner[i] & (~rest_eligible[j] | beats[i][j]);
      end
    end
  end

  always_comb begin
    rest_channel = '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      rest_channel = rest_channel | ({CHAN_BITS{rest_winner[i]}} & CHAN_BITS'(i));
    end
  end

  // Flag the requests that take a whole window, from the count of each window
  logic [NUM_CHANNELS-1:0][4:1] window_whole;
  logic [4:1]                   request_whole;
  logic                         emptying;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_whole
    for (genvar m = 1; m <= 4; m++) begin : g_count
      assign window_whole[c][m] = (window_count[c] == WINDOW_COUNT_BITS'(m)) & ~chan_waiting[c] & ~appending[c];
    end
  end

  always_comb begin
    request_whole = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      request_whole = request_whole | ({4{req_select[c]}} & window_whole[c]);
    end
  end

  assign emptying = |(want & request_whole);

  // Pick the ranking by the request
  logic [NUM_CHANNELS-1:0] pick_select;
  logic [CHAN_BITS-1:0]    pick_channel;
  logic                    pick_found;

  assign pick_select = emptying ? rest_winner : winner;
  assign pick_channel = emptying ? rest_channel : winner_channel;
  assign pick_found = emptying ? rest_found : found;

  // Ring byte after the head, for an allocation straight from the choice
  logic [ADDR_BITS-1:0]   next_fast;
  logic [ADDR_BITS:0]     fast_sum;
  logic [ADDR_BITS:0]     fast_over;

  assign fast_sum = {1'b0, read_ptr} + (ADDR_BITS+1)'(read_length[0]);
  assign fast_over = {1'b0, read_ptr} + (ADDR_BITS+1)'(read_length[0]) - {1'b0, read_size, 5'd0};
  assign next_fast = fast_over[ADDR_BITS] ? fast_sum[ADDR_BITS-1:0] : fast_over[ADDR_BITS-1:0];

  // Ring bytes after 0 to 4 PDUs from the head, wrapped, and their global byte addresses
  // The cursor holds the bytes left to the ring's end, so that the wrap is one compare and each result one adder.
  // Keep the addresses apart from the second-PDU select, so that synthesis does not fold them into one adder behind it.
  (* keep *) logic [3:0][ADDR_BITS-1:0] global_at;
  logic [4:0][ADDR_BITS-1:0]          next_cursor;
  logic [4:0]                         wrapped;

  for (genvar j = 0; j < 5; j++) begin : g_ptr
    assign wrapped[j] = ADDR_BITS'(raw_at[j]) >= cursor_headroom;
    assign next_cursor[j] = wrapped[j] ? ADDR_BITS'(raw_at[j]) - cursor_headroom : cursor_ptr + ADDR_BITS'(raw_at[j]);
    assign next_ptr[j] = (fast && (j == 1)) ? next_fast : next_cursor[j];
  end

  // Add both bases alongside the wrap compare, which then only selects
  (* keep *) logic [3:0][ADDR_BITS-1:0] global_plain;
  (* keep *) logic [3:0][ADDR_BITS-1:0] global_wrap;

  for (genvar j = 0; j < 4; j++) begin : g_global
    assign global_plain[j] = cursor_global + ADDR_BITS'(raw_at[j]);
    assign global_wrap[j] = cursor_global_wrap + ADDR_BITS'(raw_at[j]);
    assign global_at[j] = wrapped[j] ? global_wrap[j] : global_plain[j];
  end

  // Bucket of the chosen channel as the ranking sees it, for an allocation straight from the choice
  bucket_t              bucket_now;
  logic [RawBits-1:0]   pending_now;

  always_comb begin
    bucket_now = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      bucket_now = bucket_now | bucket_t'({BUCKET_BITS{bucket_select[c]}} & bucket[c]);
    end
  end

  assign pending_now = read_taken ? RawBits'(taken_bytes) : '0;

  // outcome
  logic       took;
  (* keep *) logic [4:0] taken_count;
  logic       cancel;
  logic       closing;
  logic       pass_now;

  assign took = got[0];
  assign taken_count = {got[3], got[2] & ~got[3], got[1] & ~got[2], got[0] & ~got[1], ~got[0]};
  assign pass_now = fast ? (req_fast & ~took & ~fit_fast) : (req_cursor & ~took & (~fit_at[0] | (yield_head & avail[1] & ~alone_at)));

  // Drop the choice when a take crosses the bucket to zero, or when a request that empties its window gets less than
  // the whole window, since the choice then ranked the channel out while it still holds PDUs
  assign cancel = (took & (fast ? (positive_fast & ~stays(bucket_now, pending_now, read_length[0])) :
                                  (positive_cursor & (got_second | ~pick1(taken_count, above_from))))) |
                  (emptying & (yield_head | (|(want & ~got))));
  // Keep the block open while a channel waits for a refill
  // Keep the terms from registers, so that only the late refill flags pass through the close.
  (* keep *) logic close_full;
  (* keep *) logic close_idle;

  assign close_full = active & space[0] & full;
  assign close_idle = active & space[0] & ~found_open & ~offer_second;
  assign closing = close_full | (close_idle & ~(|refill));
  assign grant_pop = closing;

  // Room, count and bytes after the PDUs taken
  // Every outcome comes from registers alongside the allocation, and the windows' answer, late in the cycle, only
  // picks one of them.
  // Keep the outcomes apart from the take's select, so that synthesis does not fold the select into their adders.
  (* keep *) room_t                         room_second;
  room_t                                    room_fast;
  (* keep *) logic [4:1][ROOM_BITS-1:0]     room_after;
  (* keep *) logic [4:1][COUNT_BITS-1:0]    count_after;
  (* keep *) logic [4:1][TakeBytesBits-1:0] bytes_after;
  (* keep *) room_t                         room_hold;
  (* keep *) logic [COUNT_BITS-1:0]         count_hold;
  (* keep *) room_t                         room_first;
  (* keep *) logic [TakeBytesBits-1:0]      bytes_first;
  (* keep *) logic                          long_first;
  (* keep *) logic                          took_first;
  (* keep *) room_t                         room_one;
  (* keep *) room_t                         room_more;
  (* keep *) logic [COUNT_BITS-1:0]         count_one;
  (* keep *) logic [COUNT_BITS-1:0]         count_more;
  (* keep *) logic [TakeBytesBits-1:0]      bytes_one;
  (* keep *) logic [TakeBytesBits-1:0]      bytes_more;
  room_t                                    room_next;
  logic [COUNT_BITS-1:0]                    count_next;
  logic [TakeBytesBits-1:0]                 bytes_taken;
  logic                                     long_last;
  logic [2:0]                               taken_number;

  assign room_fast = room - room_t'(read_length[0]) - room_t'(2) - room_t'(read_long[0]);
  assign room_second = room - room_t'(length_at[1]) - room_t'(2) - room_t'(long_at[1]);

  for (genvar n = 1; n <= 4; n++) begin : g_after
    assign room_after[n] = limit - room_t'(full_at[n]);
    assign count_after[n] = sdu_count + COUNT_BITS'(n);
    assign bytes_after[n] = TakeBytesBits'(raw_at[n] - raw_at[0]);
  end

  // Fold the start and the choice into the outcomes
  // Only the windows' answer then selects. A take needs an open block, so it never meets a start, and an allocation
  // from the choice wants the head alone and offers no second PDU, so the windows give it one PDU at most.
  assign room_hold = starting ? start_room : room;
  assign count_hold = starting ? '0 : sdu_count;
  assign room_first = fast ? room_fast : room_after[1];
  assign bytes_first = fast ? TakeBytesBits'(read_length[0]) : bytes_after[1];
  assign long_first = fast ? read_long[0] : long_at[0];
  assign took_first = taken_count[1] & ~got_second;

  // Pick among the outcomes of one PDU at most and among those of more, then merge the two
  // Keep the picks and both halves, so that synthesis gives each a level of its own and not a chain behind the answer.
  always_comb begin
    room_one = ({ROOM_BITS{taken_count[0]}} & room_hold) | ({ROOM_BITS{got_second}} & room_second) |
               ({ROOM_BITS{took_first}} & room_first);
    count_one = ({COUNT_BITS{taken_count[0]}} & count_hold) | ({COUNT_BITS{taken_count[1]}} & count_after[1]);
    bytes_one = ({TakeBytesBits{got_second}} & TakeBytesBits'(length_at[1])) |
                ({TakeBytesBits{took_first}} & bytes_first);
    room_more = '0;
    count_more = '0;
    bytes_more = '0;
    long_last = (got_second & long_at[1]) | (took_first & long_first);
    for (int n = 2; n <= 4; n++) begin
      room_more = room_more | ({ROOM_BITS{taken_count[n]}} & room_after[n]);
      count_more = count_more | ({COUNT_BITS{taken_count[n]}} & count_after[n]);
      bytes_more = bytes_more | ({TakeBytesBits{taken_count[n]}} & bytes_after[n]);
      long_last = long_last | (taken_count[n] & long_at[n-1]);
    end
  end

  assign room_next = room_one | room_more;
  assign count_next = count_one | count_more;
  assign bytes_taken = bytes_one | bytes_more;

  // The windows give a leading run of PDUs, so the count follows from the one-hot length of the run
  assign taken_number = {taken_count[4], taken_count[2] | taken_count[3], taken_count[1] | taken_count[3]};

  // block registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      passed <= '0;
      choice_valid <= 1'b0;
      cursor_valid <= 1'b0;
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
        passed <= passed | ({NUM_CHANNELS{pass_now}} & req_select);
      end

      choice_valid <= (starting | (active & ~closing)) & pick_found & ~cancel;
      cursor_valid <= choice_valid & active & ~closing & ~cancel;
      started <= starting;
      blocks <= blocks + 32'(started);
    end
  end

  // Align the next cursor with what the leg and the other leg take from its channel in this cycle
  always_ff @(posedge clk) begin
    offset <= (|(taken_self & choice_select)) ? taken_number : 3'd0;
    stale <= |((taken_other | chan_discard) & choice_select);
    room_prev <= room;
  end

  // Copy the offset once per aligned field
  // Keep the copies and the original, since synthesis merges equal registers back into one.
  logic [4:0] offset_next;

  assign offset_next = (|(taken_self & choice_select)) ? taken_count : 5'b00001;

  (* keep *) always_ff @(posedge clk) begin
    offset_hot <= offset_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    raw_offset <= offset_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    full_offset <= offset_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    length_offset <= offset_next;
  end

  // Clear the choice while no block is open
  // The windows take the choice without a valid, and the start room behind it
  // is unset until the first grant, so an idle leg must choose no channel.
  logic [NUM_CHANNELS-1:0] choice_next;

  assign choice_next = pick_select & {NUM_CHANNELS{starting | active}};

  always_ff @(posedge clk) begin
    choice_channel <= pick_channel & {CHAN_BITS{starting | active}};
    sdu_count <= count_next;

    if (starting) begin
      last_subheader <= '0;
    end else if (took) begin
      last_subheader <= {1'b1, long_last};
    end
  end

  // Copy the choice per group of read selects, and the room for the ranking
  (* keep *) always_ff @(posedge clk) begin
    choice_select <= choice_next;
  end

  for (genvar h = 0; h < 4; h++) begin : g_length_select
    (* keep *) always_ff @(posedge clk) begin
      length_select[h] <= choice_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    ring_select <= choice_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    split_select <= choice_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    bucket_select <= choice_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    room <= room_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    rank_room <= room_next;
  end

  // Keep the prefetch on the best eligible channel, which a waiting channel can be
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_channel <= '0;
    end else if (pick_found) begin
      drain_valid <= 1'b1;
      drain_channel <= pick_channel;
    end
  end

  // take event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= took;
    end
    take_channel <= req_channel;
    take_count <= taken_number;
  end

  // Record what a take subtracts from the chosen bucket and subtract it in the next cycle
  // Copy the take for the taken values, the bucket loads and the fills
  logic [NUM_CHANNELS-1:0] taken_next;

  assign taken_next = req_select & {NUM_CHANNELS{(fast ? positive_fast : positive_cursor) & took}};

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_select <= '0;
    end else begin
      taken_select <= taken_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_pick <= '0;
    end else begin
      taken_pick <= taken_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_load <= '0;
    end else begin
      taken_load <= taken_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_fill <= '0;
    end else begin
      taken_fill <= taken_next;
    end
  end

  // Copy the take's bytes for each quarter of the bucket compares, for the cursor and for each half of the fills
  // The first fill copy also gives the take event its bytes. A register of its own would be placed near the ring state,
  // with the late sum of the take on its long input.
  for (genvar q = 0; q < 4; q++) begin : g_compare_bytes
    (* keep *) always_ff @(posedge clk) begin
      compare_bytes[q] <= bytes_taken;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    taken_bytes <= bytes_taken;
  end

  for (genvar h = 0; h < 2; h++) begin : g_pending_bytes
    (* keep *) always_ff @(posedge clk) begin
      pending_bytes[h] <= bytes_taken;
    end
  end

  assign take_bytes = pending_bytes[0];

  // Apply a fill in the cycle after the fill cycle, with the amount and BSD that the scheduler holds from it
  // Keep three copies of the flag for each channel, one for each third of the bucket, since synthesis would merge them.
  for (genvar h = 0; h < 3; h++) begin : g_apply_third
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_apply
      (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
          apply[h][c] <= 1'b0;
        end else begin
          apply[h][c] <= fill;
        end
      end
    end
  end

  // Fill every bucket in the fill cycle, after the take that the bucket still holds, and apply the result in the next
  // Fills are two cycles apart, so no fill is applied in a fill cycle, and the pending take is all that changes the bucket.
  logic [NUM_CHANNELS-1:0][BUCKET_BITS-1:0] filled_next;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fill
    logic signed [BUCKET_BITS:0] pending;
    logic signed [BUCKET_BITS:0] amount;
    logic signed [BUCKET_BITS:0] sum;
    logic signed [BUCKET_BITS:0] over;

    assign pending = taken_fill[c] ? (BUCKET_BITS+1)'(pending_bytes[c/(NUM_CHANNELS/2)]) : '0;
    assign amount = (BUCKET_BITS+1)'(fill_amount[c]);
    assign sum = $signed({bucket[c][BUCKET_BITS-1], bucket[c]}) - pending + amount;
    assign over = $signed({2'b00, bsd[c]}) - $signed({bucket[c][BUCKET_BITS-1], bucket[c]}) + pending - amount;
    assign filled_next[c] = over[BUCKET_BITS] ? BUCKET_BITS'(bsd[c]) : sum[BUCKET_BITS-1:0];
  end

  logic filled_clk;

  ulmac_clock_gate filled_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (filled_clk)
  );

  always_ff @(posedge filled_clk) begin
    filled <= filled_next;
  end

  // Subtract a pending take after the fill of the same cycle
  bucket_t updated_taken;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_updated
    assign updated[c][6:0] = apply[0][c] ? filled[c][6:0] : bucket[c][6:0];
    assign updated[c][13:7] = apply[1][c] ? filled[c][13:7] : bucket[c][13:7];
    assign updated[c][BUCKET_BITS-1:14] = apply[2][c] ? filled[c][BUCKET_BITS-1:14] : bucket[c][BUCKET_BITS-1:14];
  end

  always_comb begin
    updated_taken = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      updated_taken = updated_taken | bucket_t'({BUCKET_BITS{taken_pick[c]}} & updated[c]);
    end
  end

  // Subtract in a parallel prefix tree of five levels
  // Synthesis sees the registers ahead of the subtraction as early and maps it as a ripple through every bit. Keep each
  // level's generate so that the carries take five steps. The carry in of the subtraction enters bit 0.
  localparam int PrefixLevels = 5;

  (* keep *) logic [PrefixLevels:0][BUCKET_BITS-1:0] take_generate;
  logic [PrefixLevels:0][BUCKET_BITS-1:0]            take_propagate;
  bucket_t                                           take_inverse;

  assign take_inverse = ~bucket_t'(taken_bytes);
  assign take_generate[0] = (updated_taken & take_inverse) | {{(BUCKET_BITS-1){1'b0}}, updated_taken[0] | take_inverse[0]};
  assign take_propagate[0] = updated_taken ^ take_inverse;

  for (genvar v = 1; v <= PrefixLevels; v++) begin : g_take_level
    for (genvar i = 0; i < BUCKET_BITS; i++) begin : g_bit
      localparam int Span = 1 << (v - 1);
      localparam int Below = (i / (2 * Span)) * (2 * Span) + Span - 1;

      if ((i % (2 * Span)) >= Span) begin : g_merge
        assign take_generate[v][i] = take_generate[v-1][i] | (take_propagate[v-1][i] & take_generate[v-1][Below]);
        assign take_propagate[v][i] = take_propagate[v-1][i] & take_propagate[v-1][Below];
      end else begin : g_pass
        assign take_generate[v][i] = take_generate[v-1][i];
        assign take_propagate[v][i] = take_propagate[v-1][i];
      end
    end
  end

  assign plus_taken = take_propagate[0] ^ {take_generate[PrefixLevels][BUCKET_BITS-2:0], 1'b1};

  // Load a bucket through a clock gate only when it is filled or loses a take
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_bucket
    logic bucket_clk;

    ulmac_clock_gate bucket_gate (
      .clk         (clk),
      .enable      (~rst_n | apply[0][c] | taken_load[c]),
      .test_enable (scan_en),
      .gated_clk   (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      if (!rst_n) begin
        bucket[c] <= '0;
      end else if (taken_load[c]) begin
        bucket[c] <= plus_taken;
      end else begin
        bucket[c] <= filled[c];
      end
    end
  end

  // Build the entries of the cycle straight into the list registers
  logic [LIST_ENTRY_BITS-1:0]  block_entry;
  logic [LIST_ENTRY_BITS-1:0]  end_entry;
  logic [GRANT_BYTES_BITS-1:0] remainder;
  logic [5:0]                  lcid_cursor;
  logic [5:0]                  lcid_choice;

  always_comb begin
    lcid_cursor = '0;
    lcid_choice = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lcid_cursor = lcid_cursor | ({6{cursor_select[c]}} & lcid[c]);
      lcid_choice = lcid_choice | ({6{choice_select[c]}} & lcid[c]);
    end
  end

  assign remainder = IsLte ? GRANT_BYTES_BITS'(room + room_t'(last_subheader)) : GRANT_BYTES_BITS'(room + room_t'(2));
  assign block_entry = {LE_KIND_BLOCK, (LIST_ENTRY_BITS-2-GRANT_FIELD_BITS)'(0), grant};
  assign end_entry = {LE_KIND_END, (LIST_ENTRY_BITS-2-COUNT_BITS-GRANT_BYTES_BITS)'(0), remainder, sdu_count};

  // Descriptor indices of the cursor's PDUs from the offset on
  // Keep them apart from the second-PDU select, as the addresses.
  (* keep *) logic [3:0][DESC_INDEX_BITS-1:0] index_at;

  for (genvar j = 0; j < 4; j++) begin : g_index
    assign index_at[j] = cursor_index + DESC_INDEX_BITS'(offset) + DESC_INDEX_BITS'(j);
  end

  // A leg that gets the second PDU alone records it on port 0, which also takes the block and end entries
  logic [LIST_ENTRY_BITS-1:0] first_entry;
  logic [DESC_INDEX_BITS-1:0] first_index;
  logic [ADDR_BITS-1:0]       first_address;
  logic [LEN_BITS-1:0]        first_length;

  assign first_index = got_second ? index_at[1] : index_at[0];
  assign first_address = got_second ? global_at[1] : global_at[0];
  assign first_length = got_second ? length_at[1] : length_at[0];
  assign first_entry = fast ? {LE_KIND_SDU, choice_channel, read_index, lcid_choice, read_last, read_base, read_global, read_length[0]} :
                              {LE_KIND_SDU, cursor_channel, first_index, lcid_cursor, cursor_last, cursor_base, first_address, first_length};

  logic [3:0] write_next;

  assign write_next = {got[3:1], starting | closing | got[0]};

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write <= '0;
    end else begin
      list_write <= write_next;
    end
  end

  // Copy the write flags for the LTE header builder
  if (IsLte) begin : g_header_write
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_write <= '0;
      end else begin
        header_write <= write_next;
      end
    end
  end else begin : g_no_header
    assign header_write = '0;
  end

  // Test the close last, since it comes late and a block never starts and closes in one cycle
  always_ff @(posedge clk) begin
    if (closing) begin
      list_entry[0] <= end_entry;
    end else if (starting) begin
      list_entry[0] <= block_entry;
    end else begin
      list_entry[0] <= first_entry;
    end
  end

  for (genvar p = 1; p < 4; p++) begin : g_port
    always_ff @(posedge clk) begin
      list_entry[p] <= {LE_KIND_SDU, cursor_channel, index_at[p], lcid_cursor, cursor_last, cursor_base, global_at[p], length_at[p]};
    end
  end

  // 3:2 compression of three costs into a sum and a carry
  function automatic logic [1:0][CostBits-1:0] compress(input logic [CostBits-1:0] a, input logic [CostBits-1:0] b,
                                                       input logic [CostBits-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[CostBits-2:0] & b[CostBits-2:0]) | (a[CostBits-2:0] & c[CostBits-2:0]) |
                   (b[CostBits-2:0] & c[CostBits-2:0]), 1'b0};
  endfunction

  // eight costs reduced to a sum and a carry in four rows of 3:2 compressors
  function automatic logic [1:0][CostBits-1:0] reduce(input logic [7:0][CostBits-1:0] cost);
    logic [1:0][CostBits-1:0] first;
    logic [1:0][CostBits-1:0] second;
    logic [1:0][CostBits-1:0] third;
    logic [1:0][CostBits-1:0] fourth;
    logic [1:0][CostBits-1:0] fifth;
    first = compress(cost[0], cost[1], cost[2]);
    second = compress(cost[3], cost[4], cost[5]);
    third = compress(first[0], first[1], second[0]);
    fourth = compress(second[1], cost[6], cost[7]);
    fifth = compress(third[0], third[1], fourth[0]);
    reduce = compress(fifth[0], fifth[1], fourth[1]);
  endfunction

  // bucket stays above zero after a pending take and a length
  function automatic logic stays(input bucket_t value, input logic [RawBits-1:0] earlier, input logic [LEN_BITS-1:0] length);
    logic signed [BUCKET_BITS:0] left;
    left = $signed({value[BUCKET_BITS-1], value}) - $signed({1'b0, (BUCKET_BITS-RawBits)'(0), earlier}) -
           $signed({1'b0, (BUCKET_BITS-LEN_BITS)'(0), length});
    stays = ~left[BUCKET_BITS] & (|left[BUCKET_BITS-1:0]);
  endfunction

  // one-hot select of a flag
  function automatic logic pick1(input logic [4:0] from, input logic [4:0] source);
    pick1 = |(from & source);
  endfunction

endmodule
