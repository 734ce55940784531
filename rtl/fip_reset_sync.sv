module fip_reset_sync #(
  parameter int STAGES = 3,
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  if (ASYNC_ASSERT) begin : g_async

    // assertion is asynchronous, so that the registers behind it are in
    // reset from the first clock edge, also from an unknown power-up state.
    // the kit's only flip-flop with an asynchronous set or clear has an
    // inverted output alone and no scan twin, so the stages take turns
    // between set and clear, each fed by the inverted output of the one
    // before, and they stay off the scan chains.
    logic [STAGES:0] chain;

    assign chain[0] = ((STAGES - 1) % 2 == 0) ? 1'b0 : 1'b1;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      if ((STAGES - 1 - stage) % 2 == 0) begin : g_set
        DFFASRHQNx1_ASAP7_75t_R u_flop (
          .CLK(clk),
          .D(chain[stage]),
          .RESETN(1'b1),
          .SETN(reset_in_n),
          .QN(chain[stage + 1])
        );
      end else begin : g_clear
        DFFASRHQNx1_ASAP7_75t_R u_flop (
          .CLK(clk),
          .D(chain[stage]),
          .RESETN(reset_in_n),
          .SETN(1'b1),
          .QN(chain[stage + 1])
        );
      end
    end

    assign reset_out_n = chain[STAGES];

  end else begin : g_sync

    // assertion and release are both synchronous: the kit has no scan
    // flip-flop with an asynchronous clear, so the reset needs its clock
    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], reset_in_n};
    end

    assign reset_out_n = stage[STAGES-1];

  end

endmodule
