// Schedulers of both legs

module ulmac_scheduler
  import ulmac_pkg::*;
(
  input  logic                                                 clk_core,
  input  logic                                                 rst_n,
  input  logic                                                 nr_grant_rst_n,
  input  logic                                                 scan_en,
  input  logic                                                 nr_grant_valid,
  input  logic [GRANT_BITS-1:0]                                nr_grant_data,
  input  logic                                                 lte_grant_valid,
  input  logic                                                 lte_grant_good,
  input  logic [GRANT_BITS-1:0]                                lte_grant_data,
  input  logic [ROOM_BITS-1:0]                                 lte_grant_room,
  input  logic [NUM_CHANNELS-1:0]                              cfg_enable,
  input  logic [NUM_CHANNELS-1:0]                              cfg_nr_allowed,
  input  logic [NUM_CHANNELS-1:0]                              cfg_lte_allowed,
  input  logic [NUM_CHANNELS-1:0]                              cfg_primary_lte,
  input  logic [NUM_CHANNELS-1:0][3:0]                         cfg_priority,
  input  logic [NUM_CHANNELS-1:0][5:0]                         cfg_nr_lcid,
  input  logic [NUM_CHANNELS-1:0][4:0]                         cfg_lte_lcid,
  input  logic [NUM_CHANNELS-1:0][15:0]                        cfg_pbr,
  input  logic [NUM_CHANNELS-1:0][19:0]                        cfg_bsd,
  input  logic [15:0]                                          cfg_lcp_tick,
  input  logic [NUM_CHANNELS-1:0][19:0]                        cfg_thresh,
  input  logic                                                 app_direct_valid,
  input  logic [CHAN_BITS-1:0]                                 app_direct_channel,
  input  logic [LEN_BITS-1:0]                                  app_direct_length,
  input  logic [NUM_PACKERS-1:0]                               app_valid,
  input  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]                app_channel,
  input  logic [NUM_PACKERS-1:0][1:0]                          app_count,
  input  logic [NUM_PACKERS-1:0][1:0][LEN_BITS-1:0]            app_length,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]         ring_base,
  input  logic [NUM_CHANNELS-1:0][WORD_INDEX_BITS-1:0]         ring_size,
  input  logic [NUM_CHANNELS-1:0]                              ring_empty,
  input  logic [NUM_CHANNELS-1:0]                              split_active,
  input  logic [NUM_CHANNELS-1:0]                              split_full,
  input  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]               split_wr_ptr,
  input  logic [NUM_CHANNELS-1:0]                              chan_discard,
  input  logic [NUM_CHANNELS-1:0]                              chan_waiting,
  input  logic [NUM_PACKERS-1:0][LIST_SPACE_BITS-1:0]          list_space,
  input  logic [NUM_PACKERS-1:0]                               block_start,
  output logic                                                 nr_grant_ready,
  output logic                                                 lte_grant_ready,
  output logic [1:0]                                           lte_grant_credit,
  output logic [NUM_PACKERS-1:0]                               take_valid,
  output logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]                take_channel,
  output logic [NUM_PACKERS-1:0][2:0]                          take_count,
  output logic [NUM_PACKERS-1:0][12:0]                         take_bytes,
  output logic [NUM_PACKERS-1:0]                               drain_valid,
  output logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]                drain_channel,
  output logic [NUM_PACKERS-1:0][3:0]                          list_write,
  output logic [3:0]                                           header_write,
  output logic [NUM_PACKERS-1:0][3:0][LIST_ENTRY_BITS-1:0]     list_entry,
  output logic [15:0]                                          st_grant_errors_nr,
  output logic [15:0]                                          st_grant_errors_lte,
  output logic [31:0]                                          st_nr_blocks,
  output logic [31:0]                                          st_lte_blocks
);

  // configuration copies
  logic [NUM_CHANNELS-1:0]         enable;
  logic [NUM_CHANNELS-1:0]         nr_allowed;
  logic [NUM_CHANNELS-1:0]         lte_allowed;
  logic [NUM_CHANNELS-1:0]         primary_lte;
  logic [NUM_CHANNELS-1:0][3:0]    channel_priority;
  logic [NUM_CHANNELS-1:0][5:0]    nr_lcid;
  logic [NUM_CHANNELS-1:0][4:0]    lte_lcid;
  logic                            lcp_on;
  logic [15:0]                     lcp_last;
  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0] thresh;

  always_ff @(posedge clk_core) begin
    enable <= cfg_enable;
    nr_allowed <= cfg_nr_allowed;
    lte_allowed <= cfg_lte_allowed;
    primary_lte <= cfg_primary_lte;
    channel_priority <= cfg_priority;
    nr_lcid <= cfg_nr_lcid;
    lte_lcid <= cfg_lte_lcid;
    // Keep LCP_TICK as the last count of a period, so that the timer compares without a subtraction
    lcp_on <= (cfg_lcp_tick != '0);
    lcp_last <= cfg_lcp_tick - 16'd1;
    // Cap the split threshold at the largest 16-bit value, which no backlog reaches
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      thresh[c] <= (|cfg_thresh[c][19:ADDR_BITS]) ? '1 : cfg_thresh[c][ADDR_BITS-1:0];
    end
  end

  // Stamp grants from one counter, LTE first when both legs accept in one cycle
  // The NR accept comes from the port stage's register and the LTE accept from the far end of the strip, so the NR
  // accept picks among counts worked out from the register and the LTE accept picks last. The counts are kept,
  // since synthesis would otherwise fold the accepts back into the adders.
  logic [STAMP_BITS-1:0]               stamp;
  (* keep *) logic [STAMP_BITS-1:0]    stamp_one;
  (* keep *) logic [STAMP_BITS-1:0]    stamp_two;
  (* keep *) logic [STAMP_BITS-1:0]    stamp_after_nr;
  (* keep *) logic [STAMP_BITS-1:0]    stamp_after_both;
  logic [STAMP_BITS-1:0]               stamp_nr;
  logic [NUM_PACKERS-1:0]              accept;
  logic                                lte_discard;
  logic [NUM_PACKERS-1:0]              grant_valid;
  logic [NUM_PACKERS-1:0]              grant_pop;
  logic [NUM_PACKERS-1:0][GRANT_FIELD_BITS-1:0] grant;
  logic [NUM_PACKERS-1:0][1:0][ROOM_BITS-1:0]        grant_next_room;

  assign stamp_one = stamp + STAMP_BITS'(1);
  assign stamp_two = stamp + STAMP_BITS'(2);
  assign stamp_after_nr = accept[PACKER_NR] ? stamp_one : stamp;
  assign stamp_after_both = accept[PACKER_NR] ? stamp_two : stamp_one;
  assign stamp_nr = accept[PACKER_LTE] ? stamp_one : stamp;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= accept[PACKER_LTE] ? stamp_after_both : stamp_after_nr;
    end
  end

  // Both legs' grants reach the queues one cycle after their ports took them, the NR one through the port stage
  // The LTE port region checks its grant and works out its room before the strip, and the NR input does both itself.
  ulmac_grant_input #(
    .ROOM_OFFSET (2),
    .PORT_STAGE  (1'b1)
  ) u_nr_grant (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .out_rst_n   (nr_grant_rst_n),
    .scan_en     (scan_en),
    .grant_valid (nr_grant_valid),
    .grant_good  (1'b0),
    .grant_ready (nr_grant_ready),
    .grant_data  (nr_grant_data),
    .grant_room  ('0),
    .stamp       (stamp_nr),
    .accept      (accept[PACKER_NR]),
    .discard     (),
    .pop         (grant_pop[PACKER_NR]),
    .head_valid  (grant_valid[PACKER_NR]),
    .head        (grant[PACKER_NR]),
    .next_room   (grant_next_room[PACKER_NR]),
    .errors      (st_grant_errors_nr)
  );

  ulmac_grant_input #(
    .ROOM_OFFSET (1)
  ) u_lte_grant (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .out_rst_n   (rst_n),
    .scan_en     (scan_en),
    .grant_valid (lte_grant_valid),
    .grant_good  (lte_grant_good),
    .grant_ready (lte_grant_ready),
    .grant_data  (lte_grant_data),
    .grant_room  (lte_grant_room),
    .stamp       (stamp),
    .accept      (accept[PACKER_LTE]),
    .discard     (lte_discard),
    .pop         (grant_pop[PACKER_LTE]),
    .head_valid  (grant_valid[PACKER_LTE]),
    .head        (grant[PACKER_LTE]),
    .next_room   (grant_next_room[PACKER_LTE]),
    .errors      (st_grant_errors_lte)
  );

  // Give the LTE port a grant credit back when a block starts or a bad grant is dropped
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lte_grant_credit <= '0;
    end else begin
      lte_grant_credit <= 2'(block_start[PACKER_LTE]) + 2'(lte_discard);
    end
  end

  // bucket fills
  logic fill;
  logic doubling;

  ulmac_lcp_timer u_timer (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .lcp_on   (lcp_on),
    .lcp_last (lcp_last),
    .fill     (fill),
    .doubling (doubling)
  );

  // Register each fill's amount and BSD per leg from the configuration, so that the fill adds from registers
  // The registers see PBR and BSD as the configuration copies do, and the amount doubles with the fill that the timer
  // announces. Keep both legs' copies, which synthesis would merge into one.
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0][16:0] fill_amount;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0][19:0] bsd;

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_fill_leg
    (* keep *) always_ff @(posedge clk_core) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        fill_amount[l][c] <= doubling ? {cfg_pbr[c], 1'b0} : {1'b0, cfg_pbr[c]};
      end
    end

    (* keep *) always_ff @(posedge clk_core) begin
      bsd[l] <= cfg_bsd;
    end
  end

  // Order channels of equal bucket state by priority, then by number, once for both legs
  logic [NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] ahead;

  for (genvar i = 0; i < NUM_CHANNELS; i++) begin : g_ahead_row
    for (genvar j = 0; j < NUM_CHANNELS; j++) begin : g_ahead
      if (j < i) begin : g_later
        assign ahead[i][j] = ~ahead[j][i];
      end else if (j > i) begin : g_earlier
        assign ahead[i][j] = (channel_priority[i] <= channel_priority[j]);
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // windows and ownership
  logic [NUM_CHANNELS-1:0][WINDOW_COUNT_BITS-1:0]   window_count;
  logic [NUM_CHANNELS-1:0][7:0][LEN_BITS-1:0]       window_length;
  logic [NUM_CHANNELS-1:0][ADDR_BITS-1:0]           own_ptr;
  logic [NUM_CHANNELS-1:0][DESC_INDEX_BITS-1:0]     own_index;
  logic [NUM_CHANNELS-1:0]                          appending;
  logic [NUM_CHANNELS-1:0][LEN_BITS-1:0]            append_first;
  logic [NUM_PACKERS-1:0]                           req;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]         req_select;
  logic [NUM_PACKERS-1:0][CHAN_BITS-1:0]            req_channel;
  logic [NUM_PACKERS-1:0][3:0]                      want;
  logic [NUM_PACKERS-1:0]                           offer_second;
  logic [NUM_PACKERS-1:0][4:0][ADDR_BITS-1:0]       next_ptr;
  logic [NUM_PACKERS-1:0][3:0]                      got;
  logic [NUM_PACKERS-1:0]                           got_second;
  logic [NUM_PACKERS-1:0]                           yield_head;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]         taken_from;

  ulmac_windows u_windows (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .app_direct_valid   (app_direct_valid),
    .app_direct_channel (app_direct_channel),
    .app_direct_length  (app_direct_length),
    .app_valid          (app_valid),
    .app_channel        (app_channel),
    .app_count          (app_count),
    .app_length         (app_length),
    .ring_empty         (ring_empty),
    .chan_discard       (chan_discard),
    .primary_lte        (primary_lte),
    .count              (window_count),
    .length             (window_length),
    .own_ptr            (own_ptr),
    .own_index          (own_index),
    .appending          (appending),
    .append_first       (append_first),
    .req                (req),
    .select             (req_select),
    .channel            (req_channel),
    .want               (want),
    .offer_second       (offer_second),
    .next_ptr           (next_ptr),
    .got                (got),
    .got_second         (got_second),
    .yield_head         (yield_head),
    .taken_from         (taken_from)
  );

  // planners
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]      allowed;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0]      primary;
  logic [NUM_PACKERS-1:0][NUM_CHANNELS-1:0][5:0] lcid;
  logic [NUM_PACKERS-1:0][31:0]                  blocks;

  assign allowed[PACKER_NR] = nr_allowed;
  assign allowed[PACKER_LTE] = lte_allowed;
  assign primary[PACKER_NR] = ~primary_lte;
  assign primary[PACKER_LTE] = primary_lte;
  assign lcid[PACKER_NR] = nr_lcid;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_lcid
    assign lcid[PACKER_LTE][c] = {1'b0, lte_lcid[c]};
  end

  // Only the LTE leg has a header builder
  logic [NUM_PACKERS-1:0][3:0] leg_header_write;

  assign header_write = leg_header_write[PACKER_LTE];

  for (genvar l = 0; l < NUM_PACKERS; l++) begin : g_planner
    ulmac_planner #(
      .LEG (l)
    ) u_planner (
      .clk              (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .grant_valid      (grant_valid[l]),
      .grant            (grant[l]),
      .next_room        (grant_next_room[l]),
      .grant_pop        (grant_pop[l]),
      .enable           (enable),
      .allowed          (allowed[l]),
      .allowed_other    (allowed[1-l]),
      .primary          (primary[l]),
      .ahead            (ahead),
      .lcid             (lcid[l]),
      .fill_amount      (fill_amount[l]),
      .bsd              (bsd[l]),
      .fill             (fill),
      .ring_base        (ring_base),
      .ring_size        (ring_size),
      .split_active     (split_active),
      .split_full       (split_full),
      .wr_ptr           (split_wr_ptr),
      .thresh           (thresh),
      .chan_discard     (chan_discard),
      .chan_waiting     (chan_waiting),
      .window_count     (window_count),
      .window_length    (window_length),
      .own_ptr          (own_ptr),
      .own_index        (own_index),
      .appending        (appending),
      .append_first     (append_first),
      .req              (req[l]),
      .req_select       (req_select[l]),
      .req_channel      (req_channel[l]),
      .want             (want[l]),
      .offer_second     (offer_second[l]),
      .next_ptr         (next_ptr[l]),
      .got              (got[l]),
      .got_second       (got_second[l]),
      .yield_head       (yield_head[l]),
      .taken_self       (taken_from[l]),
      .taken_other      (taken_from[1-l]),
      .list_space       (list_space[l]),
      .block_start      (block_start[l]),
      .list_write       (list_write[l]),
      .header_write     (leg_header_write[l]),
      .list_entry       (list_entry[l]),
      .take_valid       (take_valid[l]),
      .take_channel     (take_channel[l]),
      .take_count       (take_count[l]),
      .take_bytes       (take_bytes[l]),
      .drain_valid      (drain_valid[l]),
      .drain_channel    (drain_channel[l]),
      .blocks           (blocks[l])
    );
  end

  assign st_nr_blocks = blocks[PACKER_NR];
  assign st_lte_blocks = blocks[PACKER_LTE];

endmodule
