// One ranking lane: list build, reference requests, template sort, prediction scoring and best four.
module mrg_lane #(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0,
  // verilator lint_on UNUSEDPARAM
  parameter int REF_CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         quiet,
  output logic         open,
  output logic         open_ahead,
  output logic         entry_late,
  output logic         slot_start,
  input  logic         shape_valid,
  input  logic         shape_held,     // the dispatcher holds a shape for some lane
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  shape_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]  shape_lambda,
  input  logic [119:0] shape_rates,
  input  logic [509:0] shape_hist,
  input  logic [5:0]   shape_hist_valid,
  input  logic         src_hold,
  input  logic         col_hold,
  output logic [8:0]   mo_pend,
  output logic [89:0]  mo_pend_addr,
  output logic         src_pend,
  output logic         col_pend,
  output logic         mo_req,
  output logic [9:0]   mo_addr,
  input  logic         mo_gnt,
  input  logic         mo_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] mo_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         col_req,
  output logic [7:0]   col_addr,
  input  logic         col_gnt,
  input  logic         col_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  col_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         src_req,
  output logic [8:0]   src_addr,
  input  logic         src_gnt,
  input  logic         src_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] src_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ref_req_valid,
  output logic [63:0]  ref_req_data,
  input  logic         ref_req_credit,
  input  logic         ref_rsp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [167:0] ref_rsp_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         rs_valid,
  output logic [255:0] rs_beat0,
  output logic [255:0] rs_beat1,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rs_take0,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         rs_take1,
  output logic         busy
);

  function automatic int width_for(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int CREDIT_WIDTH = width_for(REF_CREDITS);
  localparam logic [CREDIT_WIDTH-1:0] CREDITS_FULL = CREDIT_WIDTH'(REF_CREDITS);
  localparam int QUEUE_DEPTH = 6;

  // Shape state of one stage
  typedef struct packed {
    logic             shape;
    logic [7:0]       tag;
    logic [15:0]      geometry;
    logic [3:0]       length;
    logic [15:0]      lambda;
    logic [119:0]     rates;
    logic [9:0][84:0] motion;
    logic [3:0][39:0] template_samples;
    logic [3:0][79:0] prediction_samples;
  } stage_t;

  // Request fields of the scored vector
  function automatic logic [32:0] scored_vector(input logic [80:0] motion);
    logic [32:0] fields;
    if (motion[80]) begin
      fields = {1'b0, motion[75:72], 14'(motion[35:18] >> 4), 14'(motion[17:0] >> 4)};
    end else begin
      fields = {1'b1, motion[79:76], 14'(motion[71:54] >> 4), 14'(motion[53:36] >> 4)};
    end
    return fields;
  endfunction

  // ROOT CLOCK GATE
  // The root gate clocks only the lane's control registers. Stage gates sit on
  // the core clock beside it rather than below it, so that no register is more
  // than one gate from the root.
  logic lane_clock;

  mrg_clock_gate root_gate (
    .clk     (clk),
    .enable  (busy | shape_valid | rst),
    .scan_en (scan_en),
    .gclk    (lane_clock)
  );

  // CREDITS
  // The counter runs on the ungated clock because a credit can return while the
  // lane's gate is closed. A credit captured in the last cycle may be spent at
  // once, which limits the lane's share of the credit loop to its two port flops.
  logic                    credit_return;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_spent;
  logic                    credit_available;
  logic                    request_issue;

  assign credits_spent = credits - {{(CREDIT_WIDTH-1){1'b0}}, request_issue};
  assign credit_available = (credits != '0) | credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits <= CREDITS_FULL;
    end else begin
      credit_return <= ref_req_credit;
      if (credit_return && (credits_spent != CREDITS_FULL)) begin
        credits <= credits_spent + 1'b1;
      end else begin
        credits <= credits_spent;
      end
    end
  end

  // SLOT CONTROL
  // A shape may also enter an empty list stage in slot cycles 0 to 22, the
  // cycles in which the slot cannot yet end. The dispatcher registers its
  // ready and holds the shape for one cycle, or two when a history write
  // came with it, so it raises ready on open_ahead, which promises that the
  // lane still takes a shape two and three cycles later. In slot cycle 22,
  // with every request sent and the list build done, the slot ends in the
  // next cycle whatever res_ready and the fetch unit do, so the shape can be
  // called for then and enter in slot cycle 0. A slot that may end on a debt
  // sends its requests a cycle earlier and calls in slot cycle 21 instead.
  // A shape that enters after slot cycle 3 is late (entry_late), and the
  // dispatcher serves such a lane first; its list build may then run the
  // slot over, which the debt pays back, but the lane never goes a slot
  // without a shape while lanes starting together wait for transfers.
  localparam logic [4:0] ENTRY_CYCLES = 5'd23;

  // Each cycle that a slot runs over its 24 cycles adds one to the debt, up
  // to DEBT_LIMIT, and each following slot may then end at 23 cycles until it
  // is paid, so that a lane keeps one shape every 24 cycles on average. The
  // requests of a slot still fit in 23.
  localparam logic [4:0] DEBT_LIMIT = 5'd31;

  logic       list_valid;
  logic       template_valid;
  logic       prediction_valid;
  logic [4:0] slot_cycle;
  logic       slot_parity;
  logic       next_shape;
  logic       idle;
  logic       template_done;
  logic       prediction_done;
  logic       tail_done;
  logic       advance_ok;
  logic       advance;
  logic       late_entry;
  logic       slot_over;
  logic [4:0] slot_debt;
  logic       expecting;
  logic       sorter_busy;
  logic [1:0] results_owed;

  logic [3:0]  burst_valid;
  logic [3:0]  burst_prediction;
  logic [3:0]  burst_epoch;

  assign expecting = burst_valid != '0;
  assign idle = ~list_valid & ~template_valid & ~prediction_valid & ~expecting;
  assign tail_done = (burst_valid & burst_prediction & (burst_epoch ^ {4{slot_parity}})) == '0;
  assign slot_over = (slot_cycle >= 5'd23) | ((slot_cycle == 5'd22) & (slot_debt != '0));
  assign late_entry = ~list_valid & (slot_cycle < ENTRY_CYCLES);

  // The advance loads every stage register of the lane, so it is built from
  // registered copies of its terms (ADVANCE TERMS below), each equal to the
  // term it copies in every cycle after reset. The slot ends on the same
  // cycle as with the terms themselves.
  logic       slot_over_q;
  logic       source_done_q;
  logic       template_done_q;
  logic       prediction_done_q;
  logic       tail_done_q;
  logic       idle_q;
  logic       list_done;

  assign advance_ok = slot_over_q & (~list_valid | (list_done & source_done_q)) & template_done_q & prediction_done_q & tail_done_q;
  assign advance = (advance_ok & ~idle_q) | (shape_valid & idle_q);

  // The stage registers load on stage_shift, the advance of a lane that holds
  // a shape. Their gates are open only while a stage is valid, and then the
  // lane is not idle and the two are equal, so the dispatcher's choice of
  // lane (shape_valid) stays off this fanout.
  logic       stage_shift;

  assign stage_shift = advance_ok & ~idle_q;
  assign open = advance_ok | idle | late_entry;
  assign open_ahead = advance_ok
                    | idle
                    | (~list_valid & (slot_cycle < ENTRY_CYCLES - 5'd3))
                    | (((slot_cycle == 5'd22) | ((slot_cycle == 5'd21) & (slot_debt != '0)))
                       & (~list_valid | (list_done & source_done_q)) & template_done & prediction_done & tail_done);
  // Open for a late shape, from registers alone, so that the dispatcher's
  // lane choice stays off the slot-end terms. Every lane that is open but
  // not open ahead is late.
  assign entry_late = ~list_valid & ~idle & (slot_cycle >= 5'd4) & (slot_cycle < ENTRY_CYCLES);
  assign slot_start = advance;
  assign busy = ~idle | (results_owed != 2'd0) | (credits != CREDITS_FULL) | sorter_busy;

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      list_valid <= 1'b0;
      template_valid <= 1'b0;
      prediction_valid <= 1'b0;
      slot_cycle <= 5'd31;
      slot_debt <= '0;
      slot_parity <= 1'b0;
      next_shape <= 1'b0;
    end else begin
      if (advance & idle) begin
        slot_debt <= '0;
      end else if (advance & (slot_cycle == 5'd22)) begin
        slot_debt <= slot_debt - 5'd1;
      end else if (~advance & ~idle & (slot_cycle >= 5'd23) & (slot_debt != DEBT_LIMIT)) begin
        slot_debt <= slot_debt + 5'd1;
      end
      if (advance) begin
        list_valid <= shape_valid;
        template_valid <= list_valid;
        prediction_valid <= template_valid;
        slot_cycle <= '0;
        slot_parity <= ~slot_parity;
      end else begin
        if (shape_valid) begin
          list_valid <= 1'b1;
        end
        if (slot_cycle != 5'd31) begin
          slot_cycle <= slot_cycle + 5'd1;
        end
      end
      if (shape_valid) begin
        next_shape <= ~next_shape;
      end
    end
  end

  // LIST STAGE
  logic         list_shape;
  logic [7:0]   list_tag;
  logic [15:0]  list_geometry;
  logic [15:0]  list_lambda;
  logic [119:0] list_rates;
  logic         list_fields_clock;

  // The dispatcher's choice of lane is too deep for a gate enable, so the gate
  // opens while any shape is held and the registers load only for this lane.
  mrg_clock_gate list_fields_gate (
    .clk     (clk),
    .enable  (shape_held | rst),
    .scan_en (scan_en),
    .gclk    (list_fields_clock)
  );

  always_ff @(posedge list_fields_clock) begin
    if (shape_valid | rst) begin
      list_shape <= next_shape;
      list_tag <= shape_data[23:16];
      list_geometry <= shape_data[15:0];
      list_lambda <= shape_lambda;
      list_rates <= shape_rates;
    end
  end

  logic [9:0][84:0] list_motion;
  logic [3:0]       list_length;

  mrg_list builder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (shape_valid),
    .start_held    (shape_held),
    .geometry      (shape_data[15:0]),
    .left_ok       (shape_data[24]),
    .above_ok      (shape_data[25]),
    .max_cands     (shape_data[29:26]),
    .history       (shape_hist),
    .history_valid (shape_hist_valid),
    .mo_req        (mo_req),
    .mo_addr       (mo_addr),
    .mo_gnt        (mo_gnt),
    .mo_rvalid     (mo_rvalid),
    .mo_rdata      (mo_rdata[84:0]),
    .mo_pend       (mo_pend),
    .mo_pend_addr  (mo_pend_addr),
    .col_hold      (col_hold),
    .col_req       (col_req),
    .col_addr      (col_addr),
    .col_gnt       (col_gnt),
    .col_rvalid    (col_rvalid),
    .col_rdata     (col_rdata[41:0]),
    .col_pend      (col_pend),
    .entry         (list_motion),
    .count         (list_length),
    .done          (list_done)
  );

  // SOURCE READ ADDRESSES
  // Reads 0 to 3 fetch the template row and column entries from bank 1, and
  // reads 4 to 7 the prediction blocks of the four quadrants from bank 0.
  logic [3:0]      list_x;
  logic [3:0]      list_y;
  logic [4:0]      list_width;
  logic [4:0]      list_height;
  logic [3:0]      half_width;
  logic [3:0]      half_height;
  logic [2:0]      quarter_width;
  logic [2:0]      quarter_height;
  logic [3:0]      above_middle;
  logic [3:0]      left_middle;
  logic [7:0][8:0] source_table;
  logic [3:0][1:0] source_entry;

  assign list_x = list_geometry[3:0];
  assign list_y = list_geometry[7:4];
  assign list_width = {1'b0, list_geometry[11:8]} + 5'd1;
  assign list_height = {1'b0, list_geometry[15:12]} + 5'd1;
  assign half_width = 4'(list_width >> 1);
  assign half_height = 4'(list_height >> 1);
  assign quarter_width = 3'(list_width >> 2);
  assign quarter_height = 3'(list_height >> 2);
  assign above_middle = list_x + half_width;
  assign left_middle = list_y + half_height;

  function automatic logic [8:0] row_word(input logic [3:0] column, input logic [3:0] row);
    logic [7:0] word;
    if (row == 4'd0) begin
      word = 8'd192 + {4'd0, column / 4'd3};
    end else begin
      word = 8'd6 * {4'd0, row - 4'd1} + {4'd0, column / 4'd3};
    end
    return {1'b1, word};
  endfunction

  function automatic logic [8:0] column_word(input logic [3:0] column, input logic [3:0] row);
    logic [7:0] word;
    if (column == 4'd0) begin
      word = 8'd198 + {4'd0, row / 4'd3};
    end else begin
      word = 8'd96 + 8'd6 * {4'd0, column - 4'd1} + {4'd0, row / 4'd3};
    end
    return {1'b1, word};
  endfunction

  function automatic logic [1:0] word_entry(input logic [3:0] position);
    return 2'(position % 4'd3);
  endfunction

  assign source_table[0] = row_word(list_x, list_y);
  assign source_table[1] = row_word(above_middle, list_y);
  assign source_table[2] = column_word(list_x, list_y);
  assign source_table[3] = column_word(list_x, left_middle);
  assign source_entry[0] = word_entry(list_x);
  assign source_entry[1] = word_entry(above_middle);
  assign source_entry[2] = word_entry(list_y);
  assign source_entry[3] = word_entry(left_middle);

  for (genvar q = 0; q < 4; q++) begin : gen_quadrant
    logic [3:0] block_x;
    logic [3:0] block_y;

    assign block_x = list_x + ((q % 2 == 1) ? half_width : 4'd0) + {1'b0, quarter_width};
    assign block_y = list_y + ((q / 2 == 1) ? half_height : 4'd0) + {1'b0, quarter_height};
    assign source_table[4+q] = {1'b0, block_y, block_x};
  end

  // SOURCE READS
  // The next read address is kept in a register, first loaded in the cycle
  // after a shape arrives.
  logic [3:0]  source_next;
  logic [3:0]  source_following;
  logic        source_primed;
  logic [8:0]  source_address;
  logic        source_granted;
  logic [1:0]  source_flight;
  logic [2:0]  source_first_read;
  logic [2:0]  source_second_read;
  logic        source_done;

  assign source_following = source_next + 4'd1;
  assign src_req = list_valid & source_primed & (source_next != 4'd8) & ~src_hold;
  assign src_addr = {9{src_req}} & source_address;
  assign src_pend = list_valid & (source_next != 4'd8);
  assign source_granted = src_req & src_gnt;
  assign source_done = (source_next == 4'd8) & (source_flight == 2'b00);

  always_ff @(posedge lane_clock) begin
    if (source_granted) begin
      source_address <= source_table[source_following[2:0]];
    end else begin
      source_address <= source_table[source_next[2:0]];
    end
    source_first_read <= source_next[2:0];
    source_second_read <= source_first_read;
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      source_next <= 4'd8;
      source_primed <= 1'b0;
      source_flight <= 2'b00;
    end else begin
      source_flight <= {source_flight[0], source_granted};
      if (shape_valid) begin
        source_next <= '0;
        source_primed <= 1'b0;
      end else begin
        source_primed <= 1'b1;
        if (source_granted) begin
          source_next <= source_following;
        end
      end
    end
  end

  // SOURCE SAMPLES
  logic [3:0][39:0] list_template_samples;
  logic [3:0][79:0] list_prediction_samples;
  logic [39:0]      arriving_entry;
  logic [1:0]       arriving_position;

  assign arriving_position = source_entry[source_second_read[1:0]];
  assign arriving_entry = src_rdata[40*arriving_position +: 40];

  for (genvar r = 0; r < 4; r++) begin : gen_template_samples
    localparam logic [2:0] READ = r;
    logic        samples_clock;
    logic [39:0] samples;

    mrg_clock_gate samples_gate (
      .clk     (clk),
      .enable  ((src_rvalid & (source_second_read == READ)) | rst),
      .scan_en (scan_en),
      .gclk    (samples_clock)
    );

    always_ff @(posedge samples_clock) begin
      samples <= arriving_entry;
    end

    assign list_template_samples[r] = samples;
  end

  // Rows 0 and 2 of a bank 0 word
  for (genvar q = 0; q < 4; q++) begin : gen_prediction_samples
    localparam logic [2:0] READ = 4 + q;
    logic        samples_clock;
    logic [79:0] samples;

    mrg_clock_gate samples_gate (
      .clk     (clk),
      .enable  ((src_rvalid & (source_second_read == READ)) | rst),
      .scan_en (scan_en),
      .gclk    (samples_clock)
    );

    always_ff @(posedge samples_clock) begin
      samples <= {src_rdata[119:80], src_rdata[39:0]};
    end

    assign list_prediction_samples[q] = samples;
  end

  // STAGE SHIFT
  stage_t       list_stage;
  stage_t       template_stage;
  stage_t       prediction_stage;
  logic [3:0][79:0] tail_samples;
  logic         template_clock;
  logic         prediction_clock;
  logic         tail_clock;

  assign list_stage.shape = list_shape;
  assign list_stage.tag = list_tag;
  assign list_stage.geometry = list_geometry;
  assign list_stage.length = list_length;
  assign list_stage.lambda = list_lambda;
  assign list_stage.rates = list_rates;
  assign list_stage.motion = list_motion;
  assign list_stage.template_samples = list_template_samples;
  assign list_stage.prediction_samples = list_prediction_samples;

  // A stage advances only at the end of its slot, so its gate opens on the
  // registered slot count and the registers load on stage_shift, which is
  // too deep for a gate enable.
  mrg_clock_gate template_gate (
    .clk     (clk),
    .enable  ((slot_over & list_valid) | rst),
    .scan_en (scan_en),
    .gclk    (template_clock)
  );

  mrg_clock_gate prediction_gate (
    .clk     (clk),
    .enable  ((slot_over & template_valid) | rst),
    .scan_en (scan_en),
    .gclk    (prediction_clock)
  );

  mrg_clock_gate tail_gate (
    .clk     (clk),
    .enable  ((slot_over & prediction_valid) | rst),
    .scan_en (scan_en),
    .gclk    (tail_clock)
  );

  always_ff @(posedge template_clock) begin
    if (stage_shift | rst) begin
      template_stage <= list_stage;
    end
  end

  always_ff @(posedge prediction_clock) begin
    if (stage_shift | rst) begin
      prediction_stage <= template_stage;
    end
  end

  always_ff @(posedge tail_clock) begin
    if (stage_shift | rst) begin
      tail_samples <= prediction_stage.prediction_samples;
    end
  end

  // REQUEST SCHEDULE
  // Prediction requests follow the template requests and are timed so that
  // the last leaves in slot cycle 21, or 20 while a debt lasts. Each waits
  // for its sorted position.
  logic [3:0] template_next;
  logic [9:0] template_select;
  logic [3:0] prediction_next;
  logic [5:0] prediction_place;
  logic [2:0] prediction_count;
  logic [3:0] prediction_total;
  logic       prediction_due;
  logic       prediction_settled;
  logic       burst_room;
  logic       candidate_room;
  logic       template_issue;
  logic       prediction_issue;
  logic       template_start;
  logic       prediction_start;
  logic       candidate_push;

  assign template_done = ~template_valid | (template_next == template_stage.length);
  assign prediction_count = (prediction_stage.length > 4'd6) ? 3'd6 : prediction_stage.length[2:0];
  assign prediction_total = {prediction_count, 1'b0};
  assign prediction_done = ~prediction_valid | (prediction_next == prediction_total);
  assign prediction_due = ({1'b0, slot_cycle} + {2'd0, prediction_total} + {5'd0, slot_debt != '0}) >= (6'd22 + {2'd0, prediction_next});

  assign template_issue = template_valid & ~template_done & credit_available & ((template_next != 4'd0) | burst_room);
  assign prediction_issue = prediction_valid & ~prediction_done & template_done & prediction_due & prediction_settled & credit_available & ((prediction_next != 4'd0) | (burst_room & (results_owed != 2'd2))) & (prediction_next[0] | candidate_room);
  assign request_issue = template_issue | prediction_issue;
  assign template_start = template_issue & (template_next == 4'd0);
  assign prediction_start = prediction_issue & (prediction_next == 4'd0);
  assign candidate_push = prediction_issue & ~prediction_next[0];

  // Next entry and sorted position
  always_ff @(posedge lane_clock) begin
    if (rst | advance) begin
      template_next <= '0;
      template_select <= 10'd1;
      prediction_next <= '0;
      prediction_place <= 6'd1;
    end else begin
      if (template_issue) begin
        template_next <= template_next + 4'd1;
        template_select <= {template_select[8:0], 1'b0};
      end
      if (prediction_issue) begin
        prediction_next <= prediction_next + 4'd1;
      end
      if (prediction_issue & prediction_next[0]) begin
        prediction_place <= {prediction_place[4:0], 1'b0};
      end
    end
  end

  // SORTED ORDER
  // Each shape parity keeps its own six settled positions, one-hot over the
  // merge index. The order of a shape then stays put while the sorter fills
  // with the next shape.
  logic [9:0]      settled;
  logic [9:0][3:0] settled_index;
  logic [9:0]      settled_shape;
  logic [5:0][9:0] even_order;
  logic [5:0][9:0] odd_order;
  logic [5:0]      even_ready;
  logic [5:0]      odd_ready;
  logic [5:0][9:0] prediction_order;
  logic [5:0]      prediction_ready;
  logic [9:0]      prediction_choice;

  always_ff @(posedge lane_clock) begin
    for (int j = 0; j < 6; j++) begin
      if (settled[j] & ~settled_shape[j]) begin
        even_order[j] <= 10'd1 << settled_index[j];
      end
      if (settled[j] & settled_shape[j]) begin
        odd_order[j] <= 10'd1 << settled_index[j];
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      even_ready <= '0;
      odd_ready <= '0;
    end else begin
      for (int j = 0; j < 6; j++) begin
        if (template_start & ~template_stage.shape) begin
          even_ready[j] <= 1'b0;
        end
        if (template_start & template_stage.shape) begin
          odd_ready[j] <= 1'b0;
        end
        if (settled[j] & ~settled_shape[j]) begin
          even_ready[j] <= 1'b1;
        end
        if (settled[j] & settled_shape[j]) begin
          odd_ready[j] <= 1'b1;
        end
      end
    end
  end

  assign prediction_order = prediction_stage.shape ? odd_order : even_order;
  assign prediction_ready = prediction_stage.shape ? odd_ready : even_ready;
  assign prediction_settled = (prediction_place & prediction_ready) != '0;

  always_comb begin
    prediction_choice = '0;
    for (int j = 0; j < 6; j++) begin
      prediction_choice = prediction_choice | ({10{prediction_place[j]}} & prediction_order[j]);
    end
  end

  // REQUEST WORD
  logic [9:0][84:0]  template_motion;
  logic [9:0][84:0]  prediction_list;
  logic [9:0][11:0]  prediction_rates;
  logic [84:0]       template_entry;
  logic [84:0]       prediction_motion;
  logic [11:0]       prediction_rate;
  logic [3:0]        prediction_index;
  logic [80:0]       issue_motion;
  logic [3:0]        issue_tag;
  logic [15:0]       issue_geometry;
  logic [3:0]        issue_index;
  logic [1:0]        issue_kind;
  logic              request_clock;

  assign template_motion = template_stage.motion;
  assign prediction_list = prediction_stage.motion;
  assign prediction_rates = prediction_stage.rates;

  always_comb begin
    template_entry = '0;
    prediction_motion = '0;
    prediction_rate = '0;
    prediction_index = '0;
    for (int k = 0; k < 10; k++) begin
      template_entry = template_entry | ({85{template_select[k]}} & template_motion[k]);
      prediction_motion = prediction_motion | ({85{prediction_choice[k]}} & prediction_list[k]);
      prediction_rate = prediction_rate | ({12{prediction_choice[k]}} & prediction_rates[k]);
      prediction_index = prediction_index | ({4{prediction_choice[k]}} & 4'(k));
    end
  end

  // Template or prediction request
  assign issue_motion = template_done ? 81'(prediction_motion) : 81'(template_entry);
  assign issue_tag = template_done ? prediction_stage.tag[3:0] : template_stage.tag[3:0];
  assign issue_geometry = template_done ? prediction_stage.geometry : template_stage.geometry;
  assign issue_index = template_done ? prediction_index : template_next;
  assign issue_kind = template_done ? {prediction_next[0], ~prediction_next[0]} : 2'd0;

  mrg_clock_gate request_gate (
    .clk     (clk),
    .enable  (request_issue | rst),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    ref_req_data <= {5'd0, issue_tag, issue_index, issue_geometry, issue_kind, scored_vector(issue_motion)};
  end

  // The raw reset stops the port alone. Requests issued inside in the cycles before the tree
  // stage arrives are lost with the rest of the lane state, so the deep issue logic sees only rst.
  always_ff @(posedge lane_clock) begin
    if (rst) begin
      ref_req_valid <= 1'b0;
    end else begin
      ref_req_valid <= request_issue & ~quiet;
    end
  end

  // OUTSTANDING REQUESTS
  // One entry for each burst in flight, the template requests of a shape or
  // its prediction requests. Beats return in request order and are counted
  // within the oldest burst. The epoch is the slot parity when the burst
  // started and shows whether its shape has since moved on one stage.
  logic [3:0][3:0] burst_length;
  logic [3:0]      burst_shape;
  logic [1:0]      burst_head;
  logic [1:0]      burst_tail;
  logic [3:0]      beat_count;
  logic            response_valid;
  logic            beat_last;
  logic            burst_pop;

  assign burst_room = ~burst_valid[burst_tail];
  assign beat_last = beat_count == (burst_length[burst_head] - 4'd1);
  assign burst_pop = response_valid & beat_last;

  always_ff @(posedge lane_clock) begin
    if (template_start | prediction_start) begin
      burst_prediction[burst_tail] <= prediction_start;
      burst_length[burst_tail] <= prediction_start ? prediction_total : template_stage.length;
      burst_epoch[burst_tail] <= slot_parity;
      burst_shape[burst_tail] <= prediction_start ? prediction_stage.shape : template_stage.shape;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      burst_valid <= '0;
      burst_head <= '0;
      burst_tail <= '0;
      beat_count <= '0;
    end else begin
      if (template_start | prediction_start) begin
        burst_valid[burst_tail] <= 1'b1;
        burst_tail <= burst_tail + 2'd1;
      end
      if (burst_pop) begin
        burst_valid[burst_head] <= 1'b0;
        burst_head <= burst_head + 2'd1;
        beat_count <= '0;
      end else if (response_valid) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // ADVANCE TERMS
  // Each term of advance_ok is registered from the next state of the
  // registers that it reads, so that advance is a few gates from flops. The
  // next states below repeat the update rules of the slot control, request
  // schedule, source read and burst registers, without reset; the reset
  // values of the copies are those of the terms after reset. A stage length
  // is taken as loaded on every advance: where its gate stays closed, its
  // valid bit is clear and the length is not read.
  logic [4:0] slot_cycle_next;
  logic       list_valid_next;
  logic       template_valid_next;
  logic       prediction_valid_next;
  logic [3:0] template_next_next;
  logic [3:0] template_length_next;
  logic [3:0] prediction_next_next;
  logic [3:0] prediction_length_next;
  logic [2:0] prediction_count_next;
  logic [3:0] source_next_next;
  logic [1:0] source_flight_next;
  logic [3:0] burst_valid_next;
  logic [3:0] burst_prediction_next;
  logic [3:0] burst_epoch_next;
  logic       slot_parity_next;

  assign slot_cycle_next = advance ? 5'd0 : (slot_cycle != 5'd31) ? slot_cycle + 5'd1 : slot_cycle;
  assign list_valid_next = advance ? shape_valid : list_valid | shape_valid;
  assign template_valid_next = advance ? list_valid : template_valid;
  assign prediction_valid_next = advance ? template_valid : prediction_valid;
  assign template_next_next = advance ? 4'd0 : template_next + {3'd0, template_issue};
  assign template_length_next = advance ? list_length : template_stage.length;
  assign prediction_next_next = advance ? 4'd0 : prediction_next + {3'd0, prediction_issue};
  assign prediction_length_next = advance ? template_stage.length : prediction_stage.length;
  assign prediction_count_next = (prediction_length_next > 4'd6) ? 3'd6 : prediction_length_next[2:0];
  assign source_next_next = shape_valid ? 4'd0 : source_granted ? source_following : source_next;
  assign source_flight_next = {source_flight[0], source_granted};
  assign slot_parity_next = slot_parity ^ advance;

  always_comb begin
    burst_valid_next = burst_valid;
    burst_prediction_next = burst_prediction;
    burst_epoch_next = burst_epoch;
    if (template_start | prediction_start) begin
      burst_valid_next[burst_tail] = 1'b1;
      burst_prediction_next[burst_tail] = prediction_start;
      burst_epoch_next[burst_tail] = slot_parity;
    end
    if (burst_pop) begin
      burst_valid_next[burst_head] = 1'b0;
    end
  end

  // A slot that advances starts again at cycle 0, so its copy of slot_over
  // reads the debt only when the slot runs on.
  always_ff @(posedge lane_clock) begin
    if (rst) begin
      slot_over_q <= 1'b1;
      source_done_q <= 1'b1;
      template_done_q <= 1'b1;
      prediction_done_q <= 1'b1;
      tail_done_q <= 1'b1;
      idle_q <= 1'b1;
    end else begin
      slot_over_q <= (slot_cycle_next >= 5'd23) | ((slot_cycle_next == 5'd22) & ~advance & (slot_debt != '0));
      source_done_q <= (source_next_next == 4'd8) & (source_flight_next == 2'b00);
      template_done_q <= ~template_valid_next | (template_next_next == template_length_next);
      prediction_done_q <= ~prediction_valid_next | (prediction_next_next == {prediction_count_next, 1'b0});
      tail_done_q <= (burst_valid_next & burst_prediction_next & (burst_epoch_next ^ {4{slot_parity_next}})) == '0;
      idle_q <= ~list_valid_next & ~template_valid_next & ~prediction_valid_next & (burst_valid_next == '0);
    end
  end

  // Each copy equals its term in every cycle after the first reset. From a
  // random start reset_seen may begin high, which can only raise a false alarm
  // before the first reset.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  a_slot_over: assert property (@(posedge clk) disable iff (rst | ~reset_seen) slot_over_q == slot_over);
  a_source_done: assert property (@(posedge clk) disable iff (rst | ~reset_seen) source_done_q == source_done);
  a_template_done: assert property (@(posedge clk) disable iff (rst | ~reset_seen) template_done_q == template_done);
  a_prediction_done: assert property (@(posedge clk) disable iff (rst | ~reset_seen) prediction_done_q == prediction_done);
  a_tail_done: assert property (@(posedge clk) disable iff (rst | ~reset_seen) tail_done_q == tail_done);
  a_idle: assert property (@(posedge clk) disable iff (rst | ~reset_seen) idle_q == idle);
  a_stage_shift: assert property (@(posedge clk) disable iff (rst | ~reset_seen)
    ~(list_valid | template_valid | prediction_valid) | (stage_shift == advance));

  // RESPONSE CAPTURE
  logic [159:0] response_samples;
  logic         capture_clock;

  mrg_clock_gate capture_gate (
    .clk     (clk),
    .enable  (expecting | rst),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    response_samples <= ref_rsp_data[159:0];
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ref_rsp_valid;
    end
  end

  // SOURCE OPERAND
  // A beat's source samples are chosen in the cycle before it reaches the SAD
  // unit and held in a register beside the captured reference samples. The
  // choice reads the stages as they are before a slot advance in that cycle,
  // which is the same data that the stages hold after it: no beat of a
  // template burst from an earlier slot, or of a tail burst, is still due
  // when the slot advances.
  logic [1:0]   upcoming_burst;
  logic         upcoming_odd;
  logic         upcoming_prediction;
  logic         upcoming_current;
  logic [5:0]   upcoming_select;
  logic [159:0] upcoming_samples;
  logic [159:0] source_samples;
  logic         source_clock;

  always_comb begin
    upcoming_burst = burst_head;
    upcoming_odd = beat_count[0];
    if (burst_pop) begin
      upcoming_burst = burst_head + 2'd1;
      upcoming_odd = 1'b0;
    end else if (response_valid) begin
      upcoming_odd = ~beat_count[0];
    end
  end

  assign upcoming_prediction = burst_prediction[upcoming_burst];
  assign upcoming_current = burst_epoch[upcoming_burst] == slot_parity;

  assign upcoming_select[0] = ~upcoming_prediction & upcoming_current;
  assign upcoming_select[1] = ~upcoming_prediction & ~upcoming_current;
  assign upcoming_select[2] = upcoming_prediction & upcoming_current & ~upcoming_odd;
  assign upcoming_select[3] = upcoming_prediction & upcoming_current & upcoming_odd;
  assign upcoming_select[4] = upcoming_prediction & ~upcoming_current & ~upcoming_odd;
  assign upcoming_select[5] = upcoming_prediction & ~upcoming_current & upcoming_odd;

  assign upcoming_samples = ({160{upcoming_select[0]}} & template_stage.template_samples)
                          | ({160{upcoming_select[1]}} & prediction_stage.template_samples)
                          | ({160{upcoming_select[2]}} & prediction_stage.prediction_samples[1:0])
                          | ({160{upcoming_select[3]}} & prediction_stage.prediction_samples[3:2])
                          | ({160{upcoming_select[4]}} & tail_samples[1:0])
                          | ({160{upcoming_select[5]}} & tail_samples[3:2]);

  mrg_clock_gate source_gate (
    .clk     (clk),
    .enable  (expecting | rst),
    .scan_en (scan_en),
    .gclk    (source_clock)
  );

  always_ff @(posedge source_clock) begin
    source_samples <= upcoming_samples;
  end

  a_source_stages: assert property (@(posedge clk) disable iff (rst | ~reset_seen)
    ~stage_shift | ((burst_valid & (burst_epoch ^ {4{slot_parity}})) == '0));

  // SAD
  // Control beside each beat
  logic [7:0]  beat_side;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  middle_side;
  // verilator lint_on UNUSEDSIGNAL
  logic        middle_prediction;
  logic        middle_odd;
  logic [19:0] score_offset;
  logic        score_valid;
  logic [19:0] score_total;
  logic [7:0]  score_side;
  logic        score_prediction;
  logic [3:0]  score_beat;
  logic        score_first;
  logic        score_last;
  logic        score_shape;
  logic [19:0] head_term;

  assign beat_side = {burst_prediction[burst_head], beat_count, beat_count == 4'd0, beat_last, burst_shape[burst_head]};
  assign middle_prediction = middle_side[7];
  assign middle_odd = middle_side[3];
  assign {score_prediction, score_beat, score_first, score_last, score_shape} = score_side;

  // COST
  // A template beat leaves as its SAD alone. Prediction beat 0 adds its SAD to
  // the rate term, and beat 1 adds its own to beat 0's cost. That cost is still
  // in the SAD unit's output register, because the two prediction beats of a
  // candidate follow each other on the channel.
  assign score_offset = ~middle_prediction ? 20'd0 : middle_odd ? score_total : head_term;

  mrg_sad16 #(
    .SIDE_WIDTH (8)
  ) sad_unit (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (response_valid),
    .reference (response_samples),
    .source    (source_samples),
    .in_side     (beat_side),
    .middle_side (middle_side),
    .offset      (score_offset),
    .out_valid   (score_valid),
    .total       (score_total),
    .out_side    (score_side)
  );

  // TEMPLATE SORT
  mrg_sorter #(
    .CELLS       (10),
    .COST_WIDTH  (14),
    .INDEX_WIDTH (4)
  ) sorter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (score_valid & ~score_prediction),
    .in_cost       (score_total[13:0]),
    .in_index      (score_beat),
    .in_first      (score_first),
    .in_last       (score_last),
    .in_shape      (score_shape),
    .settled       (settled),
    .settled_index (settled_index),
    .settled_shape (settled_shape),
    .busy          (sorter_busy)
  );

  // CANDIDATE QUEUE
  // Holds each scored candidate from its first prediction request until its
  // cost is ranked.
  typedef struct packed {
    logic [84:0] motion;
    logic [3:0]  index;
    logic [7:0]  tag;
    logic [3:0]  length;
    logic        first;
    logic        last;
  } candidate_t;

  candidate_t                    arriving_candidate;
  candidate_t                    head;
  logic [QUEUE_DEPTH-1:0]        candidate_write;
  logic [QUEUE_DEPTH-1:0]        candidate_read;
  logic [QUEUE_DEPTH-1:0]        term_read;
  logic                          term_pop;
  logic [2:0]                    candidate_fill;
  logic                          candidate_pop;
  logic [QUEUE_DEPTH-1:0]        term_slot;
  logic                          term_write;
  logic [19:0]                   term_value;
  candidate_t [QUEUE_DEPTH-1:0]  candidate;
  logic [QUEUE_DEPTH-1:0][19:0]  candidate_term;

  assign candidate_room = (candidate_fill != 3'(QUEUE_DEPTH)) | candidate_pop;
  assign arriving_candidate.motion = prediction_motion;
  assign arriving_candidate.index = prediction_index;
  assign arriving_candidate.tag = prediction_stage.tag;
  assign arriving_candidate.length = prediction_stage.length;
  assign arriving_candidate.first = prediction_place[0];
  assign arriving_candidate.last = prediction_place[prediction_count - 3'd1];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_candidate
    logic        entry_clock;
    logic        term_clock;
    candidate_t  held;
    logic [19:0] term;

    mrg_clock_gate entry_gate (
      .clk     (clk),
      .enable  ((candidate_push & candidate_write[e]) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= arriving_candidate;
    end

    mrg_clock_gate term_gate (
      .clk     (clk),
      .enable  ((term_write & term_slot[e]) | rst),
      .scan_en (scan_en),
      .gclk    (term_clock)
    );

    always_ff @(posedge term_clock) begin
      term <= term_value;
    end

    assign candidate[e] = held;
    assign candidate_term[e] = term;
  end

  // The rate term is read one beat ahead of the rest of the entry, since a
  // candidate's beat 0 reaches the cost adder while the candidate before it is
  // still being ranked. Its read pointer moves on as each beat 0 leaves the
  // SAD unit.
  always_comb begin
    head = '0;
    head_term = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (candidate_read[e]) begin
        head = head | candidate[e];
      end
      if (term_read[e]) begin
        head_term = head_term | candidate_term[e];
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      candidate_write <= QUEUE_DEPTH'(1);
      candidate_read <= QUEUE_DEPTH'(1);
      term_read <= QUEUE_DEPTH'(1);
      candidate_fill <= '0;
    end else begin
      if (candidate_push) begin
        candidate_write <= {candidate_write[QUEUE_DEPTH-2:0], candidate_write[QUEUE_DEPTH-1]};
      end
      if (candidate_pop) begin
        candidate_read <= {candidate_read[QUEUE_DEPTH-2:0], candidate_read[QUEUE_DEPTH-1]};
      end
      if (term_pop) begin
        term_read <= {term_read[QUEUE_DEPTH-2:0], term_read[QUEUE_DEPTH-1]};
      end
      candidate_fill <= candidate_fill + {2'd0, candidate_push} - {2'd0, candidate_pop};
    end
  end

  // RATE TERM
  // Formed in the two cycles after the first prediction request, well before
  // its beat returns. The product is split in two 16x6 halves.
  logic                   operand_valid;
  logic [15:0]            operand_lambda;
  logic [11:0]            operand_rate;
  logic [QUEUE_DEPTH-1:0] operand_slot;
  logic                   product_valid;
  logic [21:0]            product_low;
  logic [21:0]            product_high;
  logic [QUEUE_DEPTH-1:0] product_slot;
  logic [27:0]            term_total;
  logic                   operand_clock;
  logic                   product_clock;

  mrg_clock_gate operand_gate (
    .clk     (clk),
    .enable  (candidate_push | rst),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_lambda <= prediction_stage.lambda;
    operand_rate <= prediction_rate;
    operand_slot <= candidate_write;
  end

  mrg_clock_gate product_gate (
    .clk     (clk),
    .enable  (operand_valid | rst),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_low <= {6'd0, operand_lambda} * {16'd0, operand_rate[5:0]};
    product_high <= {6'd0, operand_lambda} * {16'd0, operand_rate[11:6]};
    product_slot <= operand_slot;
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= candidate_push;
      product_valid <= operand_valid;
    end
  end

  assign term_total = {6'd0, product_low} + {product_high, 6'd0} + 28'd8;
  assign term_value = (term_total[27:24] != 4'd0) ? 20'hFFFFF : 20'(term_total >> 4);
  assign term_write = product_valid;
  assign term_slot = product_slot;

  // RANKING
  // The ranker compares the registered cost of beat 1. The result registers
  // load from the ranker's own registers in a later cycle, so neither the cost
  // adder nor the result load shares the cycle of the compare and insert.
  logic              rank_insert;
  logic [3:0][109:0] rank_entry;
  logic [7:0]        rank_tag;
  logic [3:0]        rank_length;
  logic              rank_clock;

  assign rank_insert = score_valid & score_prediction & score_beat[0];
  assign candidate_pop = rank_insert;
  assign term_pop = score_valid & score_prediction & ~score_beat[0];

  mrg_rank4 ranker (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .insert  (rank_insert),
    .first   (head.first),
    .cost    (score_total),
    .index   (head.index),
    .motion  (head.motion),
    .entry   (rank_entry)
  );

  mrg_clock_gate rank_gate (
    .clk     (clk),
    .enable  (rank_insert | rst),
    .scan_en (scan_en),
    .gclk    (rank_clock)
  );

  always_ff @(posedge rank_clock) begin
    rank_tag <= head.tag;
    rank_length <= head.length;
  end

  // RESULT
  // A finished ranking waits in the ranker until the result registers are
  // free. Prediction requests of a shape start only while fewer than two
  // results are owed, which frees the ranker before the next shape's first
  // cost.
  logic              finish;
  logic              ranked;         // a finished ranking waits in the ranker
  logic              result_load;
  logic [7:0]        result_tag;
  logic [3:0]        result_length;
  logic [2:0]        result_count;
  logic [3:0][109:0] result_entry;
  logic              result_clock;

  assign finish = rank_insert & head.last;
  assign result_load = ranked & ~rs_valid;

  mrg_clock_gate result_gate (
    .clk     (clk),
    .enable  (result_load | rst),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_tag <= rank_tag;
    result_length <= rank_length;
    result_entry <= rank_entry;
    if (rank_entry[3][109]) begin
      result_count <= 3'd4;
    end else if (rank_entry[2][109]) begin
      result_count <= 3'd3;
    end else if (rank_entry[1][109]) begin
      result_count <= 3'd2;
    end else begin
      result_count <= 3'd1;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      rs_valid <= 1'b0;
      ranked <= 1'b0;
      results_owed <= 2'd0;
    end else begin
      if (result_load) begin
        rs_valid <= 1'b1;
      end else if (rs_take1) begin
        rs_valid <= 1'b0;
      end
      if (finish) begin
        ranked <= 1'b1;
      end else if (result_load) begin
        ranked <= 1'b0;
      end
      results_owed <= results_owed + {1'b0, prediction_start} - {1'b0, rs_take1 & rs_valid};
    end
  end

  assign rs_beat0 = {10'd0, result_entry[1], 10'd0, result_entry[0], result_length, result_count, 1'b0, result_tag};
  assign rs_beat1 = {10'd0, result_entry[3], 10'd0, result_entry[2], result_length, result_count, 1'b1, result_tag};

endmodule
