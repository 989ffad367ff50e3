// Register file and AXI4-Lite slave

module ulmac_regfile
  import ulmac_pkg::*;
(
  input  logic                    clk_reg,
  input  logic                    rst_n,
  input  logic                    out_rst_n,
  input  logic                    scan_en,

  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [11:0]             axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  output logic [11:0]             cfg_enable,
  output logic [11:0]             cfg_nr_allowed,
  output logic [11:0]             cfg_lte_allowed,
  output logic [11:0]             cfg_primary_lte,
  output logic [11:0][3:0]        cfg_priority,
  output logic [11:0][5:0]        cfg_nr_lcid,
  output logic [11:0][4:0]        cfg_lte_lcid,
  output logic [11:0][15:0]       cfg_pbr,
  output logic [11:0][19:0]       cfg_bsd,
  output logic [11:0][10:0]       cfg_ring_base,
  output logic [11:0][10:0]       cfg_ring_size,
  output logic [11:0][19:0]       cfg_thresh,
  output logic [15:0]             cfg_lcp_tick,

  input  logic [11:0][19:0]       st_backlog,
  input  logic [11:0][7:0]        st_stored,
  input  logic [11:0][10:0]       st_free_words,
  input  logic [11:0]             st_room,
  input  logic [11:0]             st_empty,
  input  logic [31:0]             st_pdu_drops,
  input  logic [15:0]             st_grant_errors_nr,
  input  logic [15:0]             st_grant_errors_lte,
  input  logic [31:0]             st_nr_blocks,
  input  logic [31:0]             st_lte_blocks,
  input  logic [31:0]             st_desc_errors,
  input  logic                    st_core_reset
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h554C_4D43;
  localparam int NumFields = 6;

  // held write address and data
  logic aw_held;
  logic [11:0] aw_addr;
  logic w_held;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic busy;

  logic read_go;
  logic write_go;
  logic read_answered;
  logic write_answered;

  assign axi_awready = rst_n & ~aw_held;
  assign axi_wready = rst_n & ~w_held;
  assign axi_arready = rst_n & ~busy;

  // reads go ahead of a waiting write
  assign read_go = axi_arvalid & axi_arready;
  assign write_go = rst_n & ~busy & ~axi_arvalid & aw_held & w_held;

  // Take a read's address into a register and answer the read one cycle later, so that the
  // decode and the read mux hang on no AXI input. The port stays busy in between, so no write
  // slips ahead of the read.
  logic read_run;
  logic [11:0] read_addr;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      read_run <= 1'b0;
    end
    else begin
      read_run <= read_go;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_go) begin
      read_addr <= axi_araddr;
    end
  end

  // Decode one address for both, since a write goes only while no read runs
  logic [11:0] addr;
  logic is_channel;
  logic [3:0] channel;
  logic [2:0] field;
  logic [11:0] channel_hit;

  assign addr = read_run ? read_addr : aw_addr;
  assign is_channel = (addr >= 12'h100) & (addr < 12'h280);
  assign channel = 4'(addr[9:5] - 5'd8);
  assign field = addr[4:2];

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      channel_hit[c] = is_channel & (channel == 4'(c));
    end
  end

  // channel registers
  logic [11:0][7:0] ctrl_q;
  logic [11:0][10:0] lcid_q;
  logic [11:0][15:0] pbr_q;
  logic [11:0][19:0] bsd_q;
  logic [11:0][21:0] ring_q;
  logic [11:0][19:0] thresh_q;
  logic [15:0] tick_q;

  // core state reads zero while the core is in reset, but for the channel status
  logic core_live;

  assign core_live = ~st_core_reset;

  // Read the state that a core reset leaves while the core is in reset, so that the empty bit
  // agrees with the stored count in every read
  logic [11:0][31:0] status_reset;

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      status_reset[c] = {1'b1, 1'b0, 11'd0, ring_q[c][21:11], 8'd0};
    end
  end

  // select each channel's writable field, zero for the read-only ones
  logic [11:0][31:0] config_entry;

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      case (field)
        3'd0: config_entry[c] = {24'd0, ctrl_q[c]};
        3'd1: config_entry[c] = {19'd0, lcid_q[c][10:6], 2'd0, lcid_q[c][5:0]};
        3'd2: config_entry[c] = {16'd0, pbr_q[c]};
        3'd3: config_entry[c] = {12'd0, bsd_q[c]};
        3'd4: config_entry[c] = {5'd0, ring_q[c][21:11], 5'd0, ring_q[c][10:0]};
        3'd5: config_entry[c] = {12'd0, thresh_q[c]};
        default: config_entry[c] = '0;
      endcase
    end
  end

  // read mux
  logic [31:0] channel_value;
  logic [31:0] read_value;
  logic [1:0] read_resp;

  always_comb begin
    channel_value = '0;
    for (int c = 0; c < 12; c++) begin
      logic [31:0] entry;
      case (field)
        3'd6: entry = {32{core_live}} & {12'd0, st_backlog[c]};
        3'd7: entry = core_live ? {st_empty[c], st_room[c], 11'd0, st_free_words[c], st_stored[c]} : status_reset[c];
        default: entry = config_entry[c];
      endcase
      channel_value = channel_value | ({32{channel_hit[c]}} & entry);
    end
  end

  always_comb begin
    read_value = channel_value;
    read_resp = RESP_OKAY;
    if (!is_channel) begin
      case (addr)
        12'h000: read_value = ID_VALUE;
        12'h004: read_value = {12'd0, 4'(NUM_CHANNELS), 4'd0, 4'(NUM_BANKS), 3'd0, 5'(PREFETCH_DEPTH)};
        12'h008: read_value = {16'd0, tick_q};
        12'h00C: read_value = {31'd0, st_core_reset};
        12'h010: read_value = {32{core_live}} & st_pdu_drops;
        12'h014: read_value = {32{core_live}} & {st_grant_errors_lte, st_grant_errors_nr};
        12'h018: read_value = {32{core_live}} & st_nr_blocks;
        12'h01C: read_value = {32{core_live}} & st_lte_blocks;
        12'h020: read_value = {32{core_live}} & st_desc_errors;
        default: read_resp = RESP_DECERR;
      endcase
    end
  end

  // Take a write in two cycles
  // The first cycle registers the addressed register's old value and whether its ring may
  // change, and the second merges the strobed bytes, checks and writes. Neither the read mux
  // nor the core's status reaches a register's clock gate in one cycle.
  logic write_run;
  logic [31:0] write_old;
  logic ring_free;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      write_run <= 1'b0;
    end
    else begin
      write_run <= write_go;
    end
  end

  // select the old value of a writable register
  logic [31:0] writable_value;

  always_comb begin
    writable_value = '0;
    for (int c = 0; c < 12; c++) begin
      writable_value = writable_value | ({32{channel_hit[c]}} & config_entry[c]);
    end
    if (!is_channel) begin
      writable_value = {16'd0, tick_q};
    end
  end

  always_ff @(posedge clk_reg) begin
    if (write_go) begin
      write_old <= writable_value;
      ring_free <= ~cfg_enable[channel] & st_empty[channel];
    end
  end

  // Merge the strobed bytes into the old value
  logic [31:0] write_new;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_new[8*lane +: 8] = w_strb[lane] ? w_data[8*lane +: 8] : write_old[8*lane +: 8];
    end
  end

  // check a ring change
  logic ring_ok;

  assign ring_ok = ring_free & (write_new[26:16] >= 11'd66) &
                   ({1'b0, write_new[10:0]} + {1'b0, write_new[26:16]} <= 12'd1536);

  // write response
  logic [1:0] write_resp;

  always_comb begin
    write_resp = RESP_OKAY;
    if (is_channel) begin
      case (field)
        3'd4: write_resp = ring_ok ? RESP_OKAY : RESP_SLVERR;
        3'd6: write_resp = RESP_SLVERR;
        3'd7: write_resp = RESP_SLVERR;
        default: write_resp = RESP_OKAY;
      endcase
    end
    else begin
      case (addr)
        12'h008: write_resp = RESP_OKAY;
        12'h000: write_resp = RESP_SLVERR;
        12'h004: write_resp = RESP_SLVERR;
        12'h00C: write_resp = RESP_SLVERR;
        12'h010: write_resp = RESP_SLVERR;
        12'h014: write_resp = RESP_SLVERR;
        12'h018: write_resp = RESP_SLVERR;
        12'h01C: write_resp = RESP_SLVERR;
        12'h020: write_resp = RESP_SLVERR;
        default: write_resp = RESP_DECERR;
      endcase
    end
  end

  // hold write address and data
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      aw_addr <= '0;
      w_data <= '0;
      w_strb <= '0;
    end
    else begin
      if (axi_awvalid & axi_awready) begin
        aw_held <= 1'b1;
        aw_addr <= axi_awaddr;
      end
      else if (write_run) begin
        aw_held <= 1'b0;
      end
      if (axi_wvalid & axi_wready) begin
        w_held <= 1'b1;
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end
      else if (write_run) begin
        w_held <= 1'b0;
      end
    end
  end

  // Stay busy from taking an access until its response is accepted
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end
    else if (read_go | write_go) begin
      busy <= 1'b1;
    end
    else if ((axi_rvalid & axi_rready) | (axi_bvalid & axi_bready)) begin
      busy <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      read_answered <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end
    else if (read_run) begin
      read_answered <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_resp;
    end
    else if (axi_rready) begin
      read_answered <= 1'b0;
    end
  end

  // write response
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      write_answered <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end
    else if (write_run) begin
      write_answered <= 1'b1;
      axi_bresp <= write_resp;
    end
    else if (axi_bready) begin
      write_answered <= 1'b0;
    end
  end

  // Hold both response valids low in reset, as the readies are
  assign axi_rvalid = out_rst_n & read_answered;
  assign axi_bvalid = out_rst_n & write_answered;

  // Clear the shared write value in reset
  logic write_okay;
  logic [31:0] write_value;

  assign write_okay = write_run & (write_resp == RESP_OKAY);
  assign write_value = {32{rst_n}} & write_new;

  // Gate each register's clock on its write and on reset. CH_CTRL stays on hold muxes, because the
  // four-state reset check cannot clock a gated flop and the channel enables must be known there.
  for (genvar c = 0; c < 12; c++) begin : g_channel
    logic [NumFields-1:0] enable;
    logic [NumFields-1:1] gated_clk;

    for (genvar f = 0; f < NumFields; f++) begin : g_field
      assign enable[f] = ~rst_n | (write_okay & channel_hit[c] & (field == 3'(f)));
    end

    for (genvar f = 1; f < NumFields; f++) begin : g_gate
      ulmac_clock_gate field_gate (
        .clk         (clk_reg),
        .enable      (enable[f]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[f])
      );
    end

    always_ff @(posedge clk_reg) begin
      if (enable[0]) begin
        ctrl_q[c] <= write_value[7:0];
      end
    end

    always_ff @(posedge gated_clk[1]) begin
      lcid_q[c] <= {write_value[12:8], write_value[5:0]};
    end

    always_ff @(posedge gated_clk[2]) begin
      pbr_q[c] <= write_value[15:0];
    end

    always_ff @(posedge gated_clk[3]) begin
      bsd_q[c] <= write_value[19:0];
    end

    always_ff @(posedge gated_clk[4]) begin
      ring_q[c] <= {write_value[26:16], write_value[10:0]};
    end

    always_ff @(posedge gated_clk[5]) begin
      thresh_q[c] <= write_value[19:0];
    end
  end

  logic tick_clk;

  ulmac_clock_gate tick_gate (
    .clk         (clk_reg),
    .enable      (~rst_n | (write_okay & ~is_channel)),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    tick_q <= write_value[15:0];
  end

  // configuration fields
  always_comb begin
    for (int c = 0; c < 12; c++) begin
      cfg_enable[c] = ctrl_q[c][0];
      cfg_nr_allowed[c] = ctrl_q[c][1];
      cfg_lte_allowed[c] = ctrl_q[c][2];
      cfg_primary_lte[c] = ctrl_q[c][3];
      cfg_priority[c] = ctrl_q[c][7:4];
      cfg_nr_lcid[c] = lcid_q[c][5:0];
      cfg_lte_lcid[c] = lcid_q[c][10:6];
      cfg_pbr[c] = pbr_q[c];
      cfg_bsd[c] = bsd_q[c];
      cfg_ring_base[c] = ring_q[c][10:0];
      cfg_ring_size[c] = ring_q[c][21:11];
      cfg_thresh[c] = thresh_q[c];
    end
  end

  assign cfg_lcp_tick = tick_q;

endmodule
