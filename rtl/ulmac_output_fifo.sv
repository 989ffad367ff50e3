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

  localparam int Entries = DEPTH - 1;

  // entries behind the head register, written and read in turn
  logic [Entries-1:0][WIDTH-1:0] storage;
  logic [Entries-1:0]            write_at;
  logic [Entries-1:0]            write_not;
  logic [Entries-1:0]            read_at;
  logic [Entries:0]              filled;
  logic                          head_free;
  logic                          stored;
  logic                          refill;
  logic                          direct;
  logic                          store;

  assign head_free = !out_valid | pop;
  assign stored = filled[0];
  assign refill = head_free & stored;
  assign direct = head_free & !stored & push;
  assign store = push & !direct;

  // Keep the write pointer in both polarities, so that each entry's write and hold selects
  // come from separate flops and a bit costs one AND-OR gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_at <= Entries'(1);
      write_not <= ~Entries'(1);
      read_at <= Entries'(1);
      filled <= '0;
    end else begin
      if (store) begin
        write_at <= {write_at[Entries-2:0], write_at[Entries-1]};
        write_not <= {write_not[Entries-2:0], write_not[Entries-1]};
      end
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
    logic load;
    logic keep;

    assign load = push & write_at[i];
    assign keep = !push | write_not[i];

    always_ff @(posedge clk) begin
      storage[i] <= ({WIDTH{load}} & push_data) | ({WIDTH{keep}} & storage[i]);
    end
  end

  // head register drives the output
  logic head_keep;
  logic [WIDTH-1:0] head_next;

  assign head_keep = !refill & !direct;

  always_comb begin
    head_next = ({WIDTH{direct}} & push_data) | ({WIDTH{head_keep}} & out_data);
    for (int i = 0; i < Entries; i++) begin
      head_next = head_next | ({WIDTH{refill & read_at[i]}} & storage[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= stored | push;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= head_next;
  end

endmodule
