module mrg_tb;

  import mrg_model_pkg::*;
  import mrg_tb_pkg::*;

  localparam int RESULT_BOUND = 5 + LANES;
  localparam int DRAIN_CYCLES = 16;      // res_ready high this long before the last beat clears any backlog
  localparam int BEAT_WAIT_BOUND = 48;
  localparam int UNCERTAIN_WINDOW = 64;
  localparam int IDLE_MARGIN = 8;
  localparam int RUN_LATENCY = 2;        // shape port register and request flop
  localparam int DEBT_LIMIT = 7;         // cycles a lane may be behind its slots

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  int max_cycles;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  // PORTS
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic shp_valid = 1'b0;
  wire shp_ready;
  logic [63:0] shp_data = '0;
  logic mw_valid = 1'b0;
  wire mw_ready;
  logic [137:0] mw_data = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic src_valid = 1'b0;
  wire src_ready;
  logic [127:0] src_data = '0;
  logic col_valid = 1'b0;
  wire col_ready;
  logic [63:0] col_data = '0;
  wire [LANES-1:0] ref_req_valid;
  wire [64*LANES-1:0] ref_req_data;
  logic [LANES-1:0] ref_req_credit = '0;
  logic [LANES-1:0] ref_rsp_valid = '0;
  logic [168*LANES-1:0] ref_rsp_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [255:0] res_data;

  // The lane count of the own five-lane runs, which the sign-off bench never sets
