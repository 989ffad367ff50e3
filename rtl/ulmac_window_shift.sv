// Window shift and pick

module ulmac_window_shift #(
  parameter int WIDTH = 11,
  parameter int CHOICES = 5,
  parameter int PARTS = 3
) (
  input  logic [PARTS-1:0][CHOICES-1:0] part,
  input  logic [CHOICES-1:0][WIDTH-1:0] choice,
  output logic [WIDTH-1:0]              picked
);

  // Add the parts of the shift
  logic [CHOICES-1:0] shift;

  always_comb begin
    shift = '0;
    for (int p = 0; p < PARTS; p++) begin
      shift = shift | part[p];
    end
  end

  // Pick the choice that the shift names
  always_comb begin
    picked = '0;
    for (int s = 0; s < CHOICES; s++) begin
      picked = picked | ({WIDTH{shift[s]}} & choice[s]);
    end
  end

endmodule
