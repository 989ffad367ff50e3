// Four-state reset check

`timescale 1ns/1ps

module ulmac_xcheck_tb;

  localparam realtime DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int TRAFFIC_LIMIT = 1000;
  localparam int GRANTS_PER_LEG = 4;
  localparam int REPORTED_LINES = 20;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic pdcp_valid = 1'b0;
  logic pdcp_ready;
  logic [255:0] pdcp_data = '0;
  logic pdcp_first = 1'b0;
  logic pdcp_last = 1'b0;
  logic [4:0] pdcp_bytes = '0;
  logic [3:0] pdcp_lcid = '0;
  logic [11:0] pdcp_room;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic nr_grant_valid = 1'b0;
  logic nr_grant_ready;
  logic [63:0] nr_grant_data = '0;
  logic nr_tb_valid;
  logic nr_tb_ready = 1'b1;
  logic [255:0] nr_tb_data;
  logic nr_tb_last;
  logic [4:0] nr_tb_harq;
  logic [15:0] nr_tb_slot;

  logic lte_grant_valid = 1'b0;
  logic lte_grant_ready;
  logic [63:0] lte_grant_data = '0;
  logic lte_tb_valid;
  logic lte_tb_ready = 1'b1;
  logic [255:0] lte_tb_data;
  logic lte_tb_last;
  logic [4:0] lte_tb_harq;
  logic [15:0] lte_tb_slot;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  int failures = 0;
  int errors = 0;
  int reported = 0;
  int cycle = 0;
  bit checking = 1'b0;
  bit cycle_unknown;
  int nr_blocks = 0;
  int lte_blocks = 0;
  int nr_words = 0;
  int lte_words = 0;
  logic [11:0] room_seen = '0;

  int nr_lengths [4] = '{40, 70, 100, 33};
  int split_short [4] = '{64, 33, 1, 32};
  int split_long [4] = '{150, 90, 200, 45};
  int nr_grants [GRANTS_PER_LEG] = '{300, 200, 64, 500};
  int lte_grants [GRANTS_PER_LEG] = '{256, 100, 40, 300};

  ulmac dut (.*);

  // clocks, register clock at half rate
  always #0.508625 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_reg <= ~clk_reg;
  end

  // Report an unknown output, the first lines in full
  task automatic expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      cycle_unknown = 1'b1;
      if (reported < REPORTED_LINES) begin
        reported++;
        $display("XCHECK cycle %0d: %s is %b", cycle, name, value);
      end
    end
  endtask

  // control outputs, and the block tags while valid
  task automatic check_controls();
    cycle_unknown = 1'b0;
    expect_known("pdcp_ready", pdcp_ready);
    expect_known("pdcp_room", pdcp_room);
    expect_known("axi_awready", axi_awready);
    expect_known("axi_wready", axi_wready);
    expect_known("axi_bvalid", axi_bvalid);
    expect_known("axi_bresp", axi_bresp);
    expect_known("axi_arready", axi_arready);
    expect_known("axi_rvalid", axi_rvalid);
    expect_known("axi_rresp", axi_rresp);
    expect_known("nr_grant_ready", nr_grant_ready);
    expect_known("nr_tb_valid", nr_tb_valid);
    expect_known("nr_tb_last", nr_tb_last);
    expect_known("lte_grant_ready", lte_grant_ready);
    expect_known("lte_tb_valid", lte_tb_valid);
    expect_known("lte_tb_last", lte_tb_last);
    expect_known("scan_out", scan_out);
    if (nr_tb_valid === 1'b1) begin
      expect_known("nr_tb_harq", nr_tb_harq);
      expect_known("nr_tb_slot", nr_tb_slot);
    end
    if (lte_tb_valid === 1'b1) begin
      expect_known("lte_tb_harq", lte_tb_harq);
      expect_known("lte_tb_slot", lte_tb_slot);
    end
    if (cycle_unknown) begin
      failures++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_controls();
      cycle++;
    end
  end

  // Hold every ready and valid low while its domain is in reset, whatever the registers held at power-up
  // The core logic is in reset at edges p+3 to q+2 and the register logic at clk_reg edges P+2 to Q+1. Both
  // windows show between the falling edges after core edges 3 and RESET_CYCLES + 2.
  int reset_edges = 0;
  int reset_failures = 0;

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      reset_failures++;
      if (reported < REPORTED_LINES) begin
        reported++;
        $display("XCHECK power-up reset, after core edge %0d: %s is %b, expected 0", reset_edges, name, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    reset_edges++;
    if (reset_edges >= 3 && reset_edges <= RESET_CYCLES + 2) begin
      expect_low("pdcp_ready", pdcp_ready);
      expect_low("nr_grant_ready", nr_grant_ready);
      expect_low("lte_grant_ready", lte_grant_ready);
      expect_low("nr_tb_valid", nr_tb_valid);
      expect_low("lte_tb_valid", lte_tb_valid);
      expect_low("axi_awready", axi_awready);
      expect_low("axi_wready", axi_wready);
      expect_low("axi_bvalid", axi_bvalid);
      expect_low("axi_arready", axi_arready);
      expect_low("axi_rvalid", axi_rvalid);
    end
  end

  // count blocks and the channels that showed room
  always @(posedge clk_core) begin
    if (checking) begin
      room_seen <= room_seen | pdcp_room;
      if (nr_tb_valid === 1'b1 && nr_tb_ready === 1'b1) begin
        nr_words++;
        nr_blocks += (nr_tb_last === 1'b1);
      end
      if (lte_tb_valid === 1'b1 && lte_tb_ready === 1'b1) begin
        lte_words++;
        lte_blocks += (lte_tb_last === 1'b1);
      end
    end
  end

  // Hold the LTE output off in one cycle of three
  always @(posedge clk_core) begin
    #DRIVE_DELAY;
    lte_tb_ready = (cycle % 3) != 2;
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    @(posedge clk_reg);
    #DRIVE_DELAY;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge clk_reg);
      address_done |= axi_awvalid & axi_awready;
      data_done |= axi_wvalid & axi_wready;
      #DRIVE_DELAY;
      axi_awvalid = axi_awvalid & ~address_done;
      axi_wvalid = axi_wvalid & ~data_done;
    end

    do @(posedge clk_reg); while (axi_bvalid !== 1'b1);
    if (axi_bresp !== 2'd0) begin
      errors++;
      $display("XCHECK ERROR: write of %h to %h answered %b", data, address, axi_bresp);
    end
  endtask

  task automatic send_pdu(input int channel, input int length);
    int beats;

    beats = (length + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      pdcp_valid = 1'b1;
      pdcp_first = beat == 0;
      pdcp_last = beat == beats - 1;
      pdcp_bytes = 5'(length);
      pdcp_lcid = 4'(channel);
      pdcp_data = {8{32'(length * 4096 + beat * 16 + channel)}};
      do @(posedge clk_core); while (pdcp_ready !== 1'b1);
      #DRIVE_DELAY;
    end
    pdcp_valid = 1'b0;
  endtask

  task automatic grant_nr(input int bytes, input int harq);
    nr_grant_valid = 1'b1;
    nr_grant_data = {25'd0, 16'(harq * 100), 5'(harq), 18'(bytes)};
    do @(posedge clk_core); while (nr_grant_ready !== 1'b1);
    #DRIVE_DELAY;
    nr_grant_valid = 1'b0;
  endtask

  task automatic grant_lte(input int bytes, input int harq);
    lte_grant_valid = 1'b1;
    lte_grant_data = {25'd0, 16'(harq * 100), 5'(harq), 18'(bytes)};
    do @(posedge clk_core); while (lte_grant_ready !== 1'b1);
    #DRIVE_DELAY;
    lte_grant_valid = 1'b0;
  endtask

  initial begin
    $display("XCHECK holding both resets for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #DRIVE_DELAY;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK resets released, checking controls in every cycle");
    repeat (16) @(posedge clk_core);

    // Program channel 0 for NR and channel 3 as a split bearer led by LTE
    write_register(12'h008, 32'd8);
    write_register(12'h110, {5'd0, 11'd200, 5'd0, 11'd0});
    write_register(12'h104, 32'h0000_0004);
    write_register(12'h108, 32'd100);
    write_register(12'h10C, 32'd2000);
    write_register(12'h100, 32'h0000_0023);
    write_register(12'h170, {5'd0, 11'd300, 5'd0, 11'd200});
    write_register(12'h164, 32'h0000_0605);
    write_register(12'h168, 32'd50);
    write_register(12'h16C, 32'd1000);
    write_register(12'h174, 32'd100);
    write_register(12'h160, 32'h0000_001F);
    $display("XCHECK cycle %0d: channels 0 and 3 enabled", cycle);
    repeat (16) @(posedge clk_core);
    #DRIVE_DELAY;

    // PDUs on both channels and one to a disabled channel, grants on both legs
    fork
      begin
        foreach (nr_lengths[i]) begin
          send_pdu(0, nr_lengths[i]);
          send_pdu(3, split_short[i]);
          send_pdu(3, split_long[i]);
        end
        send_pdu(9, 80);
        $display("XCHECK cycle %0d: 13 PDUs sent", cycle);
      end
      begin
        repeat (40) @(posedge clk_core);
        #DRIVE_DELAY;
        foreach (nr_grants[i]) begin
          grant_nr(nr_grants[i], i);
        end
      end
      begin
        repeat (60) @(posedge clk_core);
        #DRIVE_DELAY;
        foreach (lte_grants[i]) begin
          grant_lte(lte_grants[i], i + 8);
        end
      end
    join
    $display("XCHECK cycle %0d: %0d grants sent on each leg", cycle, GRANTS_PER_LEG);

    // wait for every block
    while (nr_blocks < GRANTS_PER_LEG || lte_blocks < GRANTS_PER_LEG) begin
      @(posedge clk_core);
    end
    repeat (32) @(posedge clk_core);
    report();
  end

  // Stop a run whose traffic hangs, which an unknown ready can cause
  initial begin
    wait (cycle == TRAFFIC_LIMIT);
    errors++;
    $display("XCHECK ERROR: traffic not finished after %0d cycles", TRAFFIC_LIMIT);
    report();
  end

  task automatic report();
    $display("XCHECK cycle %0d: NR %0d blocks in %0d words, LTE %0d blocks in %0d words, room seen %b",
             cycle, nr_blocks, nr_words, lte_blocks, lte_words, room_seen);
    if (nr_blocks != GRANTS_PER_LEG || lte_blocks != GRANTS_PER_LEG) begin
      errors++;
      $display("XCHECK ERROR: expected %0d blocks on each leg", GRANTS_PER_LEG);
    end
    if (room_seen !== 12'h009) begin
      errors++;
      $display("XCHECK ERROR: room seen on channels %b, expected 0 and 3", room_seen);
    end

    if (failures == 0 && errors == 0 && reset_failures == 0) begin
      $display("XCHECK PASS: every ready and valid low in the power-up reset, no control output unknown in %0d cycles after it",
               cycle);
    end
    else begin
      $display("XCHECK FAIL: %0d ready or valid samples not low in the power-up reset, %0d cycles with unknown control outputs, %0d errors",
               reset_failures, failures, errors);
    end
    $finish;
  endtask

endmodule
