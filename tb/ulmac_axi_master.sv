// AXI4-Lite master for the register port

module ulmac_axi_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);
  timeunit 1ns;
  timeprecision 1ps;
  import ulmac_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.1;
  localparam int TIMEOUT_CYCLES = 400;

  // handshakes of the last edge
  bit aw_taken;
  bit w_taken;
  bit b_taken;
  bit ar_taken;
  bit r_taken;
  logic [1:0] b_response;
  logic [1:0] r_response;
  logic [31:0] r_value;

  // protocol state
  int addresses;
  int data_beats;
  int write_responses;
  int read_addresses;
  int read_responses;
  bit b_waiting;
  bit r_waiting;
  logic [1:0] b_held;
  logic [1:0] r_held;
  logic [31:0] r_value_held;
  int low_edges;
  int last_low_run;
  int high_edges;
  bit checking;

  // settings
  bit random_timing;
  int timeouts;

  // start values
  initial begin
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    b_response = 0;
    r_response = 0;
    r_value = 0;
    addresses = 0;
    data_beats = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
    b_waiting = 0;
    r_waiting = 0;
    b_held = 0;
    r_held = 0;
    r_value_held = 0;
    low_edges = 0;
    last_low_run = 0;
    high_edges = 0;
    checking = 0;
    random_timing = 1;
    timeouts = 0;
  end

  // Sample handshakes and hold the slave to the AXI4-Lite rules
  always @(posedge clk_reg) begin
    aw_taken = axi_awvalid && axi_awready;
    w_taken = axi_wvalid && axi_wready;
    b_taken = axi_bvalid && axi_bready;
    ar_taken = axi_arvalid && axi_arready;
    r_taken = axi_rvalid && axi_rready;
    b_response = axi_bresp;
    r_response = axi_rresp;
    r_value = axi_rdata;
    if (!rst_reg_n) begin
      low_edges++;
      last_low_run = low_edges;
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges++;
    end
    // Hold the port's readies and valids low from the second edge after the pin falls (P+2) to the last edge of the
    // reset (Q+1), and its readies high at the first edge after it (Q+2)
    if ((low_edges >= 3 || (high_edges > 0 && high_edges <= 2 && last_low_run >= 3))
        && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
      fail($sformatf("register port handshakes at edge %s of its reset: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                     low_edges > 0 ? $sformatf("P+%0d", low_edges - 1) : $sformatf("Q+%0d", high_edges - 1),
                     axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    if (high_edges == 3 && last_low_run >= 3 && !(axi_awready && axi_wready && axi_arready))
      fail($sformatf("register port not ready at edge Q+2, the first cycle after its reset: awready %0d wready %0d arready %0d",
                     axi_awready, axi_wready, axi_arready));

    // The slave may show old responses until its reset arrives, so hold it to the rules only outside reset
    if (checking && rst_reg_n) begin
      if (b_waiting && (!axi_bvalid || axi_bresp != b_held)) fail("BVALID or BRESP changed before BREADY");
      if (r_waiting && (!axi_rvalid || axi_rresp != r_held || axi_rdata != r_value_held))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      if (axi_bvalid && write_responses >= addresses) fail("BVALID without an accepted write address");
      if (axi_bvalid && write_responses >= data_beats) fail("BVALID without accepted write data");
      if (axi_rvalid && read_responses >= read_addresses) fail("RVALID without an accepted read address");
    end
    b_waiting = axi_bvalid && !axi_bready;
    r_waiting = axi_rvalid && !axi_rready;
    b_held = axi_bresp;
    r_held = axi_rresp;
    r_value_held = axi_rdata;
    if (aw_taken) addresses++;
    if (w_taken) data_beats++;
    if (b_taken) write_responses++;
    if (ar_taken) read_addresses++;
    if (r_taken) read_responses++;
    if (!rst_reg_n) begin
      addresses = 0;
      data_beats = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
      b_waiting = 0;
      r_waiting = 0;
    end
  end

  function automatic bit coin();
    return random_timing ? $urandom_range(1) : 1;
  endfunction

  task automatic step();
    @(posedge clk_reg);
    #(DRIVE_DELAY);
  endtask

  task automatic abort();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
  endtask

  // Write with the address and data in the given order: 0 address first, 1 data first, 2 together
  task automatic write_ordered(int address, int data, int strobe, int order, int delay, output int response);
    bit aw_done = 0;
    bit w_done = 0;
    int cycles = 0;
    response = RESP_ABORTED;
    axi_awaddr = address[11:0];
    axi_wdata = data;
    axi_wstrb = strobe[3:0];
    axi_awvalid = order != 1;
    axi_wvalid = order != 0;
    axi_bready = coin();
    while (!(aw_done && w_done)) begin
      step();
      cycles++;
      if (!rst_reg_n) begin
        abort();
        return;
      end
      if (axi_awvalid && aw_taken) begin
        axi_awvalid = 0;
        aw_done = 1;
      end
      if (axi_wvalid && w_taken) begin
        axi_wvalid = 0;
        w_done = 1;
      end
      if (!aw_done && !axi_awvalid && cycles > delay) axi_awvalid = 1;
      if (!w_done && !axi_wvalid && cycles > delay) axi_wvalid = 1;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("write of %03x not accepted", address));
        timeouts++;
        abort();
        return;
      end
      axi_bready = coin();
    end
    forever begin
      axi_bready = coin();
      step();
      cycles++;
      if (!rst_reg_n) begin
        abort();
        return;
      end
      if (b_taken) break;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("no write response for %03x", address));
        timeouts++;
        abort();
        return;
      end
    end
    response = b_response;
    axi_bready = 0;
  endtask

  task automatic write(int address, int data, int strobe, output int response);
    int order = random_timing ? $urandom_range(2) : 2;
    int delay = random_timing ? $urandom_range(2) : 0;
    write_ordered(address, data, strobe, order, delay, response);
  endtask

  task automatic read(int address, output int data, output int response);
    int cycles = 0;
    bit address_done = 0;
    response = RESP_ABORTED;
    data = 0;
    axi_araddr = address[11:0];
    axi_arvalid = 1;
    axi_rready = coin();
    forever begin
      step();
      cycles++;
      if (!rst_reg_n) begin
        abort();
        return;
      end
      if (axi_arvalid && ar_taken) begin
        axi_arvalid = 0;
        address_done = 1;
      end
      if (r_taken) begin
        if (!address_done) fail($sformatf("read data for %03x before its address was accepted", address));
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("no read response for %03x", address));
        timeouts++;
        abort();
        return;
      end
      axi_rready = coin();
    end
    response = r_response;
    data = r_value;
    axi_rready = 0;
  endtask

  // Leave the response of one write or read waiting with its ready low, for a reset to meet
  task automatic hold_response(bit write_access, int address);
    int cycles = 0;
    axi_awaddr = address[11:0];
    axi_araddr = address[11:0];
    axi_wdata = 0;
    axi_wstrb = 4'hF;
    axi_bready = 0;
    axi_rready = 0;
    axi_awvalid = write_access;
    axi_wvalid = write_access;
    axi_arvalid = !write_access;
    while (write_access ? !axi_bvalid : !axi_rvalid) begin
      step();
      cycles++;
      if (axi_awvalid && aw_taken) axi_awvalid = 0;
      if (axi_wvalid && w_taken) axi_wvalid = 0;
      if (axi_arvalid && ar_taken) axi_arvalid = 0;
      if (!rst_reg_n || cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("no %s response for %03x to hold", write_access ? "write" : "read", address));
        timeouts++;
        abort();
        return;
      end
    end
  endtask

  // Two writes whose addresses both go out ahead of their data, the second address offered until it is taken
  task automatic write_addresses_ahead(int first_address, int first_data, int second_address, int second_data,
                                       output int first_response, output int second_response);
    int cycles = 0;
    int addressed = 0;
    int sent = 0;
    int responses = 0;
    first_response = RESP_ABORTED;
    second_response = RESP_ABORTED;
    axi_awaddr = first_address[11:0];
    axi_awvalid = 1;
    axi_wvalid = 0;
    axi_wstrb = 4'hF;
    axi_bready = 1;
    while (responses < 2) begin
      step();
      cycles++;
      if (!rst_reg_n) begin
        abort();
        return;
      end
      if (axi_awvalid && aw_taken) begin
        addressed++;
        axi_awvalid = addressed < 2;
        axi_awaddr = second_address[11:0];
      end
      if (axi_wvalid && w_taken) begin
        sent++;
        axi_wvalid = 0;
      end
      if (b_taken) begin
        if (responses == 0) first_response = b_response;
        else second_response = b_response;
        responses++;
      end

      // the first data beat waits until the second address is on the bus
      if (!axi_wvalid && sent < 2 && addressed >= 1 && cycles >= 3) begin
        axi_wdata = sent == 0 ? first_data : second_data;
        axi_wvalid = 1;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("writes of %03x and %03x with both addresses ahead of their data gave %0d of 2 responses",
                       first_address, second_address, responses));
        timeouts++;
        abort();
        return;
      end
    end
    axi_bready = 0;
  endtask

  // A write whose address and data are taken at one edge, and a read of the same address raised after
  // the falling edge of that cycle, so that both wait at the next rising edge
  task automatic write_and_late_read(int address, int data, output int read_data, output int read_response,
                                     output int write_response);
    bit aw_done = 0;
    bit w_done = 0;
    bit b_done = 0;
    bit r_done = 0;
    int cycles = 0;
    read_response = RESP_ABORTED;
    write_response = RESP_ABORTED;
    read_data = 0;
    axi_awaddr = address[11:0];
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    while (!(aw_done && w_done)) begin
      step();
      cycles++;
      if (!rst_reg_n) begin
        abort();
        return;
      end
      if (axi_awvalid && aw_taken) begin
        axi_awvalid = 0;
        aw_done = 1;
      end
      if (axi_wvalid && w_taken) begin
        axi_wvalid = 0;
        w_done = 1;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("write of %03x not accepted", address));
        timeouts++;
        abort();
        return;
      end
    end
    if (!aw_taken || !w_taken) fail($sformatf("write of %03x took its address and data at different edges", address));
    @(negedge clk_reg);
    #(DRIVE_DELAY);
    axi_araddr = address[11:0];
    axi_arvalid = 1;
    axi_rready = 1;
    while (!(b_done && r_done)) begin
      step();
      cycles++;
      if (!rst_reg_n) begin
        abort();
        return;
      end
      if (axi_arvalid && ar_taken) axi_arvalid = 0;
      if (b_taken) begin
        b_done = 1;
        write_response = b_response;
        axi_bready = 0;
      end
      if (r_taken) begin
        r_done = 1;
        read_response = r_response;
        read_data = r_value;
        axi_rready = 0;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("write and late read of %03x did not complete", address));
        timeouts++;
        abort();
        return;
      end
    end
  endtask

  // A read and a complete write of one address offered in the same cycle
  task automatic read_and_write(int address, int data, int strobe, output int read_data, output int read_response,
                                output int write_response);
    bit aw_done = 0;
    bit w_done = 0;
    bit ar_done = 0;
    bit b_done = 0;
    bit r_done = 0;
    int cycles = 0;
    read_response = RESP_ABORTED;
    write_response = RESP_ABORTED;
    read_data = 0;
    axi_awaddr = address[11:0];
    axi_wdata = data;
    axi_wstrb = strobe[3:0];
    axi_araddr = address[11:0];
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_arvalid = 1;
    axi_bready = 1;
    axi_rready = 1;
    while (!(b_done && r_done)) begin
      step();
      cycles++;
      if (!rst_reg_n) begin
        abort();
        return;
      end
      if (axi_awvalid && aw_taken) axi_awvalid = 0;
      if (axi_wvalid && w_taken) axi_wvalid = 0;
      if (axi_arvalid && ar_taken) axi_arvalid = 0;
      if (b_taken) begin
        b_done = 1;
        write_response = b_response;
        axi_bready = 0;
      end
      if (r_taken) begin
        r_done = 1;
        read_response = r_response;
        read_data = r_value;
        axi_rready = 0;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("read and write of %03x did not complete", address));
        timeouts++;
        abort();
        return;
      end
    end
  endtask

endmodule
