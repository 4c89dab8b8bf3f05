// Best four prediction costs of a shape, one compare-and-insert per cycle.
module mrg_rank4 (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               insert,
  input  logic               first,
  input  logic [19:0]        cost,
  input  logic [3:0]         index,
  input  logic [84:0]        motion,
  output logic [3:0][109:0]  entry       // valid, motion, merge index and cost, as in a result entry
);

  logic [109:0]      arriving;
  logic [3:0][109:0] next_entry;

  assign arriving = {1'b1, motion, index, cost};

  // COMPARE
  // The first cost of a shape treats every entry as empty. A tie on cost goes
  // to the lower merge index.
  logic [3:0] ahead;

  for (genvar r = 0; r < 4; r++) begin : gen_compare
    assign ahead[r] = first | ~entry[r][109] | ({cost, index} < {entry[r][19:0], entry[r][23:20]});
  end

  // INSERT
  // The selects are one-hot or all clear, so an entry that nothing fills is zero.
  logic [3:0] keep;
  logic [3:0] take;
  logic [3:1] shift;

  assign keep = ~({4{insert}} & ahead);
  assign take = {4{insert}} & ahead & ~{ahead[2:0], 1'b0};
  assign shift = {3{insert & ~first}} & ahead[2:0];

  assign next_entry[0] = ({110{keep[0]}} & entry[0]) | ({110{take[0]}} & arriving);

  for (genvar r = 1; r < 4; r++) begin : gen_insert
    assign next_entry[r] = ({110{keep[r]}} & entry[r]) | ({110{take[r]}} & arriving) | ({110{shift[r]}} & entry[r-1]);
  end

  // ENTRY REGISTERS
  logic [3:0][108:0] held;
  logic [3:0][108:0] next_held;
  logic [3:0]        held_valid;
  logic [3:0]        next_valid;
  logic              entry_clock;

  for (genvar r = 0; r < 4; r++) begin : gen_entry
    assign next_held[r] = next_entry[r][108:0];
    assign next_valid[r] = next_entry[r][109];
    assign entry[r] = {held_valid[r], held[r]};
  end

  mrg_clock_gate entry_gate (
    .clk     (clk),
    .enable  (insert | rst),
    .scan_en (scan_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    held <= next_held;
  end

  always_ff @(posedge entry_clock) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= next_valid;
    end
  end

endmodule
