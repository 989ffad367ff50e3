// Assumption checks bound into the design

package ulmac_assumption_counts;
  int unsigned sdu_cycles;
  int unsigned sdu_held;
  int unsigned nearest_release = 32'hFFFF_FFFF;
  int unsigned rotations;
  int unsigned holds;
  int unsigned double_pops;
  int unsigned direct_serves;
  int unsigned failures;
endpackage

// An SDU entry finds the previous LTE header released, or released in its cycle
module lte_header_check
  import ulmac_pkg::*;
(
  input logic                            clk,
  input logic                            rst_n,
  input logic [3:0]                      write,
  input logic [3:0][LIST_ENTRY_BITS-1:0] entry,
  input logic                            header_ready,
  input logic                            release_header
);

  logic [3:0] sdu;

  for (genvar p = 0; p < 4; p++) begin : g_sdu
    assign sdu[p] = write[p] & (entry[p][LE_KIND+:2] == LE_KIND_SDU);
  end

  // Count the cycles since a header was last held
  int unsigned free_cycles = 32'hFFFF_FFFF;

  always_ff @(posedge clk) begin
    if (header_ready) begin
      free_cycles <= 0;
    end else if (free_cycles != 32'hFFFF_FFFF) begin
      free_cycles <= free_cycles + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & (|sdu) & !header_ready & (free_cycles < ulmac_assumption_counts::nearest_release)) begin
      ulmac_assumption_counts::nearest_release = free_cycles;
    end
    if (rst_n & (|sdu)) begin
      ulmac_assumption_counts::sdu_cycles++;
      if (header_ready) begin
        ulmac_assumption_counts::sdu_held++;
      end
      if (header_ready & !release_header) begin
        ulmac_assumption_counts::failures++;
        $error("CHECK header: an SDU entry came while the previous LTE header was still held");
      end
    end
  end

  // Report the counts of every check once
  final begin
    $display("CHECKS %0d SDU entry cycles, %0d of them while a header was held, the nearest %0d cycles after the last cycle of one; %0d NR rotations, %0d from held words; %0d double pops; %0d direct appends while serving; %0d failures",
             ulmac_assumption_counts::sdu_cycles, ulmac_assumption_counts::sdu_held, ulmac_assumption_counts::nearest_release + 1,
             ulmac_assumption_counts::rotations, ulmac_assumption_counts::holds,
             ulmac_assumption_counts::double_pops, ulmac_assumption_counts::direct_serves,
             ulmac_assumption_counts::failures);
  end

endmodule

// The NR planner rotates a word in a bank only from a read of that bank in the step or earlier since the reset
module bank_read_check
  import ulmac_pkg::*;
(
  input logic                 clk_core,
  input logic                 rst_n,
  input logic [BANK_BITS-1:0] bank_id,
  input logic [CMD_BITS-1:0]  cmd_nr_i
);

  logic [NUM_SLOTS-1:0] slot_read;
  logic [NUM_SLOTS-1:0] slot_rotate;
  logic                 read_seen;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic [SLOT_BITS-1:0] slot;
    logic                 hit;

    assign slot = cmd_nr_i[CM_SLOTS+s*SLOT_BITS+:SLOT_BITS];
    assign hit = slot[SL_VALID] & (slot[SL_BANK+:BANK_BITS] == bank_id);
    assign slot_read[s] = hit & slot[SL_READ];
    assign slot_rotate[s] = hit & (slot[SL_EN0] | slot[SL_EN1]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else begin
      if (|slot_read) begin
        read_seen <= 1'b1;
      end
      if (|slot_rotate) begin
        ulmac_assumption_counts::rotations++;
        if (!(|slot_read)) begin
          ulmac_assumption_counts::holds++;
        end
        if (!(|slot_read) & !read_seen) begin
          ulmac_assumption_counts::failures++;
          $error("CHECK bank %0d: an NR rotation holds a word that no read has loaded since the reset", bank_id);
        end
      end
    end
  end

endmodule

// A prefetch buffer is never popped twice in one cycle
module prefetch_pop_check
  import ulmac_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [NUM_PF_POPS-1:0] pop
);

  always_ff @(posedge clk) begin
    if (rst_n & (&pop)) begin
      ulmac_assumption_counts::failures++;
      $error("CHECK prefetch buffer: both pops of one cycle name this bank");
    end
  end

endmodule

// No direct append of the served channel meets a pop of the prefetch engine
module engine_direct_check (
  input logic clk,
  input logic rst_n,
  input logic direct_hit,
  input logic pop_0,
  input logic pop_1
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pop_1) begin
        ulmac_assumption_counts::double_pops++;
      end
      if (direct_hit) begin
        ulmac_assumption_counts::direct_serves++;
      end
      if (direct_hit & pop_0) begin
        ulmac_assumption_counts::failures++;
        $error("CHECK prefetch engine: a direct append of the served channel came with a pop");
      end
    end
  end

endmodule

bind ulmac_lte_header lte_header_check header_check (.*);
bind ulmac_bank bank_read_check read_check (.*);
bind ulmac_prefetch_buffer prefetch_pop_check pop_check (.*);
bind ulmac_prefetch_engine engine_direct_check direct_check (.*);
