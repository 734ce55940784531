module fip_gray_counter #(
  parameter int DEPTH = 8,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  increment,
  output logic [INDEX_BITS-1:0] index,
  output logic [INDEX_BITS:0]   gray
);

  // the count runs over 2 * DEPTH values as {lap, index}. its code is the
  // first DEPTH words of the reflected gray code on the first lap and the
  // last DEPTH words on the second, which keeps one bit per step for any
  // even length, the wrap included, and puts the lap in the top bit
  localparam int WIDTH = INDEX_BITS + 1;
  localparam logic [WIDTH-1:0] SECOND_LAP = WIDTH'((1 << WIDTH) - DEPTH);

  function automatic logic [WIDTH-1:0] to_gray(input logic lap_value, input logic [INDEX_BITS-1:0] index_value);
    logic [WIDTH-1:0] value;
    value = lap_value ? WIDTH'(index_value) + SECOND_LAP : WIDTH'(index_value);
    return value ^ (value >> 1);
  endfunction

  logic                  lap;
  logic [INDEX_BITS-1:0] index_next;
  logic                  lap_next;

  always_comb begin
    index_next = index;
    lap_next = lap;
    if (increment) begin
      if (index == INDEX_BITS'(DEPTH - 1)) begin
        index_next = '0;
        lap_next = ~lap;
      end else begin
        index_next = index + 1'b1;
      end
    end
  end

  // the gray register drives the synchronizer with nothing in between
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= '0;
      lap <= 1'b0;
      gray <= '0;
    end else begin
      index <= index_next;
      lap <= lap_next;
      gray <= to_gray(lap_next, index_next);
    end
  end

endmodule
