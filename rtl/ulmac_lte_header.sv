// LTE header builder

module ulmac_lte_header
  import ulmac_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][LIST_ENTRY_BITS-1:0]   entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              release_header,
  output logic                              header_ready,
  input  logic [WORD_BYTES/4-1:0][3:0]      word_hot,
  output logic [WORD_BITS-1:0]              header_word,
  output logic [WORD_BITS-1:0]              tail_word,
  output logic [1:0]                        header_words,
  output logic [LANE_BITS-1:0]              header_shift,
  output logic [BLOCK_WORD_BITS-1:0]        data_words,
  output logic                              has_data,
  output logic [BLOCK_WORD_BITS-1:0]        last_word,
  output logic [HARQ_BITS-1:0]              harq,
  output logic [TB_SLOT_BITS-1:0]           tb_slot
);

  // Keep the bytes of the longest header, 32 full subheaders and the padding subheader
  localparam int StoreBytes = 3 * LTE_MAX_SDUS + 1;
  localparam int Blocks = (StoreBytes + 15) / 16;

  // entries in order
  // A block or end entry comes alone on port 0, and SDU entries fill the ports from port 0 upward. So the
  // end entry finds the block's subheaders written, and only its own byte is placed in its cycle.
  logic [3:0] sdu;
  logic [3:0] last_sdu;
  logic       block_entry;
  logic       any_sdu_now;
  logic       end_entry;

  assign block_entry = write[0] & (entry[0][LE_KIND+:2] == LE_KIND_BLOCK);
  assign end_entry = write[0] & (entry[0][LE_KIND+:2] == LE_KIND_END);

  for (genvar p = 0; p < 4; p++) begin : g_kind
    assign sdu[p] = write[p] & (entry[p][LE_KIND+:2] == LE_KIND_SDU);
    if (p < 3) begin : g_inner
      assign last_sdu[p] = sdu[p] & !sdu[p+1];
    end else begin : g_outer
      assign last_sdu[p] = sdu[p];
    end
  end

  assign any_sdu_now = sdu[0] | sdu[1] | sdu[2] | sdu[3];

  // full subheaders of the SDU entries and where they start in this cycle's bytes
  logic [3:0][LEN_BITS-1:0] length;
  logic [3:0][4:0]          lcid;
  logic [3:0]               long_length;
  logic [3:0][2:0][7:0]     subheader;
  logic [3:0][1:0]          size;
  logic [3:0][3:0]          start;
  logic [3:0]               sdu_bytes;
  logic [3:0]               last_start;
  logic [4:0]               last_lcid_now;

  for (genvar p = 0; p < 4; p++) begin : g_subheader
    assign length[p] = entry[p][LE_LENGTH+:LEN_BITS];
    assign lcid[p] = entry[p][LE_LCID+:5];
    assign long_length[p] = |length[p][10:7];
    assign subheader[p][0] = {3'b001, lcid[p]};
    assign subheader[p][1] = long_length[p] ? {5'b10000, length[p][10:8]} : {1'b0, length[p][6:0]};
    assign subheader[p][2] = length[p][7:0];
    assign size[p] = sdu[p] ? {1'b1, long_length[p]} : 2'd0;
  end

  assign start[0] = 4'd0;
  assign start[1] = 4'(size[0]);
  assign start[2] = 4'(size[0]) + 4'(size[1]);
  assign start[3] = 4'(size[0]) + 4'(size[1]) + 4'(size[2]);
  assign sdu_bytes = start[3] + 4'(size[3]);

  always_comb begin
    last_start = '0;
    last_lcid_now = '0;
    for (int p = 0; p < 4; p++) begin
      last_start = last_start | ({4{last_sdu[p]}} & start[p]);
      last_lcid_now = last_lcid_now | ({5{last_sdu[p]}} & lcid[p]);
    end
  end

  // header state of the open block
  // The end entry returns the offset and the SDU flag to zero, so the next block's bytes start afresh
  // without waiting for its block entry, which would steer every lane and byte enable.
  logic [6:0]  offset;
  logic [6:0]  last_offset;
  logic [4:0]  last_lcid;
  logic        any_sdu;
  logic [15:0] data_bytes;

  // Close with a compact last subheader and front padding, or with the padding subheader
  // The compact subheader takes the place of the first byte of the last full one.
  logic [GRANT_BYTES_BITS-1:0] remainder;
  logic                        compact;
  logic [1:0]                  front;
  logic [6:0]                  header_end;
  logic [6:0]                  header_length;

  assign remainder = entry[0][LE_REMAINDER+:GRANT_BYTES_BITS];
  assign compact = any_sdu & (remainder < GRANT_BYTES_BITS'(3));
  assign front = compact ? remainder[1:0] : 2'd0;
  assign header_end = (compact ? last_offset : offset) + 7'd1;
  assign header_length = header_end + 7'(front);

  // Place the bytes written in this cycle straight into their lanes within sixteen bytes
  // A byte's lane is the write position plus its place among the cycle's bytes, so the lanes come from
  // one-hot places beside the subheaders, turned by the offset's one-hot lane, rather than from a rotation
  // behind them. The end entry's byte goes to the lane of the offset or of the last offset, both registers.
  localparam int ChunkBytes = 16;

  typedef logic [ChunkBytes-1:0] lanes_t;

  // Turn a one-hot place by a one-hot offset, modulo the chunk
  function automatic lanes_t turn(input lanes_t place, input lanes_t by);
    lanes_t result;

    result = '0;
    for (int j = 0; j < ChunkBytes; j++) begin
      for (int v = 0; v < ChunkBytes; v++) begin
        result[j] = result[j] | (place[v] & by[(j - v + ChunkBytes) % ChunkBytes]);
      end
    end
    return result;
  endfunction

  logic [7:0]                 end_byte;
  lanes_t                     offset_hot;
  lanes_t [3:0]               place_hot;
  lanes_t [3:0]               sdu_lane;
  lanes_t                     end_lane;
  logic [ChunkBytes-1:0][7:0] placed;

  assign end_byte = compact ? {3'b000, last_lcid} : {3'b000, LTE_LCID_PADDING};
  assign offset_hot = lanes_t'(1) << offset[3:0];
  assign end_lane = compact ? lanes_t'(1) << last_offset[3:0] : offset_hot;
  assign place_hot[0] = lanes_t'(1);

  for (genvar p = 0; p < 4; p++) begin : g_lane
    if (p < 3) begin : g_next
      assign place_hot[p+1] = !sdu[p] ? place_hot[p] : long_length[p] ? place_hot[p] << 3 : place_hot[p] << 2;
    end
    assign sdu_lane[p] = turn(place_hot[p], offset_hot);
  end

  always_comb begin
    for (int j = 0; j < ChunkBytes; j++) begin
      placed[j] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 3; i++) begin
          if (i < 2 || long_length[p]) begin
            placed[j] = placed[j] | ({8{sdu[p] & sdu_lane[p][(j - i + ChunkBytes) % ChunkBytes]}} & subheader[p][i]);
          end
        end
      end
      placed[j] = placed[j] | ({8{end_entry & end_lane[j]}} & end_byte);
    end
  end

  // Write each byte through its own clock gate
  // A write covers all sixteen bytes from its position. The bytes past the chunk are written again by later
  // entries before they become part of the header, or lie beyond its end, so no byte count reaches the enables.
  // A write starts at the offset, and a compact subheader also starts one at the last offset. The write
  // from the offset then lies beyond the header's end, so it needs no cancel, and the enables of both
  // positions come from registers. The write flags and each byte's position enables are kept, so that the
  // late flags meet the enables in one AND-OR gate at each clock gate.
  logic [StoreBytes-1:0][7:0] store;
  (* keep *) logic            store_write;
  (* keep *) logic            write_last;
  logic [Blocks-1:0]          offset_block;
  logic [Blocks-1:0]          last_block;
  logic [ChunkBytes-1:0]      offset_upper;
  logic [ChunkBytes-1:0]      last_upper;

  assign store_write = any_sdu_now | end_entry;
  assign write_last = end_entry & compact;

  for (genvar b = 0; b < Blocks; b++) begin : g_block
    assign offset_block[b] = offset[6:4] == 3'(b);
    assign last_block[b] = last_offset[6:4] == 3'(b);
  end

  assign offset_upper = {ChunkBytes{1'b1}} << offset[3:0];
  assign last_upper = {ChunkBytes{1'b1}} << last_offset[3:0];

  for (genvar s = 0; s < StoreBytes; s++) begin : g_byte
    localparam int Block = s / 16;
    localparam int Lane = s % 16;

    (* keep *) logic offset_enable;
    (* keep *) logic last_enable;
    logic            byte_enable;
    logic            byte_clk;
    logic [7:0]      value;

    if (Block == 0) begin : g_first
      assign offset_enable = offset_upper[Lane] & offset_block[Block];
      assign last_enable = last_upper[Lane] & last_block[Block];
    end else begin : g_later
      assign offset_enable = offset_upper[Lane] ? offset_block[Block] : offset_block[Block-1];
      assign last_enable = last_upper[Lane] ? last_block[Block] : last_block[Block-1];
    end

    assign byte_enable = (store_write & offset_enable) | (write_last & last_enable);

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
  logic open_clk;
  logic last_clk;
  logic end_clk;

  ulmac_clock_gate block_gate (
    .clk         (clk),
    .enable      (block_entry),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  ulmac_clock_gate open_gate (
    .clk         (clk),
    .enable      (block_entry | any_sdu_now),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  ulmac_clock_gate last_gate (
    .clk         (clk),
    .enable      (any_sdu_now),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  ulmac_clock_gate end_gate (
    .clk         (clk),
    .enable      (end_entry),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge block_clk) begin
    last_word <= BLOCK_WORD_BITS'((entry[0][LE_TB_BYTES+:GRANT_BYTES_BITS] - 1'b1) >> LANE_BITS);
    harq <= entry[0][LE_HARQ+:HARQ_BITS];
    tb_slot <= entry[0][LE_SLOT+:TB_SLOT_BITS];
  end

  always_ff @(posedge last_clk) begin
    last_offset <= offset + 7'(last_start);
    last_lcid <= last_lcid_now;
  end

  // Add the SDU bytes of the cycle to the block's in carry-save form, so that only the last addition has a carry chain
  logic [4:0][15:0] addend;
  logic [15:0]      first_sum;
  logic [15:0]      first_carry;
  logic [15:0]      second_sum;
  logic [15:0]      second_carry;
  logic [15:0]      third_sum;
  logic [15:0]      third_carry;
  logic [3:0]       sdu_data;

  assign addend[0] = block_entry ? 16'd0 : data_bytes;

  for (genvar p = 0; p < 4; p++) begin : g_addend
    assign addend[p+1] = {16{sdu[p]}} & 16'(length[p]);
    assign sdu_data[p] = sdu[p] & (length[p] != '0);
  end

  assign first_sum = addend[0] ^ addend[1] ^ addend[2];
  assign first_carry = {(addend[0][14:0] & addend[1][14:0]) | (addend[0][14:0] & addend[2][14:0]) |
                        (addend[1][14:0] & addend[2][14:0]), 1'b0};
  assign second_sum = addend[3] ^ addend[4] ^ first_sum;
  assign second_carry = {(addend[3][14:0] & addend[4][14:0]) | (addend[3][14:0] & first_sum[14:0]) |
                         (addend[4][14:0] & first_sum[14:0]), 1'b0};
  assign third_sum = first_carry ^ second_sum ^ second_carry;
  assign third_carry = {(first_carry[14:0] & second_sum[14:0]) | (first_carry[14:0] & second_carry[14:0]) |
                        (second_sum[14:0] & second_carry[14:0]), 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      any_sdu <= 1'b0;
    end else if (end_entry) begin
      offset <= '0;
      any_sdu <= 1'b0;
    end else if (any_sdu_now) begin
      offset <= offset + 7'(sdu_bytes);
      any_sdu <= 1'b1;
    end
  end

  always_ff @(posedge open_clk) begin
    data_bytes <= third_sum + third_carry;
    has_data <= (!block_entry & has_data) | (|sdu_data);
  end

  // The block's data words follow from its bytes, which stay until the next block's entries
  // The flag of any data byte is kept apart from the sum, so that the aligner's data select does not wait for the word count's carry.
  assign data_words = BLOCK_WORD_BITS'(data_bytes[15:LANE_BITS]) + BLOCK_WORD_BITS'(|data_bytes[LANE_BITS-1:0]);

  always_ff @(posedge end_clk) begin
    header_words <= header_length[6:5];
    header_shift <= header_length[4:0];
  end

  // Copy the read selects for each group of four lanes
  // Keep the copies, since synthesis merges equal registers back into one.
  localparam int ReadCopies = WORD_BYTES / 4;

  logic [ReadCopies-1:0][3:0]      tail_hot;
  logic [1:0][ReadCopies-1:0][2:0] start_hot;

  for (genvar c = 0; c < ReadCopies; c++) begin : g_read_copy
    (* keep *) always_ff @(posedge end_clk) begin
      tail_hot[c] <= {header_length[6:5] == 2'd3, header_length[6:5] == 2'd2, header_length[6:5] == 2'd1, header_length[6:5] == 2'd0};
      start_hot[0][c] <= {front == 2'd0, front == 2'd1, front == 2'd2};
      start_hot[1][c] <= {front == 2'd0, front == 2'd1, front == 2'd2};
    end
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

  // Read a header word behind the front padding, and the tail word beside it
  // The store begins two bytes into the header, where the bytes of the front padding would be.
  localparam int WindowBytes = WORD_BYTES + 2;

  logic [LTE_HEADER_BYTES+1:0][7:0] padded;
  logic [1:0][WORD_BITS-1:0]        read_word;

  assign padded = {(8*(LTE_HEADER_BYTES-StoreBytes))'(0), store, 8'h3F, 8'h3F};
  assign header_word = read_word[0];
  assign tail_word = read_word[1];

  for (genvar r = 0; r < 2; r++) begin : g_read
    logic [WindowBytes-1:0][7:0] window;
    logic [WORD_BYTES-1:0][7:0]  lanes;

    for (genvar j = 0; j < WindowBytes; j++) begin : g_window
      localparam int Copy = (j < WORD_BYTES) ? j / 4 : ReadCopies - 1;

      logic [3:0] hot;

      assign hot = (r == 0) ? word_hot[Copy] : tail_hot[Copy];
      assign window[j] = ({8{hot[0]}} & padded[j]) | ({8{hot[1]}} & padded[WORD_BYTES+j]) |
                         ({8{hot[2]}} & padded[2*WORD_BYTES+j]) | ({8{hot[3]}} & padded[3*WORD_BYTES+j]);
    end

    for (genvar j = 0; j < WORD_BYTES; j++) begin : g_lane
      logic [2:0] lane_hot;

      assign lane_hot = start_hot[r][j/4];
      assign lanes[j] = ({8{lane_hot[2]}} & window[j+2]) | ({8{lane_hot[1]}} & window[j+1]) | ({8{lane_hot[0]}} & window[j]);
    end

    assign read_word[r] = lanes;
  end

endmodule
