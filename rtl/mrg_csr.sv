// Register port with its level handshake between csr_clk and clk, and the register file.
module mrg_csr #(
  parameter int LANES = 4,
  parameter int REF_CREDITS = 16
) (
  // PORT SIDE
  input  logic             csr_clk,
  input  logic             csr_rst_n,
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [7:0]       csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      csr_wdata,     // no register uses bits 31:16
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  // CORE SIDE
  input  logic             clk,
  input  logic             rst,
  input  logic             quiet,
  input  logic             shape_waiting,  // a shape waits in the dispatcher for a lane
  input  logic             shape_ready,    // shp_ready
  output logic             write_waiting,
  input  logic             scan_en,
  input  logic [LANES-1:0] lane_busy,
  input  logic             shape_accepted,
  input  logic             result_sent,
  output logic [LANES-1:0] lane_enable,
  output logic [15:0]      lambda,
  output logic [119:0]     rates,         // RATE 0 to 9, index 0 in 11:0
  output logic             hist_clear
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [3:0] PAGE_RATE = 4'h1;

  // PORT SIDE
  logic              hold_clk;
  logic              port_rdata_clk;
  logic              port_reset_q;
  logic              port_quiet;
  logic              request_level_q;
  logic              ack_seen;
  logic [1:0]        ack_low_count_q;   // cycles with the acknowledge seen low
  logic              take;
  logic              give_ack;
  logic              ack_q;
  logic              request_write_q;
  logic [7:0]        request_addr_q;
  logic [15:0]       request_wdata_q;
  logic [31:0]       port_rdata_q;

  // CORE SIDE
  logic              register_clk;
  logic              read_clk;
  logic              count_clk;
  logic              request_seen;
  logic              ack_level_q;
  logic              access_waiting;
  logic              perform;
  logic [31:0]       read_value;
  logic [31:0]       read_hold_q;
  logic [LANES-1:0]  lane_enable_q;
  logic [15:0]       lambda_q;
  logic [15:0][11:0] rate_q;
  logic              hist_clear_q;
  logic [7:0]        shapes_q;
  logic [7:0]        results_q;

  // PORT RESET
  always_ff @(posedge csr_clk) begin
    port_reset_q <= !csr_rst_n;
  end

  assign port_quiet = !csr_rst_n || port_reset_q;

  // PORT HANDSHAKE
  // After its own reset the port waits for the acknowledge to read low for two
  // cycles, so a late acknowledge of a request taken before the reset can never
  // complete a new one.
  assign take = csr_req && !request_level_q && ack_low_count_q == 2'd2 && !port_quiet;
  assign give_ack = request_level_q && ack_seen;

  always_ff @(posedge csr_clk) begin
    if (port_quiet) begin
      request_level_q <= 1'b0;
      ack_q <= 1'b0;
      ack_low_count_q <= 2'd0;
    end else begin
      request_level_q <= take || (request_level_q && !ack_seen);
      ack_q <= give_ack;
      if (ack_seen) begin
        ack_low_count_q <= 2'd0;
      end else if (ack_low_count_q != 2'd2) begin
        ack_low_count_q <= ack_low_count_q + 2'd1;
      end
    end
  end

  mrg_sync ack_sync (
    .clk (csr_clk),
    .d   (ack_level_q),
    .q   (ack_seen)
  );

  // HELD REQUEST
  // The held request and read data have no reset and no reset in their gate
  // enables, so neither side's reset can change them under the other.
  mrg_clock_gate hold_gate (
    .clk     (csr_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write_q <= csr_write;
    request_addr_q <= csr_addr;
    request_wdata_q <= csr_wdata[15:0];
  end

  mrg_clock_gate port_rdata_gate (
    .clk     (csr_clk),
    .enable  (give_ack),
    .scan_en (scan_en),
    .gclk    (port_rdata_clk)
  );

  always_ff @(posedge port_rdata_clk) begin
    port_rdata_q <= read_hold_q;
  end

  assign csr_ack = ack_q;
  assign csr_rdata = port_rdata_q;

  // CORE HANDSHAKE
  // The synchronizer and the acknowledge level ignore rst_n, so a request is
  // performed once and acknowledged once across a core reset. A write also
  // waits while a shape waits for a lane and while shp_ready is high, so no
  // shape is accepted in the cycle of the write, and every shape copies
  // lambda, the rates, the history table and lane_enable as they stood when
  // it was accepted. The dispatcher drops shp_ready while a write waits. A
  // read changes nothing and is performed at once.
  mrg_sync request_sync (
    .clk (clk),
    .d   (request_level_q),
    .q   (request_seen)
  );

  assign access_waiting = request_seen && !ack_level_q;
  assign write_waiting = access_waiting && request_write_q;
  assign perform = access_waiting && !quiet && !(request_write_q && (shape_waiting || shape_ready));

  always_ff @(posedge clk) begin
    ack_level_q <= request_seen && (ack_level_q || perform);
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    case (request_addr_q)
      ADDR_ID: begin
        read_value = {16'h4D52, 8'(REF_CREDITS), 8'(LANES)};
      end
      ADDR_CTRL: begin
        read_value[LANES-1:0] = lane_enable_q;
      end
      ADDR_LAMBDA: begin
        read_value[15:0] = lambda_q;
      end
      ADDR_STATUS: begin
        read_value[LANES-1:0] = lane_busy;
        read_value[15:8] = shapes_q;
        read_value[23:16] = results_q;
      end
      default: begin
        if (request_addr_q[7:4] == PAGE_RATE) begin
          read_value[11:0] = rate_q[request_addr_q[3:0]];
        end
      end
    endcase
  end

  mrg_clock_gate read_gate (
    .clk     (clk),
    .enable  (perform),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold_q <= read_value;
  end

  // REGISTERS
  mrg_clock_gate register_gate (
    .clk     (clk),
    .enable  (perform || rst),
    .scan_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      lane_enable_q <= '1;
      lambda_q <= '0;
      rate_q <= '0;
    end else if (perform && request_write_q) begin
      if (request_addr_q == ADDR_CTRL) begin
        lane_enable_q <= request_wdata_q[LANES-1:0];
      end
      if (request_addr_q == ADDR_LAMBDA) begin
        lambda_q <= request_wdata_q;
      end
      if (request_addr_q[7:4] == PAGE_RATE) begin
        rate_q[request_addr_q[3:0]] <= request_wdata_q[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_clear_q <= 1'b0;
    end else begin
      hist_clear_q <= perform && request_write_q && request_addr_q == ADDR_CTRL && request_wdata_q[8];
    end
  end

  assign lane_enable = lane_enable_q;
  assign lambda = lambda_q;
  assign rates = rate_q[9:0];
  assign hist_clear = hist_clear_q;

  // STATUS COUNTERS
  mrg_clock_gate count_gate (
    .clk     (clk),
    .enable  (shape_accepted || result_sent || rst),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      shapes_q <= '0;
      results_q <= '0;
    end else begin
      if (shape_accepted) begin
        shapes_q <= shapes_q + 8'd1;
      end
      if (result_sent) begin
        results_q <= results_q + 8'd1;
      end
    end
  end

endmodule
