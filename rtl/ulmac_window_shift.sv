// Window shift copy

module ulmac_window_shift (
  input  logic [2:0][4:0] part,
  output logic [4:0]      shift
);

  assign shift = part[0] | part[1] | part[2];

endmodule
