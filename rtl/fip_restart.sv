module fip_restart (
  input  logic clk,
  input  logic reset_n,
  input  logic source_write,
  input  logic source_written,
  input  logic tx_ready,
  input  logic lanes_ready,
  output logic restart_flag,
  output logic running,
  output logic tx_enable
);

  import fip_pkg::*;

  localparam int RESTART_CYCLES = RESTART_FLAG_CYCLES + RESTART_QUIET_CYCLES;
  localparam int COUNT_BITS = $clog2(RESTART_CYCLES);

  logic [COUNT_BITS-1:0] count;
  logic                  started;
  logic                  restart_quiet;
  logic                  start;
  logic                  count_clear;
  logic                  tx_free;
  logic                  started_next;
  logic                  steps_held;
  logic                  steps_reset_n;
  logic                  flag_end;
  logic                  steps_end;
  logic                  steps_done;
  logic                  wait_over;

  assign flag_end = count == COUNT_BITS'(RESTART_FLAG_CYCLES - 1);
  assign steps_end = count == COUNT_BITS'(RESTART_CYCLES - 1);

  // the count runs on through the lock wait and wraps. the wait ends when
  // the lanes are ready, or at the latest when the count reaches the end of
  // the flags again, so that a dead plane cannot hold the port
  assign wait_over = ((steps_end || steps_done) && lanes_ready) || (steps_done && flag_end);

  // the steps start once SOURCE is written, or once they could have ended
  // without a write, with the transmit side out of reset. until then the
  // count runs from the release and serves as that bound.
  assign start = !started && tx_ready && (source_written || steps_done);
  assign steps_reset_n = reset_n && !start;

  // held from the release to the cycle after the start, the restart counts as
  // running. restart_quiet can have fallen during the wait, and is set again
  // in that cycle.
  assign running = restart_quiet || steps_held;

  // once SOURCE is written or the bound has passed, the count waits at zero
  // for the start, so that the start itself need not clear it
  assign count_clear = !started && (source_written || steps_done);

  always_ff @(posedge clk) begin
    if (!reset_n || count_clear) begin
      count <= '0;
    end else if (running) begin
      count <= count + 1'b1;
    end
  end

  // the flag stays set until the start, so that the first block after it
  // carries the flag
  always_ff @(posedge clk) begin
    if (!reset_n || !started) begin
      restart_flag <= 1'b1;
    end else if (running && flag_end) begin
      restart_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_quiet <= 1'b1;
    end else if (running) begin
      restart_quiet <= !wait_over;
    end
  end

  // lock wait
  always_ff @(posedge clk) begin
    if (!steps_reset_n) begin
      steps_done <= 1'b0;
    end else if (steps_end) begin
      steps_done <= 1'b1;
    end
  end

  // a transmit reset or a SOURCE write before the end of the sequence sends
  // it back to the wait for its start, so that every flag follows the last
  // transmit reset and carries the last SOURCE written. in a write's cycle
  // started stays low, and the steps start again in the next.
  assign tx_free = tx_ready && !source_write;
  assign started_next = started ? !(restart_quiet && !tx_free) : tx_free && (source_written || steps_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else begin
      started <= started_next;
    end
  end

  // until the start the transmit lanes write no block and drop their cells,
  // so once their fifos drain they send markers and bare idle blocks. it
  // clears nothing, because the fifos' tx_clk side never sees it. it rises
  // with started and falls a cycle after tx_ready. tx_ready is the
  // synchronizer's last stage, whose earlier stages must feed nothing else.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_enable <= 1'b0;
    end else begin
      tx_enable <= tx_ready && started_next;
    end
  end

  // registered, so that running adds a single gate to restart_quiet's loads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      steps_held <= 1'b1;
    end else begin
      steps_held <= !started_next || start;
    end
  end

endmodule
