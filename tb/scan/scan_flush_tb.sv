// Scan flush of the bank netlist

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int HISTORY = 16384;
  localparam int SHOWN = 4;

  logic clk_core = 1'b0;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [2:0] bank_id;
  logic [318:0] bcast_i;
  logic [167:0] cmd_nr_i;
  logic [167:0] cmd_lte_i;
  logic [255:0] gat_nr_i;
  logic [255:0] gat_lte_i;
  logic [65:0] dret_nr_i;
  logic [65:0] dret_lte_i;
  logic [CHAINS-1:0] scan_in;
  wire [318:0] bcast_o;
  wire [167:0] cmd_nr_o;
  wire [167:0] cmd_lte_o;
  wire [255:0] gat_nr_o;
  wire [255:0] gat_lte_o;
  wire [65:0] dret_nr_o;
  wire [65:0] dret_lte_o;
  wire [CHAINS-1:0] scan_out;

  int sram_enables;
  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int emerged [CHAINS];
  bit sent [CHAINS][HISTORY];

  ulmac_bank dut (.*);

  always #0.5 clk_core = ~clk_core;

  // Fill a wide vector with random bits
  function automatic logic [511:0] random_bits();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // Drive every functional input at random, since shifting must ignore them
  task automatic scramble_inputs();
    rst_n = 1'($urandom);
    bank_id = 3'($urandom);
    bcast_i = 319'(random_bits());
    cmd_nr_i = 168'(random_bits());
    cmd_lte_i = 168'(random_bits());
    gat_nr_i = 256'(random_bits());
    gat_lte_i = 256'(random_bits());
    dret_nr_i = 66'(random_bits());
    dret_lte_i = 66'(random_bits());
  endtask

  initial begin
    int longest;
    int walk_start;
    int random_start;
    int total;
    int failed;
    bit value;
    bit expected;

    // Read the chains' lengths and inversions
    failed = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("scan_flush: ERROR no +length%0d or +invert%0d", k, k);
        $display("SHIFT FAIL");
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      emerged[k] = -1;
    end
    walk_start = longest + 8;
    random_start = walk_start + longest + CHAINS + 16;
    total = random_start + 2 * longest + 16;
    if (total > HISTORY) begin
      $display("scan_flush: ERROR chains of %0d flops need more than %0d cycles", longest, HISTORY);
      $display("SHIFT FAIL");
      $finish;
    end

    // Hold shift mode for the whole run
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    scramble_inputs();
    $display("scan_flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total);
    $display("scan_flush: flushing zeros");

    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk_core);
      if (cycle == walk_start) begin
        $display("scan_flush: walking a one through each chain from cycle %0d", cycle);
      end
      if (cycle == random_start) begin
        $display("scan_flush: shifting %0d random bits from cycle %0d", total - random_start, cycle);
      end

      // Compare each scan output with the bit sent one chain length ago
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = sent[k][cycle - length[k]] ^ invert[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= SHOWN) begin
              $display("scan_flush: ERROR chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
          end
        end
        if (cycle >= walk_start && cycle < random_start && emerged[k] < 0 && (scan_out[k] ^ invert[k][0])) begin
          emerged[k] = cycle - walk_start - k;
        end
      end

      // Send the next bit of each chain
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= random_start) begin
          value = 1'($urandom);
        end else begin
          value = (cycle == walk_start + k);
        end
        sent[k][cycle] = value;
        scan_in[k] = value;
      end
      scramble_inputs();

      if (cycle % 512 == 511) begin
        $display("scan_flush: cycle %0d of %0d", cycle + 1, total);
      end
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_flush: chain %0d, %0d flops, %0s, one out after %0d shifts, %0d bits checked, %0d mismatches",
               k, length[k], invert[k] ? "inverting" : "not inverting", emerged[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] <= length[k] || emerged[k] != length[k]) begin
        failed++;
      end
    end
    if (sram_enables != 0) begin
      $display("scan_flush: ERROR an SRAM chip enable was high at %0d clock edges while shifting", sram_enables);
      failed++;
    end
    if (failed == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(HISTORY * 2);
    $display("scan_flush: ERROR watchdog");
    $display("SHIFT FAIL");
    $finish;
  end

endmodule
