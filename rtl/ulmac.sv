// Dibble-ULMAC top level

module ulmac
  import ulmac_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,

  input  logic          pdcp_valid,
  output logic          pdcp_ready,
  input  logic [255:0]  pdcp_data,
  input  logic          pdcp_first,
  input  logic          pdcp_last,
  input  logic [4:0]    pdcp_bytes,
  input  logic [3:0]    pdcp_lcid,
  output logic [11:0]   pdcp_room,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          nr_grant_valid,
  output logic          nr_grant_ready,
  input  logic [63:0]   nr_grant_data,
  output logic          nr_tb_valid,
  input  logic          nr_tb_ready,
  output logic [255:0]  nr_tb_data,
  output logic          nr_tb_last,
  output logic [4:0]    nr_tb_harq,
  output logic [15:0]   nr_tb_slot,

  input  logic          lte_grant_valid,
  output logic          lte_grant_ready,
  input  logic [63:0]   lte_grant_data,
  output logic          lte_tb_valid,
  input  logic          lte_tb_ready,
  output logic [255:0]  lte_tb_data,
  output logic          lte_tb_last,
  output logic [4:0]    lte_tb_harq,
  output logic [15:0]   lte_tb_slot,

  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  // resets
  logic core_rst_n;
  logic reg_rst_n;
  logic reg_out_rst_n;
  logic write_rst_n;
  logic scheduler_rst_n;
  logic packers_rst_n;
  logic lte_port_rst_n;
  logic nr_grant_rst_n;
  logic nr_tb_rst_n;
  logic [5:0] bank_rst_n;

  ulmac_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .out_rst_n ()
  );

  ulmac_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n),
    .out_rst_n (reg_out_rst_n)
  );

  // Register the core reset once per destination along the strip
  // The copies are kept apart, since synthesis would otherwise merge them into one register that
  // drives the whole strip. The floorplan places each bank's copy above the bank's reset pin.
  (* keep *) always_ff @(posedge clk_core) begin
    write_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    scheduler_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    packers_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    lte_port_rst_n <= core_rst_n;
  end

  // Give the reset-gated readies and valids of the NR ports copies of their own
  // A unit's copy drives thousands of flops and stands among them, and on the way to a pin it took 450 to 560 ps
  // more than the output budget leaves. These copies drive one or two gates each and can stand beside the pins.
  // The LTE port keeps its copy inside its own region.
  (* keep *) always_ff @(posedge clk_core) begin
    nr_grant_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    nr_tb_rst_n <= core_rst_n;
  end

  for (genvar b = 0; b < 6; b++) begin : g_bank_reset
    (* keep *) always_ff @(posedge clk_core) begin
      bank_rst_n[b] <= core_rst_n;
    end
  end

  // configuration and status
  logic [11:0]        cfg_enable;
  logic [11:0]        cfg_nr_allowed;
  logic [11:0]        cfg_lte_allowed;
  logic [11:0]        cfg_primary_lte;
  logic [11:0][3:0]   cfg_priority;
  logic [11:0][5:0]   cfg_nr_lcid;
  logic [11:0][4:0]   cfg_lte_lcid;
  logic [11:0][15:0]  cfg_pbr;
  logic [11:0][19:0]  cfg_bsd;
  logic [11:0][10:0]  cfg_ring_base;
  logic [11:0][10:0]  cfg_ring_size;
  logic [11:0][19:0]  cfg_thresh;
  logic [15:0]        cfg_lcp_tick;

  logic [11:0][19:0]  st_backlog;
  logic [11:0][7:0]   st_stored;
  logic [11:0][10:0]  st_free_words;
  logic [11:0]        st_room;
  logic [11:0]        st_empty;
  logic [31:0]        st_pdu_drops;
  logic [15:0]        st_grant_errors_nr;
  logic [15:0]        st_grant_errors_lte;
  logic [31:0]        st_nr_blocks;
  logic [31:0]        st_lte_blocks;
  logic [31:0]        st_desc_errors;
  logic               st_core_reset;

  // core reset as the register domain sees it
  always_ff @(posedge clk_core) begin
    st_core_reset <= ~core_rst_n;
  end

  ulmac_regfile u_regfile (
    .clk_reg             (clk_reg),
    .rst_n               (reg_rst_n),
    .out_rst_n           (reg_out_rst_n),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .cfg_enable          (cfg_enable),
    .cfg_nr_allowed      (cfg_nr_allowed),
    .cfg_lte_allowed     (cfg_lte_allowed),
    .cfg_primary_lte     (cfg_primary_lte),
    .cfg_priority        (cfg_priority),
    .cfg_nr_lcid         (cfg_nr_lcid),
    .cfg_lte_lcid        (cfg_lte_lcid),
    .cfg_pbr             (cfg_pbr),
    .cfg_bsd             (cfg_bsd),
    .cfg_ring_base       (cfg_ring_base),
    .cfg_ring_size       (cfg_ring_size),
    .cfg_thresh          (cfg_thresh),
    .cfg_lcp_tick        (cfg_lcp_tick),
    .st_backlog          (st_backlog),
    .st_stored           (st_stored),
    .st_free_words       (st_free_words),
    .st_room             (st_room),
    .st_empty            (st_empty),
    .st_pdu_drops        (st_pdu_drops),
    .st_grant_errors_nr  (st_grant_errors_nr),
    .st_grant_errors_lte (st_grant_errors_lte),
    .st_nr_blocks        (st_nr_blocks),
    .st_lte_blocks       (st_lte_blocks),
    .st_desc_errors      (st_desc_errors),
    .st_core_reset       (st_core_reset)
  );

  // write side to schedulers and packers
  logic [BCAST_BITS-1:0]   bcast;
  logic [32:0]             pf_nr;
  logic [32:0]             pf_lte;
  logic                    wr_next_valid;
  logic [2:0]              wr_next_bank;
  logic [7:0]              wr_next_row;
  logic [5:0]              wr_lead_hot;
  logic [5:0]              wr_yield_hot;
  logic                    wr_hold;
  logic                    app_direct_valid;
  logic [3:0]              app_direct_channel;
  logic [10:0]             app_direct_length;
  logic [1:0]              app_valid;
  logic [1:0][3:0]         app_channel;
  logic [1:0][1:0]         app_count;
  logic [1:0][1:0][10:0]   app_length;
  logic [11:0][10:0]       ring_base;
  logic [11:0][10:0]       ring_size;
  logic [11:0]             ring_empty;
  logic [11:0]             split_active;
  logic [11:0]             split_full;
  logic [11:0][15:0]       split_wr_ptr;
  logic [11:0]             chan_discard;
  logic [11:0]             chan_waiting;

  // scheduler to others
  logic [1:0]              take_valid;
  logic [1:0][3:0]         take_channel;
  logic [1:0][2:0]         take_count;
  logic [1:0][12:0]        take_bytes;
  logic [1:0]              drain_valid;
  logic [1:0][3:0]         drain_channel;
  logic [1:0][3:0]         list_write;
  logic [3:0]              header_write;
  logic [1:0][3:0][67:0]   list_entry;
  logic                    lte_grant_valid_int;
  logic                    lte_grant_good_int;
  logic [63:0]             lte_grant_data_int;
  logic [18:0]             lte_grant_room_int;
  logic                    lte_grant_ready_int;
  logic [1:0]              lte_grant_credit;

  // packers to others
  logic [1:0][6:0]         list_space;
  logic [134:0]            slots_nr;
  logic [134:0]            slots_lte;
  logic [1:0][11:0]        done_select;
  logic [1:0][6:0]         done_index;
  logic [1:0][15:0]        done_group;
  logic [1:0][7:0]         done_low;
  logic [1:0][15:0]        done_end_ptr;
  logic                    lte_word_valid;
  logic [255:0]            lte_word_data;
  logic                    lte_word_last;
  logic [4:0]              lte_word_harq;
  logic [15:0]             lte_word_slot;
  logic                    lte_credit;
  logic [1:0]              block_start;

  // buses along the strip
  logic [CMD_BITS-1:0]     cmd_nr;
  logic [CMD_BITS-1:0]     cmd_lte;
  logic [255:0]            gat_nr;
  logic [255:0]            gat_lte;
  logic [DRET_BITS-1:0]    dret_nr;
  logic [DRET_BITS-1:0]    dret_lte;

  ulmac_write_side u_write_side (
    .clk_core           (clk_core),
    .rst_n              (write_rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .pdcp_valid         (pdcp_valid),
    .pdcp_data          (pdcp_data),
    .pdcp_first         (pdcp_first),
    .pdcp_last          (pdcp_last),
    .pdcp_bytes         (pdcp_bytes),
    .pdcp_lcid          (pdcp_lcid),
    .cfg_enable         (cfg_enable),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_size      (cfg_ring_size),
    .cfg_thresh         (cfg_thresh),
    .take_valid         (take_valid),
    .take_channel       (take_channel),
    .take_count         (take_count),
    .take_bytes         (take_bytes),
    .done_select        (done_select),
    .done_index         (done_index),
    .done_group         (done_group),
    .done_low           (done_low),
    .done_end_ptr       (done_end_ptr),
    .drain_valid        (drain_valid),
    .drain_channel      (drain_channel),
    .dret_nr            (dret_nr),
    .dret_lte           (dret_lte),
    .pdcp_ready         (pdcp_ready),
    .pdcp_room          (pdcp_room),
    .bcast              (bcast),
    .pf_nr              (pf_nr),
    .pf_lte             (pf_lte),
    .wr_next_valid      (wr_next_valid),
    .wr_next_bank       (wr_next_bank),
    .wr_next_row        (wr_next_row),
    .wr_lead_hot        (wr_lead_hot),
    .wr_yield_hot       (wr_yield_hot),
    .wr_hold            (wr_hold),
    .app_direct_valid   (app_direct_valid),
    .app_direct_channel (app_direct_channel),
    .app_direct_length  (app_direct_length),
    .app_valid          (app_valid),
    .app_channel        (app_channel),
    .app_count          (app_count),
    .app_length         (app_length),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_empty         (ring_empty),
    .split_active       (split_active),
    .split_full         (split_full),
    .split_wr_ptr       (split_wr_ptr),
    .chan_discard       (chan_discard),
    .chan_waiting       (chan_waiting),
    .st_backlog         (st_backlog),
    .st_stored          (st_stored),
    .st_free_words      (st_free_words),
    .st_room            (st_room),
    .st_empty           (st_empty),
    .st_pdu_drops       (st_pdu_drops),
    .st_desc_errors     (st_desc_errors)
  );

  ulmac_scheduler u_scheduler (
    .clk_core            (clk_core),
    .rst_n               (scheduler_rst_n),
    .nr_grant_rst_n      (nr_grant_rst_n),
    .scan_en             (scan_en),
    .nr_grant_valid      (nr_grant_valid),
    .nr_grant_data       (nr_grant_data),
    .lte_grant_valid     (lte_grant_valid_int),
    .lte_grant_good      (lte_grant_good_int),
    .lte_grant_data      (lte_grant_data_int),
    .lte_grant_room      (lte_grant_room_int),
    .cfg_enable          (cfg_enable),
    .cfg_nr_allowed      (cfg_nr_allowed),
    .cfg_lte_allowed     (cfg_lte_allowed),
    .cfg_primary_lte     (cfg_primary_lte),
    .cfg_priority        (cfg_priority),
    .cfg_nr_lcid         (cfg_nr_lcid),
    .cfg_lte_lcid        (cfg_lte_lcid),
    .cfg_pbr             (cfg_pbr),
    .cfg_bsd             (cfg_bsd),
    .cfg_lcp_tick        (cfg_lcp_tick),
    .cfg_thresh          (cfg_thresh),
    .app_direct_valid    (app_direct_valid),
    .app_direct_channel  (app_direct_channel),
    .app_direct_length   (app_direct_length),
    .app_valid           (app_valid),
    .app_channel         (app_channel),
    .app_count           (app_count),
    .app_length          (app_length),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .ring_empty          (ring_empty),
    .split_active        (split_active),
    .split_full          (split_full),
    .split_wr_ptr        (split_wr_ptr),
    .chan_discard        (chan_discard),
    .chan_waiting        (chan_waiting),
    .block_start         (block_start),
    .list_space          (list_space),
    .nr_grant_ready      (nr_grant_ready),
    .lte_grant_ready     (lte_grant_ready_int),
    .lte_grant_credit    (lte_grant_credit),
    .take_valid          (take_valid),
    .take_channel        (take_channel),
    .take_count          (take_count),
    .take_bytes          (take_bytes),
    .drain_valid         (drain_valid),
    .drain_channel       (drain_channel),
    .list_write          (list_write),
    .header_write        (header_write),
    .list_entry          (list_entry),
    .st_grant_errors_nr  (st_grant_errors_nr),
    .st_grant_errors_lte (st_grant_errors_lte),
    .st_nr_blocks        (st_nr_blocks),
    .st_lte_blocks       (st_lte_blocks)
  );

  ulmac_packers u_packers (
    .clk_core       (clk_core),
    .rst_n          (packers_rst_n),
    .nr_out_rst_n   (nr_tb_rst_n),
    .scan_en        (scan_en),
    .list_write     (list_write),
    .header_write   (header_write),
    .list_entry     (list_entry),
    .gat_nr         (gat_nr),
    .gat_lte        (gat_lte),
    .wr_next_valid  (wr_next_valid),
    .wr_next_bank   (wr_next_bank),
    .wr_next_row    (wr_next_row),
    .wr_lead_hot    (wr_lead_hot),
    .wr_yield_hot   (wr_yield_hot),
    .wr_hold        (wr_hold),
    .nr_tb_ready    (nr_tb_ready),
    .lte_credit     (lte_credit),
    .list_space     (list_space),
    .nr_block_start (block_start[PACKER_NR]),
    .slots_nr       (slots_nr),
    .slots_lte      (slots_lte),
    .done_select    (done_select),
    .done_index     (done_index),
    .done_group     (done_group),
    .done_low       (done_low),
    .done_end_ptr   (done_end_ptr),
    .nr_tb_valid    (nr_tb_valid),
    .nr_tb_data     (nr_tb_data),
    .nr_tb_last     (nr_tb_last),
    .nr_tb_harq     (nr_tb_harq),
    .nr_tb_slot     (nr_tb_slot),
    .lte_word_valid (lte_word_valid),
    .lte_word_data  (lte_word_data),
    .lte_word_last  (lte_word_last),
    .lte_word_harq  (lte_word_harq),
    .lte_word_slot  (lte_word_slot)
  );

  ulmac_lte_port u_lte_port (
    .clk_core        (clk_core),
    .rst_n           (lte_port_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .lte_grant_valid (lte_grant_valid),
    .lte_grant_data  (lte_grant_data),
    .grant_ready_int (lte_grant_ready_int),
    .grant_credit    (lte_grant_credit),
    .lte_word_valid  (lte_word_valid),
    .lte_word_data   (lte_word_data),
    .lte_word_last   (lte_word_last),
    .lte_word_harq   (lte_word_harq),
    .lte_word_slot   (lte_word_slot),
    .lte_tb_ready    (lte_tb_ready),
    .lte_grant_ready (lte_grant_ready),
    .grant_valid_int (lte_grant_valid_int),
    .grant_good_int  (lte_grant_good_int),
    .grant_data_int  (lte_grant_data_int),
    .grant_room_int  (lte_grant_room_int),
    .lte_credit      (lte_credit),
    .block_start     (block_start[PACKER_LTE]),
    .lte_tb_valid    (lte_tb_valid),
    .lte_tb_data     (lte_tb_data),
    .lte_tb_last     (lte_tb_last),
    .lte_tb_harq     (lte_tb_harq),
    .lte_tb_slot     (lte_tb_slot)
  );

  assign cmd_nr = {pf_nr, slots_nr};
  assign cmd_lte = {pf_lte, slots_lte};

  // bank row, west banks R0 and east banks mirrored
  logic [5:0][BCAST_BITS-1:0] bank_bcast_i;
  logic [5:0][BCAST_BITS-1:0] bank_bcast_o;
  logic [5:0][CMD_BITS-1:0]   bank_cmd_nr_i;
  logic [5:0][CMD_BITS-1:0]   bank_cmd_nr_o;
  logic [5:0][CMD_BITS-1:0]   bank_cmd_lte_i;
  logic [5:0][CMD_BITS-1:0]   bank_cmd_lte_o;
  logic [5:0][255:0]          bank_gat_nr_i;
  logic [5:0][255:0]          bank_gat_nr_o;
  logic [5:0][255:0]          bank_gat_lte_i;
  logic [5:0][255:0]          bank_gat_lte_o;
  logic [5:0][DRET_BITS-1:0]  bank_dret_nr_i;
  logic [5:0][DRET_BITS-1:0]  bank_dret_nr_o;
  logic [5:0][DRET_BITS-1:0]  bank_dret_lte_i;
  logic [5:0][DRET_BITS-1:0]  bank_dret_lte_o;
  logic [5:0][7:0]            bank_scan_in;
  logic [5:0][7:0]            bank_scan_out;

  // chain commands outward and gathers inward
  assign bank_bcast_i[2] = bcast;
  assign bank_bcast_i[1] = bank_bcast_o[2];
  assign bank_bcast_i[0] = bank_bcast_o[1];
  assign bank_bcast_i[3] = bcast;
  assign bank_bcast_i[4] = bank_bcast_o[3];
  assign bank_bcast_i[5] = bank_bcast_o[4];

  assign bank_cmd_nr_i[2] = cmd_nr;
  assign bank_cmd_nr_i[1] = bank_cmd_nr_o[2];
  assign bank_cmd_nr_i[0] = bank_cmd_nr_o[1];
  assign bank_cmd_nr_i[3] = cmd_nr;
  assign bank_cmd_nr_i[4] = bank_cmd_nr_o[3];
  assign bank_cmd_nr_i[5] = bank_cmd_nr_o[4];

  assign bank_cmd_lte_i[2] = cmd_lte;
  assign bank_cmd_lte_i[1] = bank_cmd_lte_o[2];
  assign bank_cmd_lte_i[0] = bank_cmd_lte_o[1];
  assign bank_cmd_lte_i[3] = cmd_lte;
  assign bank_cmd_lte_i[4] = bank_cmd_lte_o[3];
  assign bank_cmd_lte_i[5] = bank_cmd_lte_o[4];

  assign bank_gat_nr_i[0] = '0;
  assign bank_gat_nr_i[1] = bank_gat_nr_o[0];
  assign bank_gat_nr_i[2] = bank_gat_nr_o[1];
  assign bank_gat_nr_i[5] = '0;
  assign bank_gat_nr_i[4] = bank_gat_nr_o[5];
  assign bank_gat_nr_i[3] = bank_gat_nr_o[4];
  assign gat_nr = bank_gat_nr_o[2] | bank_gat_nr_o[3];

  assign bank_gat_lte_i[0] = '0;
  assign bank_gat_lte_i[1] = bank_gat_lte_o[0];
  assign bank_gat_lte_i[2] = bank_gat_lte_o[1];
  assign bank_gat_lte_i[5] = '0;
  assign bank_gat_lte_i[4] = bank_gat_lte_o[5];
  assign bank_gat_lte_i[3] = bank_gat_lte_o[4];
  assign gat_lte = bank_gat_lte_o[2] | bank_gat_lte_o[3];

  assign bank_dret_nr_i[0] = '0;
  assign bank_dret_nr_i[1] = bank_dret_nr_o[0];
  assign bank_dret_nr_i[2] = bank_dret_nr_o[1];
  assign bank_dret_nr_i[5] = '0;
  assign bank_dret_nr_i[4] = bank_dret_nr_o[5];
  assign bank_dret_nr_i[3] = bank_dret_nr_o[4];
  assign dret_nr = bank_dret_nr_o[2] | bank_dret_nr_o[3];

  assign bank_dret_lte_i[0] = '0;
  assign bank_dret_lte_i[1] = bank_dret_lte_o[0];
  assign bank_dret_lte_i[2] = bank_dret_lte_o[1];
  assign bank_dret_lte_i[5] = '0;
  assign bank_dret_lte_i[4] = bank_dret_lte_o[5];
  assign bank_dret_lte_i[3] = bank_dret_lte_o[4];
  assign dret_lte = bank_dret_lte_o[2] | bank_dret_lte_o[3];

  // link the bank scan segments west to east
  assign bank_scan_in[0] = scan_in;
  assign bank_scan_in[1] = bank_scan_out[0];
  assign bank_scan_in[2] = bank_scan_out[1];
  assign bank_scan_in[3] = bank_scan_out[2];
  assign bank_scan_in[4] = bank_scan_out[3];
  assign bank_scan_in[5] = bank_scan_out[4];
  assign scan_out = bank_scan_out[5];

  ulmac_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_n      (bank_rst_n[0]),
    .bank_id    (3'd0),
    .bcast_i    (bank_bcast_i[0]),
    .bcast_o    (bank_bcast_o[0]),
    .cmd_nr_i   (bank_cmd_nr_i[0]),
    .cmd_nr_o   (bank_cmd_nr_o[0]),
    .cmd_lte_i  (bank_cmd_lte_i[0]),
    .cmd_lte_o  (bank_cmd_lte_o[0]),
    .gat_nr_i   (bank_gat_nr_i[0]),
    .gat_nr_o   (bank_gat_nr_o[0]),
    .gat_lte_i  (bank_gat_lte_i[0]),
    .gat_lte_o  (bank_gat_lte_o[0]),
    .dret_nr_i  (bank_dret_nr_i[0]),
    .dret_nr_o  (bank_dret_nr_o[0]),
    .dret_lte_i (bank_dret_lte_i[0]),
    .dret_lte_o (bank_dret_lte_o[0]),
    .scan_in    (bank_scan_in[0]),
    .scan_out   (bank_scan_out[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  ulmac_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_n      (bank_rst_n[1]),
    .bank_id    (3'd1),
    .bcast_i    (bank_bcast_i[1]),
    .bcast_o    (bank_bcast_o[1]),
    .cmd_nr_i   (bank_cmd_nr_i[1]),
    .cmd_nr_o   (bank_cmd_nr_o[1]),
    .cmd_lte_i  (bank_cmd_lte_i[1]),
    .cmd_lte_o  (bank_cmd_lte_o[1]),
    .gat_nr_i   (bank_gat_nr_i[1]),
    .gat_nr_o   (bank_gat_nr_o[1]),
    .gat_lte_i  (bank_gat_lte_i[1]),
    .gat_lte_o  (bank_gat_lte_o[1]),
    .dret_nr_i  (bank_dret_nr_i[1]),
    .dret_nr_o  (bank_dret_nr_o[1]),
    .dret_lte_i (bank_dret_lte_i[1]),
    .dret_lte_o (bank_dret_lte_o[1]),
    .scan_in    (bank_scan_in[1]),
    .scan_out   (bank_scan_out[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  ulmac_bank u_bank2 (
    .clk_core   (clk_core),
    .rst_n      (bank_rst_n[2]),
    .bank_id    (3'd2),
    .bcast_i    (bank_bcast_i[2]),
    .bcast_o    (bank_bcast_o[2]),
    .cmd_nr_i   (bank_cmd_nr_i[2]),
    .cmd_nr_o   (bank_cmd_nr_o[2]),
    .cmd_lte_i  (bank_cmd_lte_i[2]),
    .cmd_lte_o  (bank_cmd_lte_o[2]),
    .gat_nr_i   (bank_gat_nr_i[2]),
    .gat_nr_o   (bank_gat_nr_o[2]),
    .gat_lte_i  (bank_gat_lte_i[2]),
    .gat_lte_o  (bank_gat_lte_o[2]),
    .dret_nr_i  (bank_dret_nr_i[2]),
    .dret_nr_o  (bank_dret_nr_o[2]),
    .dret_lte_i (bank_dret_lte_i[2]),
    .dret_lte_o (bank_dret_lte_o[2]),
    .scan_in    (bank_scan_in[2]),
    .scan_out   (bank_scan_out[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  ulmac_bank u_bank3 (
    .clk_core   (clk_core),
    .rst_n      (bank_rst_n[3]),
    .bank_id    (3'd3),
    .bcast_i    (bank_bcast_i[3]),
    .bcast_o    (bank_bcast_o[3]),
    .cmd_nr_i   (bank_cmd_nr_i[3]),
    .cmd_nr_o   (bank_cmd_nr_o[3]),
    .cmd_lte_i  (bank_cmd_lte_i[3]),
    .cmd_lte_o  (bank_cmd_lte_o[3]),
    .gat_nr_i   (bank_gat_nr_i[3]),
    .gat_nr_o   (bank_gat_nr_o[3]),
    .gat_lte_i  (bank_gat_lte_i[3]),
    .gat_lte_o  (bank_gat_lte_o[3]),
    .dret_nr_i  (bank_dret_nr_i[3]),
    .dret_nr_o  (bank_dret_nr_o[3]),
    .dret_lte_i (bank_dret_lte_i[3]),
    .dret_lte_o (bank_dret_lte_o[3]),
    .scan_in    (bank_scan_in[3]),
    .scan_out   (bank_scan_out[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  ulmac_bank u_bank4 (
    .clk_core   (clk_core),
    .rst_n      (bank_rst_n[4]),
    .bank_id    (3'd4),
    .bcast_i    (bank_bcast_i[4]),
    .bcast_o    (bank_bcast_o[4]),
    .cmd_nr_i   (bank_cmd_nr_i[4]),
    .cmd_nr_o   (bank_cmd_nr_o[4]),
    .cmd_lte_i  (bank_cmd_lte_i[4]),
    .cmd_lte_o  (bank_cmd_lte_o[4]),
    .gat_nr_i   (bank_gat_nr_i[4]),
    .gat_nr_o   (bank_gat_nr_o[4]),
    .gat_lte_i  (bank_gat_lte_i[4]),
    .gat_lte_o  (bank_gat_lte_o[4]),
    .dret_nr_i  (bank_dret_nr_i[4]),
    .dret_nr_o  (bank_dret_nr_o[4]),
    .dret_lte_i (bank_dret_lte_i[4]),
    .dret_lte_o (bank_dret_lte_o[4]),
    .scan_in    (bank_scan_in[4]),
    .scan_out   (bank_scan_out[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  ulmac_bank u_bank5 (
    .clk_core   (clk_core),
    .rst_n      (bank_rst_n[5]),
    .bank_id    (3'd5),
    .bcast_i    (bank_bcast_i[5]),
    .bcast_o    (bank_bcast_o[5]),
    .cmd_nr_i   (bank_cmd_nr_i[5]),
    .cmd_nr_o   (bank_cmd_nr_o[5]),
    .cmd_lte_i  (bank_cmd_lte_i[5]),
    .cmd_lte_o  (bank_cmd_lte_o[5]),
    .gat_nr_i   (bank_gat_nr_i[5]),
    .gat_nr_o   (bank_gat_nr_o[5]),
    .gat_lte_i  (bank_gat_lte_i[5]),
    .gat_lte_o  (bank_gat_lte_o[5]),
    .dret_nr_i  (bank_dret_nr_i[5]),
    .dret_nr_o  (bank_dret_nr_o[5]),
    .dret_lte_i (bank_dret_lte_i[5]),
    .dret_lte_o (bank_dret_lte_o[5]),
    .scan_in    (bank_scan_in[5]),
    .scan_out   (bank_scan_out[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

endmodule