`ifdef MRG_LANES
  mrg #(.LANES(LANES)) dut (
`else
  mrg dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shp_valid(shp_valid),
    .shp_ready(shp_ready),
    .shp_data(shp_data),
    .mw_valid(mw_valid),
    .mw_ready(mw_ready),
    .mw_data(mw_data),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_data(col_data),
    .ref_req_valid(ref_req_valid),
    .ref_req_data(ref_req_data),
    .ref_req_credit(ref_req_credit),
    .ref_rsp_valid(ref_rsp_valid),
    .ref_rsp_data(ref_rsp_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // CLOCK GENERATION
  initial begin
    real high_ns;
    real low_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0 csr_clk = 1'b1;
      #2.0 csr_clk = 1'b0;
    end
  end

  // BENCH STATE
  mrg_model model;
  reference_picture picture;
  stimulus stim;

  int cycle;
  int errors;
  int first_error_cycle;
  bit finishing;

  // reset tracking
  bit armed;
  int first_reset_edge;
  bit in_reset;
  bit quiet;
  int reset_edge;
  int release_edge;
  realtime release_time;
  int reset_cycles_left;
  bit next_rst_n;
  int resets_seen;

  // traffic counts
  int accepted_total;
  int results_total;
  int shapes_checked;
  int beats_compared;
  int requests_checked;
  int shape_serial;
  int seen_pruned;
  int seen_colloc;
  int seen_history;
  int seen_pairwise;
  int seen_zero;
  int seen_full;
  int seen_short;
  int seen_saturated;
  int seen_cost_ties;
  int seen_template_ties;

  // in-flight shapes
  shape_record inflight [logic [7:0]];
  shape_record nibble_owner [16];
  bit nibble_reserved [16];
  logic [3:0] tag_generation [16];
  int next_nibble;
  bit dead_tag [logic [7:0]];

  // register view
  register_state alternative;
  csr_access pending_write;
  int access_old_serial [int];
  int access_new_serial [int];

  // fetch model
  // Per-lane queues are declared for a power-of-two lane count. In an
  // array of three queues, pushes in Verilator 5.046 land in the wrong queue.
  localparam int QUEUE_LANES = 1 << $clog2(LANES);

  fetch_beat response_queue [QUEUE_LANES][$];
  int credit_queue [QUEUE_LANES][$];
  fetch_beat beat_on_pins [LANES];
  bit credit_on_pins [LANES];
  int last_response_due [LANES];
  int last_credit_due [LANES];
  int round_trip_min [LANES];
  int round_trip_max [LANES];
  int credit_delay_min;
  int credit_delay_max;
  int outstanding_credits [LANES];
  int outstanding_responses [LANES];
  int most_outstanding [LANES];
  int extra_credits [LANES];
  logic [LANES-1:0] next_credit;
  logic [LANES-1:0] next_rsp_valid;
  logic [168*LANES-1:0] next_rsp_data;

  // lane tracking
  int last_not_busy [LANES];
  int last_not_idle [LANES];
  int last_channel_busy [LANES];
  int lane_shapes [LANES];
  shape_record lane_history [QUEUE_LANES][$];
  int lane_starts [LANES];               // first requests of shapes in the measured window
  int lane_first_start [LANES];
  int lane_last_start [LANES];
  int lane_longest_gap [LANES];

  // result port
  int last_ready_low;
  int last_shape_beat;                   // last prediction beat of any shape
  bit result_waiting;
  logic [255:0] result_waiting_data;
  string ready_mode;
  int stall_left;
  bit next_res_ready;

  // shape driver
  int shapes_to_send;
  string shape_style;
  bit one_at_a_time;
  bit hold_through_reset;
  bit shape_offering;
  logic [63:0] shape_offer_data;
  logic [63:0] forced_shape;
  bit forced_shape_valid;
  int stream_first_cycle [$];
  int starved_cycles;
  int shape_offer_since;
  int last_accept_cycle;
  int last_accept_offer_since;
  logic [7:0] last_accept_tag;
  int sole_lane;                         // the only enabled lane, -1 while there are more or a change is pending
  int sole_lane_since;
  int last_store_traffic;
  int entries_judged;

  // directed collocated cases
  logic [71:0] colloc_expect [logic [7:0]];  // decoded components by tag, mv0x in 17:0 to mv1y in 71:54
  bit colloc_case_armed;
  logic [15:0] colloc_case_geometry;
  logic [71:0] colloc_case_motion;
  int colloc_checks;

  // sole lane rate
  int finish_bound;                      // cycles per shape finished by the sole lane, 0 while unchecked
  int finish_slack;
  int finish_first;
  int finish_last;
  int finish_count;
  int finish_gap_max;
  realtime finish_first_time;

  // load and write drivers
  int source_beats_left;
  bit source_offering;
  logic [127:0] source_offer_data;
  int source_offer_since;
  int colloc_beats_left;
  bit colloc_offering;
  logic [63:0] colloc_offer_data;
  int colloc_offer_since;
  logic [137:0] write_queue [$];
  bit write_offering;
  logic [137:0] write_offer_data;
  int write_offer_since;
  int write_rate_percent;
  int write_hist_percent;
  int write_target_percent;
  int recent_reads [$];
  int recent_read_counts [$];
  int recent_read_shapes;                // shapes whose motion reads the targeted writes choose from
  bit block_hist_writes;
  int beat_log_cycle [$];
  int beat_log_store [$];
  int beat_log_address [$];

  // register port
  bit status_polling;
  csr_access csr_queue [$];
  csr_access csr_active;
  int csr_cycle_count;
  bit csr_armed;
  bit csr_in_reset;
  int csr_reset_edge;
  int csr_release_edge;
  int csr_reset_cycles_left;
  bit next_csr_rst_n;
  bit next_csr_req;
  bit next_csr_write;
  logic [7:0] next_csr_addr;
  logic [31:0] next_csr_wdata;
  int csr_access_count;
  int csr_latency_max;
  int csr_first_after_reset;
  int csr_done_count;
  bit csr_start_with_reset;
  int csr_start_reset_cycles;

  // next values on clk
  bit next_shp_valid;
  logic [63:0] next_shp_data;
  bit next_mw_valid;
  logic [137:0] next_mw_data;
  bit next_src_valid;
  logic [127:0] next_src_data;
  bit next_col_valid;
  logic [63:0] next_col_data;

  // CHECK REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error_cycle = cycle;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus::range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus::chance(percent);
  endfunction

  // SHAPE TAGS
  // A nibble is free once no shape that still has requests to send uses it,
  // so requests on a lane are always matched to one shape.
  function automatic int free_nibble();
    for (int k = 0; k < 16; k++) begin
      int n;
      n = (next_nibble + k) % 16;
      if (nibble_reserved[n])
        continue;
      if (nibble_owner[n] == null)
        return n;
    end
    return -1;
  endfunction

  function automatic logic [7:0] claim_tag(int nibble);
    for (int k = 0; k < 16; k++) begin
      logic [7:0] tag;
      tag_generation[nibble] = tag_generation[nibble] + 4'd1;
      tag = {tag_generation[nibble], 4'(nibble)};
      if (!inflight.exists(tag))
        return tag;
    end
    return {tag_generation[nibble], 4'(nibble)};
  endfunction

  // LANE VIEW
  function automatic bit unassigned_shapes();
    foreach (inflight[tag])
      if (inflight[tag].lane < 0)
        return 1;
    return 0;
  endfunction

  function automatic bit all_lanes_idle(int margin);
    for (int l = 0; l < LANES; l++)
      if (last_not_idle[l] > cycle - margin)
        return 0;
    return 1;
  endfunction

  function automatic void track_lanes();
    bit unassigned;
    int sole;
    unassigned = unassigned_shapes();
    sole = -1;
    if ($countones(model.registers.lane_enable) == 1)
      sole = lowest_enabled(model.registers.lane_enable);
    if (pending_write != null && pending_write.address == ADDR_CTRL)
      sole = -1;
    if (alternative != null && alternative.lane_enable != model.registers.lane_enable)
      sole = -1;
    if (sole != sole_lane) begin
      sole_lane = sole;
      sole_lane_since = cycle;
    end
    if (src_valid || col_valid || mw_valid || stores_busy())
      last_store_traffic = cycle;
    for (int l = 0; l < LANES; l++)
      lane_shapes[l] = 0;
    foreach (inflight[tag])
      if (inflight[tag].lane >= 0)
        lane_shapes[inflight[tag].lane]++;
    for (int l = 0; l < LANES; l++) begin
      bit busy;
      busy = outstanding_responses[l] > 0 || outstanding_credits[l] > 0;
      if (!busy)
        last_not_busy[l] = cycle;
      else
        last_channel_busy[l] = cycle;
      if (busy || lane_shapes[l] > 0 || unassigned || quiet || in_reset)
        last_not_idle[l] = cycle;
    end
  endfunction

  // RESET TRACKING
  function automatic void track_reset();
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edge = cycle;
        if (!armed) begin
          armed = 1;
          first_reset_edge = cycle;
        end
      end
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = cycle;
      release_time = $realtime;
    end
    quiet = armed && cycle >= reset_edge + 1 && (in_reset || cycle <= release_edge + 2);
  endfunction

  function automatic void check_quiet_outputs();
    if (!quiet)
      return;
    if (shp_ready || mw_ready || src_ready || col_ready || res_valid || |ref_req_valid)
      fail($sformatf("port active while the core is in reset: shp_ready=%0d mw_ready=%0d src_ready=%0d col_ready=%0d res_valid=%0d ref_req_valid=%b",
                     shp_ready, mw_ready, src_ready, col_ready, res_valid, ref_req_valid));
  endfunction

  // LOADS AND WRITES
  function automatic void log_beat(int store, int address);
    beat_log_cycle.push_back(cycle);
    beat_log_store.push_back(store);
    beat_log_address.push_back(address);
    while (beat_log_cycle.size() > 0 && beat_log_cycle[0] < cycle - UNCERTAIN_WINDOW) begin
      void'(beat_log_cycle.pop_front());
      void'(beat_log_store.pop_front());
      void'(beat_log_address.pop_front());
    end
  endfunction

  function automatic void take_loads_and_writes();
    if (src_valid && src_ready) begin
      int word;
      word = model.load_source(src_data);
      log_beat(0, word);
      source_offering = 0;
      if (source_beats_left > 0)
        source_beats_left--;
    end
    if (col_valid && col_ready) begin
      int entry;
      entry = model.load_colloc(col_data);
      log_beat(1, entry);
      colloc_offering = 0;
      if (colloc_beats_left > 0)
        colloc_beats_left--;
    end
    if (mw_valid && mw_ready) begin
      if (mw_data[85] && mw_data[81:80] != 2'd0) begin
        if (pending_write != null)
          if (pending_write.address == ADDR_CTRL && pending_write.data[8])
            fail("bench: history write accepted while a history clear is in flight");
        if (alternative != null)
          history_insert(alternative.history, mw_data[84:0]);
      end
      model.write_motion(mw_data);
      log_beat(2, int'(mw_data[137:128]));
      write_offering = 0;
      void'(write_queue.pop_front());
    end
  endfunction

  // SOLE LANE RATE
  // A shape counts as finished with its second result beat. The k-th shape
  // after the first must finish within k slots plus the spread of the fetch
  // round trip, since a late response delays one result without slowing the
  // lane. Judged on every cycle, so a lane that stops fails at once.
  function automatic void check_finish_rate();
    logic [7:0] tag;
    int due;
    if (finish_bound == 0)
      return;
    due = finish_first + finish_bound * finish_count + finish_slack;
    if (finish_count > 0 && cycle == due + 1)
      fail($sformatf("lane %0d alone finished %0d shapes in %0d cycles from cycle %0d, the next was due by cycle %0d",
                     sole_lane, finish_count, cycle - finish_first, finish_first, due));
    if (!(res_valid && res_ready) || res_data[8] != 1'b1)
      return;
    tag = res_data[7:0];
    if (!inflight.exists(tag))
      return;
    if (sole_lane < 0 || inflight[tag].lane != sole_lane)
      return;
    if (finish_count == 0) begin
      finish_first = cycle;
      finish_first_time = $realtime;
    end else if (cycle - finish_last > finish_gap_max) begin
      finish_gap_max = cycle - finish_last;
    end
    finish_last = cycle;
    finish_count++;
  endfunction

  // SHAPE ACCEPTANCE
  function automatic int lowest_enabled(logic [LANES-1:0] enables);
    for (int l = 0; l < LANES; l++)
      if (enables[l])
        return l;
    return -1;
  endfunction

  function automatic void take_shape();
    shape_record record;
    register_state state_a;
    register_state state_b;
    logic [7:0] tag;
    bit idle_before;
    logic [LANES-1:0] enables_b;
    if (!(shp_valid && shp_ready))
      return;
    idle_before = all_lanes_idle(IDLE_MARGIN) && !unassigned_shapes();
    shape_offering = 0;
    last_accept_cycle = cycle;
    last_accept_offer_since = shape_offer_since;
    last_accept_tag = shp_data[23:16];
    nibble_reserved[shp_data[19:16]] = 0;
    if (shapes_to_send > 0)
      shapes_to_send--;
    stream_first_cycle.push_back(cycle);
    tag = shp_data[23:16];
    if (inflight.exists(tag))
      fail($sformatf("bench: tag %02h reused while in flight", tag));
    shape_serial++;
    record = new(shape_serial, shp_data, cycle);
    for (int l = 0; l < LANES; l++)
      record.channel_quiet[l] = last_channel_busy[l] < cycle - 2;    // beats and credits pass a flop inside
    state_a = model.registers.copy();
    state_b = null;
    if (pending_write != null) begin
      state_b = state_a.copy();
      state_b.write(pending_write.address, pending_write.data);
      record.access = pending_write.id;
      if (alternative != null)
        if (!alternative.scoring_same(state_a))
          fail("bench: two register uncertainties at once");
    end else if (alternative != null) begin
      state_b = alternative.copy();
      record.access = -2;
    end
    if (state_b != null)
      if (state_b.scoring_same(state_a))
        state_b = null;
    if (!model.shape_known(record.shape)) begin
      fail($sformatf("bench: shape %016h reads store words that are not known", shp_data));
    end
    record.variants[0] = model.predict(record.shape, state_a, picture);
    record.enables[0] = state_a.lane_enable;
    if (state_b != null) begin
      record.variants[1] = model.predict(record.shape, state_b, picture);
      record.enables[1] = state_b.lane_enable;
      record.alive[1] = 1;
    end
    enables_b = state_a.lane_enable;
    if (state_b != null)
      enables_b = state_b.lane_enable;
    if (state_a.lane_enable == '0 && enables_b == '0)
      fail("shape accepted with every lane disabled");
    if (idle_before && enables_b == state_a.lane_enable)
      record.expect_lane = lowest_enabled(state_a.lane_enable);
    tally(record.variants[0]);
    if (colloc_case_armed && shp_data[15:0] == colloc_case_geometry) begin
      colloc_case_armed = 0;
      colloc_expect[tag] = colloc_case_motion;
      if (record.variants[0].list[0][71:0] != colloc_case_motion)
        fail($sformatf("model: collocated candidate of shape tag %02h decodes to %018h, expected %018h", tag,
                       record.variants[0].list[0][71:0], colloc_case_motion));
    end
    inflight[tag] = record;
    nibble_owner[tag[3:0]] = record;
    accepted_total++;
    begin
      int reads [$];
      model.motion_reads(record.shape, reads);
      foreach (reads[i])
        recent_reads.push_back(reads[i]);
      recent_read_counts.push_back(reads.size());
      while (recent_read_counts.size() > recent_read_shapes)
        repeat (recent_read_counts.pop_front())
          void'(recent_reads.pop_front());
    end
  endfunction

  // A lane's stages move on together once a slot of SLOT cycles ends, or of
  // SLOT - 1 while the lane makes up cycles that an earlier slot ran over,
  // and its template requests start with the slot. Entry into list
  // build cannot be seen at the pins, so the spacing is judged on the first
  // requests of consecutive shapes of a lane that stayed busy in between.
  function automatic void check_slot_spacing(shape_record shape, int lane);
    shape_record previous;
    int count;
    bit lane_idle;
    shape.first_request_cycle = cycle;
    count = lane_history[lane].size();
    previous = null;
    if (count > 0) begin
      previous = lane_history[lane][count - 1];
      if (previous.complete_cycle < 0 && shape.first_request_cycle - previous.first_request_cycle < SLOT - 1)
        fail($sformatf("lane %0d started shape tag %02h %0d cycles after shape tag %02h while busy (slot is at least %0d)",
                       lane, shape.shape.tag, shape.first_request_cycle - previous.first_request_cycle, previous.shape.tag, SLOT - 1));
    end

    // Slots since an idle entry
    // A 23-cycle slot only pays back a cycle that an earlier slot ran over,
    // and a shape that enters an idle lane starts it with no debt, so the
    // k-th shape from there sends its first request at least k slots later.
    // The first requests of the first two shapes are one slot apart, and that
    // slot may be 23 cycles when the first list build ran over.
    lane_idle = shape.channel_quiet[lane];
    if (previous != null)
      lane_idle = lane_idle && previous.complete_cycle >= 0 && previous.complete_cycle < shape.accept_cycle;
    if (lane_idle) begin
      shape.run_start = shape.accept_cycle;
      shape.run_length = 1;
      shape.run_tag = shape.shape.tag;
    end else if (previous != null && previous.run_length > 0) begin
      shape.run_start = previous.run_start;
      shape.run_length = previous.run_length + 1;
      shape.run_tag = previous.run_tag;
    end
    if (shape.run_length > 0 && shape.first_request_cycle - shape.run_start < SLOT * shape.run_length + RUN_LATENCY)
      fail($sformatf("lane %0d sent the first request of shape tag %02h %0d cycles after shape tag %02h entered it idle, %0d shapes need at least %0d",
                     lane, shape.shape.tag, shape.first_request_cycle - shape.run_start, shape.run_tag, shape.run_length,
                     SLOT * shape.run_length + RUN_LATENCY));
    lane_history[lane].push_back(shape);
    if (lane_history[lane].size() > 6)
      void'(lane_history[lane].pop_front());
  endfunction

  // A shape that waits at the port while the only enabled lane is busy
  // enters list build at the start of the lane's next slot, the slot in
  // which the lane's previous shape sends its first template request. The
  // shape port register puts its acceptance at least one cycle before that.
  // Only a slot that follows one of exactly SLOT cycles is judged, since
  // after a slot that ends early on a debt or runs over, the shape may enter
  // in the next three cycles instead.
  function automatic void check_waiting_entry(shape_record shape, int lane);
    shape_record previous;
    int count;
    int slot_start;
    count = lane_history[lane].size();
    if (count < 2)
      return;
    previous = lane_history[lane][count - 2];
    slot_start = shape.first_request_cycle - 1;
    if (sole_lane != lane || sole_lane_since > previous.accept_cycle)
      return;
    if (previous.complete_cycle >= 0 || shape.first_request_cycle - previous.first_request_cycle != SLOT)
      return;
    if (in_reset || slot_start - SLOT <= release_edge + 2 || last_store_traffic >= slot_start - UNCERTAIN_WINDOW)
      return;
    if (shape_offering && shape_offer_since <= slot_start - 2) begin
      entries_judged++;
      fail($sformatf("shape tag %02h waited at the port from cycle %0d, lane %0d alone started a slot at cycle %0d (first request of shape tag %02h), the shape is still not taken",
                     shape_offer_data[23:16], shape_offer_since, lane, slot_start, shape.shape.tag));
    end
    if (last_accept_cycle < slot_start - 1 || last_accept_offer_since > slot_start - 2)
      return;
    entries_judged++;
    if (last_accept_cycle >= slot_start)
      fail($sformatf("shape tag %02h waited at the port from cycle %0d, lane %0d alone started a slot at cycle %0d (first request of shape tag %02h), the shape was taken at cycle %0d",
                     last_accept_tag, last_accept_offer_since, lane, slot_start, shape.shape.tag, last_accept_cycle));
  endfunction

  function automatic void tally(prediction p);
    bit tie;
    if (p.offered > p.list.size())
      seen_pruned++;
    foreach (p.origins[i]) begin
      if (p.origins[i] == ORIGIN_COLLOC)
        seen_colloc++;
      if (p.origins[i] >= ORIGIN_HISTORY && p.origins[i] < ORIGIN_PAIRWISE)
        seen_history++;
      if (p.origins[i] == ORIGIN_PAIRWISE)
        seen_pairwise++;
      if (p.origins[i] == ORIGIN_ZERO)
        seen_zero++;
    end
    if (p.list.size() == MAX_CANDIDATES)
      seen_full++;
    if (p.list.size() < 3)
      seen_short++;
    tie = 0;
    for (int i = 0; i < p.scored; i++) begin
      if (p.cost[i] == COST_MAX)
        seen_saturated++;
      for (int j = 0; j < i; j++)
        if (p.cost[i] == p.cost[j])
          tie = 1;
    end
    seen_cost_ties += int'(tie);
    tie = 0;
    for (int i = 0; i < p.list.size(); i++)
      for (int j = 0; j < i; j++)
        if (p.template_cost[i] == p.template_cost[j])
          tie = 1;
    seen_template_ties += int'(tie);
  endfunction

  // REFERENCE REQUESTS
  function automatic void take_requests();
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] request;
      shape_record owner;
      fetch_beat beat;
      int index;
      bit matched;
      if (!ref_req_valid[l])
        continue;
      request = ref_req_data[64 * l +: 64];
      if (in_reset) begin
        if (quiet)
          fail($sformatf("lane %0d request while the core is in reset", l));
        continue;
      end
      if (request[34:33] == 2'd3 || request[63:59] != 5'd0)
        fail($sformatf("lane %0d malformed request %016h", l, request));
      if (outstanding_credits[l] >= REF_CREDITS)
        fail($sformatf("lane %0d request without a credit (%0d outstanding)", l, outstanding_credits[l]));
      outstanding_credits[l]++;
      outstanding_responses[l]++;
      if (outstanding_credits[l] > most_outstanding[l])
        most_outstanding[l] = outstanding_credits[l];
      requests_checked++;

      owner = nibble_owner[request[58:55]];
      beat = new();
      beat.data = picture.beat(request);
      beat.owner = owner;
      beat.last_of_shape = 0;
      if (owner == null) begin
        fail($sformatf("lane %0d request %016h has the tag of no shape with requests to send", l, request));
      end else begin
        index = owner.next_request;
        if (owner.lane < 0) begin
          owner.lane = l;
          for (int v = 0; v < 2; v++)
            if (owner.alive[v] && !owner.enables[v][l])
              owner.alive[v] = 0;
          if (owner.alive_count() == 0) begin
            fail($sformatf("shape tag %02h went to disabled lane %0d (enable %b)", owner.shape.tag, l, owner.enables[0]));
            owner.alive[0] = 1;
          end
          check_slot_spacing(owner, l);
          if (lane_starts[l] == 0) begin
            lane_first_start[l] = cycle;
            lane_longest_gap[l] = 0;
          end else if (cycle - lane_last_start[l] > lane_longest_gap[l]) begin
            lane_longest_gap[l] = cycle - lane_last_start[l];
          end
          lane_last_start[l] = cycle;
          lane_starts[l]++;
          check_waiting_entry(owner, l);
          if (owner.expect_lane >= 0 && owner.expect_lane != l)
            fail($sformatf("shape tag %02h went to lane %0d while every lane was idle; lowest enabled is %0d",
                           owner.shape.tag, l, owner.expect_lane));
        end else if (owner.lane != l) begin
          fail($sformatf("request %016h of shape tag %02h on lane %0d, shape is on lane %0d", request, owner.shape.tag, l, owner.lane));
        end
        matched = 0;
        for (int v = 0; v < 2; v++) begin
          if (!owner.alive[v])
            continue;
          if (index < owner.total_requests(v) && owner.variants[v].requests[index] == request)
            matched = 1;
          else
            owner.alive[v] = 0;
        end
        if (!matched) begin
          owner.alive[0] = 1;
          if (index < owner.total_requests(0))
            fail($sformatf("lane %0d request %0d of shape tag %02h: got %016h expected %016h; %s",
                           l, index, owner.shape.tag, request, owner.variants[0].requests[index], owner.variants[0].describe()));
          else
            fail($sformatf("lane %0d shape tag %02h sent request %0d (%016h) beyond its %0d", l, owner.shape.tag,
                           index, request, owner.total_requests(0)));
        end
        if (index == 0 && colloc_expect.exists(owner.shape.tag)) begin
          logic [17:0] expect_x;
          logic [17:0] expect_y;
          expect_x = colloc_expect[owner.shape.tag][17:0];
          expect_y = colloc_expect[owner.shape.tag][35:18];
          if (request[13:0] != 14'(signed'(expect_x) >>> 4) || request[27:14] != 14'(signed'(expect_y) >>> 4))
            fail($sformatf("shape tag %02h collocated template request mvx=%0d mvy=%0d, expected %0d and %0d",
                           owner.shape.tag, signed'(request[13:0]), signed'(request[27:14]),
                           signed'(expect_x) >>> 4, signed'(expect_y) >>> 4));
        end
        owner.next_request++;
        if (owner.last_request_is(index)) begin
          beat.last_of_shape = 1;
          owner.requests_done = 1;
          nibble_owner[owner.shape.tag[3:0]] = null;
        end
      end

      beat.due = cycle + random_range(round_trip_min[l], round_trip_max[l]);
      if (beat.due <= last_response_due[l])
        beat.due = last_response_due[l] + 1;
      last_response_due[l] = beat.due;
      response_queue[l].push_back(beat);
      begin
        int due;
        due = cycle + random_range(credit_delay_min, credit_delay_max);
        if (due <= last_credit_due[l])
          due = last_credit_due[l] + 1;
        last_credit_due[l] = due;
        credit_queue[l].push_back(due);
      end
    end
  endfunction

  // RESPONSES AND CREDITS AT THE PINS
  function automatic void take_responses_and_credits();
    for (int l = 0; l < LANES; l++) begin
      if (beat_on_pins[l] != null) begin
        if (outstanding_responses[l] > 0)
          outstanding_responses[l]--;
        if (beat_on_pins[l].last_of_shape) begin
          beat_on_pins[l].owner.last_beat_cycle = cycle;
          last_shape_beat = cycle;
        end
        beat_on_pins[l] = null;
      end
      if (credit_on_pins[l]) begin
        if (outstanding_credits[l] > 0)
          outstanding_credits[l]--;
        credit_on_pins[l] = 0;
      end
    end
  endfunction

  // RESULTS
  function automatic string entry_text(logic [119:0] entry);
    return $sformatf("{valid %0d index %0d cost %0d motion %022h rest %03h}", entry[109], entry[23:20],
                     entry[19:0], entry[108:24], entry[119:110]);
  endfunction

  function automatic string beat_text(logic [255:0] beat);
    return $sformatf("tag %02h beat %0d count %0d length %0d %s %s", beat[7:0], beat[8], beat[11:9], beat[15:12],
                     entry_text(beat[135:16]), entry_text(beat[255:136]));
  endfunction

  function automatic void take_result();
    shape_record record;
    logic [7:0] tag;
    int b;
    bit matched;
    if (!(res_valid && res_ready))
      return;
    tag = res_data[7:0];
    // A shape that reuses the tag of one ended by a reset has no result before its last prediction beat.
    if (dead_tag.exists(tag) && (!inflight.exists(tag) || inflight[tag].last_beat_cycle < 0)) begin
      fail($sformatf("result of a shape ended by the core reset: %s", beat_text(res_data)));
      return;
    end
    if (!inflight.exists(tag)) begin
      fail($sformatf("result beat of no shape in flight (lost tag or duplicate): %s", beat_text(res_data)));
      return;
    end
    record = inflight[tag];
    b = record.beats_received;
    if (!record.requests_done)
      fail($sformatf("result of shape tag %02h before all its requests were sent", tag));
    else if (record.last_beat_cycle < 0)
      fail($sformatf("result of shape tag %02h before its last prediction beat", tag));
    if (res_data[8] != 1'(b))
      fail($sformatf("shape tag %02h: beat %0d arrived where beat %0d was due", tag, res_data[8], b));
    matched = 0;
    for (int v = 0; v < 2; v++) begin
      if (!record.alive[v])
        continue;
      if (record.variants[v].beats[b] == res_data)
        matched = 1;
      else
        record.alive[v] = 0;
    end
    beats_compared++;
    if (!matched) begin
      record.alive[0] = 1;
      fail($sformatf("shape tag %02h result beat %0d mismatch\n  got      %s\n  expected %s\n  %s", tag, b,
                     beat_text(res_data), beat_text(record.variants[0].beats[b]), record.variants[0].describe()));
    end

    if (b == 0 && colloc_expect.exists(tag)) begin
      colloc_checks++;
      if (res_data[15:12] != 4'd1 || res_data[16 + 20 +: 4] != 4'd0 || res_data[16 + 24 +: 72] != colloc_expect[tag])
        fail($sformatf("shape tag %02h collocated result: length %0d index %0d motion %018h, expected length 1 index 0 motion %018h",
                       tag, res_data[15:12], res_data[16 + 20 +: 4], res_data[16 + 24 +: 72], colloc_expect[tag]));
      colloc_expect.delete(tag);
    end

    if (b == 0) begin
      record.first_result_cycle = cycle;
      if (record.last_beat_cycle >= 0 && last_ready_low < record.last_beat_cycle - DRAIN_CYCLES) begin
        if (cycle - record.last_beat_cycle > RESULT_BOUND)
          fail($sformatf("shape tag %02h lane %0d: first result beat %0d cycles after its last prediction beat",
                         tag, record.lane, cycle - record.last_beat_cycle));
        foreach (inflight[other]) begin
          shape_record earlier;
          earlier = inflight[other];
          if (earlier == record)
            continue;
          if (earlier.last_beat_cycle < 0 || earlier.first_result_cycle >= 0)
            continue;
          if (last_ready_low >= earlier.last_beat_cycle)
            continue;
          if (earlier.last_beat_cycle < record.last_beat_cycle ||
              earlier.last_beat_cycle == record.last_beat_cycle && earlier.lane < record.lane)
            fail($sformatf("shape tag %02h (lane %0d, last beat %0d) left before shape tag %02h (lane %0d, last beat %0d)",
                           tag, record.lane, record.last_beat_cycle, earlier.shape.tag, earlier.lane,
                           earlier.last_beat_cycle));
        end
      end
    end

    record.beats_received++;
    if (record.beats_received == 2) begin
      record.complete_cycle = cycle;
      inflight.delete(tag);
      results_total++;
      shapes_checked++;
      if (record.access >= 0 && record.alive_count() == 1) begin
        if (record.alive[0]) begin
          if (!access_old_serial.exists(record.access) || access_old_serial[record.access] < record.serial)
            access_old_serial[record.access] = record.serial;
        end else begin
          if (!access_new_serial.exists(record.access) || access_new_serial[record.access] > record.serial)
            access_new_serial[record.access] = record.serial;
        end
      end
    end
  endfunction

  function automatic void check_result_hold();
    if (result_waiting && !quiet && !(in_reset && cycle == reset_edge)) begin
      if (!res_valid)
        fail("res_valid dropped before its beat was taken");
      else if (res_data != result_waiting_data)
        fail("res_data changed while res_valid waited for res_ready");
    end
    result_waiting = res_valid && !res_ready && !quiet;
    result_waiting_data = res_data;
  endfunction

  // CORE RESET
  function automatic void core_reset_actions();
    resets_seen++;
    foreach (inflight[tag])
      dead_tag[tag] = 1;
    inflight.delete();
    colloc_expect.delete();
    for (int n = 0; n < 16; n++)
      nibble_owner[n] = null;
    for (int l = 0; l < LANES; l++) begin
      lane_history[l].delete();
      response_queue[l].delete();
      credit_queue[l].delete();
      beat_on_pins[l] = null;
      credit_on_pins[l] = 0;
      outstanding_credits[l] = 0;
      outstanding_responses[l] = 0;
      last_response_due[l] = cycle;
      last_credit_due[l] = cycle;
    end
    accepted_total = 0;
    results_total = 0;
    model.reset_core();
    alternative = null;
    if (pending_write != null)
      pending_write.caught_by_core_reset = 1;
    for (int i = 0; i < beat_log_cycle.size(); i++) begin
      if (beat_log_store[i] == 0)
        model.source_known[beat_log_address[i]] = 0;
      else if (beat_log_store[i] == 1)
        model.colloc_known[beat_log_address[i]] = 0;
      else
        model.motion_known[beat_log_address[i]] = 0;
    end
    result_waiting = 0;
    if (shape_offering && !model.shape_known(decode_shape(shape_offer_data))) begin
      nibble_reserved[shape_offer_data[19:16]] = 0;
      shape_offering = 0;
    end
    if (!hold_through_reset) begin
      if (shape_offering)
        nibble_reserved[shape_offer_data[19:16]] = 0;
      shape_offering = 0;
      source_offering = 0;
      colloc_offering = 0;
      write_offering = 0;
    end
  endfunction

  // TIMERS
  function automatic void check_timers();
    foreach (inflight[tag]) begin
      shape_record record;
      record = inflight[tag];
      if (record.last_beat_cycle >= 0 && record.first_result_cycle < 0 && last_ready_low < record.last_beat_cycle - DRAIN_CYCLES &&
          cycle - record.last_beat_cycle == RESULT_BOUND + 1)
        fail($sformatf("shape tag %02h lane %0d: no result beat %0d cycles after its last prediction beat with res_ready high",
                       tag, record.lane, RESULT_BOUND + 1));
    end
    if (cycle == release_edge + 3) begin
      source_offer_since = cycle;
      colloc_offer_since = cycle;
      write_offer_since = cycle;
    end
    if (!in_reset && cycle > release_edge + 2) begin
      if (source_offering && cycle - source_offer_since == BEAT_WAIT_BOUND + 1)
        fail("source load beat not accepted within 48 cycles");
      if (colloc_offering && cycle - colloc_offer_since == BEAT_WAIT_BOUND + 1)
        fail("collocated load beat not accepted within 48 cycles");
      if (write_offering && cycle - write_offer_since == BEAT_WAIT_BOUND + 1)
        fail($sformatf("decided-motion write to %03h not accepted within 48 cycles", write_offer_data[137:128]));
    end
    if (cycle >= max_cycles && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_now();
    end
    if (errors > 0 && (errors >= 5 || cycle > first_error_cycle + 200))
      finish_now();
  endfunction

  // DRIVERS
  function automatic void drive_shapes();
    if (shape_offering || shapes_to_send == 0 || finishing)
      return;
    if (!next_rst_n && !hold_through_reset)
      return;
    if (one_at_a_time && (inflight.num() > 0 || !all_lanes_idle(IDLE_MARGIN)))
      return;
    begin
      int nibble;
      logic [63:0] data;
      bit found;
      nibble = free_nibble();
      if (nibble < 0)
        return;
      found = 0;
      if (forced_shape_valid) begin
        data = forced_shape;
        found = model.shape_known(decode_shape(data));
        forced_shape_valid = 0;
      end
      for (int attempt = 0; attempt < 40 && !found; attempt++) begin
        data = stim.shape_data(shape_style);
        found = model.shape_known(decode_shape(data));
      end
      if (!found)
        return;
      data[23:16] = claim_tag(nibble);
      next_nibble = (nibble + 1) % 16;
      nibble_reserved[nibble] = 1;
      shape_offer_data = data;
      shape_offering = 1;
      shape_offer_since = cycle + 1;
    end
  endfunction

  function automatic void drive_loads();
    if (finishing && source_beats_left == 0 && colloc_beats_left == 0)
      return;
    if (!next_rst_n && !hold_through_reset)
      return;
    if (!source_offering && source_beats_left > 0) begin
      source_offer_data = stim.source_content(model.source_count);
      source_offering = 1;
      source_offer_since = cycle + 1;
    end
    if (!colloc_offering && colloc_beats_left > 0) begin
      colloc_offer_data = stim.colloc_plan[model.colloc_count];
      colloc_offering = 1;
      colloc_offer_since = cycle + 1;
    end
  endfunction

  function automatic void drive_writes();
    if (!next_rst_n && !hold_through_reset)
      return;
    if (write_queue.size() == 0 && write_rate_percent > 0 && !finishing && chance(write_rate_percent)) begin
      logic [127:0] word;
      int address;
      word = stim.decided_word(chance(write_hist_percent));
      if (recent_reads.size() > 0 && chance(write_target_percent))
        address = recent_reads[$urandom % recent_reads.size()];
      else
        address = random_range(0, 1023);
      write_queue.push_back({10'(address), word});
    end
    if (!write_offering && write_queue.size() > 0) begin
      logic [137:0] head;
      head = write_queue[0];
      if (block_hist_writes && head[85])
        return;
      write_offer_data = head;
      write_offering = 1;
      write_offer_since = cycle + 1;
    end
  endfunction

  function automatic void drive_result_ready();
    if (ready_mode == "stall") begin
      if (stall_left > 0) begin
        stall_left--;
        next_res_ready = 0;
      end else if (chance(6)) begin
        stall_left = chance(20) ? random_range(20, 60) : random_range(1, 6);
        next_res_ready = 0;
      end else begin
        next_res_ready = 1;
      end
    end else if (ready_mode == "low") begin
      next_res_ready = 0;
    end else begin
      next_res_ready = 1;
    end
  endfunction

  function automatic void drive_fetch();
    next_credit = '0;
    next_rsp_valid = '0;
    next_rsp_data = '0;
    if (!rst_n)
      return;
    for (int l = 0; l < LANES; l++) begin
      if (credit_queue[l].size() > 0 && credit_queue[l][0] <= cycle + 1) begin
        void'(credit_queue[l].pop_front());
        next_credit[l] = 1;
        credit_on_pins[l] = 1;
      end else if (extra_credits[l] > 0 && outstanding_credits[l] == 0 && credit_queue[l].size() == 0) begin
        extra_credits[l]--;
        next_credit[l] = 1;
        credit_on_pins[l] = 1;
      end
      if (response_queue[l].size() > 0 && response_queue[l][0].due <= cycle + 1) begin
        beat_on_pins[l] = response_queue[l].pop_front();
        next_rsp_valid[l] = 1;
        next_rsp_data[168 * l +: 168] = beat_on_pins[l].data;
      end
    end
  endfunction

  function automatic void drive_next();
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      next_rst_n = 0;
    end else begin
      next_rst_n = 1;
    end
    drive_shapes();
    drive_loads();
    drive_writes();
    drive_result_ready();
    drive_fetch();
    next_shp_valid = shape_offering;
    next_shp_data = shape_offer_data;
    next_src_valid = source_offering;
    next_src_data = source_offer_data;
    next_col_valid = colloc_offering;
    next_col_data = colloc_offer_data;
    next_mw_valid = write_offering;
    next_mw_data = write_offer_data;
  endfunction

  // CORE CYCLE
  // Each falling edge drives the inputs of the next rising edge and then
  // reads the outputs that this edge will sample, which are stable because
  // every port is registered.
  function automatic void core_cycle();
    cycle++;
    drive_next();
    rst_n = next_rst_n;
    shp_valid = next_shp_valid;
    shp_data = next_shp_data;
    mw_valid = next_mw_valid;
    mw_data = next_mw_data;
    src_valid = next_src_valid;
    src_data = next_src_data;
    col_valid = next_col_valid;
    col_data = next_col_data;
    res_ready = next_res_ready;
    ref_req_credit = next_credit;
    ref_rsp_valid = next_rsp_valid;
    ref_rsp_data = next_rsp_data;
    track_reset();
    if (armed && cycle > first_reset_edge) begin
      check_quiet_outputs();
      check_result_hold();
      take_loads_and_writes();
      take_shape();
      take_requests();
      take_responses_and_credits();
      check_finish_rate();
      take_result();
      if (in_reset && cycle == reset_edge)
        core_reset_actions();
      if (!res_ready)
        last_ready_low = cycle;
      if (shapes_to_send > 0 && !shp_valid)
        starved_cycles++;
      check_timers();
      track_lanes();
    end else if (armed) begin
      core_reset_actions();
      resets_seen = 0;
    end
  endfunction

  always @(negedge clk)
    core_cycle();

  // REGISTER PORT HOST
  function automatic bit status_bounds(logic [7:0] value, int low, int high);
    logic [7:0] distance;
    distance = value - 8'(low);
    return int'(distance) <= high - low;
  endfunction

  function automatic void check_status(csr_access access);
    logic [31:0] value;
    value = access.read_data;
    if (!status_bounds(value[15:8], access.accepted_at_request, accepted_total))
      fail($sformatf("STATUS shapes accepted %0d outside %0d..%0d", value[15:8], access.accepted_at_request % 256,
                     accepted_total % 256));
    if (!status_bounds(value[23:16], access.results_at_request, results_total))
      fail($sformatf("STATUS results sent %0d outside %0d..%0d", value[23:16], access.results_at_request % 256,
                     results_total % 256));
    if (value[31:24] != 0 || value[7:LANES] != 0)
      fail($sformatf("STATUS reserved bits set: %08h", value));
    for (int l = 0; l < LANES; l++) begin
      if (last_not_busy[l] < access.request_cycle - 2 && !value[l])
        fail($sformatf("STATUS shows lane %0d idle while it had requests or credits outstanding", l));
      if (last_not_idle[l] < access.request_cycle - IDLE_MARGIN && value[l])
        fail($sformatf("STATUS shows lane %0d busy while it held nothing", l));
    end
  endfunction

  function automatic void complete_access(csr_access access);
    access.done = 1;
    access.ack_time = $realtime;
    access.ack_cycle = cycle;
    access.read_data = csr_rdata;
    csr_done_count++;
    if (access.write) begin
      if (access.caught_by_core_reset) begin
        alternative = model.registers.copy();
        alternative.write(access.address, access.data);
        if (alternative.same_as(model.registers))
          alternative = null;
      end else begin
        model.registers.write(access.address, access.data);
        if (alternative != null)
          alternative.write(access.address, access.data);
      end
      if (pending_write == access)
        pending_write = null;
      return;
    end
    if (!access.check_data)
      return;
    if (access.address == ADDR_STATUS) begin
      check_status(access);
      return;
    end
    begin
      logic [31:0] expect_a;
      expect_a = model.registers.read(access.address);
      if (alternative != null) begin
        logic [31:0] expect_b;
        expect_b = alternative.read(access.address);
        if (access.read_data == expect_b && expect_b != expect_a) begin
          model.registers = alternative;
          alternative = null;
        end else if (access.read_data == expect_a && expect_b != expect_a) begin
          alternative = null;
        end else if (access.read_data != expect_a) begin
          fail($sformatf("register %02h read %08h, expected %08h or %08h", access.address, access.read_data,
                         expect_a, expect_b));
        end
      end else if (access.read_data != expect_a) begin
        fail($sformatf("register %02h read %08h, expected %08h", access.address, access.read_data, expect_a));
      end
    end
  endfunction

  function automatic void start_access(csr_access access);
    csr_active = access;
    access.edges_high = 0;
    access.request_time = $realtime;
    access.request_cycle = cycle;
    access.csr_request_cycle = csr_cycle_count;
    access.accepted_at_request = accepted_total;
    access.results_at_request = results_total;
    access.during_core_reset = in_reset;
    if (access.write) begin
      if (pending_write != null)
        fail("bench: register write started while an earlier one is unresolved");
      pending_write = access;
    end
    next_csr_req = 1;
    next_csr_write = access.write;
    next_csr_addr = access.address;
    next_csr_wdata = access.data;
  endfunction

  function automatic void csr_drive();
    if (csr_reset_cycles_left > 0) begin
      csr_reset_cycles_left--;
      next_csr_rst_n = 0;
    end else begin
      next_csr_rst_n = 1;
    end
    next_csr_req = 0;
    if (csr_active != null) begin
      next_csr_req = 1;
    end else if (next_csr_rst_n && csr_queue.size() > 0 && csr_armed) begin
      csr_access access;
      access = csr_queue.pop_front();
      start_access(access);
      if (csr_start_with_reset) begin
        csr_start_with_reset = 0;
        csr_reset_cycles_left = csr_start_reset_cycles - 1;
        next_csr_rst_n = 0;
      end else if (!csr_rst_n) begin
        csr_first_after_reset = access.id;
      end
    end
    csr_rst_n = next_csr_rst_n;
    csr_req = next_csr_req;
    csr_write = next_csr_write;
    csr_addr = next_csr_addr;
    csr_wdata = next_csr_wdata;
  endfunction

  function automatic void csr_cycle();
    csr_cycle_count++;
    csr_drive();
    if (!csr_rst_n) begin
      if (!csr_in_reset) begin
        csr_in_reset = 1;
        csr_reset_edge = csr_cycle_count;
        csr_armed = 1;
        if (csr_active != null) begin
          csr_active.aborted = 1;
          csr_active.done = 1;
          if (csr_active.write && csr_active.edges_high == 0)
            pending_write = null;
          csr_active = null;
        end
      end
    end else if (csr_in_reset) begin
      csr_in_reset = 0;
      csr_release_edge = csr_cycle_count;
    end

    if (csr_armed && csr_cycle_count > csr_reset_edge) begin
      bit waiting;
      waiting = csr_active != null;
      if (csr_ack && (csr_in_reset || csr_cycle_count <= csr_release_edge + 1))
        fail("csr_ack while the register port is in reset");
      else if (csr_ack && !waiting)
        fail("csr_ack with no request waiting (repeated, stale or early acknowledge)");
      else if (csr_ack) begin
        int latency;
        latency = csr_cycle_count - csr_active.csr_request_cycle;
        if (latency < 2)
          fail($sformatf("csr_ack %0d cycles after the request", latency));
        if (pending_write != null) begin
          if (pending_write.aborted) begin
            model.registers.write(pending_write.address, pending_write.data);
            pending_write = null;
          end
        end
        if (csr_active.during_core_reset && (in_reset || $realtime < release_time + 2 * period_ns))
          fail("register access requested during the core reset acknowledged before the core left reset");
        if (csr_first_after_reset == csr_active.id) begin
          if (csr_latency_max > 0 && latency > csr_latency_max + 4)
            fail($sformatf("first access after the register port reset took %0d cycles, normal at most %0d",
                           latency, csr_latency_max));
        end else if (!csr_active.caught_by_core_reset && !csr_active.during_core_reset) begin
          if (latency > csr_latency_max)
            csr_latency_max = latency;
        end
        complete_access(csr_active);
        csr_active = null;
      end else if (waiting && csr_req) begin
        csr_active.edges_high++;
        if (csr_cycle_count - csr_active.csr_request_cycle > 400) begin
          fail($sformatf("register access %02h never acknowledged", csr_active.address));
          csr_active = null;
        end
      end
    end
  endfunction

  always @(negedge csr_clk)
    csr_cycle();

  // SEQUENCER HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic csr_access queue_access(bit write, logic [7:0] address, logic [31:0] data);
    csr_access access;
    access = new();
    csr_access_count++;
    access.id = csr_access_count;
    access.write = write;
    access.address = address;
    access.data = data;
    access.check_data = 1;
    csr_queue.push_back(access);
    return access;
  endfunction

  task automatic csr_wait(csr_access access);
    while (!access.done)
      @(posedge csr_clk);
  endtask

  task automatic csr_write_wait(logic [7:0] address, logic [31:0] data);
    csr_access access;
    access = queue_access(1, address, data);
    csr_wait(access);
  endtask

  task automatic csr_read_wait(logic [7:0] address);
    csr_access access;
    access = queue_access(0, address, '0);
    csr_wait(access);
  endtask

  task automatic set_fetch(int round_min, int round_max, int credit_min, int credit_max);
    for (int l = 0; l < LANES; l++) begin
      round_trip_min[l] = round_min;
      round_trip_max[l] = round_max;
    end
    credit_delay_min = credit_min;
    credit_delay_max = credit_max;
  endtask

  task automatic start_reset(int length);
    @(posedge clk);
    reset_cycles_left = length;
  endtask

  function automatic bit stores_busy();
    return source_beats_left > 0 || colloc_beats_left > 0 || write_queue.size() > 0 || source_offering ||
           colloc_offering || write_offering;
  endfunction

  function automatic bit fetch_busy();
    for (int l = 0; l < LANES; l++)
      if (response_queue[l].size() > 0 || credit_queue[l].size() > 0 || outstanding_credits[l] > 0 ||
          outstanding_responses[l] > 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_loads(int limit);
    int start;
    start = cycle;
    while (stores_busy() && cycle - start < limit)
      wait_cycles(1);
    if (stores_busy())
      fail("loads and writes did not finish");
  endtask

  task automatic wait_shapes_sent(int limit);
    int start;
    start = cycle;
    while ((shapes_to_send > 0 || shape_offering) && cycle - start < limit)
      wait_cycles(1);
    if (shapes_to_send > 0 || shape_offering)
      fail($sformatf("%0d shapes still waiting to be accepted", shapes_to_send + int'(shape_offering)));
  endtask

  task automatic drain(int limit);
    int start;
    start = cycle;
    while ((inflight.num() > 0 || fetch_busy()) && cycle - start < limit)
      wait_cycles(1);
    if (inflight.num() > 0) begin
      foreach (inflight[tag])
        fail($sformatf("shape tag %02h lost: lane %0d, %0d requests seen, %0d result beats", tag, inflight[tag].lane,
                       inflight[tag].next_request, inflight[tag].beats_received));
    end
    if (fetch_busy())
      fail("reference channels did not go quiet");
    wait_cycles(IDLE_MARGIN + 4);
  endtask

  // A lane that is short of credits holds all REF_CREDITS of them out at
  // once, unless a credit pulse went missing.
  task automatic clear_credit_use();
    for (int l = 0; l < LANES; l++)
      most_outstanding[l] = 0;
  endtask

  task automatic expect_full_credit_use(logic [LANES-1:0] lanes);
    for (int l = 0; l < LANES; l++)
      if (lanes[l] && most_outstanding[l] != REF_CREDITS)
        fail($sformatf("lane %0d held at most %0d requests out under slow credits, expected %0d", l,
                       most_outstanding[l], REF_CREDITS));
  endtask

  // History writes are held back while the clear is in flight, since the
  // bench cannot tell which side of the clear they would land on.
  task automatic clear_history();
    block_hist_writes = 1;
    while (write_offering && write_offer_data[85])
      wait_cycles(1);
    csr_write_wait(ADDR_CTRL, 32'h0000_010F);
    block_hist_writes = 0;
  endtask

  task automatic stream(int count, int limit);
    shapes_to_send = count;
    wait_shapes_sent(limit);
  endtask

  // INITIALIZATION
  task automatic configure_registers(logic [15:0] lambda, int rate_max);
    csr_write_wait(ADDR_LAMBDA, {16'($urandom), lambda});
    for (int i = 0; i < 16; i++)
      void'(queue_access(1, ADDR_RATE + 8'(i), {20'($urandom), 12'(random_range(0, rate_max))}));
    csr_read_wait(ADDR_LAMBDA);
  endtask

  task automatic full_loads();
    source_beats_left = 512;
    colloc_beats_left = 256;
    stim.window_fill(12, write_queue);
  endtask

  task automatic seed_history(int count);
    for (int i = 0; i < count; i++)
      write_queue.push_back({10'(random_range(0, 1023)), stim.pool_word(1'b1, 0)});
  endtask

  task automatic bring_up(logic [15:0] lambda, int rate_max);
    next_rst_n = 0;
    next_csr_rst_n = 0;
    reset_cycles_left = 24;
    csr_reset_cycles_left = 4;
    wait (armed && !in_reset);
    wait_cycles(3);
    stim.make_colloc_plan(20);
    full_loads();
    configure_registers(lambda, rate_max);
    wait_loads(3000);
    seed_history(8);
    wait_loads(200);
  endtask

  task automatic finish_run();
    write_rate_percent = 0;
    wait_shapes_sent(20000);
    wait_loads(2000);
    drain(3000);
    while (csr_queue.size() > 0 || csr_active != null)
      @(posedge csr_clk);
    csr_read_wait(ADDR_STATUS);
    csr_read_wait(ADDR_ID);
    wait_cycles(4);
    finish_now();
  endtask

  function automatic void finish_now();
    finishing = 1;
    if (errors == 0) begin
      foreach (access_new_serial[id])
        if (access_old_serial.exists(id) && access_old_serial[id] > access_new_serial[id])
          fail($sformatf("register write %0d took effect for shape %0d but not for the later shape %0d", id,
                         access_new_serial[id], access_old_serial[id]));
    end
    $display("LISTS pruned=%0d collocated=%0d history_entries=%0d pairwise=%0d zero=%0d full=%0d short=%0d saturated_costs=%0d cost_ties=%0d template_ties=%0d",
             seen_pruned, seen_colloc, seen_history, seen_pairwise, seen_zero, seen_full, seen_short, seen_saturated,
             seen_cost_ties, seen_template_ties);
    $display("SUMMARY test=%s seed=%0d cycles=%0d shapes_accepted=%0d shapes_checked=%0d result_beats_compared=%0d requests_checked=%0d core_resets=%0d register_accesses=%0d",
             test_name, seed, cycle, shape_serial, shapes_checked, beats_compared, requests_checked, resets_seen,
             csr_done_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, first at cycle %0d)", errors, first_error_cycle);
    $finish;
  endfunction

  // THROUGHPUT
  function automatic real lane_cycles(int first, int last);
    if (last <= first)
      return 0.0;
    return real'(stream_first_cycle[last] - stream_first_cycle[first]) * LANES / real'(last - first);
  endfunction

  task automatic measured_stream(int count, int settle, string label, bit figure, real bound);
    int first;
    int last;
    real value;
    realtime start_time;
    first = stream_first_cycle.size() + settle;
    shapes_to_send = count;
    while (stream_first_cycle.size() <= first)
      wait_cycles(1);
    start_time = $realtime;
    starved_cycles = 0;
    wait_shapes_sent(count * 40);
    last = stream_first_cycle.size() - 1;
    value = lane_cycles(first, last);
    $display("%s: %0d shapes in %0d cycles, shape port left idle by the bench in %0d of them", label, last - first,
             stream_first_cycle[last] - stream_first_cycle[first], starved_cycles);
    if (figure) begin
      $display("FIGURE lane_cycles_per_shape %0.2f", value);
      $display("FIGURE power_from_ns %0.1f", start_time);
      $display("FIGURE power_to_ns %0.1f", $realtime);
    end else begin
      $display("%s lane cycles per shape %0.2f", label, value);
    end
    if (bound > 0.0 && value > bound)
      fail($sformatf("%s: %0.2f lane cycles per shape, more than %0.0f", label, value, bound));
  endtask

  // Each lane on its own, from the first request of its first shape in the
  // window to that of its last. A lane may end the window with a debt, so it
  // fails only when it is more than DEBT_LIMIT cycles behind.
  task automatic measured_lanes(int count, int settle, string label);
    int first;
    first = stream_first_cycle.size() + settle;
    shapes_to_send = count;
    while (stream_first_cycle.size() <= first)
      wait_cycles(1);
    wait_cycles(2 * SLOT);
    for (int l = 0; l < LANES; l++)
      lane_starts[l] = 0;
    starved_cycles = 0;
    wait_shapes_sent(count * 40);
    $display("%s: shape port left idle by the bench in %0d cycles", label, starved_cycles);
    for (int l = 0; l < LANES; l++) begin
      int behind;
      if (lane_starts[l] < 2) begin
        fail($sformatf("%s: lane %0d started %0d shapes", label, l, lane_starts[l]));
        continue;
      end
      behind = lane_last_start[l] - lane_first_start[l] - SLOT * (lane_starts[l] - 1);
      $display("%s: lane %0d %0d shapes, %0.3f cycles per shape, %0d cycles behind, longest gap %0d cycles", label, l,
               lane_starts[l] - 1, real'(lane_last_start[l] - lane_first_start[l]) / real'(lane_starts[l] - 1), behind,
               lane_longest_gap[l]);
      if (behind > DEBT_LIMIT)
        fail($sformatf("%s: lane %0d is %0d cycles behind one shape every %0d cycles, more than %0d", label, l, behind,
                       SLOT, DEBT_LIMIT));
    end
  endtask

  // TESTS
  task automatic test_workload();
    bring_up(16'(random_range(16, 1024)), 1023);
    write_rate_percent = 18;
    write_hist_percent = 25;
    write_target_percent = 40;
    measured_stream(360, 24, "workload", 1, real'(SLOT));
  endtask

  task automatic test_one_lane();
    realtime end_time;
    bring_up(16'(random_range(16, 1024)), 1023);
    csr_write_wait(ADDR_CTRL, 32'h0000_0001);
    write_rate_percent = 2;
    write_hist_percent = 30;

    // lane 0 alone, shapes back to back
    // The rate check and the power window start with the fourth finished
    // shape, when the lane's stages are all full, and end with the last
    // acceptance, while they still are.
    shapes_to_send = 100;
    while (results_total < 3 && shapes_to_send > 0)
      wait_cycles(1);
    finish_count = 0;
    finish_gap_max = 0;
    finish_slack = round_trip_max[0] - round_trip_min[0];
    finish_bound = SLOT;
    starved_cycles = 0;
    wait_shapes_sent(4000);
    end_time = $realtime;
    finish_bound = 0;
    $display("one lane: %0d shapes finished in %0d cycles, longest gap %0d cycles, shape port left idle by the bench in %0d cycles",
             finish_count, finish_last - finish_first, finish_gap_max, starved_cycles);
    if (finish_count > 1)
      $display("one lane cycles per shape %0.2f", real'(finish_last - finish_first) / real'(finish_count - 1));
    if (finish_count < 80)
      fail($sformatf("bench: lane 0 alone finished %0d shapes in the power window, expected at least 80", finish_count));
    $display("FIGURE power_from_ns %0.1f", finish_first_time);
    $display("FIGURE power_to_ns %0.1f", end_time);
    drain(2000);

    // late credits, one shape at a time
    set_fetch(12, 16, 40, 50);
    one_at_a_time = 1;
    clear_credit_use();
    stream(32, 20000);
    drain(2000);
    expect_full_credit_use(1);
    one_at_a_time = 0;
  endtask

  task automatic test_idle();
    realtime start_time;
    int start;
    bring_up(16'h0100, 1023);
    start_time = $realtime;
    start = cycle;
    while (cycle - start < 1600) begin
      if (|ref_req_valid || res_valid)
        fail("reference request or result while no shape was sent");
      if (cycle - start == 800) begin
        void'(queue_access(0, ADDR_STATUS, '0));
        void'(queue_access(0, ADDR_ID, '0));
      end
      wait_cycles(1);
    end
    $display("FIGURE power_from_ns %0.1f", start_time);
    $display("FIGURE power_to_ns %0.1f", $realtime);
  endtask

  // A reset of one cycle timed from the last prediction beat of a shape, so
  // that rst_n is low at edge E0 = beat + delay alone.
  task automatic pulse_after_last_beat(int delay, int limit);
    int start;
    bit timed;
    start = cycle;
    timed = 0;
    while (!timed && cycle - start < limit) begin
      wait_cycles(1);
      timed = last_shape_beat > start && cycle == last_shape_beat + delay - 1;
    end
    if (!timed)
      fail($sformatf("bench: no last prediction beat within %0d cycles to time a reset from", limit));
    note($sformatf("rst_n low at edge %0d alone, %0d cycles after the last prediction beat at edge %0d, %0d shapes in flight",
                   cycle + 1, delay, last_shape_beat, inflight.num()));
    reset_cycles_left = 1;
    wait (in_reset);
    wait (!in_reset);
  endtask

  task automatic one_cycle_resets();
    wait_loads(2000);
    write_rate_percent = 10;
    shapes_to_send = 1000;
    for (int delay = 1; delay <= 8; delay++) begin
      wait_cycles(random_range(30, 60));
      pulse_after_last_beat(delay, 400);
    end
    for (int k = 0; k < 4; k++) begin
      wait_cycles(random_range(20, 120));
      reset_cycles_left = 1;
      wait (in_reset);
      wait (!in_reset);
    end
    shapes_to_send = 0;
    stream(40, 2000);
  endtask

  task automatic test_rst_core();
    csr_access during;
    csr_access caught;
    logic [31:0] lambda_value;
    int release_cycle;
    bring_up(16'h0123, 1023);
    write_rate_percent = 20;
    write_hist_percent = 30;
    write_target_percent = 40;

    // long reset in traffic with a reload running, offers held through it
    shapes_to_send = 1000;
    wait_cycles(200);
    source_beats_left = 512;
    wait_cycles(60);
    hold_through_reset = 1;
    start_reset(40);
    wait (in_reset);
    wait_cycles(4);
    lambda_value = {16'h0, 16'(random_range(1, 65535))};
    during = queue_access(1, ADDR_LAMBDA, lambda_value);
    wait (!in_reset);
    wait_cycles(4);
    hold_through_reset = 0;
    csr_wait(during);
    if (!during.during_core_reset)
      fail("bench: the register write was not raised during the core reset");
    csr_read_wait(ADDR_LAMBDA);
    source_beats_left = 512;
    colloc_beats_left = 256;
    wait_cycles(300);

    // reset catching a register write just raised
    caught = queue_access(1, ADDR_RATE + 8'd13, 32'h0000_0ABC);
    while (csr_active != caught)
      @(posedge clk);
    start_reset(8);
    wait (in_reset);
    wait (!in_reset);
    csr_wait(caught);
    csr_read_wait(ADDR_RATE + 8'd13);
    csr_read_wait(ADDR_LAMBDA);
    source_beats_left = 512;
    wait_cycles(300);

    // reset with offers dropped, then a shape, a write and a load in the first cycle after it
    start_reset(10);
    wait (in_reset);
    shapes_to_send = 0;
    write_rate_percent = 0;
    write_queue.delete();
    begin
      int reads [$];
      logic [63:0] shape;
      shape = encode_shape(0, 0, 2, 2, 8'h00, 1, 1, 4'd0, '0);
      model.motion_reads(decode_shape(shape), reads);
      forced_shape = shape;
      forced_shape_valid = 1;
      write_queue.push_back({10'(reads[0]), stim.pool_word(1'b1, 0)});
      source_beats_left = 512;
      shapes_to_send = 1;
    end
    wait (!in_reset);
    release_cycle = cycle;
    if (!(shp_valid && mw_valid && src_valid))
      fail("bench: shape, write and load were not offered in the first cycle after the reset");
    while (shapes_to_send > 0 && cycle - release_cycle < 200)
      wait_cycles(1);
    note($sformatf("shape offered at the reset release accepted %0d cycles after it", cycle - release_cycle));
    colloc_beats_left = 256;
    write_rate_percent = 20;
    stream(120, 6000);

    // resets of one cycle with shapes in flight
    one_cycle_resets();
  endtask

  task automatic test_rst_csr();
    csr_access taken;
    csr_access dropped;
    csr_access read_caught;
    csr_access after;
    logic [15:0] lambda_value;
    bring_up(16'h0200, 1023);
    write_rate_percent = 10;
    write_hist_percent = 20;
    shapes_to_send = 400;
    for (int i = 0; i < 6; i++)
      csr_read_wait(ADDR_RATE + 8'(i));

    // write taken by the port, then the port reset
    wait_cycles(50);
    lambda_value = 16'(random_range(1, 65535));
    taken = queue_access(1, ADDR_LAMBDA, {16'h0, lambda_value});
    while (!(csr_active == taken && taken.edges_high >= 2))
      @(posedge csr_clk);
    csr_reset_cycles_left = 3;
    csr_wait(taken);
    if (!taken.aborted)
      fail("bench: the write finished before the register port reset");
    after = queue_access(0, ADDR_LAMBDA, '0);
    csr_wait(after);
    if (after.aborted || after.read_data != {16'h0, lambda_value})
      fail($sformatf("access after the register port reset read %08h, expected the caught write %04h", after.read_data,
                     lambda_value));

    // write raised in the very cycle the port reset starts
    wait_cycles(80);
    dropped = queue_access(1, ADDR_RATE + 8'd3, 32'h0000_0FED);
    csr_start_reset_cycles = 3;
    csr_start_with_reset = 1;
    csr_wait(dropped);
    if (!dropped.aborted)
      fail("bench: the dropped write was not caught");
    after = queue_access(0, ADDR_RATE + 8'd3, '0);
    csr_wait(after);

    // read caught by the port reset, then a write in the first cycle after
    wait_cycles(80);
    read_caught = queue_access(0, ADDR_STATUS, '0);
    while (!(csr_active == read_caught && read_caught.edges_high >= 1))
      @(posedge csr_clk);
    csr_reset_cycles_left = 2;
    csr_wait(read_caught);
    after = queue_access(1, ADDR_RATE + 8'd4, 32'h0000_0777);
    csr_wait(after);
    csr_read_wait(ADDR_RATE + 8'd4);
    csr_read_wait(ADDR_LAMBDA);
    wait_shapes_sent(8000);
  endtask

  // Shapes at the CTU corner with no neighbour and an empty history, so that
  // each list holds the collocated candidate alone, read from unit C0.
  task automatic directed_colloc();
    int sizes [3];
    int units [3];
    logic [1:0] dirs [3];
    logic [39:0] codes [3];
    logic [71:0] values [3];
    sizes = '{2, 4, 6};
    units = '{17, 34, 51};
    dirs = '{2'd1, 2'd1, 2'd3};
    // Components mv1y, mv1x, mv0y and mv0x from the left, each as mantissa
    // and exponent: 3 and 9, -3 and 9
    codes[0] = {10'h000, 10'h000, 10'h27D, 10'h243};
    values[0] = {18'd0, 18'd0, 18'(-8960), 18'd8960};
    // 0 and 13, -32 and 12
    codes[1] = {10'h000, 10'h000, 10'h320, 10'h340};
    values[1] = {18'd0, 18'd0, 18'(-131072), 18'd131071};
    // -1 and 15, 5 and 14, 31 and 1, -5 and 0
    codes[2] = {10'h03B, 10'h05F, 10'h385, 10'h3FF};
    values[2] = {18'(-5), 18'd63, 18'd131071, 18'(-131072)};
    drain(1000);
    for (int k = 0; k < 3; k++)
      stim.colloc_plan[units[k]] = {22'($urandom), dirs[k], codes[k]};
    colloc_beats_left = 256;
    wait_loads(600);
    clear_history();
    colloc_checks = 0;
    for (int k = 0; k < 3; k++) begin
      forced_shape = encode_shape(0, 0, sizes[k], sizes[k], 8'h00, 0, 0, 4'd0, '0);
      colloc_case_geometry = forced_shape[15:0];
      colloc_case_motion = values[k];
      colloc_case_armed = 1;
      forced_shape_valid = 1;
      stream(1, 500);
      drain(1000);
    end
    if (colloc_checks != 3)
      fail($sformatf("bench: %0d of 3 directed collocated shapes checked", colloc_checks));
  endtask

  task automatic test_short_lists();
    bring_up(16'h0040, 2047);
    directed_colloc();
    shape_style = "short";
    write_rate_percent = 10;
    write_hist_percent = 10;
    stream(120, 6000);
    shape_style = "edge";
    stream(80, 4000);
    drain(1000);
    clear_history();
    shape_style = "short";
    write_rate_percent = 0;
    stream(40, 2000);

    // empty history and collocated window, so corner shapes fall back to Z
    drain(1000);
    stim.make_colloc_plan(80);
    colloc_beats_left = 256;
    wait_loads(600);
    csr_write_wait(ADDR_CTRL, 32'h0000_010F);
    shape_style = "corner";
    stream(40, 2000);
  endtask

  task automatic test_costs();
    bring_up(16'h0000, 0);
    picture.mode = PICTURE_FLAT;
    drain(1000);
    stim.make_source_picture(PICTURE_FLAT);
    source_beats_left = 512;
    wait_loads(2000);
    for (int i = 0; i < 16; i++)
      void'(queue_access(1, ADDR_RATE + 8'(i), 32'h0000_0100));
    csr_write_wait(ADDR_LAMBDA, 32'h0000_0010);
    stream(90, 4000);
    drain(1000);
    csr_write_wait(ADDR_LAMBDA, 32'h0000_FFFF);
    for (int i = 0; i < 16; i++)
      void'(queue_access(1, ADDR_RATE + 8'(i), i % 3 == 0 ? 32'h0000_0FFF : 32'(random_range(0, 4095))));
    csr_read_wait(ADDR_RATE + 8'd15);
    picture.mode = PICTURE_VARIED;
    stim.make_source_picture(PICTURE_VARIED);
    source_beats_left = 512;
    wait_loads(2000);
    stream(90, 4000);
    drain(1000);
    picture.mode = PICTURE_SMOOTH;
    stim.make_source_picture(PICTURE_SMOOTH);
    source_beats_left = 512;
    csr_write_wait(ADDR_LAMBDA, 32'h0000_0001);
    wait_loads(2000);
    stream(90, 4000);
  endtask

  task automatic test_slow_fetch();
    set_fetch(38, 42, 20, 30);
    for (int l = 0; l < LANES; l++)
      extra_credits[l] = 6;
    bring_up(16'h0080, 1023);
    write_rate_percent = 10;
    write_hist_percent = 20;
    clear_credit_use();
    measured_stream(100, 12, "slow fetch", 0, 0.0);
    drain(2000);
    expect_full_credit_use('1);
    for (int l = 0; l < LANES; l++)
      extra_credits[l] = 4;
    wait_cycles(40);
    clear_credit_use();
    stream(30, 4000);
    drain(2000);
    expect_full_credit_use('1);
  endtask

  task automatic test_rt19();
    set_fetch(19, 19, 4, 8);
    bring_up(16'h0100, 1023);
    write_rate_percent = 15;
    write_hist_percent = 20;
    write_target_percent = 30;
    measured_stream(220, 24, "round trip 19", 1, real'(SLOT));
  endtask

  task automatic test_skew();
    set_fetch(12, 12, 2, 2);
    for (int l = 0; l < LANES; l++) begin
      round_trip_min[l] = 16 - 2 * l;
      round_trip_max[l] = 16 - 2 * l;
    end
    bring_up(16'h0100, 1023);
    shape_style = "short";
    stream(60, 3000);
    shape_style = "normal";
    write_rate_percent = 10;
    stream(200, 6000);
  endtask

  task automatic test_stalls();
    bring_up(16'h0100, 1023);
    ready_mode = "stall";
    write_rate_percent = 25;
    write_hist_percent = 30;
    write_target_percent = 60;
    shapes_to_send = 260;
    wait_cycles(300);
    stim.make_source_picture(PICTURE_VARIED);
    stim.source_random_words = 1;
    source_beats_left = 512;
    wait_cycles(600);
    stim.make_colloc_plan(30);
    colloc_beats_left = 256;
    wait_cycles(300);
    ready_mode = "low";
    wait_cycles(200);
    ready_mode = "stall";
    stim.source_random_words = 0;
    source_beats_left = 512;
    wait_shapes_sent(20000);
  endtask

  // CTRL written while shapes are offered back to back, with res_ready low
  // so that the lanes left enabled soon owe two results. A shape accepted in
  // the cycle of the write still enters a lane at once, so the source beats
  // offered after the write and the write that enables every lane again are
  // taken in time.
  task automatic churn_lane_enable(int attempts);
    logic [LANES-1:0] mask;
    shapes_to_send = 100000;
    for (int i = 0; i < attempts; i++) begin
      case (i % 3)
        0: mask = '0;
        1: mask = LANES'(1 << random_range(0, LANES - 1));
        default: mask = LANES'($urandom);
      endcase
      ready_mode = "low";
      wait_cycles(random_range(0, 30));
      csr_write_wait(ADDR_CTRL, 32'(mask));
      source_beats_left = 4;
      wait_cycles(60);
      ready_mode = "high";
      csr_write_wait(ADDR_CTRL, 32'((1 << LANES) - 1));
      wait_cycles(random_range(0, 20));
    end
    shapes_to_send = 0;
    wait_shapes_sent(4000);
    wait_loads(2000);
  endtask

  // Decided-motion writes with hist = 1 in every cycle, so that shapes are
  // often accepted with a history write, first with res_ready held low for
  // a while and then with a fetch unit slower than the Integration notes
  // allow. Most writes go to words that recent shapes read, and each must
  // be taken within 48 cycles.
  task automatic test_handoff();
    bring_up(16'h0100, 1023);
    write_rate_percent = 100;
    write_hist_percent = 100;
    write_target_percent = 60;
    shapes_to_send = 100000;
    for (int i = 0; i < 40; i++) begin
      ready_mode = "low";
      wait_cycles(random_range(60, 100));
      ready_mode = "high";
      wait_cycles(random_range(4, 30));
    end
    wait_loads(2000);
    set_fetch(30, 60, 2, 6);
    ready_mode = "stall";
    wait_cycles(3000);
    ready_mode = "high";
    shapes_to_send = 0;
    write_rate_percent = 0;
    wait_shapes_sent(4000);
  endtask

  // Full lists with a write offered in every cycle, mostly to words that
  // recent shapes read, so that list builds lose reads to writes
  task automatic test_lane_rate();
    set_fetch(16, 16, 14, 14);
    bring_up(16'h0100, 1023);
    shape_style = "full";
    write_rate_percent = 100;
    write_hist_percent = 0;
    write_target_percent = 90;
    measured_lanes(600, 24, "lane rate");
  endtask

  // Full lists with left and above open, a write offered in every cycle to
  // words that the last twelve shapes read, and history writes among them.
  // +round_trip=N sets the fetch unit's round trip (16 cycles unless given).
  task automatic test_write_stream();
    int round_trip;
    round_trip = 16;
    void'($value$plusargs("round_trip=%d", round_trip));
    set_fetch(round_trip, round_trip, 14, 14);
    bring_up(16'h0100, 1023);
    shape_style = "full_open";
    write_rate_percent = 100;
    write_hist_percent = 30;
    write_target_percent = 90;
    recent_read_shapes = 12;
    measured_lanes(3000, 24, "write stream");
  endtask

  // The same lists with no writes while the host reads STATUS back to back,
  // each read raised in the csr_clk cycle after the last one's acknowledge
  task automatic test_status_reads();
    set_fetch(16, 16, 14, 14);
    bring_up(16'h0100, 1023);
    shape_style = "full_open";
    status_polling = 1;
    fork
      while (status_polling)
        csr_read_wait(ADDR_STATUS);
    join_none
    measured_lanes(3000, 24, "status reads");
    status_polling = 0;
  endtask

  task automatic test_regs();
    bring_up(16'h0010, 1023);

    // reset values and masks
    for (int a = 0; a < 32; a++)
      void'(queue_access(0, 8'(a), '0));
    void'(queue_access(0, 8'h20, '0));
    void'(queue_access(0, 8'h80, '0));
    void'(queue_access(0, 8'hFF, '0));
    void'(queue_access(1, ADDR_ID, 32'hFFFF_FFFF));
    void'(queue_access(1, ADDR_STATUS, 32'hFFFF_FFFF));
    void'(queue_access(1, 8'h07, 32'hFFFF_FFFF));
    void'(queue_access(1, 8'hFF, 32'hFFFF_FFFF));
    void'(queue_access(1, ADDR_LAMBDA, 32'hFFFF_FFFF));
    void'(queue_access(0, ADDR_LAMBDA, '0));
    void'(queue_access(1, ADDR_RATE + 8'd9, 32'hFFFF_FFFF));
    void'(queue_access(0, ADDR_RATE + 8'd9, '0));
    void'(queue_access(1, ADDR_CTRL, 32'hFFFF_FEF5));
    for (int a = 0; a < 32; a++)
      void'(queue_access(0, 8'(a), '0));
    csr_write_wait(ADDR_CTRL, 32'h0000_000F);
    csr_write_wait(ADDR_LAMBDA, 32'h0000_0040);

    // lambda and rates rewritten back to back during traffic
    write_rate_percent = 15;
    write_hist_percent = 40;
    shapes_to_send = 1000;
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0)
        csr_write_wait(ADDR_LAMBDA, 32'(random_range(0, 4095)));
      else
        csr_write_wait(ADDR_RATE + 8'(random_range(0, 5)), 32'(random_range(0, 4095)));
      if (i % 8 == 7)
        csr_read_wait(ADDR_STATUS);
    end
    shapes_to_send = 0;
    wait_shapes_sent(6000);

    // one lane, with lambda and rates written just after each acceptance
    drain(1000);
    csr_write_wait(ADDR_CTRL, 32'h0000_0001);
    shapes_to_send = 1000;
    for (int i = 0; i < 12; i++) begin
      int serial;
      serial = shape_serial;
      while (shape_serial == serial)
        wait_cycles(1);
      if (i % 2 == 0)
        csr_write_wait(ADDR_LAMBDA, 32'(random_range(256, 4095)));
      else
        csr_write_wait(ADDR_RATE + 8'(random_range(0, 5)), 32'(random_range(256, 4095)));
    end
    shapes_to_send = 0;
    wait_shapes_sent(2000);
    drain(1000);

    // each lane alone, shapes back to back
    write_rate_percent = 0;
    for (int l = 0; l < LANES; l++) begin
      int judged;
      csr_write_wait(ADDR_CTRL, 32'(1 << l));
      judged = entries_judged;
      stream(12, 1000);
      drain(1000);
      note($sformatf("lane %0d alone: %0d slot starts judged for a waiting shape", l, entries_judged - judged));
      if (entries_judged == judged)
        fail($sformatf("bench: no slot start of lane %0d alone was judged for a waiting shape", l));
    end
    csr_write_wait(ADDR_CTRL, 32'h0000_000F);

    // history clear during traffic
    write_rate_percent = 15;
    shapes_to_send = 60;
    wait_cycles(100);
    clear_history();
    csr_read_wait(ADDR_CTRL);
    wait_shapes_sent(4000);

    // lanes disabled during traffic
    shapes_to_send = 80;
    wait_cycles(60);
    csr_write_wait(ADDR_CTRL, 32'h0000_0006);
    wait_cycles(300);
    csr_write_wait(ADDR_CTRL, 32'h0000_0001);
    wait_shapes_sent(4000);
    drain(1000);

    // every lane disabled holds shapes back
    csr_write_wait(ADDR_CTRL, 32'h0000_0000);
    shapes_to_send = 1;
    wait_cycles(120);
    if (shapes_to_send != 1)
      fail("shape accepted with every lane disabled");
    csr_write_wait(ADDR_CTRL, 32'h0000_000E);
    wait_shapes_sent(400);
    drain(1000);

    // lane_enable changed on shapes accepted in the cycle of the write
    churn_lane_enable(24);
    drain(1000);

    // one shape at a time takes the lowest enabled lane
    one_at_a_time = 1;
    stream(6, 2000);
    csr_write_wait(ADDR_CTRL, 32'h0000_000F);
    stream(6, 2000);
    one_at_a_time = 0;
    drain(1000);
    csr_read_wait(ADDR_STATUS);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    max_cycles = 30000;
    errors = 0;
    cycle = 0;
    armed = 0;
    in_reset = 0;
    reset_edge = -100;
    release_edge = -100;
    release_time = 0.0;
    finishing = 0;
    model = new();
    stim = new();
    picture = new(PICTURE_VARIED, $urandom);
    stim.make_source_picture(PICTURE_VARIED);
    stim.source_random_words = 0;
    stim.make_pool(24, 15);
    set_fetch(12, 16, 2, 6);
    shape_style = "normal";
    ready_mode = "high";
    next_res_ready = 1;
    next_rst_n = 0;
    next_csr_rst_n = 0;
    last_ready_low = -1;
    last_shape_beat = -1;
    for (int l = 0; l < LANES; l++) begin
      last_not_busy[l] = 0;
      last_not_idle[l] = 0;
      last_channel_busy[l] = 0;
      extra_credits[l] = 0;
    end
    for (int n = 0; n < 16; n++) begin
      nibble_owner[n] = null;
      nibble_reserved[n] = 0;
      tag_generation[n] = 4'(n * 5);
    end
    csr_first_after_reset = -1;
    sole_lane = -1;
    sole_lane_since = 0;
    last_store_traffic = 0;
    last_accept_cycle = -1;
    last_accept_offer_since = 0;
    shape_offer_since = 0;
    entries_judged = 0;
    recent_read_shapes = 1;
    status_polling = 0;
    finish_bound = 0;
    finish_count = 0;
    $display("mrg_tb test=%s seed=%0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "one_lane": test_one_lane();
      "idle": test_idle();
      "rst_core": test_rst_core();
      "rst_csr": test_rst_csr();
      "short_lists": test_short_lists();
      "costs": test_costs();
      "slow_fetch": test_slow_fetch();
      "rt19": test_rt19();
      "skew": test_skew();
      "stalls": test_stalls();
      "regs": test_regs();
      "handoff": test_handoff();
      "lane_rate": test_lane_rate();
      "write_stream": test_write_stream();
      "status_reads": test_status_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
