// Merge list builder that reads neighbour and collocated motion and appends each unique candidate.
module mrg_list (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             start,
  input  logic             start_held,     // a shape is held for some lane
  input  logic [15:0]      geometry,
  input  logic             left_ok,
  input  logic             above_ok,
  input  logic [3:0]       max_cands,
  input  logic [509:0]     history,
  input  logic [5:0]       history_valid,

  output logic             mo_req,
  output logic [9:0]       mo_addr,
  input  logic             mo_gnt,
  input  logic             mo_rvalid,
  input  logic [84:0]      mo_rdata,
  output logic [8:0]       mo_pend,
  output logic [89:0]      mo_pend_addr,

  input  logic             col_hold,
  output logic             col_req,
  output logic [7:0]       col_addr,
  input  logic             col_gnt,
  input  logic             col_rvalid,
  input  logic [41:0]      col_rdata,
  output logic             col_pend,

  output logic [9:0][84:0] entry,
  output logic [3:0]       count,
  output logic             done
);

  localparam logic [1:0] PHASE_SPATIAL = 2'd0;
  localparam logic [1:0] PHASE_HISTORY = 2'd1;
  localparam logic [1:0] PHASE_PAIR = 2'd2;
  localparam logic [1:0] PHASE_FINISH = 2'd3;

  // MOTION HELPERS
  function automatic logic [84:0] canonical(input logic [84:0] motion);
    logic [84:0] result;
    result = motion;
    if (!motion[80]) begin
      result[35:0] = '0;
      result[75:72] = '0;
    end
    if (!motion[81]) begin
      result[71:36] = '0;
      result[79:76] = '0;
    end
    return result;
  endfunction

  function automatic logic readable(
    input logic signed [6:0] column,
    input logic signed [6:0] row,
    input logic              left,
    input logic              above
  );
    logic in_window;
    in_window = (column >= -7'sd16) && (column <= 7'sd15) && (row >= -7'sd16) && (row <= 7'sd15);
    return in_window && ((column >= 7'sd0) || left) && ((row >= 7'sd0) || above);
  endfunction

  function automatic logic [9:0] motion_address(input logic [4:0] column, input logic [4:0] row);
    logic [4:0] column_window;
    logic [4:0] row_window;
    logic [1:0] bank;
    column_window = column + 5'd16;
    row_window = row + 5'd16;
    bank = column_window[1:0] + {row_window[0], 1'b0};
    return {bank, row_window, column_window[4:2]};
  endfunction

  // Decoded as in the standard's reference software (convertMvFloatToFixed).
  // Every code with an exponent above 12 lies beyond 18 bits and saturates.
  function automatic logic [17:0] expand(input logic [9:0] component);
    logic [17:0] mantissa;
    logic [3:0]  exponent;
    logic [17:0] value;
    mantissa = {{12{component[5]}}, component[5:0]};
    exponent = component[9:6];
    if (exponent == 4'd0) begin
      value = mantissa;
    end else if (exponent > 4'd12) begin
      value = component[5] ? 18'h20000 : 18'h1ffff;
    end else begin
      mantissa[5] = ~component[5];
      value = mantissa << (exponent - 4'd1);
    end
    return value;
  endfunction

  function automatic logic [17:0] average(input logic [17:0] one, input logic [17:0] other);
    logic [18:0] total;
    total = {one[17], one} + {other[17], other} + 19'd1;
    return 18'(total >> 1);
  endfunction

  // NEIGHBOUR POSITIONS
  logic signed [6:0] shape_column;
  logic signed [6:0] shape_row;
  logic signed [6:0] shape_width;
  logic signed [6:0] shape_height;
  logic signed [6:0] column_left;
  logic signed [6:0] column_right;
  logic signed [6:0] column_beyond;
  logic signed [6:0] column_far;
  logic signed [6:0] row_bottom;
  logic signed [6:0] row_above;
  logic signed [6:0] row_below;
  logic signed [6:0] row_far;

  assign shape_column = {3'd0, geometry[3:0]};
  assign shape_row = {3'd0, geometry[7:4]};
  assign shape_width = {3'd0, geometry[11:8]} + 7'd1;
  assign shape_height = {3'd0, geometry[15:12]} + 7'd1;
  assign column_left = shape_column - 7'sd1;
  assign column_right = shape_column + shape_width - 7'sd1;
  assign column_beyond = shape_column + shape_width;
  assign column_far = shape_column - shape_width - 7'sd1;
  assign row_bottom = shape_row + shape_height - 7'sd1;
  assign row_above = shape_row - 7'sd1;
  assign row_below = shape_row + shape_height;
  assign row_far = shape_row - shape_height - 7'sd1;

  // A1, B1, B0, A0, B2, N1, N2, N3, N4
  logic [8:0]       start_readable;
  logic [8:0][9:0]  start_address;

  assign start_readable[0] = readable(column_left, row_bottom, left_ok, above_ok);
  assign start_readable[1] = readable(column_right, row_above, left_ok, above_ok);
  assign start_readable[2] = readable(column_beyond, row_above, left_ok, above_ok);
  assign start_readable[3] = readable(column_left, row_below, left_ok, above_ok);
  assign start_readable[4] = readable(column_left, row_above, left_ok, above_ok);
  assign start_readable[5] = readable(column_far, row_bottom, left_ok, above_ok);
  assign start_readable[6] = readable(column_right, row_far, left_ok, above_ok);
  assign start_readable[7] = readable(column_far, row_far, left_ok, above_ok);
  assign start_readable[8] = readable(column_beyond, row_far, left_ok, above_ok);

  assign start_address[0] = motion_address(column_left[4:0], row_bottom[4:0]);
  assign start_address[1] = motion_address(column_right[4:0], row_above[4:0]);
  assign start_address[2] = motion_address(column_beyond[4:0], row_above[4:0]);
  assign start_address[3] = motion_address(column_left[4:0], row_below[4:0]);
  assign start_address[4] = motion_address(column_left[4:0], row_above[4:0]);
  assign start_address[5] = motion_address(column_far[4:0], row_bottom[4:0]);
  assign start_address[6] = motion_address(column_right[4:0], row_far[4:0]);
  assign start_address[7] = motion_address(column_far[4:0], row_far[4:0]);
  assign start_address[8] = motion_address(column_beyond[4:0], row_far[4:0]);

  // COLLOCATED POSITIONS
  logic [4:0] beyond_column;
  logic [4:0] beyond_row;
  logic [3:0] middle_column;
  logic [3:0] middle_row;
  logic [7:0] start_first_collocated;
  logic [7:0] start_second_collocated;

  assign beyond_column = {1'b0, geometry[3:0]} + {1'b0, geometry[11:8]} + 5'd1;
  assign beyond_row = {1'b0, geometry[7:4]} + {1'b0, geometry[15:12]} + 5'd1;
  assign middle_column = geometry[3:0] + 4'(shape_width >> 1);
  assign middle_row = geometry[7:4] + 4'(shape_height >> 1);
  assign start_first_collocated = {4'(beyond_row >> 1), 4'(beyond_column >> 1)};
  assign start_second_collocated = {1'b0, 3'(middle_row >> 1), 1'b0, 3'(middle_column >> 1)};

  // SHAPE REGISTERS
  logic [509:0]      history_store;
  logic [3:0]        limit;
  logic [8:0][9:0]   address;
  logic [1:0][7:0]   collocated_address;
  logic              setup_clock;

  // The start comes too late for a gate enable, so the gate opens while any
  // shape is held and the registers load on start.
  mrg_clock_gate setup_gate (
    .clk     (clk),
    .enable  (start_held | rst),
    .scan_en (scan_en),
    .gclk    (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    if (start | rst) begin
      history_store <= history;
      address <= start_address;
      collocated_address <= {start_second_collocated, start_first_collocated};
      if ((max_cands == 4'd0) || (max_cands > 4'd10)) begin
        limit <= 4'd10;
      end else begin
        limit <= max_cands;
      end
    end
  end


  // MOTION READS
  logic [8:0] pending;
  logic [8:0] first_pending;
  logic       motion_granted;
  logic       motion_flight;

  assign first_pending = pending & (~pending + 9'd1);
  assign mo_req = pending != '0;
  assign motion_granted = mo_req & mo_gnt;
  assign mo_pend = pending;
  assign mo_pend_addr = address;

  always_comb begin
    mo_addr = '0;
    for (int k = 0; k < 9; k++) begin
      mo_addr = mo_addr | ({10{first_pending[k]}} & address[k]);
    end
  end

  // COLLOCATED READS
  // C1 is kept only when C0 is unavailable.
  logic [1:0]  collocated_pending;
  logic        collocated_granted;
  logic        collocated_flight;
  logic        second_flight;
  logic        first_hit;
  logic [41:0] collocated;
  logic        collocated_load;
  logic        collocated_clock;

  assign col_req = (collocated_pending != '0) & ~col_hold;
  assign col_addr = collocated_pending[0] ? collocated_address[0] : ({8{collocated_pending[1]}} & collocated_address[1]);
  assign col_pend = collocated_pending != '0;
  assign collocated_granted = col_req & col_gnt;
  assign collocated_load = col_rvalid & (~second_flight | ~first_hit);

  mrg_clock_gate collocated_gate (
    .clk     (clk),
    .enable  (collocated_load | rst),
    .scan_en (scan_en),
    .gclk    (collocated_clock)
  );

  always_ff @(posedge collocated_clock) begin
    collocated <= col_rdata;
  end

  // CANDIDATE SOURCES
  logic [84:0] temporal_motion;
  logic [84:0] pair_motion;
  logic [84:0] zero_motion;

  always_comb begin
    temporal_motion = '0;
    temporal_motion[81:80] = collocated[41:40];
    if (collocated[40]) begin
      temporal_motion[17:0] = expand(collocated[9:0]);
      temporal_motion[35:18] = expand(collocated[19:10]);
    end
    if (collocated[41]) begin
      temporal_motion[53:36] = expand(collocated[29:20]);
      temporal_motion[71:54] = expand(collocated[39:30]);
    end
  end

  always_comb begin
    pair_motion = '0;
    pair_motion[81:80] = entry[0][81:80] | entry[1][81:80];
    if (entry[0][80] & entry[1][80]) begin
      pair_motion[17:0] = average(entry[0][17:0], entry[1][17:0]);
      pair_motion[35:18] = average(entry[0][35:18], entry[1][35:18]);
      pair_motion[75:72] = entry[0][75:72];
    end else begin
      pair_motion[35:0] = entry[0][35:0] | entry[1][35:0];
      pair_motion[75:72] = entry[0][75:72] | entry[1][75:72];
    end
    if (entry[0][81] & entry[1][81]) begin
      pair_motion[53:36] = average(entry[0][53:36], entry[1][53:36]);
      pair_motion[71:54] = average(entry[0][71:54], entry[1][71:54]);
      pair_motion[79:76] = entry[0][79:76];
    end else begin
      pair_motion[71:36] = entry[0][71:36] | entry[1][71:36];
      pair_motion[79:76] = entry[0][79:76] | entry[1][79:76];
    end
  end

  assign zero_motion = {3'd0, 2'b01, 80'd0};

  // CANDIDATE STEP
  // One candidate is loaded a cycle and compared in the next. The pair waits
  // for an empty compare stage, because it is formed from entries 0 and 1 and
  // its condition counts the finished list.
  logic [1:0]  phase;
  logic [5:0]  step;
  logic [5:0]  history_open;
  logic [5:0]  history_matched;
  logic [84:0] history_entry;
  logic        spatial_quiet;
  logic        collocated_ready;
  logic        load_spatial;
  logic        load_temporal;
  logic        load_history;
  logic        pair_ready;
  logic        load_pair;
  logic        load_zero;
  logic        candidate_load;
  logic        candidate_valid;
  logic [84:0] candidate;
  logic [84:0] candidate_source;
  logic        candidate_clock;

  assign spatial_quiet = (pending == '0) & ~motion_flight;
  assign collocated_ready = (collocated_pending == '0) & ~collocated_flight;
  assign load_spatial = mo_rvalid & (phase == PHASE_SPATIAL) & ~done;
  assign load_temporal = (phase == PHASE_SPATIAL) & spatial_quiet & collocated_ready & ~done;
  assign load_history = (phase == PHASE_HISTORY) & (history_open != '0) & ~done;
  assign pair_ready = (phase == PHASE_PAIR) & ~candidate_valid & ~done;
  assign load_pair = pair_ready & (count >= 4'd2) & (count < limit);
  assign load_zero = pair_ready & (count == 4'd0);
  assign candidate_load = load_spatial | load_temporal | load_history | load_pair | load_zero;

  // HISTORY SKIP
  // The table never holds two equal entries, so a history entry can only
  // repeat a candidate already in the list. Each append clears the entries
  // that it equals, and the history phase then walks only the open ones.
  // An entry loaded before such a clear is still pruned by the compare.
  always_comb begin
    step = '0;
    for (int k = 5; k >= 0; k--) begin
      if (history_open[k]) begin
        step = '0;
        step[k] = 1'b1;
      end
    end
  end

  always_comb begin
    history_entry = '0;
    for (int k = 0; k < 6; k++) begin
      if (step[k]) begin
        history_entry = history_entry | history_store[85*k +: 85];
      end
    end
  end

  assign candidate_source = ({85{load_spatial}} & mo_rdata)
                          | ({85{load_temporal}} & temporal_motion)
                          | ({85{load_history}} & history_entry)
                          | ({85{load_pair}} & pair_motion)
                          | ({85{load_zero}} & zero_motion);

  mrg_clock_gate candidate_gate (
    .clk     (clk),
    .enable  (candidate_load | rst),
    .scan_en (scan_en),
    .gclk    (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate <= candidate_source;
  end

  // PRUNING COMPARE
  logic [84:0] offered;
  logic [9:0]  duplicate;
  logic        append;
  logic        full;
  logic        finish;

  assign offered = canonical(candidate);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      history_matched[k] = offered[81:0] == history_store[85*k +: 82];
    end
  end

  for (genvar k = 0; k < 10; k++) begin : gen_entry
    localparam logic [3:0] POSITION = k;
    logic        entry_clock;
    logic [84:0] stored;

    assign duplicate[k] = (count > POSITION) & (offered[81:0] == stored[81:0]);

    mrg_clock_gate entry_gate (
      .clk     (clk),
      .enable  ((append & (count == POSITION)) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= offered;
    end

    assign entry[k] = stored;
  end

  assign append = candidate_valid & ~done & (offered[81:80] != 2'b00) & (duplicate == '0) & (count < limit);
  assign full = append & ((count + 4'd1) == limit);
  assign finish = (phase == PHASE_FINISH) | (pair_ready & ~load_pair & ~load_zero);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      motion_flight <= 1'b0;
      collocated_pending <= '0;
      collocated_flight <= 1'b0;
      second_flight <= 1'b0;
      first_hit <= 1'b0;
      candidate_valid <= 1'b0;
      phase <= PHASE_SPATIAL;
      history_open <= '0;
      count <= '0;
      done <= 1'b1;
    end else if (start) begin
      pending <= start_readable;
      motion_flight <= 1'b0;
      collocated_pending <= {1'b1, beyond_row < 5'd16};
      collocated_flight <= 1'b0;
      second_flight <= 1'b0;
      first_hit <= 1'b0;
      candidate_valid <= 1'b0;
      phase <= PHASE_SPATIAL;
      history_open <= history_valid;
      count <= '0;
      done <= 1'b0;
    end else begin
      motion_flight <= motion_granted;
      collocated_flight <= collocated_granted;
      second_flight <= collocated_granted & ~collocated_pending[0];
      candidate_valid <= candidate_load;
      history_open <= history_open & ~({6{load_history}} & step) & ~({6{append}} & history_matched);
      count <= count + {3'd0, append};

      if (col_rvalid & ~second_flight) begin
        first_hit <= col_rdata[41:40] != 2'b00;
      end

      if (full | finish) begin
        pending <= '0;
        collocated_pending <= '0;
        done <= 1'b1;
      end else begin
        pending <= pending & ~({9{motion_granted}} & first_pending);
        if (collocated_granted) begin
          collocated_pending <= {collocated_pending[1] & collocated_pending[0], 1'b0};
        end
      end

      case (phase)
        PHASE_SPATIAL: begin
          if (load_temporal) begin
            phase <= PHASE_HISTORY;
          end
        end
        PHASE_HISTORY: begin
          if (history_open == '0) begin
            phase <= PHASE_PAIR;
          end
        end
        PHASE_PAIR: begin
          if (pair_ready) begin
            phase <= PHASE_FINISH;
          end
        end
        PHASE_FINISH: begin
          phase <= PHASE_FINISH;
        end
      endcase
    end
  end

endmodule
