// Shape port and lane choice, with the order of shapes against loads and writes.
module mrg_dispatch #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             reset_next,
  input  logic             scan_en,
  input  logic             write_waiting,    // a register write waits to be performed

  // SHAPE PORT
  input  logic             shp_valid,
  input  logic [63:0]      shp_data,
  output logic             shp_ready,
  output logic             shape_accepted,
  output logic             shape_waiting,

  // LANES
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_open,
  input  logic [LANES-1:0] lane_open_ahead,
  input  logic [LANES-1:0] lane_late,        // open for a late shape, after slot cycle 3
  input  logic [LANES-1:0] slot_start,       // each lane's slot starts again
  output logic [LANES*LANES-1:0] slot_older, // bit a*LANES+b: lane a's slot started before lane b's
  output logic [LANES-1:0] shape_valid,
  output logic [63:0]      shape_data,
  output logic [LANES-1:0] mo_hold,
  output logic [LANES-1:0] src_hold,
  output logic [LANES-1:0] col_hold,

  // STORES
  input  logic             write_held,
  input  logic             write_accept,
  input  logic             write_apply,
  input  logic             write_history_pending,
  output logic             shape_before_write,
  input  logic             source_held,
  input  logic             source_accept,
  input  logic             source_apply,
  output logic             shape_before_source,
  input  logic             colloc_held,
  input  logic             colloc_accept,
  input  logic             colloc_apply,
  output logic             shape_before_colloc
);

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] result;
    logic             seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = bits[lane] && !seen;
      seen = seen || bits[lane];
    end
    return result;
  endfunction

  logic             shape_clk;
  logic             ready_q;
  logic             held_q;           // a shape waits for a lane
  logic [63:0]      shape_q;
  logic             after_write_q;    // the waiting shape came with or after the held write
  logic             after_source_q;
  logic             after_colloc_q;
  logic [LANES-1:0] mo_hold_q;
  logic [LANES-1:0] src_hold_q;
  logic [LANES-1:0] col_hold_q;
  logic             write_held_next;
  logic             source_held_next;
  logic             colloc_held_next;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] late;
  logic             history_current;
  logic             handoff;

  // SHAPE PORT
  assign shape_accepted = shp_valid && ready_q;
  assign shp_ready = ready_q;

  mrg_clock_gate shape_gate (
    .clk     (clk),
    .enable  (shape_accepted),
    .scan_en (scan_en),
    .gclk    (shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    shape_q <= shp_data;
  end

  // STORE BEATS AFTER THIS EDGE
  assign write_held_next = write_accept || (write_held && !write_apply);
  assign source_held_next = source_accept || (source_held && !source_apply);
  assign colloc_held_next = colloc_accept || (colloc_held && !colloc_apply);

  // LANE CHOICE
  // The history table stands as it did at acceptance unless a write that came
  // with or before the shape has yet to update it. Later writes wait for the
  // shape, so the table can be handed over directly. A lane whose list stage
  // is still empty after slot cycle 3 goes first, because each further cycle
  // it waits may run its slot over. Every lane that is open but no longer
  // open ahead is such a lane.
  assign history_current = !(after_write_q && write_history_pending);
  assign candidates = lane_open & lane_enable;
  assign handoff = held_q && history_current && |candidates;
  assign late = candidates & lane_late;
  assign shape_valid = handoff ? lowest_one((late != '0) ? late : candidates) : '0;
  assign shape_data = shape_q;

  // SHAPE READY
  // Ready needs an enabled lane that shows open ahead, other than one taking
  // the held shape, and drops for the cycle after each transfer, so shapes
  // enter at most every other cycle. Such a lane takes a shape two and three
  // cycles later. A shape accepted with a history write is handed over one
  // cycle late, so every accepted shape enters a lane one or two cycles after
  // its acceptance. Ready also stays low while a register write waits, and
  // the write is performed only with ready low and no shape held, so
  // lane_enable never changes between a lane's promise and the hand-off.
  always_ff @(posedge clk) begin
    ready_q <= !reset_next
               && !shape_accepted
               && (!held_q || handoff)
               && !source_held_next
               && !colloc_held_next
               && !write_waiting
               && |(lane_open_ahead & lane_enable & ~shape_valid);
  end

  // SLOT ORDER
  // The stores serve the lane whose slot started first, since its list build
  // has the nearest deadline. Of lanes whose slots start in the same cycle,
  // the lower-numbered counts as the older. Until every lane has started a
  // slot after reset, the lanes that have not are equal and the stores take
  // the lowest-numbered of them.
  logic [LANES*LANES-1:0] older_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (slot_start[other] && (!slot_start[lane] || lane < other)) begin
            older_q[lane*LANES+other] <= lane != other;
          end else if (slot_start[lane]) begin
            older_q[lane*LANES+other] <= 1'b0;
          end
        end
      end
    end
  end

  assign slot_older = older_q;

  // ORDER AGAINST STORE BEATS
  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
      after_write_q <= 1'b0;
      after_source_q <= 1'b0;
      after_colloc_q <= 1'b0;
      mo_hold_q <= '0;
      src_hold_q <= '0;
      col_hold_q <= '0;
    end else begin
      held_q <= shape_accepted || (held_q && !handoff);
      if (shape_accepted) begin
        after_write_q <= write_held_next;
        after_source_q <= source_held_next;
        after_colloc_q <= colloc_held_next;
      end else begin
        after_write_q <= after_write_q && !write_apply;
        after_source_q <= after_source_q && !source_apply;
        after_colloc_q <= after_colloc_q && !colloc_apply;
      end
      mo_hold_q <= ((shape_valid & {LANES{after_write_q}}) | (mo_hold_q & ~shape_valid)) & ~{LANES{write_apply}};
      src_hold_q <= ((shape_valid & {LANES{after_source_q}}) | (src_hold_q & ~shape_valid)) & ~{LANES{source_apply}};
      col_hold_q <= ((shape_valid & {LANES{after_colloc_q}}) | (col_hold_q & ~shape_valid)) & ~{LANES{colloc_apply}};
    end
  end

  assign mo_hold = mo_hold_q;
  assign src_hold = src_hold_q;
  assign col_hold = col_hold_q;
  assign shape_waiting = held_q;
  assign shape_before_write = held_q && !after_write_q;
  assign shape_before_source = held_q && !after_source_q;
  assign shape_before_colloc = held_q && !after_colloc_q;

  // CHECKS
  a_handoff: assert property (@(posedge clk) disable iff (rst) !$past(held_q && !handoff) || handoff);
  a_late: assert property (@(posedge clk) disable iff (rst) (candidates & ~lane_open_ahead & ~late) == '0);
  a_ready_enabled: assert property (@(posedge clk) disable iff (rst) !ready_q || lane_enable != '0);

endmodule
