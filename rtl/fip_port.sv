module fip_port #(
  parameter int ELASTIC_DEPTH = 6
) (
  // core clock and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic         rx_rst0_n,
  input  logic         rx_rst1_n,
  input  logic         rx_rst2_n,
  input  logic         rx_rst3_n,

  // ingress packet stream
  input  logic         ing_pkt_valid,
  output logic         ing_pkt_ready,
  input  logic [127:0] ing_pkt_data,
  input  logic         ing_pkt_sop,
  input  logic         ing_pkt_eop,
  input  logic [3:0]   ing_pkt_bytes,
  input  logic [3:0]   ing_pkt_dest,

  // egress packet stream
  output logic         egr_pkt_valid,
  input  logic         egr_pkt_ready,
  output logic [127:0] egr_pkt_data,
  output logic         egr_pkt_sop,
  output logic         egr_pkt_eop,
  output logic [3:0]   egr_pkt_bytes,
  output logic [3:0]   egr_pkt_source,
  output logic         egr_pkt_error,

  // transmit lanes
  input  logic         tx_clk,
  output logic [65:0]  tx_data0,
  output logic [65:0]  tx_data1,
  output logic [65:0]  tx_data2,
  output logic [65:0]  tx_data3,

  // receive lanes
  input  logic         rx_clk0,
  input  logic [65:0]  rx_data0,
  input  logic         rx_valid0,
  input  logic         rx_clk1,
  input  logic [65:0]  rx_data1,
  input  logic         rx_valid1,
  input  logic         rx_clk2,
  input  logic [65:0]  rx_data2,
  input  logic         rx_valid2,
  input  logic         rx_clk3,
  input  logic [65:0]  rx_data3,
  input  logic         rx_valid3,

  // control port
  input  logic         ctl_req,
  input  logic         ctl_write,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic [31:0]  ctl_rdata,
  output logic         ctl_ack,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import fip_pkg::*;

  // chains are stitched after placement
  assign scan_out = '0;

  // lane buses as arrays
  logic [3:0]        rx_clk;
  logic [3:0]        rx_rst_n;
  logic [3:0][65:0]  rx_data;
  logic [3:0]        rx_valid;
  logic [3:0][65:0]  tx_data;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign tx_data0 = tx_data[0];
  assign tx_data1 = tx_data[1];
  assign tx_data2 = tx_data[2];
  assign tx_data3 = tx_data[3];

  // reset synchronizers
  logic       core_reset_n;
  logic       tx_reset_n;
  logic       tx_reset_core_n;
  logic       core_reset_tx_n;
  logic [3:0] rx_reset_n;
  logic [3:0] rx_reset_core_n;
  logic [3:0] core_reset_rx_n;

  fip_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  // the control port's acknowledge is an asynchronous output, which must
  // stay low from the first edge of a core reset, also at power-up
  logic control_reset_n;

  fip_reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_control_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(control_reset_n)
  );

  fip_reset_sync u_tx_reset_sync (
    .clk(tx_clk),
    .reset_in_n(tx_rst_n),
    .reset_out_n(tx_reset_n)
  );

  fip_reset_sync u_tx_reset_core_sync (
    .clk(core_clk),
    .reset_in_n(tx_rst_n),
    .reset_out_n(tx_reset_core_n)
  );

  fip_reset_sync u_core_reset_tx_sync (
    .clk(tx_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_tx_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_reset

    fip_reset_sync u_rx_reset_sync (
      .clk(rx_clk[lane]),
      .reset_in_n(rx_rst_n[lane]),
      .reset_out_n(rx_reset_n[lane])
    );

    fip_reset_sync u_rx_reset_core_sync (
      .clk(core_clk),
      .reset_in_n(rx_rst_n[lane]),
      .reset_out_n(rx_reset_core_n[lane])
    );

    fip_reset_sync u_core_reset_rx_sync (
      .clk(rx_clk[lane]),
      .reset_in_n(core_rst_n),
      .reset_out_n(core_reset_rx_n[lane])
    );

  end

  // registers
  logic [3:0]  own_source;
  logic [3:0]  plane_down;
  logic        auto_down;
  logic [15:0] loss_timeout;
  logic [3:0]  lane_locked;
  logic [3:0]  lane_aligned;
  logic [3:0]  lane_dropped;
  logic [3:0]  crc8_error;
  logic [3:0]  crc16_error;
  logic        window_drop;
  logic        cell_lost;
  logic        source_write;
  logic        source_written;
  logic        restart_flag;
  logic        restart_quiet;
  logic        tx_lanes_enable;

  fip_registers u_registers (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .ack_reset_n(control_reset_n),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_rdata(ctl_rdata),
    .ctl_ack(ctl_ack),
    .own_source(own_source),
    .source_write(source_write),
    .source_written(source_written),
    .plane_down(plane_down),
    .auto_down(auto_down),
    .loss_timeout(loss_timeout),
    .lane_locked(lane_locked),
    .lane_aligned(lane_aligned),
    .restart_active(restart_quiet),
    .crc8_error(crc8_error),
    .crc16_error(crc16_error),
    .window_drop(window_drop),
    .cell_lost(cell_lost),
    .lane_dropped(lane_dropped)
  );

  // the restart waits for every lane that PLANE_DOWN does not mark down.
  // AUTO_DOWN is left out, since every lane is out of lock after a core reset
  logic restart_lanes_ready;

  assign restart_lanes_ready = &(lane_locked | plane_down);

  fip_restart u_restart (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .source_write(source_write),
    .source_written(source_written),
    .tx_ready(tx_reset_core_n),
    .lanes_ready(restart_lanes_ready),
    .restart_flag(restart_flag),
    .running(restart_quiet),
    .tx_enable(tx_lanes_enable)
  );

  // ingress
  logic         segment_valid;
  logic         segment_ready;
  logic [3:0]   segment_dest;
  logic [511:0] segment_cell;

  fip_segmenter u_segmenter (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .ing_pkt_valid(ing_pkt_valid),
    .ing_pkt_ready(ing_pkt_ready),
    .ing_pkt_data(ing_pkt_data),
    .ing_pkt_sop(ing_pkt_sop),
    .ing_pkt_eop(ing_pkt_eop),
    .ing_pkt_bytes(ing_pkt_bytes),
    .ing_pkt_dest(ing_pkt_dest),
    .cell_valid(segment_valid),
    .cell_ready(segment_ready),
    .cell_dest(segment_dest),
    .cell_data(segment_cell)
  );

  logic         buffer_write_enable;
  logic [8:0]   buffer_write_address;
  logic         buffer_read_enable;
  logic [8:0]   buffer_read_address;
  logic [511:0] buffer_read_data;
  logic         enqueue_valid;
  logic [3:0]   enqueue_dest;
  logic         dequeue_valid;
  logic         dequeue_ready;
  logic [3:0]   dequeue_dest;
  logic [1:0]   dequeue_lane;
  logic [5:0]   dequeue_seq;
  logic [3:0]   lane_cell_valid;
  logic [5:0]   lane_cell_seq;

  fip_queue_manager u_queue_manager (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .cell_valid(segment_valid),
    .cell_ready(segment_ready),
    .cell_dest(segment_dest),
    .buffer_write_enable(buffer_write_enable),
    .buffer_write_address(buffer_write_address),
    .buffer_read_enable(buffer_read_enable),
    .buffer_read_address(buffer_read_address),
    .enqueue_valid(enqueue_valid),
    .enqueue_dest(enqueue_dest),
    .dequeue_valid(dequeue_valid),
    .dequeue_ready(dequeue_ready),
    .dequeue_dest(dequeue_dest),
    .dequeue_lane(dequeue_lane),
    .dequeue_seq(dequeue_seq),
    .lane_cell_valid(lane_cell_valid),
    .lane_cell_seq(lane_cell_seq)
  );

  fip_cell_buffer u_cell_buffer (
    .clk(core_clk),
    .test_enable(scan_en),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data(segment_cell),
    .read_enable(buffer_read_enable),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  // received header fields, one lane at a time
  logic       event_valid;
  logic [3:0] event_source;
  logic [3:0] event_request_dest;
  logic [4:0] event_request_count;
  logic [3:0] event_grant_target;
  logic [4:0] event_grant_count;
  logic       event_restart;

  logic [3:0] lane_up;
  logic [3:0] lane_credit;
  logic [3:0] tx_request_dest;
  logic [4:0] tx_request_count;
  logic [3:0] tx_grant_target;
  logic [4:0] tx_grant_count;
  logic [15:0] restart_hold;

  // with AUTO_DOWN set, a plane whose receive lane is out of lock gets no
  // new cell. the receive side already ignores such a lane.
  logic [3:0] spray_down;

  assign spray_down = plane_down | ({4{auto_down}} & ~lane_locked);

  logic [3:0] field_take;
  logic       field_sent;

  // a lane puts the request and grant fields into a block. a lane that
  // takes no new cell may lead to a dead plane, so its blocks do not count.
  assign field_sent = |(field_take & ~spray_down);

  fip_scheduler u_scheduler (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .own_source(own_source),
    .restart_quiet(restart_quiet),
    .plane_down(spray_down),
    .lane_up(lane_up),
    .lane_credit(lane_credit),
    .enqueue_valid(enqueue_valid),
    .enqueue_dest(enqueue_dest),
    .event_valid(event_valid),
    .event_source(event_source),
    .event_grant_target(event_grant_target),
    .event_grant_count(event_grant_count),
    .event_restart(event_restart),
    .restart_hold(restart_hold),
    .field_sent(field_sent),
    .dequeue_valid(dequeue_valid),
    .dequeue_ready(dequeue_ready),
    .dequeue_dest(dequeue_dest),
    .dequeue_lane(dequeue_lane),
    .dequeue_seq(dequeue_seq),
    .tx_request_dest(tx_request_dest),
    .tx_request_count(tx_request_count)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_lane

    fip_tx_lane u_tx_lane (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .tx_reset_core_n(tx_reset_core_n),
      .tx_enable(tx_lanes_enable),
      .tx_clk(tx_clk),
      .tx_reset_n(tx_reset_n),
      .core_reset_tx_n(core_reset_tx_n),
      .test_enable(scan_en),
      .own_source(own_source),
      .cell_valid(lane_cell_valid[lane]),
      .cell_data(buffer_read_data),
      .cell_seq(lane_cell_seq),
      .cell_credit(lane_credit[lane]),
      .lane_up(lane_up[lane]),
      .tx_request_dest(tx_request_dest),
      .tx_request_count(tx_request_count),
      .tx_grant_target(tx_grant_target),
      .tx_grant_count(tx_grant_count),
      .tx_restart(restart_flag),
      .field_take(field_take[lane]),
      .tx_data(tx_data[lane])
    );

  end

  // egress lanes
  logic [3:0]         word_valid;
  logic [3:0][65:0]   word_data;
  logic [3:0]         word_marker;
  logic [3:0]         aligned_valid;
  logic [3:0][65:0]   aligned_data;
  logic [3:0]         lane_cell_ready;
  logic [3:0][511:0]  lane_cell_data;
  logic [3:0]         lane_event_valid;
  logic [3:0][3:0]    lane_event_source;
  logic [3:0][3:0]    lane_event_request_dest;
  logic [3:0][4:0]    lane_event_request_count;
  logic [3:0][3:0]    lane_event_grant_target;
  logic [3:0][4:0]    lane_event_grant_count;
  logic [3:0]         lane_event_restart;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_lane

    fip_rx_lane #(
      .ELASTIC_DEPTH(ELASTIC_DEPTH)
    ) u_rx_lane (
      .rx_clk(rx_clk[lane]),
      .rx_reset_n(rx_reset_n[lane]),
      .core_reset_rx_n(core_reset_rx_n[lane]),
      .rx_data(rx_data[lane]),
      .rx_valid(rx_valid[lane]),
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .rx_reset_core_n(rx_reset_core_n[lane]),
      .test_enable(scan_en),
      .word_valid(word_valid[lane]),
      .word_data(word_data[lane]),
      .word_marker(word_marker[lane]),
      .locked(lane_locked[lane])
    );

    fip_rx_cell u_rx_cell (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .test_enable(scan_en),
      .lane_enable(lane_locked[lane]),
      .plane_down(plane_down[lane]),
      .word_valid(aligned_valid[lane]),
      .word_data(aligned_data[lane]),
      .cell_valid(lane_cell_ready[lane]),
      .cell_data(lane_cell_data[lane]),
      .event_valid(lane_event_valid[lane]),
      .event_source(lane_event_source[lane]),
      .event_request_dest(lane_event_request_dest[lane]),
      .event_request_count(lane_event_request_count[lane]),
      .event_grant_target(lane_event_grant_target[lane]),
      .event_grant_count(lane_event_grant_count[lane]),
      .event_restart(lane_event_restart[lane]),
      .crc8_error(crc8_error[lane]),
      .crc16_error(crc16_error[lane])
    );

  end

  fip_deskew #(
    .ELASTIC_DEPTH(ELASTIC_DEPTH)
  ) u_deskew (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .plane_down(plane_down),
    .lane_locked(lane_locked),
    .in_valid(word_valid),
    .in_data(word_data),
    .in_marker(word_marker),
    .out_valid(aligned_valid),
    .out_data(aligned_data),
    .lane_aligned(lane_aligned),
    .lane_dropped(lane_dropped)
  );

  logic         merged_valid;
  logic [511:0] merged_cell;

  fip_cell_merge u_cell_merge (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .in_cell_valid(lane_cell_ready),
    .in_cell_data(lane_cell_data),
    .in_event_valid(lane_event_valid),
    .in_event_source(lane_event_source),
    .in_event_request_dest(lane_event_request_dest),
    .in_event_request_count(lane_event_request_count),
    .in_event_grant_target(lane_event_grant_target),
    .in_event_grant_count(lane_event_grant_count),
    .in_event_restart(lane_event_restart),
    .out_cell_valid(merged_valid),
    .out_cell_data(merged_cell),
    .out_event_valid(event_valid),
    .out_event_source(event_source),
    .out_event_request_dest(event_request_dest),
    .out_event_request_count(event_request_count),
    .out_event_grant_target(event_grant_target),
    .out_event_grant_count(event_grant_count),
    .out_event_restart(event_restart)
  );

  // reorder and reassembly
  logic         reorder_enable;
  logic         reorder_write_enable;
  logic [7:0]   reorder_address;
  logic [511:0] reorder_write_data;
  logic [511:0] reorder_read_data;
  logic         grant_issue_valid;
  logic [3:0]   grant_issue_source;
  logic         read_advance_valid;
  logic         read_advance_lost;
  logic [3:0]   read_advance_source;
  logic         cell_arrived;
  logic         deliver_valid;
  logic         deliver_ready;
  logic [1:0]   deliver_kind;
  logic [3:0]   deliver_source;
  logic [511:0] deliver_cell;

  fip_reorder u_reorder (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .restart_quiet(restart_quiet),
    .restart_hold(restart_hold),
    .loss_timeout(loss_timeout),
    .cell_valid(merged_valid),
    .cell_data(merged_cell),
    .event_valid(event_valid),
    .event_source(event_source),
    .event_restart(event_restart),
    .grant_issue_valid(grant_issue_valid),
    .grant_issue_source(grant_issue_source),
    .read_advance_valid(read_advance_valid),
    .read_advance_lost(read_advance_lost),
    .read_advance_source(read_advance_source),
    .cell_arrived(cell_arrived),
    .buffer_enable(reorder_enable),
    .buffer_write_enable(reorder_write_enable),
    .buffer_address(reorder_address),
    .buffer_write_data(reorder_write_data),
    .buffer_read_data(reorder_read_data),
    .out_valid(deliver_valid),
    .out_ready(deliver_ready),
    .out_kind(deliver_kind),
    .out_source(deliver_source),
    .out_cell(deliver_cell),
    .window_drop(window_drop),
    .cell_lost(cell_lost)
  );

  fip_reorder_buffer u_reorder_buffer (
    .clk(core_clk),
    .test_enable(scan_en),
    .enable(reorder_enable),
    .write_enable(reorder_write_enable),
    .address(reorder_address),
    .write_data(reorder_write_data),
    .read_data(reorder_read_data)
  );

  fip_grant u_grant (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .own_source(own_source),
    .restart_quiet(restart_quiet),
    .event_valid(event_valid),
    .event_source(event_source),
    .event_request_dest(event_request_dest),
    .event_request_count(event_request_count),
    .event_restart(event_restart),
    .read_advance_valid(read_advance_valid),
    .read_advance_lost(read_advance_lost),
    .read_advance_source(read_advance_source),
    .cell_arrived(cell_arrived),
    .field_sent(field_sent),
    .grant_issue_valid(grant_issue_valid),
    .grant_issue_source(grant_issue_source),
    .tx_grant_target(tx_grant_target),
    .tx_grant_count(tx_grant_count),
    .restart_hold(restart_hold)
  );

  fip_reassembler u_reassembler (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .in_valid(deliver_valid),
    .in_ready(deliver_ready),
    .in_kind(deliver_kind),
    .in_source(deliver_source),
    .in_cell(deliver_cell),
    .egr_pkt_valid(egr_pkt_valid),
    .egr_pkt_ready(egr_pkt_ready),
    .egr_pkt_data(egr_pkt_data),
    .egr_pkt_sop(egr_pkt_sop),
    .egr_pkt_eop(egr_pkt_eop),
    .egr_pkt_bytes(egr_pkt_bytes),
    .egr_pkt_source(egr_pkt_source),
    .egr_pkt_error(egr_pkt_error)
  );

endmodule
