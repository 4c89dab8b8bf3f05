// Sum of absolute differences of sixteen 10-bit sample pairs plus an offset, over two register stages.
module mrg_sad16 #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [159:0]          reference,
  input  logic [159:0]          source,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic [SIDE_WIDTH-1:0] middle_side,  // side of the beat in the second stage
  input  logic [19:0]           offset,       // read in the second stage
  output logic                  out_valid,
  output logic [19:0]           total,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // ABSOLUTE DIFFERENCES
  // A negative difference is kept as its one's complement and the missing one
  // is added back in the group sum, so each sample needs a single subtractor.
  logic [15:0][9:0] magnitude;
  logic [15:0]      negative;

  for (genvar i = 0; i < 16; i++) begin : gen_difference
    logic [10:0] difference;

    assign difference = {1'b0, reference[10*i +: 10]} - {1'b0, source[10*i +: 10]};
    assign negative[i] = difference[10];
    assign magnitude[i] = difference[9:0] ^ {10{difference[10]}};
  end

  // GROUP SUMS
  logic [3:0][11:0] group_total;

  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic [11:0] magnitude_total;
    logic [2:0]  borrow_total;

    assign magnitude_total = {2'd0, magnitude[4*g]} + {2'd0, magnitude[4*g+1]} + {2'd0, magnitude[4*g+2]} + {2'd0, magnitude[4*g+3]};
    assign borrow_total = {2'd0, negative[4*g]} + {2'd0, negative[4*g+1]} + {2'd0, negative[4*g+2]} + {2'd0, negative[4*g+3]};
    assign group_total[g] = magnitude_total + {9'd0, borrow_total};
  end

  // STAGE 1
  logic                  first_valid;
  logic [3:0][11:0]      first_total;
  logic [SIDE_WIDTH-1:0] first_side;
  logic                  first_clock;

  mrg_clock_gate first_gate (
    .clk     (clk),
    .enable  (in_valid | rst),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_total <= group_total;
    first_side <= in_side;
  end

  assign middle_side = first_side;

  // STAGE 2
  logic [13:0] sad;
  logic [19:0] next_total;
  logic        second_clock;

  assign sad = {2'd0, first_total[0]} + {2'd0, first_total[1]} + {2'd0, first_total[2]} + {2'd0, first_total[3]};

  mrg_cost total_unit (
    .offset (offset),
    .sad    (sad),
    .cost   (next_total)
  );

  mrg_clock_gate second_gate (
    .clk     (clk),
    .enable  (first_valid | rst),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge second_clock) begin
    total <= next_total;
    out_side <= first_side;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      out_valid <= first_valid;
    end
  end

endmodule
