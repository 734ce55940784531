`timescale 1ns/1ps
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];

  // the kit's model ORs the new data into the old word, so a word that starts
  // unknown stays unknown after a write. Here a write replaces the word. As in
  // the kit's model, the read data are unknown after a cycle without access,
  // and an unknown enable, write enable or address spoils the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
