// Step delay line and merge

module ulmac_step_merge
  import ulmac_pkg::*;
#(
  parameter bit SUBHEADERS = 1'b1
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          issue,
  input  logic                          step_word_end,
  input  logic                          step_last,
  input  logic [HARQ_BITS-1:0]          step_harq,
  input  logic [TB_SLOT_BITS-1:0]       step_tb_slot,
  input  logic [1:0][GEN_BITS-1:0]      step_header,
  input  logic [WORD_BITS-1:0]          gat,
  output logic                          word_valid,
  output logic [WORD_BITS-1:0]          word_data,
  output logic                          word_last,
  output logic [HARQ_BITS-1:0]          word_harq,
  output logic [TB_SLOT_BITS-1:0]       word_tb_slot
);

  localparam int Stages = 6;
  localparam int InfoBits = 2 + HARQ_BITS + TB_SLOT_BITS + 2 * GEN_BITS;

  // Carry the step beside the command until its gather arrives
  logic [Stages-1:0]               stage_valid;
  logic [Stages-1:0][InfoBits-1:0] stage_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[Stages-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_info[0] <= {step_word_end, step_last, step_harq, step_tb_slot, step_header};
    for (int i = 1; i < Stages; i++) begin
      stage_info[i] <= stage_info[i-1];
    end
  end

  // captured step
  logic                     merge_valid;
  logic                     merge_word_end;
  logic [1:0][GEN_BITS-1:0] merge_header;

  assign merge_valid = stage_valid[Stages-1];
  assign {merge_word_end, word_last, word_harq, word_tb_slot, merge_header} = stage_info[Stages-1];

  // Expand the generated header bytes into their lanes
  logic [WORD_BITS-1:0] generated;

  always_comb begin
    generated = '0;
    if (SUBHEADERS) begin
      for (int g = 0; g < 2; g++) begin
        for (int j = 0; j < WORD_BYTES; j++) begin
          logic [5:0] index;
          index = 6'(j) - merge_header[g][GEN_BASE+:6];
          if (merge_valid && (index < 6'(merge_header[g][GEN_COUNT+:2]))) begin
            generated[8*j+:8] = generated[8*j+:8] | merge_header[g][GEN_BYTES+8*index[1:0]+:8];
          end
        end
      end
    end
  end

  // Gather the steps of one word in one register
  // The gather bus is zero in every cycle that carries no step's gather, so the
  // register takes the bus on top of the open word without looking at the stages.
  // Reset closes the word, and the bus is zero then too.
  // Register whether the word stays open a cycle ahead, so that its select costs no gate per bit.
  logic [WORD_BITS-1:0] gathered;
  logic                 word_open;

  assign word_data = gathered | generated;
  assign word_valid = merge_valid & merge_word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_open <= 1'b0;
    end else begin
      word_open <= !(stage_valid[Stages-2] & stage_info[Stages-2][InfoBits-1]);
    end
  end

  always_ff @(posedge clk) begin
    gathered <= gat | ({WORD_BITS{word_open}} & word_data);
  end

endmodule
