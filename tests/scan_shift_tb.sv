`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int PATTERN_HEAD = 192;
  localparam int REPORT_LIMIT = 5;

  // one test clock on every clock port
  logic test_clk = 1'b0;
  always #(HALF_PERIOD_NS) test_clk = ~test_clk;

  wire core_clk = test_clk;
  wire tx_clk = test_clk;
  wire rx_clk0 = test_clk;
  wire rx_clk1 = test_clk;
  wire rx_clk2 = test_clk;
  wire rx_clk3 = test_clk;

  logic        core_rst_n = 1'b1;
  logic        tx_rst_n = 1'b1;
  logic        rx_rst0_n = 1'b1;
  logic        rx_rst1_n = 1'b1;
  logic        rx_rst2_n = 1'b1;
  logic        rx_rst3_n = 1'b1;
  logic         ing_pkt_valid = 1'b0;
  logic [127:0] ing_pkt_data = '0;
  logic         ing_pkt_sop = 1'b0;
  logic         ing_pkt_eop = 1'b0;
  logic [3:0]   ing_pkt_bytes = '0;
  logic [3:0]   ing_pkt_dest = '0;
  logic         egr_pkt_ready = 1'b0;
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
  logic         scan_en = 1'b1;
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

  fip_port dut (.*);

  // chain lengths and polarities as traced in the netlist
  int chain_count;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains=%0d must be given", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no +length%0d or +invert%0d", chain, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // alternating bits, a walking one and a walking zero, then pseudo-random
  // bits past the end of the longest chain. The offsets differ from chain to
  // chain, so that two crossed chains do not match.
  logic [15:0] random_state [CHAINS];

  function automatic bit pattern_bit(int chain, int index);
    if (index < 64) begin
      return index[0] ^ chain[0];
    end
    if (index < 128) begin
      return index - 64 == 7 * chain + 3;
    end
    if (index < PATTERN_HEAD) begin
      return index - 128 != 7 * chain + 3;
    end
    if (index == PATTERN_HEAD) begin
      random_state[chain] = 16'hACE1 ^ 16'(chain);
    end
    random_state[chain] = {random_state[chain][14:0], ^(random_state[chain] & 16'hB400)};
    return random_state[chain][0];
  endfunction

  // each output bit is compared on the falling edge with the bit that
  // entered length cycles before it
  int pattern_length;
  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    #1;
    pattern_length = longest + PATTERN_HEAD;
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - length[chain];
        if (entered >= 0 && entered < pattern_length) begin
          expected = sent[chain][entered] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("SCAN chain %0d: bit %0d out at cycle %0d is %b, expected %b", chain, entered, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(cycle < pattern_length ? pattern_bit(chain, cycle) : 1'b0);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %s, %0d of %0d bits wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", mismatches[chain], compared[chain]);
    end
    if (mismatches.sum() == 0) begin
      $display("SCAN PASS: %0d bits through %0d chains", compared.sum(), CHAINS);
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d bits wrong", mismatches.sum());
  end

endmodule
