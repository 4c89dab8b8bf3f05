// Result port sending every waiting first beat ahead of any second beat.
module mrg_result #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 reset_next,
  input  logic                 scan_en,

  // RESULT PORT
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [255:0]         res_data,
  output logic                 result_sent,

  // LANES
  input  logic [LANES-1:0]     rs_valid,
  input  logic [LANES*256-1:0] rs_beat0,
  input  logic [LANES*256-1:0] rs_beat1,
  output logic [LANES-1:0]     rs_take0,
  output logic [LANES-1:0]     rs_take1
);

  logic                        order_clk;
  logic                        data_clk;
  logic                        valid_q;
  logic                        second_q;       // the output register holds a second beat
  logic [255:0]                data_q;
  logic [LANES-1:0]            waiting_q;      // result seen in an earlier cycle
  logic [LANES-1:0]            first_sent_q;
  logic [LANES*LANES-1:0]      earlier_q;      // bit a*LANES+b: result a came before result b
  logic [LANES*LANES-1:0]      earlier;
  logic [LANES-1:0][255:0]     beat0;
  logic [LANES-1:0][255:0]     beat1;
  logic [LANES-1:0]            first_waiting;
  logic [LANES-1:0]            second_waiting;
  logic [LANES-1:0]            candidates;
  logic [LANES-1:0]            pick;
  logic [LANES-1:0]            pick_first;
  logic [LANES-1:0]            pick_second;
  logic                        load;
  logic                        send;
  logic [255:0]                beat;

  assign beat0 = rs_beat0;
  assign beat1 = rs_beat1;

  // ARRIVAL ORDER
  // Results already waiting come before new ones, and new ones of one cycle
  // go in lane order.
  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++) begin
        if (waiting_q[first] && waiting_q[second]) begin
          earlier[first*LANES+second] = earlier_q[first*LANES+second];
        end else if (waiting_q[first] || waiting_q[second]) begin
          earlier[first*LANES+second] = waiting_q[first];
        end else begin
          earlier[first*LANES+second] = first < second;
        end
      end
    end
  end

  // BEAT CHOICE
  assign first_waiting = rs_valid & ~first_sent_q;
  assign second_waiting = rs_valid & first_sent_q;
  assign candidates = |first_waiting ? first_waiting : second_waiting;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pick[lane] = candidates[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && candidates[other] && earlier[other*LANES+lane]) begin
          pick[lane] = 1'b0;
        end
      end
    end
  end

  assign pick_first = pick & ~first_sent_q;
  assign pick_second = pick & first_sent_q;

  always_comb begin
    beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat = beat | ({256{pick_first[lane]}} & beat0[lane]) | ({256{pick_second[lane]}} & beat1[lane]);
    end
  end

  // With rst_n low for one cycle, rst is high only once reset_next has fallen
  // and while the lanes still hold their results, so rst also stops a send.
  assign load = !valid_q || res_ready;
  assign send = load && |candidates && !reset_next && !rst;
  assign rs_take0 = send ? pick_first : '0;
  assign rs_take1 = send ? pick_second : '0;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    valid_q <= !reset_next && (send || (valid_q && !res_ready));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else if (send) begin
      second_q <= !(|first_waiting);
    end
  end

  mrg_clock_gate data_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= beat;
  end

  assign res_valid = valid_q;
  assign res_data = data_q;
  assign result_sent = valid_q && res_ready && second_q;

  // ORDER STATE
  mrg_clock_gate order_gate (
    .clk     (clk),
    .enable  (|rs_valid || rst),
    .scan_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (rst) begin
      waiting_q <= '0;
      first_sent_q <= '0;
      earlier_q <= '0;
    end else begin
      waiting_q <= rs_valid & ~rs_take1;
      first_sent_q <= (first_sent_q | rs_take0) & ~rs_take1;
      earlier_q <= earlier;
    end
  end

endmodule
