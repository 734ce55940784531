`timescale 1ps/1ps
module xprop_tb;

  localparam int CORE_HALF_PS = 500;
  localparam int LANE_HALF_PS = 621;
  // the shortest reset pulse allowed, four cycles of the slowest clock
  localparam int RESET_PS = 4 * 2 * LANE_HALF_PS;

  // the restart sequence after a core reset lasts 3584 core cycles and a
  // frame 2048 lane cycles, and the runs after each core reset outlast both
  localparam int RUN_CORE_CYCLES = 6000;
  localparam int RESTART_CYCLES = 4000;

  localparam int REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        rx_clk0 = 1'b0;
  logic        rx_clk1 = 1'b0;
  logic        rx_clk2 = 1'b0;
  logic        rx_clk3 = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        rx_rst0_n = 1'b0;
  logic        rx_rst1_n = 1'b0;
  logic        rx_rst2_n = 1'b0;
  logic        rx_rst3_n = 1'b0;

  // inputs at idle
  logic         ing_pkt_valid = 1'b0;
  logic [127:0] ing_pkt_data = '0;
  logic         ing_pkt_sop = 1'b0;
  logic         ing_pkt_eop = 1'b0;
  logic [3:0]   ing_pkt_bytes = '0;
  logic [3:0]   ing_pkt_dest = '0;
  logic         egr_pkt_ready = 1'b1;
  logic [65:0]  rx_data0 = '0;
  logic [65:0]  rx_data1 = '0;
  logic [65:0]  rx_data2 = '0;
  logic [65:0]  rx_data3 = '0;
  logic         rx_valid0 = 1'b0;
  logic         rx_valid1 = 1'b0;
  logic         rx_valid2 = 1'b0;
  logic         rx_valid3 = 1'b0;
  logic         ctl_req = 1'b0;
  logic         ctl_write = 1'b0;
  logic [7:0]   ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          ing_pkt_ready;
  wire          egr_pkt_valid;
  wire [127:0]  egr_pkt_data;
  wire          egr_pkt_sop;
  wire          egr_pkt_eop;
  wire [3:0]    egr_pkt_bytes;
  wire [3:0]    egr_pkt_source;
  wire          egr_pkt_error;
  wire [65:0]   tx_data0;
  wire [65:0]   tx_data1;
  wire [65:0]   tx_data2;
  wire [65:0]   tx_data3;
  wire [31:0]   ctl_rdata;
  wire          ctl_ack;
  wire [7:0]    scan_out;

  // a netlist has no parameter, so the depth is given only to the RTL
`ifdef ELASTIC_DEPTH
  fip_port #(.ELASTIC_DEPTH(`ELASTIC_DEPTH)) dut (.*);
`else
  fip_port dut (.*);
`endif

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // the lane clocks start out of phase with the core and with each other
  initial begin
    #(LANE_HALF_PS / 2);
    forever #(LANE_HALF_PS) tx_clk = ~tx_clk;
  end

  initial begin
    #(LANE_HALF_PS / 5);
    forever #(LANE_HALF_PS) rx_clk0 = ~rx_clk0;
  end

  initial begin
    #(2 * LANE_HALF_PS / 5);
    forever #(LANE_HALF_PS) rx_clk1 = ~rx_clk1;
  end

  initial begin
    #(3 * LANE_HALF_PS / 5);
    forever #(LANE_HALF_PS) rx_clk2 = ~rx_clk2;
  end

  initial begin
    #(4 * LANE_HALF_PS / 5);
    forever #(LANE_HALF_PS) rx_clk3 = ~rx_clk3;
  end

  // control outputs
  wire [5:0] core_controls = {ing_pkt_ready, egr_pkt_valid, egr_pkt_sop, egr_pkt_eop, egr_pkt_error, ctl_ack};
  wire [7:0] sync_headers = {tx_data3[65:64], tx_data2[65:64], tx_data1[65:64], tx_data0[65:64]};

  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;

  task automatic check_controls(string clock_name);
    samples++;
    if (!$isunknown({core_controls, sync_headers})) begin
      return;
    end
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XPROP unknown at %0t ps (%s): ing_pkt_ready=%b egr_pkt_valid=%b egr_pkt_sop=%b egr_pkt_eop=%b egr_pkt_error=%b ctl_ack=%b sync headers 3..0=%b_%b_%b_%b",
               $time, clock_name, ing_pkt_ready, egr_pkt_valid, egr_pkt_sop, egr_pkt_eop, egr_pkt_error, ctl_ack,
               tx_data3[65:64], tx_data2[65:64], tx_data1[65:64], tx_data0[65:64]);
    end
  endtask

  // outputs settle after the rising edge, so they are sampled on the falling one
  always @(negedge core_clk) begin
    if (checking) begin
      check_controls("core_clk");
    end
  end

  always @(negedge tx_clk) begin
    if (checking) begin
      check_controls("tx_clk");
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    // every reset together from power-up, for the shortest allowed pulse
    #(RESET_PS);
    checking = 1'b1;
    check_controls("end of reset");
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n} = '1;
    wait_core(RUN_CORE_CYCLES);

    // each domain alone while the others run
    tx_rst_n = 1'b0;
    #(RESET_PS);
    tx_rst_n = 1'b1;
    wait_core(100);
    rx_rst0_n = 1'b0;
    #(RESET_PS);
    rx_rst0_n = 1'b1;
    wait_core(100);
    rx_rst1_n = 1'b0;
    #(RESET_PS);
    rx_rst1_n = 1'b1;
    wait_core(100);
    rx_rst2_n = 1'b0;
    #(RESET_PS);
    rx_rst2_n = 1'b1;
    wait_core(100);
    rx_rst3_n = 1'b0;
    #(RESET_PS);
    rx_rst3_n = 1'b1;
    wait_core(100);
    core_rst_n = 1'b0;
    #(RESET_PS);
    core_rst_n = 1'b1;
    wait_core(RESTART_CYCLES);

    if (failures == 0) begin
      $display("XPROP PASS: %0d samples of the control outputs, none unknown", samples);
      $finish;
    end
    $display("XPROP FAIL: %0d of %0d samples of the control outputs hold X or Z", failures, samples);
    $fatal(1, "unknown control outputs after reset");
  end

endmodule
