// Done event queue

module ulmac_done_queue
  import ulmac_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     push_valid,
  input  logic                           issue,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][DONE_BITS-1:0]      push_record,
  // verilator lint_on UNUSEDSIGNAL
  output logic                           room,
  output logic [NUM_CHANNELS-1:0]        done_select,
  output logic [DESC_INDEX_BITS-1:0]     done_index,
  output logic [DESC_PER_CHANNEL/8-1:0]  done_group,
  output logic [7:0]                     done_low,
  output logic [ADDR_BITS-1:0]           done_end_ptr
);

  // Hold the events of a burst of steps that each finish two short SDUs, so that such steps do not wait for the
  // release of one event a cycle before the block's first word.
  localparam int Depth = 2 * DONE_QUEUE_DEPTH;
  localparam int CountBits = $clog2(Depth + 1);
  localparam int RingWordBits = ADDR_BITS - LANE_BITS;
  localparam int KeptBits = 1 + RingWordBits + ADDR_BITS + DESC_INDEX_BITS + CHAN_BITS;

  typedef logic [KeptBits-1:0] kept_t;

  // Keep the ring size with each record, so that the end pointer wraps as the record leaves
  // A ring holds whole words, so only the upper bits of its size count. A record also keeps whether it marks
  // the index before its own.
  // verilator lint_off UNUSEDSIGNAL
  function automatic kept_t keep(input logic [DONE_BITS-1:0] value, input logic pair);
    return {pair, value[DN_RING_BYTES+LANE_BITS+:RingWordBits], value[DN_END+:ADDR_BITS], value[DN_INDEX+:DESC_INDEX_BITS],
            value[DN_CHANNEL+:CHAN_BITS]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // records in issue order
  // A step's first done record is on port 0.
  kept_t                        first_kept;
  kept_t                        second_kept;
  logic [Depth-1:0]  write_hot;
  logic [Depth-1:0]  read_hot;
  logic                         write_odd;
  logic                         write_even;
  logic [1:0]                   push;
  logic [CountBits-1:0]         count;
  logic [CountBits-1:0]         count_kept;
  logic [CountBits-1:0]         count_pushed;
  logic                         room_kept;
  logic                         room_pushed;
  logic                         pop;
  kept_t                        even_in;
  kept_t                        odd_in;

  // Join the two records of a step that finishes consecutive SDUs of one channel within one group of eight
  // The ring state sets the sent flag of every index that the low mask marks, so one event with the second
  // record's index and end pointer and two low bits releases both SDUs.
  logic       joined;
  logic [1:0] push_valid_joined;

  assign joined = (&push_valid) & (push_record[0][DN_CHANNEL+:CHAN_BITS] == push_record[1][DN_CHANNEL+:CHAN_BITS]) &
                  (push_record[1][DN_INDEX+:DESC_INDEX_BITS] == push_record[0][DN_INDEX+:DESC_INDEX_BITS] + 1'b1) &
                  (push_record[1][DN_INDEX+:3] != 3'd0);
  assign push_valid_joined = {push_valid[1] & !joined, push_valid[0]};
  assign first_kept = joined ? keep(push_record[1], 1'b1) : keep(push_record[0], 1'b0);
  assign second_kept = keep(push_record[1], 1'b0);
  assign push = push_valid_joined & {2{issue}};
  assign pop = count != '0;

  // Form the count and room with and without the step's records, and let the arbiter's late issue pick
  assign count_kept = count - CountBits'(pop);
  assign room_kept = count_kept <= CountBits'(Depth - 2);
  assign room_pushed = count_pushed <= CountBits'(Depth - 2);

  always_comb begin
    case (push_valid_joined)
      2'b00:   count_pushed = count_kept;
      2'b11:   count_pushed = count_kept + CountBits'(2);
      default: count_pushed = count_kept + CountBits'(1);
    endcase
  end
  assign even_in = ({KeptBits{write_even}} & first_kept) | ({KeptBits{write_odd}} & second_kept);
  assign odd_in = ({KeptBits{write_odd}} & first_kept) | ({KeptBits{write_even}} & second_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hot <= Depth'(1);
      read_hot <= Depth'(1);
      write_odd <= 1'b0;
      write_even <= 1'b1;
      count <= '0;
      room <= 1'b1;
    end else begin
      if (push[1]) begin
        write_hot <= {write_hot[Depth-3:0], write_hot[Depth-1:Depth-2]};
      end else if (push[0]) begin
        write_hot <= {write_hot[Depth-2:0], write_hot[Depth-1]};
        write_odd <= !write_odd;
        write_even <= !write_even;
      end
      if (pop) begin
        read_hot <= {read_hot[Depth-2:0], read_hot[Depth-1]};
      end
      count <= issue ? count_pushed : count_kept;
      room <= issue ? room_pushed : room_kept;
    end
  end

  // Load each entry through its own clock gate
  kept_t [Depth-1:0] storage;

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic  entry_clk;
    kept_t value;

    ulmac_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((push[0] & write_hot[i]) | (push[1] & write_hot[(i + Depth - 1) % Depth])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= (i % 2 == 0) ? even_in : odd_in;
    end

    assign storage[i] = value;
  end

  // oldest record
  kept_t head;

  always_comb begin
    head = '0;
    for (int i = 0; i < Depth; i++) begin
      head = head | ({KeptBits{read_hot[i]}} & storage[i]);
    end
  end

  // Decode the event's channel into the register, so that the ring state matches it without a compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_select <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        done_select[c] <= pop & (head[CHAN_BITS-1:0] == CHAN_BITS'(c));
      end
    end
  end

  // Wrap the end pointer of the oldest record
  logic [RingWordBits-1:0] ring_words;
  logic [ADDR_BITS-1:0]    end_offset;
  logic [ADDR_BITS-1:0]    end_ptr;

  assign {ring_words, end_offset} = head[KeptBits-2:DESC_INDEX_BITS+CHAN_BITS];

  always_comb begin
    end_ptr = end_offset;
    if (end_offset[ADDR_BITS-1:LANE_BITS] >= ring_words) begin
      end_ptr[ADDR_BITS-1:LANE_BITS] = end_offset[ADDR_BITS-1:LANE_BITS] - ring_words;
    end
  end

  // Load the event fields in every cycle, the index also decoded by group of eight and within the group
  // They count only with a channel selected, so they need no hold. A joined event also marks the index before.
  logic [DESC_INDEX_BITS-1:0] head_index;
  logic                       head_pair;

  assign head_index = head[DESC_INDEX_BITS+CHAN_BITS-1:CHAN_BITS];
  assign head_pair = head[KeptBits-1];

  always_ff @(posedge clk) begin
    done_end_ptr <= end_ptr;
    done_index <= head_index;
    for (int g = 0; g < DESC_PER_CHANNEL / 8; g++) begin
      done_group[g] <= head_index[DESC_INDEX_BITS-1:3] == (DESC_INDEX_BITS-3)'(g);
    end
    for (int j = 0; j < 8; j++) begin
      done_low[j] <= (head_index[2:0] == 3'(j)) | (head_pair & (head_index[2:0] == 3'(j + 1)));
    end
  end

endmodule
