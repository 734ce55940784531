module fip_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // assertion and release are both synchronous: the kit has no scan
  // flip-flop with an asynchronous clear, so the reset needs its clock
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  assign reset_out_n = stage[STAGES-1];

endmodule
