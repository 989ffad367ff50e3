// Pop banks of a prefetch engine

module prefetch_engine_pops
  import ulmac_pkg::*;
#(
  parameter bit YIELD = 1'b0,
  parameter bit ASSUME = 1'b1
) (
  input logic                                         clk,
  input logic                                         rst_n,
  input logic                                         drain_valid,
  input logic [CHAN_BITS-1:0]                         drain_channel,
  input logic [NUM_CHANNELS-1:0]                      other_claim,
  input logic [NUM_BANKS-1:0]                         other_banks,
  input logic                                         dw_next_valid,
  input logic [BANK_BITS-1:0]                         dw_next_bank,
  input logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   wr_index,
  input logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   fetch_index,
  input logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   win_index,
  input logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]   own_index,
  input logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]       win_ptr,
  input logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0] ring_base,
  input logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0] ring_size,
  input logic [NUM_CHANNELS-1:0]                      chan_discard,
  input logic [NUM_CHANNELS-1:0]                      discard_next,
  input logic [NUM_CHANNELS-1:0]                      backlogged,
  input logic [NUM_CHANNELS-1:0]                      starved,
  input logic                                         queued_valid,
  input logic [CHAN_BITS-1:0]                         queued_channel,
  input logic                                         app_direct_valid,
  input logic [CHAN_BITS-1:0]                         app_direct_channel,
  input logic [NUM_PACKERS-1:0]                       take_valid,
  input logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]        take_channel,
  input logic [NUM_PACKERS-1:0][2:0]                  take_count,
  input logic [DRET_BITS-1:0]                         dret
);

  logic [CMD_BITS-CM_PF_REQ-1:0] pf;

  ulmac_prefetch_engine #(
    .YIELD (YIELD)
  ) engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .drain_valid        (drain_valid),
    .drain_channel      (drain_channel),
    .other_claim        (other_claim),
    .other_banks        (other_banks),
    .dw_next_valid      (dw_next_valid),
    .dw_next_bank       (dw_next_bank),
    .wr_index           (wr_index),
    .fetch_index        (fetch_index),
    .win_index          (win_index),
    .own_index          (own_index),
    .win_ptr            (win_ptr),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .chan_discard       (chan_discard),
    .discard_next       (discard_next),
    .backlogged         (backlogged),
    .starved            (starved),
    .queued_valid       (queued_valid),
    .queued_channel     (queued_channel),
    .app_direct_valid   (app_direct_valid),
    .app_direct_channel (app_direct_channel),
    .take_valid         (take_valid),
    .take_channel       (take_channel),
    .take_count         (take_count),
    .dret               (dret),
    .pf                 (pf),
    // verilator lint_off PINCONNECTEMPTY
    .app_valid          (),
    .app_channel        (),
    .app_count          (),
    .app_length         (),
    .claim              (),
    .request_banks      (),
    .requests           (),
    .leave              (),
    .leave_ptr          (),
    .desc_errors        ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The ring state sends no direct append of the served channel in a cycle in which the engine pops
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (ASSUME) begin
      assume (!(engine.direct_hit & engine.pop_0));
    end
  end

  // Two pops of one cycle name two banks
  localparam int PopField = CM_PF_POP - CM_PF_REQ;

  logic                 pop_first;
  logic                 pop_second;
  logic [BANK_BITS-1:0] bank_first;
  logic [BANK_BITS-1:0] bank_second;

  assign pop_first = pf[PopField+PF_VALID];
  assign pop_second = pf[PopField+PF_POP_BITS+PF_VALID];
  assign bank_first = pf[PopField+PF_BANK+:BANK_BITS];
  assign bank_second = pf[PopField+PF_POP_BITS+PF_BANK+:BANK_BITS];

  always_comb begin
    if (pop_first & pop_second) begin
      assert (bank_first != bank_second);
    end
  end

endmodule
