// Packer word planner

module ulmac_word_planner
  import ulmac_pkg::*;
#(
  parameter bit SUBHEADERS = 1'b1
)
(
  input  logic                                                        clk,
  input  logic                                                        rst_n,
  input  logic                                                        scan_en,
  input  logic                                                        entry_valid,
  input  logic [LIST_ENTRY_BITS-1:0]                                  entry,
  output logic                                                        entry_room,
  input  logic                                                        later_valid,
  input  logic [LIST_ENTRY_BITS-1:0]                                  later_entry,
  output logic                                                        later_take,
  input  logic                                                        wr_next_valid,
  input  logic [WORD_INDEX_BITS-1:0]                                  wr_next_word,
  input  logic [BANK_BITS-1:0]                                        wr_next_bank,
  input  logic [WORD_INDEX_BITS-2:0]                                  wr_next_third,
  input  logic                                                        step_issue,
  input  logic                                                        close_ready,
  output logic                                                        word_close,
  output logic                                                        step_valid,
  output logic [NUM_SLOTS-1:0]                                        step_slot_valid,
  output logic [NUM_SLOTS-1:0]                                        step_slot_read,
  output logic [NUM_SLOTS-1:0][BANK_BITS-1:0]                         step_slot_bank,
  output logic [NUM_BANKS-1:0]                                        step_read_hot,
  output logic [NUM_SLOTS-1:0][WORD_INDEX_BITS-1:0]                   step_slot_word,
  output logic [NUM_SLOTS-1:0][NUM_ROTATIONS-1:0][ROTATION_BITS-1:0]  step_slot_rotation,
  output logic                                                        step_word_end,
  output logic                                                        step_last,
  output logic [STAMP_BITS-1:0]                                       step_stamp,
  output logic [HARQ_BITS-1:0]                                        step_harq,
  output logic [TB_SLOT_BITS-1:0]                                     step_tb_slot,
  output logic [1:0][GEN_BITS-1:0]                                    step_header,
  output logic [1:0]                                                  step_done_valid,
  output logic [1:0][DONE_BITS-1:0]                                   step_done
);

  localparam int QueueDepth = 4;
  localparam int HeadCopies = 16;

  typedef logic [WORD_INDEX_BITS-1:0] word_t;
  typedef logic [BANK_BITS-1:0] bank_t;
  typedef logic [LANE_BITS-1:0] lane_t;
  typedef logic [ROTATION_BITS-1:0] rotation_t;

  // One SDU or end entry, with everything the step loop needs worked out
  typedef struct packed {
    logic                       is_end;
    logic                       empty;
    lane_t                      start;
    logic [1:0]                 header_count;
    logic [23:0]                header;
    lane_t                      data_lane;
    logic                       data_in_start;
    logic                       header_straddle;
    logic [BLOCK_WORD_BITS-1:0] span;
    logic                       span_zero;
    logic                       span_one;
    lane_t                      end_lane;
    logic                       end_full;
    lane_t                      rotation;
    logic                       rotation_nonzero;
    logic                       head_early;
    logic                       end_late;
    word_t                      first_word;
    bank_t                      first_bank;
    word_t                      head_late_word;
    bank_t                      head_late_bank;
    word_t                      next_late_word;
    bank_t                      next_late_bank;
    word_t                      ring_first;
    bank_t                      ring_first_bank;
    word_t                      ring_last;
    logic                       contiguous;
    logic [DONE_BITS-1:0]       done;
    logic [STAMP_BITS-1:0]      stamp;
    logic [HARQ_BITS-1:0]       harq;
    logic [TB_SLOT_BITS-1:0]    tb_slot;
    logic [BLOCK_WORD_BITS-1:0] last_word;
  } item_t;

  // One source word of a step with its two rotations
  typedef struct packed {
    logic                          used;
    word_t                         word;
    bank_t                         bank;
    logic [NUM_ROTATIONS-1:0][ROTATION_BITS-1:0] rotation;
  } candidate_t;

  // Add two residues modulo 3, each one-hot
  function automatic logic [2:0] residue_sum(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
    return sum;
  endfunction

  // Find a global word modulo 3, one-hot
  // Each bit pair is a base-4 digit, and 4 is 1 modulo 3, so the residue is the sum of the
  // digits' residues. A tree of one-hot residues keeps this a few gates deep.
  function automatic logic [2:0] residue_of(input word_t word);
    logic [5:0][2:0] digit;
    for (int d = 0; d < 6; d++) begin
      logic [1:0] value;
      value = (d == 5) ? {1'b0, word[10]} : word[2*d+:2];
      digit[d][0] = (value == 2'd0) | (value == 2'd3);
      digit[d][1] = value == 2'd1;
      digit[d][2] = value == 2'd2;
    end
    return residue_sum(residue_sum(residue_sum(digit[0], digit[1]), residue_sum(digit[2], digit[3])),
                       residue_sum(digit[4], digit[5]));
  endfunction

  // Find the bank of a global word, which is the word modulo 6, as a number and one-hot
  function automatic logic [NUM_BANKS-1:0] bank_hot_of(input word_t word);
    logic [2:0]           residue;
    logic [NUM_BANKS-1:0] hot;
    residue = residue_of(word);
    hot[0] = residue[0] & !word[0];
    hot[1] = residue[1] & word[0];
    hot[2] = residue[2] & !word[0];
    hot[3] = residue[0] & word[0];
    hot[4] = residue[1] & !word[0];
    hot[5] = residue[2] & word[0];
    return hot;
  endfunction

  function automatic bank_t bank_of(input word_t word);
    logic [2:0] residue;
    logic       odd;
    bank_t      bank;
    residue = residue_of(word);
    odd = word[0];
    bank[0] = odd;
    bank[1] = (residue[2] & !odd) | (residue[0] & odd);
    bank[2] = (residue[1] & !odd) | (residue[2] & odd);
    return bank;
  endfunction

  function automatic bank_t next_bank(input bank_t bank);
    return (bank == 3'd5) ? 3'd0 : bank + 3'd1;
  endfunction

  function automatic rotation_t range_of(input lane_t rotation, input lane_t low, input lane_t high);
    rotation_t setting;
    setting = '0;
    setting[RT_EN] = 1'b1;
    setting[RT_ROT+:LANE_BITS] = rotation;
    setting[RT_LO+:LANE_BITS] = low;
    setting[RT_HI+:LANE_BITS] = high;
    return setting;
  endfunction

  // Count words down without an adder cell
  // Synthesis merges subtractions that feed one select into a single subtractor behind it, so each
  // operand of the words-left select gets its own decrement, ahead of the late select.
  function automatic logic [BLOCK_WORD_BITS-1:0] less_one(input logic [BLOCK_WORD_BITS-1:0] value);
    logic [BLOCK_WORD_BITS-1:0] result;
    logic                       borrow;
    borrow = 1'b1;
    for (int i = 0; i < BLOCK_WORD_BITS; i++) begin
      result[i] = value[i] ^ borrow;
      borrow = borrow & !value[i];
    end
    return result;
  endfunction

  // Count words up without an adder cell, for the same reason
  function automatic logic [BLOCK_WORD_BITS-1:0] plus_one(input logic [BLOCK_WORD_BITS-1:0] value);
    logic [BLOCK_WORD_BITS-1:0] result;
    logic                       carry;
    carry = 1'b1;
    for (int i = 0; i < BLOCK_WORD_BITS; i++) begin
      result[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
    return result;
  endfunction

  // Leave out of the stored items the bits that follow from others: a word's low bit is its
  // bank's low bit, ring sizes are whole words, the first subheader byte has bit 7 clear, and
  // without subheaders only SDUs have spans, which are shorter than 128 words.
  function automatic item_t trimmed(input item_t item);
    item_t result;
    result = item;
    result.first_bank[0] = 1'b0;
    result.head_late_bank[0] = 1'b0;
    result.next_late_bank[0] = 1'b0;
    result.ring_first_bank[0] = 1'b0;
    result.header[7] = 1'b0;
    result.done[DN_RING_BYTES+:LANE_BITS] = '0;
    if (!SUBHEADERS) begin
      result.span[BLOCK_WORD_BITS-1:7] = '0;
    end
    return result;
  endfunction

  function automatic item_t restored(input item_t item);
    item_t result;
    result = item;
    result.first_bank[0] = item.first_word[0];
    result.head_late_bank[0] = item.head_late_word[0];
    result.next_late_bank[0] = item.next_late_word[0];
    result.ring_first_bank[0] = item.ring_first[0];
    return result;
  endfunction

  // entry fields
  logic [1:0]                  entry_kind;
  logic [LEN_BITS-1:0]         length;
  lane_t                       offset;
  word_t                       word;
  word_t                       ring_first;
  word_t                       ring_last;
  logic [5:0]                  lcid;
  logic [GRANT_BYTES_BITS-1:0] tb_bytes;
  logic [GRANT_BYTES_BITS-1:0] remainder;

  assign entry_kind = entry[LE_KIND+:2];
  assign length = entry[LE_LENGTH+:LEN_BITS];
  assign offset = entry[LE_OFFSET+:LANE_BITS];
  assign word = entry[LE_WORD+:WORD_INDEX_BITS];
  assign ring_first = entry[LE_RING_FIRST+:WORD_INDEX_BITS];
  assign ring_last = entry[LE_RING_LAST+:WORD_INDEX_BITS];
  assign lcid = entry[LE_LCID+:6];
  assign tb_bytes = entry[LE_TB_BYTES+:GRANT_BYTES_BITS];
  assign remainder = entry[LE_REMAINDER+:GRANT_BYTES_BITS];

  // block context and running position
  logic [STAMP_BITS-1:0]       block_stamp;
  logic [HARQ_BITS-1:0]        block_harq;
  logic [TB_SLOT_BITS-1:0]     block_tb_slot;
  logic [BLOCK_WORD_BITS-1:0]  block_last_word;
  lane_t                       block_last_lane;
  logic                        block_full;
  logic [GRANT_BYTES_BITS-1:0] position;
  logic [WORD_INDEX_BITS:0]    previous_past_word;
  word_t                       previous_ring_last;
  word_t                       previous_ring_words;
  logic                        previous_sdu;

  // subheader placement
  logic [1:0]  header_count;
  logic [23:0] header_bytes;
  lane_t       start_lane;
  logic [5:0]  header_end;
  logic [11:0] tail;
  lane_t       rotation;
  logic        pad;

  assign start_lane = position[LANE_BITS-1:0];
  assign header_count = SUBHEADERS ? ((|length[10:8]) ? 2'd3 : 2'd2) : 2'd0;
  assign header_end = {1'b0, start_lane} + 6'(header_count);
  assign tail = {1'b0, length} + 12'(header_end) - 12'd1;
  assign rotation = header_end[LANE_BITS-1:0] - offset;
  assign pad = SUBHEADERS & (remainder != '0);

  always_comb begin
    header_bytes = '0;
    if (|length[10:8]) begin
      header_bytes[7:0] = {2'b01, lcid};
      header_bytes[15:8] = {5'b0, length[10:8]};
      header_bytes[23:16] = length[7:0];
    end else begin
      header_bytes[7:0] = {2'b00, lcid};
      header_bytes[15:8] = length[7:0];
    end
  end

  // source words at the head of the SDU
  bank_t                first_bank;
  logic [NUM_BANKS-1:0] first_hot;
  logic [NUM_BANKS-1:0] ring_first_hot;
  bank_t ring_first_bank;
  logic  at_ring_last;
  logic  before_ring_last;
  word_t word_after;
  word_t second_word;
  bank_t second_bank;
  word_t third_word;
  bank_t third_bank;
  logic  head_early;

  assign first_bank = bank_of(word);
  assign ring_first_bank = bank_of(ring_first);
  assign first_hot = bank_hot_of(word);
  assign ring_first_hot = bank_hot_of(ring_first);
  assign at_ring_last = word == ring_last;
  assign before_ring_last = (word + 1'b1) == ring_last;
  assign word_after = word + 1'b1;
  assign second_word = at_ring_last ? ring_first : word_after;
  assign second_bank = at_ring_last ? ring_first_bank : next_bank(first_bank);
  assign head_early = header_end[LANE_BITS-1:0] < rotation;

  always_comb begin
    if (at_ring_last) begin
      third_word = ring_first + 1'b1;
      third_bank = next_bank(ring_first_bank);
    end else if (before_ring_last) begin
      third_word = ring_first;
      third_bank = ring_first_bank;
    end else begin
      third_word = word + 11'd2;
      third_bank = next_bank(next_bank(first_bank));
    end
  end

  // last source word, for the next SDU's shared word
  logic [6:0]               source_words;
  word_t                    ring_words;
  logic [WORD_INDEX_BITS:0] past_word;

  assign source_words = 7'(({1'b0, length} + 12'(offset) - 12'd1) >> LANE_BITS);
  assign ring_words = ring_last - ring_first + 1'b1;
  assign past_word = {1'b0, word} + (WORD_INDEX_BITS+1)'(source_words);

  // Wrap the previous SDU's last source word in the cycle after its entry, off the entry's path
  logic  previous_wrap;
  word_t previous_last_word;

  assign previous_wrap = previous_past_word > {1'b0, previous_ring_last};
  assign previous_last_word = previous_wrap ? word_t'(previous_past_word) - previous_ring_words : word_t'(previous_past_word);

  // ring byte after the SDU, before the wrap
  logic [ADDR_BITS-1:0] end_offset;
  logic [ADDR_BITS-1:0] ring_bytes;

  assign end_offset = {word - ring_first, 5'b0} + 16'(offset) + 16'(length);
  assign ring_bytes = {ring_words, 5'b0};

  // end entry span
  logic [BLOCK_WORD_BITS-1:0] end_span;

  assign end_span = SUBHEADERS ? block_last_word - position[GRANT_BYTES_BITS-1:LANE_BITS] : '0;

  // Build the item
  item_t fresh;

  always_comb begin
    fresh = '0;
    fresh.stamp = block_stamp;
    fresh.harq = block_harq;
    fresh.tb_slot = block_tb_slot;
    fresh.last_word = block_last_word;
    fresh.start = start_lane;
    if (entry_kind == LE_KIND_END) begin
      fresh.is_end = 1'b1;
      fresh.empty = !pad && ((start_lane == '0) || block_full);
      fresh.header_count = {1'b0, pad};
      fresh.header = {16'b0, 2'b00, NR_LCID_PADDING};
      fresh.span = end_span;
      fresh.span_zero = end_span == '0;
      fresh.span_one = end_span == BLOCK_WORD_BITS'(1);
      fresh.end_lane = 5'd31;
      fresh.end_full = 1'b1;
    end else begin
      fresh.header_count = header_count;
      fresh.header = header_bytes;
      fresh.data_lane = header_end[LANE_BITS-1:0];
      fresh.data_in_start = !header_end[LANE_BITS];
      fresh.header_straddle = header_end[LANE_BITS] & (|header_end[LANE_BITS-1:0]);
      fresh.span = BLOCK_WORD_BITS'(tail[11:LANE_BITS]);
      fresh.span_zero = tail[11:LANE_BITS] == '0;
      fresh.span_one = tail[11:LANE_BITS] == 7'd1;
      fresh.end_lane = tail[LANE_BITS-1:0];
      fresh.end_full = &tail[LANE_BITS-1:0];
      fresh.rotation = rotation;
      fresh.rotation_nonzero = rotation != '0;
      fresh.head_early = head_early;
      fresh.end_late = tail[LANE_BITS-1:0] >= rotation;
      fresh.first_word = word;
      fresh.first_bank = first_bank;
      fresh.head_late_word = head_early ? second_word : word;
      fresh.head_late_bank = head_early ? second_bank : first_bank;
      fresh.next_late_word = head_early ? third_word : second_word;
      fresh.next_late_bank = head_early ? third_bank : second_bank;
      fresh.ring_first = ring_first;
      fresh.ring_first_bank = ring_first_bank;
      fresh.ring_last = ring_last;
      fresh.contiguous = previous_sdu && (word == previous_last_word);
      fresh.done[DN_CHANNEL+:CHAN_BITS] = entry[LE_CHANNEL+:CHAN_BITS];
      fresh.done[DN_INDEX+:DESC_INDEX_BITS] = entry[LE_INDEX+:DESC_INDEX_BITS];
      fresh.done[DN_END+:ADDR_BITS] = end_offset;
      fresh.done[DN_RING_BYTES+:ADDR_BITS] = ring_bytes;
    end
  end

  // An end entry with nothing to pad is dropped as it is taken, since the word before it is already complete.
  logic entry_end;
  logic end_empty;

  assign entry_end = entry_kind == LE_KIND_END;
  assign end_empty = entry_end & fresh.empty;

  // later SDU entry, taken beside an SDU entry at the head
  // Its lanes follow from the head entry's start lane and length alone, so its item costs a five-bit sum
  // ahead of the same steps as the head's. It shares the head SDU's last source word exactly when both
  // come from one channel and it starts in that word.
  logic [LEN_BITS-1:0]      later_length;
  lane_t                    later_offset;
  word_t                    later_word;
  word_t                    later_ring_first;
  word_t                    later_ring_last;
  logic [1:0]               later_header_count;
  lane_t                    later_start;
  logic [5:0]               later_header_end;
  logic [11:0]              later_tail;
  lane_t                    later_rotation;
  logic                     later_head_early;
  bank_t                    later_first_bank;
  bank_t                    later_ring_first_bank;
  logic                     later_at_ring_last;
  word_t                    later_second_word;
  bank_t                    later_second_bank;
  word_t                    later_third_word;
  bank_t                    later_third_bank;
  logic [6:0]               later_source_words;
  word_t                    later_ring_words;
  logic [WORD_INDEX_BITS:0] later_past_word;
  logic [WORD_INDEX_BITS:0] head_past_word;
  item_t                    fresh_later;

  assign later_length = later_entry[LE_LENGTH+:LEN_BITS];
  assign later_offset = later_entry[LE_OFFSET+:LANE_BITS];
  assign later_word = later_entry[LE_WORD+:WORD_INDEX_BITS];
  assign later_ring_first = later_entry[LE_RING_FIRST+:WORD_INDEX_BITS];
  assign later_ring_last = later_entry[LE_RING_LAST+:WORD_INDEX_BITS];
  assign later_header_count = SUBHEADERS ? ((|later_length[10:8]) ? 2'd3 : 2'd2) : 2'd0;
  assign later_start = start_lane + lane_t'(header_count) + length[LANE_BITS-1:0];
  assign later_header_end = {1'b0, later_start} + 6'(later_header_count);
  assign later_tail = {1'b0, later_length} + 12'(later_header_end) - 12'd1;
  assign later_rotation = later_header_end[LANE_BITS-1:0] - later_offset;
  assign later_head_early = later_header_end[LANE_BITS-1:0] < later_rotation;
  assign later_first_bank = bank_of(later_word);
  assign later_ring_first_bank = bank_of(later_ring_first);
  assign later_at_ring_last = later_word == later_ring_last;
  assign later_second_word = later_at_ring_last ? later_ring_first : later_word + 1'b1;
  assign later_second_bank = later_at_ring_last ? later_ring_first_bank : next_bank(later_first_bank);
  assign later_source_words = 7'(({1'b0, later_length} + 12'(later_offset) - 12'd1) >> LANE_BITS);
  assign later_ring_words = later_ring_last - later_ring_first + 1'b1;
  assign later_past_word = {1'b0, later_word} + (WORD_INDEX_BITS+1)'(later_source_words);
  assign head_past_word = {1'b0, word} + (WORD_INDEX_BITS+1)'(source_words);

  always_comb begin
    if (later_at_ring_last) begin
      later_third_word = later_ring_first + 1'b1;
      later_third_bank = next_bank(later_ring_first_bank);
    end else if ((later_word + 1'b1) == later_ring_last) begin
      later_third_word = later_ring_first;
      later_third_bank = later_ring_first_bank;
    end else begin
      later_third_word = later_word + 11'd2;
      later_third_bank = next_bank(next_bank(later_first_bank));
    end
  end

  always_comb begin
    logic [5:0] header_low;
    fresh_later = '0;
    fresh_later.stamp = block_stamp;
    fresh_later.harq = block_harq;
    fresh_later.tb_slot = block_tb_slot;
    fresh_later.last_word = block_last_word;
    fresh_later.start = later_start;
    fresh_later.header_count = later_header_count;
    header_low = later_entry[LE_LCID+:6];
    if (|later_length[10:8]) begin
      fresh_later.header = {later_length[7:0], 5'b0, later_length[10:8], 2'b01, header_low};
    end else begin
      fresh_later.header = {8'b0, later_length[7:0], 2'b00, header_low};
    end
    fresh_later.data_lane = later_header_end[LANE_BITS-1:0];
    fresh_later.data_in_start = !later_header_end[LANE_BITS];
    fresh_later.header_straddle = later_header_end[LANE_BITS] & (|later_header_end[LANE_BITS-1:0]);
    fresh_later.span = BLOCK_WORD_BITS'(later_tail[11:LANE_BITS]);
    fresh_later.span_zero = later_tail[11:LANE_BITS] == '0;
    fresh_later.span_one = later_tail[11:LANE_BITS] == 7'd1;
    fresh_later.end_lane = later_tail[LANE_BITS-1:0];
    fresh_later.end_full = &later_tail[LANE_BITS-1:0];
    fresh_later.rotation = later_rotation;
    fresh_later.rotation_nonzero = later_rotation != '0;
    fresh_later.head_early = later_head_early;
    fresh_later.end_late = later_tail[LANE_BITS-1:0] >= later_rotation;
    fresh_later.first_word = later_word;
    fresh_later.first_bank = later_first_bank;
    fresh_later.head_late_word = later_head_early ? later_second_word : later_word;
    fresh_later.head_late_bank = later_head_early ? later_second_bank : later_first_bank;
    fresh_later.next_late_word = later_head_early ? later_third_word : later_second_word;
    fresh_later.next_late_bank = later_head_early ? later_third_bank : later_second_bank;
    fresh_later.ring_first = later_ring_first;
    fresh_later.ring_first_bank = later_ring_first_bank;
    fresh_later.ring_last = later_ring_last;
    fresh_later.contiguous = (later_entry[LE_CHANNEL+:CHAN_BITS] == entry[LE_CHANNEL+:CHAN_BITS]) &&
                             ({1'b0, later_word} == head_past_word);
    fresh_later.done[DN_CHANNEL+:CHAN_BITS] = later_entry[LE_CHANNEL+:CHAN_BITS];
    fresh_later.done[DN_INDEX+:DESC_INDEX_BITS] = later_entry[LE_INDEX+:DESC_INDEX_BITS];
    fresh_later.done[DN_END+:ADDR_BITS] = {later_word - later_ring_first, 5'b0} + 16'(later_offset) + 16'(later_length);
    fresh_later.done[DN_RING_BYTES+:ADDR_BITS] = {later_ring_words, 5'b0};
  end

  // item ring, the current item at the head
  item_t [QueueDepth-1:0]                queue;
  logic [HeadCopies-1:0][QueueDepth-1:0] head_hot;
  logic [2:0]             count;
  logic                   have_current;
  logic                   have_following;
  logic                   entry_item;
  logic                   entry_take;
  logic                   loop_enable;

  assign have_current = count != '0;
  assign have_following = count > 3'd1;
  assign entry_item = entry_kind != LE_KIND_BLOCK;
  assign entry_room = count != 3'(QueueDepth);
  assign entry_take = entry_valid & (!entry_item | entry_room);
  assign loop_enable = !step_valid | step_issue;

  // Take two SDU entries a cycle while the queue has room for both
  assign later_take = entry_valid & (entry_kind == LE_KIND_SDU) & later_valid &
                      (later_entry[LE_KIND+:2] == LE_KIND_SDU) & (count < 3'd3);

  // Track the prep state along the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_sdu <= 1'b0;
    end else if (entry_take) begin
      previous_sdu <= entry_kind == LE_KIND_SDU;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      case (entry_kind)
        LE_KIND_BLOCK: begin
          block_stamp <= entry[LE_STAMP+:STAMP_BITS];
          block_harq <= entry[LE_HARQ+:HARQ_BITS];
          block_tb_slot <= entry[LE_SLOT+:TB_SLOT_BITS];
          block_last_word <= BLOCK_WORD_BITS'((tb_bytes - 1'b1) >> LANE_BITS);
          block_last_lane <= lane_t'(tb_bytes - 1'b1);
          position <= '0;
        end
        LE_KIND_SDU: begin
          if (later_take) begin
            position <= position + GRANT_BYTES_BITS'(header_count) + GRANT_BYTES_BITS'(length) +
                        GRANT_BYTES_BITS'(later_header_count) + GRANT_BYTES_BITS'(later_length);
            previous_past_word <= later_past_word;
            previous_ring_last <= later_ring_last;
            previous_ring_words <= later_ring_words;
          end else begin
            position <= position + GRANT_BYTES_BITS'(header_count) + GRANT_BYTES_BITS'(length);
            previous_past_word <= past_word;
            previous_ring_last <= ring_last;
            previous_ring_words <= ring_words;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Copy the start lane for the short steps' sums, so that they do not load the lanes of the items' spans
  // Keep the copy, since synthesis merges equal registers back into one.
  lane_t short_start;

  (* keep *) always_ff @(posedge clk) begin
    if (entry_take) begin
      if (entry_kind == LE_KIND_BLOCK) begin
        short_start <= '0;
      end else if (entry_kind == LE_KIND_SDU) begin
        short_start <= later_take ? later_start + lane_t'(later_header_count) + later_length[LANE_BITS-1:0] :
                                    start_lane + lane_t'(header_count) + length[LANE_BITS-1:0];
      end
    end
  end

  // loop state of the current item
  logic                       phase_start;
  logic                       word_phase;
  logic                       bank_phase;
  logic                       loop_phase;
  lane_t                      data_lane;
  logic                       data_early;
  logic                       header_tail;
  logic [BLOCK_WORD_BITS-1:0] words_left;
  logic                       words_left_zero;
  logic                       words_left_one;
  word_t                      early_word;
  bank_t                      early_bank;
  word_t                      late_word;
  bank_t                      late_bank;
  logic [BLOCK_WORD_BITS-1:0] block_word;
  word_t [NUM_BANKS-1:0]      tag_word;
  logic [NUM_BANKS-1:0]       tag_valid;

  // current item in this word
  // verilator lint_off UNUSEDSIGNAL
  item_t current;
  item_t following;
  // verilator lint_on UNUSEDSIGNAL
  logic  x_sdu;
  logic  x_data;
  lane_t x_first;
  logic  x_early;
  logic  x_ends;
  logic  x_late;
  lane_t x_high;
  word_t x_early_word;
  bank_t x_early_bank;
  word_t x_late_word;
  bank_t x_late_bank;
  word_t x_after_word;
  bank_t x_after_bank;
  logic  x_split;

  // Read the current and following items with selects straight from the one-hot head
  // Each slice of the item has its own copy of the head, so that no flop drives the selects of the whole width.
  localparam int SliceBits = ($bits(item_t) + HeadCopies - 1) / HeadCopies;

  item_t head_item;
  item_t next_item;

  always_comb begin
    head_item = '0;
    next_item = '0;
    for (int j = 0; j < $bits(item_t); j++) begin
      for (int i = 0; i < QueueDepth; i++) begin
        head_item[j] = head_item[j] | (head_hot[j / SliceBits][i] & queue[i][j]);
        next_item[j] = next_item[j] | (head_hot[j / SliceBits][(i + QueueDepth - 1) % QueueDepth] & queue[i][j]);
      end
    end
  end

  assign current = restored(head_item);
  assign following = restored(next_item);
  assign x_sdu = !current.is_end;
  assign x_data = x_sdu & (!phase_start | current.data_in_start);
  assign x_first = bank_phase ? current.data_lane : data_lane;
  assign x_early = phase_start ? current.head_early : data_early;
  assign x_ends = phase_start ? current.span_zero : words_left_zero;
  assign words_left_one = words_left == BLOCK_WORD_BITS'(1);
  assign x_late = x_ends ? current.end_late : 1'b1;
  assign x_high = x_ends ? current.end_lane : 5'd31;
  assign x_early_word = word_phase ? current.first_word : early_word;
  assign x_early_bank = bank_phase ? current.first_bank : early_bank;
  assign x_late_word = word_phase ? current.head_late_word : late_word;
  assign x_late_bank = bank_phase ? current.head_late_bank : late_bank;
  assign x_split = x_data & x_early & x_late & (x_early_bank == x_late_bank);

  // Step one word on along the ring
  always_comb begin
    if (late_word == current.ring_last) begin
      x_after_word = current.ring_first;
      x_after_bank = current.ring_first_bank;
    end else begin
      x_after_word = late_word + 1'b1;
      x_after_bank = next_bank(late_bank);
    end
  end

  // step cases of an SDU
  logic case_split;
  logic case_header;
  logic case_continue;
  logic case_full;
  logic case_tail;
  logic case_pad;

  assign case_split = x_sdu & x_split;
  assign case_header = x_sdu & phase_start & !current.data_in_start;
  assign case_continue = x_data & !x_split & !x_ends;
  assign case_full = x_data & !x_split & x_ends & current.end_full;
  assign case_tail = x_data & !x_split & x_ends & !current.end_full;
  assign case_pad = !x_sdu;

  // following item in the same word
  logic  y_late;
  lane_t y_high;
  logic  end_next;
  logic  tail_end_queued;
  logic  tail_end_entry;
  logic  tail_end;
  logic  tail_header;
  logic  tail_pair;
  logic  tail_part;
  logic  pair_fit;

  assign y_late = following.span_zero ? following.end_late : 1'b1;
  assign y_high = following.span_zero ? following.end_lane : 5'd31;
  assign end_next = have_current & !have_following & entry_valid & entry_end;
  assign tail_end_queued = case_tail & have_following & following.is_end;
  assign tail_end_entry = case_tail & end_next;
  assign tail_end = tail_end_queued | tail_end_entry;
  assign tail_header = case_tail & have_following & !following.is_end & !following.data_in_start;
  assign tail_pair = case_tail & have_following & !following.is_end & following.data_in_start & pair_fit;
  assign tail_part = case_tail & have_following & !following.is_end & following.data_in_start & !pair_fit;

  // Take the end entry straight from the list head when the queue holds no item behind the current one
  // An end entry needs only the running position and the block, so its item is ready as early as the queue's.
  // verilator lint_off UNUSEDSIGNAL
  item_t behind;
  // verilator lint_on UNUSEDSIGNAL

  assign behind = end_next ? fresh : following;

  // Close the word behind a pair of SDUs with an end entry at the list head that pads nothing in it
  logic pair_end_entry;

  assign pair_end_entry = tail_pair & following.span_zero & !following.end_full & (count == 3'd2) & entry_valid &
                          entry_end & (fresh.header_count == 2'd0) & fresh.span_zero;

  // Lay out the source words of the step
  rotation_t  x_early_range;
  rotation_t  x_late_range;
  rotation_t  y_early_range;
  rotation_t  y_late_range;
  rotation_t  y_first_range;
  logic       merge;
  logic [3:0] pair_used;
  candidate_t [3:0] candidate;

  assign x_early_range = range_of(current.rotation, x_first, x_late ? current.rotation - 1'b1 : x_high);
  assign x_late_range = range_of(current.rotation, x_early ? current.rotation : x_first, x_high);
  assign y_early_range = range_of(following.rotation, following.data_lane, y_late ? following.rotation - 1'b1 : y_high);
  assign y_late_range = range_of(following.rotation, following.head_early ? following.rotation : following.data_lane, y_high);
  assign y_first_range = following.head_early ? y_early_range : y_late_range;
  assign merge = following.contiguous;

  assign pair_used[0] = x_early;
  assign pair_used[1] = x_late;
  assign pair_used[2] = following.head_early & !merge;
  assign pair_used[3] = y_late & !(merge & !following.head_early);

  // Check that the pair needs three slots at most, in distinct banks
  logic [3:0]        pair_bank_used;
  bank_t [3:0]       pair_bank;
  logic              pair_clash;

  assign pair_bank_used = pair_used;
  assign pair_bank[0] = x_early_bank;
  assign pair_bank[1] = x_late_bank;
  assign pair_bank[2] = following.first_bank;
  assign pair_bank[3] = following.head_late_bank;

  always_comb begin
    pair_clash = &pair_bank_used;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (!(i == 0 && j == 1) && pair_bank_used[i] && pair_bank_used[j] && (pair_bank[i] == pair_bank[j])) begin
          pair_clash = 1'b1;
        end
      end
    end
  end

  assign pair_fit = !pair_clash;

  always_comb begin
    candidate = '0;
    candidate[0].used = x_data & x_early & (case_split | case_continue | case_full | case_tail);
    candidate[0].word = x_early_word;
    candidate[0].bank = x_early_bank;
    candidate[0].rotation[0] = x_early_range;
    candidate[1].used = x_data & x_late & (case_continue | case_full | case_tail);
    candidate[1].word = x_late_word;
    candidate[1].bank = x_late_bank;
    candidate[1].rotation[0] = x_late_range;
    if (tail_pair & merge) begin
      if (x_late) begin
        candidate[1].rotation[1] = y_first_range;
      end else begin
        candidate[0].rotation[1] = y_first_range;
      end
    end
    candidate[2].used = tail_pair & pair_used[2];
    candidate[2].word = following.first_word;
    candidate[2].bank = following.first_bank;
    candidate[2].rotation[0] = y_early_range;
    candidate[3].used = tail_pair & pair_used[3];
    candidate[3].word = following.head_late_word;
    candidate[3].bank = following.head_late_bank;
    candidate[3].rotation[0] = y_late_range;
  end

  // Mark the source words the rotators already hold
  // A word's low bit is its bank's low bit, so the tags keep and compare only the upper bits.
  logic [3:0] candidate_read;

  for (genvar c = 0; c < 4; c++) begin : g_candidate_read
    assign candidate_read[c] = !(tag_valid[candidate[c].bank] && (tag_word[candidate[c].bank][WORD_INDEX_BITS-1:1] == candidate[c].word[WORD_INDEX_BITS-1:1]));
  end

  // Pack the used source words into the three slots
  candidate_t [NUM_SLOTS-1:0] slot;
  logic [NUM_SLOTS-1:0]       slot_read;

  always_comb begin
    slot = '0;
    slot_read = '0;
    if (candidate[0].used) begin
      slot[0] = candidate[0];
      slot_read[0] = candidate_read[0];
      if (candidate[1].used) begin
        slot[1] = candidate[1];
        slot_read[1] = candidate_read[1];
      end else if (candidate[2].used) begin
        slot[1] = candidate[2];
        slot_read[1] = candidate_read[2];
      end else begin
        slot[1] = candidate[3];
        slot_read[1] = candidate_read[3];
      end
    end else if (candidate[1].used) begin
      slot[0] = candidate[1];
      slot_read[0] = candidate_read[1];
      if (candidate[2].used) begin
        slot[1] = candidate[2];
        slot_read[1] = candidate_read[2];
      end else begin
        slot[1] = candidate[3];
        slot_read[1] = candidate_read[3];
      end
    end else if (candidate[2].used) begin
      slot[0] = candidate[2];
      slot_read[0] = candidate_read[2];
      slot[1] = candidate[3];
      slot_read[1] = candidate_read[3];
    end else begin
      slot[0] = candidate[3];
      slot_read[0] = candidate_read[3];
    end
    if (candidate[0].used & candidate[1].used & candidate[2].used) begin
      slot[2] = candidate[2];
      slot_read[2] = candidate_read[2];
    end else begin
      slot[2] = candidate[3];
      slot_read[2] = candidate_read[3];
    end
    if ((3'(candidate[0].used) + 3'(candidate[1].used) + 3'(candidate[2].used) + 3'(candidate[3].used)) < 3'd3) begin
      slot[2].used = 1'b0;
    end
  end

  // word end, last word and consumed items
  logic                  loop_step;
  logic                  loop_word_end;
  logic                  consume_one;
  logic                  consume_two;
  logic [1:0][GEN_BITS-1:0] loop_header;
  logic [1:0]            loop_done_valid;

  assign loop_step = have_current;
  assign loop_word_end = case_header | case_continue | case_full | case_pad | tail_end | tail_header | (tail_pair & (!following.span_zero | following.end_full)) | pair_end_entry;

  // Decide what a step consumes for each slot as the head, ahead of the head's select
  // Each decision reads only registers: the slot's item, the item behind it and the loop state. The head then
  // selects a finished decision, so the head and the item count wait one select for it rather than for the
  // selected items and the pair's bank checks behind them. The terms are those of the step cases above.
  logic [QueueDepth-1:0] slot_advance;
  logic [QueueDepth-1:0] slot_two;

  for (genvar i = 0; i < QueueDepth; i++) begin : g_slot_decision
    item_t       s_current;
    item_t       s_following;
    logic        s_data;
    logic        s_early;
    logic        s_ends;
    logic        s_late;
    bank_t       s_early_bank;
    bank_t       s_late_bank;
    logic        s_split;
    logic        s_tail;
    logic        s_merge;
    logic [3:0]  s_used;
    bank_t [3:0] s_bank;
    logic        s_clash;

    assign s_current = restored(queue[i]);
    assign s_following = restored(queue[(i + 1) % QueueDepth]);
    assign s_data = !s_current.is_end & (!phase_start | s_current.data_in_start);
    assign s_early = phase_start ? s_current.head_early : data_early;
    assign s_ends = phase_start ? s_current.span_zero : words_left_zero;
    assign s_late = s_ends ? s_current.end_late : 1'b1;
    assign s_early_bank = bank_phase ? s_current.first_bank : early_bank;
    assign s_late_bank = bank_phase ? s_current.head_late_bank : late_bank;
    assign s_split = s_data & s_early & s_late & (s_early_bank == s_late_bank);
    assign s_tail = s_data & !s_split & s_ends & !s_current.end_full;
    assign s_merge = s_following.contiguous;
    assign s_used[0] = s_early;
    assign s_used[1] = s_late;
    assign s_used[2] = s_following.head_early & !s_merge;
    assign s_used[3] = (s_following.span_zero ? s_following.end_late : 1'b1) & !(s_merge & !s_following.head_early);
    assign s_bank[0] = s_early_bank;
    assign s_bank[1] = s_late_bank;
    assign s_bank[2] = s_following.first_bank;
    assign s_bank[3] = s_following.head_late_bank;

    always_comb begin
      s_clash = &s_used;
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (!(a == 0 && b == 1) && s_used[a] && s_used[b] && (s_bank[a] == s_bank[b])) begin
            s_clash = 1'b1;
          end
        end
      end
    end

    // case_full, case_tail or an end entry that ends the word; a tail with the end entry or a fitting pair behind
    assign slot_advance[i] = s_ends & ((s_data & !s_split) | s_current.is_end);
    assign slot_two[i] = s_tail & s_following.span_zero & (s_following.is_end | (s_following.data_in_start & !s_clash));
  end

  assign consume_two = have_following & (|(head_hot[HeadCopies-1] & slot_two));
  assign consume_one = !consume_two & (|(head_hot[HeadCopies-1] & slot_advance));

  always_comb begin
    loop_header = '0;
    if (SUBHEADERS) begin
      if (phase_start | header_tail) begin
        loop_header[0][GEN_BASE+:6] = {header_tail, current.start};
        loop_header[0][GEN_COUNT+:2] = current.header_count;
        loop_header[0][GEN_BYTES+:24] = current.header;
      end
      if (tail_end | tail_header | tail_pair | tail_part) begin
        loop_header[1][GEN_BASE+:6] = {1'b0, behind.start};
        loop_header[1][GEN_COUNT+:2] = behind.header_count;
        loop_header[1][GEN_BYTES+:24] = behind.header;
      end
    end
  end

  assign loop_done_valid[0] = case_full | case_tail;
  assign loop_done_valid[1] = tail_pair & following.span_zero;

  // Take the first step of an SDU straight from the list in an idle packer
  // The fast step starts at lane 0, so its lanes come from the entry alone and not from the running position.
  lane_t                      fast_rotation;
  logic                       fast_head_early;
  logic [11:0]                fast_tail;
  logic                       fast_span_zero;
  logic                       fast_end_late;
  word_t                      fast_head_late_word;
  bank_t                      fast_head_late_bank;
  logic                       fast_ready;
  logic                       fast_late;
  lane_t                      fast_high;
  logic                       fast_word_end;
  logic                       fast_full;
  logic                       last_word_open;
  rotation_t                  fast_early_range;
  rotation_t                  fast_late_range;

  // Close the block's last word with the SDU that ends at the block's last byte, since no SDU can follow it
  assign last_word_open = block_word == block_last_word;

  // Decide the head and the span from the entry alone, since the header takes at most three lanes
  assign fast_rotation = 5'(header_count) - offset;
  assign fast_head_early = offset > 5'(header_count);
  assign fast_tail = {1'b0, length} + 12'(header_count) - 12'd1;
  assign fast_span_zero = SUBHEADERS ? ((length[10:8] == 3'd0) && (length[7:0] <= 8'd30)) : ((length != '0) && (length <= LEN_BITS'(32)));
  assign fast_end_late = fast_tail[LANE_BITS-1:0] >= fast_rotation;
  assign fast_head_late_word = fast_head_early ? second_word : word;
  assign fast_head_late_bank = fast_head_early ? second_bank : first_bank;
  assign fast_late = fast_span_zero ? fast_end_late : 1'b1;
  assign fast_high = fast_span_zero ? fast_tail[LANE_BITS-1:0] : 5'd31;
  assign fast_ready = !have_current & entry_take & (entry_kind == LE_KIND_SDU) & (start_lane == '0) & !(fast_head_early & fast_late & at_ring_last);
  assign fast_full = SUBHEADERS & fast_span_zero & last_word_open & (fast_tail[LANE_BITS-1:0] == block_last_lane);
  assign fast_word_end = !fast_span_zero | (&fast_tail[LANE_BITS-1:0]) | fast_full;
  assign fast_early_range = range_of(fast_rotation, 5'(header_count), fast_late ? fast_rotation - 1'b1 : fast_high);
  assign fast_late_range = range_of(fast_rotation, fast_head_early ? fast_rotation : 5'(header_count), fast_high);

  // Pad and close an open word straight from an end entry in an idle packer
  logic fast_close;

  assign fast_close = !have_current & entry_take & entry_end & !fresh.empty;

  // Close the open word of an LTE data stream without a step while its last step is still on its way to the merge
  // The merge then ends the word with that step, so the word does not wait for a step of its own behind it.
  logic close_now;

  assign close_now = !SUBHEADERS & fast_close & close_ready;
  assign word_close = loop_enable & close_now;

  // Step short SDUs straight from the list in an idle packer, also away from lane 0
  // A short step takes the head SDU when it lies in one source word and ends in the open output word, so that a
  // block of short SDUs does not pass through the item queue before its first steps. It also takes the later SDU
  // when that one lies in the same source word or the next and ends in the word, the same word through the
  // second rotation and the next one through slot 1. When only the later SDU's subheader reaches the word's end,
  // the step writes it and closes the word, and the later item enters the queue with its data still to go, as
  // after a step that ends in a subheader. Each SDU is shorter than a word, so an NR subheader takes two lanes.
  // The conditions use narrow sums of their own, and the lanes come from the items built for the queue.
  localparam int ShortHeader = SUBHEADERS ? 2 : 0;

  logic [5:0] head_source_end;
  logic [5:0] head_lane_end;
  logic       short_head;
  logic [5:0] later_source_end;
  logic [6:0] later_lane_end;
  logic       short_later;
  logic       short_ready;
  logic       short_pair;
  logic       short_cross;
  logic       short_two;
  logic       short_header;
  logic       short_full;
  logic       head_word_end;
  logic       later_word_end;
  logic       short_word_end;
  rotation_t  short_head_range;
  rotation_t  short_later_range;

  assign head_source_end = 6'(offset) + 6'(length[LANE_BITS-1:0]);
  assign head_lane_end = 6'(short_start) + 6'(length[LANE_BITS-1:0]) + 6'(ShortHeader);
  assign short_head = (length[LEN_BITS-1:LANE_BITS] == '0) & (head_source_end <= 6'd32) & (head_lane_end <= 6'd32);
  assign later_source_end = 6'(later_offset) + 6'(later_length[LANE_BITS-1:0]);
  assign later_lane_end = 7'(head_lane_end) + 7'(later_length[LANE_BITS-1:0]) + 7'(ShortHeader);
  assign short_later = (later_length[LEN_BITS-1:LANE_BITS] == '0) & (later_source_end <= 6'd32) & (later_lane_end <= 7'd32);
  assign short_ready = !have_current & entry_take & (entry_kind == LE_KIND_SDU) & (short_start != '0) & short_head;
  assign short_pair = short_ready & later_take & short_later & (later_word == word);
  assign short_cross = short_ready & later_take & short_later & (later_word == word_after) & !at_ring_last;
  assign short_two = short_pair | short_cross;
  assign short_header = short_ready & later_take & !fresh_later.data_in_start;
  assign short_full = SUBHEADERS & last_word_open &
                      ((short_two ? fresh_later.end_lane : fresh.end_lane) == block_last_lane);
  assign short_word_end = short_header | (short_two ? later_word_end : head_word_end);
  assign head_word_end = (&fresh.end_lane) | (SUBHEADERS & last_word_open & (fresh.end_lane == block_last_lane));
  assign later_word_end = (&fresh_later.end_lane) | (SUBHEADERS & last_word_open & (fresh_later.end_lane == block_last_lane));
  assign short_head_range = range_of(fresh.rotation, fresh.data_lane, fresh.end_lane);
  assign short_later_range = range_of(fresh_later.rotation, fresh_later.data_lane, fresh_later.end_lane);

  // Drop the end entry of a block whose last word a step from the list already closed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_full <= 1'b0;
    end else if (entry_take & (entry_kind == LE_KIND_BLOCK)) begin
      block_full <= 1'b0;
    end else if (loop_enable & ((fast_ready & fast_full) | (short_ready & short_full))) begin
      block_full <= 1'b1;
    end
  end

  // Read the fast step's words unless the rotators hold them
  // Each bank compares its record with every word that the step may use, beside the bank lookups.
  logic                 fast_early_read;
  logic                 fast_late_read;
  logic                 after_read;
  logic [NUM_BANKS-1:0] word_held;
  logic [NUM_BANKS-1:0] after_held;
  logic [NUM_BANKS-1:0] ring_first_held;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fast_held
    assign word_held[b] = tag_valid[b] && (tag_word[b][WORD_INDEX_BITS-1:1] == word[WORD_INDEX_BITS-1:1]);
    assign after_held[b] = tag_valid[b] && (tag_word[b][WORD_INDEX_BITS-1:1] == word_after[WORD_INDEX_BITS-1:1]);
    assign ring_first_held[b] = tag_valid[b] && (tag_word[b][WORD_INDEX_BITS-1:1] == ring_first[WORD_INDEX_BITS-1:1]);
  end

  // The word after another sits in the next bank, so its one-hot bank is a rotation.
  logic [NUM_BANKS-1:0] after_hot;
  logic [NUM_BANKS-1:0] fast_late_hot;

  assign after_hot = {first_hot[NUM_BANKS-2:0], first_hot[NUM_BANKS-1]};
  assign fast_late_hot = fast_head_early ? (at_ring_last ? ring_first_hot : after_hot) : first_hot;
  assign fast_early_read = !(|(first_hot & word_held));
  assign after_read = !(|(after_hot & after_held));
  assign fast_late_read = !(fast_head_early ? (at_ring_last ? |(ring_first_hot & ring_first_held) : |(after_hot & after_held)) : |(first_hot & word_held));

  // Mark the banks that the fast step reads, the early word in slot 0 and the late word in slot 0 or 1
  logic [NUM_BANKS-1:0] fast_read_hot;

  assign fast_read_hot = ({NUM_BANKS{fast_head_early & fast_early_read}} & first_hot) |
                         ({NUM_BANKS{(!fast_head_early | fast_late) & fast_late_read}} & fast_late_hot);

  // Work out the queue update of a step ahead of the issue
  // The issue comes late from the arbiter, so each queue register selects between its value after a
  // step and its held value, and the issue reaches no other gate of the update.
  logic [1:0] step_consumed;
  logic       item_take;
  logic       loop_push;
  logic       idle_push;
  logic       held_push;
  logic       end_taken;
  logic [2:0] step_count;
  logic [2:0] held_count;

  // A fast step that finishes the head SDU beside a later entry leaves the head's item in its slot and moves the queue
  // head past it, so that the later item's slot does not wait for the issue either.
  logic       fast_pair;
  logic [1:0] back_step;
  logic [1:0] held_back_step;

  // A short step moves the queue head past the head's item as the fast step does, whether or not it leaves the
  // later entry in the queue, so that its late pairing decision reaches only the back of the queue.
  logic later_push;

  assign fast_pair = (fast_ready & fast_span_zero & later_take) | short_ready;
  assign later_push = later_take & !short_two;
  assign step_consumed = have_current ? {consume_two, consume_one} : {1'b0, fast_pair};
  assign item_take = entry_take & entry_item;
  assign end_taken = (fast_close | tail_end_entry | pair_end_entry) & fresh.span_zero;
  assign loop_push = item_take & !end_empty & !end_taken;
  assign idle_push = item_take & !end_empty & !(fast_ready & fast_span_zero) & !short_ready & !end_taken;
  assign held_push = item_take & !end_empty;
  assign back_step = have_current ? 2'(loop_push) + 2'(later_take) : 2'(idle_push) + 2'(later_push) + 2'(fast_pair);
  assign held_back_step = 2'(held_push) + 2'(later_take);

  // The fast and short steps run only without a current item, when nothing is consumed, so their late
  // decisions reach only the idle case.
  assign step_count = have_current ? count - 3'(step_consumed) + 3'(loop_push) + 3'(later_take) :
                                     3'(idle_push) + 3'(later_push);
  assign held_count = count + 3'(held_push) + 3'(later_take);

  // Items stay in place and the head moves, so a consumed item costs no wide shift
  // Load the free slot at the back for every item entry taken, even one that the fast step finishes, so that the wide load does not wait for the arbiter.
  logic [QueueDepth-1:0] back_at;

  for (genvar i = 0; i < QueueDepth; i++) begin : g_queue
    logic  item_clk;
    item_t value;

    logic  later_at;

    assign later_at = later_take & back_at[(i + QueueDepth - 1) % QueueDepth];

    ulmac_clock_gate item_gate (
      .clk         (clk),
      .enable      ((item_take & back_at[i]) | later_at),
      .test_enable (scan_en),
      .gated_clk   (item_clk)
    );

    always_ff @(posedge item_clk) begin
      value <= later_at ? trimmed(fresh_later) : trimmed(fresh);
    end

    assign queue[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_at <= QueueDepth'(1);
      count <= '0;
    end else begin
      case (loop_enable ? back_step : held_back_step)
        2'd1: back_at <= {back_at[QueueDepth-2:0], back_at[QueueDepth-1]};
        2'd2: back_at <= {back_at[QueueDepth-3:0], back_at[QueueDepth-1:QueueDepth-2]};
        default: begin
        end
      endcase
      count <= loop_enable ? step_count : held_count;
    end
  end

  // Move the head copies behind one clock gate
  // The gate takes the issue, so that the copies of the head do not each wait for it.
  logic head_clk;

  ulmac_clock_gate head_gate (
    .clk         (clk),
    .enable      (!rst_n | (loop_enable & (have_current | fast_pair))),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_hot <= {HeadCopies{QueueDepth'(1)}};
    end else begin
      for (int c = 0; c < HeadCopies; c++) begin
        if (step_consumed[1]) begin
          head_hot[c] <= {head_hot[c][QueueDepth-3:0], head_hot[c][QueueDepth-1:QueueDepth-2]};
        end else if (step_consumed[0]) begin
          head_hot[c] <= {head_hot[c][QueueDepth-2:0], head_hot[c][QueueDepth-1]};
        end
      end
    end
  end

  // Advance the current item's position
  logic [BLOCK_WORD_BITS-1:0] current_span_less;
  logic [BLOCK_WORD_BITS-1:0] behind_span_less;
  logic [BLOCK_WORD_BITS-1:0] words_left_less;

  assign current_span_less = less_one(current.span);
  assign behind_span_less = less_one(behind.span);
  assign words_left_less = less_one(words_left);

  // Choose the loop state of the next step with exclusive selects
  // The step cases exclude each other, and no field but the words left of a split piece is read
  // again before the next item starts, so each field is an AND-OR of the cases that set it.
  logic                       go_split;
  logic                       go_header;
  logic                       go_continue;
  logic                       go_pad;
  logic                       go_follow;
  logic                       go_part;
  logic                       loop_phase_start;
  logic                       loop_header_tail;
  lane_t                      loop_data_lane;
  logic                       loop_data_early;
  logic [BLOCK_WORD_BITS-1:0] loop_words_left;
  logic                       loop_words_left_zero;
  word_t                      loop_early_word;
  bank_t                      loop_early_bank;
  word_t                      loop_late_word;
  bank_t                      loop_late_bank;

  assign go_split = case_split;
  assign go_header = case_header;
  assign go_continue = case_continue;
  assign go_pad = case_pad & !x_ends;
  assign go_follow = (tail_end & !behind.span_zero) | tail_header | (tail_pair & !behind.span_zero);
  assign go_part = tail_part;

  always_comb begin
    logic [BLOCK_WORD_BITS-1:0] piece_words_left;
    logic                       piece_words_left_zero;
    piece_words_left = loop_phase ? current_span_less : words_left_less;
    piece_words_left_zero = phase_start ? current.span_one : words_left_one;

    loop_phase_start = !(go_split | go_header | go_continue | go_pad | go_follow | go_part);
    loop_header_tail = (go_header & current.header_straddle) | (go_follow & tail_header & following.header_straddle);
    loop_data_lane = ({LANE_BITS{go_split}} & current.rotation) | ({LANE_BITS{go_header}} & current.data_lane) |
                     ({LANE_BITS{(go_follow & tail_header) | go_part}} & following.data_lane);
    loop_data_early = (go_header & current.head_early) | (go_continue & current.rotation_nonzero) |
                      (go_follow & (tail_header ? following.head_early : following.rotation_nonzero)) |
                      (go_part & following.head_early);

    loop_words_left = ({BLOCK_WORD_BITS{go_split}} & (loop_phase ? current.span : words_left)) |
                      ({BLOCK_WORD_BITS{go_header}} & current_span_less) |
                      ({BLOCK_WORD_BITS{go_continue | go_pad}} & piece_words_left) |
                      ({BLOCK_WORD_BITS{go_follow}} & behind_span_less) |
                      ({BLOCK_WORD_BITS{go_part}} & following.span);
    loop_words_left_zero = (go_split & (phase_start ? current.span_zero : words_left_zero)) |
                           (go_header & current.span_one) |
                           ((go_continue | go_pad) & piece_words_left_zero) |
                           (go_follow & behind.span_one) |
                           (go_part & following.span_zero);

    loop_early_word = ({WORD_INDEX_BITS{go_split}} & x_early_word) | ({WORD_INDEX_BITS{go_header}} & current.first_word) |
                      ({WORD_INDEX_BITS{go_continue}} & (loop_phase ? current.head_late_word : late_word)) |
                      ({WORD_INDEX_BITS{go_follow}} & (tail_header ? following.first_word : following.head_late_word)) |
                      ({WORD_INDEX_BITS{go_part}} & following.first_word);
    loop_early_bank = ({BANK_BITS{go_split}} & x_early_bank) | ({BANK_BITS{go_header}} & current.first_bank) |
                      ({BANK_BITS{go_continue}} & (loop_phase ? current.head_late_bank : late_bank)) |
                      ({BANK_BITS{go_follow}} & (tail_header ? following.first_bank : following.head_late_bank)) |
                      ({BANK_BITS{go_part}} & following.first_bank);
    loop_late_word = ({WORD_INDEX_BITS{go_split}} & x_late_word) | ({WORD_INDEX_BITS{go_header}} & current.head_late_word) |
                     ({WORD_INDEX_BITS{go_continue}} & (loop_phase ? current.next_late_word : x_after_word)) |
                     ({WORD_INDEX_BITS{go_follow}} & (tail_header ? following.head_late_word : following.next_late_word)) |
                     ({WORD_INDEX_BITS{go_part}} & following.head_late_word);
    loop_late_bank = ({BANK_BITS{go_split}} & x_late_bank) | ({BANK_BITS{go_header}} & current.head_late_bank) |
                     ({BANK_BITS{go_continue}} & (loop_phase ? current.next_late_bank : x_after_bank)) |
                     ({BANK_BITS{go_follow}} & (tail_header ? following.head_late_bank : following.next_late_bank)) |
                     ({BANK_BITS{go_part}} & following.head_late_bank);
  end

  // Clock the loop state only in cycles that step
  // The late fast-step decision then drives one gate enable, and the registered have_current
  // chooses between the fast step and the loop.
  logic state_clk;

  ulmac_clock_gate state_gate (
    .clk         (clk),
    .enable      (!rst_n | (loop_enable & (fast_ready | fast_close | short_ready | have_current))),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  logic phase_next;

  // An idle planner steps away from lane 0 only with a short step, so the lane picks between the fast and short cases.
  assign phase_next = have_current ? loop_phase_start :
                      (entry_end ? fresh.span_zero : (short_start != '0) ? !short_header : fast_span_zero);

  (* keep *) always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      phase_start <= 1'b1;
    end else begin
      phase_start <= phase_next;
    end
  end

  // Copy the phase for the word selects, the lane and bank selects and the loop state
  // Keep the copies and the original, since synthesis merges equal registers back into one.
  (* keep *) always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      word_phase <= 1'b1;
    end else begin
      word_phase <= phase_next;
    end
  end

  (* keep *) always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      bank_phase <= 1'b1;
    end else begin
      bank_phase <= phase_next;
    end
  end

  (* keep *) always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      loop_phase <= 1'b1;
    end else begin
      loop_phase <= phase_next;
    end
  end

  // Count the later SDU's words behind the one that its subheader closes, for each first data lane it can have
  // Its subheader ends at the word's end or in the next word's lanes 0 to 2, so the counts follow from its length
  // alone, and the lane only picks one.
  logic [3:0][BLOCK_WORD_BITS-1:0] later_rest;
  logic [3:0]                      later_rest_zero;

  for (genvar d = 0; d < 4; d++) begin : g_later_rest
    assign later_rest[d] = BLOCK_WORD_BITS'(({1'b0, later_length} + 12'(d) - 12'd1) >> LANE_BITS);
    assign later_rest_zero[d] = ({1'b0, later_length} + 12'(d)) <= 12'd32;
  end

  // Count the open word one cycle after the step that ends it
  // A step's word end is among its latest decisions, so it loads a flag, and the count adds the flagged word
  // when it is read.
  logic                       word_pending;
  logic                       word_wrap;
  logic [BLOCK_WORD_BITS-1:0] block_word_kept;
  logic                       idle_word_end;

  assign block_word = word_pending ? (word_wrap ? '0 : plus_one(block_word_kept)) : block_word_kept;
  assign idle_word_end = entry_end | ((short_start != '0) ? short_word_end : fast_word_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      word_wrap <= 1'b0;
      block_word_kept <= '0;
    end else begin
      block_word_kept <= block_word;
      word_pending <= loop_enable & (have_current ? loop_word_end : ((fast_ready | fast_close | short_ready) & idle_word_end));
      word_wrap <= have_current ? (block_word == current.last_word) : last_word_open;
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      header_tail <= 1'b0;
    end else begin
      if (!have_current) begin
        // Leave the later item behind its subheader after a short step that ends in it
        // Away from lane 0 an idle SDU entry makes a short step, and the loop state matters after it only when the
        // later item stays behind its subheader, so the lane picks the state rather than the late step decision.
        header_tail <= short_header & fresh_later.header_straddle;
        if ((short_start != '0) & !entry_end) begin
          data_lane <= fresh_later.data_lane;
          data_early <= fresh_later.head_early;
          words_left <= later_rest[fresh_later.data_lane[1:0]];
          words_left_zero <= later_rest_zero[fresh_later.data_lane[1:0]];
          early_word <= fresh_later.first_word;
          early_bank <= fresh_later.first_bank;
          late_word <= fresh_later.head_late_word;
          late_bank <= fresh_later.head_late_bank;
        end else begin
          data_lane <= '0;
          data_early <= fast_rotation != '0;
          words_left <= entry_end ? less_one(fresh.span) : less_one(BLOCK_WORD_BITS'(fast_tail[11:LANE_BITS]));
          words_left_zero <= entry_end ? fresh.span_one : fast_tail[11:LANE_BITS] == 7'd1;
          early_word <= fast_head_late_word;
          early_bank <= fast_head_late_bank;
          late_word <= fast_head_early ? third_word : second_word;
          late_bank <= fast_head_early ? third_bank : second_bank;
        end
      end else begin
        header_tail <= loop_header_tail;
        data_lane <= loop_data_lane;
        data_early <= loop_data_early;
        words_left <= loop_words_left;
        words_left_zero <= loop_words_left_zero;
        early_word <= loop_early_word;
        early_bank <= loop_early_bank;
        late_word <= loop_late_word;
        late_bank <= loop_late_bank;
      end
    end
  end

  // Compare each word that the fast step may hold with the write, beside the selects of its late word
  logic word_written;
  logic after_written;
  logic ring_first_written;
  logic fast_late_written;

  assign word_written = word == wr_next_word;
  assign after_written = word_after == wr_next_word;
  assign ring_first_written = ring_first == wr_next_word;
  assign fast_late_written = fast_head_early ? (at_ring_last ? ring_first_written : after_written) : word_written;

  // Record the word each rotator will hold after a step
  // A source word without a read is the word that its rotator already holds, so every used
  // source word can load the record, and only the valid flag waits for the compare. The used
  // source words get distinct banks, so the word selects are exclusive and skip the slot
  // packing, and a clock gate takes the late step decision.
  logic [NUM_BANKS-1:0]  tag_read;
  logic [NUM_BANKS-1:0]  tag_fast;
  logic [NUM_BANKS-1:0]  tag_fast_written;
  logic [NUM_BANKS-1:0]  tag_load;
  word_t [NUM_BANKS-1:0] tag_next_word;

  always_comb begin
    tag_read = '0;
    tag_fast = '0;
    tag_fast_written = '0;
    tag_load = '0;
    tag_next_word = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic fast_early_at;
      logic fast_late_at;
      logic short_at;
      logic cross_at;
      logic fast_at;
      fast_early_at = !have_current & fast_head_early & first_hot[b];
      fast_late_at = !have_current & fast_late & fast_late_hot[b];
      short_at = short_ready & first_hot[b];
      cross_at = short_cross & after_hot[b];
      fast_at = (fast_ready & (fast_early_at | fast_late_at)) | short_at | cross_at;
      tag_fast[b] = fast_at;
      tag_fast_written[b] = fast_at & wr_next_valid & ((fast_early_at & word_written) | (fast_late_at & fast_late_written) |
                                                        (short_at & word_written) | (cross_at & after_written));
      tag_load[b] = fast_at;
      tag_next_word[b] = ({WORD_INDEX_BITS{fast_early_at | short_at}} & word) |
                         ({WORD_INDEX_BITS{fast_late_at & !short_ready}} & fast_head_late_word) |
                         ({WORD_INDEX_BITS{cross_at}} & word_after);
      for (int c = 0; c < 4; c++) begin
        logic loop_at;
        loop_at = have_current & candidate[c].used & (candidate[c].bank == bank_t'(b));
        tag_read[b] = tag_read[b] | (loop_at & candidate_read[c]);
        tag_load[b] = tag_load[b] | loop_at;
        tag_next_word[b] = tag_next_word[b] | ({WORD_INDEX_BITS{loop_at}} & candidate[c].word);
      end
    end
  end

  // Forget a held word when the input writes that word
  // A use without a read in the cycle of the write loses the record too, because the rotator's copy predates the write.
  // The fast step records its words whether or not it reads them, and so forgets them on such a write as well.
  logic [NUM_BANKS-1:0] tag_written;

  // Compare by bank and by three times the row, which is half the held word less half its bank, since a word is
  // six times its row plus its bank. The write's row then needs one addition instead of the two of its word.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_tag
    logic [WORD_INDEX_BITS-2:0] held_third;

    assign held_third = tag_word[b][WORD_INDEX_BITS-1:1] - (WORD_INDEX_BITS-1)'(b / 2);
    assign tag_written[b] = wr_next_valid & (wr_next_bank == BANK_BITS'(b)) & (held_third == wr_next_third);
  end

  // Select the valid flags by the late issue
  logic [NUM_BANKS-1:0] tag_stepped;
  logic [NUM_BANKS-1:0] tag_held;

  assign tag_stepped = tag_read | (tag_fast & ~tag_fast_written) | (~tag_fast & tag_valid & ~tag_written);
  assign tag_held = tag_valid & ~tag_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= loop_enable ? tag_stepped : tag_held;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_tag_word
    logic  tag_clk;
    word_t value;

    ulmac_clock_gate tag_gate (
      .clk         (clk),
      .enable      (loop_enable & tag_load[b]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      value <= {tag_next_word[b][WORD_INDEX_BITS-1:1], 1'(b % 2)};
    end

    assign tag_word[b] = value;
  end

  // step register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (loop_enable) begin
      step_valid <= fast_ready | (fast_close & !close_now) | short_ready | loop_step;
    end
  end

  // Load the step fields through a clock gate, so that the late issue drives no hold on them
  // The banks that the step reads go beside the slots in one-hot form, so that the arbiter's bank checks start
  // from flops. In the loop they are the tags' read flags, which mark the same banks.
  logic step_clk;

  ulmac_clock_gate step_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!have_current) begin
      // The slot 0 word of a fast step is the entry's own word, which a short step reads as well.
      // A short step's later SDU in the next word goes in slot 1, where a fast step puts its late word.
      step_slot_valid <= {1'b0, (fast_head_early & fast_late & !entry_end & !short_ready) | short_cross, !entry_end};
      step_slot_read <= {1'b0, (short_cross ? after_read : fast_late_read) & !entry_end,
                         ((fast_head_early | short_ready) ? fast_early_read : fast_late_read) & !entry_end};
      step_slot_bank[0] <= fast_head_early ? first_bank : fast_head_late_bank;
      step_slot_word[0] <= fast_head_early ? word : fast_head_late_word;
      step_slot_rotation[0] <= short_ready ? {short_pair ? short_later_range : 16'b0, short_head_range} :
                                             {16'b0, fast_head_early ? fast_early_range : fast_late_range};
      step_slot_bank[1] <= short_cross ? second_bank : fast_head_late_bank;
      step_read_hot <= entry_end ? '0 : (short_ready ? ({NUM_BANKS{fast_early_read}} & first_hot) |
                                                       ({NUM_BANKS{short_cross & after_read}} & after_hot) : fast_read_hot);
      step_slot_word[1] <= short_cross ? second_word : fast_head_late_word;
      step_slot_rotation[1] <= {16'b0, short_cross ? short_later_range : fast_late_range};
      step_word_end <= short_ready ? short_word_end : (fast_word_end | entry_end);
      step_last <= SUBHEADERS & (short_ready ? short_word_end : (fast_word_end | entry_end)) &
                   last_word_open;
      step_stamp <= fresh.stamp;
      step_harq <= fresh.harq;
      step_tb_slot <= fresh.tb_slot;
      step_header[0] <= SUBHEADERS ? {fresh.header, fresh.header_count, 1'b0, start_lane} : '0;
      step_header[1] <= (short_two | short_header) ? {fresh_later.header, fresh_later.header_count, 1'b0, fresh_later.start} : '0;
      step_done_valid <= short_ready ? {short_two, 1'b1} : {1'b0, fast_span_zero & !entry_end};
      step_done[0] <= fresh.done;
      step_done[1] <= fresh_later.done;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        step_slot_valid[s] <= slot[s].used;
        step_slot_read[s] <= slot_read[s];
        step_slot_bank[s] <= slot[s].bank;
        step_slot_word[s] <= slot[s].word;
        step_slot_rotation[s] <= slot[s].rotation;
      end
      step_read_hot <= tag_read;
      step_word_end <= loop_word_end;
      step_last <= SUBHEADERS & loop_word_end & (block_word == current.last_word);
      step_stamp <= current.stamp;
      step_harq <= current.harq;
      step_tb_slot <= current.tb_slot;
      step_header <= loop_header;
      step_done_valid <= loop_done_valid;
      step_done[0] <= current.done;
      step_done[1] <= following.done;
    end
  end

endmodule
