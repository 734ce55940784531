module fip_bench_clock (
  input  int   number,
  output logic clock
);

  import fip_fabric_pkg::*;

  // edges are placed on an exact real-valued grid, so rounding to the
  // simulator's precision adds jitter but no drift
  initial begin
    real edge_time;
    clock = 1'b0;
    #(0.001);
    edge_time = lane_phase[number];
    forever begin
      #(edge_time - $realtime);
      clock = ~clock;
      edge_time += lane_period(number, edge_time) / 2.0;
    end
  end

endmodule
