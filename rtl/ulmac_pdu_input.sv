// PDU input and store writer

module ulmac_pdu_input
  import ulmac_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          core_rst_n,
  input  logic                                          scan_en,
  input  logic                                          pdcp_valid,
  output logic                                          pdcp_ready,
  input  logic [WORD_BITS-1:0]                          pdcp_data,
  input  logic                                          pdcp_first,
  input  logic                                          pdcp_last,
  input  logic [LANE_BITS-1:0]                          pdcp_bytes,
  input  logic [CHAN_BITS-1:0]                          pdcp_lcid,
  input  logic [NUM_CHANNELS-1:0]                       chan_discard,
  input  logic [NUM_CHANNELS-1:0]                       room,
  input  logic [NUM_CHANNELS-1:0]                       spare_entry,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]  free_words,
  input  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]        wr_ptr,
  input  logic [NUM_CHANNELS-1:0][BANK_BITS-1:0]        wr_bank,
  input  logic [NUM_CHANNELS-1:0][ROW_BITS-1:0]         wr_row,
  input  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS-1:0]  wr_index,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]  ring_base,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]  ring_size,
  input  logic [NUM_CHANNELS-1:0][BANK_BITS-1:0]        base_bank,
  input  logic [NUM_CHANNELS-1:0][ROW_BITS-1:0]         base_row,
  input  logic                                          commit_drop,
  input  logic                                          wr_hold,
  output logic [BCAST_BITS-1:0]                         bcast,
  output logic                                          wr_next_valid,
  output logic [BANK_BITS-1:0]                          wr_next_bank,
  output logic [ROW_BITS-1:0]                           wr_next_row,
  output logic [NUM_BANKS-1:0]                          wr_lead_hot,
  output logic [NUM_BANKS-1:0]                          wr_yield_hot,
  output logic                                          dw_next_valid,
  output logic [BANK_BITS-1:0]                          dw_next_bank,
  output logic                                          commit_valid,
  output logic [CHAN_BITS-1:0]                          commit_channel,
  output logic [NUM_CHANNELS-1:0]                       commit_select,
  output logic [NUM_CHANNELS-1:0]                       commit_clear,
  output logic [LEN_BITS-1:0]                           commit_length,
  output logic [6:0]                                    commit_words,
  output logic [ADDR_BITS-1:0]                          commit_ptr,
  output logic [BANK_BITS-1:0]                          commit_bank,
  output logic [ROW_BITS-1:0]                           commit_row,
  output logic [NUM_CHANNELS-1:0]                       writing,
  output logic [31:0]                                   pdu_drops
);

  localparam int TagBits = 2 + LANE_BITS + CHAN_BITS;
  localparam int CountBits = 6;

  // Port register, loaded straight from the pins in every cycle that ready is high
  logic                   port_valid;
  logic [WORD_BITS-1:0]   port_data;
  logic [TagBits-1:0]     port_tag;
  logic                   port_first;
  logic                   port_last;
  logic [LANE_BITS-1:0]   port_bytes;
  logic                   port_clk;

  ulmac_clock_gate port_gate (
    .clk         (clk),
    .enable      (pdcp_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= pdcp_data;
    port_tag <= {pdcp_lcid, pdcp_bytes, pdcp_last, pdcp_first};
  end

  assign port_first = port_tag[0];
  assign port_last = port_tag[1];
  assign port_bytes = port_tag[2+:LANE_BITS];

  // skid buffer behind the port register
  logic                   buffer_ready;
  logic                   head_valid;
  logic                   head_pop;
  logic                   head_free;
  logic [TagBits-1:0]     head_tag;
  logic [WORD_BITS-1:0]   head_data;
  logic                   head_first;
  logic                   head_last;
  logic [LANE_BITS-1:0]   head_bytes;
  logic [CHAN_BITS-1:0]   head_lcid;

  ulmac_skid_buffer #(
    .WIDTH     (WORD_BITS),
    .TAG_WIDTH (TagBits),
    .GROUP     (32)
  ) port_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (port_valid),
    .in_ready  (buffer_ready),
    .in_data   (port_data),
    .in_tag    (port_tag),
    .out_valid (head_valid),
    .out_pop   (head_pop),
    .out_data  (head_data),
    .out_tag   (head_tag)
  );

  assign head_first = head_tag[0];
  assign head_last = head_tag[1];
  assign head_bytes = head_tag[2+:LANE_BITS];
  assign head_lcid = head_tag[2+LANE_BITS+:CHAN_BITS];

  // framing state
  typedef enum logic [2:0] {
    Idle,
    MergeRead,
    MergeWait,
    Write,
    Drop
  } state_t;

  state_t state;
  state_t state_next;

  // PDU in progress
  logic [CHAN_BITS-1:0]        channel;
  logic [NUM_CHANNELS-1:0]     channel_select;
  logic [LANE_BITS-1:0]        offset;
  logic [CountBits-1:0]        beats;
  logic                        first_write;
  logic [WORD_INDEX_BITS-1:0]  word;
  logic [WORD_INDEX_BITS-1:0]  last_word;
  logic                        at_last;
  logic [BANK_BITS-1:0]        bank;
  logic [ROW_BITS-1:0]         row;
  logic [BANK_BITS-1:0]        wrap_bank;
  logic [ROW_BITS-1:0]         wrap_row;
  logic [DESC_INDEX_BITS-1:0]  index;
  logic [WORD_INDEX_BITS-1:0]  base;
  logic [ADDR_BITS-1:0]        start_ptr;
  logic                        prepare;
  logic [ADDR_BITS-1:0]        desc_addr;
  logic [BANK_BITS-1:0]        desc_bank;
  logic [ROW_BITS-1:0]         desc_row;

  // Decode the channel of a first beat a cycle ahead, from the beat that the skid buffer's head takes next
  // The decode goes into registers that follow the head, one for the beat's checks, two for the ring reads
  // and one for the free words, so that no decode or wide select load sits behind the head's tag. The spare
  // entry's channel is kept decoded beside the buffer's own copy.
  logic [NUM_CHANNELS-1:0] lcid_select;
  logic [NUM_CHANNELS-1:0] lcid_pointer;
  logic [NUM_CHANNELS-1:0] lcid_ring;
  logic [NUM_CHANNELS-1:0] lcid_free;
  logic [NUM_CHANNELS-1:0] port_select;
  logic [NUM_CHANNELS-1:0] spare_select;
  logic [NUM_CHANNELS-1:0] next_select;
  logic                    lcid_open;
  logic                    lcid_room;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      port_select[c] = port_tag[2+LANE_BITS+:CHAN_BITS] == CHAN_BITS'(c);
    end
  end

  assign next_select = ~buffer_ready ? spare_select : port_select;

  (* keep *) always_ff @(posedge clk) begin
    if (head_free) begin
      lcid_select <= next_select;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (head_free) begin
      lcid_pointer <= next_select;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (head_free) begin
      lcid_ring <= next_select;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (head_free) begin
      lcid_free <= next_select;
    end
  end

  assign lcid_open = |(lcid_select & ~chan_discard);
  assign lcid_room = |(lcid_select & room);

  // Read the channel's ring state for a first beat
  logic [ADDR_BITS-1:0]       sel_ptr;
  logic [BANK_BITS-1:0]       sel_bank;
  logic [ROW_BITS-1:0]        sel_row;
  logic [DESC_INDEX_BITS-1:0] sel_index;
  logic [WORD_INDEX_BITS-1:0] sel_base;
  logic [WORD_INDEX_BITS-1:0] sel_size;
  logic [BANK_BITS-1:0]       sel_base_bank;
  logic [ROW_BITS-1:0]        sel_base_row;

  always_comb begin
    sel_ptr = '0;
    sel_bank = '0;
    sel_row = '0;
    sel_index = '0;
    sel_base = '0;
    sel_size = '0;
    sel_base_bank = '0;
    sel_base_row = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      sel_ptr = sel_ptr | ({ADDR_BITS{lcid_pointer[c]}} & wr_ptr[c]);
      sel_bank = sel_bank | ({BANK_BITS{lcid_pointer[c]}} & wr_bank[c]);
      sel_row = sel_row | ({ROW_BITS{lcid_pointer[c]}} & wr_row[c]);
      sel_index = sel_index | ({DESC_INDEX_BITS{lcid_pointer[c]}} & wr_index[c]);
      sel_base = sel_base | ({WORD_INDEX_BITS{lcid_ring[c]}} & ring_base[c]);
      sel_size = sel_size | ({WORD_INDEX_BITS{lcid_ring[c]}} & ring_size[c]);
      sel_base_bank = sel_base_bank | ({BANK_BITS{lcid_ring[c]}} & base_bank[c]);
      sel_base_row = sel_base_row | ({ROW_BITS{lcid_ring[c]}} & base_row[c]);
    end
  end

  // Start a PDU behind the input's own PDU of its channel that the ring state has not taken yet, with the
  // room that remains after it
  logic                       follow_finish;
  logic                       follow_commit;
  logic                       lcid_follow;
  logic                       follow_room;
  logic [ADDR_BITS-1:0]       pdu_ptr;
  logic [BANK_BITS-1:0]       pdu_bank;
  logic [ROW_BITS-1:0]        pdu_row;
  logic [DESC_INDEX_BITS-1:0] pdu_index;

  // Classify the head beat
  logic in_idle;
  logic in_write;
  logic in_drop;
  logic beat_stray;
  logic beat_refused;
  logic beat_start;
  logic beat_cut;
  logic beat_long;
  logic beat_store;
  logic beat_own;
  logic [CountBits:0] beat_bytes;

  assign in_idle = state == Idle;
  assign in_write = state == Write;
  assign in_drop = state == Drop;
  assign beat_bytes = (head_bytes == '0) ? (CountBits+1)'(WORD_BYTES) : {2'b00, head_bytes};

  assign beat_stray = in_idle & head_valid & ~head_first;
  assign beat_refused = in_idle & head_valid & head_first & ~lcid_open;
  assign beat_start = in_idle & head_valid & head_first & lcid_open & lcid_room & (~lcid_follow | follow_room);
  // The PDU's own first beat is still at the head until its first write
  assign beat_own = ~head_first | first_write;
  assign beat_cut = in_write & head_valid & ~beat_own;
  assign beat_long = in_write & head_valid & beat_own & (&beats) & (~head_last | (head_bytes == '0));

  assign head_pop = beat_stray | beat_refused | beat_store | beat_long | (in_drop & head_valid & ~head_first);

  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (beat_refused & ~head_last) begin
          state_next = Drop;
        end else if (beat_start) begin
          state_next = (pdu_ptr[LANE_BITS-1:0] != '0) ? MergeRead : Write;
        end
      end
      MergeRead: begin
        state_next = MergeWait;
      end
      MergeWait: begin
        state_next = Write;
      end
      Write: begin
        if (beat_cut | (beat_store & head_last) | (beat_long & head_last)) begin
          state_next = Idle;
        end else if (beat_long) begin
          state_next = Drop;
        end
      end
      Drop: begin
        if (head_valid & (head_first | head_last)) begin
          state_next = Idle;
        end
      end
      default: begin
        state_next = Idle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
    end else begin
      state <= state_next;
    end
  end

  // Step to the next word of the ring
  logic [BANK_BITS-1:0]       step_bank;
  logic [ROW_BITS-1:0]        step_row;
  logic [WORD_INDEX_BITS-1:0] step_word;
  logic                       step_last;

  assign step_bank = at_last ? wrap_bank : ((bank == BANK_BITS'(NUM_BANKS - 1)) ? '0 : bank + 1'b1);
  assign step_row = at_last ? wrap_row : ((bank == BANK_BITS'(NUM_BANKS - 1)) ? row + 1'b1 : row);
  assign step_word = at_last ? '0 : word + 1'b1;
  assign step_last = ~at_last & (step_word == last_word);

  // Gate single-event loads
  logic start_clk;
  logic prepare_clk;
  logic desc_write_clk;

  ulmac_clock_gate start_gate (
    .clk         (clk),
    .enable      (beat_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  ulmac_clock_gate prepare_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  ulmac_clock_gate desc_write_gate (
    .clk         (clk),
    .enable      (dw_next_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_write_clk)
  );

  // PDU parameters
  always_ff @(posedge start_clk) begin
    channel <= head_lcid;
    channel_select <= lcid_select;
    offset <= pdu_ptr[LANE_BITS-1:0];
    last_word <= sel_size - 1'b1;
    wrap_bank <= sel_base_bank;
    wrap_row <= sel_base_row;
    index <= pdu_index;
    base <= sel_base;
    start_ptr <= pdu_ptr;
  end

  logic word_clk;

  ulmac_clock_gate word_gate (
    .clk         (clk),
    .enable      (beat_start | beat_store),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (beat_start) begin
      word <= pdu_ptr[ADDR_BITS-1:LANE_BITS];
      at_last <= pdu_ptr[ADDR_BITS-1:LANE_BITS] == (sel_size - 1'b1);
      row <= pdu_row;
      beats <= '0;
      first_write <= 1'b1;
    end else begin
      word <= step_word;
      at_last <= step_last;
      row <= step_row;
      beats <= beats + 1'b1;
      first_write <= 1'b0;
    end
  end

  // Copy the bank for the packers' compares, and once more in one-hot form for the arbiter's bank flags
  // Keep both registers, since synthesis merges equal registers back into one.
  logic [BANK_BITS-1:0] next_bank;
  logic [NUM_BANKS-1:0] next_bank_hot;

  (* keep *) always_ff @(posedge word_clk) begin
    bank <= beat_start ? pdu_bank : step_bank;
  end

  (* keep *) always_ff @(posedge word_clk) begin
    next_bank <= beat_start ? pdu_bank : step_bank;
  end

  always_ff @(posedge word_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_bank_hot[b] <= (beat_start ? pdu_bank : step_bank) == BANK_BITS'(b);
    end
  end

  // Locate the descriptor in the cycle after the start
  logic [BANK_BITS-1:0] location_bank;
  logic [ROW_BITS-1:0]  location_row;

  ulmac_store_location descriptor_location (
    .number ({channel, index}),
    .bank   (location_bank),
    .row    (location_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
    end else begin
      prepare <= beat_start;
    end
  end

  always_ff @(posedge prepare_clk) begin
    desc_addr <= {base, 5'b00000} + start_ptr;
    desc_bank <= location_bank;
    desc_row <= location_row;
  end

  // Finish the PDU at its last beat
  logic [CountBits:0]       end_sum;
  logic [LEN_BITS-1:0]      last_length;
  logic                     spill;
  logic                     end_next_word;
  logic [6:0]               last_words;
  logic [7:0]               last_need;

  assign end_sum = {1'b0, offset} + beat_bytes;
  assign spill = end_sum > (CountBits+1)'(WORD_BYTES);
  assign end_next_word = end_sum >= (CountBits+1)'(WORD_BYTES);
  assign last_length = {beats, 5'b00000} + LEN_BITS'(beat_bytes);
  assign last_words = 7'(beats) + 7'd1 + 7'(spill) - 7'(offset != '0);

  // Free words that a PDU behind this one needs, the room's 65 on top of this PDU's words
  assign last_need = 8'(beats) + 8'd66 + 8'(spill) - 8'(offset != '0);

  // Flush word, then descriptor write one cycle after the last data write
  logic                        flush_pending;
  logic                        finish_valid;
  logic [CHAN_BITS-1:0]        finish_channel;
  logic [LEN_BITS-1:0]         finish_length;
  logic [6:0]                  finish_words;
  logic [7:0]                  finish_need;
  logic [ADDR_BITS-1:0]        finish_ptr;
  logic [BANK_BITS-1:0]        finish_bank;
  logic [ROW_BITS-1:0]         finish_row;
  logic                        finish_load;
  logic                        finish_next;
  logic                        flush_next;

  assign finish_load = beat_store & head_last;
  assign finish_next = finish_load | (finish_valid & flush_pending);
  assign flush_next = finish_load & spill;

  logic finish_clk;

  ulmac_clock_gate finish_gate (
    .clk         (clk),
    .enable      (finish_load),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      flush_pending <= flush_next;
      finish_valid <= finish_next;
    end
  end

  always_ff @(posedge finish_clk) begin
    finish_channel <= channel;
    finish_length <= last_length;
    finish_words <= last_words;
    finish_need <= last_need;
    finish_ptr <= {end_next_word ? step_word : word, end_sum[LANE_BITS-1:0]};
    finish_bank <= end_next_word ? step_bank : bank;
    finish_row <= end_next_word ? step_row : row;
  end

  // Predict the head beat of the next cycle from the skid buffer's ports, with a copy of the
  // framing bits of its spare entry, which the buffer keeps inside
  logic accept;
  logic spare_first;
  logic spare_last;
  logic spare_full;
  logic next_valid;
  logic next_first;
  logic next_last;
  logic next_full;

  assign accept = port_valid & buffer_ready;
  assign head_free = ~head_valid | head_pop;

  always_ff @(posedge clk) begin
    if (accept) begin
      spare_first <= port_first;
      spare_last <= port_last;
      spare_full <= port_bytes == '0;
      spare_select <= port_select;
    end
  end

  assign next_valid = ~head_free | ~buffer_ready | accept;
  assign next_first = ~head_free ? head_first : (~buffer_ready ? spare_first : port_first);
  assign next_last = ~head_free ? head_last : (~buffer_ready ? spare_last : port_last);
  assign next_full = ~head_free ? (head_bytes == '0) : (~buffer_ready ? spare_full : (port_bytes == '0));

  // Raise ready only when the port register is sure to move on, taking every ready cycle as a beat,
  // since the pins' valid comes too late in the cycle for the decision
  logic port_held;
  logic spare_held;
  logic ready_q;

  assign port_held = pdcp_ready | (port_valid & ~buffer_ready);
  assign spare_held = ~head_free & (~buffer_ready | port_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      port_valid <= pdcp_ready ? pdcp_valid : (port_valid & ~buffer_ready);
      ready_q <= ~(port_held & spare_held);
    end
  end

  // Register the reset copy that gates the ready output
  // The write side's reset is buffered across the whole unit and reaches this gate too late for the
  // output budget. This copy drives one gate and is placed beside it, with the same timing as rst_n.
  logic ready_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    ready_rst_n <= core_rst_n;
  end

  // Hold ready low in reset and raise it in the first cycle after, as the port's reset rule asks
  assign pdcp_ready = ready_rst_n & ready_q;

  // Decide a cycle ahead whether the next cycle stores its head beat, so that the write outputs
  // come from registers. The terms are those of a stored beat, taken from the next cycle's state.
  logic next_first_write;
  logic next_all_beats;
  logic store_next;

  assign next_first_write = beat_start | (first_write & ~beat_store);
  assign next_all_beats = ~beat_start & (beat_store ? (beats == CountBits'(62)) : (&beats));
  assign store_next = (state_next == Write) & next_valid & (~next_first | next_first_write) &
                      ~(next_all_beats & (~next_last | next_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_store <= 1'b0;
      wr_next_valid <= 1'b0;
      dw_next_valid <= 1'b0;
    end else begin
      beat_store <= store_next;
      wr_next_valid <= (state_next == MergeRead) | flush_next | store_next;
      dw_next_valid <= finish_next & ~flush_next;
    end
  end

  // Set the descriptor's top bit for even parity over the word
  logic [DESC_BITS-2:0] desc_fields;

  assign desc_fields = {finish_channel, finish_length, desc_addr};

  // Write towards the banks
  logic       merge_read;
  logic [1:0] write_kind;

  assign merge_read = state == MergeRead;
  assign write_kind = merge_read ? WR_MREAD :
                      flush_pending ? WR_FLUSH :
                      (first_write & (offset != '0)) ? WR_FIRST : WR_MID;

  assign wr_next_bank = next_bank;
  assign wr_next_row = row;
  assign dw_next_bank = desc_bank;

  // Hold the input's access in a skid register while a packer's read needs its bank
  // The skid's access goes before the next one and so delays every access behind it by a cycle until the input
  // pauses. A merge read that waits makes the first write wait too, since the merge needs an idle cycle between
  // them. A merge read that comes while the skid is full goes first, because the skid then holds the flush of
  // the PDU before it, which is another channel's word. When that PDU is of the same channel, the flush is into
  // the word that the merge reads, so the flush goes first and the merge read waits in the skid.
  logic                 merge_ahead;
  logic                 skid_valid;
  logic                 skid_load;
  logic                 skid_clk;
  logic                 first_held;
  logic                 first_force;
  logic                 hold;
  logic [BANK_BITS-1:0] skid_bank;
  logic [ROW_BITS-1:0]  skid_row;
  logic [1:0]           skid_kind;
  logic [LANE_BITS-1:0] skid_offset;
  logic [WORD_BITS-1:0] skid_data;
  logic [NUM_BANKS-1:0] skid_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_ahead <= 1'b0;
    end else begin
      merge_ahead <= (state_next == MergeRead) & ~(follow_finish & flush_pending);
    end
  end

  assign first_force = first_held & wr_next_valid;
  assign hold = wr_hold | first_force;
  assign skid_load = hold | (skid_valid & wr_next_valid & ~merge_ahead);

  ulmac_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Copy the skid's valid flag once per half of the data bits, whose select it drives
  // Keep the copies and the flag, since synthesis merges equal registers back into one. The late hold reaches
  // every copy through the wire along the data bits, so more copies would move that wire in front of them.
  localparam int DataGroup = 128;
  localparam int DataGroups = WORD_BITS / DataGroup;

  logic                  skid_next;
  logic [DataGroups-1:0] skid_data_valid;

  assign skid_next = hold | (skid_valid & wr_next_valid);

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  for (genvar g = 0; g < DataGroups; g++) begin : g_skid_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_data_valid[g] <= 1'b0;
      end else begin
        skid_data_valid[g] <= skid_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else begin
      first_held <= ((wr_hold | (skid_valid & ~merge_ahead)) & merge_read) | (first_held & ~wr_next_valid);
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_bank <= bank;
    skid_row <= row;
    skid_kind <= write_kind;
    skid_offset <= offset;
    skid_data <= head_data;
    skid_hot <= next_bank_hot;
  end

  // Tell the arbiter which banks this cycle's accesses take, from registers only
  // Reads give way to the skid's access and to a merge read that overtakes it. The input's access gives way to
  // reads only while the skid is free.
  assign wr_lead_hot = {NUM_BANKS{skid_valid}} & (skid_hot | ({NUM_BANKS{merge_ahead}} & next_bank_hot));
  assign wr_yield_hot = {NUM_BANKS{wr_next_valid & ~skid_valid}} & next_bank_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast[BC_WR_VALID] <= 1'b0;
      bcast[BC_DW_VALID] <= 1'b0;
    end else begin
      bcast[BC_WR_VALID] <= skid_valid | (wr_next_valid & ~hold);
      bcast[BC_DW_VALID] <= dw_next_valid;
    end
  end

  // Load the data field in every cycle, since the banks take it only with WR_FIRST and WR_MID
  for (genvar g = 0; g < DataGroups; g++) begin : g_data
    always_ff @(posedge clk) begin
      bcast[BC_WR_DATA+g*DataGroup+:DataGroup] <= skid_data_valid[g] ? skid_data[g*DataGroup+:DataGroup] : head_data[g*DataGroup+:DataGroup];
    end
  end

  logic skid_write;
  logic data_write_clk;

  assign skid_write = skid_valid & ~merge_ahead;

  ulmac_clock_gate data_write_gate (
    .clk         (clk),
    .enable      (wr_next_valid | skid_valid),
    .test_enable (scan_en),
    .gated_clk   (data_write_clk)
  );

  always_ff @(posedge data_write_clk) begin
    bcast[BC_WR_BANK+:BANK_BITS] <= skid_write ? skid_bank : bank;
    bcast[BC_WR_ROW+:ROW_BITS] <= skid_write ? skid_row : row;
    bcast[BC_WR_KIND+:2] <= skid_write ? skid_kind : write_kind;
    bcast[BC_WR_OFFSET+:LANE_BITS] <= skid_write ? skid_offset : offset;
  end

  always_ff @(posedge desc_write_clk) begin
    bcast[BC_DW_BANK+:BANK_BITS] <= desc_bank;
    bcast[BC_DW_ROW+:ROW_BITS] <= desc_row;
    bcast[BC_DW_DATA+:DESC_BITS] <= {^desc_fields, desc_fields};
  end

  // Commit to the ring state, with the channel also decoded so that the ring state's update starts from flops
  logic [NUM_CHANNELS-1:0] finish_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_select <= '0;
    end else begin
      commit_valid <= dw_next_valid;
      commit_select <= finish_select & {NUM_CHANNELS{~flush_pending}};
    end
  end

  // Give the ring state's sent flags a copy without reset, which takes their load off commit_select
  always_ff @(posedge clk) begin
    commit_clear <= finish_select & {NUM_CHANNELS{~flush_pending}};
  end

  always_ff @(posedge desc_write_clk) begin
    commit_channel <= finish_channel;
    commit_length <= finish_length;
    commit_words <= finish_words;
    commit_ptr <= finish_ptr;
    commit_bank <= finish_bank;
    commit_row <= finish_row;
  end

  // Mark the channel of the PDU in finish, from its start's decode
  logic [NUM_CHANNELS-1:0] finish_select_next;

  assign finish_select_next = ({NUM_CHANNELS{finish_load}} & channel_select) |
                              ({NUM_CHANNELS{finish_valid & flush_pending}} & finish_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_select <= '0;
    end else begin
      finish_select <= finish_select_next;
    end
  end

  // Take the ring position of the head's channel from its PDU in finish or in commit, which the ring state
  // shows from the cycle after the commit. The input holds at most one such PDU of a channel, since the
  // next one finishes no earlier than that cycle. Match the channels a cycle ahead, from the loads of the
  // head's decode and of both selects, so that the match drives the ring position and the start from flops.
  logic [NUM_CHANNELS-1:0]    lcid_next;
  logic                       follow_commit_next;
  logic [WORD_INDEX_BITS-1:0] sel_free;
  logic [7:0]                 follow_need;

  assign lcid_next = head_free ? next_select : lcid_select;
  assign follow_commit_next = |(lcid_next & finish_select & {NUM_CHANNELS{~flush_pending}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_finish <= 1'b0;
      follow_commit <= 1'b0;
    end else begin
      follow_finish <= |(lcid_next & finish_select_next);
      follow_commit <= follow_commit_next;
    end
  end

  // Register the free words that the channel needs behind such a PDU, its words and the room's 65
  always_ff @(posedge clk) begin
    follow_need <= (finish_load & ~follow_commit_next) ? last_need : finish_need;
  end

  assign lcid_follow = follow_finish | follow_commit;

  assign pdu_ptr = follow_finish ? finish_ptr : (follow_commit ? commit_ptr : sel_ptr);
  assign pdu_bank = follow_finish ? finish_bank : (follow_commit ? commit_bank : sel_bank);
  assign pdu_row = follow_finish ? finish_row : (follow_commit ? commit_row : sel_row);
  assign pdu_index = lcid_follow ? index + 1'b1 : sel_index;

  // Check the room left behind that PDU, its words against the channel's free words and one more entry
  always_comb begin
    sel_free = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      sel_free = sel_free | ({WORD_INDEX_BITS{lcid_free[c]}} & free_words[c]);
    end
  end

  assign follow_room = |(lcid_select & spare_entry) & ((|sel_free[WORD_INDEX_BITS-1:8]) | (sel_free[7:0] >= follow_need));

  // Mark the channels whose ring must not move
  assign writing = ({NUM_CHANNELS{in_idle & head_valid & head_first}} & lcid_select & ~chan_discard) |
                   ({NUM_CHANNELS{~in_idle & ~in_drop}} & channel_select) |
                   finish_select |
                   commit_select;

  // Count dropped PDUs
  logic       beat_dropped;
  logic [1:0] drop_step;

  assign beat_dropped = beat_stray | beat_refused | beat_cut | beat_long;

  // Register the step, which the counter then adds one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_step <= '0;
    end else begin
      drop_step <= {1'b0, beat_dropped} + {1'b0, commit_drop};
    end
  end

  ulmac_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (2)
  ) drop_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (drop_step),
    .count (pdu_drops)
  );

endmodule
