// Reset synchronizer

module ulmac_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic out_rst_n
);

  logic [1:0] stage_q;

  // release and assert through two stages
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_pin_n};
  end

  // scan test drives the reset straight from the pin
  assign rst_n = test_mode ? rst_pin_n : stage_q[1];

  // Give the output gates a net of their own
  // They must see the reset in the same cycle as the logic, so no registered copy can serve them, and on
  // the logic's net they sat behind its buffer tree. Scan test leaves them ungated.
  assign out_rst_n = stage_q[1] | test_mode;

endmodule
