// PDU source for the PDCP input

module ulmac_pdu_source (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         pdcp_valid,
  input  logic         pdcp_ready,
  output logic [255:0] pdcp_data,
  output logic         pdcp_first,
  output logic         pdcp_last,
  output logic [4:0]   pdcp_bytes,
  output logic [3:0]   pdcp_lcid,
  input  logic [11:0]  pdcp_room
);
  timeunit 1ns;
  timeprecision 1ps;
  import ulmac_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.1;

  bit taken;
  longint last_beat[CHANNELS];

  // settings of the automatic source
  bit automatic_on;
  bit busy;
  bit [11:0] channel_mask;
  int minimum_length;
  int maximum_length;
  int gap_percent;
  int stall_limit;
  int abort_limit;
  int pdus_sent;

  // start values
  initial begin
    pdcp_valid = 0;
    pdcp_data = '0;
    pdcp_first = 0;
    pdcp_last = 0;
    pdcp_bytes = 0;
    pdcp_lcid = 0;
    taken = 0;
    automatic_on = 0;
    busy = 0;
    channel_mask = '1;
    minimum_length = 1;
    maximum_length = MAX_PDU_BYTES;
    gap_percent = 0;
    stall_limit = 0;
    abort_limit = 20000;
    pdus_sent = 0;
    foreach (last_beat[c]) last_beat[c] = -ROOM_LAG_CYCLES;
  end

  // sample the handshake
  always @(posedge clk_core) taken = pdcp_valid && pdcp_ready;

  // Offer one beat and wait for it, giving up when the core reset pin falls
  task automatic send_beat(bit first, bit last, int bytes, int lcid, logic [255:0] data, output bit aborted);
    int stalled = 0;
    aborted = 0;
    pdcp_valid = 1;
    pdcp_first = first;
    pdcp_last = last;
    pdcp_bytes = bytes[4:0];
    pdcp_lcid = lcid[3:0];
    pdcp_data = data;
    do begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (!taken) stalled++;
      if (stall_limit > 0 && stalled == stall_limit)
        fail($sformatf("PDCP input held a beat of channel %0d for %0d cycles", lcid, stalled));
      if (!rst_core_n && !taken) begin
        aborted = 1;
        break;
      end
      if (stalled >= abort_limit) begin
        fail($sformatf("PDCP input refused a beat of channel %0d for %0d cycles", lcid, stalled));
        aborted = 1;
        break;
      end
    end while (!taken);
    pdcp_valid = 0;
    pdcp_first = 0;
    pdcp_last = 0;
  endtask

  // Send a whole PDU, with idle cycles between beats when asked
  task automatic send_pdu(int lcid, byte unsigned data[], output bit aborted);
    int beats = (data.size() + 31) / 32;
    aborted = 0;
    for (int b = 0; b < beats && !aborted; b++) begin
      logic [255:0] word = '0;
      bit last = b == beats - 1;
      for (int j = 0; j < 32 && 32 * b + j < data.size(); j++) word[8 * j +: 8] = data[32 * b + j];
      send_beat(b == 0, last, last ? data.size() % 32 : 0, lcid, word, aborted);
      if (last && !aborted && lcid < CHANNELS) last_beat[lcid] = now;
      if (!last && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
      end
    end
    pdus_sent++;
  endtask

  function automatic void random_bytes(int length, output byte unsigned data[]);
    data = new[length];
    foreach (data[i]) data[i] = $urandom;
  endfunction

  task automatic send_random(int lcid, int length, output bit aborted);
    byte unsigned data[];
    random_bytes(length, data);
    send_pdu(lcid, data, aborted);
  endtask

  // Pick a channel that has room and no PDU in flight. A beat offered now is sampled at the next edge together
  // with the room now in view, so that edge must lie ROOM_LAG_CYCLES or more after the channel's last beat.
  function automatic int pick_channel(longint cycle);
    int candidates[$];
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_mask[c] && pdcp_room[c] && cycle + 1 >= last_beat[c] + ROOM_LAG_CYCLES) candidates.push_back(c);
    end
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // Send requested PDUs from one process so that each call site stays small
  bit request_pending;
  int request_lcid;
  int request_length;
  bit request_aborted;

  initial begin
    request_pending = 0;
    forever begin
      wait (request_pending);
      send_random(request_lcid, request_length, request_aborted);
      request_pending = 0;
    end
  end

  task automatic send_request(int lcid, int length, output bit aborted);
    wait (!request_pending);
    request_lcid = lcid;
    request_length = length;
    request_pending = 1;
    wait (!request_pending);
    aborted = request_aborted;
  endtask

  // automatic source
  initial begin
    @(posedge clk_core);
    #(DRIVE_DELAY);
    forever begin
      int channel;
      channel = -1;
      if (automatic_on && rst_core_n && (gap_percent == 0 || $urandom_range(99) >= gap_percent))
        channel = pick_channel(now);
      if (channel >= 0) begin
        bit aborted;
        busy = 1;
        send_random(channel, $urandom_range(maximum_length, minimum_length), aborted);
        busy = 0;
      end else begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
      end
    end
  end

endmodule
