module fip_restart (
  input  logic clk,
  input  logic reset_n,
  output logic restart_flag,
  output logic restart_quiet
);

  import fip_pkg::*;

  localparam int RESTART_CYCLES = RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES;
  localparam int COUNT_BITS = $clog2(RESTART_CYCLES);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      restart_flag <= 1'b1;
      restart_quiet <= 1'b1;
    end else if (restart_quiet) begin
      count <= count + 1'b1;
      if (count == COUNT_BITS'(RESTART_FLAG_CYCLES - 1)) begin
        restart_flag <= 1'b0;
      end
      if (count == COUNT_BITS'(RESTART_CYCLES - 1)) begin
        restart_quiet <= 1'b0;
      end
    end
  end

endmodule
