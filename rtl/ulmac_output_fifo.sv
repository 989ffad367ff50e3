// Output word FIFO

module ulmac_output_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 256
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  // Keep the oldest word in entry 0, which drives the output
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            occupied;
  logic                        take;

  assign out_valid = occupied[0];
  assign out_data = entries[0];
  assign take = pop & occupied[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (push & !take) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (take & !push) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end
  end

  // Move the words down on a pop and load the free entries with the push
  // A free entry behind the head loads the push data even without a push, which
  // keeps the push out of the select of every bit. The head loads only a pushed
  // word, so that its data stays put while the output is not valid.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic from_above;
    logic keep;
    logic load;

    if (i == DEPTH - 1) begin : g_top
      assign from_above = 1'b0;
    end else begin : g_inner
      assign from_above = take & occupied[i+1];
    end

    if (i == 0) begin : g_head
      assign keep = !from_above & (occupied[0] ? !take : !push);
    end else begin : g_rest
      assign keep = !take & occupied[i];
    end

    assign load = !from_above & !keep;

    always_ff @(posedge clk) begin
      entries[i] <= ({WIDTH{load}} & push_data) | ({WIDTH{from_above}} & entries[(i + 1) % DEPTH]) | ({WIDTH{keep}} & entries[i]);
    end
  end

endmodule
