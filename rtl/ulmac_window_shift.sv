// Window shift and pick

module ulmac_window_shift #(
  parameter int WIDTH = 11,
  parameter int CHOICES = 5
) (
  input  logic [2:0][CHOICES-1:0]       part,
  input  logic [CHOICES-1:0][WIDTH-1:0] choice,
  output logic [WIDTH-1:0]              picked
);

  // Add the parts of the shift
  logic [CHOICES-1:0] shift;

  assign shift = part[0] | part[1] | part[2];

  // Pick the choice that the shift names
  always_comb begin
    picked = '0;
    for (int s = 0; s < CHOICES; s++) begin
      picked = picked | ({WIDTH{shift[s]}} & choice[s]);
    end
  end

endmodule
