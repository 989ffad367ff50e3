// Bucket fill timer

module ulmac_lcp_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lcp_on,
  input  logic [15:0] lcp_last,
  output logic        fill,
  output logic        doubling
);

  // period counter
  logic [15:0] count;
  logic        tick;

  assign tick = lcp_on & (count >= lcp_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (tick) begin
      count <= '0;
    end else if (lcp_on) begin
      count <= count + 16'd1;
    end
  end

  // A planner applies a fill in the cycle after it, so fills are kept two cycles apart.
  // A tick that falls in between is held and merged into the next fill, which adds two PBR.
  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
      held <= 1'b0;
    end else if (fill) begin
      fill <= 1'b0;
      held <= tick;
    end else begin
      fill <= tick | held;
      held <= 1'b0;
    end
  end

  // Announce a fill that merges a held tick, one cycle ahead, so that its amount is registered
  assign doubling = ~fill & tick & held;

endmodule
