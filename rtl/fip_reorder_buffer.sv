module fip_reorder_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  // upper and lower halves of a slot
  fip_sram_256x256 u_high (
    .clk(clk),
    .test_enable(test_enable),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[511:256]),
    .read_data(read_data[511:256])
  );

  fip_sram_256x256 u_low (
    .clk(clk),
    .test_enable(test_enable),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[255:0]),
    .read_data(read_data[255:0])
  );

endmodule
