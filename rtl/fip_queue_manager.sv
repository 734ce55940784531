module fip_queue_manager
  import fip_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_enable,
  input  logic       cell_valid,
  output logic       cell_ready,
  input  logic [3:0] cell_dest,
  output logic       buffer_write_enable,
  output logic [8:0] buffer_write_address,
  output logic       buffer_read_enable,
  output logic [8:0] buffer_read_address,
  output logic       enqueue_valid,
  output logic [3:0] enqueue_dest,
  input  logic       dequeue_valid,
  output logic       dequeue_ready,
  input  logic [3:0] dequeue_dest,
  input  logic [1:0] dequeue_lane,
  input  logic [5:0] dequeue_seq,
  output logic [3:0] lane_cell_valid,
  output logic [5:0] lane_cell_seq
);

  localparam int CELLS = 1 << CELL_ADDRESS_BITS;
  localparam int HALF_CELLS = CELLS / 2;
  localparam int LENGTH_WIDTH = CELL_ADDRESS_BITS + 1;

  // slots and free-list initialisation
  // both transfers happen in the transfer slot and the dequeue reads in the
  // access slot after it, so a buffer write never meets a read and a push
  // never meets a pop
  logic       transfer_slot;
  logic       initializing;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_slot <= 1'b0;
      initializing <= 1'b1;
      init_address <= '0;
    end else begin
      transfer_slot <= ~transfer_slot;
      if (initializing) begin
        init_address <= init_address + 8'd1;
        if (init_address == 8'(HALF_CELLS - 1)) begin
          initializing <= 1'b0;
        end
      end
    end
  end

  // queue state
  logic [8:0]              head [PORTS];
  logic [8:0]              tail [PORTS];
  logic [LENGTH_WIDTH-1:0] length [PORTS];

  // free lists, one per half
  logic [8:0] free_count [2];
  logic [8:0] free_top [2];
  logic [8:0] free_second [2];
  logic [1:0] second_known;
  logic [1:0] fetch_in_flight;
  logic [1:0] pop_ok;
  logic       last_half;

  for (genvar half = 0; half < 2; half++) begin : g_pop_ok
    assign pop_ok[half] = (free_count[half] != '0) & ((free_count[half] == 9'd1) | second_known[half]);
  end

  // enqueue lookup
  // tail and length are registered in the access slot, when neither can
  // change, so that the link write starts from flip-flops
  logic       cell_seen;
  logic [8:0] tail_seen;
  logic       occupied_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_seen <= 1'b0;
    end else begin
      cell_seen <= cell_valid & ~transfer_slot;
    end
  end

  always_ff @(posedge clk) begin
    tail_seen <= tail[cell_dest];
    occupied_seen <= length[cell_dest] != '0;
  end

  // enqueue
  logic       enqueue;
  logic       alloc_half;
  logic [8:0] new_cell;
  logic       link;

  assign cell_ready = transfer_slot & cell_seen & ~initializing & (|pop_ok);
  assign enqueue = cell_valid & cell_ready;
  assign alloc_half = pop_ok[~last_half] ? ~last_half : last_half;
  assign new_cell = free_top[alloc_half];
  assign link = enqueue & occupied_seen;

  assign buffer_write_enable = enqueue;
  assign buffer_write_address = new_cell;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_half <= 1'b1;
      enqueue_valid <= 1'b0;
      enqueue_dest <= '0;
    end else begin
      if (enqueue) begin
        last_half <= alloc_half;
      end
      enqueue_valid <= enqueue;
      enqueue_dest <= cell_dest;
    end
  end

  // dequeue transfer
  logic       dequeue;
  logic       head_update;
  logic [3:0] update_dest;
  logic [8:0] head_next;
  logic [8:0] head_of_dest;
  logic       more_of_dest;

  assign dequeue_ready = transfer_slot & ~initializing;
  assign dequeue = dequeue_valid & dequeue_ready;

  // a head returned by the memory in this cycle is not in its register yet
  always_comb begin
    head_of_dest = head[dequeue_dest];
    if (head_update & (update_dest == dequeue_dest)) begin
      head_of_dest = head_next;
    end
    more_of_dest = (length[dequeue_dest] > LENGTH_WIDTH'(1)) | (enqueue & (cell_dest == dequeue_dest));
  end

  // dequeue access, one cycle after the transfer
  logic       access_valid;
  logic [8:0] access_cell;
  logic       access_more;
  logic [3:0] access_dest;
  logic [1:0] access_lane;
  logic [5:0] access_seq;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    access_cell <= head_of_dest;
    access_more <= more_of_dest;
    access_dest <= dequeue_dest;
    access_lane <= dequeue_lane;
    access_seq <= dequeue_seq;
  end

  assign buffer_read_enable = access_valid;
  assign buffer_read_address = access_cell;

  // next-pointer memories
  // a dequeue is a single write of the freed cell's word, whose old value
  // comes back as the next head while the new one pushes the cell on its
  // free list
  logic [31:0] next_read [2];
  logic [1:0]  link_here;
  logic [1:0]  push_here;
  logic [1:0]  pop_here;
  logic [1:0]  fetch_here;

  for (genvar half = 0; half < 2; half++) begin : g_half

    logic        fetch_need;
    logic [7:0]  fetch_address;
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [8:0]  pointer;

    assign link_here[half] = link & (tail_seen[8] == 1'(half));
    assign push_here[half] = access_valid & (access_cell[8] == 1'(half));
    assign pop_here[half] = enqueue & (alloc_half == 1'(half));

    always_comb begin
      if (pop_here[half]) begin
        fetch_need = free_count[half] >= 9'd3;
        fetch_address = free_second[half][7:0];
      end else begin
        fetch_need = (free_count[half] >= 9'd2) & ~second_known[half] & ~fetch_in_flight[half];
        fetch_address = free_top[half][7:0];
      end
    end

    assign fetch_here[half] = fetch_need & ~link_here[half] & ~push_here[half] & ~initializing;

    always_comb begin
      enable = initializing | link_here[half] | push_here[half] | fetch_here[half];
      write_enable = initializing | link_here[half] | push_here[half];
      if (initializing) begin
        address = init_address;
        pointer = {1'(half), init_address + 8'd1};
      end else if (link_here[half]) begin
        address = tail_seen[7:0];
        pointer = new_cell;
      end else if (push_here[half]) begin
        address = access_cell[7:0];
        pointer = free_top[half];
      end else begin
        address = fetch_address;
        pointer = free_top[half];
      end
    end

    fip_sram_256x32 u_next (
      .clk(clk),
      .test_enable(test_enable),
      .enable(enable),
      .write_enable(write_enable),
      .address(address),
      .write_data({23'd0, pointer}),
      .read_data(next_read[half])
    );

    // free list head and prefetched second entry
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_count[half] <= 9'(HALF_CELLS);
        free_top[half] <= {1'(half), 8'd0};
        free_second[half] <= {1'(half), 8'd1};
        second_known[half] <= 1'b1;
        fetch_in_flight[half] <= 1'b0;
      end else begin
        fetch_in_flight[half] <= fetch_here[half];
        if (push_here[half]) begin
          free_count[half] <= free_count[half] + 9'd1;
          free_top[half] <= access_cell;
          free_second[half] <= free_top[half];
          second_known[half] <= 1'b1;
        end else begin
          if (pop_here[half]) begin
            free_count[half] <= free_count[half] - 9'd1;
            free_top[half] <= free_second[half];
            second_known[half] <= 1'b0;
          end
          if (fetch_in_flight[half]) begin
            free_second[half] <= next_read[half][8:0];
            second_known[half] <= 1'b1;
          end
        end
      end
    end

  end

  // read stage, aligned with the cell buffer read data
  logic       read_valid;
  logic       read_more;
  logic       read_half;
  logic [1:0] read_lane;
  logic [5:0] read_seq;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      lane_cell_valid <= '0;
    end else begin
      read_valid <= access_valid;
      lane_cell_valid <= read_valid ? 4'(1 << read_lane) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_more <= access_more;
    read_half <= access_cell[8];
    update_dest <= access_dest;
    read_lane <= access_lane;
    read_seq <= access_seq;
    lane_cell_seq <= read_seq;
  end

  assign head_update = read_valid & read_more;
  assign head_next = next_read[read_half][8:0];

  // queue lengths
  for (genvar queue = 0; queue < PORTS; queue++) begin : g_queue

    logic [8:0] head_value;
    logic [8:0] tail_value;
    logic       enqueue_here;
    logic       dequeue_here;
    logic       update_here;
    logic       queue_load;
    logic       queue_clock;

    assign enqueue_here = enqueue & (cell_dest == 4'(queue));
    assign dequeue_here = dequeue & (dequeue_dest == 4'(queue));
    assign update_here = head_update & (update_dest == 4'(queue));
    assign queue_load = enqueue_here | update_here;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        length[queue] <= '0;
      end else if (enqueue_here & ~dequeue_here) begin
        length[queue] <= length[queue] + LENGTH_WIDTH'(1);
      end else if (dequeue_here & ~enqueue_here) begin
        length[queue] <= length[queue] - LENGTH_WIDTH'(1);
      end
    end

    // head and tail pointers
    fip_clock_gate u_gate (
      .clk(clk),
      .enable(queue_load),
      .test_enable(test_enable),
      .gated_clk(queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (enqueue_here) begin
        tail_value <= new_cell;
        if (~occupied_seen) begin
          head_value <= new_cell;
        end
      end
      if (update_here) begin
        head_value <= head_next;
      end
    end

    assign head[queue] = head_value;
    assign tail[queue] = tail_value;

  end

  dequeue_from_empty: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) dequeue |-> length[dequeue_dest] != '0);

endmodule
