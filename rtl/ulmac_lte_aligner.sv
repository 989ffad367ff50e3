// LTE output aligner

module ulmac_lte_aligner
  import ulmac_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            header_ready,
  input  logic [1:0]                      header_words,
  input  logic [LANE_BITS-1:0]            header_shift,
  input  logic [BLOCK_WORD_BITS-1:0]      data_words,
  input  logic [BLOCK_WORD_BITS-1:0]      last_word,
  input  logic [HARQ_BITS-1:0]            harq,
  input  logic [TB_SLOT_BITS-1:0]         tb_slot,
  input  logic [3:0]                      tail_hot,
  output logic [3:0]                      word_hot,
  input  logic [WORD_BITS-1:0]            header_word,
  output logic                            release_header,
  input  logic                            data_valid,
  input  logic [WORD_BITS-1:0]            data_word,
  output logic                            data_take,
  input  logic                            credit,
  output logic                            word_valid,
  output logic [WORD_BITS-1:0]            word_data,
  output logic                            word_last,
  output logic [HARQ_BITS-1:0]            word_harq,
  output logic [TB_SLOT_BITS-1:0]         word_tb_slot
);

  localparam int CreditBits = $clog2(LTE_PORT_DEPTH + 1);

  // block in progress
  logic                       active;
  logic                       header_held;
  logic [BLOCK_WORD_BITS-1:0] word_index;
  logic [BLOCK_WORD_BITS-1:0] block_last_word;
  logic [BLOCK_WORD_BITS-1:0] data_left;
  logic [1:0]                 block_header_words;
  logic [3:0]                 index_hot;
  logic                       header_phase;
  logic                       final_word;
  logic                       tail_next;
  logic                       data_next;
  logic [LANE_BITS-1:0]       shift;
  logic [LANE_BITS-1:0]       shift_keep;
  logic [HARQ_BITS-1:0]       block_harq;
  logic [TB_SLOT_BITS-1:0]    block_tb_slot;
  logic [CreditBits-1:0]      credits;

  // Decide whether a word goes out in this cycle
  logic in_header;
  logic need_data;
  logic emit;
  logic at_last;
  logic load;
  logic ready_next;
  logic header_done;

  assign in_header = header_phase;
  assign need_data = !in_header & (data_left != '0);
  assign emit = active & (credits != '0) & (!need_data | data_valid);
  assign at_last = final_word;
  assign ready_next = header_ready & !header_held & (!active | at_last);
  assign load = ready_next & (!active | emit);
  assign header_done = emit & in_header & (word_index[1:0] == block_header_words - 2'd1);
  assign data_take = emit & need_data;

  // header word and release
  // The tail is read whenever a load may happen, since the last word of a block never needs a header word.
  // The header goes once its last whole word is out, because the previous word register holds its tail.
  assign release_header = (load & (header_words == 2'd0)) | (header_held & header_done);
  assign word_hot = ready_next ? tail_hot : index_hot;

  // Rotate the data word up by the shift, zero once the block's data is out
  // Both polarities of the shift are registered, so that each stage maps to one and-or gate per bit.
  logic [LANE_BITS-1:0]                      up_live;
  logic [LANE_BITS-1:0]                      keep_live;
  logic [LANE_BITS:0][WORD_BYTES-1:0][7:0]   stage;
  logic [WORD_BYTES-1:0][7:0]                rotated;

  assign up_live = {shift[LANE_BITS-1:1], shift[0] & need_data};
  assign keep_live = {shift_keep[LANE_BITS-1:1], shift_keep[0] & need_data};
  assign stage[0] = data_word;
  assign rotated = stage[LANE_BITS];

  for (genvar k = 0; k < LANE_BITS; k++) begin : g_stage
    for (genvar j = 0; j < WORD_BYTES; j++) begin : g_lane
      localparam int From = (j - (1 << k) + WORD_BYTES) % WORD_BYTES;

      assign stage[k+1][j] = ({8{up_live[k]}} & stage[k][From]) | ({8{keep_live[k]}} & stage[k][j]);
    end
  end

  // Put the header, the previous word's spill or the rotated word in each lane
  logic [WORD_BYTES-1:0]      front_lanes;
  logic [WORD_BYTES-1:0]      back_lanes;
  logic [WORD_BYTES-1:0][7:0] previous;
  logic [WORD_BYTES-1:0][7:0] header_lanes;
  logic [WORD_BYTES-1:0][7:0] joined;

  assign front_lanes = {WORD_BYTES{!header_phase}} & ~({WORD_BYTES{1'b1}} << shift);
  assign back_lanes = {WORD_BYTES{!header_phase}} & ({WORD_BYTES{1'b1}} << ~shift_keep);
  assign header_lanes = header_word;

  for (genvar j = 0; j < WORD_BYTES; j++) begin : g_join
    assign joined[j] = ({8{header_phase}} & header_lanes[j]) | ({8{front_lanes[j]}} & previous[j]) | ({8{back_lanes[j]}} & rotated[j]);
  end

  // block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_held <= 1'b0;
    end else begin
      if (load) begin
        active <= 1'b1;
      end else if (emit & at_last) begin
        active <= 1'b0;
      end
      if (load) begin
        header_held <= header_words != 2'd0;
      end else if (header_done) begin
        header_held <= 1'b0;
      end
    end
  end

  // word phase flags
  // They drive the wide selects straight from flops. The previous word register takes the next block's header tail while the block is idle or at its last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_phase <= 1'b0;
      final_word <= 1'b0;
      tail_next <= 1'b1;
      data_next <= 1'b0;
    end else if (load) begin
      header_phase <= header_words != 2'd0;
      final_word <= last_word == '0;
      tail_next <= last_word == '0;
      data_next <= last_word != '0;
    end else if (emit) begin
      header_phase <= header_phase & !header_done;
      final_word <= (word_index + 1'b1) == block_last_word;
      tail_next <= at_last | ((word_index + 1'b1) == block_last_word);
      data_next <= !at_last & ((word_index + 1'b1) != block_last_word);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_index <= '0;
      index_hot <= 4'b0001;
      block_last_word <= last_word;
      data_left <= data_words;
      block_header_words <= header_words;
      shift <= header_shift;
      shift_keep <= ~header_shift;
      block_harq <= harq;
      block_tb_slot <= tb_slot;
    end else if (emit) begin
      word_index <= word_index + 1'b1;
      index_hot <= {index_hot[2:0], index_hot[3]};
      if (need_data) begin
        data_left <= data_left - 1'b1;
      end
    end
  end

  // Load the header tail at the block start and the rotated data after each word
  logic previous_clk;

  ulmac_clock_gate previous_gate (
    .clk         (clk),
    .enable      (load | (emit & !in_header)),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= ({WORD_BITS{tail_next}} & header_lanes) | ({WORD_BITS{data_next}} & rotated);
  end

  // Spend one credit per word sent to the port region
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CreditBits'(LTE_PORT_DEPTH);
    end else begin
      credits <= credits + CreditBits'(credit) - CreditBits'(emit);
    end
  end

  // word register towards the port region
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
    end
  end

  ulmac_clock_gate word_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= joined;
    word_last <= at_last;
    word_harq <= block_harq;
    word_tb_slot <= block_tb_slot;
  end

endmodule
