module fip_deskew #(
  parameter int ELASTIC_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [3:0]       plane_down,
  input  logic [3:0]       lane_locked,
  input  logic [3:0]       in_valid,
  input  logic [3:0][65:0] in_data,
  input  logic [3:0]       in_marker,
  output logic [3:0]       out_valid,
  output logic [3:0][65:0] out_data,
  output logic [3:0]       lane_aligned,
  output logic [3:0]       lane_dropped
);

  localparam int STORE_DEPTH = ELASTIC_DEPTH / 2 + 2;
  localparam int INDEX_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // lane state
  //
  // a marker takes no entry. the word after it carries a flag instead, or
  // marker_tail until that word arrives, which leaves the whole store for
  // the words behind a held marker
  logic [3:0][COUNT_BITS-1:0]  count;
  logic [3:0][INDEX_BITS-1:0]  read_index;
  logic [3:0][INDEX_BITS-1:0]  write_index;
  logic [3:0][STORE_DEPTH-1:0] flag;
  logic [3:0]                  marker_tail;
  logic [3:0]                  head_flag;
  logic [3:0]                  member;
  logic [3:0]                  pending;
  logic [3:0][COUNT_BITS-1:0]  marker_words;
  logic [3:0]                  release_seen;
  logic [3:0][65:0]            head_data;

  // head of each lane
  logic [3:0] empty;
  logic [3:0] full;
  logic [3:0] arriving_word;
  logic [3:0] arriving_marker;
  logic [3:0] at_marker;
  logic [3:0] eligible;
  logic [3:0] waiting;
  logic [3:0] overflow;
  logic [3:0] word_after_marker;
  logic [3:0] word_plain;

  assign arriving_word = in_valid & ~in_marker;
  assign arriving_marker = in_valid & in_marker;
  assign at_marker = (empty & (marker_tail | arriving_marker)) | (~empty & head_flag);
  assign eligible = lane_locked & ~plane_down;
  assign waiting = eligible & at_marker;
  assign overflow = full & arriving_word;
  assign word_after_marker = ~empty | (marker_tail & arriving_word);
  assign word_plain = ~empty | arriving_word;

  // release and membership
  //
  // a waiting lane outside the set whose store runs out is released alone.
  // if members already wait at their markers, the lane is ahead of them and
  // is not waited for again until the next release. a lane that runs out
  // with no member waiting is behind the last release, so the set waits for
  // it at the next marker, which is how a late lane rejoins
  logic [3:0] passed;
  logic [3:0] member_current;
  logic       any_member;
  logic       member_waiting;
  logic [3:0] quiet;
  logic       all_waiting;
  logic       member_runout;
  logic [3:0] lone_runout;
  logic       group_release;

  assign member_current = member & eligible;
  assign any_member = |member_current;
  assign member_waiting = |(waiting & member_current);
  assign all_waiting = (&(waiting | passed | quiet | ~eligible)) & (|waiting);
  assign member_runout = |(waiting & overflow & member_current);
  assign lone_runout = waiting & overflow & ~member_current;
  assign group_release = all_waiting | member_runout | (~any_member & (|lone_runout));

  // joins
  //
  // a released store that will be full after this cycle has no room left for
  // the cycle by which the crossing can delay the first word after a late
  // marker. a lane outside the set does not join at such a release, because
  // it would leave again a cycle or two later and be counted once more. the
  // set still waits for it at the next marker. with no member, the lanes
  // that hold words form the set
  logic [3:0] last_free;
  logic [3:0] marker_words_near;
  logic [3:0] marker_words_past;
  logic [3:0] filling;
  logic       crowded;
  logic [3:0] refused;

  assign filling = full | (last_free & arriving_word);
  assign crowded = |(waiting & filling);
  assign refused = ~member_current & (empty | {4{any_member}}) & {4{crowded}};

  // overdue members
  //
  // once a member whose marker arrived STORE_DEPTH - 1 words ago will have a
  // full store after this cycle, a member whose marker is still missing is
  // more than ELASTIC_DEPTH/2 + 1 words late. it leaves at once. held in
  // lockstep with it, a member with a longer frame would still be short of
  // its marker when the full store forces the release, and would leave
  // instead
  logic [3:0] overdue_now;
  logic [3:0] overdue_on_word;
  logic       overdue;

  assign overdue_now = pending & marker_words_past & full;
  assign overdue_on_word = pending & (marker_words_past | marker_words_near) & (full | last_free);
  assign overdue = |(member_current & (overdue_now | (overdue_on_word & arriving_word)));

  // silent lanes
  //
  // a waiting lane outside the set that runs out twice with no release in
  // between has seen a whole frame in which no member reached its marker.
  // the lanes that then have no word are taken as silent. members among them
  // leave, and no release waits for them until a block arrives
  logic       stale;
  logic [3:0] silent;

  assign stale = |(lone_runout & ~release_seen);
  assign silent = eligible & ~at_marker & ~word_plain & {4{stale}};

  // pops
  //
  // when a member would overflow while others have no word, those others
  // are late by more than the store holds. they leave the set and the rest
  // pop, so that no word is lost. the outcomes with and without a release,
  // and with and without an overdue member, are worked out side by side.
  // group_release and overdue only pick one, which keeps the decisions over
  // four lanes off the pop path
  typedef struct packed {
    logic [3:0] consume;
    logic [3:0] member;
    logic [3:0] pop;
  } outcome_t;

  function automatic outcome_t settle(input logic [3:0] release_lane, input logic [3:0] member_next, input logic pressed);
    outcome_t   result;
    logic [3:0] held;
    logic [3:0] available;
    logic [3:0] lockstep;
    logic       ready;
    logic       runout;
    logic [3:0] behind;
    result.consume = at_marker & (~eligible | release_lane);
    held = waiting & ~release_lane;
    available = (at_marker & result.consume & word_after_marker) | (~at_marker & word_plain);
    lockstep = member_next & ~held;
    ready = &(available | ~lockstep);
    runout = |(lockstep & overflow) | pressed;
    behind = lockstep & ~available & {4{runout}};
    result.member = member_next & ~behind;
    result.pop = available & (~member_next | {4{ready | runout}});
    return result;
  endfunction

  outcome_t   released;
  outcome_t   kept_free;
  outcome_t   kept_pressed;
  outcome_t   kept;
  logic [3:0] consume;
  logic [3:0] member_final;
  logic [3:0] pop;

  assign released = settle(waiting, waiting, 1'b0);
  assign kept_free = settle(lone_runout, member_current, 1'b0);
  assign kept_pressed = settle(lone_runout, member_current, 1'b1);
  assign kept = overdue ? kept_pressed : kept_free;
  assign consume = group_release ? released.consume : kept.consume;
  assign member_final = group_release ? released.member & ~refused : kept.member & ~(silent & member_current);
  assign pop = group_release ? released.pop : kept.pop;

  // next state, with the counts chosen late by pop
  logic [3:0] from_store;
  logic [3:0] store_word;
  logic [3:0] write_flag;
  logic [3:0] second_flag;
  logic [3:0] single;

  assign from_store = pop & ~empty;
  assign store_word = arriving_word & ~(pop & empty);
  assign write_flag = marker_tail & ~(consume & empty);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      second_flag[lane] = flag[lane][advance(read_index[lane])];
      single[lane] = count[lane] == COUNT_BITS'(1);
      last_free[lane] = count[lane] == COUNT_BITS'(STORE_DEPTH - 1);
      marker_words_near[lane] = marker_words[lane] == COUNT_BITS'(STORE_DEPTH - 2);
      marker_words_past[lane] = marker_words[lane] == COUNT_BITS'(STORE_DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      empty <= '1;
      full <= '0;
      read_index <= '0;
      write_index <= '0;
      flag <= '0;
      marker_tail <= '0;
      head_flag <= '0;
      passed <= '0;
      member <= '0;
      pending <= '0;
      marker_words <= '0;
      release_seen <= '1;
      quiet <= '0;
      lane_dropped <= '0;
      out_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pop[lane]) begin
          count[lane] <= (empty[lane] || arriving_word[lane]) ? count[lane] : count[lane] - 1'b1;
          empty[lane] <= empty[lane] || (!arriving_word[lane] && count[lane] == COUNT_BITS'(1));
          full[lane] <= full[lane] && arriving_word[lane];
        end else begin
          count[lane] <= arriving_word[lane] ? count[lane] + 1'b1 : count[lane];
          empty[lane] <= empty[lane] && !arriving_word[lane];
          full[lane] <= full[lane] || (arriving_word[lane] && count[lane] == COUNT_BITS'(STORE_DEPTH - 1));
        end

        if (from_store[lane]) begin
          read_index[lane] <= advance(read_index[lane]);
        end

        // the flag of the word that will be at the head next cycle
        if (from_store[lane]) begin
          head_flag[lane] <= single[lane] ? store_word[lane] & write_flag[lane] : second_flag[lane];
        end else if (empty[lane]) begin
          head_flag[lane] <= store_word[lane] & write_flag[lane];
        end else if (consume[lane]) begin
          head_flag[lane] <= 1'b0;
        end

        if (store_word[lane]) begin
          write_index[lane] <= advance(write_index[lane]);
        end

        if (consume[lane] && !empty[lane]) begin
          flag[lane][read_index[lane]] <= 1'b0;
        end

        if (store_word[lane]) begin
          flag[lane][write_index[lane]] <= write_flag[lane];
        end

        if (arriving_marker[lane]) begin
          marker_tail[lane] <= ~(empty[lane] & ~marker_tail[lane] & consume[lane]);
        end else if (store_word[lane] || (consume[lane] && empty[lane])) begin
          marker_tail[lane] <= 1'b0;
        end

        // words since the marker, up to STORE_DEPTH - 1
        pending[lane] <= (pending[lane] | arriving_marker[lane]) & ~consume[lane];
        if (arriving_marker[lane]) begin
          marker_words[lane] <= '0;
        end else if (arriving_word[lane] && !marker_words_past[lane]) begin
          marker_words[lane] <= marker_words[lane] + 1'b1;
        end
      end

      passed <= group_release ? '0 : passed | (lone_runout & {4{member_waiting}});
      release_seen <= group_release ? '1 : release_seen & ~lone_runout;
      quiet <= (quiet | silent) & ~in_valid;
      member <= member_final;
      lane_dropped <= member & ~member_final;
      out_valid <= pop;
    end
  end

  // the output register loads every cycle and is used with out_valid. its
  // selects are copies of empty and read_index, which keeps the 66 loads of
  // each off the pop path
  logic [3:0]                 from_input;
  logic [3:0][INDEX_BITS-1:0] head_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      from_input <= '1;
      head_select <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        from_input[lane] <= pop[lane] ? (empty[lane] || (!arriving_word[lane] && count[lane] == COUNT_BITS'(1)))
                                      : (empty[lane] && !arriving_word[lane]);
        if (from_store[lane]) begin
          head_select[lane] <= advance(head_select[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      out_data[lane] <= from_input[lane] ? in_data[lane] : head_data[lane];
    end
  end

  assign lane_aligned = member;

  // store, one clock gate per entry
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    logic [STORE_DEPTH-1:0][65:0] entry;

    for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_entry

      logic        entry_clk;
      logic [65:0] value;

      fip_clock_gate u_gate (
        .clk(clk),
        .enable(arriving_word[lane] && write_index[lane] == INDEX_BITS'(index)),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= in_data[lane];
      end

      assign entry[index] = value;

    end

    assign head_data[lane] = entry[head_select[lane]];

  end

endmodule
