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
  input  logic [1:0]                      write,
  input  logic [1:0][LIST_ENTRY_BITS-1:0] entry,
  output logic [LIST_SPACE_BITS-1:0]      space,
  output logic                            head_valid,
  output logic [LIST_ENTRY_BITS-1:0]      head_entry,
  input  logic                            take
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
  // The planner puts a single entry on port 0, and an entry on port 1 is the second SDU of an allocation.
  logic [1:0]                 incoming;
  logic                       any_incoming;
  logic                       pair_incoming;
  logic [LIST_ENTRY_BITS-1:0] first_in;
  logic [LIST_ENTRY_BITS-1:0] second_in;

  assign incoming = {1'b0, write[0]} + {1'b0, write[1]};
  assign any_incoming = write[0];
  assign pair_incoming = write[1];
  assign first_in = entry[0];
  assign second_in = entry[1];

  // even and odd write buses
  // The parity is registered in both polarities, so that each bus maps to one and-or gate per bit.
  logic [DEPTH-1:0] write_hot;
  logic             write_odd;
  logic             write_even;
  kept_t            first_kept;
  kept_t            second_kept;
  kept_t            even_in;
  kept_t            odd_in;

  assign first_kept = keep(first_in);
  assign second_kept = DATA_ONLY ? keep({LE_KIND_SDU, second_in[LE_KIND-1:0]}) : kept_t'(second_in);
  assign even_in = ({KeptBits{write_even}} & first_kept) | ({KeptBits{write_odd}} & second_kept);
  assign odd_in = ({KeptBits{write_odd}} & first_kept) | ({KeptBits{write_even}} & second_kept);

  logic single_incoming;
  logic write_clk;

  assign single_incoming = any_incoming & !pair_incoming;

  ulmac_clock_gate write_gate (
    .clk         (clk),
    .enable      (any_incoming | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_hot <= DEPTH'(1);
      write_odd <= 1'b0;
      write_even <= 1'b1;
    end else begin
      write_hot <= ({DEPTH{pair_incoming}} & {write_hot[DEPTH-3:0], write_hot[DEPTH-1:DEPTH-2]}) |
                   ({DEPTH{single_incoming}} & {write_hot[DEPTH-2:0], write_hot[DEPTH-1]});
      write_odd <= write_odd ^ single_incoming;
      write_even <= write_even ^ single_incoming;
    end
  end

  // Load each entry through its own clock gate
  kept_t [DEPTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  load;
    logic  entry_clk;
    kept_t value;

    assign load = (any_incoming & write_hot[i]) | (pair_incoming & write_hot[(i + DEPTH - 1) % DEPTH]);

    ulmac_clock_gate entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= (i % 2 == 0) ? even_in : odd_in;
    end

    assign storage[i] = value;
  end

  // ring words by channel
  // Every SDU of a channel in the list has the same ring, because a ring changes only once it holds no PDU, and the two SDUs of one write come from one channel.
  kept_t                      next_kept;
  logic [LIST_ENTRY_BITS-1:0] next_stored;
  logic [RingBits-1:0]        stored_ring;

  if (DATA_ONLY) begin : g_ring
    logic [RingBits-1:0]                   ring_words;
    logic [NUM_CHANNELS-1:0][RingBits-1:0] ring;

    assign ring_words = {first_in[LE_RING_LAST+:WORD_INDEX_BITS], first_in[LE_RING_FIRST+:WORD_INDEX_BITS]};

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
      logic                ring_clk;
      logic [RingBits-1:0] value;

      ulmac_clock_gate ring_gate (
        .clk         (clk),
        .enable      (any_incoming & (first_in[LE_KIND+:2] == LE_KIND_SDU) & (first_in[LE_CHANNEL+:CHAN_BITS] == CHAN_BITS'(c))),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        value <= ring_words;
      end

      assign ring[c] = value;
    end

    always_comb begin
      stored_ring = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        stored_ring = stored_ring | ({RingBits{next_kept[KeptBits-2-:CHAN_BITS] == CHAN_BITS'(c)}} & ring[c]);
      end
    end
  end else begin : g_no_ring
    assign stored_ring = '0;
  end

  // Rebuild a full entry
  always_comb begin
    if (!DATA_ONLY) begin
      next_stored = LIST_ENTRY_BITS'(next_kept);
    end else begin
      next_stored = '0;
      next_stored[LE_KIND+:2] = next_kept[KeptBits-1] ? LE_KIND_SDU : (next_kept[LEN_BITS-1] ? LE_KIND_BLOCK : LE_KIND_END);
      next_stored[LE_CHANNEL+:CHAN_BITS] = next_kept[KeptBits-2-:CHAN_BITS];
      next_stored[LE_INDEX+:DESC_INDEX_BITS] = next_kept[LANE_BITS+LEN_BITS+WORD_INDEX_BITS+:DESC_INDEX_BITS];
      next_stored[LE_WORD+:WORD_INDEX_BITS] = next_kept[LANE_BITS+LEN_BITS+:WORD_INDEX_BITS];
      next_stored[LE_OFFSET+:LANE_BITS] = next_kept[LEN_BITS+:LANE_BITS];
      next_stored[LE_LENGTH+:LEN_BITS] = next_kept[0+:LEN_BITS];
      next_stored[LE_RING_FIRST+:WORD_INDEX_BITS] = stored_ring[0+:WORD_INDEX_BITS];
      next_stored[LE_RING_LAST+:WORD_INDEX_BITS] = stored_ring[WORD_INDEX_BITS+:WORD_INDEX_BITS];
      if (!next_kept[KeptBits-1]) begin
        next_stored[LE_STAMP+:STAMP_BITS] = next_kept[0+:STAMP_BITS];
      end
    end
  end

  // head register
  // The occupancy is also kept as three exclusive flags, which drive the head's selects straight from flops.
  logic [DEPTH-1:0]           next_hot;
  logic [CountBits-1:0]       count;
  logic [CountBits-1:0]       count_next;
  logic                       empty;
  logic                       single;
  logic                       deep;
  logic                       stored;
  logic [LIST_ENTRY_BITS-1:0] head;
  logic [LIST_ENTRY_BITS-1:0] head_next;
  logic                       head_load;
  logic                       head_clk;

  // Read the entry after the head
  always_comb begin
    next_kept = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_kept = next_kept | ({KeptBits{next_hot[i]}} & storage[i]);
    end
  end

  // occupancy and free entries
  assign count_next = count + CountBits'(incoming) - CountBits'(take);

  // Show the incoming entry in an empty list with a bypass
  assign head_valid = stored | (BYPASS & any_incoming);

  if (BYPASS) begin : g_bypass
    assign head_entry = ({LIST_ENTRY_BITS{stored}} & head) | ({LIST_ENTRY_BITS{empty}} & first_in);
  end else begin : g_direct
    assign head_entry = head;
  end

  // Refill the head from storage or the input
  logic take_second;
  logic take_first;

  assign take_second = BYPASS & empty & take;
  assign take_first = single | (empty & !take_second);
  assign head_next = ({LIST_ENTRY_BITS{deep}} & next_stored) | ({LIST_ENTRY_BITS{take_first}} & first_in) |
                     ({LIST_ENTRY_BITS{take_second}} & second_in);
  assign head_load = empty | take;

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
      stored <= 1'b0;
      space <= LIST_SPACE_BITS'(DEPTH);
    end else begin
      count <= count_next;
      empty <= count_next == '0;
      single <= count_next == CountBits'(1);
      deep <= count_next > CountBits'(1);
      stored <= count_next != '0;
      space <= LIST_SPACE_BITS'(DEPTH) - LIST_SPACE_BITS'(count_next);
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
    next_hot <= rst_n ? {next_hot[DEPTH-2:0], next_hot[DEPTH-1]} : DEPTH'(2);
  end

endmodule
