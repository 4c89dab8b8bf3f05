// Collocated motion bank with its loader and read arbiter.
module mrg_colloc #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 reset_next,
  input  logic                 scan_en,

  // LOAD PORT
  input  logic                 col_valid,
  input  logic [63:0]          col_data,
  output logic                 col_ready,

  // ORDERING
  input  logic                 shape_before_load,
  output logic                 load_held,
  output logic                 load_accept,
  output logic                 load_apply,

  // LANE READS
  input  logic [LANES*LANES-1:0] slot_older,   // bit a*LANES+b: lane a's slot started before lane b's
  input  logic [LANES-1:0]     col_hold,
  input  logic [LANES-1:0]     col_pend,
  input  logic [LANES-1:0]     col_req,
  input  logic [LANES*8-1:0]   col_addr,
  output logic [LANES-1:0]     col_gnt,
  output logic [LANES-1:0]     col_rvalid,
  output logic [63:0]          col_rdata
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

  logic                  load_clk;
  logic                  bank_clk;
  logic                  ready_q;
  logic [63:0]           load_q;
  logic                  held_next;
  logic [7:0]            beat_count;
  logic [LANES-1:0][7:0] read_addr;
  logic [LANES-1:0]      request;
  logic [LANES-1:0]      beaten;
  logic [7:0]            word;
  logic [LANES-1:0]      deliver_q;

  assign read_addr = col_addr;

  // LOAD PORT
  assign load_accept = col_valid && ready_q;
  assign held_next = load_accept || (load_held && !load_apply);
  assign col_ready = ready_q;

  always_ff @(posedge clk) begin
    ready_q <= !reset_next && !held_next;
  end

  mrg_clock_gate load_gate (
    .clk     (clk),
    .enable  (load_accept),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_q <= col_data;
  end

  // LOAD ORDERING
  // Lanes that hold for this beat are left out, since their reads wait for it.
  assign load_apply = load_held && !shape_before_load && !(|(col_pend & ~col_hold));

  // ARBITER
  // The lane whose slot started first goes first (slot_older), since its
  // list build has the nearest deadline.
  assign request = col_req & ~col_hold;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beaten[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        beaten[lane] = beaten[lane] | (request[other] & slot_older[other*LANES+lane]);
      end
    end
    if (load_apply) begin
      col_gnt = '0;
    end else begin
      col_gnt = lowest_one(request & ~beaten);
    end
  end

  always_comb begin
    word = load_apply ? beat_count : 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      word = word | ({8{col_gnt[lane]}} & read_addr[lane]);
    end
  end

  // BANK
  mrg_clock_gate bank_gate (
    .clk     (clk),
    .enable  (|col_req || load_held || load_accept || |deliver_q || rst),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  mrg_sram_256x64 ram (
    .clk   (bank_clk),
    .ce    (load_apply || |col_gnt),
    .we    (load_apply),
    .addr  (word),
    .wdata (load_q),
    .rdata (col_rdata)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      load_held <= 1'b0;
      beat_count <= '0;
      deliver_q <= '0;
    end else begin
      load_held <= held_next;
      if (load_apply) begin
        beat_count <= beat_count + 8'd1;
      end
      deliver_q <= col_gnt;
    end
  end

  assign col_rvalid = deliver_q;

endmodule
