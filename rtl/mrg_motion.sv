// Motion banks with their read arbiter, bank-to-lane crossbar and decided-motion writes.
module mrg_motion #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 reset_next,
  input  logic                 scan_en,

  // WRITE PORT
  input  logic                 mw_valid,
  input  logic [137:0]         mw_data,
  output logic                 mw_ready,

  // ORDERING
  input  logic                 shape_before_write,
  output logic                 write_held,
  output logic                 write_accept,
  output logic                 write_apply,
  output logic                 write_history_pending,
  output logic                 history_update,
  output logic [84:0]          history_motion,

  // LANE READS
  input  logic [LANES-1:0]     lane_taken,       // shape_valid of each lane
  input  logic [LANES*LANES-1:0] slot_older,     // bit a*LANES+b: lane a's slot started before lane b's
  input  logic [LANES-1:0]     mo_hold,
  input  logic [LANES*9-1:0]   mo_pend,
  input  logic [LANES*90-1:0]  mo_pend_addr,
  input  logic [LANES-1:0]     mo_req,
  input  logic [LANES*10-1:0]  mo_addr,
  output logic [LANES-1:0]     mo_gnt,
  output logic [LANES-1:0]     mo_rvalid,
  output logic [LANES*128-1:0] mo_rdata
);

  localparam int BANKS = 4;
  localparam int READS = 9;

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


  logic                             write_clk;
  logic                             bank_clk;
  logic                             ready_q;
  logic [137:0]                     write_q;          // motion word, address in 137:128
  logic                             history_done;
  logic                             held_next;
  logic                             history_write;
  logic                             first_q;          // the write's first cycle in the buffer
  logic [LANES*READS-1:0]           hit;
  logic [LANES*READS-1:0]           hit_q;
  logic [LANES-1:0]                 renewed_q;        // lane took a shape last cycle
  logic                             conflict_late;
  logic                             write_open;
  logic                             write_late;
  logic [BANKS-1:0]                 bank_blocked;
  logic [LANES*READS-1:0][9:0]      pend_addr;
  logic [LANES-1:0][1:0]            read_bank;
  logic [LANES-1:0][7:0]            read_word;
  logic [BANKS-1:0]                 write_here;
  logic [BANKS-1:0][LANES-1:0]      bank_request;
  logic [BANKS-1:0][LANES-1:0]      bank_grant;
  logic [LANES-1:0]                 beaten;
  logic [LANES-1:0]                 request_of_bank;
  logic [BANKS-1:0][7:0]            bank_word;
  logic [BANKS-1:0][127:0]          bank_rdata;
  logic [BANKS-1:0][LANES-1:0]      delivery_q;       // last cycle's grants
  logic [LANES-1:0]                 delivered;
  logic [LANES-1:0][127:0]          lane_rdata;
  logic [LANES-1:0]                 request;
  logic [LANES-1:0]                 held_back;
  logic [LANES-1:0]                 grant;
  logic [7:0]                       word;

  assign pend_addr = mo_pend_addr;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_bank[lane] = mo_addr[lane*10+8 +: 2];
      read_word[lane] = mo_addr[lane*10 +: 8];
    end
  end

  // WRITE PORT
  assign write_accept = mw_valid && ready_q;
  assign held_next = write_accept || (write_held && !write_apply);
  assign mw_ready = ready_q;

  always_ff @(posedge clk) begin
    ready_q <= !reset_next && !held_next;
  end

  mrg_clock_gate write_gate (
    .clk     (clk),
    .enable  (write_accept),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_q <= mw_data;
  end

  // WRITE ORDERING
  // A pending read of the write's address in a lane that does not hold for
  // the write keeps the write back. The address compare is registered, so a
  // write applies two cycles after acceptance at the earliest, and the bank
  // grants never wait on a compare. A lane that took a shape last cycle has
  // no registered compare yet and keeps the write back for that cycle.
  always_comb begin
    for (int read = 0; read < LANES*READS; read++) begin
      hit[read] = pend_addr[read] == write_q[137:128];
    end
  end

  always_comb begin
    conflict_late = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mo_hold[lane] && renewed_q[lane]) begin
        conflict_late = 1'b1;
      end
      for (int read = 0; read < READS; read++) begin
        if (!mo_hold[lane] && mo_pend[lane*READS+read] && hit_q[lane*READS+read]) begin
          conflict_late = 1'b1;
        end
      end
    end
  end

  assign history_write = write_q[85] && write_q[81:80] != 2'd0;
  assign write_history_pending = write_held && !history_done && history_write;
  assign history_update = write_history_pending && !shape_before_write;
  assign history_motion = write_q[84:0];
  assign write_open = write_held && !shape_before_write;
  assign write_late = write_open && !first_q && !conflict_late;
  assign write_apply = write_late;

  // BANK ARBITER
  // A lane that holds for the write reads its other words meanwhile, so its
  // list build is not held up behind the write. Its next read waits while it
  // is the write's word, or while the registered compare is not yet valid.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [READS-1:0] lane_pending;
      logic [READS-1:0] next_read;
      lane_pending = mo_pend[lane*READS +: READS];
      next_read = lane_pending & (~lane_pending + READS'(1));
      held_back[lane] = mo_hold[lane] && (first_q || renewed_q[lane] || (next_read & hit_q[lane*READS +: READS]) != '0);
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_here[bank] = write_apply && write_q[137:136] == 2'(bank);
      bank_blocked[bank] = write_late && write_q[137:136] == 2'(bank);
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = mo_req[lane] && !held_back[lane] && read_bank[lane] == 2'(bank);
      end
      bank_request[bank] = request;
    end
  end

  // The lane whose slot started first goes first (slot_older): a list build
  // must end before its slot can, so that lane's build has the nearest
  // deadline, however late in its slot the shape entered.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request_of_bank = bank_request[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        beaten[lane] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          beaten[lane] = beaten[lane] | (request_of_bank[other] & slot_older[other*LANES+lane]);
        end
      end
      if (bank_blocked[bank]) begin
        bank_grant[bank] = '0;
      end else begin
        bank_grant[bank] = lowest_one(bank_request[bank] & ~beaten);
      end
    end
  end

  always_comb begin
    mo_gnt = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      mo_gnt = mo_gnt | bank_grant[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      grant = bank_grant[bank];
      word = write_here[bank] ? write_q[135:128] : 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        word = word | ({8{grant[lane]}} & read_word[lane]);
      end
      bank_word[bank] = word;
    end
  end

  // BANKS
  mrg_clock_gate bank_gate (
    .clk     (clk),
    .enable  (|mo_req || write_held || write_accept || |delivery_q || |lane_taken || rst),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mrg_sram_256x128 ram (
      .clk   (bank_clk),
      .ce    (write_here[bank] || |bank_grant[bank]),
      .we    (write_here[bank]),
      .addr  (bank_word[bank]),
      .wdata (write_q[127:0]),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      write_held <= 1'b0;
      history_done <= 1'b0;
      delivery_q <= '0;
      first_q <= 1'b0;
      hit_q <= '0;
      renewed_q <= '0;
    end else begin
      write_held <= held_next;
      if (write_accept) begin
        history_done <= 1'b0;
      end else if (history_update) begin
        history_done <= 1'b1;
      end
      delivery_q <= bank_grant;
      first_q <= write_accept;
      hit_q <= hit;
      renewed_q <= lane_taken;
    end
  end

  // CROSSBAR
  // Each lane's bank select is last cycle's one-hot grant, so the 4:1 bank
  // mux is a single AND-OR level behind the SRAM outputs.
  always_comb begin
    lane_rdata = '0;
    mo_rvalid = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      delivered = delivery_q[bank];
      mo_rvalid = mo_rvalid | delivered;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_rdata[lane] = lane_rdata[lane] | ({128{delivered[lane]}} & bank_rdata[bank]);
      end
    end
  end

  assign mo_rdata = lane_rdata;

endmodule
