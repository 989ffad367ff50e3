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
  input  logic                            has_data,
  input  logic [BLOCK_WORD_BITS-1:0]      last_word,
  input  logic [HARQ_BITS-1:0]            harq,
  input  logic [TB_SLOT_BITS-1:0]         tb_slot,
  output logic [WORD_BYTES/4-1:0][3:0]    word_hot,
  input  logic [WORD_BITS-1:0]            header_word,
  input  logic [WORD_BITS-1:0]            tail_word,
  output logic                            release_header,
  input  logic                            data_valid,
  input  logic                            data_next,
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
  logic                       header_phase;
  logic                       final_word;
  logic [LANE_BITS-1:0]       shift;
  logic [LANE_BITS-1:0]       shift_keep;
  logic [HARQ_BITS-1:0]       block_harq;
  logic [TB_SLOT_BITS-1:0]    block_tb_slot;
  logic [CreditBits-1:0]      credits;

  // Take the word's block from the header builder while idle
  // An idle aligner sends the first word of a complete header in the cycle in which it loads the block.
  logic [BLOCK_WORD_BITS-1:0] current_index;
  logic [BLOCK_WORD_BITS-1:0] current_last_word;
  logic                       current_data;
  logic [1:0]                 current_header_words;
  logic                       current_header_phase;
  logic                       current_final;

  assign current_index = {BLOCK_WORD_BITS{active}} & word_index;
  assign current_last_word = active ? block_last_word : last_word;
  assign current_data = active ? data_left != '0 : has_data;
  assign current_header_words = active ? block_header_words : header_words;
  assign current_header_phase = active ? header_phase : header_words != 2'd0;
  assign current_final = active ? final_word : last_word == '0;

  // Decide whether a word goes out in this cycle
  logic ready_next;
  logic start;
  logic need_data;
  logic emit;
  logic load;
  logic header_done;
  logic idle_tail;
  logic from_tail;

  logic lead_hold;

  assign ready_next = header_ready & !header_held & (!active | final_word);
  assign start = ready_next & !active;
  assign need_data = !current_header_phase & current_data;

  // Hold the first word of a block that begins with header words and has data until the data stream has a word or
  // merges one in this cycle, so that the first word with data follows the header words without a gap. The block
  // loads meanwhile, as it does without a credit.
  assign lead_hold = current_header_phase & (current_index == '0) & current_data & !data_valid & !data_next;
  assign emit = (active | start) & (credits != '0) & (!need_data | data_valid) & !lead_hold;
  assign load = ready_next & (!active | emit);
  assign header_done = emit & current_header_phase & (current_index[1:0] == current_header_words - 2'd1);
  assign data_take = emit & need_data;

  // header words and release
  // The previous word register takes the header's tail at the load, unless the idle aligner sends a data word at once,
  // which holds the tail from the header word itself. The header goes once its last whole word is out.
  // The select repeats the load's decision from registers alone, for the cycles in which the register loads,
  // because it steers every bit of the register.
  assign release_header = (load & (header_words == 2'd0)) | header_done;
  assign idle_tail = !((credits != '0) & (header_words == 2'd0) & (!has_data | data_valid));
  assign from_tail = active ? ready_next : idle_tail;

  // Copy the block flag for each group of four lanes
  // The flag steers the rotator and the lane selects of every byte, so each group forms its own selects from
  // a copy. Keep the copies, since synthesis merges equal registers back into one.
  localparam int LaneGroups = WORD_BYTES / 4;

  logic [LaneGroups-1:0]                 active_copy;
  logic [LaneGroups-1:0][LANE_BITS-1:0]  group_shift;
  logic [LaneGroups-1:0][LANE_BITS-1:0]  group_keep;
  logic [LaneGroups-1:0][WORD_BYTES-1:0] group_front;
  logic [LaneGroups-1:0]                 group_phase;
  logic [LaneGroups-1:0]                 group_need;
  logic [LaneGroups-1:0]                 group_from_tail;

  for (genvar c = 0; c < LaneGroups; c++) begin : g_group
    assign group_shift[c] = active_copy[c] ? shift : header_shift;
    assign group_keep[c] = active_copy[c] ? shift_keep : ~header_shift;
    assign group_front[c] = ~({WORD_BYTES{1'b1}} << group_shift[c]);
    assign group_phase[c] = active_copy[c] ? header_phase : header_words != 2'd0;
    assign group_need[c] = !group_phase[c] & (active_copy[c] ? data_left != '0 : has_data);
    assign group_from_tail[c] = active_copy[c] ? ready_next : idle_tail;
  end

  // Rotate the data word up by the shift
  logic [LANE_BITS:0][WORD_BYTES-1:0][7:0] stage;
  logic [WORD_BYTES-1:0][7:0]              rotated;

  assign stage[0] = data_word;
  assign rotated = stage[LANE_BITS];

  for (genvar k = 0; k < LANE_BITS; k++) begin : g_stage
    for (genvar j = 0; j < WORD_BYTES; j++) begin : g_lane
      localparam int From = (j - (1 << k) + WORD_BYTES) % WORD_BYTES;

      assign stage[k+1][j] = ({8{group_shift[j/4][k]}} & stage[k][From]) | ({8{group_keep[j/4][k]}} & stage[k][j]);
    end
  end

  // Put the header, the previous word's spill or the rotated word in each lane
  // An idle aligner reads the spill of a header shorter than a word from the header word. The rotated word
  // counts only while the block has data left, and the previous word only while its flag says it holds data,
  // so that the late data decision drives the lane selects and not the rotator.
  logic [WORD_BYTES-1:0]      front_lanes;
  logic [WORD_BYTES-1:0]      header_select;
  logic [WORD_BYTES-1:0]      previous_select;
  logic [WORD_BYTES-1:0]      rotated_select;
  logic [WORD_BYTES-1:0][7:0] previous;
  logic                       previous_data;
  logic [WORD_BYTES-1:0][7:0] header_lanes;
  logic [WORD_BYTES-1:0][7:0] joined;

  for (genvar j = 0; j < WORD_BYTES; j++) begin : g_select
    assign front_lanes[j] = group_front[j/4][j];
    assign header_select[j] = group_phase[j/4] | (!active_copy[j/4] & front_lanes[j]);
    assign previous_select[j] = !group_phase[j/4] & active_copy[j/4] & previous_data & front_lanes[j];
    assign rotated_select[j] = group_need[j/4] & !front_lanes[j];
  end

  assign header_lanes = header_word;

  for (genvar j = 0; j < WORD_BYTES; j++) begin : g_join
    assign joined[j] = ({8{header_select[j]}} & header_lanes[j]) | ({8{previous_select[j]}} & previous[j]) |
                       ({8{rotated_select[j]}} & rotated[j]);
  end

  // block state
  logic active_next;

  assign active_next = (load & !(start & emit & current_final)) | (active & !(emit & current_final));

  // Give each copy a process of its own, since synthesis merges the bits of one process into a single flop
  for (genvar c = 0; c < LaneGroups; c++) begin : g_active_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_copy[c] <= 1'b0;
      end else begin
        active_copy[c] <= active_next;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_held <= 1'b0;
    end else begin
      active <= active_next;
      if (load) begin
        header_held <= (header_words != 2'd0) & !header_done;
      end else if (header_done) begin
        header_held <= 1'b0;
      end
    end
  end

  // Load the block, or step on past the word sent
  // A load with a word sent in the same cycle starts the block at its second word.
  logic restart;

  assign restart = load & !start;

  // Keep the header word select as registers, one copy for each group of four lanes
  // An idle aligner holds the first word, so the select is valid in the cycle of the load. The copies
  // are kept, since synthesis merges equal registers back into one.
  for (genvar c = 0; c < WORD_BYTES / 4; c++) begin : g_word_hot
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_hot[c] <= 4'b0001;
      end else if (!active_next | restart | (load & !emit)) begin
        word_hot[c] <= 4'b0001;
      end else if (emit) begin
        word_hot[c] <= {word_hot[c][2:0], word_hot[c][3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_phase <= 1'b0;
      final_word <= 1'b0;
    end else if (restart | (load & !emit)) begin
      header_phase <= header_words != 2'd0;
      final_word <= last_word == '0;
    end else if (emit) begin
      header_phase <= current_header_phase & !header_done;
      final_word <= (current_index + 1'b1) == current_last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (restart | (load & !emit)) begin
      word_index <= '0;
      data_left <= data_words;
    end else if (emit) begin
      word_index <= current_index + 1'b1;
      data_left <= (active ? data_left : data_words) - BLOCK_WORD_BITS'(need_data);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      block_last_word <= last_word;
      block_header_words <= header_words;
      shift <= header_shift;
      shift_keep <= ~header_shift;
      block_harq <= harq;
      block_tb_slot <= tb_slot;
    end
  end

  // Load the header tail at the block start and the rotated data after each word
  logic previous_clk;

  ulmac_clock_gate previous_gate (
    .clk         (clk),
    .enable      (load | (emit & !current_header_phase)),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int j = 0; j < WORD_BYTES; j++) begin
      previous[j] <= group_from_tail[j/4] ? tail_word[8*j+:8] : rotated[j];
    end
    previous_data <= from_tail | need_data;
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
    word_last <= current_final;
    word_harq <= active ? block_harq : harq;
    word_tb_slot <= active ? block_tb_slot : tb_slot;
  end

endmodule
