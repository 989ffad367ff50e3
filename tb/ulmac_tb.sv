// Dibble-ULMAC top-level testbench

module ulmac_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ulmac_tb_pkg::*;
  import ulmac_scoreboard_pkg::*;

  localparam realtime DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int WINDOW_CYCLES = 500;
  localparam int LATENCY_LIMIT = 14;
  localparam int GRANTS_HELD = 4;
  localparam int STALL_CYCLES = 4000;
  localparam int INPUT_STALL_CYCLES = 3;
  localparam int INPUT_BEATS = 3;
  localparam int HEAD_BYTES = 128;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STOPPED = 2;
  localparam int NR_ONLY = CTRL_ENABLE | CTRL_NR;
  localparam int LTE_ONLY = CTRL_ENABLE | CTRL_LTE;
  localparam int SPLIT_NR = CTRL_ENABLE | CTRL_NR | CTRL_LTE;
  localparam int SPLIT_LTE = CTRL_ENABLE | CTRL_NR | CTRL_LTE | CTRL_PRIMARY_LTE;

  // clocks and resets
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  real period_ns;

  // PDU input
  logic pdcp_valid;
  logic pdcp_ready;
  logic [255:0] pdcp_data;
  logic pdcp_first;
  logic pdcp_last;
  logic [4:0] pdcp_bytes;
  logic [3:0] pdcp_lcid;
  logic [11:0] pdcp_room;

  // grants
  logic nr_grant_valid;
  logic nr_grant_ready;
  logic [63:0] nr_grant_data;
  logic lte_grant_valid;
  logic lte_grant_ready;
  logic [63:0] lte_grant_data;

  // transport blocks
  logic nr_tb_valid;
  logic nr_tb_ready;
  logic [255:0] nr_tb_data;
  logic nr_tb_last;
  logic [4:0] nr_tb_harq;
  logic [15:0] nr_tb_slot;
  logic lte_tb_valid;
  logic lte_tb_ready;
  logic [255:0] lte_tb_data;
  logic lte_tb_last;
  logic [4:0] lte_tb_harq;
  logic [15:0] lte_tb_slot;

  // register port
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // scan
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic test_mode;

  ulmac dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .pdcp_valid(pdcp_valid),
    .pdcp_ready(pdcp_ready),
    .pdcp_data(pdcp_data),
    .pdcp_first(pdcp_first),
    .pdcp_last(pdcp_last),
    .pdcp_bytes(pdcp_bytes),
    .pdcp_lcid(pdcp_lcid),
    .pdcp_room(pdcp_room),
    .nr_grant_valid(nr_grant_valid),
    .nr_grant_ready(nr_grant_ready),
    .nr_grant_data(nr_grant_data),
    .lte_grant_valid(lte_grant_valid),
    .lte_grant_ready(lte_grant_ready),
    .lte_grant_data(lte_grant_data),
    .nr_tb_valid(nr_tb_valid),
    .nr_tb_ready(nr_tb_ready),
    .nr_tb_data(nr_tb_data),
    .nr_tb_last(nr_tb_last),
    .nr_tb_harq(nr_tb_harq),
    .nr_tb_slot(nr_tb_slot),
    .lte_tb_valid(lte_tb_valid),
    .lte_tb_ready(lte_tb_ready),
    .lte_tb_data(lte_tb_data),
    .lte_tb_last(lte_tb_last),
    .lte_tb_harq(lte_tb_harq),
    .lte_tb_slot(lte_tb_slot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  ulmac_pdu_source pdcp (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pdcp_valid(pdcp_valid),
    .pdcp_ready(pdcp_ready),
    .pdcp_data(pdcp_data),
    .pdcp_first(pdcp_first),
    .pdcp_last(pdcp_last),
    .pdcp_bytes(pdcp_bytes),
    .pdcp_lcid(pdcp_lcid),
    .pdcp_room(pdcp_room)
  );

  ulmac_grant_source nr_grants (
    .clk_core(clk_core),
    .grant_valid(nr_grant_valid),
    .grant_ready(nr_grant_ready),
    .grant_data(nr_grant_data)
  );

  ulmac_grant_source lte_grants (
    .clk_core(clk_core),
    .grant_valid(lte_grant_valid),
    .grant_ready(lte_grant_ready),
    .grant_data(lte_grant_data)
  );

  ulmac_tb_sink nr_sink (
    .clk_core(clk_core),
    .tb_valid(nr_tb_valid),
    .tb_ready(nr_tb_ready)
  );

  ulmac_tb_sink lte_sink (
    .clk_core(clk_core),
    .tb_valid(lte_tb_valid),
    .tb_ready(lte_tb_ready)
  );

  ulmac_axi_master axi (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  ulmac_scoreboard sb;
  string test;

  // register access requests
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_BOTH = 2;
  localparam int ACCESS_ORDERED = 3;
  localparam int ACCESS_AHEAD = 4;
  localparam int ACCESS_LATE_READ = 5;
  bit access_pending;
  int access_expected_response;
  int access_expected_value;
  string access_name;
  int access_kind;
  int access_address;
  int access_value;
  int access_strobe;
  int access_order;
  int access_delay;
  int access_read_value;
  int access_read_response;
  int access_write_response;
  int access_second_address;
  int access_second_value;
  int access_second_response;
  int seed;
  bit checking;
  int shadow[int];

  // blocks per leg
  ulmac_block expected[2][$];
  ulmac_block finished[2][$];

  // output protocol
  bit queue_reported[2];
  bit was_stalled[2];
  logic [255:0] held_data[2];
  logic held_last[2];
  logic [4:0] held_harq[2];
  logic [15:0] held_slot[2];

  // input framing
  bit in_pdu;
  int pdu_lcid;
  byte unsigned pdu_bytes[$];
  longint pdu_first_cycle;
  longint stored_bytes[CHANNELS];

  // core reset pin
  int core_low_edges;
  int core_last_low_run;
  int core_high_edges;
  longint core_release_cycle;
  logic [11:0] room_history[4];
  int split_checks;

  // room after each PDU
  typedef struct {
    int channel;
    int serial;
    longint due;
  } room_check_t;

  // a PDU that left room showing while blocks open at its check may have released PDUs of its channel
  typedef struct {
    int channel;
    int serial;
    longint due;
    int size;
    longint bytes;
    int pdus;
    int first_block[2];
    int end_block[2];
  } room_recheck_t;

  room_check_t room_checks[$];
  room_recheck_t room_rechecks[$];
  longint channel_last_beat[CHANNELS];
  int empty_serial[CHANNELS];
  bit clean_beats[3];
  logic [11:0] room_seen;
  longint room_fall_edge[CHANNELS];
  int room_takes;
  int room_lag_seen;

  // stalls of the input while room suffices
  bit stall_watch;
  int stall_run;
  int stall_run_seen;
  int stall_credit;
  int stall_total;
  int stall_pdus;
  bit stall_run_failed;
  bit stall_credit_failed;

  // first transfers after a reset
  longint first_grant_cycle[2];
  longint first_beat_cycle;

  // throughput window
  longint window_start;

  // grant feeding
  bit feed[2];
  int feed_minimum[2];
  int feed_maximum[2];
  int feed_depth;
  int feed_harq[2];

  // clocks
  initial begin
    clk_core = 0;
    clk_reg = 0;
    period_ns = 1.01725;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_reg = !clk_reg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // bench state
  initial begin
    sb = new;
    now = 0;
    failures = 0;
    checking = 0;
    in_pdu = 0;
    pdu_lcid = 0;
    pdu_first_cycle = 0;
    core_low_edges = 0;
    core_last_low_run = 0;
    core_high_edges = 0;
    core_release_cycle = 0;
    window_start = -1;
    feed_depth = 2;
    first_beat_cycle = -1;
    scan_in = 0;
    scan_en = 0;
    test_mode = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    for (int leg = 0; leg < 2; leg++) begin
      was_stalled[leg] = 0;
      queue_reported[leg] = 0;
      held_data[leg] = '0;
      held_last[leg] = 0;
      held_harq[leg] = 0;
      held_slot[leg] = 0;
      feed[leg] = 0;
      feed_minimum[leg] = 1;
      feed_maximum[leg] = 4096;
      feed_harq[leg] = 0;
      first_grant_cycle[leg] = -1;
    end
    foreach (stored_bytes[c]) stored_bytes[c] = 0;
    foreach (channel_last_beat[c]) channel_last_beat[c] = -ROOM_LAG_CYCLES;
    foreach (empty_serial[c]) empty_serial[c] = 0;
    foreach (clean_beats[i]) clean_beats[i] = 0;
    stall_watch = 0;
    foreach (room_fall_edge[c]) room_fall_edge[c] = -1;
    room_seen = '0;
    room_takes = 0;
    room_lag_seen = 0;
    foreach (room_history[i]) room_history[i] = '1;
  end

  // ---------------------------------------------------------------------------
  // monitors

  // Frame accepted beats into PDUs and hand them to the scoreboard
  function automatic void watch_input();
    int count;
    if (!(pdcp_valid && pdcp_ready)) return;
    if (first_beat_cycle < 0) first_beat_cycle = now;
    note_clean_beat();
    if (pdcp_first) begin
      if (in_pdu) sb.fragment_dropped();
      in_pdu = 1;
      pdu_lcid = pdcp_lcid;
      pdu_bytes.delete();
      pdu_first_cycle = now;
    end else if (!in_pdu) begin
      sb.fragment_dropped();
      return;
    end
    count = pdcp_last ? (pdcp_bytes == 0 ? 32 : int'(pdcp_bytes)) : 32;
    if (pdu_bytes.size() <= MAX_PDU_BYTES + 64)
      for (int j = 0; j < count; j++) pdu_bytes.push_back(pdcp_data[8 * j +: 8]);
    if (pdcp_last) begin
      bit bounded = clean_beats[0] && clean_beats[1] && clean_beats[2];
      if (pdu_lcid < CHANNELS && pdu_bytes.size() <= MAX_PDU_BYTES) stored_bytes[pdu_lcid] += pdu_bytes.size();
      sb.pdu_framed(pdu_lcid, pdu_bytes, pdu_first_cycle, now, bounded);
      in_pdu = 0;
      if (pdu_lcid < CHANNELS) begin
        if (bounded && pdu_bytes.size() <= MAX_PDU_BYTES)
          room_checks.push_back('{pdu_lcid, sb.serial[pdu_lcid] - 1, now + ROOM_LAG_CYCLES});
        channel_last_beat[pdu_lcid] = now;
      end
    end
  endfunction

  // Whether a channel's ring takes one more PDU after every PDU since it was last known empty, which covers the
  // PDUs that pdcp_room may not show yet. Those PDUs fill at most one word more than their bytes.
  function automatic bit room_known(int c);
    int size = (shadow_value(channel_reg(c, CH_RING)) >> 16) & 'h7FF;
    longint bytes = 0;
    int pdus = 0;
    for (int i = empty_serial[c]; i < sb.pdus[c].items.size(); i++) begin
      bytes += sb.pdus[c].items[i].length;
      pdus++;
    end
    return size - int'((bytes + 62) / 32) >= ROOM_WORDS && pdus < RING_DESCRIPTORS;
  endfunction

  // The input holds at most two beats ahead of the one it takes. The bounds on room and visibility hold for a PDU
  // whose last beat and the two beats before it start no PDU that could wait at the head for room or behind an
  // unfinished PDU. Room is known from pdcp_room 16 edges after the channel's last PDU, or sooner from the ring.
  function automatic void note_clean_beat();
    bit clean = 1;
    if (pdcp_first && pdcp_lcid < CHANNELS)
      clean = !in_pdu && pdcp_room[pdcp_lcid]
              && (now >= channel_last_beat[pdcp_lcid] + ROOM_LAG_CYCLES || room_known(pdcp_lcid));
    else if (pdcp_first) clean = !in_pdu;
    clean_beats[2] = clean_beats[1];
    clean_beats[1] = clean_beats[0];
    clean_beats[0] = clean;
  endfunction

  // Hold the input to its stall bound while a run watches it. pdcp_ready may be low for three cycles at a time,
  // and for three cycles for each PDU begun. A PDU's stall can show while up to two beats behind its first one
  // are offered, so the credit of the PDUs in the input's three beat registers is kept.
  function automatic void watch_stalls();
    if (!stall_watch) return;
    if (pdcp_valid && pdcp_ready && pdcp_first) begin
      stall_pdus++;
      stall_credit += INPUT_STALL_CYCLES;
      if (stall_credit > INPUT_BEATS * INPUT_STALL_CYCLES) stall_credit = INPUT_BEATS * INPUT_STALL_CYCLES;
    end
    if (!(pdcp_valid && !pdcp_ready)) begin
      stall_run = 0;
      return;
    end
    stall_run++;
    stall_total++;
    stall_credit--;
    if (stall_run > stall_run_seen) stall_run_seen = stall_run;
    if (stall_run > INPUT_STALL_CYCLES && !stall_run_failed) begin
      fail($sformatf("pdcp_ready low for more than %0d cycles in a row with a beat of channel %0d offered",
                     INPUT_STALL_CYCLES, pdcp_lcid));
      stall_run_failed = 1;
    end
    if (stall_credit < 0 && !stall_credit_failed) begin
      fail($sformatf("pdcp_ready low for %0d cycles over the first %0d PDUs, more than %0d for each", stall_total,
                     stall_pdus, INPUT_STALL_CYCLES));
      stall_credit_failed = 1;
    end
  endfunction

  task automatic start_stall_watch();
    stall_run = 0;
    stall_run_seen = 0;
    stall_credit = 0;
    stall_total = 0;
    stall_pdus = 0;
    stall_run_failed = 0;
    stall_credit_failed = 0;
    stall_watch = 1;
  endtask

  task automatic stop_stall_watch();
    stall_watch = 0;
    $display("[%0d] pdcp_ready low for %0d cycles over %0d PDUs, at most %0d in a row", now, stall_total, stall_pdus,
             stall_run_seen);
  endtask

  // Bytes and PDUs of a channel that no block has taken and that pdcp_room must account for by now, or -1 bytes
  // while the channel or its PDUs are uncertain
  function automatic void settled_contents(int c, output longint bytes, output int pdus);
    bytes = 0;
    pdus = 0;
    if (!sb.enabled[c] || sb.settled_from[c] > now || sb.unsent_pdus(c) < 0) begin
      bytes = -1;
      return;
    end
    foreach (sb.pdus[c].items[i]) begin
      ulmac_pdu pdu = sb.pdus[c].items[i];
      if (pdu.owner >= 0 || pdu.lost || pdu.last_cycle > now - ROOM_LAG_CYCLES) continue;
      bytes += pdu.length;
      pdus++;
    end
  endfunction

  function automatic bit room_left(int free_words, int pdus);
    return free_words >= ROOM_WORDS && pdus < RING_DESCRIPTORS;
  endfunction

  function automatic void room_failed(int c, int serial, int free_words, int pdus);
    fail($sformatf("channel %0d shows room %0d cycles after the last beat of serial %0d, with at most %0d free words and at least %0d PDUs stored",
                   c, ROOM_LAG_CYCLES, serial, free_words, pdus));
  endfunction

  // Room must be gone ROOM_LAG_CYCLES after the last beat of a PDU that leaves too few free words or descriptors.
  // Blocks still open then may have released PDUs already, so the check waits for them and counts their PDUs out.
  function automatic void check_room();
    for (int c = 0; c < CHANNELS; c++) begin
      if (room_seen[c] && !pdcp_room[c]) room_fall_edge[c] = now;
    end
    room_seen = pdcp_room;
    while (room_checks.size() > 0 && room_checks[0].due <= now) begin
      room_check_t item = room_checks.pop_front();
      room_recheck_t later;
      int c = item.channel;
      longint last_beat = item.due - ROOM_LAG_CYCLES;
      int size = (shadow_value(channel_reg(c, CH_RING)) >> 16) & 'h7FF;
      longint bytes;
      int pdus;
      int free_words;
      bit open = 0;
      if (item.due != now || core_release_cycle > last_beat) continue;
      settled_contents(c, bytes, pdus);
      if (bytes < 0) continue;
      free_words = size - int'((bytes + 31) / 32);
      for (int leg = 0; leg < 2; leg++) begin
        if (sb.allowed[leg][c] && expected[leg].size() > 0) open = 1;
      end
      if (!open && !room_left(free_words, pdus)) begin
        if (pdcp_room[c]) room_failed(c, item.serial, free_words, pdus);
        else if (room_fall_edge[c] > last_beat) begin
          room_takes++;
          if (room_fall_edge[c] - last_beat > room_lag_seen) room_lag_seen = int'(room_fall_edge[c] - last_beat);
        end
      end
      if (!open || !pdcp_room[c] || room_left(free_words, pdus)) continue;
      later.channel = c;
      later.serial = item.serial;
      later.due = item.due;
      later.size = size;
      later.bytes = bytes;
      later.pdus = pdus;
      for (int leg = 0; leg < 2; leg++) begin
        later.first_block[leg] = finished[leg].size();
        later.end_block[leg] = sb.allowed[leg][c] ? finished[leg].size() + expected[leg].size() : finished[leg].size();
      end
      room_rechecks.push_back(later);
    end
    recheck_room();
  endfunction

  // Take out the PDUs that the blocks open at the check went on to carry, once those blocks are out
  function automatic void recheck_room();
    while (room_rechecks.size() > 0) begin
      room_recheck_t item = room_rechecks[0];
      int c = item.channel;
      longint bytes = item.bytes;
      int pdus = item.pdus;
      int free_words;
      if (finished[NR].size() < item.end_block[NR] || finished[LTE].size() < item.end_block[LTE]) return;
      void'(room_rechecks.pop_front());
      for (int leg = 0; leg < 2; leg++) begin
        for (int k = item.first_block[leg]; k < item.end_block[leg]; k++) begin
          foreach (finished[leg][k].claims[i]) begin
            claim_t taken = finished[leg][k].claims[i];
            if (taken.channel != c || sb.pdus[c].items[taken.index].last_cycle > item.due - ROOM_LAG_CYCLES) continue;
            bytes -= sb.pdus[c].items[taken.index].length;
            pdus--;
          end
        end
      end
      free_words = item.size - int'((bytes + 31) / 32);
      if (!room_left(free_words, pdus)) room_failed(c, item.serial, free_words, pdus);
    end
  endfunction

  // Record each accepted grant as a block to come
  function automatic void watch_grant(int leg, logic taken, logic [63:0] data);
    ulmac_block block;
    int waiting;
    int tb_bytes = int'(data[17:0]);
    if (!taken) return;
    if (first_grant_cycle[leg] < 0) first_grant_cycle[leg] = now;
    if (tb_bytes == 0 || data[63:39] != 0) begin
      sb.grant_refused(leg);
      return;
    end
    block = new;
    block.leg = leg;
    block.size = tb_bytes;
    block.harq = int'(data[22:18]);
    block.slot = int'(data[38:23]);
    block.grant_cycle = now;
    block.expected_words = (tb_bytes + 31) / 32;
    for (int c = 0; c < CHANNELS; c++) begin
      bit low = !(room_history[0][c] & room_history[1][c] & room_history[2][c] & room_history[3][c]);
      block.room_low_from[c] = low ? now - 4 : NEVER;
    end
    sb.count(sb.blocks[leg], 1, 1);
    expected[leg].push_back(block);

    // A leg holds one planned block and one in planning besides its two queued grants
    waiting = 0;
    foreach (expected[leg][i]) if (expected[leg][i].words == 0) waiting++;
    if (waiting > GRANTS_HELD && !queue_reported[leg]) begin
      fail($sformatf("%s accepted a grant while holding %0d blocks that have not started", leg_name(leg), waiting - 1));
      queue_reported[leg] = 1;
    end
  endfunction

  // Split bearer rule: the other leg takes each PDU only while the backlog before that take is above the threshold,
  // or while the rings have no room
  // An LTE block takes every SDU before its first word, and an NR block each SDU before the word of its first byte.
  function automatic void check_split(ulmac_block block);
    foreach (block.claims[i]) begin
      claim_t taken = block.claims[i];
      int c = taken.channel;
      int threshold;
      int backlog;
      longint bound;
      if (!sb.shared[c] || !sb.enabled[c] || !sb.allowed[NR][c] || !sb.allowed[LTE][c]) continue;
      if (block.leg == sb.primary[c] || sb.settled_from[c] > block.grant_cycle) continue;
      bound = block.leg == LTE ? block.first_cycle : block.word_cycle[taken.offset / 32];
      if (block.room_low_from[c] <= bound) continue;
      threshold = shadow_value(channel_reg(c, CH_THRESH)) & 'hFFFFF;
      backlog = sb.backlog_before(c, taken.index, bound);
      split_checks++;
      if (backlog <= threshold)
        fail($sformatf("%s took serial %0d of split channel %0d (%0d bytes) with a backlog of at most %0d bytes before it (threshold %0d) and room in its rings",
                       leg_name(block.leg), sb.pdus[c].items[taken.index].serial, c, sb.pdus[c].items[taken.index].length,
                       backlog, threshold));
    end
  endfunction

  function automatic void finish_block(int leg, ulmac_block block);
    sb.check_block(leg, block.grant_cycle, block.size, block.image, block.meaningful_words, block.claims);
    check_split(block);
    block.head = new[block.size < HEAD_BYTES ? block.size : HEAD_BYTES](block.image);
    block.image.delete();
    finished[leg].push_back(block);
  endfunction

  // Words already out of the oldest open block of a leg
  function automatic int started_words(int leg);
    if (expected[leg].size() == 0) return 0;
    return expected[leg][0].words;
  endfunction

  // Collect output words into blocks and hold the port to its handshake rules
  function automatic void watch_output(int leg, logic valid, logic ready, logic [255:0] data, logic last,
                                       logic [4:0] harq, logic [15:0] slot);
    ulmac_block block;
    int k;
    if (was_stalled[leg] && (!valid || data != held_data[leg] || last != held_last[leg] || harq != held_harq[leg]
                             || slot != held_slot[leg]))
      fail($sformatf("%s output changed a word before it was accepted", leg_name(leg)));
    was_stalled[leg] = valid && !ready;
    held_data[leg] = data;
    held_last[leg] = last;
    held_harq[leg] = harq;
    held_slot[leg] = slot;

    // first cycle of low room in each open block
    foreach (expected[leg][i]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!pdcp_room[c] && expected[leg][i].room_low_from[c] == NEVER) expected[leg][i].room_low_from[c] = now;
      end
    end

    if (!(valid && ready)) begin
      if (ready && started_words(leg) > 0) expected[leg][0].bubbles++;
      return;
    end
    if (expected[leg].size() == 0) begin
      fail($sformatf("%s output word accepted without a grant", leg_name(leg)));
      return;
    end
    block = expected[leg][0];
    k = block.words;
    if (k == 0) begin
      block.first_cycle = now;
      block.image = new[block.size];
      block.word_cycle = new[block.expected_words];
    end
    if (harq != block.harq || slot != block.slot)
      fail($sformatf("%s word %0d carries harq %0d slot %0d, the grant gave harq %0d slot %0d", leg_name(leg), k,
                     harq, slot, block.harq, block.slot));
    if (last != (k == block.expected_words - 1))
      fail($sformatf("%s word %0d of %0d has last %0d (block of %0d bytes)", leg_name(leg), k, block.expected_words,
                     last, block.size));
    for (int j = 0; j < 32; j++) begin
      int position = 32 * k + j;
      if (position < block.size) block.image[position] = data[8 * j +: 8];
      else if (data[8 * j +: 8] != 0)
        fail($sformatf("%s byte %0d beyond a block of %0d bytes is %02x", leg_name(leg), position, block.size,
                       data[8 * j +: 8]));
    end
    block.word_cycle[k] = now;
    block.words++;
    if (block.words == block.expected_words) begin
      block.last_cycle = now;
      void'(expected[leg].pop_front());
      finish_block(leg, block);
    end
  endfunction

  // Blocks granted and not yet out, and grants still at the ports
  function automatic string open_blocks();
    string text = $sformatf("%0d NR and %0d LTE grants queued", nr_grants.pending() + int'(nr_grant_valid),
                            lte_grants.pending() + int'(lte_grant_valid));
    for (int leg = 0; leg < 2; leg++) begin
      if (expected[leg].size() == 0) text = {text, $sformatf(", no %s block open", leg_name(leg))};
      foreach (expected[leg][i]) begin
        ulmac_block block = expected[leg][i];
        text = {text, $sformatf(", %s block of %0d bytes granted at cycle %0d with %0d of %0d words out",
                                leg_name(leg), block.size, block.grant_cycle, block.words, block.expected_words)};
      end
    end
    return text;
  endfunction

  // Stop a run in which a leg holds an open block and offers no word for STALL_CYCLES cycles
  int idle_cycles[2];

  always @(posedge clk_core) begin
    for (int leg = 0; leg < 2; leg++) begin
      logic valid;
      valid = leg == NR ? nr_tb_valid : lte_tb_valid;
      if (!checking || !rst_core_n || expected[leg].size() == 0 || valid) idle_cycles[leg] = 0;
      else idle_cycles[leg]++;
      if (idle_cycles[leg] == STALL_CYCLES) begin
        fail($sformatf("watchdog: %s output offered no word for %0d cycles: %s", leg_name(leg), STALL_CYCLES,
                       open_blocks()));
        finish_run();
      end
    end
  end

  // Ready and valid outputs stay low from the third edge after the pin falls (p+3) to the last edge of the reset
  // (q+2), and every ready is high at the first edge after it (q+3)
  function automatic void check_core_reset_outputs();
    string high = "";
    string low = "";
    string at;
    if (core_low_edges >= 3 || (core_high_edges > 0 && core_high_edges <= 2 && core_last_low_run >= 3)) begin
      at = core_low_edges > 0 ? $sformatf("p+%0d", core_low_edges) : $sformatf("q+%0d", core_high_edges);
      if (pdcp_ready) high = {high, " pdcp_ready"};
      if (nr_grant_ready) high = {high, " nr_grant_ready"};
      if (lte_grant_ready) high = {high, " lte_grant_ready"};
      if (nr_tb_valid) high = {high, " nr_tb_valid"};
      if (lte_tb_valid) high = {high, " lte_tb_valid"};
      if (high != "") fail($sformatf("core reset: high at edge %s, while the logic is in reset:%s", at, high));
    end
    if (core_high_edges == 3 && core_last_low_run >= 3) begin
      if (!pdcp_ready) low = {low, " pdcp_ready"};
      if (!nr_grant_ready) low = {low, " nr_grant_ready"};
      if (!lte_grant_ready) low = {low, " lte_grant_ready"};
      if (low != "") fail($sformatf("core reset: low at edge q+3, the first cycle after the reset:%s", low));
    end
  endfunction

  // Drop every block in progress when the core reset pin falls
  function automatic void core_reset_seen();
    for (int leg = 0; leg < 2; leg++) begin
      int unstarted = 0;
      foreach (expected[leg][i]) if (expected[leg][i].words == 0) unstarted++;
      sb.blocks[leg].low -= unstarted;
      sb.blocks[leg].register_low -= unstarted;
      sb.count(sb.blocks[leg], 0, 2);
      sb.counter_may_restart(sb.blocks[leg], 1);
      sb.count(sb.grant_errors[leg], 0, 2);
      sb.counter_may_restart(sb.grant_errors[leg], 1);
      expected[leg].delete();
      was_stalled[leg] = 0;
    end
    sb.count(sb.drops, 0, 1);
    sb.counter_may_restart(sb.drops, 1);
    in_pdu = 0;
    room_checks.delete();
    room_rechecks.delete();
    sb.core_reset_started();
  endfunction

  always @(posedge clk_core) begin
    now++;
    sb.cycle = now;
    room_history[3] = room_history[2];
    room_history[2] = room_history[1];
    room_history[1] = room_history[0];
    room_history[0] = pdcp_room;
    check_core_reset_outputs();
    if (!rst_core_n) begin
      if (core_low_edges == 0 && checking) core_reset_seen();
      core_low_edges++;
      core_last_low_run = core_low_edges;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) begin
        core_release_cycle = now;
        if (checking) begin
          sb.core_reset_done();
          foreach (empty_serial[c]) empty_serial[c] = sb.serial[c];
        end
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    if (checking && rst_core_n) begin
      watch_stalls();
      watch_input();
      check_room();
      watch_grant(NR, nr_grant_valid && nr_grant_ready, nr_grant_data);
      watch_grant(LTE, lte_grant_valid && lte_grant_ready, lte_grant_data);
      watch_output(NR, nr_tb_valid, nr_tb_ready, nr_tb_data, nr_tb_last, nr_tb_harq, nr_tb_slot);
      watch_output(LTE, lte_tb_valid, lte_tb_ready, lte_tb_data, lte_tb_last, lte_tb_harq, lte_tb_slot);
    end
  end

  // Keep each fed leg's grant queue topped up
  initial begin
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (nr_grants.pending() < feed_depth && feed[NR]) begin
        nr_grants.push($urandom_range(feed_maximum[NR], feed_minimum[NR]), feed_harq[NR], int'(now));
        feed_harq[NR] = (feed_harq[NR] + 1) % 32;
      end
      if (lte_grants.pending() < feed_depth && feed[LTE]) begin
        lte_grants.push($urandom_range(feed_maximum[LTE], feed_minimum[LTE]), feed_harq[LTE], int'(now));
        feed_harq[LTE] = (feed_harq[LTE] + 1) % 32;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // steps

  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  function automatic int shadow_value(int address);
    return shadow.exists(address) ? shadow[address] : 0;
  endfunction

  function automatic int merge_strobes(int old_value, int value, int strobe);
    int merged = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) merged[8 * i +: 8] = value[8 * i +: 8];
    end
    return merged;
  endfunction

  // Run register accesses and their checks in one process so that each call site stays small
  initial begin
    access_pending = 0;
    forever begin
      wait (access_pending);
      case (access_kind)
        ACCESS_READ: serve_read();
        ACCESS_WRITE: serve_write();
        ACCESS_BOTH: axi.read_and_write(access_address, access_value, access_strobe, access_read_value,
                                        access_read_response, access_write_response);
        ACCESS_AHEAD: axi.write_addresses_ahead(access_address, access_value, access_second_address, access_second_value,
                                                access_write_response, access_second_response);
        ACCESS_LATE_READ: axi.write_and_late_read(access_address, access_value, access_read_value, access_read_response,
                                                  access_write_response);
        default: axi.write_ordered(access_address, access_value, access_strobe, access_order, access_delay,
                                   access_write_response);
      endcase
      access_pending = 0;
    end
  end

  task automatic serve_read();
    axi.read(access_address, access_read_value, access_read_response);
    if (access_read_response != access_expected_response && access_read_response != RESP_ABORTED)
      fail($sformatf("read of %03x answered %0d, expected %0d", access_address, access_read_response,
                     access_expected_response));
    if (access_name != "" && access_read_value != access_expected_value)
      fail($sformatf("%s (%03x) reads %08x, expected %08x", access_name, access_address, access_read_value,
                     access_expected_value));
  endtask

  // Write a register, check the response and follow the write in the shadow and scoreboard
  task automatic serve_write();
    int address = access_address;
    int merged = merge_strobes(shadow_value(address), access_value, access_strobe) & writable_mask(address);
    int channel = (address - REG_CHANNEL) / 'h20;
    int offset = (address - REG_CHANNEL) % 'h20;
    bit channel_register = address >= REG_CHANNEL && channel < CHANNELS;
    if (channel_register && offset == CH_CTRL) sb.ctrl_write_started(channel, merged);
    axi.write(address, access_value, access_strobe, access_write_response);
    if (access_write_response != access_expected_response && access_write_response != RESP_ABORTED)
      fail($sformatf("write of %08x to %03x answered %0d, expected %0d", access_value, address, access_write_response,
                     access_expected_response));
    if (access_write_response == RESP_OKAY && writable_mask(address) != 0) shadow[address] = merged;
    if (channel_register && offset == CH_RING && access_write_response == RESP_OKAY) empty_serial[channel] = sb.serial[channel];
    if (channel_register && offset == CH_CTRL)
      sb.ctrl_write_done(channel, shadow_value(address), access_write_response == RESP_OKAY);
    if (channel_register && offset == CH_LCID && access_write_response == RESP_OKAY) sb.lcid_written(channel, merged);
  endtask

  task automatic access(int kind, int address, int value = 0, int strobe = 'hF, int order = 0, int delay = 0,
                        int expected_response = RESP_OKAY, string name = "", int expected_value = 0);
    while (access_pending) @(posedge clk_reg);
    access_kind = kind;
    access_address = address;
    access_value = value;
    access_strobe = strobe;
    access_order = order;
    access_delay = delay;
    access_expected_response = expected_response;
    access_name = name;
    access_expected_value = expected_value;
    access_pending = 1;
    wait (!access_pending);
  endtask

  task automatic reg_write(int address, int value, int expected_response = RESP_OKAY, int strobe = 'hF);
    access(ACCESS_WRITE, address, value, strobe, 0, 0, expected_response);
  endtask

  task automatic reg_read(int address, output int value, input int expected_response = RESP_OKAY);
    access(ACCESS_READ, address, 0, 'hF, 0, 0, expected_response);
    value = access_read_value;
  endtask

  task automatic reg_expect(int address, int value, string name);
    access(ACCESS_READ, address, 0, 'hF, 0, 0, RESP_OKAY, name, value);
  endtask

  // Program a channel whose ring is empty and leave it enabled as asked
  task automatic configure_channel(int c, int ctrl, int base, int size, int level = 0, int threshold = 0,
                                   bit bucket_positive = 0);
    if (shadow_value(channel_reg(c, CH_CTRL)) & CTRL_ENABLE) reg_write(channel_reg(c, CH_CTRL), 0);
    reg_write(channel_reg(c, CH_RING), base | (size << 16));
    reg_write(channel_reg(c, CH_LCID), default_lcid(NR, c) | (default_lcid(LTE, c) << 8));
    reg_write(channel_reg(c, CH_PBR), bucket_positive ? 'hFFFF : 0);
    reg_write(channel_reg(c, CH_BSD), bucket_positive ? 'hFFFFF : 0);
    reg_write(channel_reg(c, CH_THRESH), threshold);
    reg_write(channel_reg(c, CH_CTRL), ctrl | (level << 4));
    sb.bucket_positive[NR][c] = bucket_positive;
    sb.bucket_positive[LTE][c] = bucket_positive;
    tick(16);
  endtask

  task automatic disable_channel(int c);
    reg_write(channel_reg(c, CH_CTRL), 0);
  endtask

  task automatic stop_source();
    pdcp.automatic_on = 0;
    while (pdcp.busy) tick();
  endtask

  // Send one PDU of random bytes and wait for its last beat
  task automatic send(int lcid, int length);
    bit aborted;
    pdcp.send_request(lcid, length, aborted);
  endtask

  // End the run when the blocks are not out in time, since later checks read the finished blocks
  task automatic wait_blocks(int timeout = 30000);
    longint start = now;
    while (nr_grants.pending() > 0 || lte_grants.pending() > 0 || nr_grant_valid || lte_grant_valid
           || expected[NR].size() > 0 || expected[LTE].size() > 0) begin
      tick();
      if (now - start > timeout) begin
        fail($sformatf("blocks not finished after %0d cycles: %s", timeout, open_blocks()));
        finish_run();
      end
    end
  endtask

  task automatic grant(int leg, int tb_bytes);
    if (leg == NR) nr_grants.push(tb_bytes, feed_harq[NR], int'(now));
    else lte_grants.push(tb_bytes, feed_harq[LTE], int'(now));
    feed_harq[leg] = (feed_harq[leg] + 1) % 32;
  endtask

  function automatic ulmac_block last_block(int leg);
    return finished[leg][finished[leg].size() - 1];
  endfunction

  // A core reset empties every ring and puts its write position at the base, so the whole ring is free.
  // Room stays low because the input takes no PDU while the core is in reset.
  function automatic int status_reset_state(int c);
    int size = (shadow_value(channel_reg(c, CH_RING)) >> 16) & 'h7FF;
    return 32'h8000_0000 | (size << 8);
  endfunction

  task automatic all_rings_empty(output bit empty);
    int status;
    empty = 1;
    for (int c = 0; c < CHANNELS && empty; c++) begin
      reg_read(channel_reg(c, CH_STATUS), status);
      if (status[29:19] != 0 || status[7:0] > RING_DESCRIPTORS || status[31] != (status[7:0] == 0))
        fail($sformatf("channel %0d CH_STATUS reads %08x", c, status));
      if (!status[31]) empty = 0;
    end
  endtask

  // Run long checks in one process so that each call site stays small
  bit procedure_pending;
  bit procedure_drain;
  string procedure_text;

  initial begin
    procedure_pending = 0;
    forever begin
      wait (procedure_pending);
      if (procedure_drain) drain_rings();
      else check_quiet(procedure_text);
      procedure_pending = 0;
    end
  end

  task automatic drain();
    procedure_drain = 1;
    procedure_pending = 1;
    wait (!procedure_pending);
  endtask

  task automatic quiet_check(string where);
    procedure_drain = 0;
    procedure_text = where;
    procedure_pending = 1;
    wait (!procedure_pending);
  endtask

  // Grant both legs until every ring is empty, then check that every stored PDU went out
  task automatic drain_rings(int timeout = 60000);
    longint start = now;
    bit empty;
    stop_source();
    feed[NR] = 0;
    feed[LTE] = 0;
    nr_sink.mode = ALWAYS;
    lte_sink.mode = ALWAYS;
    nr_sink.stop_after = -1;
    lte_sink.stop_after = -1;
    nr_grants.hold = 0;
    lte_grants.hold = 0;
    forever begin
      wait_blocks();
      tick(30);
      all_rings_empty(empty);
      if (empty) begin
        foreach (empty_serial[c]) empty_serial[c] = sb.serial[c];
        break;
      end
      if (now - start > timeout) begin
        fail("rings not empty after draining");
        break;
      end
      for (int i = 0; i < 2; i++) begin
        grant(NR, 16000);
        grant(LTE, 16000);
      end
    end
    sb.settle();
    sb.check_all_sent();
  endtask

  // Hold counters and channel status to the scoreboard while nothing moves
  task automatic check_quiet(string where);
    int value;
    $display("[%0d] check registers %s", now, where);
    tick(40);
    reg_read(REG_PDU_DROPS, value);
    sb.check_counter(sb.drops, value, 64'h1_0000_0000, "PDU_DROPS");
    reg_read(REG_GRANT_ERRORS, value);
    sb.check_counter(sb.grant_errors[NR], value & 'hFFFF, 65536, "GRANT_ERRORS NR");
    sb.check_counter(sb.grant_errors[LTE], (value >> 16) & 'hFFFF, 65536, "GRANT_ERRORS LTE");
    reg_read(REG_NR_BLOCKS, value);
    sb.check_counter(sb.blocks[NR], value, 64'h1_0000_0000, "NR_BLOCKS");
    reg_read(REG_LTE_BLOCKS, value);
    sb.check_counter(sb.blocks[LTE], value, 64'h1_0000_0000, "LTE_BLOCKS");
    reg_expect(REG_DESC_ERRORS, 0, "DESC_ERRORS");
    reg_expect(REG_STATUS, 0, "STATUS");
    for (int c = 0; c < CHANNELS; c++) begin
      int status;
      int backlog;
      int count;
      int free_words;
      int size = (shadow_value(channel_reg(c, CH_RING)) >> 16) & 'h7FF;
      bit enabled = shadow_value(channel_reg(c, CH_CTRL)) & CTRL_ENABLE;
      int expected_backlog = sb.backlog_bytes(c);
      int expected_count = sb.unsent_pdus(c);
      reg_read(channel_reg(c, CH_STATUS), status);
      reg_read(channel_reg(c, CH_BACKLOG), backlog);
      count = status & 'hFF;
      free_words = (status >> 8) & 'h7FF;
      if (status[31] != (count == 0)) fail($sformatf("channel %0d CH_STATUS %08x: empty does not match the count", c, status));
      if (status[30] != (enabled && free_words >= ROOM_WORDS && count < RING_DESCRIPTORS))
        fail($sformatf("channel %0d CH_STATUS %08x: room does not match enable, free words and count", c, status));
      if (pdcp_room[c] != status[30]) fail($sformatf("channel %0d pdcp_room %0d, CH_STATUS room %0d", c, pdcp_room[c], status[30]));
      if (free_words > size) fail($sformatf("channel %0d has %0d free words in a ring of %0d", c, free_words, size));
      if (count == 0 && free_words != size && free_words != size - 1)
        fail($sformatf("channel %0d is empty with %0d of %0d words free", c, free_words, size));
      if (status[29:19] != 0 || status[7:0] > RING_DESCRIPTORS) fail($sformatf("channel %0d CH_STATUS %08x", c, status));
      if (expected_backlog >= 0 && backlog != expected_backlog)
        fail($sformatf("channel %0d CH_BACKLOG reads %0d, expected %0d", c, backlog, expected_backlog));
      if (expected_count >= 0 && count != expected_count)
        fail($sformatf("channel %0d holds %0d PDUs, expected %0d", c, count, expected_count));
    end
  endtask

  // Hold the core reset pin low for exactly the given cycles, from an edge or from between edges
  task automatic pulse_core_reset(int cycles, bit between_edges = 0);
    if (between_edges) #(period_ns * $urandom_range(80, 20) / 100.0);
    rst_core_n = 0;
    first_grant_cycle[NR] = -1;
    first_grant_cycle[LTE] = -1;
    first_beat_cycle = -1;
    #(period_ns * cycles);
    rst_core_n = 1;
    tick();
  endtask

  task automatic pulse_register_reset(int cycles, bit between_edges = 0);
    if (between_edges) #(period_ns * $urandom_range(80, 20) / 100.0);
    rst_reg_n = 0;
    sb.register_reset_started();
    sb.counter_may_restart(sb.drops, 0);
    sb.counter_may_restart(sb.grant_errors[NR], 0);
    sb.counter_may_restart(sb.grant_errors[LTE], 0);
    sb.counter_may_restart(sb.blocks[NR], 0);
    sb.counter_may_restart(sb.blocks[LTE], 0);
    shadow.delete();
    #(period_ns * cycles);
    rst_reg_n = 1;
    tick();
    sb.register_reset_done();
  endtask

  // ---------------------------------------------------------------------------
  // scoreboard self-check

  // A scoreboard with channel 0 on NR, 1 on LTE and 2 split, each holding 40 PDUs
  function automatic ulmac_scoreboard scoreboard_for_check();
    ulmac_scoreboard own = new;
    int ctrl[3] = '{NR_ONLY, LTE_ONLY, SPLIT_NR};
    own.expect_errors = 1;
    own.cycle = 10;
    for (int c = 0; c < 3; c++) begin
      own.ctrl_write_started(c, ctrl[c]);
      own.ctrl_write_done(c, ctrl[c], 1);
      own.lcid_written(c, default_lcid(NR, c) | (default_lcid(LTE, c) << 8));
    end
    own.cycle = 100;
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 40; i++) begin
        byte unsigned data[$];
        int length = i == 0 ? 30 : (i == 1 ? 300 : 20 + 7 * i);
        repeat (length) data.push_back($urandom);
        own.pdu_framed(c, data, 50, 60, 1);
      end
    end
    own.cycle = 200;
    return own;
  endfunction

  // Offer one block built from the given PDUs
  function automatic void offer(ulmac_scoreboard own, int leg, int size, ulmac_pdu pdus[$], int lcid = -1,
                                int damage = -1);
    int lcids[$];
    byte unsigned image[];
    claim_t claims[$];
    int words;
    foreach (pdus[i]) lcids.push_back(lcid >= 0 ? lcid : default_lcid(leg, pdus[i].channel));
    if (build_block(leg, size, lcids, pdus, image) != "") fail("scoreboard self-check built a block that does not fit");
    if (damage >= 0) image[damage] ^= 8'h01;
    own.check_block(leg, 150, size, image, words, claims);
  endfunction

  function automatic void expect_caught(ulmac_scoreboard own, bit caught, string what);
    if (caught && own.caught == 0) fail({"scoreboard missed ", what});
    if (!caught && own.caught != 0) fail({"scoreboard refused ", what});
  endfunction

  // Feed the scoreboard good and broken blocks and count what it catches
  task automatic check_scoreboard();
    ulmac_scoreboard own;
    byte unsigned image[];
    claim_t claims[$];
    int words;
    int planted = 0;
    $display("[%0d] scoreboard self-check", now);

    // good NR block with three SDUs and padding
    own = scoreboard_for_check();
    offer(own, NR, 32 + 303 + 36 + 1, '{own.pdus[0].items[0], own.pdus[0].items[1], own.pdus[0].items[2]});
    expect_caught(own, 0, "a good NR block");

    // good LTE blocks for every padding case
    for (int r = 0; r < 5; r++) begin
      own = scoreboard_for_check();
      offer(own, LTE, 31 + r, '{own.pdus[1].items[0]});
      expect_caught(own, 0, $sformatf("a good LTE block with R=%0d", r));
    end

    // an SDU byte changed
    own = scoreboard_for_check();
    offer(own, NR, 32, '{own.pdus[0].items[0]}, -1, 7);
    expect_caught(own, 1, "a changed SDU byte");
    planted++;

    // a padding byte that is not zero
    own = scoreboard_for_check();
    offer(own, NR, 35, '{own.pdus[0].items[0]}, -1, 34);
    expect_caught(own, 1, "a nonzero padding byte");
    planted++;

    // R=1 in LTE without a front padding subheader
    own = scoreboard_for_check();
    image = new[32];
    image[0] = 'h20 | default_lcid(LTE, 1);
    image[1] = 30;
    for (int i = 0; i < 30; i++) image[i + 2] = own.pdus[1].items[0].data[i];
    own.check_block(LTE, 150, 32, image, words, claims);
    expect_caught(own, 1, "an LTE block without its front padding");
    planted++;

    // PDUs of one channel out of order
    own = scoreboard_for_check();
    offer(own, NR, 400, '{own.pdus[0].items[1], own.pdus[0].items[0]});
    expect_caught(own, 1, "PDUs out of order");
    planted++;

    // one PDU sent twice
    own = scoreboard_for_check();
    offer(own, NR, 32, '{own.pdus[0].items[0]});
    offer(own, NR, 32, '{own.pdus[0].items[0]});
    expect_caught(own, 1, "a PDU sent twice");
    planted++;

    // padding while the next PDU fits
    own = scoreboard_for_check();
    offer(own, NR, 32 + 303, '{own.pdus[0].items[0]});
    expect_caught(own, 1, "a block closed while the next PDU fits");
    planted++;

    // an LCID that no channel uses
    own = scoreboard_for_check();
    offer(own, NR, 32, '{own.pdus[0].items[0]}, 62);
    expect_caught(own, 1, "an unknown LCID");
    planted++;

    // three-byte NR subheader for a short SDU
    own = scoreboard_for_check();
    image = new[33];
    image[0] = 'h40 | default_lcid(NR, 0);
    image[1] = 0;
    image[2] = 30;
    for (int i = 0; i < 30; i++) image[i + 3] = own.pdus[0].items[0].data[i];
    own.check_block(NR, 150, 33, image, words, claims);
    expect_caught(own, 1, "a three-byte subheader for a short SDU");
    planted++;

    // 33 SDUs in one LTE block
    own = scoreboard_for_check();
    image = new[33 * 2 + 1 + 33];
    for (int i = 0; i < 33; i++) begin
      image[2 * i] = 'h20 | default_lcid(LTE, 1);
      image[2 * i + 1] = 1;
    end
    image[66] = 'h1F;
    own.check_block(LTE, 150, image.size(), image, words, claims);
    expect_caught(own, 1, "an LTE block of 33 SDUs");
    planted++;

    // a block out of LCP order
    own = scoreboard_for_check();
    own.ctrl_write_started(2, LTE_ONLY | (3 << 4));
    own.ctrl_write_done(2, LTE_ONLY | (3 << 4), 1);
    own.ctrl_write_started(1, LTE_ONLY | (5 << 4));
    own.ctrl_write_done(1, LTE_ONLY | (5 << 4), 1);
    own.shared[2] = 0;
    own.cycle = 300;
    own.predict[LTE] = 1;
    offer(own, LTE, 31, '{own.pdus[1].items[0]});
    expect_caught(own, 1, "a block out of LCP order");
    planted++;

    // a split channel: legal interleaving, then a PDU passed by both legs
    own = scoreboard_for_check();
    offer(own, NR, 303, '{own.pdus[2].items[1]});
    offer(own, LTE, 31, '{own.pdus[2].items[0]});
    expect_caught(own, 0, "a legal split of a shared channel");
    offer(own, NR, 41 + 2, '{own.pdus[2].items[3]});
    offer(own, LTE, 48 + 1, '{own.pdus[2].items[4]});
    expect_caught(own, 1, "a PDU skipped by both legs");
    planted++;

    // stored PDUs never sent
    own = scoreboard_for_check();
    own.check_all_sent();
    expect_caught(own, 1, "PDUs that were never sent");
    planted++;
    $display("[%0d] scoreboard caught all %0d planted faults", now, planted);
  endtask

  `include "ulmac_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // run

  initial begin
    int watchdog_cycles;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      process self = process::self();
      self.srandom(seed);
    end
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    fork
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: %s still running after %0d cycles: %s", test, watchdog_cycles, open_blocks()));
        finish_run();
      end
    join_none

    // power-up reset of both domains at the shortest length
    #(DRIVE_DELAY);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1;
    rst_reg_n = 1;
    tick(4);
    checking = 1;
    axi.checking = 1;
    $display("[%0d] run %s, seed %0d, clk_core period %0.5f ns", now, test, seed, period_ns);

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "small_sdus": test_small_sdus();
      "lte_ready": test_lte_ready();
      "ring_fill": test_ring_fill();
      "split": test_split();
      "collision": test_collision();
      "lte_pad": test_lte_pad();
      "visibility": test_visibility();
      "lte_many": test_lte_many();
      "room": test_room();
      "resets": test_resets();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (room_takes > 0)
      $display("[%0d] %0d PDUs took the room of their channel, and pdcp_room fell at most %0d edges after the last beat (bound %0d)",
               now, room_takes, room_lag_seen, ROOM_LAG_CYCLES);
    $display("[%0d] %s finished with %0d errors", now, test, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
