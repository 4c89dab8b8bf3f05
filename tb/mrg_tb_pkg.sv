package mrg_tb_pkg;

  import mrg_model_pkg::*;

  // SHAPE IN FLIGHT
  // A shape whose register copy is uncertain carries two predictions, and
  // requests and results strike out the one that they contradict.
  class shape_record;
    int serial;
    shape_t shape;
    prediction variants [2];
    logic [LANES-1:0] enables [2];
    bit alive [2];
    int access;                             // register access behind variant 1
    int lane;
    int expect_lane;
    int next_request;
    bit requests_done;
    int accept_cycle;
    int first_request_cycle;
    logic [LANES-1:0] channel_quiet;        // lanes with no request out at acceptance
    int run_start;                          // acceptance of the shape that found the lane idle
    int run_length;                         // shapes of the lane since then, this one included
    logic [7:0] run_tag;
    int last_beat_cycle;
    int first_result_cycle;
    int complete_cycle;
    int beats_received;

    function new(int number, logic [63:0] shape_data, int cycle);
      serial = number;
      shape = decode_shape(shape_data);
      alive[0] = 1;
      alive[1] = 0;
      access = -1;
      lane = -1;
      expect_lane = -1;
      next_request = 0;
      requests_done = 0;
      accept_cycle = cycle;
      channel_quiet = '0;
      run_start = -1;
      run_length = 0;
      last_beat_cycle = -1;
      first_result_cycle = -1;
      complete_cycle = -1;
      beats_received = 0;
    endfunction

    function int alive_count();
      return int'(alive[0]) + int'(alive[1]);
    endfunction

    function int total_requests(int variant);
      return variants[variant].requests.size();
    endfunction

    function bit last_request_is(int index);
      for (int v = 0; v < 2; v++)
        if (alive[v] && total_requests(v) != index + 1)
          return 0;
      return 1;
    endfunction
  endclass

  // FETCH MODEL BEAT
  class fetch_beat;
    logic [167:0] data;
    int due;
    shape_record owner;
    bit last_of_shape;
  endclass

  // REGISTER ACCESS
  class csr_access;
    int id;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit done;
    bit aborted;
    int edges_high;
    realtime request_time;
    realtime ack_time;
    int request_cycle;
    int ack_cycle;
    int csr_request_cycle;
    int accepted_at_request;
    int results_at_request;
    bit caught_by_core_reset;
    bit during_core_reset;
    bit check_data;
  endclass

  // STIMULUS CONTENT
  class stimulus;
    motion_t pool [$];
    logic [9:0] source_picture [65 * 65];
    logic [7:0] source_filler;
    bit source_random_words;
    logic [63:0] colloc_plan [256];

    static function int range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    function logic [17:0] component(int large_percent);
      if (chance(large_percent))
        return 18'($urandom);
      return 18'(range(-256, 255));
    endfunction

    function motion_t fresh_motion(int large_percent);
      logic [1:0] dir;
      logic [3:0] ref0;
      logic [3:0] ref1;
      dir = 2'(range(1, 3));
      ref0 = chance(85) ? 4'(range(0, 3)) : 4'($urandom);
      ref1 = chance(85) ? 4'(range(0, 3)) : 4'($urandom);
      return canonical(make_motion(component(large_percent), component(large_percent),
                                   component(large_percent), component(large_percent),
                                   ref0, ref1, dir, 3'($urandom)));
    endfunction

    // Unused list fields, the weight index and reserved bits get noise to
    // show that only the canonical form counts.
    function logic [127:0] dress_motion(motion_t motion, bit hist);
      logic [127:0] word;
      word = {42'({$urandom, $urandom}), hist, motion};
      if (!motion[80]) begin
        word[17:0] = 18'($urandom);
        word[35:18] = 18'($urandom);
        word[75:72] = 4'($urandom);
      end
      if (!motion[81]) begin
        word[53:36] = 18'($urandom);
        word[71:54] = 18'($urandom);
        word[79:76] = 4'($urandom);
      end
      word[84:82] = 3'($urandom);
      return word;
    endfunction

    function logic [127:0] empty_word();
      logic [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      word[81:80] = 2'd0;
      return word;
    endfunction

    function void make_pool(int size, int large_percent);
      pool.delete();
      for (int i = 0; i < size; i++)
        pool.push_back(fresh_motion(large_percent));
    endfunction

    function logic [127:0] pool_word(bit hist, int empty_percent);
      if (chance(empty_percent))
        return empty_word();
      return dress_motion(pool[$urandom % pool.size()], hist);
    endfunction

    function logic [127:0] decided_word(bit hist);
      if (chance(15))
        return dress_motion(fresh_motion(20), hist);
      return pool_word(hist, 10);
    endfunction

    // Neighbouring units share motion in blocks, as decided motion does.
    function void window_fill(int empty_percent, ref logic [137:0] writes[$]);
      logic [127:0] plan [1024];
      bit assigned [1024];
      int unit;
      foreach (assigned[i])
        assigned[i] = 0;
      unit = 0;
      while (unit < 1024) begin
        int ux;
        int uy;
        int bw;
        int bh;
        logic [127:0] word;
        ux = unit % 32 - 16;
        uy = unit / 32 - 16;
        unit++;
        if (assigned[motion_address(ux, uy)])
          continue;
        word = pool_word(1'b0, empty_percent);
        bw = range(1, 4);
        bh = range(1, 4);
        for (int dy = 0; dy < bh; dy++)
          for (int dx = 0; dx < bw; dx++)
            if (in_window(ux + dx, uy + dy) && !assigned[motion_address(ux + dx, uy + dy)]) begin
              plan[motion_address(ux + dx, uy + dy)] = word;
              assigned[motion_address(ux + dx, uy + dy)] = 1;
            end
      end
      foreach (plan[a])
        writes.push_back({10'(a), plan[a]});
    endfunction

    function void make_colloc_plan(int empty_percent);
      foreach (colloc_plan[i]) begin
        logic [63:0] entry;
        entry = {$urandom, $urandom};
        entry[41:40] = chance(empty_percent) ? 2'd0 : 2'(range(1, 3));
        for (int c = 0; c < 4; c++) begin
          int exponent;
          if (chance(60))
            exponent = range(0, 3);
          else if (chance(75))
            exponent = range(4, 12);
          else
            exponent = range(13, 15);
          entry[10 * c + 6 +: 4] = 4'(exponent);
        end
        colloc_plan[i] = entry;
      end
    endfunction

    function void make_source_picture(picture_mode_t mode);
      int unsigned salt;
      salt = $urandom;
      foreach (source_picture[i]) begin
        if (mode == PICTURE_FLAT)
          source_picture[i] = 10'd512;
        else if (mode == PICTURE_SMOOTH)
          source_picture[i] = 10'(300 + 2 * ((i % 65 + 3 * (i / 65)) % 128) + int'(mix(salt ^ i) % 8));
        else
          source_picture[i] = 10'(mix(salt ^ i));
      end
      source_filler = 8'($urandom);
    endfunction

    function logic [127:0] source_content(int word);
      if (source_random_words)
        return {$urandom, $urandom, $urandom, $urandom};
      return source_word(word, source_picture, source_filler);
    endfunction

    function logic [63:0] shape_data(string style);
      int sizes [6];
      int w;
      int h;
      int x;
      int y;
      bit left_ok;
      bit above_ok;
      logic [3:0] max_field;
      sizes = '{1, 2, 4, 8, 16, 3};
      w = chance(80) ? sizes[$urandom % 5] : range(1, 16);
      h = chance(80) ? sizes[$urandom % 5] : range(1, 16);
      if (chance(30) && w > 8)
        w = 8;
      x = range(0, 16 - w);
      y = range(0, 16 - h);
      left_ok = chance(92);
      above_ok = chance(92);
      if (chance(50))
        max_field = 4'd0;
      else if (chance(40))
        max_field = 4'd10;
      else if (chance(30))
        max_field = 4'(range(11, 15));
      else
        max_field = 4'(range(1, 9));
      if (style == "short") begin
        w = sizes[$urandom % 6];
        h = sizes[$urandom % 6];
        x = chance(40) ? 0 : range(0, 16 - w);
        y = chance(40) ? 0 : range(0, 16 - h);
        left_ok = chance(50);
        above_ok = chance(50);
        max_field = chance(80) ? 4'(range(1, 4)) : 4'(range(0, 15));
      end else if (style == "full") begin
        max_field = 4'd10;
      end else if (style == "full_open") begin
        max_field = 4'd10;
        left_ok = 1;
        above_ok = 1;
      end else if (style == "corner") begin
        x = 0;
        y = 0;
        left_ok = chance(20);
        above_ok = chance(20);
      end else if (style == "edge") begin
        x = chance(50) ? 0 : 16 - w;
        y = chance(50) ? 0 : 16 - h;
        if (chance(20))
          x = range(0, 16 - w);
        left_ok = chance(50);
        above_ok = chance(50);
      end
      return encode_shape(x, y, w, h, 8'h00, left_ok, above_ok, max_field, 34'({$urandom, $urandom}));
    endfunction
  endclass

endpackage
