// Grant input queue

module ulmac_grant_input
  import ulmac_pkg::*;
#(
  parameter int ROOM_OFFSET = 2,
  parameter bit PORT_STAGE = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        out_rst_n,
  input  logic                        scan_en,
  input  logic                        grant_valid,
  input  logic                        grant_good,
  output logic                        grant_ready,
  input  logic [GRANT_BITS-1:0]       grant_data,
  input  logic [ROOM_BITS-1:0]        grant_room,
  input  logic [STAMP_BITS-1:0]       stamp,
  output logic                        accept,
  output logic                        discard,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [GRANT_FIELD_BITS-1:0] head,
  output logic [1:0][ROOM_BITS-1:0]   next_room,
  output logic [15:0]                 errors
);

  localparam int Depth = 3;

  // Register the port's word and its check first when it comes straight from a pin, so that the port's path ends there
  // Without the stage the port region has checked the grant and worked out its room, and grant_good marks a valid
  // grant that passed.
  logic                   ready_copy;
  logic                   take;
  logic                   arrived;
  logic [GR_RESERVED-1:0] word;

  assign take = grant_valid & ready_copy;

  if (PORT_STAGE) begin : g_stage
    logic bad_port;

    assign bad_port = (grant_data[GR_BYTES+:GRANT_BYTES_BITS] == '0) | (|grant_data[GRANT_BITS-1:GR_RESERVED]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= 1'b0;
        accept <= 1'b0;
      end else begin
        arrived <= take;
        accept <= take & ~bad_port;
      end
      word <= grant_data[GR_RESERVED-1:0];
    end
  end else begin : g_direct
    assign arrived = take;
    assign accept = grant_good & ready_copy;
    assign word = grant_data[GR_RESERVED-1:0];
  end

  assign discard = arrived & ~accept;

  // queue, a ring of three entries behind one-hot read and write pointers
  // A pop only moves the read pointer, so the close that pops reaches no entry.
  logic [Depth-1:0][GRANT_FIELD_BITS-1:0] entry;
  logic [Depth-1:0]                       read_at;
  logic [Depth-1:0]                       write_at;
  logic [1:0]                             occupancy;
  logic [GRANT_FIELD_BITS-1:0]            incoming;

  assign incoming = {stamp, word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_at <= Depth'(1);
      write_at <= Depth'(1);
    end else begin
      if (pop) begin
        read_at <= {read_at[Depth-2:0], read_at[Depth-1]};
      end
      if (accept) begin
        write_at <= {write_at[Depth-2:0], write_at[Depth-1]};
      end
    end
  end

  // Load each entry through a clock gate
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic entry_clk;

    ulmac_clock_gate entry_gate (
      .clk         (clk),
      .enable      (accept & write_at[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= incoming;
    end
  end

  // Count a discarded grant one cycle later, off the port's path
  logic counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      errors <= '0;
    end else begin
      counted <= discard;
      if (counted) begin
        errors <= errors + 16'd1;
      end
    end
  end

  // Work out the occupancy and ready with and without the planner's pop, which comes last, and let the pop pick
  // With the port stage, a grant taken in this cycle holds a place until it leaves the stage. The outcomes are kept,
  // since synthesis would otherwise fold the pop back into the sum. Ready keeps a copy for the take, since the
  // port's copy goes a long way.
  (* keep *) logic [1:0] occupancy_held;
  (* keep *) logic [1:0] occupancy_popped;
  (* keep *) logic       ready_held;
  (* keep *) logic       ready_popped;
  logic [2:0]            held;

  assign occupancy_held = occupancy + 2'(accept);
  assign occupancy_popped = occupancy - 2'd1 + 2'(accept);
  assign held = 3'(occupancy_held) + 3'(PORT_STAGE & take);
  assign ready_held = held < 3'(Depth);
  assign ready_popped = held <= 3'(Depth);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= pop ? occupancy_popped : occupancy_held;
    end
  end

  // Hold both readies high through reset and gate the port's copy with the reset, so that a pin refuses grants from
  // the first edge of the reset and takes them again in the first cycle after it. The take needs no gate, since what
  // it loads in reset is cleared or never read. The LTE queue faces the port region, which holds its grant in
  // reset, so its ready goes out without the gate.
  logic ready_port;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_port <= 1'b1;
    end else begin
      ready_port <= pop ? ready_popped : ready_held;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b1;
    end else begin
      ready_copy <= pop ? ready_popped : ready_held;
    end
  end

  assign grant_ready = ready_port & (out_rst_n | !PORT_STAGE);

  assign head_valid = (occupancy != '0);

  // Read the head and the grant behind it
  logic [GRANT_FIELD_BITS-1:0] second;

  always_comb begin
    head = '0;
    second = '0;
    for (int i = 0; i < Depth; i++) begin
      head = head | ({GRANT_FIELD_BITS{read_at[i]}} & entry[i]);
      second = second | ({GRANT_FIELD_BITS{read_at[i]}} & entry[(i + 1) % Depth]);
    end
  end

  // Room of the head grant in the next cycle, without and with a pop
  logic [ROOM_BITS-1:0] incoming_room;
  logic [ROOM_BITS-1:0] head_room;
  logic [ROOM_BITS-1:0] second_room;

  if (PORT_STAGE) begin : g_stage_room
    assign incoming_room = ROOM_BITS'(word[GR_BYTES+:GRANT_BYTES_BITS]) - ROOM_BITS'(ROOM_OFFSET);
  end else begin : g_direct_room
    assign incoming_room = grant_room;
  end

  assign head_room = ROOM_BITS'(head[GR_BYTES+:GRANT_BYTES_BITS]) - ROOM_BITS'(ROOM_OFFSET);
  assign second_room = ROOM_BITS'(second[GR_BYTES+:GRANT_BYTES_BITS]) - ROOM_BITS'(ROOM_OFFSET);
  assign next_room[0] = (accept && (occupancy == 2'd0)) ? incoming_room : head_room;
  assign next_room[1] = (accept && (occupancy == 2'd1)) ? incoming_room : second_room;

endmodule
