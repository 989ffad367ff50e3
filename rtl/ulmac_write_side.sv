// Write side of the shared logic

module ulmac_write_side
  import ulmac_pkg::*;
(
  input  logic                                                clk_core,
  input  logic                                                rst_n,
  input  logic                                                core_rst_n,
  input  logic                                                scan_en,
  input  logic                                                pdcp_valid,
  input  logic [WORD_BITS-1:0]                                pdcp_data,
  input  logic                                                pdcp_first,
  input  logic                                                pdcp_last,
  input  logic [LANE_BITS-1:0]                                pdcp_bytes,
  input  logic [CHAN_BITS-1:0]                                pdcp_lcid,
  input  logic [NUM_CHANNELS-1:0]                             cfg_enable,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]        cfg_ring_base,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]        cfg_ring_size,
  input  logic [NUM_CHANNELS-1:0][19:0]                       cfg_thresh,
  input  logic [NUM_PACKERS-1:0]                              take_valid,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]               take_channel,
  input  logic [NUM_PACKERS-1:0][2:0]                         take_count,
  input  logic [NUM_PACKERS-1:0][12:0]                        take_bytes,
  input  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]            done_select,
  input  logic [NUM_PACKERS-1:0][DESC_INDEX_BITS-1:0]         done_index,
  input  logic [NUM_PACKERS-1:0][DESC_PER_CHANNEL/8-1:0]      done_group,
  input  logic [NUM_PACKERS-1:0][7:0]                         done_low,
  input  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]               done_end_ptr,
  input  logic [NUM_PACKERS-1:0]                              drain_valid,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]               drain_channel,
  input  logic [DRET_BITS-1:0]                                dret_nr,
  input  logic [DRET_BITS-1:0]                                dret_lte,
  output logic                                                pdcp_ready,
  output logic [NUM_CHANNELS-1:0]                             pdcp_room,
  output logic [BCAST_BITS-1:0]                               bcast,
  output logic [CMD_BITS-CM_PF_REQ-1:0]                       pf_nr,
  output logic [CMD_BITS-CM_PF_REQ-1:0]                       pf_lte,
  output logic                                                wr_next_valid,
  output logic [BANK_BITS-1:0]                                wr_next_bank,
  output logic [ROW_BITS-1:0]                                 wr_next_row,
  output logic [NUM_BANKS-1:0]                                wr_lead_hot,
  output logic [NUM_BANKS-1:0]                                wr_yield_hot,
  input  logic                                                wr_hold,
  output logic                                                app_direct_valid,
  output logic [CHAN_BITS-1:0]                                app_direct_channel,
  output logic [LEN_BITS-1:0]                                 app_direct_length,
  output logic [NUM_PACKERS-1:0]                              app_valid,
  output logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]               app_channel,
  output logic [NUM_PACKERS-1:0][1:0]                         app_count,
  output logic [NUM_PACKERS-1:0][1:0][LEN_BITS-1:0]           app_length,
  output logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]        ring_base,
  output logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]        ring_size,
  output logic [NUM_CHANNELS-1:0]                             ring_empty,
  output logic [NUM_CHANNELS-1:0]                             split_active,
  output logic [NUM_CHANNELS-1:0]                             split_full,
  output logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]              split_wr_ptr,
  output logic [NUM_CHANNELS-1:0]                             chan_waiting,
  output logic [NUM_CHANNELS-1:0]                             chan_discard,
  output logic [NUM_CHANNELS-1:0][19:0]                       st_backlog,
  output logic [NUM_CHANNELS-1:0][7:0]                        st_stored,
  output logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]        st_free_words,
  output logic [NUM_CHANNELS-1:0]                             st_room,
  output logic [NUM_CHANNELS-1:0]                             st_empty,
  output logic [31:0]                                         st_pdu_drops,
  output logic [31:0]                                         st_desc_errors
);

  // ring state to the input and the engines
  logic [NUM_CHANNELS-1:0]                        discarding;
  logic [NUM_CHANNELS-1:0]                        discard_next;
  logic [NUM_CHANNELS-1:0]                        room;
  logic [NUM_CHANNELS-1:0]                        spare_entry;
  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]         wr_ptr;
  logic [NUM_CHANNELS-1:0][BANK_BITS-1:0]         wr_bank;
  logic [NUM_CHANNELS-1:0][ROW_BITS-1:0]          wr_row;
  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]     wr_index;
  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS-1:0]   wr_slot;
  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]     fetch_index;
  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]     win_index;
  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS:0]     own_index;
  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]         win_ptr;
  logic [NUM_CHANNELS-1:0][BANK_BITS-1:0]         base_bank;
  logic [NUM_CHANNELS-1:0][ROW_BITS-1:0]          base_row;
  logic [NUM_CHANNELS-1:0]                        backlogged;
  logic [NUM_CHANNELS-1:0]                        starved;
  logic                                           commit_drop;
  logic                                           queued_valid;
  logic [CHAN_BITS-1:0]                           queued_channel;

  // PDU input to the ring state and the engines
  logic                                           dw_next_valid;
  logic [BANK_BITS-1:0]                           dw_next_bank;
  logic                                           commit_valid;
  logic [CHAN_BITS-1:0]                           commit_channel;
  logic [NUM_CHANNELS-1:0]                        commit_select;
  logic [NUM_CHANNELS-1:0]                        commit_clear;
  logic [LEN_BITS-1:0]                            commit_length;
  logic [6:0]                                     commit_words;
  logic [ADDR_BITS-1:0]                           commit_ptr;
  logic [BANK_BITS-1:0]                           commit_bank;
  logic [ROW_BITS-1:0]                            commit_row;
  logic [NUM_CHANNELS-1:0]                        writing;

  // engines to the ring state
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]       engine_claim;
  logic [NUM_PACKERS-1:0][NUM_BANKS-1:0]          engine_banks;
  logic [NUM_PACKERS-1:0][1:0]                    engine_requests;
  logic [NUM_PACKERS-1:0]                         engine_leave;
  logic [NUM_PACKERS-1:0][ADDR_BITS-1:0]          engine_leave_ptr;
  logic [NUM_PACKERS-1:0][1:0]                    engine_errors;

  logic [NUM_PACKERS-1:0][DRET_BITS-1:0]          engine_dret;
  logic [NUM_PACKERS-1:0][CMD_BITS-CM_PF_REQ-1:0] engine_pf;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_slot
    assign wr_slot[c] = wr_index[c][DESC_INDEX_BITS-1:0];
  end

  assign engine_dret[PACKER_NR] = dret_nr;
  assign engine_dret[PACKER_LTE] = dret_lte;
  assign pf_nr = engine_pf[PACKER_NR];
  assign pf_lte = engine_pf[PACKER_LTE];

  // Drive the scheduler's discard flags from registers of their own, apart from the copy that the write side loads
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chan_discard <= '1;
    end else begin
      chan_discard <= discard_next;
    end
  end

  assign pdcp_room = room;
  assign split_wr_ptr = wr_ptr;
  assign st_room = room;

  // Derive the status empty bit from the status count
  // The count comes straight from the ring state, while ring_empty is a cycle
  // later, so a status read could see no PDU stored and the ring not empty.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      st_empty[c] = st_stored[c] == '0;
    end
  end

  ulmac_pdu_input pdu_input (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .pdcp_valid     (pdcp_valid),
    .pdcp_ready     (pdcp_ready),
    .pdcp_data      (pdcp_data),
    .pdcp_first     (pdcp_first),
    .pdcp_last      (pdcp_last),
    .pdcp_bytes     (pdcp_bytes),
    .pdcp_lcid      (pdcp_lcid),
    .chan_discard   (discarding),
    .room           (room),
    .spare_entry    (spare_entry),
    .free_words     (st_free_words),
    .wr_ptr         (wr_ptr),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .wr_index       (wr_slot),
    .ring_base      (ring_base),
    .ring_size      (ring_size),
    .base_bank      (base_bank),
    .base_row       (base_row),
    .commit_drop    (commit_drop),
    .wr_hold        (wr_hold),
    .bcast          (bcast),
    .wr_next_valid  (wr_next_valid),
    .wr_next_bank   (wr_next_bank),
    .wr_next_row    (wr_next_row),
    .wr_lead_hot    (wr_lead_hot),
    .wr_yield_hot   (wr_yield_hot),
    .dw_next_valid  (dw_next_valid),
    .dw_next_bank   (dw_next_bank),
    .commit_valid   (commit_valid),
    .commit_channel (commit_channel),
    .commit_select  (commit_select),
    .commit_clear   (commit_clear),
    .commit_length  (commit_length),
    .commit_words   (commit_words),
    .commit_ptr     (commit_ptr),
    .commit_bank    (commit_bank),
    .commit_row     (commit_row),
    .writing        (writing),
    .pdu_drops      (st_pdu_drops)
  );

  ulmac_ring_state ring_state (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_size      (cfg_ring_size),
    .cfg_thresh         (cfg_thresh),
    .commit_valid       (commit_valid),
    .commit_channel     (commit_channel),
    .commit_select      (commit_select),
    .commit_clear       (commit_clear),
    .commit_length      (commit_length),
    .commit_words       (commit_words),
    .commit_ptr         (commit_ptr),
    .commit_bank        (commit_bank),
    .commit_row         (commit_row),
    .writing            (writing),
    .take_valid         (take_valid),
    .take_channel       (take_channel),
    .take_count         (take_count),
    .take_bytes         (take_bytes),
    .done_select        (done_select),
    .done_index         (done_index),
    .done_group         (done_group),
    .done_low           (done_low),
    .done_end_ptr       (done_end_ptr),
    .engine_claim       (engine_claim),
    .engine_requests    (engine_requests),
    .engine_leave       (engine_leave),
    .engine_leave_ptr   (engine_leave_ptr),
    .app_valid          (app_valid),
    .app_count          (app_count),
    .discarding         (discarding),
    .discard_next       (discard_next),
    .room               (room),
    .spare_entry        (spare_entry),
    .wr_ptr             (wr_ptr),
    .wr_bank            (wr_bank),
    .wr_row             (wr_row),
    .wr_index           (wr_index),
    .fetch_index        (fetch_index),
    .win_index          (win_index),
    .own_index          (own_index),
    .win_ptr            (win_ptr),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .base_bank          (base_bank),
    .base_row           (base_row),
    .backlogged         (backlogged),
    .starved            (starved),
    .commit_drop        (commit_drop),
    .queued_valid       (queued_valid),
    .queued_channel     (queued_channel),
    .app_direct_valid   (app_direct_valid),
    .app_direct_channel (app_direct_channel),
    .app_direct_length  (app_direct_length),
    .ring_empty         (ring_empty),
    .split_active       (split_active),
    .split_full         (split_full),
    .chan_waiting       (chan_waiting),
    .st_backlog         (st_backlog),
    .st_stored          (st_stored),
    .st_free_words      (st_free_words)
  );

  // The LTE engine yields a channel and its request banks to the NR engine
  for (genvar e = 0; e < NUM_PACKERS; e++) begin : g_engine
    ulmac_prefetch_engine #(
      .YIELD (e == PACKER_LTE)
    ) engine (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .drain_valid        (drain_valid[e]),
      .drain_channel      (drain_channel[e]),
      .other_claim        (engine_claim[1-e]),
      .other_banks        (engine_banks[1-e]),
      .dw_next_valid      (dw_next_valid),
      .dw_next_bank       (dw_next_bank),
      .wr_index           (wr_index),
      .fetch_index        (fetch_index),
      .win_index          (win_index),
      .own_index          (own_index),
      .win_ptr            (win_ptr),
      .ring_base          (ring_base),
      .ring_size          (ring_size),
      .chan_discard       (discarding),
      .discard_next       (discard_next),
      .backlogged         (backlogged),
      .starved            (starved),
      .queued_valid       (queued_valid),
      .queued_channel     (queued_channel),
      .app_direct_valid   (app_direct_valid),
      .app_direct_channel (queued_channel),
      .take_valid         (take_valid),
      .take_channel       (take_channel),
      .take_count         (take_count),
      .dret               (engine_dret[e]),
      .pf                 (engine_pf[e]),
      .app_valid          (app_valid[e]),
      .app_channel        (app_channel[e]),
      .app_count          (app_count[e]),
      .app_length         (app_length[e]),
      .claim              (engine_claim[e]),
      .request_banks      (engine_banks[e]),
      .requests           (engine_requests[e]),
      .leave              (engine_leave[e]),
      .leave_ptr          (engine_leave_ptr[e]),
      .desc_errors        (engine_errors[e])
    );
  end

  // descriptor check errors
  ulmac_event_counter #(
    .WIDTH     (32),
    .STEP_BITS (3)
  ) desc_error_counter (
    .clk   (clk_core),
    .rst_n (rst_n),
    .step  (3'(engine_errors[0]) + 3'(engine_errors[1])),
    .count (st_desc_errors)
  );

endmodule
