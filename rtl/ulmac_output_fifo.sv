// Output word FIFO

module ulmac_output_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 256
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             out_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int Entries = DEPTH - 1;

  // entries behind the head register, written and read in turn
  logic [Entries-1:0][WIDTH-1:0] storage;
  logic [Entries-1:0]            write_at;
  logic [Entries-1:0]            read_at;
  logic [Entries:0]              filled;
  logic                          head_valid;
  logic                          head_free;
  logic                          stored;
  logic                          refill;
  logic                          direct;
  logic                          store;

  assign head_free = !head_valid | pop;
  assign stored = filled[0];
  assign refill = head_free & stored;
  assign direct = head_free & !stored & push;
  assign store = push & !direct;

  // Move the write pointer through a clock gate, since the pop can arrive late in the cycle
  logic write_clk;

  ulmac_clock_gate write_gate (
    .clk         (clk),
    .enable      (store | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_at <= rst_n ? {write_at[Entries-2:0], write_at[Entries-1]} : Entries'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_at <= Entries'(1);
      filled <= '0;
    end else begin
      if (refill) begin
        read_at <= {read_at[Entries-2:0], read_at[Entries-1]};
      end
      if (store & !refill) begin
        filled <= {filled[Entries-1:0], 1'b1};
      end else if (refill & !store) begin
        filled <= {1'b0, filled[Entries:1]};
      end
    end
  end

  // Write every push at the write pointer, which moves on only when the word stays behind the head
  for (genvar i = 0; i < Entries; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ulmac_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push & write_at[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign storage[i] = value;
  end

  // Refill the head from the oldest entry, or straight from the input when no entry is stored
  logic [WIDTH-1:0] head_next;
  logic             head_clk;

  always_comb begin
    head_next = {WIDTH{!stored}} & push_data;
    for (int i = 0; i < Entries; i++) begin
      head_next = head_next | ({WIDTH{stored & read_at[i]}} & storage[i]);
    end
  end

  ulmac_clock_gate head_gate (
    .clk         (clk),
    .enable      (refill | direct),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= stored | push;
    end
  end

  // Hold valid low in reset, since the FIFO drives the NR port
  assign out_valid = out_rst_n & head_valid;

endmodule
