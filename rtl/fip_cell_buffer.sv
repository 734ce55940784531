module fip_cell_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  output logic [511:0] read_data
);

  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][511:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic       enable;
    logic [7:0] address;

    assign bank_write[bank] = write_enable & (write_address[8] == 1'(bank));
    assign bank_read[bank] = read_enable & (read_address[8] == 1'(bank));
    assign enable = bank_write[bank] | bank_read[bank];
    assign address = bank_write[bank] ? write_address[7:0] : read_address[7:0];

    fip_sram_256x256 u_high (
      .clk(clk),
      .test_enable(test_enable),
      .enable(enable),
      .write_enable(bank_write[bank]),
      .address(address),
      .write_data(write_data[511:256]),
      .read_data(bank_data[bank][511:256])
    );

    fip_sram_256x256 u_low (
      .clk(clk),
      .test_enable(test_enable),
      .enable(enable),
      .write_enable(bank_write[bank]),
      .address(address),
      .write_data(write_data[255:0]),
      .read_data(bank_data[bank][255:0])
    );

  end

  // read data register
  logic read_pending;
  logic read_bank;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    read_bank <= read_address[8];
  end

  fip_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= bank_data[read_bank];
  end

endmodule
