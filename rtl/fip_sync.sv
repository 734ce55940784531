module fip_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // no reset: the sending side holds its signal at the reset value for
  // longer than the chain, so the stages flush to it
  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
