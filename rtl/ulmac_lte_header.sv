// LTE header builder

module ulmac_lte_header
  import ulmac_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [1:0]                        write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][LIST_ENTRY_BITS-1:0]   entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              release_header,
  output logic                              header_ready,
  input  logic [3:0]                        word_hot,
  output logic [WORD_BITS-1:0]              header_word,
  output logic [1:0]                        header_words,
  output logic [3:0]                        tail_hot,
  output logic [LANE_BITS-1:0]              header_shift,
  output logic [BLOCK_WORD_BITS-1:0]        data_words,
  output logic [BLOCK_WORD_BITS-1:0]        last_word,
  output logic [HARQ_BITS-1:0]              harq,
  output logic [TB_SLOT_BITS-1:0]           tb_slot
);

  // Keep the bytes of the longest header, 32 full subheaders and the padding subheader
  localparam int StoreBytes = 3 * LTE_MAX_SDUS + 1;
  localparam int Blocks = (StoreBytes + 7) / 8;

  // entries in order
  // The planner writes a block or end entry alone on port 0, or one or two SDUs of one allocation.
  logic                        first_valid;
  logic                        pair;
  // verilator lint_off UNUSEDSIGNAL
  logic [LIST_ENTRY_BITS-1:0]  first;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                  kind;
  logic                        block_entry;
  logic                        sdu_entry;
  logic                        end_entry;

  assign first_valid = write[0];
  assign pair = write[1];
  assign first = entry[0];
  assign kind = first[LE_KIND+:2];
  assign block_entry = first_valid & (kind == LE_KIND_BLOCK);
  assign sdu_entry = first_valid & (kind == LE_KIND_SDU);
  assign end_entry = first_valid & (kind == LE_KIND_END);

  // full subheaders of the entries
  logic [1:0][LEN_BITS-1:0] length;
  logic [1:0][4:0]          lcid;
  logic [1:0]               long_length;
  logic [1:0][2:0][7:0]     subheader;

  assign length[0] = first[LE_LENGTH+:LEN_BITS];
  assign length[1] = entry[1][LE_LENGTH+:LEN_BITS];
  assign lcid[0] = first[LE_LCID+:5];
  assign lcid[1] = entry[1][LE_LCID+:5];

  for (genvar k = 0; k < 2; k++) begin : g_subheader
    assign long_length[k] = |length[k][10:7];
    assign subheader[k][0] = {3'b001, lcid[k]};
    assign subheader[k][1] = long_length[k] ? {5'b10000, length[k][10:8]} : {1'b0, length[k][6:0]};
    assign subheader[k][2] = length[k][7:0];
  end

  // header state of the open block
  logic [6:0]  offset;
  logic [2:0]  start_hot;
  logic [6:0]  last_offset;
  logic [4:0]  last_lcid;
  logic        any_sdu;
  logic [15:0] data_bytes;

  // Close with a compact last subheader and front padding, or with the padding subheader
  logic                        small_remainder;
  logic                        compact;
  logic [GRANT_BYTES_BITS-1:0] remainder;
  logic [1:0]                  front;
  logic [6:0]                  header_end;
  logic [6:0]                  header_length;

  assign remainder = first[LE_REMAINDER+:GRANT_BYTES_BITS];
  assign small_remainder = remainder < GRANT_BYTES_BITS'(3);
  assign compact = any_sdu & small_remainder;
  assign front = compact ? remainder[1:0] : 2'd0;
  assign header_end = compact ? last_offset + 7'd1 : offset + 7'd1;
  assign header_length = header_end + 7'(front);

  // Lay out the bytes written in this cycle from lane 0
  logic [7:0][7:0] chunk;
  logic [3:0]      chunk_bytes;
  logic [6:0]      position;

  always_comb begin
    chunk = '0;
    chunk[0] = subheader[0][0];
    chunk[1] = subheader[0][1];
    chunk[2] = subheader[0][2];
    if (pair) begin
      if (long_length[0]) begin
        chunk[3] = subheader[1][0];
        chunk[4] = subheader[1][1];
        chunk[5] = subheader[1][2];
      end else begin
        chunk[2] = subheader[1][0];
        chunk[3] = subheader[1][1];
        chunk[4] = subheader[1][2];
      end
    end
    chunk_bytes = long_length[0] ? 4'd3 : 4'd2;
    if (pair) begin
      chunk_bytes = chunk_bytes + (long_length[1] ? 4'd3 : 4'd2);
    end
    position = offset;
    if (end_entry) begin
      chunk[0] = compact ? {3'b000, last_lcid} : {3'b000, LTE_LCID_PADDING};
      chunk_bytes = 4'd1;
      position = compact ? last_offset : offset;
    end
  end

  // Rotate the chunk to its lanes within eight bytes
  logic [7:0][7:0] placed;
  logic [7:0]      placed_lanes;
  logic [7:0]      upper_lanes;
  logic [7:0]      chunk_lanes;

  assign chunk_lanes = ~(8'hFF << chunk_bytes);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      placed[j] = chunk[3'(j) - position[2:0]];
      placed_lanes[j] = chunk_lanes[3'(j) - position[2:0]];
      upper_lanes[j] = 3'(j) >= position[2:0];
    end
  end

  // Write each byte through its own clock gate
  logic [Blocks-1:0]          block_hit;
  logic [StoreBytes-1:0][7:0] store;
  logic                       store_write;

  assign store_write = sdu_entry | end_entry;

  for (genvar b = 0; b < Blocks; b++) begin : g_block
    assign block_hit[b] = position[6:3] == 4'(b);
  end

  for (genvar s = 0; s < StoreBytes; s++) begin : g_byte
    localparam int Block = s / 8;
    localparam int Lane = s % 8;

    logic       byte_enable;
    logic       byte_clk;
    logic [7:0] value;

    if (Block == 0) begin : g_first
      assign byte_enable = store_write & placed_lanes[Lane] & upper_lanes[Lane] & block_hit[Block];
    end else begin : g_later
      assign byte_enable = store_write & placed_lanes[Lane] & (upper_lanes[Lane] ? block_hit[Block] : block_hit[Block-1]);
    end

    ulmac_clock_gate byte_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= placed[Lane];
    end

    assign store[s] = value;
  end

  // Track the block along its entries
  logic block_clk;
  logic sdu_clk;
  logic open_clk;
  logic end_clk;

  ulmac_clock_gate block_gate (
    .clk         (clk),
    .enable      (block_entry),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  ulmac_clock_gate sdu_gate (
    .clk         (clk),
    .enable      (sdu_entry),
    .test_enable (scan_en),
    .gated_clk   (sdu_clk)
  );

  ulmac_clock_gate open_gate (
    .clk         (clk),
    .enable      (block_entry | sdu_entry),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  ulmac_clock_gate end_gate (
    .clk         (clk),
    .enable      (end_entry),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge block_clk) begin
    last_word <= BLOCK_WORD_BITS'((first[LE_TB_BYTES+:GRANT_BYTES_BITS] - 1'b1) >> LANE_BITS);
    harq <= first[LE_HARQ+:HARQ_BITS];
    tb_slot <= first[LE_SLOT+:TB_SLOT_BITS];
  end

  always_ff @(posedge sdu_clk) begin
    last_offset <= pair ? offset + (long_length[0] ? 7'd3 : 7'd2) : offset;
    last_lcid <= pair ? lcid[1] : lcid[0];
  end

  // Clear the running fields at the block entry
  always_ff @(posedge open_clk) begin
    offset <= {7{sdu_entry}} & (offset + 7'(chunk_bytes));
    any_sdu <= sdu_entry;
    data_bytes <= {16{sdu_entry}} & (data_bytes + 16'(length[0]) + (pair ? 16'(length[1]) : 16'd0));
  end

  always_ff @(posedge end_clk) begin
    data_words <= BLOCK_WORD_BITS'((17'(data_bytes) + 17'(WORD_BYTES - 1)) >> LANE_BITS);
    header_words <= header_length[6:5];
    tail_hot <= {header_length[6:5] == 2'd3, header_length[6:5] == 2'd2, header_length[6:5] == 2'd1, header_length[6:5] == 2'd0};
    header_shift <= header_length[4:0];
    start_hot <= {front == 2'd0, front == 2'd1, front == 2'd2};
  end

  // header complete until released
  // The next block's first entry comes at least three cycles after the port took this block's first word, and the aligner lets the header go before that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_ready <= 1'b0;
    end else if (end_entry) begin
      header_ready <= 1'b1;
    end else if (release_header) begin
      header_ready <= 1'b0;
    end
  end

  // Read a header word behind the front padding
  // The store begins two bytes into the header, where the bytes of the front padding would be.
  localparam int WindowBytes = WORD_BYTES + 2;

  logic [LTE_HEADER_BYTES+1:0][7:0] padded;
  logic [WindowBytes-1:0][7:0]      window;
  logic [WORD_BYTES-1:0][7:0]       header_lanes;

  assign padded = {(8*(LTE_HEADER_BYTES-StoreBytes))'(0), store, 8'h3F, 8'h3F};
  assign header_word = header_lanes;

  for (genvar j = 0; j < WindowBytes; j++) begin : g_window
    assign window[j] = ({8{word_hot[0]}} & padded[j]) | ({8{word_hot[1]}} & padded[WORD_BYTES+j]) |
                       ({8{word_hot[2]}} & padded[2*WORD_BYTES+j]) | ({8{word_hot[3]}} & padded[3*WORD_BYTES+j]);
  end

  for (genvar j = 0; j < WORD_BYTES; j++) begin : g_lane
    assign header_lanes[j] = ({8{start_hot[2]}} & window[j+2]) | ({8{start_hot[1]}} & window[j+1]) | ({8{start_hot[0]}} & window[j]);
  end

endmodule
