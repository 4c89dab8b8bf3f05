// Source banks with their loader, read arbiter and midway read register.
module mrg_source #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 reset_next,
  input  logic                 scan_en,

  // LOAD PORT
  input  logic                 src_valid,
  input  logic [127:0]         src_data,
  output logic                 src_ready,

  // ORDERING
  input  logic                 shape_before_load,
  output logic                 load_held,
  output logic                 load_accept,
  output logic                 load_apply,

  // LANE READS
  input  logic [LANES*LANES-1:0] slot_older,   // bit a*LANES+b: lane a's slot started before lane b's
  input  logic [LANES-1:0]     src_hold,
  input  logic [LANES-1:0]     src_pend,
  input  logic [LANES-1:0]     src_req,
  input  logic [LANES*9-1:0]   src_addr,
  output logic [LANES-1:0]     src_gnt,
  output logic [LANES-1:0]     src_rvalid,
  output logic [LANES*128-1:0] src_rdata
);

  localparam int BANKS = 2;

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

  logic                         load_clk;
  logic                         bank_clk;
  logic                         ready_q;
  logic [127:0]                 load_q;
  logic                         held_next;
  logic [8:0]                   beat_count;       // bank in bit 8, word in 7:0
  logic [LANES-1:0]             read_bank;
  logic [LANES-1:0][7:0]        read_word;
  logic [BANKS-1:0]             write_here;
  logic [BANKS-1:0][LANES-1:0]  bank_request;
  logic [BANKS-1:0][LANES-1:0]  bank_grant;
  logic [LANES-1:0]             beaten;
  logic [LANES-1:0]             request_of_bank;
  logic [BANKS-1:0][7:0]        bank_word;
  logic [BANKS-1:0][127:0]      bank_rdata;
  logic [BANKS-1:0]             bank_read_q;
  logic [BANKS-1:0][127:0]      midway;
  logic [LANES-1:0]             read_grant_q;
  logic [LANES-1:0]             read_bank_q;
  logic [LANES-1:0]             deliver_q;
  logic [LANES-1:0]             deliver_bank_q;
  logic [LANES-1:0][127:0]      lane_rdata;
  logic [LANES-1:0]             request;
  logic [LANES-1:0]             grant;
  logic [7:0]                   word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_bank[lane] = src_addr[lane*9+8];
      read_word[lane] = src_addr[lane*9 +: 8];
    end
  end

  // LOAD PORT
  assign load_accept = src_valid && ready_q;
  assign held_next = load_accept || (load_held && !load_apply);
  assign src_ready = ready_q;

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
    load_q <= src_data;
  end

  // LOAD ORDERING
  // Lanes that hold for this beat are left out, since their reads wait for it.
  assign load_apply = load_held && !shape_before_load && !(|(src_pend & ~src_hold));

  // BANK ARBITER
  // The lane whose slot started first goes first (slot_older), since its
  // list build, which the source reads are part of, has the nearest deadline.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_here[bank] = load_apply && beat_count[8] == 1'(bank);
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = src_req[lane] && !src_hold[lane] && read_bank[lane] == 1'(bank);
      end
      bank_request[bank] = request;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request_of_bank = bank_request[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        beaten[lane] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          beaten[lane] = beaten[lane] | (request_of_bank[other] & slot_older[other*LANES+lane]);
        end
      end
      if (write_here[bank]) begin
        bank_grant[bank] = '0;
      end else begin
        bank_grant[bank] = lowest_one(bank_request[bank] & ~beaten);
      end
    end
  end

  assign src_gnt = bank_grant[0] | bank_grant[1];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      grant = bank_grant[bank];
      word = write_here[bank] ? beat_count[7:0] : 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        word = word | ({8{grant[lane]}} & read_word[lane]);
      end
      bank_word[bank] = word;
    end
  end

  // BANKS
  mrg_clock_gate bank_gate (
    .clk     (clk),
    .enable  (|src_req || load_held || load_accept || |read_grant_q || |deliver_q || rst),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic         midway_clk;
    logic [127:0] midway_q;

    mrg_sram_256x128 ram (
      .clk   (bank_clk),
      .ce    (write_here[bank] || |bank_grant[bank]),
      .we    (write_here[bank]),
      .addr  (bank_word[bank]),
      .wdata (load_q),
      .rdata (bank_rdata[bank])
    );

    // Midway register, placed halfway between the banks and the lanes.
    mrg_clock_gate midway_gate (
      .clk     (clk),
      .enable  (bank_read_q[bank]),
      .scan_en (scan_en),
      .gclk    (midway_clk)
    );

    always_ff @(posedge midway_clk) begin
      midway_q <= bank_rdata[bank];
    end

    assign midway[bank] = midway_q;
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      load_held <= 1'b0;
      beat_count <= '0;
      bank_read_q <= '0;
      read_grant_q <= '0;
      read_bank_q <= '0;
      deliver_q <= '0;
      deliver_bank_q <= '0;
    end else begin
      load_held <= held_next;
      if (load_apply) begin
        beat_count <= beat_count + 9'd1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_read_q[bank] <= |bank_grant[bank];
      end
      read_grant_q <= src_gnt;
      read_bank_q <= read_bank;
      deliver_q <= read_grant_q;
      deliver_bank_q <= read_bank_q;
    end
  end

  // LANE DELIVERY
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rdata[lane] = midway[deliver_bank_q[lane]];
    end
  end

  assign src_rvalid = deliver_q;
  assign src_rdata = lane_rdata;

endmodule
