module fip_port_tb;

  import fip_reference_pkg::*;
  import fip_fabric_pkg::*;

  localparam real FRAME_ORIGIN = 40.0;

  // the port is built with an elastic depth of 6, which absorbs half as many words of
  // skew; the bench may not read the parameter, so the figure is kept here
  localparam real SKEW_WORDS = 3.0;
  localparam logic [7:0] REG_PORT_ID = 8'h00;
  localparam logic [7:0] REG_SOURCE = 8'h01;
  localparam logic [7:0] REG_PLANE_DOWN = 8'h02;
  localparam logic [7:0] REG_LOSS_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_LANE_ERRORS = 8'h08;
  localparam logic [7:0] REG_WINDOW_DROPS = 8'h0C;
  localparam logic [7:0] REG_LOST_CELLS = 8'h0D;
  localparam logic [7:0] REG_ALIGN_LOSSES = 8'h0E;

  // clocks and resets
  logic        core_clk;
  logic        core_rst_n;
  logic        tx_clk;
  logic        tx_rst_n;
  logic        rx_clk0;
  logic        rx_clk1;
  logic        rx_clk2;
  logic        rx_clk3;
  logic [3:0]  rx_rst_n;

  // packet streams
  logic         ing_pkt_valid;
  logic         ing_pkt_ready;
  logic [127:0] ing_pkt_data;
  logic         ing_pkt_sop;
  logic         ing_pkt_eop;
  logic [3:0]   ing_pkt_bytes;
  logic [3:0]   ing_pkt_dest;
  logic         egr_pkt_valid;
  logic         egr_pkt_ready;
  logic [127:0] egr_pkt_data;
  logic         egr_pkt_sop;
  logic         egr_pkt_eop;
  logic [3:0]   egr_pkt_bytes;
  logic [3:0]   egr_pkt_source;
  logic         egr_pkt_error;

  // lanes
  logic [65:0] tx_data0;
  logic [65:0] tx_data1;
  logic [65:0] tx_data2;
  logic [65:0] tx_data3;
  logic [65:0] rx_data [LANES];
  logic [3:0]  rx_valid;

  // control and scan
  logic        ctl_req;
  logic        ctl_write;
  logic [7:0]  ctl_addr;
  logic [31:0] ctl_wdata;
  logic [31:0] ctl_rdata;
  logic        ctl_ack;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fip_port dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_rst_n(tx_rst_n),
    .rx_rst0_n(rx_rst_n[0]),
    .rx_rst1_n(rx_rst_n[1]),
    .rx_rst2_n(rx_rst_n[2]),
    .rx_rst3_n(rx_rst_n[3]),
    .ing_pkt_valid(ing_pkt_valid),
    .ing_pkt_ready(ing_pkt_ready),
    .ing_pkt_data(ing_pkt_data),
    .ing_pkt_sop(ing_pkt_sop),
    .ing_pkt_eop(ing_pkt_eop),
    .ing_pkt_bytes(ing_pkt_bytes),
    .ing_pkt_dest(ing_pkt_dest),
    .egr_pkt_valid(egr_pkt_valid),
    .egr_pkt_ready(egr_pkt_ready),
    .egr_pkt_data(egr_pkt_data),
    .egr_pkt_sop(egr_pkt_sop),
    .egr_pkt_eop(egr_pkt_eop),
    .egr_pkt_bytes(egr_pkt_bytes),
    .egr_pkt_source(egr_pkt_source),
    .egr_pkt_error(egr_pkt_error),
    .tx_clk(tx_clk),
    .tx_data0(tx_data0),
    .tx_data1(tx_data1),
    .tx_data2(tx_data2),
    .tx_data3(tx_data3),
    .rx_clk0(rx_clk0),
    .rx_data0(rx_data[0]),
    .rx_valid0(rx_valid[0]),
    .rx_clk1(rx_clk1),
    .rx_data1(rx_data[1]),
    .rx_valid1(rx_valid[1]),
    .rx_clk2(rx_clk2),
    .rx_data2(rx_data[2]),
    .rx_valid2(rx_valid[2]),
    .rx_clk3(rx_clk3),
    .rx_data3(rx_data[3]),
    .rx_valid3(rx_valid[3]),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_rdata(ctl_rdata),
    .ctl_ack(ctl_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real watchdog_ns = 60000.0;
  string phase = "bring-up";
  fabric net;
  int trace_source = -1;
  real single_fabric_ns = 4.0;
  int single_sources = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("trace=%d", trace_source));
    void'($value$plusargs("fabric_ns=%f", single_fabric_ns));
    void'($value$plusargs("sources=%d", single_sources));
    void'($urandom(seed));
    build_tables();
    configure();
  end

  // core clock
  initial begin
    core_clk = 1'b0;
    #(0.002);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  fip_bench_clock u_rx_clock0 (.number(0), .clock(rx_clk0));
  fip_bench_clock u_rx_clock1 (.number(1), .clock(rx_clk1));
  fip_bench_clock u_rx_clock2 (.number(2), .clock(rx_clk2));
  fip_bench_clock u_rx_clock3 (.number(3), .clock(rx_clk3));
  fip_bench_clock u_tx_clock (.number(4), .clock(tx_clk));

  // run settings
  int own = 11;

  // clock phases follow the seed alone, so a reseeded $urandom leaves the lanes as they are
  function automatic real draw(int salt);
    int unsigned value;
    value = seed * 32'h9E37_79B1 + salt * 32'h85EB_CA77;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return (value % 10000) / 10000.0;
  endfunction

  function automatic void lanes_at(real ppm0, real ppm1, real ppm2, real ppm3, real ppm_tx,
                                   real wander);
    lane_ppm = '{ppm0, ppm1, ppm2, ppm3, ppm_tx};
    for (int number = 0; number <= LANES; number++) begin
      lane_wander[number] = wander;
      lane_phase[number] = 0.01 + 1.2 * draw(10 + number);
      lane_wander_period[number] = 2500.0 + 3000.0 * draw(20 + number);
    end
  endfunction

  function automatic void configure();
    case (test_name)
      "workload": begin
        own = 11;
        lanes_at(60.0, -40.0, 85.0, -85.0, 25.0, 15.0);
      end
      "lanes": begin
        own = 6;
        lanes_at(85.0, -85.0, 40.0, -70.0, 50.0, 15.0);
      end
      "latency": begin
        own = 3;
        lanes_at(20.0, -30.0, 10.0, -10.0, 5.0, 0.0);
      end
      "loss": begin
        own = 12;
        lanes_at(-50.0, 30.0, 70.0, -10.0, -20.0, 10.0);
      end
      "planes": begin
        own = 9;
        lanes_at(45.0, -65.0, 10.0, 90.0, -35.0, 10.0);
      end
      "rx_resets": begin
        own = 14;
        lanes_at(-90.0, 80.0, -20.0, 55.0, 15.0, 10.0);
      end
      "core_tx_resets": begin
        own = 1;
        lanes_at(30.0, 60.0, -60.0, -30.0, 95.0, 5.0);
      end
      "control": begin
        own = 5;
        lanes_at(0.0, 25.0, -25.0, 50.0, -50.0, 10.0);
      end
      "backpressure": begin
        own = 7;
        lanes_at(-75.0, -15.0, 15.0, 75.0, 0.0, 10.0);
      end
      "single": begin
        own = 2;
        lanes_at(35.0, -35.0, 65.0, -65.0, 10.0, 10.0);
      end
      "jumbo": begin
        own = 13;
        lanes_at(10.0, 20.0, 30.0, 40.0, -40.0, 10.0);
      end
      "review": begin
        own = 4;
        lanes_at(-40.0, 70.0, 20.0, -95.0, 60.0, 5.0);
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
      end
    endcase
    net = new(own, core_period, BLOCK_PERIOD, FRAME_ORIGIN);
    net.trace_source = trace_source;
    case (test_name)
      "workload": planes_at('{0.0, 1.0, 2.0, 3.0}, '{8.0, 9.5, 11.0, 12.5});
      "lanes": planes_at('{0.0, SKEW_WORDS, 2.0, 1.0}, '{8.0, 8.0, 8.0, 8.0});
      "latency": planes_at('{0.0, 0.0, 0.0, 0.0}, '{8.0, 8.0, 8.0, 8.0});
      "single": planes_at('{0.0, 1.0, 1.0, 0.0}, '{single_fabric_ns, single_fabric_ns,
                                                   single_fabric_ns, single_fabric_ns});
      default: planes_at('{0.0, 2.0, 1.0, 3.0}, '{8.0, 10.0, 9.0, 12.0});
    endcase
    net.start();
  endfunction

  function automatic void planes_at(real skews [LANES], real delays [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      net.planes[lane].skew = skews[lane];
      net.planes[lane].skew_target = skews[lane];
      net.planes[lane].delay = delays[lane];
      net.planes[lane].gaps = test_name != "latency";
    end
  endfunction

  // transmit lanes into the fabric
  int tx_reset_cycles = 0;
  int tx_zero_cycles = 0;
  bit tx_have_marker = 0;

  always @(posedge tx_clk) begin
    logic [65:0] blocks [LANES];
    logic [3:0] markers;
    blocks[0] = tx_data0;
    blocks[1] = tx_data1;
    blocks[2] = tx_data2;
    blocks[3] = tx_data3;
    if (net != null) begin
      net.now = $realtime;
      if (!tx_rst_n) begin
        tx_reset_cycles++;
        net.tx_framed = 0;
        tx_have_marker = 0;
        tx_zero_cycles = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (tx_reset_cycles > 4 && blocks[lane] !== '0) begin
            fail($sformatf("transmit lane %0d is %017h during transmit reset", lane,
                           blocks[lane]));
          end
          net.planes[lane].received_count = 0;
        end
      end else begin
        tx_reset_cycles = 0;
        markers = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          markers[lane] = (blocks[lane] === marker_block());
        end
        if (!net.tx_framed) begin
          // after a transmit reset the lanes stay zero up to the first marker
          if (blocks[0] === '0 && blocks[1] === '0 && blocks[2] === '0 && blocks[3] === '0) begin
            tx_zero_cycles++;
            if (tx_zero_cycles > 16) begin
              fail("transmit lanes stay zero after the transmit reset");
              tx_zero_cycles = 0;
            end
          end else if (markers == 4'hF) begin
            net.tx_framed = 1;
            net.tx_since_marker = 0;
            tx_have_marker = 1;
          end else begin
            fail($sformatf("first transmit frame does not start with a marker (%017h)",
                           blocks[0]));
            net.tx_framed = 1;
            net.tx_since_marker = 1;
          end
        end
        if (net.tx_framed) begin
          if (markers != 4'h0 && markers != 4'hF) begin
            fail($sformatf("transmit markers on lanes %04b only", markers));
          end
          if (markers == 4'hF) begin
            if (tx_have_marker && net.tx_since_marker != 0 &&
                net.tx_since_marker != FRAME_BLOCKS) begin
              fail($sformatf("transmit frame of %0d blocks", net.tx_since_marker));
            end
            net.tx_since_marker = 0;
          end else if (net.tx_since_marker >= FRAME_BLOCKS) begin
            fail("transmit marker missing after 2048 blocks");
            net.tx_since_marker = 0;
          end
          net.tx_since_marker++;
          for (int lane = 0; lane < LANES; lane++) begin
            if ($isunknown(blocks[lane])) begin
              fail($sformatf("transmit lane %0d carries unknown bits", lane));
            end else begin
              net.planes[lane].from_port(blocks[lane], $realtime);
            end
          end
        end
      end
    end
  end

  // receive lanes from the fabric
  function automatic void drive_lane(int lane);
    logic [65:0] block;
    bit valid;
    block = net.planes[lane].next_block($realtime, lane_period(lane, $realtime), valid);
    rx_data[lane] <= block;
    rx_valid[lane] <= valid;
  endfunction

  always @(posedge rx_clk0) if (net != null) drive_lane(0);
  always @(posedge rx_clk1) if (net != null) drive_lane(1);
  always @(posedge rx_clk2) if (net != null) drive_lane(2);
  always @(posedge rx_clk3) if (net != null) drive_lane(3);

  // fabric and peers run on core clock edges
  always @(posedge core_clk) begin
    if (net != null) begin
      net.tick($realtime);
    end
  end

  // ingress driver
  packet ingress_queue[$];
  packet ingress_current;
  int ingress_beat = 0;
  int ingress_gap_percent = 0;
  int ingress_next_id = 0;
  int ingress_packets = 0;
  real window_start = -1.0;
  real window_end = -1.0;
  longint window_ingress_bytes = 0;
  longint window_egress_bytes = 0;
  int ingress_in_reset_cycles = 0;
  int ingress_stall_cycles = 0;
  int ingress_cells_accepted = 0;
  int ingress_packet_bytes = 0;

  function automatic packet new_ingress_packet(int dest, int length);
    packet item;
    item = new(own, dest, ingress_next_id, length);
    ingress_next_id++;
    return item;
  endfunction

  // a packet counts from its first accepted beat
  function automatic void ingress_started(packet item);
    item.enqueue_time = $realtime;
    if (item.dest == own) begin
      net.egress[own].expected.push_back(item);
      foreach (item.cells[index]) begin
        net.self_pending.push_back(item.cells[index]);
      end
    end else begin
      net.streams[item.dest].add_packet(item);
    end
  endfunction

  task automatic drive_ingress_beat();
    logic [127:0] bits;
    logic [3:0] bytes;
    bit sop;
    bit eop;
    ingress_current.beat(ingress_beat, bits, bytes, sop, eop);
    // bytes past the count carry noise, which must not reach the lanes
    if (bytes != 0) begin
      logic [127:0] noise;
      noise = {$urandom(), $urandom(), $urandom(), $urandom()};
      bits = bits | (noise >> (8 * bytes));
    end
    ing_pkt_valid <= 1'b1;
    ing_pkt_data <= bits;
    ing_pkt_bytes <= bytes;
    ing_pkt_sop <= sop;
    ing_pkt_eop <= eop;
    ing_pkt_dest <= sop ? ingress_current.dest[3:0] : 4'($urandom());
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ingress_in_reset_cycles++;
      if (ingress_in_reset_cycles > 4 && ing_pkt_ready !== 1'b0) begin
        fail("ing_pkt_ready is not low during core reset");
      end
      if (ingress_current != null && ingress_beat > 0) begin
        ingress_current = null;
      end
      if (ingress_current == null && ingress_queue.size() > 0) begin
        ingress_current = ingress_queue.pop_front();
        ingress_beat = 0;
      end
      if (ingress_current != null) begin
        drive_ingress_beat();
      end else begin
        ing_pkt_valid <= 1'b0;
      end
    end else begin
      ingress_in_reset_cycles = 0;
      if ($isunknown(ing_pkt_ready)) begin
        fail("ing_pkt_ready is unknown");
      end
      ingress_stall_cycles = (ing_pkt_valid && ing_pkt_ready !== 1'b1) ? ingress_stall_cycles + 1 : 0;
      if (ing_pkt_valid && ing_pkt_ready === 1'b1) begin
        if (ingress_beat == 0) begin
          ingress_started(ingress_current);
          ingress_packet_bytes = 0;
        end
        ingress_cells_accepted -= ingress_packet_bytes / PAYLOAD_BYTES;
        ingress_packet_bytes += (ing_pkt_bytes == 0) ? 16 : ing_pkt_bytes;
        ingress_cells_accepted += ingress_packet_bytes / PAYLOAD_BYTES;
        if (ing_pkt_eop && ingress_packet_bytes % PAYLOAD_BYTES != 0) begin
          ingress_cells_accepted++;
        end
        if ($realtime > window_start && $realtime <= window_end) begin
          window_ingress_bytes += (ing_pkt_bytes == 0) ? 16 : ing_pkt_bytes;
        end
        ingress_beat++;
        if (ing_pkt_eop) begin
          ingress_packets++;
          ingress_current = null;
        end
      end
      if (ingress_current == null && ingress_queue.size() > 0) begin
        ingress_current = ingress_queue.pop_front();
        ingress_beat = 0;
      end
      if (ingress_current != null &&
          (ingress_gap_percent == 0 || ($urandom() % 100) >= ingress_gap_percent)) begin
        drive_ingress_beat();
      end else begin
        ing_pkt_valid <= 1'b0;
      end
    end
  end

  // egress monitor
  int egress_ready_percent = 100;
  int egress_hold_cycles = 0;
  int egress_in_reset_cycles = 0;
  bit egress_previous_stall = 0;
  logic [127:0] egress_previous_data;
  logic [3:0] egress_previous_bytes;
  logic [3:0] egress_previous_source;
  logic [2:0] egress_previous_flags;
  int egress_last_source = -1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      egress_in_reset_cycles++;
      if (egress_in_reset_cycles > 4 && egr_pkt_valid !== 1'b0) begin
        fail("egr_pkt_valid is not low during core reset");
      end
      egress_previous_stall = 0;
      egress_last_source = -1;
    end else begin
      egress_in_reset_cycles = 0;
      if ($isunknown(egr_pkt_valid)) begin
        fail("egr_pkt_valid is unknown");
      end

      // a stalled beat must hold
      if (egress_previous_stall) begin
        if (egr_pkt_valid !== 1'b1 || egr_pkt_data !== egress_previous_data ||
            egr_pkt_bytes !== egress_previous_bytes || egr_pkt_source !== egress_previous_source ||
            {egr_pkt_sop, egr_pkt_eop, egr_pkt_error} !== egress_previous_flags) begin
          fail("egress beat changed while egr_pkt_ready was low");
        end
      end

      if (egr_pkt_valid === 1'b1 && egr_pkt_ready) begin
        int source;
        if ($isunknown({egr_pkt_source, egr_pkt_sop, egr_pkt_eop, egr_pkt_error,
                        egr_pkt_bytes})) begin
          fail("egress beat with unknown control bits");
        end else begin
          source = egr_pkt_source;
          if (egress_last_source >= 0 && egress_last_source != source &&
              !net.egress[egress_last_source].at_cell_boundary()) begin
            fail($sformatf("egress switched from source %0d to %0d inside a cell",
                           egress_last_source, source));
          end
          egress_last_source = source;
          if (source == trace_source) begin
            $display("trace %0.1f: egress sop %0b eop %0b error %0b byte0 %02h", $realtime,
                     egr_pkt_sop, egr_pkt_eop, egr_pkt_error, egr_pkt_data[127:120]);
          end
          net.egress[source].take(egr_pkt_data, egr_pkt_bytes, egr_pkt_sop, egr_pkt_eop,
                                  egr_pkt_error, net.silent_drop, $realtime - core_period);
          if (!egr_pkt_error && $realtime > window_start && $realtime <= window_end) begin
            window_egress_bytes += (egr_pkt_bytes == 0) ? 16 : egr_pkt_bytes;
          end
        end
      end
      egress_previous_stall = (egr_pkt_valid === 1'b1) && !egr_pkt_ready;
      egress_previous_data = egr_pkt_data;
      egress_previous_bytes = egr_pkt_bytes;
      egress_previous_source = egr_pkt_source;
      egress_previous_flags = {egr_pkt_sop, egr_pkt_eop, egr_pkt_error};
    end

    if (egress_hold_cycles > 0) begin
      egress_hold_cycles--;
      egr_pkt_ready <= 1'b0;
    end else begin
      egr_pkt_ready <= (($urandom() % 100) < egress_ready_percent);
    end
  end

  // control port
  bit control_busy = 0;
  real control_worst = 0.0;

  always @(posedge ctl_ack) begin
    if (ctl_req !== 1'b1) begin
      fail("ctl_ack rose without a request");
    end
    if (!core_rst_n) begin
      fail("ctl_ack rose during core reset");
    end
  end

  always @(negedge ctl_ack) begin
    if (ctl_req !== 1'b0) begin
      fail("ctl_ack fell while the request was held");
    end
  end

  task automatic control(input bit write, input logic [7:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, input real timeout = 400.0);
    real waited;
    real started;
    while (control_busy) begin
      #(1.0);
    end
    control_busy = 1;
    #(0.137);
    ctl_addr = address;
    ctl_write = write;
    ctl_wdata = data;
    #(0.411);
    ctl_req = 1'b1;
    started = $realtime;
    waited = 0.0;
    while (ctl_ack !== 1'b1 && waited < timeout) begin
      #(0.25);
      waited += 0.25;
    end
    if (ctl_ack !== 1'b1) begin
      fail($sformatf("control access to %02h got no acknowledge", address));
    end
    if (started > net.port_release && net.port_release > 0.0 &&
        $realtime - started > control_worst) begin
      control_worst = $realtime - started;
    end
    read_data = ctl_rdata;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("register %02h reads unknown bits", address));
    end
    #(0.3);
    ctl_req = 1'b0;
    waited = 0.0;
    while (ctl_ack !== 1'b0 && waited < timeout) begin
      #(0.25);
      waited += 0.25;
    end
    if (ctl_ack !== 1'b0) begin
      fail($sformatf("control acknowledge for %02h did not fall", address));
    end
    #(0.2);
    control_busy = 0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    control(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input real timeout = 400.0);
    control(1'b0, address, 32'h0, data, timeout);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what,
                     address, data, value, mask));
    end
  endtask

  task automatic write_source(int source);
    net.own_settle = 1.0e18;
    own = source;
    net.own = source;
    write_register(REG_SOURCE, source);
    net.own_settle = $realtime + 40.0;
  endtask

  int plane_window [LANES] = '{-1, -1, -1, -1};

  task automatic write_plane_down(logic [3:0] mask);
    real requested;
    requested = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane] != net.plane_down[lane]) begin
        net.planes[lane].close_window(plane_window[lane], requested - 30.0);
        plane_window[lane] = net.planes[lane].open_window(requested - 30.0, FATE_MAYBE);
      end
    end
    net.plane_down = mask;
    net.plane_down_settle = 1.0e18;
    write_register(REG_PLANE_DOWN, mask);
    net.plane_down_settle = $realtime + 150.0;
    // a cell that starts on the lane once the access is over meets the new setting
    for (int lane = 0; lane < LANES; lane++) begin
      if (plane_window[lane] >= 0) begin
        net.planes[lane].close_window(plane_window[lane], $realtime + 5.0);
        plane_window[lane] = mask[lane] ?
                             net.planes[lane].open_window($realtime + 5.0, FATE_LOST) : -1;
      end
    end
  endtask

  // counters
  task automatic clear_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(REG_LANE_ERRORS + lane, 32'h0);
    end
    write_register(REG_WINDOW_DROPS, 32'h0);
    write_register(REG_LOST_CELLS, 32'h0);
    write_register(REG_ALIGN_LOSSES, 32'h0);
  endtask

  task automatic expect_counters(input logic [31:0] lane_errors [LANES], input int window_drops,
                                 input int lost_cells, input int align_losses, input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_LANE_ERRORS + lane, 32'hFFFF_FFFF, lane_errors[lane],
                      $sformatf("%s, LANE_ERRORS%0d", what, lane));
    end
    expect_register(REG_WINDOW_DROPS, 32'h0000_FFFF, window_drops, {what, ", WINDOW_DROPS"});
    expect_register(REG_LOST_CELLS, 32'h0000_FFFF, lost_cells, {what, ", LOST_CELLS"});
    if (align_losses >= 0) begin
      expect_register(REG_ALIGN_LOSSES, 32'h0000_FFFF, align_losses, {what, ", ALIGN_LOSSES"});
    end
  endtask

  task automatic expect_clean_counters(input string what);
    logic [31:0] zero [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
    expect_counters(zero, 0, 0, 0, what);
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input real timeout, input string what);
    logic [31:0] data;
    real started;
    started = $realtime;
    forever begin
      read_register(REG_STATUS, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
      if ($realtime - started > timeout) begin
        fail($sformatf("%s: STATUS is %08h, waited for %08h under mask %08h", what, data, value,
                       mask));
        return;
      end
      #(97.0);
    end
  endtask

  task automatic wait_delivered(input real timeout, input string what);
    real started;
    started = $realtime;
    while (net.owed(net.silent_drop) > 0 || ingress_queue.size() > 0 || ingress_current != null) begin
      if ($realtime - started > timeout) begin
        fail($sformatf("%s: traffic not delivered after %0.0f ns:%s", what, timeout,
                       net.owed_report(net.silent_drop)));
        return;
      end
      cycles(50);
    end
  endtask

  task automatic wait_frame_slot(int lane, int slot);
    while (net.planes[lane].slot != slot) begin
      @(posedge (lane == 0 ? rx_clk0 : lane == 1 ? rx_clk1 : lane == 2 ? rx_clk2 : rx_clk3));
    end
  endtask

  // resets
  task automatic core_reset_pulse(int length);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    net.port_reset_time = $realtime;
    net.previous_own = 0;
    net.own_settle = 1.0e18;
    port_reset_started();
    wait_ns(16.0);
    net.port_in_reset = 1;
    cycles(length - 16);
    #(0.3);
    net.port_in_reset = 0;
    core_rst_n = 1'b1;
    port_released();
  endtask

  // everything the port held is gone, and the next epoch starts
  function automatic void port_reset_started();
    for (int port = 0; port < PORTS; port++) begin
      net.egress[port].forgive();
      if (port != own) begin
        net.streams[port].restart();
        foreach (net.peers[port].backlog[index]) begin
          net.peers[port].backlog[index].owner.tolerant = 1;
        end
      end
    end
    net.self_pending.delete();
    net.self_requests = 0;
    net.self_grants = 0;
    net.self_cells = 0;
    net.first_flag = -1.0;
    net.last_flag = -1.0;
    net.restart_flags = 0;
  endfunction

  function automatic void port_released();
    net.port_release = $realtime;
    net.port_restart_end = $realtime +
                           (RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES + 64) * core_period;
  endfunction

  task automatic check_restart_sequence();
    real release_time;
    release_time = net.port_release;
    while ($realtime < release_time + (RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES + 100) *
           core_period) begin
      cycles(100);
    end
    if (net.first_flag < 0.0) begin
      fail("no restart flag after the core reset");
    end else begin
      if (net.first_flag - release_time > 100.0 * core_period) begin
        fail($sformatf("first restart flag %0.1f ns after the core reset",
                       net.first_flag - release_time));
      end
      if (net.last_flag - release_time < (RESTART_FLAG_CYCLES - 32) * core_period) begin
        fail($sformatf("restart flags stopped %0.1f ns after the core reset",
                       net.last_flag - release_time));
      end
    end
  endtask

  // first bring-up: resets from time zero, SOURCE written while the core is in reset
  task automatic bring_up(input int loss_timeout = DEFAULT_LOSS_TIMEOUT,
                          input bit wait_aligned = 1);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    net.port_in_reset = 0;
    #(20.0);
    net.port_in_reset = 1;
    fork
      begin
        #(4.0);
        tx_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        #(6.0);
        net.port_in_reset = 0;
        core_rst_n = 1'b1;
        port_released();
      end
    join_none
    net.previous_own = 0;
    net.own_settle = 1.0e18;
    write_register(REG_SOURCE, own);
    net.own_settle = $realtime + 40.0;
    if (loss_timeout != DEFAULT_LOSS_TIMEOUT) begin
      write_register(REG_LOSS_TIMEOUT, loss_timeout);
    end
    check_restart_sequence();
    if (wait_aligned) begin
      wait_status(32'h1FF, 32'h0FF, 3.0 * net.frame_period, "bring-up");
    end
  endtask

  // traffic
  int peer_active [PORTS] = '{default: 0};
  int peer_size_mode [PORTS] = '{default: 0};
  int ingress_dests [$];
  int ingress_size_mode = 0;
  real traffic_until = -1.0;
  int peer_next_id [PORTS] = '{default: 0};

  function automatic int packet_length(int mode);
    int choice;
    case (mode)
      0: begin
        choice = $urandom() % 100;
        if (choice < 6) begin
          int edges [10] = '{1, 15, 16, 17, 55, 56, 57, 111, 112, 113};
          return edges[$urandom() % 10];
        end else if (choice < 40) begin
          return 40 + $urandom() % 89;
        end else if (choice < 70) begin
          return 129 + $urandom() % 872;
        end
        return 1001 + $urandom() % 500;
      end
      1: return 1500;
      2: return 1 + $urandom() % 200;
      3: return 1 + $urandom() % 600;
      default: return mode;
    endcase
  endfunction

  function automatic packet new_peer_packet(int source, int length);
    packet item;
    item = new(source, own, peer_next_id[source], length);
    peer_next_id[source]++;
    return item;
  endfunction

  always @(posedge core_clk) begin
    if (net != null && $realtime < traffic_until) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port != own && peer_active[port] > 0 && !net.peers[port].restarting($realtime) &&
            net.peers[port].backlog.size() < peer_active[port]) begin
          net.peers[port].add_packet(new_peer_packet(port, packet_length(peer_size_mode[port])));
        end
      end
      if (core_rst_n && ingress_dests.size() > 0 && ingress_queue.size() < 2) begin
        ingress_queue.push_back(new_ingress_packet(ingress_dests[$urandom() % ingress_dests.size()],
                                                   packet_length(ingress_size_mode)));
      end
    end
  end

  task automatic all_traffic(int backlog, int mode);
    for (int port = 0; port < PORTS; port++) begin
      peer_active[port] = (port == own) ? 0 : backlog;
      peer_size_mode[port] = mode;
    end
    ingress_dests.delete();
    for (int port = 0; port < PORTS; port++) begin
      ingress_dests.push_back(port);
    end
    ingress_size_mode = mode;
  endtask

  task automatic stop_traffic();
    traffic_until = $realtime;
  endtask

  // end of run
  task automatic finish_run();
    int whole;
    int cut;
    int vanished;
    int cells;
    int lost;
    for (int port = 0; port < PORTS; port++) begin
      whole += net.egress[port].packets_whole;
      cut += net.egress[port].packets_cut;
      vanished += net.egress[port].packets_vanished;
      cells += net.streams[port].delivered;
      lost += net.streams[port].lost;
    end
    $display("%s: %0d packets in, %0d out whole, %0d cut, %0d dropped; %0d cells to peers, %0d lost",
             test_name, ingress_packets, whole, cut, vanished, cells, lost);

    // the loss timer must outlast every grant's cell, at the reset value in every run
    $display("FIGURE grant_to_cell_cycles %0.1f", net.grant_to_cell / core_period);
    if (net.grant_to_cell >= DEFAULT_LOSS_TIMEOUT * core_period) begin
      fail($sformatf("a cell arrived %0.1f ns after its grant, LOSS_TIMEOUT resets to %0d",
                     net.grant_to_cell, DEFAULT_LOSS_TIMEOUT));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    #(0.0005);
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ing_pkt_valid = 1'b0;
    ing_pkt_data = '0;
    ing_pkt_sop = 1'b0;
    ing_pkt_eop = 1'b0;
    ing_pkt_bytes = '0;
    ing_pkt_dest = '0;
    egr_pkt_ready = 1'b1;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_data[lane] = '0;
      rx_valid[lane] = 1'b0;
    end
    check_crc_functions();
    start = 1;
  end

  // each run in its own process
  bit start = 0;

  initial begin
    wait (start);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "lanes") begin
      run_lanes();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "loss") begin
      run_loss();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "planes") begin
      run_planes();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "rx_resets") begin
      run_rx_resets();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "core_tx_resets") begin
      run_core_tx_resets();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "control") begin
      run_control();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "single") begin
      run_single();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "jumbo") begin
      run_jumbo();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (test_name == "review") begin
      run_review();
      finish_run();
    end
  end

  initial begin
    wait (start);
    if (failures > 0) begin
      finish_run();
    end
  end

  // counters now and then when tracing a source
  initial begin
    logic [31:0] lost;
    logic [31:0] drops;
    logic [31:0] status;
    wait (start);
    if (trace_source >= 0) begin
      #(4000.0);
      forever begin
        read_register(REG_LOST_CELLS, lost);
        read_register(REG_WINDOW_DROPS, drops);
        read_register(REG_STATUS, status);
        $display("trace %0.1f: lost %0d drops %0d status %03h plane_down %04b", $realtime,
                 lost[15:0], drops[15:0], status[8:0], net.plane_down);
        #(500.0);
      end
    end
  end

  // watchdog
  initial begin
    #(1.0);
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: run %s still going at %0.0f ns, in %s", test_name, $realtime,
                   phase));
    finish_run();
  end

  // runs
  task automatic wait_until(real time_ns);
    while ($realtime < time_ns) begin
      cycles(20);
    end
  endtask

  task automatic lane_edge(int lane);
    case (lane)
      0: @(posedge rx_clk0);
      1: @(posedge rx_clk1);
      2: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
  endtask

  function automatic real cycles_per_cell(longint bytes, real start, real stop);
    if (bytes == 0) begin
      return 1.0e9;
    end
    return (stop - start) / core_period * PAYLOAD_BYTES / bytes;
  endfunction

  task automatic report_rate(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
    if (value > 4.5) begin
      fail($sformatf("%s is %0.3f core cycles per cell, above 4.5", name, value));
    end
  endtask

  // a directed cell, ending in the given slot of the given frame
  function automatic void schedule(cell_record item, int lane, int frame, int last_slot);
    plane target;
    int position;
    target = net.planes[lane];
    item.start_frame = frame;
    item.start_slot = last_slot - (BLOCKS_PER_CELL - 1);
    item.sent_time = $realtime;
    position = target.scheduled.size();
    while (position > 0 && (target.scheduled[position - 1].start_frame > frame ||
                            (target.scheduled[position - 1].start_frame == frame &&
                             target.scheduled[position - 1].start_slot > item.start_slot))) begin
      position--;
    end
    target.scheduled.insert(position, item);
  endfunction

  task automatic wait_credit(peer source, int count, input string what);
    real started;
    started = $realtime;
    while (source.credit < count) begin
      if ($realtime - started > 4000.0) begin
        fail($sformatf("%s: port %0d has %0d grants, waited for %0d", what, source.id,
                       source.credit, count));
        return;
      end
      cycles(4);
    end
  endtask

  // a new grant of ours on its way to a peer
  function automatic bit grant_to_peer(int port);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (net.planes[lane].outbound[index]) begin
        message item;
        item = net.planes[lane].outbound[index];
        if (item.kind == MESSAGE_FIELDS && item.target == port && item.has_grant &&
            ((item.grant_total - net.peers[port].grant_received) & 31) inside {[1:15]}) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // a peer whose latest grant to us is still on every plane
  function automatic int grant_to_port(real flight);
    for (int port = 0; port < PORTS; port++) begin
      if (port != own && net.peers[port].grants_issued > 0 &&
          $realtime - net.peers[port].grants_moved < flight) begin
        return port;
      end
    end
    return -1;
  endfunction

  task automatic wait_packet(packet item, input real timeout, input string what);
    real started;
    started = $realtime;
    while (item.done_time == 0.0) begin
      if ($realtime - started > timeout) begin
        fail($sformatf("%s: %s not delivered", what, item.describe()));
        return;
      end
      cycles(4);
    end
  endtask

  function automatic void check_every_flow();
    for (int port = 0; port < PORTS; port++) begin
      if (net.egress[port].packets_whole == 0) begin
        fail($sformatf("no packet arrived from source %0d", port));
      end
      if (port != own && net.streams[port].delivered == 0) begin
        fail($sformatf("no cell reached port %0d", port));
      end
    end
  endfunction

  // sustained workload in both directions
  task automatic run_workload();
    real ingress_rate;
    real egress_rate;
    watchdog_ns = 45000.0;
    net.header_noise = 20;
    bring_up();
    clear_counters();
    all_traffic(3, 0);
    traffic_until = $realtime + 13000.0;
    window_start = $realtime + 3000.0;
    window_end = window_start + 9000.0;
    wait_until(traffic_until);
    wait_delivered(15000.0, "workload");
    expect_clean_counters("workload");
    check_every_flow();
    ingress_rate = cycles_per_cell(window_ingress_bytes, window_start, window_end);
    egress_rate = cycles_per_cell(window_egress_bytes, window_start, window_end);
    report_rate("ingress_cycles_per_cell", ingress_rate);
    report_rate("egress_cycles_per_cell", egress_rate);
  endtask

  // full skew, offsets to 100 ppm, then one lane pushed out of the window
  task automatic run_lanes();
    logic [31:0] zero [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
    real skew_out = SKEW_WORDS + 4.0;
    logic [31:0] status;
    logic [31:0] losses;
    watchdog_ns = 45000.0;
    bring_up();
    clear_counters();
    all_traffic(2, 0);
    traffic_until = $realtime + 3.0 * net.frame_period;

    // lanes 0, 2 and 3 move one word later for a frame, which stays inside the window,
    // and lane 1 follows a frame later. Each sends a cycle with rx_valid low on its step,
    // and no lane ever steps earlier, which with a fast clock would shorten a frame to
    // 2046 blocks
    for (int lane = 0; lane < LANES; lane++) begin
      net.planes[lane].gap_on_step = 1;
    end
    net.planes[0].skew_target = 1.0;
    net.planes[2].skew_target = 3.0;
    net.planes[3].skew_target = 2.0;
    for (int frame = 0; frame < 3; frame++) begin
      wait_ns(net.frame_period);
      expect_register(REG_STATUS, 32'h1FF, 32'h0FF, "lanes at full skew");
      if (frame == 0) begin
        net.planes[1].skew_target = SKEW_WORDS + 1.0;
      end
      if (frame == 1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          net.planes[lane].gap_on_step = 0;
        end
      end
    end
    wait_delivered(10000.0, "lanes at full skew");
    expect_clean_counters("lanes at full skew");

    // lane 1 drifts out of the window, one block a frame
    traffic_until = $realtime + 8.5 * net.frame_period;
    net.planes[1].skew_target = skew_out;
    net.planes[1].gap_on_step = 1;
    wait_ns(4.0 * net.frame_period);
    $display("lanes: markers at %0.2f %0.2f %0.2f %0.2f", net.planes[0].last_marker,
             net.planes[1].last_marker, net.planes[2].last_marker, net.planes[3].last_marker);
    // lane 1's marker now arrives ELASTIC_DEPTH/2 + 3 words after lane 0's, the
    // earliest, so lane 1 leaves the set, and lanes 0, 2 and 3, which stay within
    // the window, stay in it. Only lane 1 leaves, at most once a frame, because a
    // lane rejoins only at a marker
    read_register(REG_STATUS, status);
    if (status[8:0] != 9'h0DF) begin
      fail($sformatf("lane 1 at %0.0f words of skew: STATUS is %03h, expected 0DF, lane 1 alone out",
                     skew_out - 1.0, status[8:0]));
    end
    read_register(REG_ALIGN_LOSSES, losses);
    if (losses[15:0] < 1 || losses[15:0] > 5) begin
      fail($sformatf("ALIGN_LOSSES is %0d after lane 1 drifted out of the window", losses[15:0]));
    end

    // and back, which needs a fast clock to keep frames of 2047 blocks or more
    lane_ppm[1] = 85.0;
    net.planes[1].skew_target = SKEW_WORDS + 1.0;
    wait_ns(4.5 * net.frame_period);
    expect_register(REG_STATUS, 32'h1FF, 32'h0FF, "lane 1 back at full skew");
    wait_delivered(10000.0, "lanes");
    expect_counters(zero, 0, 0, -1, "lanes after lane 1 left and rejoined");
    read_register(REG_ALIGN_LOSSES, losses);
    if (losses[15:0] < 1 || losses[15:0] > 10) begin
      fail($sformatf("ALIGN_LOSSES is %0d after lane 1 drifted out and back", losses[15:0]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (net.planes[lane].gaps_sent == 0) begin
        fail($sformatf("bench: lane %0d never had rx_valid low", lane));
      end
    end
    check_every_flow();
  endtask

  // all sixteen window slots of two sources filled while the egress stalls. Each source
  // sends its last cell one grant early, and its in-sequence cell arrives last, once
  // the cells of another source have filled the way out
  task automatic fill_windows(int first_source, int second_source, peer other, int hold_cycles);
    peer sources [2];
    packet whole [2];
    cell_record first [2];
    int frame;
    int last_slot;
    int position;
    sources = '{net.peers[first_source], net.peers[second_source]};
    other.add_packet(new_peer_packet(other.id, 12 * PAYLOAD_BYTES));
    foreach (sources[index]) begin
      sources[index].hold_send = 1;
      whole[index] = new_peer_packet(sources[index].id, WINDOW * PAYLOAD_BYTES);
      sources[index].add_packet(whole[index]);
    end
    wait_credit(other, 12, "full window");
    foreach (sources[index]) begin
      wait_credit(sources[index], MAX_REQUESTED, "full window");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while (net.planes[lane].scheduled.size() > 0) begin
        cycles(2);
      end
    end

    egress_hold_cycles = 1000000;
    frame = net.planes[0].frame;
    last_slot = net.planes[0].slot + 60;
    if (last_slot > 1800) begin
      frame++;
      last_slot = 60;
    end
    for (position = 0; position < 12; position++) begin
      schedule(other.take_cell(), position % LANES, frame,
               last_slot + BLOCKS_PER_CELL * (position / LANES));
    end
    foreach (sources[index]) begin
      first[index] = sources[index].take_cell();
      for (int count = 0; count < WINDOW - 1; count++) begin
        schedule(sources[index].take_cell(), position % LANES, frame,
                 last_slot + BLOCKS_PER_CELL * (position / LANES));
        position++;
      end
    end
    foreach (first[index]) begin
      schedule(first[index], index, frame, last_slot + BLOCKS_PER_CELL * (position / LANES + 2));
    end
    while (first[0].last_block_time == 0.0 || first[1].last_block_time == 0.0) begin
      cycles(2);
    end
    cycles(hold_cycles);
    egress_hold_cycles = 0;
    foreach (whole[index]) begin
      wait_packet(whole[index], 4000.0, "full window");
    end
  endtask

  // plane 2 marked down just after its cell is complete, while the merge still holds
  // that cell behind the other three lanes and the next cell's words arrive on lane 2
  task automatic down_behind_merge(real offset);
    int lane_source [LANES] = '{0, 6, 15, 9};
    cell_record held;
    int frame;
    int last_slot;
    real finish;
    foreach (lane_source[lane]) begin
      net.peers[lane_source[lane]].hold_send = 1;
      net.peers[lane_source[lane]].add_packet(
          new_peer_packet(lane_source[lane], lane == 2 ? 2 * PAYLOAD_BYTES : 50));
    end
    net.peers[12].add_packet(new_peer_packet(12, 40));
    foreach (lane_source[lane]) begin
      wait_credit(net.peers[lane_source[lane]], lane == 2 ? 2 : 1, "plane 2 down behind the merge");
    end
    wait_credit(net.peers[12], 1, "plane 2 down behind the merge");
    frame = net.planes[0].frame;
    last_slot = net.planes[0].slot + 150;
    if (last_slot > 1900) begin
      frame++;
      last_slot = 150;
    end

    // a cell on lane 2 moves the merge pointer first, so lane 2 is served last
    schedule(net.peers[12].take_cell(), 2, frame, last_slot - 40);
    foreach (lane_source[lane]) begin
      if (lane == 2) begin
        held = net.peers[lane_source[lane]].take_cell();
        schedule(held, lane, frame, last_slot);
        schedule(net.peers[lane_source[lane]].take_cell(), lane, frame, last_slot + BLOCKS_PER_CELL);
      end else begin
        schedule(net.peers[lane_source[lane]].take_cell(), lane, frame, last_slot);
      end
    end

    // the control task raises ctl_req 0.548 ns after it is called
    while (held.emit_time == 0.0) begin
      cycles(1);
    end
    finish = held.emit_time + (BLOCKS_PER_CELL - 1) * lane_period(2, $realtime);
    if (finish + offset - 0.548 > $realtime) begin
      wait_ns(finish + offset - 0.548 - $realtime);
    end
    write_plane_down(4'b0100);
    write_plane_down(4'b0000);
    wait_status(32'h1FF, 32'h0FF, 1.5 * net.frame_period, "plane 2 up behind the merge");
  endtask

  // cells and flags placed in the lane slots of one frame from the next free slot on
  function automatic void first_slot(int span, output int frame, output int slot);
    frame = net.planes[0].frame;
    slot = net.planes[0].slot + 60;
    if (slot + span > 1900) begin
      frame++;
      slot = 60;
    end
  endfunction

  // granted cells held for a frame would time out, so a trial starts only where its
  // cells and their grants fit into the rest of the frame
  task automatic wait_frame_room(int span);
    while (net.planes[0].slot > 1500 - span) begin
      cycles(8);
    end
  endtask

  task automatic wait_all_credit(int ports [$], input string what);
    real started;
    started = $realtime;
    foreach (ports[index]) begin
      while (net.peers[ports[index]].credit < net.peers[ports[index]].backlog.size()) begin
        if ($realtime - started > 4000.0) begin
          fail($sformatf("%s: port %0d has %0d grants for %0d cells", what, ports[index],
                         net.peers[ports[index]].credit, net.peers[ports[index]].backlog.size()));
          return;
        end
        cycles(4);
      end
    end
  endtask

  // a cell read from the reorder buffer, then an in-sequence arrival swept over the
  // slots behind it: the next cell of the same source, or a cell of another source.
  // Seen at the pins, the arrival meets the read's cycle when the read cell's first
  // beat leaves one fastest latency after the arrival's last block
  task automatic read_then_arrival(bit same_source, real fastest);
    int readers [$] = '{0, 1, 2, 4, 5};
    int others [$] = '{6, 7, 8, 10};
    int ports [$];
    packet first [12];
    packet early [12];
    packet next [12];
    cell_record cells [12][3];
    int frame;
    int base;
    int hits;
    string offsets;
    string kind;
    ports = same_source ? readers : {readers, others};
    wait_frame_room(48 * 12);
    foreach (ports[index]) begin
      net.peers[ports[index]].hold_send = 1;
    end
    foreach (first[trial]) begin
      peer reader;
      peer other;
      reader = net.peers[readers[trial % readers.size()]];
      other = same_source ? reader : net.peers[others[trial % others.size()]];
      first[trial] = new_peer_packet(reader.id, PAYLOAD_BYTES);
      early[trial] = new_peer_packet(reader.id, PAYLOAD_BYTES);
      next[trial] = new_peer_packet(other.id, PAYLOAD_BYTES);
      reader.add_packet(first[trial]);
      reader.add_packet(early[trial]);
      other.add_packet(next[trial]);
    end
    wait_all_credit(ports, "read then arrival");
    first_slot(48 * 12, frame, base);
    foreach (first[trial]) begin
      int last_slot;
      last_slot = base + 48 * trial;
      cells[trial][0] = net.peers[first[trial].source].take_cell();
      cells[trial][1] = net.peers[first[trial].source].take_cell();
      cells[trial][2] = net.peers[next[trial].source].take_cell();
      schedule(cells[trial][1], 1, frame, last_slot - 24);
      schedule(cells[trial][0], 0, frame, last_slot);
      schedule(cells[trial][2], 2, frame, last_slot + trial);
    end
    foreach (first[trial]) begin
      wait_packet(next[trial], 4000.0, "read then arrival");
      wait_packet(early[trial], 4000.0, "read then arrival");
    end
    hits = 0;
    offsets = "";
    foreach (first[trial]) begin
      real apart;
      apart = (early[trial].first_beat_time - cells[trial][2].last_block_time - fastest) /
              core_period;
      offsets = {offsets, $sformatf(" %0.1f", apart)};
      if (apart > -0.5 && apart < 0.5) begin
        hits++;
      end
    end
    kind = same_source ? "the same source" : "another source";
    $display("read then %s: read beat after the arrival minus the fastest latency, cycles:%s",
             kind, offsets);
    $display("read then %s: %0d of 12 trials meet the read's cycle as far as the pins show",
             kind, hits);
    foreach (ports[index]) begin
      net.peers[ports[index]].hold_send = 0;
    end
  endtask

  // a copy of a cell as a plane might duplicate it, outside the peer's own count
  function automatic cell_record copy_of(cell_record item);
    cell_record copy;
    copy = new();
    copy.dest = item.dest;
    copy.source = item.source;
    copy.seq = item.seq;
    copy.start = item.start;
    copy.last = item.last;
    copy.length = item.length;
    copy.payload = item.payload;
    copy.crc16 = item.crc16;
    copy.owner = item.owner;
    copy.index = item.index;
    copy.fate = FATE_SENT;
    copy.lane = -1;
    return copy;
  endfunction

  // copies of one cell that end in one slot on two or four lanes are merged in consecutive
  // cycles. The first copy is taken and every later one must be dropped as a duplicate,
  // whether the first was forwarded in sequence or written to wait for an earlier cell
  task automatic copies_in_one_slot(output int copies);
    int sources [5] = '{0, 1, 2, 4, 5};
    int lane_sets [5][4] = '{'{0, 1, 0, 0}, '{1, 2, 0, 0}, '{2, 3, 0, 0}, '{3, 0, 0, 0},
                             '{0, 1, 2, 3}};
    int set_sizes [5] = '{2, 2, 2, 2, 4};
    int ports [$];
    packet items [$];
    int frame;
    int base;
    copies = 0;
    foreach (sources[index]) begin
      ports.push_back(sources[index]);
      net.peers[sources[index]].hold_send = 1;
    end
    wait_frame_room(48 * 10);

    // trials 0 to 4 copy an in-sequence cell, trials 5 to 9 the cell after it
    for (int trial = 0; trial < 10; trial++) begin
      peer source;
      source = net.peers[sources[trial % 5]];
      repeat (trial < 5 ? 1 : 2) begin
        items.push_back(new_peer_packet(source.id, 40));
        source.add_packet(items[items.size() - 1]);
      end
    end
    wait_all_credit(ports, "copies in one slot");
    first_slot(48 * 10, frame, base);
    for (int trial = 0; trial < 10; trial++) begin
      int set;
      int last_slot;
      peer source;
      cell_record copied;
      set = trial % 5;
      last_slot = base + 48 * trial;
      source = net.peers[sources[set]];
      if (trial >= 5) begin
        schedule(source.take_cell(), (lane_sets[set][1] + 1) % LANES, frame, last_slot + 24);
      end
      copied = source.take_cell();
      schedule(copied, lane_sets[set][0], frame, last_slot);
      for (int copy = 1; copy < set_sizes[set]; copy++) begin
        schedule(copy_of(copied), lane_sets[set][copy], frame, last_slot);
        copies++;
      end
    end
    foreach (items[index]) begin
      wait_packet(items[index], 4000.0, "copies in one slot");
    end
    foreach (ports[index]) begin
      net.peers[ports[index]].hold_send = 0;
    end
  endtask

  // every source of a round is granted before the first flag, because grants come
  // slowly while other sources restart and a held grant would time out
  task automatic prepare_sources(int ports [$], int cells);
    foreach (ports[index]) begin
      net.peers[ports[index]].hold_send = 1;
      for (int count = 0; count < cells; count++) begin
        net.peers[ports[index]].add_packet(new_peer_packet(ports[index], 40));
      end
    end
  endtask

  // restart flags placed around a forward, after a grant and before written cells. The
  // first flag of each trial starts its peer's restart, so the later flags and the quiet
  // period follow as usual
  task automatic flag_after_forward(int ports [$], int first_offset);
    packet items [$];
    int frame;
    int base;
    first_slot(24 * ports.size(), frame, base);
    foreach (ports[index]) begin
      int last_slot;
      last_slot = base + 24 * index;
      items.push_back(net.peers[ports[index]].backlog[0].owner);
      schedule(net.peers[ports[index]].take_cell(), 0, frame, last_slot);
      net.planes[1].schedule_flag(frame, last_slot + first_offset + index, ports[index]);
    end
    while (net.planes[1].flag_slot.size() > 0) begin
      cycles(4);
    end
    cycles(40);
    foreach (items[index]) begin
      $display("restart flag %0d slots after a forward of port %0d: cell %s", first_offset + index,
               ports[index], items[index].delivered ? "delivered" : "discarded");
    end
  endtask

  task automatic flag_after_grant(int ports [$]);
    for (int lane = 1; lane < LANES; lane++) begin
      net.planes[lane].field_delay = 30.0;
    end
    foreach (ports[index]) begin
      peer source;
      real started;
      source = net.peers[ports[index]];
      source.hold_send = 1;
      while (net.planes[0].slot > 1900 || net.planes[0].slot < 20) begin
        cycles(4);
      end
      net.planes[0].trigger_gap = 1 + index;
      net.planes[0].trigger_total = (source.request_total + 1) & 31;
      net.planes[0].trigger_source = source.id;
      source.add_packet(new_peer_packet(source.id, 40));
      started = $realtime;
      while (!source.restarting($realtime) && $realtime - started < 500.0) begin
        cycles(1);
      end
      if (!source.restarting($realtime)) begin
        fail($sformatf("bench: no restart flag followed the request of port %0d", source.id));
        net.planes[0].trigger_source = -1;
      end
    end
    for (int lane = 1; lane < LANES; lane++) begin
      net.planes[lane].field_delay = 0.0;
    end
  endtask

  // three flags in one slot on lanes 0 to 2, then two cells of the source from before its
  // restart on lane 3, the second of them in sequence. Their numbers are set to lie in the
  // window that the flags clear
  task automatic flags_then_cells(int ports [$], int first_offset);
    int frame;
    int base;
    first_slot(32 * ports.size(), frame, base);
    foreach (ports[index]) begin
      cell_record first;
      cell_record second;
      int flag_slot;
      flag_slot = base + 32 * index;
      first = net.peers[ports[index]].take_cell();
      second = net.peers[ports[index]].take_cell();
      first.seq = 0;
      second.seq = 1;
      for (int lane = 0; lane < 3; lane++) begin
        net.planes[lane].schedule_flag(frame, flag_slot, ports[index]);
      end
      schedule(second, 3, frame, flag_slot + first_offset + index);
      schedule(first, 3, frame, flag_slot + first_offset + index + BLOCKS_PER_CELL);
    end
    while (net.planes[0].flag_slot.size() > 0) begin
      cycles(4);
    end
  endtask

  // the restarted sources must be granted and delivered again
  task automatic after_restarts(int ports [$], input string what);
    real latest;
    latest = 0.0;
    foreach (ports[index]) begin
      if (net.peers[ports[index]].restart_until > latest) begin
        latest = net.peers[ports[index]].restart_until;
      end
    end
    wait_until(latest + 50.0);
    foreach (ports[index]) begin
      net.peers[ports[index]].hold_send = 0;
      net.peers[ports[index]].add_packet(new_peer_packet(ports[index], 200));
    end
    wait_delivered(4000.0, what);
  endtask

  // four cells ending in one slot, the in-sequence one on each lane in turn
  task automatic run_latency();
    real worst;
    real fastest;
    peer source;
    peer pointer;
    int windowed [4] = '{0, 6, 9, 15};
    int lost_before;
    int maybe_before;
    logic [31:0] data;
    watchdog_ns = 60000.0;
    fastest = 0.0;
    bring_up();
    clear_counters();
    source = net.peers[9];
    pointer = net.peers[12];
    source.hold_send = 1;
    pointer.hold_send = 1;
    worst = 0.0;
    for (int trial = 0; trial < 16; trial++) begin
      packet items [4];
      packet marker_packet;
      cell_record sent [4];
      int order [4];
      int frame;
      int last_slot;
      int count;
      real latency;
      for (int index = 0; index < 4; index++) begin
        items[index] = new_peer_packet(9, 56);
        source.add_packet(items[index]);
      end
      marker_packet = new_peer_packet(12, 40);
      pointer.add_packet(marker_packet);
      wait_credit(source, 4, "latency");
      wait_credit(pointer, 1, "latency");
      order[0] = trial % 4;
      count = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != order[0]) begin
          order[count] = lane;
          count++;
        end
      end
      frame = net.planes[0].frame;
      last_slot = net.planes[0].slot + 150;
      if (last_slot > 1900) begin
        frame++;
        last_slot = 150;
      end

      // a cell on another lane moves the merge pointer first
      schedule(pointer.take_cell(), trial / 4, frame, last_slot - 40);
      for (int index = 0; index < 4; index++) begin
        sent[index] = source.take_cell();
        schedule(sent[index], order[index], frame, last_slot);
      end
      for (int index = 0; index < 4; index++) begin
        wait_packet(items[index], 4000.0, "latency");
      end
      latency = (items[0].first_beat_time - sent[0].last_block_time) / core_period;
      if (latency > worst) begin
        worst = latency;
      end
      if (fastest == 0.0 || latency < fastest / core_period) begin
        fastest = latency * core_period;
      end
      if (latency > 18.0) begin
        fail($sformatf("in-sequence cell on lane %0d with the pointer at lane %0d took %0.2f cycles",
                       order[0], trial / 4, latency));
      end
    end
    $display("FIGURE cell_latency_cycles %0.2f", worst);

    // reorder-buffer reads with the next arrival swept over the cycles behind them
    for (int pass = 0; pass < 2; pass++) begin
      read_then_arrival(1, fastest);
      read_then_arrival(0, fastest);
    end
    wait_delivered(4000.0, "read then arrival");

    // copies of one cell in one slot, each after the first dropped as a duplicate
    begin
      logic [31:0] zero [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
      int copies;
      copies_in_one_slot(copies);
      expect_counters(zero, copies, 0, 0, "copies in one slot");
      clear_counters();
    end

    // back-to-back cells of one source in mixed order while the egress stalls
    egress_ready_percent = 60;
    for (int batch = 0; batch < 24; batch++) begin
      int lanes [4] = '{0, 1, 2, 3};
      int frame;
      int last_slot;
      source.add_packet(new_peer_packet(9, 112));
      source.add_packet(new_peer_packet(9, 60 + $urandom() % 52));
      wait_credit(source, 4, "reordered burst");
      for (int lane = 0; lane < LANES; lane++) begin
        while (net.planes[lane].scheduled.size() > 0) begin
          cycles(2);
        end
      end
      lanes.shuffle();
      frame = net.planes[0].frame;
      last_slot = net.planes[0].slot + 60;
      if (last_slot > 1900) begin
        frame++;
        last_slot = 60;
      end
      for (int index = 0; index < 4; index++) begin
        int offset;
        offset = ($urandom() % 3 == 0) ? BLOCKS_PER_CELL : $urandom() % 2;
        schedule(source.take_cell(), lanes[index], frame, last_slot + offset);
      end
    end
    wait_delivered(8000.0, "reordered bursts");
    egress_ready_percent = 100;

    // full windows, each pair released at two points of the heads' walk half a lap apart.
    // A head that ends in the wrong place declares a loss once the timeout has run, so
    // each trial waits for it at the reset value of LOSS_TIMEOUT
    for (int trial = 0; trial < 4; trial++) begin
      fill_windows(trial < 2 ? 9 : 0, trial < 2 ? 15 : 6, pointer, 60 + 16 * (trial % 2));
      wait_ns((DEFAULT_LOSS_TIMEOUT + 76) * core_period);
      expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, $sformatf("full window %0d", trial));
    end
    foreach (windowed[index]) begin
      net.peers[windowed[index]].hold_send = 0;
      net.peers[windowed[index]].add_packet(new_peer_packet(windowed[index], 300));
    end
    wait_delivered(4000.0, "after a full window");
    expect_clean_counters("latency");

    // plane 2 marked down 3 to 8 ns after its cell ends at the pins. The cell must arrive
    // whole or be counted lost, and the lane leaves the aligned set once a trial
    lost_before = net.lost_cells;
    maybe_before = net.maybe_cells;
    for (int trial = 0; trial < 6; trial++) begin
      down_behind_merge(3.0 + trial);
    end
    wait_delivered(6000.0, "plane 2 down behind the merge");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_LANE_ERRORS + lane, 32'hFFFF_FFFF, 32'h0,
                      $sformatf("plane 2 down behind the merge, LANE_ERRORS%0d", lane));
    end
    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "plane 2 down behind the merge");
    expect_register(REG_ALIGN_LOSSES, 32'hFFFF, 32'd6, "plane 2 down behind the merge");
    read_register(REG_LOST_CELLS, data);
    if (data[15:0] < net.lost_cells - lost_before ||
        data[15:0] > net.lost_cells + net.maybe_cells - lost_before - maybe_before) begin
      fail($sformatf("LOST_CELLS is %0d with %0d cells lost and %0d in doubt", data[15:0],
                     net.lost_cells - lost_before, net.maybe_cells - maybe_before));
    end

    // restart flags just behind a forward, a grant and written cells, in two rounds
    // of fifteen sources
    clear_counters();
    wait_frame_room(24 * 10 + 32 * 5 + 120);
    prepare_sources('{0, 1, 2, 4, 5, 6, 7, 8, 10, 11}, 1);
    prepare_sources('{13, 14, 15, 9, 12}, 2);
    wait_all_credit('{0, 1, 2, 4, 5, 6, 7, 8, 10, 11, 13, 14, 15, 9, 12}, "restart flags, first round");
    flags_then_cells('{13, 14, 15, 9, 12}, 1);
    flag_after_forward('{0, 1, 2, 4, 5, 6, 7, 8, 10, 11}, -2);
    after_restarts('{0, 1, 2, 4, 5, 6, 7, 8, 10, 11, 13, 14, 15, 9, 12}, "restart flags, first round");
    wait_frame_room(32 * 5);
    prepare_sources('{13, 14, 15, 9, 12}, 2);
    wait_all_credit('{13, 14, 15, 9, 12}, "restart flags, second round");
    flags_then_cells('{13, 14, 15, 9, 12}, 6);
    flag_after_grant('{0, 1, 2, 4, 5, 6, 7, 8, 10, 11});
    after_restarts('{0, 1, 2, 4, 5, 6, 7, 8, 10, 11, 13, 14, 15, 9, 12}, "restart flags, second round");

    // a cell from before a restart that arrives behind a flag outside the cleared window
    // is dropped, which only the ten forwards and the twenty written cells can cause
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_LANE_ERRORS + lane, 32'hFFFF_FFFF, 32'h0,
                      $sformatf("restart flags, LANE_ERRORS%0d", lane));
    end
    read_register(REG_WINDOW_DROPS, data);
    if (data[15:0] > 30) begin
      fail($sformatf("restart flags: WINDOW_DROPS is %0d, at most 30 cells were in doubt",
                     data[15:0]));
    end
    expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, "restart flags");
    expect_register(REG_ALIGN_LOSSES, 32'hFFFF, 32'h0, "restart flags");
  endtask

  // losses, the loss timer and the counters they move
  task automatic run_loss();
    int timeout;
    packet middle;
    packet quiet_first;
    packet quiet_last;
    packet full_end;
    packet after_full_end;
    packet lost_start;
    packet after_lost_start;
    packet bad_payload;
    packet bad_header;
    packet late;
    packet paused;
    packet cut [6];
    int background_before;
    logic [31:0] lane_errors [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
    timeout = 2400;
    watchdog_ns = 40000.0;
    net.peer_timeout = timeout;
    bring_up(timeout);
    clear_counters();

    // another source keeps flowing throughout
    peer_active[2] = 2;
    peer_size_mode[2] = 2;
    traffic_until = $realtime + (3 * timeout + 2500) * core_period;

    middle = new_peer_packet(4, 280);
    middle.cells[2].corrupt = 3;
    net.peers[4].add_packet(middle);

    quiet_first = new_peer_packet(5, 100);
    quiet_last = new_peer_packet(5, 150);
    quiet_last.cells[2].corrupt = 3;
    net.peers[5].add_packet(quiet_first);
    net.peers[5].add_packet(quiet_last);

    full_end = new_peer_packet(6, 168);
    full_end.cells[2].corrupt = 3;
    after_full_end = new_peer_packet(6, 100);
    net.peers[6].add_packet(full_end);
    net.peers[6].add_packet(after_full_end);

    lost_start = new_peer_packet(7, 200);
    lost_start.cells[0].corrupt = 3;
    after_lost_start = new_peer_packet(7, 60);
    net.peers[7].add_packet(lost_start);
    net.peers[7].add_packet(after_lost_start);

    bad_payload = new_peer_packet(8, 150);
    bad_payload.cells[1].corrupt = 1;
    net.peers[8].add_packet(bad_payload);

    bad_header = new_peer_packet(9, 150);
    bad_header.cells[1].corrupt = 2;
    net.peers[9].add_packet(bad_header);

    late = new_peer_packet(10, 210);
    late.cells[1].extra_delay = (timeout + 300) * core_period;
    net.peers[10].add_packet(late);

    net.planes[3].corrupt_idles = 2;

    // the traffic manager pauses mid-packet for longer than the timeout
    paused = new_peer_packet(13, 330);
    net.peers[13].add_cells(paused, 0, 3);

    // our own cell lost on the way to a peer
    net.drop_port_after[14] = 1;
    net.drop_port_cells[14] = 1;
    ingress_queue.push_back(new_ingress_packet(14, 150));

    while (quiet_last.cells[2].sent_time == 0.0) begin
      cycles(2);
    end
    background_before = net.egress[2].packets_whole;
    wait_ns(3.0 * timeout * core_period);
    net.peers[13].add_cells(paused, 3, 3);
    wait_packet(quiet_last, 4000.0, "lost last cell");
    if (net.egress[2].packets_whole == background_before) begin
      fail("no other source delivered while a lost last cell timed out");
    end
    if (quiet_last.done_time - quiet_last.cells[2].sent_time > (timeout + 150) * core_period ||
        quiet_last.done_time - quiet_last.cells[2].sent_time < (timeout - 20) * core_period) begin
      fail($sformatf("lost last cell ended its packet %0.1f ns after it was sent, timeout %0d",
                     quiet_last.done_time - quiet_last.cells[2].sent_time, timeout));
    end
    wait_until(traffic_until);
    wait_delivered(10000.0, "loss");

    // outcomes
    if (lost_start.first_beat_time != 0.0) begin
      fail("a packet that lost its first cell left a trace");
    end
    cut = '{middle, quiet_last, full_end, bad_payload, bad_header, late};
    foreach (cut[index]) begin
      if (cut[index].first_beat_time == 0.0 || cut[index].delivered) begin
        fail($sformatf("%s did not end with an error beat", cut[index].describe()));
      end
    end
    if (!paused.delivered) begin
      fail("a packet paused for longer than the timeout did not arrive whole");
    end
    if (!after_full_end.delivered || !after_lost_start.delivered || !quiet_first.delivered) begin
      fail("a packet after a loss did not arrive whole");
    end
    lane_errors[bad_payload.cells[1].lane][31:16] += 1;
    lane_errors[bad_header.cells[1].lane][15:0] += 1;
    lane_errors[3][15:0] += 2;
    expect_counters(lane_errors, 1, 7, 0, "loss");
    if (net.streams[14].lost != 1) begin
      fail($sformatf("port 14 saw %0d lost cells, expected 1", net.streams[14].lost));
    end
  endtask

  // planes marked down and back up, a corrupted marker and a failed plane
  task automatic run_planes();
    int timeout;
    int window;
    int positions [3] = '{6, 1024, 2040};
    int chosen [3] = '{0, 2, 3};
    logic [31:0] data;
    timeout = DEFAULT_LOSS_TIMEOUT;
    watchdog_ns = 75000.0;
    bring_up(timeout);
    clear_counters();
    all_traffic(2, 0);
    traffic_until = 1.0e18;

    // a corrupted marker on lane 2
    wait_ns(500.0);
    net.planes[2].corrupt_markers = 1;
    wait_ns(2.2 * net.frame_period);
    expect_register(REG_ALIGN_LOSSES, 32'hFFFF, 32'd1, "after a corrupted marker on lane 2");
    expect_register(REG_STATUS, 32'h1FF, 32'h0FF, "after a corrupted marker on lane 2");

    // down, then up again at several positions in the frame
    for (int step = 0; step < 3; step++) begin
      int lane;
      packet probe;
      lane = chosen[step];
      net.planes[lane].usable = 0;
      wait_ns(300.0);
      write_plane_down(4'b1 << lane);
      wait_ns(100.0);
      expect_register(REG_STATUS, 32'h1 << (4 + lane) | 32'h1 << lane, 32'h1 << lane,
                      $sformatf("plane %0d marked down", lane));
      probe = new_peer_packet(5 + step, 112);
      probe.cells[0].forced_lane = lane;
      probe.cells[1].forced_lane = lane;
      net.peers[5 + step].add_packet(probe);
      wait_ns(1000.0);
      wait_frame_slot(lane, positions[step]);
      write_plane_down(4'b0);
      wait_status(32'h1FF, 32'h0FF, 2.5 * net.frame_period,
                  $sformatf("plane %0d up at slot %0d", lane, positions[step]));
      net.planes[lane].usable = 1;
    end

    // plane 1 fails, is marked down, comes back and is marked up
    wait_frame_slot(1, 700);
    net.planes[1].usable = 0;
    window = net.planes[1].open_window($realtime - 60.0, FATE_MAYBE);
    net.planes[1].fail_plane();
    wait_status(32'h2, 32'h0, 3.5 * net.frame_period, "lock lost on a failed plane");
    write_plane_down(4'b0010);
    wait_ns(0.5 * net.frame_period);
    wait_frame_slot(1, 1500);
    net.planes[1].failed = 0;
    wait_status(32'h2, 32'h2, 4.0 * net.frame_period, "lock on a restored plane");
    net.planes[1].close_window(window, $realtime);
    write_plane_down(4'b0);
    wait_status(32'h1FF, 32'h0FF, 3.0 * net.frame_period, "restored plane aligned");
    net.planes[1].usable = 1;
    wait_ns(2000.0);
    stop_traffic();
    wait_delivered(15000.0, "planes");
    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "planes");
    read_register(REG_LOST_CELLS, data);
    if (data[15:0] < net.lost_cells || data[15:0] > net.lost_cells + net.maybe_cells) begin
      fail($sformatf("LOST_CELLS is %0d with %0d cells lost and %0d in doubt", data[15:0],
                     net.lost_cells, net.maybe_cells));
    end
  endtask

  // each receive lane reset alone in mid-traffic
  task automatic run_rx_resets();
    int timeout;
    logic [31:0] data;
    timeout = DEFAULT_LOSS_TIMEOUT;
    watchdog_ns = 70000.0;
    bring_up(timeout);
    clear_counters();
    all_traffic(2, 0);
    traffic_until = 1.0e18;
    wait_ns(600.0);
    for (int lane = 0; lane < LANES; lane++) begin
      int window;
      phase = $sformatf("reset of lane %0d", lane);
      wait_frame_slot(lane, 200 + 500 * lane);
      window = net.planes[lane].open_window($realtime - 40.0, FATE_MAYBE);
      net.planes[lane].usable = 0;
      lane_edge(lane);
      #(0.2);
      rx_rst_n[lane] = 1'b0;
      repeat (8) lane_edge(lane);

      // lanes 0 and 2 come out of reset right into a marker
      if (lane % 2 == 0) begin
        wait_frame_slot(lane, FRAME_BLOCKS - 1);
      end
      #(0.2);
      rx_rst_n[lane] = 1'b1;
      wait_ns(60.0);
      read_register(REG_STATUS, data);
      if (data[4 + lane]) begin
        fail($sformatf("lane %0d still in the aligned set after its reset", lane));
      end
      // blocks are dropped only until the lane locks again
      wait_status(32'h1 << lane, 32'h1 << lane, 3.0 * net.frame_period,
                  $sformatf("lane %0d lock after its reset", lane));
      net.planes[lane].close_window(window, $realtime);
      net.planes[lane].usable = 1;
      wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period,
                  $sformatf("lane %0d aligned after its reset", lane));
      wait_ns(300.0);
    end
    stop_traffic();
    wait_delivered(15000.0, "receive resets");
    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "receive resets");
    read_register(REG_LOST_CELLS, data);
    if (data[15:0] > net.maybe_cells) begin
      fail($sformatf("LOST_CELLS is %0d with %0d cells in doubt", data[15:0], net.maybe_cells));
    end
  endtask

  // a core reset with the control port and ingress waiting on it
  task automatic core_reset_in_traffic(int timeout, bit grant_in_flight = 0);
    if (grant_in_flight) begin
      real started;
      started = $realtime;
      while (grant_to_port(5.0) < 0 && $realtime - started < 2000.0) begin
        cycles(1);
      end
      if (grant_to_port(5.0) < 0) begin
        fail("bench: no grant on its way to the port before its core reset");
      end
    end
    stop_traffic();
    ingress_queue.push_back(new_ingress_packet((own + 3) % PORTS, 300));
    fork
      begin
        cycles(6);
        write_source(own);
        write_register(REG_LOSS_TIMEOUT, timeout);
      end
    join_none
    core_reset_pulse(20);
    check_restart_sequence();
    wait_status(32'h1FF, 32'h0FF, 3.0 * net.frame_period, "after the core reset");
  endtask

  // the transmit domain, then the core, reset alone in mid-traffic
  task automatic run_core_tx_resets();
    int timeout;
    timeout = DEFAULT_LOSS_TIMEOUT;
    watchdog_ns = 50000.0;
    net.peer_timeout = timeout;
    bring_up(timeout);
    clear_counters();
    all_traffic(2, 0);
    traffic_until = 1.0e18;
    wait_ns(2000.0);

    // cells caught in the transmit lanes are lost, those to our own number included.
    // The lanes hold at most a dozen, the next ones in our own queue
    phase = "transmit reset";
    @(posedge tx_clk);
    #(0.2);
    tx_rst_n = 1'b0;
    net.ingress_loss_until = 1.0e18;
    for (int index = 0; index < net.self_pending.size() && index < 12; index++) begin
      net.cell_lost(net.self_pending[index], FATE_MAYBE);
    end
    repeat (10) @(posedge tx_clk);
    #(0.2);
    tx_rst_n = 1'b1;
    net.ingress_loss_until = $realtime + (timeout + 1000) * core_period;
    wait_ns(3000.0);

    // the peers' grants are on their way to us, and plane 2 loses every restart flag
    phase = "core reset";
    net.planes[2].restart_lost = 1;
    core_reset_in_traffic(timeout, 1);
    net.planes[2].restart_lost = 0;
    if (net.flags_lost == 0) begin
      fail("bench: no restart flag was lost on plane 2");
    end
    clear_counters();
    all_traffic(2, 0);
    traffic_until = $realtime + 5000.0;
    wait_until(traffic_until);
    wait_delivered(15000.0, "after the core reset");
    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "after the core reset");
    expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, "after the core reset");
    check_every_flow();
    core_reset_at_round_trip(timeout);
  endtask

  // a core reset with a peer half way through a packet and its requests on the way, with
  // the planes just inside the round trip that the quiet period covers
  task automatic core_reset_at_round_trip(int timeout);
    real long_delays [LANES] = '{466.0, 472.0, 469.0, 475.0};
    real short_delays [LANES];
    peer source;
    packet cut;
    packet after;
    real traffic_start;
    phase = "core reset at the round trip limit";
    source = net.peers[(own + 8) % PORTS];
    for (int lane = 0; lane < LANES; lane++) begin
      short_delays[lane] = net.planes[lane].delay;
      net.planes[lane].delay = long_delays[lane];
    end
    all_traffic(2, 3);
    traffic_until = 1.0e18;
    traffic_start = $realtime;
    cut = new_peer_packet(source.id, 1500);
    source.add_packet(cut);
    while (cut.cells[3].sent_time == 0.0 && $realtime < traffic_start + 4000.0) begin
      cycles(1);
    end
    if (cut.cells[3].sent_time == 0.0 || cut.cells[cut.cells.size() - 1].sent_time != 0.0) begin
      fail("bench: the packet was not half sent at the core reset");
    end
    if ($realtime - source.request_sent > long_delays[0]) begin
      fail("bench: no request on its way to the port at its core reset");
    end
    core_reset_in_traffic(timeout);

    // the rest of the cut packet reaches the port after its restart
    after = new_peer_packet(source.id, 300);
    source.add_packet(after);
    all_traffic(2, 3);
    traffic_until = $realtime + 1500.0;
    wait_until(traffic_until);
    wait_delivered(15000.0, "after the core reset at the round trip limit");

    // the short delays return only once every total in flight is current, because a
    // block on the short path would overtake older ones by far more than a round trip
    wait_ns(long_delays[3] + 100.0);
    for (int lane = 0; lane < LANES; lane++) begin
      net.planes[lane].delay = short_delays[lane];
    end
    if (cut.cells[cut.cells.size() - 1].sent_time < net.port_restart_end) begin
      fail("bench: the cut packet ended before the restart was over");
    end
    if (!after.delivered) begin
      fail($sformatf("%s after a core reset in mid-packet did not arrive whole",
                     after.describe()));
    end
    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "after the core reset at the round trip limit");
    expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, "after the core reset at the round trip limit");
  endtask

  // every register, the counters, and a write that meets an increment
  task automatic run_control();
    logic [31:0] data;
    logic [31:0] lane_errors [LANES] = '{32'h0, 32'h0, 32'h0, 32'h0};
    logic [7:0] unused [8] = '{8'h05, 8'h06, 8'h07, 8'h0F, 8'h10, 8'h41, 8'h80, 8'hFF};
    packet bad;
    packet twice;
    int start_count;
    int write_count;
    int read_start_count;
    int read_end_count;
    int timeout;
    timeout = 2100;
    watchdog_ns = 30000.0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    net.previous_own = 0;
    net.own_settle = 1.0e18;
    #(20.0);
    fork
      begin
        #(40.0);
        tx_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        #(10.0);
        core_rst_n = 1'b1;
        port_released();
      end
    join_none

    // a read issued during core reset waits for it
    read_register(REG_PORT_ID, data, 1000.0);
    if (data !== PORT_ID_VALUE) begin
      fail($sformatf("PORT_ID reads %08h", data));
    end
    if ($realtime < 70.0) begin
      fail("a control access completed during core reset");
    end

    // reset values
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(REG_LANE_ERRORS + lane, 32'hFFFF_FFFF, 32'h0, "reset value");
    end
    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "reset value");
    expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, "reset value");
    expect_register(REG_ALIGN_LOSSES, 32'hFFFF, 32'h0, "reset value");
    expect_register(REG_SOURCE, 32'hF, 32'h0, "reset value");
    expect_register(REG_PLANE_DOWN, 32'hF, 32'h0, "reset value");
    expect_register(REG_LOSS_TIMEOUT, 32'hFFFF, DEFAULT_LOSS_TIMEOUT, "reset value");
    expect_register(REG_STATUS, 32'h100, 32'h100, "restart running");

    // read and write
    write_register(REG_SOURCE, 32'hFFFF_FFF0 | own);
    net.own_settle = $realtime + 40.0;
    expect_register(REG_SOURCE, 32'hF, own, "SOURCE");
    write_plane_down(4'hA);
    expect_register(REG_PLANE_DOWN, 32'hF, 32'hA, "PLANE_DOWN");
    write_plane_down(4'h0);
    expect_register(REG_PLANE_DOWN, 32'hF, 32'h0, "PLANE_DOWN");
    // two complementary patterns move every bit of the field, both at or above the floor
    // of 2048, and the bits above it are written as ones
    write_register(REG_LOSS_TIMEOUT, 32'hFFFF_A5A5);
    expect_register(REG_LOSS_TIMEOUT, 32'hFFFF, 32'hA5A5, "LOSS_TIMEOUT");
    write_register(REG_LOSS_TIMEOUT, 32'hA5A5_5A5A);
    expect_register(REG_LOSS_TIMEOUT, 32'hFFFF, 32'h5A5A, "LOSS_TIMEOUT");
    write_register(REG_LOSS_TIMEOUT, timeout);
    expect_register(REG_LOSS_TIMEOUT, 32'hFFFF, timeout, "LOSS_TIMEOUT");
    write_register(REG_PORT_ID, 32'h0);
    expect_register(REG_PORT_ID, 32'hFFFF_FFFF, PORT_ID_VALUE, "PORT_ID after a write");
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h100, 32'h100, "STATUS after a write");

    // other addresses
    foreach (unused[index]) begin
      write_register(unused[index], 32'hFFFF_FFFF);
      expect_register(unused[index], 32'hFFFF_FFFF, 32'h0,
                      $sformatf("address %02h", unused[index]));
    end
    expect_register(REG_SOURCE, 32'hF, own, "SOURCE after writes elsewhere");
    expect_register(REG_PLANE_DOWN, 32'hF, 32'h0, "PLANE_DOWN after writes elsewhere");
    expect_register(REG_LOSS_TIMEOUT, 32'hFFFF, timeout, "LOSS_TIMEOUT after writes elsewhere");

    check_restart_sequence();
    wait_status(32'h1FF, 32'h0FF, 3.0 * net.frame_period, "after the restart");
    clear_counters();

    // counters follow events
    peer_active[2] = 2;
    peer_size_mode[2] = 2;
    traffic_until = $realtime + 4000.0;
    net.planes[0].corrupt_idles = 5;
    bad = new_peer_packet(3, 168);
    foreach (bad.cells[index]) begin
      bad.cells[index].corrupt = 1;
      bad.cells[index].forced_lane = 1;
    end
    net.peers[3].add_packet(bad);
    twice = new_peer_packet(8, 100);
    twice.cells[1].duplicate = 1;
    net.peers[8].add_packet(twice);
    net.planes[2].corrupt_markers = 1;
    wait_ns(1.5 * net.frame_period);
    wait_until(traffic_until);
    wait_delivered(6000.0, "counters");

    // the three cells of the broken packet are declared lost one timeout after another
    while (bad.cells[0].sent_time == 0.0) begin
      cycles(10);
    end
    wait_until(bad.cells[0].sent_time + 3 * (timeout + 100) * core_period);
    lane_errors[0] = 32'd5;
    lane_errors[1] = 32'h0003_0000;
    expect_counters(lane_errors, 1, 3, 1, "counters");

    // a write of any value clears
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(REG_LANE_ERRORS + lane, 32'h1234_5678);
    end
    write_register(REG_WINDOW_DROPS, 32'h0000_FFFF);
    write_register(REG_LOST_CELLS, 32'h0000_0001);
    write_register(REG_ALIGN_LOSSES, 32'h8000_0000);
    expect_clean_counters("after the clearing writes");

    // a write while the counter moves: the value read lies between the
    // increments after the write was acknowledged and those after it was raised
    net.planes[3].corrupt_idles = 1000000;
    wait_ns(200.0);
    start_count = net.planes[3].idle_errors;
    wait_ns(40.0);
    write_register(REG_LANE_ERRORS + 3, 32'h0);
    write_count = net.planes[3].idle_errors;
    wait_ns(100.0);
    read_start_count = net.planes[3].idle_errors;
    wait_ns(40.0);
    read_register(REG_LANE_ERRORS + 3, data);
    read_end_count = net.planes[3].idle_errors;
    net.planes[3].corrupt_idles = 0;
    if (data[15:0] < read_start_count - write_count || data[15:0] > read_end_count - start_count) begin
      fail($sformatf("LANE_ERRORS3 reads %0d after a write amid increments, expected %0d to %0d",
                     data[15:0], read_start_count - write_count, read_end_count - start_count));
    end
    $display("control: %0d increments while the write was in flight, %0d counted after it",
             write_count - start_count, data[15:0]);

    // a plane marked down leaves the aligned set but keeps its lock
    wait_status(32'h1FF, 32'h0FF, 2.0 * net.frame_period, "before plane 1 is marked down");
    write_plane_down(4'b0010);
    wait_ns(200.0);
    expect_register(REG_STATUS, 32'h1FF, 32'h0DF, "plane 1 marked down");
    write_plane_down(4'b0000);
    wait_status(32'h1FF, 32'h0FF, 2.5 * net.frame_period, "plane 1 up again");
    $display("FIGURE control_access_cycles %0.1f", control_worst / core_period);
  endtask

  // the egress stalls while one source streams, then random stalls for all
  task automatic run_backpressure();
    watchdog_ns = 35000.0;
    net.silent_drop = 1;
    bring_up();
    clear_counters();
    peer_active[3] = 3;
    peer_size_mode[3] = 1;
    traffic_until = $realtime + 4000.0;
    fork
      begin
        int worst;
        worst = 0;
        while ($realtime < traffic_until + 2000.0) begin
          int outstanding;
          outstanding = net.peers[3].grant_received - net.egress[3].cells_out();
          if (outstanding > worst) begin
            worst = outstanding;
          end
          cycles(1);
        end
        // the reassembler may hold cells already read, and its depth is not specified,
        // so the figure is reported and the unread slots are checked by the data
        $display("backpressure: at most %0d cells granted to source 3 and not yet out", worst);
      end
    join_none
    repeat (4) begin
      wait_ns(600.0);
      egress_hold_cycles = 150;
      wait_ns(150.0 * core_period);
    end
    wait_until(traffic_until);
    wait_delivered(8000.0, "one source with the egress stalled");

    // peers that read slowly hold back their grants, and the ingress pauses now and then
    all_traffic(2, 0);
    for (int port = 0; port < 4; port++) begin
      net.peers[port].read_gap = 8.0;
    end
    ingress_gap_percent = 30;
    traffic_until = $realtime + 5000.0;
    egress_ready_percent = 50;
    wait_ns(1500.0);
    egress_hold_cycles = 120;
    wait_ns(1500.0);
    egress_hold_cycles = 130;
    wait_until(traffic_until);
    egress_ready_percent = 100;
    wait_delivered(15000.0, "all sources with the egress stalled");
    expect_clean_counters("backpressure");
  endtask

  // one source and one destination alone, or up to four sources into the port
  task automatic run_single();
    int senders [4] = '{10, 0, 5, 14};
    watchdog_ns = 30000.0 + 100.0 * single_fabric_ns;
    // the fabric round trip must stay below the restart quiet period of 1024 cycles
    if (single_sources < 1 || single_sources > 4 || single_fabric_ns < 0.0 ||
        single_fabric_ns > 475.0) begin
      fail($sformatf("single: %0d sources and a %0.1f ns fabric are outside the run's range",
                     single_sources, single_fabric_ns));
      return;
    end
    $display("single: %0d sources into the port, fabric %0.2f ns each way", single_sources,
             single_fabric_ns);
    bring_up();
    clear_counters();
    for (int index = 0; index < single_sources; index++) begin
      peer_active[senders[index]] = 4;
      peer_size_mode[senders[index]] = 1;
    end
    ingress_dests.push_back(13);
    ingress_size_mode = 1;
    traffic_until = $realtime + 10000.0;
    window_start = $realtime + 2500.0;
    window_end = $realtime + 9500.0;
    wait_until(traffic_until);
    // one flow towards a peer slows down as the fabric grows, and the cell buffer empties late
    wait_delivered(8000.0 + 100.0 * single_fabric_ns, "single source");
    expect_clean_counters("single source");
    $display("single: %0.1f ns from a grant at the transmit pins to the last block of its cell at the receive pins",
             net.peers[10].loop_outside / net.peers[10].loop_samples);
    // no rate is specified for one flow alone, since it depends on the fabric delay
    $display("FIGURE single_source_cycles_per_cell %0.3f",
             cycles_per_cell(window_egress_bytes, window_start, window_end));
    $display("FIGURE single_destination_cycles_per_cell %0.3f",
             cycles_per_cell(window_ingress_bytes, window_start, window_end));
  endtask

  // a jumbo packet against held grants, then a full cell buffer
  task automatic run_jumbo();
    packet big;
    real started;
    int held;
    watchdog_ns = 40000.0;
    bring_up();
    clear_counters();

    // every other peer served first, so that the request field must stay on port 4
    for (int port = 0; port < PORTS; port++) begin
      if (port != own && port != 4) begin
        ingress_queue.push_back(new_ingress_packet(port, 60));
      end
    end
    wait_delivered(3000.0, "a packet to every peer");
    net.peers[4].hold_grants = 1;
    big = new_ingress_packet(4, 9000);
    ingress_queue.push_back(big);
    started = $realtime;
    while (ingress_current != null || ingress_queue.size() > 0) begin
      if ($realtime - started > 3000.0) begin
        fail("the 9000-byte packet was not accepted");
        break;
      end
      cycles(10);
    end
    wait_ns(1500.0);
    if (net.peers[4].requests_received != MAX_REQUESTED || net.peers[4].requests_peak != MAX_REQUESTED) begin
      fail($sformatf("port requested %0d cells of 161 with grants held back, peak %0d",
                     net.peers[4].requests_received, net.peers[4].requests_peak));
    end

    // fill the cell buffer behind held grants
    for (int port = 5; port <= 8; port++) begin
      net.peers[port].hold_grants = 1;
    end
    for (int count = 0; count < 16; count++) begin
      ingress_queue.push_back(new_ingress_packet(5 + count % 4, 1500));
    end
    started = $realtime;
    while (ingress_stall_cycles < 300) begin
      if ($realtime - started > 6000.0) begin
        fail("ing_pkt_ready never stayed low with the cell buffer full");
        break;
      end
      cycles(10);
    end
    held = ingress_cells_accepted - net.cells_to_peers - net.cells_to_self;
    $display("jumbo: %0d cells held when ing_pkt_ready fell", held);
    if (held < 500 || held > 514) begin
      fail($sformatf("ing_pkt_ready fell with %0d cells held, the buffer holds 512", held));
    end
    for (int port = 4; port <= 8; port++) begin
      net.peers[port].hold_grants = 0;
    end
    wait_delivered(15000.0, "jumbo and full buffer");

    // a jumbo packet the other way, with the egress stalling
    net.peers[6].add_packet(new_peer_packet(6, 9000));
    net.peers[7].add_packet(new_peer_packet(7, 3000));
    net.peers[8].add_packet(new_peer_packet(8, 3000));
    egress_ready_percent = 40;
    wait_ns(3000.0);
    egress_ready_percent = 100;
    wait_delivered(10000.0, "jumbo egress");
    expect_clean_counters("jumbo");
  endtask

  // the second review's cases
  task automatic run_review();
    int dropped;
    int overtaken;
    int steps;
    watchdog_ns = 60000.0;
    bring_up();
    clear_counters();

    // a grant and a request lost on a lane are repeated
    net.drop_grant_copies[8] = 2;
    net.drop_request_copies[10] = 2;
    for (int count = 0; count < 3; count++) begin
      net.peers[8].add_packet(new_peer_packet(8, 100));
      ingress_queue.push_back(new_ingress_packet(10, 100));
    end
    wait_delivered(5000.0, "lost grant and request");
    dropped = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped += net.planes[lane].dropped_from_port;
    end
    if (dropped < 4) begin
      fail($sformatf("bench: only %0d grant or request blocks were dropped", dropped));
    end
    net.drop_grant_copies[8] = 0;
    net.drop_request_copies[10] = 0;

    // totals overtaken on another plane, by less than 16 cells
    net.planes[0].field_delay = 25.0;
    all_traffic(2, 3);
    traffic_until = $realtime + 4000.0;
    wait_until(traffic_until);
    wait_delivered(10000.0, "overtaken totals");
    overtaken = 0;
    for (int port = 0; port < PORTS; port++) begin
      overtaken += net.peers[port].grants_overtaken + net.peers[port].requests_overtaken;
    end
    $display("review: %0d overtaken totals reached the peers", overtaken);
    if (overtaken == 0) begin
      fail("bench: no total was overtaken");
    end
    expect_clean_counters("overtaken totals");

    // plane 0 now holds totals back by 59 ns more than plane 2, just inside the round trip
    net.planes[0].field_delay = 60.0;
    overtaken = 0;
    for (int port = 0; port < PORTS; port++) begin
      overtaken -= net.peers[port].grants_overtaken + net.peers[port].requests_overtaken;
      net.peers[port].overtaken_steps = 0;
    end
    net.start_watching_totals();
    all_traffic(2, 3);
    traffic_until = $realtime + 2000.0;
    wait_until(traffic_until);
    wait_delivered(10000.0, "totals held back a round trip");
    net.watch_totals = 0;
    steps = 0;
    for (int port = 0; port < PORTS; port++) begin
      overtaken += net.peers[port].grants_overtaken + net.peers[port].requests_overtaken;
      steps = net.peers[port].overtaken_steps > steps ? net.peers[port].overtaken_steps : steps;
    end
    $display("review: %0d totals overtaken at the port's receive pins, up to %0d behind", net.totals_overtaken,
             net.totals_lag);
    $display("review: %0d totals overtaken at the peers, up to %0d behind", overtaken, steps);
    $display("FIGURE overtaken_total_steps %0d", net.totals_lag > steps ? net.totals_lag : steps);
    if (net.totals_overtaken == 0 || overtaken == 0) begin
      fail("bench: no total was overtaken by a round trip");
    end
    expect_clean_counters("totals held back a round trip");
    net.planes[0].field_delay = 0.0;

    // cells queued for a peer when it restarts get new sequence numbers
    net.peers[11].grant_limit = 40;
    for (int count = 0; count < 3; count++) begin
      ingress_queue.push_back(new_ingress_packet(11, 1500));
    end
    begin
      real started;
      started = $realtime;
      while (net.peers[11].read_point < 40 && $realtime - started < 4000.0) begin
        cycles(10);
      end
    end
    wait_ns(300.0);
    net.peers[11].restart($realtime);
    net.peers[11].grant_limit = -1;
    wait_delivered(12000.0, "restart of a destination");

    // a peer restarts with its flags late on one plane. The 50 ns keep the planes well
    // inside one round trip of each other, as the fabric must
    net.planes[2].restart_delay = 50.0;
    all_traffic(2, 3);
    traffic_until = $realtime + 6000.0;
    wait_ns(1000.0);
    net.peers[12].restart($realtime);
    wait_ns(60.0);
    net.peers[1].restart($realtime);
    wait_ns(130.0);
    net.peers[8].restart($realtime);
    net.peers[15].restart($realtime);

    // and one restarts with a grant of ours on its way and its flags lost on plane 0
    net.peers[5].flags_lost_plane = 0;
    begin
      real started;
      started = $realtime;
      while (!grant_to_peer(5) && $realtime - started < 2000.0) begin
        cycles(1);
      end
      if (!grant_to_peer(5)) begin
        fail("bench: no grant on its way to port 5 before its restart");
      end
    end
    net.peers[5].restart($realtime);
    wait_until(traffic_until);
    wait_delivered(12000.0, "restart of a source");
    net.planes[2].restart_delay = 0.0;
    net.peers[5].flags_lost_plane = -1;
    if (net.flags_lost == 0) begin
      fail("bench: no restart flag of port 5 was lost");
    end

    // our own restart with its flags late on one plane
    net.planes[3].restart_delay = 50.0;
    all_traffic(2, 3);
    traffic_until = $realtime + 1500.0;
    wait_until(traffic_until);
    core_reset_in_traffic(DEFAULT_LOSS_TIMEOUT);
    all_traffic(2, 3);
    traffic_until = $realtime + 3000.0;
    wait_until(traffic_until);
    wait_delivered(12000.0, "after our own restart");
    net.planes[3].restart_delay = 0.0;
    expect_register(REG_WINDOW_DROPS, 32'hFFFF, 32'h0, "after our own restart");
    expect_register(REG_LOST_CELLS, 32'hFFFF, 32'h0, "after our own restart");
  endtask
endmodule
