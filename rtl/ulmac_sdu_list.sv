// SDU list

module ulmac_sdu_list
  import ulmac_pkg::*;
#(
  parameter int DEPTH = NR_LIST_DEPTH,
  parameter bit BYPASS = 1'b0,
  parameter bit DATA_ONLY = 1'b0
)
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [3:0]                      write,
  input  logic [3:0][LIST_ENTRY_BITS-1:0] entry,
  output logic [LIST_SPACE_BITS-1:0]      space,
  output logic                            head_valid,
  output logic [LIST_ENTRY_BITS-1:0]      head_entry,
  input  logic                            room,
  output logic                            next_valid,
  output logic [LIST_ENTRY_BITS-1:0]      next_entry,
  input  logic                            next_take
);

  localparam int CountBits = $clog2(DEPTH + 1);

  // A data-only list keeps what the LTE data planner reads, and the ring words once per channel
  localparam int KeptBits = DATA_ONLY ? 1 + CHAN_BITS + DESC_INDEX_BITS + WORD_INDEX_BITS + LANE_BITS + LEN_BITS : LIST_ENTRY_BITS;
  localparam int RingBits = 2 * WORD_INDEX_BITS;

  typedef logic [KeptBits-1:0] kept_t;

  // Keep the fields of an entry
  // A data-only entry has an SDU flag for the kind, and a block entry keeps its stamp in the length with the top bit set.
  // verilator lint_off UNUSEDSIGNAL
  function automatic kept_t keep(input logic [LIST_ENTRY_BITS-1:0] value);
    logic [LEN_BITS-1:0] low;
    if (!DATA_ONLY) begin
      return kept_t'(value);
    end
    low = value[LE_LENGTH+:LEN_BITS];
    if (value[LE_KIND+:2] == LE_KIND_BLOCK) begin
      low = {1'b1, (LEN_BITS-1-STAMP_BITS)'(0), value[LE_STAMP+:STAMP_BITS]};
    end else if (value[LE_KIND+:2] == LE_KIND_END) begin
      low = '0;
    end
    return kept_t'({value[LE_KIND+:2] == LE_KIND_SDU, value[LE_CHANNEL+:CHAN_BITS], value[LE_INDEX+:DESC_INDEX_BITS],
                    value[LE_WORD+:WORD_INDEX_BITS], value[LE_OFFSET+:LANE_BITS], low});
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // incoming entries
  // The planner fills the ports from port 0 upward, so the highest port written gives the count.
  logic [2:0]                 incoming;
  logic                       any_incoming;
  logic [3:0]                 exactly;
  logic [LIST_ENTRY_BITS-1:0] first_in;
  logic [LIST_ENTRY_BITS-1:0] second_in;

  assign any_incoming = write[0];
  assign exactly = {write[3], write[2] & !write[3], write[1] & !write[2], write[0] & !write[1]};
  assign incoming = {write[3], write[1] & !write[3], (write[0] & !write[1]) | (write[2] & !write[3])};
  assign first_in = entry[0];
  assign second_in = entry[1];

  // four write buses by position modulo four
  // The position of the next write is also kept modulo four, so that each bus maps to one and-or gate per bit.
  logic [DEPTH-1:0] write_hot;
  logic [3:0]       write_phase;
  kept_t [3:0]      port_kept;
  kept_t [3:0]      bus;

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign port_kept[p] = keep(entry[p]);
  end

  always_comb begin
    bus = '0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        bus[b] = bus[b] | ({KeptBits{write_phase[(b - p + 4) % 4]}} & port_kept[p]);
      end
    end
  end

  logic write_clk;

  ulmac_clock_gate write_gate (
    .clk         (clk),
    .enable      (any_incoming | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_hot <= DEPTH'(1);
      write_phase <= 4'b0001;
    end else begin
      write_hot <= ({DEPTH{exactly[0]}} & {write_hot[DEPTH-2:0], write_hot[DEPTH-1]}) |
                   ({DEPTH{exactly[1]}} & {write_hot[DEPTH-3:0], write_hot[DEPTH-1:DEPTH-2]}) |
                   ({DEPTH{exactly[2]}} & {write_hot[DEPTH-4:0], write_hot[DEPTH-1:DEPTH-3]}) |
                   ({DEPTH{exactly[3]}} & {write_hot[DEPTH-5:0], write_hot[DEPTH-1:DEPTH-4]});
      write_phase <= ({4{exactly[0]}} & {write_phase[2:0], write_phase[3]}) |
                     ({4{exactly[1]}} & {write_phase[1:0], write_phase[3:2]}) |
                     ({4{exactly[2]}} & {write_phase[0], write_phase[3:1]}) |
                     ({4{exactly[3]}} & write_phase);
    end
  end

  // Load each entry through its own clock gate
  kept_t [DEPTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  load;
    logic  entry_clk;
    kept_t value;

    assign load = (write[0] & write_hot[i]) | (write[1] & write_hot[(i + DEPTH - 1) % DEPTH]) |
                  (write[2] & write_hot[(i + DEPTH - 2) % DEPTH]) | (write[3] & write_hot[(i + DEPTH - 3) % DEPTH]);

    ulmac_clock_gate entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= bus[i % 4];
    end

    assign storage[i] = value;
  end

  // ring words by channel
  // Every SDU of a channel in the list has the same ring, because a ring changes only once it holds no PDU.
  kept_t                      next_kept;
  kept_t                      third_kept;
  logic [LIST_ENTRY_BITS-1:0] next_stored;
  logic [LIST_ENTRY_BITS-1:0] third_stored;
  logic [RingBits-1:0]        stored_ring;
  logic [RingBits-1:0]        third_ring;

  if (DATA_ONLY) begin : g_ring
    logic [3:0][RingBits-1:0]              ring_words;
    logic [3:0]                            sdu_in;
    logic [NUM_CHANNELS-1:0][RingBits-1:0] ring;

    for (genvar p = 0; p < 4; p++) begin : g_port_ring
      assign ring_words[p] = {entry[p][LE_RING_LAST+:WORD_INDEX_BITS], entry[p][LE_RING_FIRST+:WORD_INDEX_BITS]};
      assign sdu_in[p] = write[p] & (entry[p][LE_KIND+:2] == LE_KIND_SDU);
    end

    // Write a channel's ring from every port that names it, since they all carry the same words
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
      logic [3:0]          named;
      logic [RingBits-1:0] named_words;
      logic                ring_clk;
      logic [RingBits-1:0] value;

      always_comb begin
        named_words = '0;
        for (int p = 0; p < 4; p++) begin
          named[p] = sdu_in[p] & (entry[p][LE_CHANNEL+:CHAN_BITS] == CHAN_BITS'(c));
          named_words = named_words | ({RingBits{named[p]}} & ring_words[p]);
        end
      end

      ulmac_clock_gate ring_gate (
        .clk         (clk),
        .enable      (|named),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        value <= named_words;
      end

      assign ring[c] = value;
    end

    always_comb begin
      stored_ring = '0;
      third_ring = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        stored_ring = stored_ring | ({RingBits{next_kept[KeptBits-2-:CHAN_BITS] == CHAN_BITS'(c)}} & ring[c]);
        third_ring = third_ring | ({RingBits{third_kept[KeptBits-2-:CHAN_BITS] == CHAN_BITS'(c)}} & ring[c]);
      end
    end
  end else begin : g_no_ring
    assign stored_ring = '0;
    assign third_ring = '0;
  end

  // Rebuild a full entry
  function automatic logic [LIST_ENTRY_BITS-1:0] rebuilt(input kept_t kept, input logic [RingBits-1:0] ring_words);
    logic [LIST_ENTRY_BITS-1:0] value;
    if (!DATA_ONLY) begin
      return LIST_ENTRY_BITS'(kept);
    end
    value = '0;
    value[LE_KIND+:2] = kept[KeptBits-1] ? LE_KIND_SDU : (kept[LEN_BITS-1] ? LE_KIND_BLOCK : LE_KIND_END);
    value[LE_CHANNEL+:CHAN_BITS] = kept[KeptBits-2-:CHAN_BITS];
    value[LE_INDEX+:DESC_INDEX_BITS] = kept[LANE_BITS+LEN_BITS+WORD_INDEX_BITS+:DESC_INDEX_BITS];
    value[LE_WORD+:WORD_INDEX_BITS] = kept[LANE_BITS+LEN_BITS+:WORD_INDEX_BITS];
    value[LE_OFFSET+:LANE_BITS] = kept[LEN_BITS+:LANE_BITS];
    value[LE_LENGTH+:LEN_BITS] = kept[0+:LEN_BITS];
    value[LE_RING_FIRST+:WORD_INDEX_BITS] = ring_words[0+:WORD_INDEX_BITS];
    value[LE_RING_LAST+:WORD_INDEX_BITS] = ring_words[WORD_INDEX_BITS+:WORD_INDEX_BITS];
    if (!kept[KeptBits-1]) begin
      value[LE_STAMP+:STAMP_BITS] = kept[0+:STAMP_BITS];
    end
    return value;
  endfunction

  assign next_stored = rebuilt(next_kept, stored_ring);
  assign third_stored = rebuilt(third_kept, third_ring);

  // head register
  // The occupancy is also kept as three exclusive flags, which drive the head's selects straight from flops.
  logic [DEPTH-1:0]           next_hot;
  logic [CountBits-1:0]       count;
  logic [CountBits-1:0]       count_kept;
  logic [CountBits-1:0]       count_taken;
  logic [CountBits-1:0]       count_next;
  logic [LIST_SPACE_BITS-1:0] space_kept;
  logic [LIST_SPACE_BITS-1:0] space_taken;
  logic                       empty;
  logic                       empty_next;
  logic                       single;
  logic                       deep;
  logic                       deeper;
  logic                       stored;
  logic                       stored_next;
  logic [LIST_ENTRY_BITS-1:0] head;
  logic [LIST_ENTRY_BITS-1:0] head_next;
  logic                       head_load;
  logic                       head_clk;

  // Read the two entries after the head
  always_comb begin
    next_kept = '0;
    third_kept = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_kept = next_kept | ({KeptBits{next_hot[i]}} & storage[i]);
      third_kept = third_kept | ({KeptBits{next_hot[(i + DEPTH - 1) % DEPTH]}} & storage[i]);
    end
  end

  // Take the head as the planner does, a block entry always and an SDU or end entry while its queue has room
  // The list forms the take from the head it shows and the planner's room, which comes from the planner's count
  // register, rather than waiting for the planner's take to come back through the planner.
  logic take;

  assign take = head_valid & ((head_entry[LE_KIND+:2] == LE_KIND_BLOCK) | room);

  // Hand the entry after the head over beside it
  // The packer takes it only together with the head, and says so on next_take.
  logic take_two;

  assign next_valid = deep;
  assign next_entry = next_stored;
  assign take_two = take & next_take;

  // occupancy and free entries
  // The take still comes late, through the bypass, so it only selects between three counts.
  logic [CountBits-1:0]       count_two;
  logic [LIST_SPACE_BITS-1:0] space_two;

  assign count_kept = count + CountBits'(incoming);
  assign count_taken = count_kept - CountBits'(1);
  assign count_two = count_kept - CountBits'(2);
  assign count_next = take_two ? count_two : (take ? count_taken : count_kept);
  assign space_kept = LIST_SPACE_BITS'(DEPTH) - LIST_SPACE_BITS'(count_kept);
  assign space_taken = LIST_SPACE_BITS'(DEPTH) - LIST_SPACE_BITS'(count_taken);
  assign space_two = LIST_SPACE_BITS'(DEPTH) - LIST_SPACE_BITS'(count_two);
  assign stored_next = take_two ? (count_two != '0) : (take ? (count_taken != '0) : (count_kept != '0));
  assign empty_next = take_two ? (count_two == '0) : (take ? (count_taken == '0) : (count_kept == '0));

  // Show the incoming entry in an empty list with a bypass
  assign head_valid = stored | (BYPASS & any_incoming);

  // Refill the head from storage or the input, or with the second input when the bypass hands over the first
  // After a take of two entries the new head is the third stored entry, or the first input behind exactly two.
  logic [LIST_ENTRY_BITS-1:0] head_refill;

  assign head_refill = take_two ? (deeper ? third_stored : first_in) : (deep ? next_stored : first_in);
  assign head_load = empty | take;

  if (BYPASS) begin : g_bypass
    localparam int Group = 17;
    localparam int Groups = LIST_ENTRY_BITS / Group;

    logic [Groups-1:0] entry_stored;
    logic [Groups-1:0] entry_empty;

    // Copy the stored and empty flags per group of head bits
    // Keep the copies and the flags, since synthesis merges equal registers back into one. The late take
    // then meets each group's own copy of the empty flag in the handover select.
    for (genvar g = 0; g < Groups; g++) begin : g_entry_stored
      (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_stored[g] <= 1'b0;
          entry_empty[g] <= 1'b1;
        end else begin
          entry_stored[g] <= stored_next;
          entry_empty[g] <= empty_next;
        end
      end

      assign head_entry[g*Group+:Group] = ({Group{entry_stored[g]}} & head[g*Group+:Group]) |
                                          ({Group{entry_empty[g]}} & first_in[g*Group+:Group]);
      assign head_next[g*Group+:Group] = (entry_empty[g] & take) ? second_in[g*Group+:Group] : head_refill[g*Group+:Group];
    end
  end else begin : g_direct
    assign head_entry = head;
    assign head_next = head_refill;
  end

  ulmac_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      single <= 1'b0;
      deep <= 1'b0;
      deeper <= 1'b0;
      space <= LIST_SPACE_BITS'(DEPTH);
    end else begin
      count <= count_next;
      empty <= empty_next;
      single <= take_two ? (count_two == CountBits'(1)) : (take ? (count_taken == CountBits'(1)) : (count_kept == CountBits'(1)));
      deep <= take_two ? (count_two > CountBits'(1)) : (take ? (count_taken > CountBits'(1)) : (count_kept > CountBits'(1)));
      deeper <= take_two ? (count_two > CountBits'(2)) : (take ? (count_taken > CountBits'(2)) : (count_kept > CountBits'(2)));
      space <= take_two ? space_two : (take ? space_taken : space_kept);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 1'b0;
    end else begin
      stored <= stored_next;
    end
  end

  // read pointer
  logic next_clk;

  ulmac_clock_gate next_gate (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n) begin
      next_hot <= DEPTH'(2);
    end else if (take_two) begin
      next_hot <= {next_hot[DEPTH-3:0], next_hot[DEPTH-1:DEPTH-2]};
    end else begin
      next_hot <= {next_hot[DEPTH-2:0], next_hot[DEPTH-1]};
    end
  end

endmodule
