// Merge-candidate ranking engine for one encode pipe.
module mrg #(
  parameter int LANES = 3,
  parameter int REF_CREDITS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 csr_clk,
  input  logic                 csr_rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,         // stitched at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out,
  input  logic                 shp_valid,
  output logic                 shp_ready,
  input  logic [63:0]          shp_data,
  input  logic                 mw_valid,
  output logic                 mw_ready,
  input  logic [137:0]         mw_data,
  input  logic                 csr_req,
  input  logic                 csr_write,
  input  logic [7:0]           csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic [31:0]          csr_rdata,
  input  logic                 src_valid,
  output logic                 src_ready,
  input  logic [127:0]         src_data,
  input  logic                 col_valid,
  output logic                 col_ready,
  input  logic [63:0]          col_data,
  output logic [LANES-1:0]     ref_req_valid,
  output logic [LANES*64-1:0]  ref_req_data,
  input  logic [LANES-1:0]     ref_req_credit,
  input  logic [LANES-1:0]     ref_rsp_valid,
  input  logic [LANES*168-1:0] ref_rsp_data,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [255:0]         res_data
);

  // RESET COPIES
  localparam int RESET_DISPATCH = 0;
  localparam int RESET_HISTORY  = 1;
  localparam int RESET_MOTION   = 2;
  localparam int RESET_SOURCE   = 3;
  localparam int RESET_COLLOC   = 4;
  localparam int RESET_RESULT   = 5;
  localparam int RESET_LANE     = 6;
  localparam int RESET_COPIES   = RESET_LANE + LANES;

  logic [2:0]             reset_tree;       // stage 0 at the pin
  logic                   rst;
  logic [RESET_COPIES-1:0] unit_reset;      // last stage, one copy per unit
  logic                   reset_next;
  logic                   quiet;

  logic [LANES-1:0]       lane_enable;
  logic [15:0]            lambda;
  logic [119:0]           rates;
  logic                   hist_clear;
  logic [509:0]           history;
  logic [5:0]             history_valid;
  logic                   history_update;
  logic [84:0]            history_motion;
  logic                   shape_accepted;
  logic                   shape_waiting;
  logic                   write_waiting;
  logic                   result_sent;

  logic                   write_held;
  logic                   write_accept;
  logic                   write_apply;
  logic                   write_history_pending;
  logic                   shape_before_write;
  logic                   source_held;
  logic                   source_accept;
  logic                   source_apply;
  logic                   shape_before_source;
  logic                   colloc_held;
  logic                   colloc_accept;
  logic                   colloc_apply;
  logic                   shape_before_colloc;

  logic [LANES-1:0]       lane_open;
  logic [LANES-1:0]       lane_open_ahead;
  logic [LANES-1:0]       lane_late;
  logic [LANES-1:0]       lane_slot_start;
  logic [LANES*LANES-1:0] slot_older;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       shape_valid;
  logic [63:0]            shape_data;
  logic [LANES-1:0]       mo_hold;
  logic [LANES-1:0]       src_hold;
  logic [LANES-1:0]       col_hold;
  logic [LANES*9-1:0]     mo_pend;
  logic [LANES*90-1:0]    mo_pend_addr;
  logic [LANES-1:0]       src_pend;
  logic [LANES-1:0]       col_pend;
  logic [LANES-1:0]       mo_req;
  logic [LANES*10-1:0]    mo_addr;
  logic [LANES-1:0]       mo_gnt;
  logic [LANES-1:0]       mo_rvalid;
  logic [LANES*128-1:0]   mo_rdata;
  logic [LANES-1:0]       col_req;
  logic [LANES*8-1:0]     col_addr;
  logic [LANES-1:0]       col_gnt;
  logic [LANES-1:0]       col_rvalid;
  logic [63:0]            col_rdata;
  logic [LANES-1:0]       src_req;
  logic [LANES*9-1:0]     src_addr;
  logic [LANES-1:0]       src_gnt;
  logic [LANES-1:0]       src_rvalid;
  logic [LANES*128-1:0]   src_rdata;
  logic [LANES-1:0]       rs_valid;
  logic [LANES*256-1:0]   rs_beat0;
  logic [LANES*256-1:0]   rs_beat1;
  logic [LANES-1:0]       rs_take0;
  logic [LANES-1:0]       rs_take1;

  // RESET TREE
  // The last stage is copied for each unit, so that each copy's fanout stays
  // inside its unit and reaches the unit's clock gate enables in time.
  always_ff @(posedge clk) begin
    reset_tree[0] <= !rst_n;
    reset_tree[1] <= reset_tree[0];
    reset_tree[2] <= reset_tree[1];
    unit_reset    <= {RESET_COPIES{reset_tree[1]}};
  end

  // Ready and valid flops take reset_next, the tree's state one cycle ahead,
  // so they fall at the edge after rst_n is sampled low and rise as the units
  // leave reset.
  assign rst = reset_tree[2];
  assign reset_next = !rst_n || reset_tree[0] || reset_tree[1];
  assign quiet = !rst_n || |reset_tree;

  // SCAN
  assign scan_out = '0;

  // REGISTER PORT
  // The register file takes the tree alone, without the raw rst_n, which
  // keeps the port's input delay off its write enables. An access performed
  // at the edge that first samples rst_n low is cleared by the reset.
  mrg_csr #(
    .LANES       (LANES),
    .REF_CREDITS (REF_CREDITS)
  ) csr (
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .clk            (clk),
    .rst            (rst),
    .quiet          (|reset_tree),
    .shape_waiting  (shape_waiting),
    .shape_ready    (shp_ready),
    .write_waiting  (write_waiting),
    .scan_en        (scan_en),
    .lane_busy      (lane_busy),
    .shape_accepted (shape_accepted),
    .result_sent    (result_sent),
    .lane_enable    (lane_enable),
    .lambda         (lambda),
    .rates          (rates),
    .hist_clear     (hist_clear)
  );

  // DISPATCH
  mrg_dispatch #(
    .LANES (LANES)
  ) dispatch (
    .clk                   (clk),
    .rst                   (unit_reset[RESET_DISPATCH]),
    .reset_next            (reset_next),
    .scan_en               (scan_en),
    .write_waiting         (write_waiting),
    .shp_valid             (shp_valid),
    .shp_data              (shp_data),
    .shp_ready             (shp_ready),
    .shape_accepted        (shape_accepted),
    .shape_waiting         (shape_waiting),
    .lane_enable           (lane_enable),
    .lane_open             (lane_open),
    .lane_open_ahead       (lane_open_ahead),
    .lane_late             (lane_late),
    .slot_start            (lane_slot_start),
    .slot_older            (slot_older),
    .shape_valid           (shape_valid),
    .shape_data            (shape_data),
    .mo_hold               (mo_hold),
    .src_hold              (src_hold),
    .col_hold              (col_hold),
    .write_held            (write_held),
    .write_accept          (write_accept),
    .write_apply           (write_apply),
    .write_history_pending (write_history_pending),
    .shape_before_write    (shape_before_write),
    .source_held           (source_held),
    .source_accept         (source_accept),
    .source_apply          (source_apply),
    .shape_before_source   (shape_before_source),
    .colloc_held           (colloc_held),
    .colloc_accept         (colloc_accept),
    .colloc_apply          (colloc_apply),
    .shape_before_colloc   (shape_before_colloc)
  );

  // HISTORY
  mrg_history history_table (
    .clk           (clk),
    .rst           (unit_reset[RESET_HISTORY]),
    .scan_en       (scan_en),
    .update        (history_update),
    .motion        (history_motion),
    .clear         (hist_clear),
    .entries       (history),
    .entries_valid (history_valid)
  );

  // MOTION
  mrg_motion #(
    .LANES (LANES)
  ) motion (
    .clk                   (clk),
    .rst                   (unit_reset[RESET_MOTION]),
    .reset_next            (reset_next),
    .scan_en               (scan_en),
    .mw_valid              (mw_valid),
    .mw_data               (mw_data),
    .mw_ready              (mw_ready),
    .shape_before_write    (shape_before_write),
    .write_held            (write_held),
    .write_accept          (write_accept),
    .write_apply           (write_apply),
    .write_history_pending (write_history_pending),
    .history_update        (history_update),
    .history_motion        (history_motion),
    .lane_taken            (shape_valid),
    .slot_older            (slot_older),
    .mo_hold               (mo_hold),
    .mo_pend               (mo_pend),
    .mo_pend_addr          (mo_pend_addr),
    .mo_req                (mo_req),
    .mo_addr               (mo_addr),
    .mo_gnt                (mo_gnt),
    .mo_rvalid             (mo_rvalid),
    .mo_rdata              (mo_rdata)
  );

  // SOURCE
  mrg_source #(
    .LANES (LANES)
  ) source (
    .clk               (clk),
    .rst               (unit_reset[RESET_SOURCE]),
    .reset_next        (reset_next),
    .scan_en           (scan_en),
    .src_valid         (src_valid),
    .src_data          (src_data),
    .src_ready         (src_ready),
    .shape_before_load (shape_before_source),
    .load_held         (source_held),
    .load_accept       (source_accept),
    .load_apply        (source_apply),
    .slot_older        (slot_older),
    .src_hold          (src_hold),
    .src_pend          (src_pend),
    .src_req           (src_req),
    .src_addr          (src_addr),
    .src_gnt           (src_gnt),
    .src_rvalid        (src_rvalid),
    .src_rdata         (src_rdata)
  );

  // COLLOCATED
  mrg_colloc #(
    .LANES (LANES)
  ) colloc (
    .clk               (clk),
    .rst               (unit_reset[RESET_COLLOC]),
    .reset_next        (reset_next),
    .scan_en           (scan_en),
    .col_valid         (col_valid),
    .col_data          (col_data),
    .col_ready         (col_ready),
    .shape_before_load (shape_before_colloc),
    .load_held         (colloc_held),
    .load_accept       (colloc_accept),
    .load_apply        (colloc_apply),
    .slot_older        (slot_older),
    .col_hold          (col_hold),
    .col_pend          (col_pend),
    .col_req           (col_req),
    .col_addr          (col_addr),
    .col_gnt           (col_gnt),
    .col_rvalid        (col_rvalid),
    .col_rdata         (col_rdata)
  );

  // RESULTS
  mrg_result #(
    .LANES (LANES)
  ) result (
    .clk         (clk),
    .rst         (unit_reset[RESET_RESULT]),
    .reset_next  (reset_next),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .result_sent (result_sent),
    .rs_valid    (rs_valid),
    .rs_beat0    (rs_beat0),
    .rs_beat1    (rs_beat1),
    .rs_take0    (rs_take0),
    .rs_take1    (rs_take1)
  );

  // LANES
  // A lane copies lambda, the rates and the history table in the cycle of
  // shape_valid, which the dispatcher times to match the acceptance cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mrg_lane #(
      .LANE        (lane),
      .REF_CREDITS (REF_CREDITS)
    ) lane_unit (
      .clk              (clk),
      .rst              (unit_reset[RESET_LANE + lane]),
      .scan_en          (scan_en),
      .quiet            (quiet),
      .open             (lane_open[lane]),
      .open_ahead       (lane_open_ahead[lane]),
      .entry_late       (lane_late[lane]),
      .slot_start       (lane_slot_start[lane]),
      .shape_valid      (shape_valid[lane]),
      .shape_held       (shape_waiting),
      .shape_data       (shape_data),
      .shape_lambda     (lambda),
      .shape_rates      (rates),
      .shape_hist       (history),
      .shape_hist_valid (history_valid),
      .src_hold         (src_hold[lane]),
      .col_hold         (col_hold[lane]),
      .mo_pend          (mo_pend[lane*9 +: 9]),
      .mo_pend_addr     (mo_pend_addr[lane*90 +: 90]),
      .src_pend         (src_pend[lane]),
      .col_pend         (col_pend[lane]),
      .mo_req           (mo_req[lane]),
      .mo_addr          (mo_addr[lane*10 +: 10]),
      .mo_gnt           (mo_gnt[lane]),
      .mo_rvalid        (mo_rvalid[lane]),
      .mo_rdata         (mo_rdata[lane*128 +: 128]),
      .col_req          (col_req[lane]),
      .col_addr         (col_addr[lane*8 +: 8]),
      .col_gnt          (col_gnt[lane]),
      .col_rvalid       (col_rvalid[lane]),
      .col_rdata        (col_rdata),
      .src_req          (src_req[lane]),
      .src_addr         (src_addr[lane*9 +: 9]),
      .src_gnt          (src_gnt[lane]),
      .src_rvalid       (src_rvalid[lane]),
      .src_rdata        (src_rdata[lane*128 +: 128]),
      .ref_req_valid    (ref_req_valid[lane]),
      .ref_req_data     (ref_req_data[lane*64 +: 64]),
      .ref_req_credit   (ref_req_credit[lane]),
      .ref_rsp_valid    (ref_rsp_valid[lane]),
      .ref_rsp_data     (ref_rsp_data[lane*168 +: 168]),
      .rs_valid         (rs_valid[lane]),
      .rs_beat0         (rs_beat0[lane*256 +: 256]),
      .rs_beat1         (rs_beat1[lane*256 +: 256]),
      .rs_take0         (rs_take0[lane]),
      .rs_take1         (rs_take1[lane]),
      .busy             (lane_busy[lane])
    );
  end

endmodule
