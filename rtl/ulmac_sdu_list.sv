// SDU list

module ulmac_sdu_list
  import ulmac_pkg::*;
#(
  parameter int DEPTH = NR_LIST_DEPTH,
  parameter int READERS = 1,
  parameter bit BYPASS = 1'b1
)
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              write,
  input  logic [1:0][LIST_ENTRY_BITS-1:0]         entry,
  output logic [LIST_SPACE_BITS-1:0]              space,
  output logic [READERS-1:0]                      head_valid,
  output logic [READERS-1:0][LIST_ENTRY_BITS-1:0] head_entry,
  input  logic [READERS-1:0]                      take
);

  localparam int PointerBits = $clog2(DEPTH);
  localparam int CountBits = $clog2(DEPTH + 1);
  localparam logic [PointerBits-1:0] LastIndex = PointerBits'(DEPTH - 1);

  function automatic logic [PointerBits-1:0] advance(input logic [PointerBits-1:0] pointer);
    return (pointer == LastIndex) ? '0 : pointer + 1'b1;
  endfunction

  // incoming entries in order
  logic [1:0]                 incoming;
  logic                       any_incoming;
  logic [LIST_ENTRY_BITS-1:0] first_in;
  logic [LIST_ENTRY_BITS-1:0] second_in;

  assign incoming = {1'b0, write[0]} + {1'b0, write[1]};
  assign any_incoming = |write;
  assign first_in = write[0] ? entry[0] : entry[1];
  assign second_in = entry[1];

  // storage
  logic [DEPTH-1:0][LIST_ENTRY_BITS-1:0] storage;
  logic [PointerBits-1:0]                write_pointer;
  logic [PointerBits-1:0]                write_pointer_next;

  assign write_pointer_next = advance(write_pointer);

  always_ff @(posedge clk) begin
    if (any_incoming) begin
      storage[write_pointer] <= first_in;
    end
    if (&write) begin
      storage[write_pointer_next] <= second_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (&write) begin
      write_pointer <= advance(write_pointer_next);
    end else if (any_incoming) begin
      write_pointer <= write_pointer_next;
    end
  end

  // readers with a head register
  // An empty list shows the incoming entry, so that the packer can plan it in the cycle in which it arrives.
  logic [READERS-1:0][CountBits-1:0] count;
  logic [READERS-1:0][CountBits-1:0] count_next;

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    logic [PointerBits-1:0]     read_pointer;
    logic [PointerBits-1:0]     read_pointer_next;
    logic [LIST_ENTRY_BITS-1:0] head;
    logic [LIST_ENTRY_BITS-1:0] head_next;
    logic                       stored;

    assign stored = count[r] != '0;
    assign read_pointer_next = advance(read_pointer);
    assign head_valid[r] = stored | (BYPASS & any_incoming);
    assign head_entry[r] = (stored | !BYPASS) ? head : first_in;
    assign count_next[r] = count[r] + CountBits'(incoming) - CountBits'(take[r]);

    // Refill the head from storage, or from the input when storage runs dry
    always_comb begin
      head_next = head;
      if (!stored) begin
        head_next = (BYPASS & take[r]) ? second_in : first_in;
      end else if (take[r]) begin
        head_next = (count[r] > CountBits'(1)) ? storage[read_pointer_next] : first_in;
      end
    end

    always_ff @(posedge clk) begin
      head <= head_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        count[r] <= '0;
      end else begin
        count[r] <= count_next[r];
        if (take[r]) begin
          read_pointer <= read_pointer_next;
        end
      end
    end
  end

  // free entries behind the slowest reader
  logic [CountBits-1:0] occupied_next;

  always_comb begin
    occupied_next = count_next[0];
    for (int r = 1; r < READERS; r++) begin
      if (count_next[r] > occupied_next) begin
        occupied_next = count_next[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= LIST_SPACE_BITS'(DEPTH);
    end else begin
      space <= LIST_SPACE_BITS'(DEPTH) - LIST_SPACE_BITS'(occupied_next);
    end
  end

endmodule
