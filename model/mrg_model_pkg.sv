package mrg_model_pkg;

  // PARAMETERS
`ifdef MRG_LANES
  localparam int LANES = `MRG_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int REF_CREDITS = 16;
  localparam int SLOT = 24;
  localparam int MAX_CANDIDATES = 10;
  localparam int HISTORY_SIZE = 6;
  localparam int PREDICTED = 6;
  localparam int RANKED = 4;
  localparam int COST_MAX = (1 << 20) - 1;
  localparam logic [31:0] ID_VALUE = {16'h4D52, 8'(REF_CREDITS), 8'(LANES)};

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_RATE = 8'h10;

  // REQUEST KINDS
  localparam int KIND_TEMPLATE = 0;
  localparam int KIND_PREDICT0 = 1;
  localparam int KIND_PREDICT1 = 2;

  typedef logic [84:0] motion_t;

  // CANDIDATE ORIGINS
  localparam int ORIGIN_COLLOC = 9;
  localparam int ORIGIN_HISTORY = 10;
  localparam int ORIGIN_PAIRWISE = 16;
  localparam int ORIGIN_ZERO = 17;

  typedef struct {
    int x;
    int y;
    int w;
    int h;
    logic [7:0] tag;
    bit left_ok;
    bit above_ok;
    int max_cands;
    logic [15:0] geometry;                  // bits 15:0 as received
  } shape_t;

  // SHAPE FIELDS
  function automatic shape_t decode_shape(logic [63:0] data);
    shape_t s;
    s.x = int'(data[3:0]);
    s.y = int'(data[7:4]);
    s.w = int'(data[11:8]) + 1;
    s.h = int'(data[15:12]) + 1;
    s.tag = data[23:16];
    s.left_ok = data[24];
    s.above_ok = data[25];
    s.max_cands = int'(data[29:26]);
    if (s.max_cands == 0 || s.max_cands > MAX_CANDIDATES)
      s.max_cands = MAX_CANDIDATES;
    s.geometry = data[15:0];
    return s;
  endfunction

  function automatic logic [63:0] encode_shape(int x, int y, int w, int h, logic [7:0] tag,
                                               bit left_ok, bit above_ok, logic [3:0] max_field,
                                               logic [33:0] reserved);
    logic [63:0] data;
    data[3:0] = 4'(x);
    data[7:4] = 4'(y);
    data[11:8] = 4'(w - 1);
    data[15:12] = 4'(h - 1);
    data[23:16] = tag;
    data[24] = left_ok;
    data[25] = above_ok;
    data[29:26] = max_field;
    data[63:30] = reserved;
    return data;
  endfunction

  // MOTION FIELDS
  function automatic motion_t canonical(logic [84:0] word);
    motion_t m;
    m = word;
    if (!m[80]) begin
      m[17:0] = '0;
      m[35:18] = '0;
      m[75:72] = '0;
    end
    if (!m[81]) begin
      m[53:36] = '0;
      m[71:54] = '0;
      m[79:76] = '0;
    end
    return m;
  endfunction

  // Pruning ignores the weight index.
  function automatic bit same_motion(motion_t a, motion_t b);
    return a[81:0] == b[81:0];
  endfunction

  function automatic motion_t make_motion(logic [17:0] mv0x, logic [17:0] mv0y, logic [17:0] mv1x,
                                          logic [17:0] mv1y, logic [3:0] ref0, logic [3:0] ref1,
                                          logic [1:0] dir, logic [2:0] bcw);
    return {bcw, dir, ref1, ref0, mv1y, mv1x, mv0y, mv0x};
  endfunction

  // MOTION WINDOW
  function automatic bit in_window(int unit_x, int unit_y);
    return unit_x >= -16 && unit_x <= 15 && unit_y >= -16 && unit_y <= 15;
  endfunction

  function automatic int motion_address(int unit_x, int unit_y);
    int xw;
    int yw;
    int bank;
    int word;
    xw = unit_x + 16;
    yw = unit_y + 16;
    bank = (xw + 2 * yw) % 4;
    word = 8 * yw + (xw >> 2);
    return 256 * bank + word;
  endfunction

  // COLLOCATED MOTION
  // (m ^ 32) << (e - 1) on the sign-extended mantissa, in integers, then
  // clipped to 18 bits as the standard clips a collocated vector.
  function automatic logic [17:0] decompress(logic [9:0] component);
    int mantissa;
    int exponent;
    int value;
    mantissa = int'(signed'(component[5:0]));
    exponent = int'(component[9:6]);
    if (exponent == 0)
      value = mantissa;
    else
      value = (mantissa ^ 32) * (1 << (exponent - 1));
    if (value > 131071)
      value = 131071;
    if (value < -131072)
      value = -131072;
    return 18'(value);
  endfunction

  function automatic motion_t colloc_motion(logic [63:0] entry);
    logic [1:0] dir;
    logic [17:0] mv0x;
    logic [17:0] mv0y;
    logic [17:0] mv1x;
    logic [17:0] mv1y;
    dir = entry[41:40];
    mv0x = dir[0] ? decompress(entry[9:0]) : '0;
    mv0y = dir[0] ? decompress(entry[19:10]) : '0;
    mv1x = dir[1] ? decompress(entry[29:20]) : '0;
    mv1y = dir[1] ? decompress(entry[39:30]) : '0;
    return make_motion(mv0x, mv0y, mv1x, mv1y, 4'd0, 4'd0, dir, 3'd0);
  endfunction

  // PAIRWISE AVERAGE
  function automatic logic [17:0] average(logic [17:0] a, logic [17:0] b);
    logic [18:0] sum;
    sum = {a[17], a} + {b[17], b} + 19'd1;
    return sum[18:1];
  endfunction

  function automatic motion_t pairwise(motion_t first, motion_t second);
    logic [17:0] mvx [2];
    logic [17:0] mvy [2];
    logic [3:0] refs [2];
    for (int list = 0; list < 2; list++) begin
      logic [17:0] ax;
      logic [17:0] ay;
      logic [17:0] bx;
      logic [17:0] by;
      bit use_a;
      bit use_b;
      ax = first[36 * list +: 18];
      ay = first[36 * list + 18 +: 18];
      bx = second[36 * list +: 18];
      by = second[36 * list + 18 +: 18];
      use_a = first[80 + list];
      use_b = second[80 + list];
      mvx[list] = '0;
      mvy[list] = '0;
      refs[list] = '0;
      if (use_a && use_b) begin
        mvx[list] = average(ax, bx);
        mvy[list] = average(ay, by);
        refs[list] = first[72 + 4 * list +: 4];
      end else if (use_a) begin
        mvx[list] = ax;
        mvy[list] = ay;
        refs[list] = first[72 + 4 * list +: 4];
      end else if (use_b) begin
        mvx[list] = bx;
        mvy[list] = by;
        refs[list] = second[72 + 4 * list +: 4];
      end
    end
    return make_motion(mvx[0], mvy[0], mvx[1], mvy[1], refs[0], refs[1],
                       first[81:80] | second[81:80], 3'd0);
  endfunction

  // HISTORY TABLE
  function automatic void history_insert(ref motion_t table_entries[$], input motion_t motion);
    motion_t entry;
    entry = canonical(motion);
    for (int i = 0; i < table_entries.size(); i++) begin
      if (same_motion(table_entries[i], entry)) begin
        table_entries.delete(i);
        break;
      end
    end
    table_entries.push_front(entry);
    if (table_entries.size() > HISTORY_SIZE)
      void'(table_entries.pop_back());
  endfunction

  // SCORED VECTOR AND REQUESTS
  function automatic logic [63:0] request_word(motion_t m, int kind, logic [15:0] geometry,
                                               logic [3:0] shape_tag, int index);
    logic [63:0] request;
    logic [17:0] vx;
    logic [17:0] vy;
    logic [3:0] ref_index;
    logic list;
    list = !m[80];
    vx = list ? m[53:36] : m[17:0];
    vy = list ? m[71:54] : m[35:18];
    ref_index = list ? m[79:76] : m[75:72];
    request = '0;
    request[13:0] = vx[17:4];
    request[27:14] = vy[17:4];
    request[31:28] = ref_index;
    request[32] = list;
    request[34:33] = 2'(kind);
    request[50:35] = geometry;
    request[58:51] = {shape_tag, 4'(index)};
    return request;
  endfunction

  // SAMPLE POSITIONS
  function automatic void sample_positions(int kind, int x, int y, int w, int h,
                                           output int px[16], output int py[16]);
    if (kind == KIND_TEMPLATE) begin
      int a1;
      int l1;
      a1 = x + (w >> 1);
      l1 = y + (h >> 1);
      for (int i = 0; i < 4; i++) begin
        px[i] = 4 * x + i;
        py[i] = 4 * y - 1;
        px[4 + i] = 4 * a1 + i;
        py[4 + i] = 4 * y - 1;
        px[8 + i] = 4 * x - 1;
        py[8 + i] = 4 * y + i;
        px[12 + i] = 4 * x - 1;
        py[12 + i] = 4 * l1 + i;
      end
    end else begin
      int beat;
      beat = kind - 1;
      for (int half = 0; half < 2; half++) begin
        int q;
        int bx;
        int by;
        q = 2 * beat + half;
        bx = x + (q & 1) * (w >> 1) + (w >> 2);
        by = y + (q >> 1) * (h >> 1) + (h >> 2);
        for (int i = 0; i < 4; i++) begin
          px[8 * half + i] = 4 * bx + i;
          py[8 * half + i] = 4 * by;
          px[8 * half + 4 + i] = 4 * bx + i;
          py[8 * half + 4 + i] = 4 * by + 2;
        end
      end
    end
  endfunction

  // REFERENCE PICTURES
  typedef enum int {PICTURE_VARIED, PICTURE_FLAT, PICTURE_SMOOTH} picture_mode_t;

  function automatic int unsigned mix(int unsigned value);
    int unsigned h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // The fetch unit pads beyond the picture, so positions are clamped to it.
  class reference_picture;
    picture_mode_t mode;
    int origin_x;
    int origin_y;
    int width;
    int height;
    int unsigned salt;
    int level;

    function new(picture_mode_t picture_mode, int unsigned picture_salt);
      mode = picture_mode;
      salt = picture_salt;
      origin_x = 192;
      origin_y = 128;
      width = 416;
      height = 320;
      level = 512;
    endfunction

    function logic [9:0] sample(int list, int ref_index, int px, int py);
      int ax;
      int ay;
      int unsigned key;
      ax = clamp(origin_x + px, 0, width - 1);
      ay = clamp(origin_y + py, 0, height - 1);
      key = salt ^ (int'(list) << 28) ^ (int'(ref_index) << 24);
      case (mode)
        PICTURE_FLAT:
          return 10'(level);
        PICTURE_SMOOTH: begin
          int base;
          base = 300 + 2 * ((ax + 3 * ay) % 128) + 37 * ref_index + 91 * list;
          return 10'(base + int'(mix(key ^ (ax << 12) ^ ay) % 8));
        end
        default:
          return 10'(mix(key ^ (ax << 12) ^ ay));
      endcase
    endfunction

    function logic [167:0] beat(logic [63:0] request);
      logic [167:0] data;
      int px [16];
      int py [16];
      int kind;
      int dx;
      int dy;
      kind = int'(request[34:33]);
      if (kind > KIND_PREDICT1)
        kind = KIND_TEMPLATE;
      sample_positions(kind, int'(request[38:35]), int'(request[42:39]),
                       int'(request[46:43]) + 1, int'(request[50:47]) + 1, px, py);
      dx = int'(signed'(request[13:0]));
      dy = int'(signed'(request[27:14]));
      data = '0;
      for (int i = 0; i < 16; i++)
        data[10 * i +: 10] = sample(int'(request[32]), int'(request[31:28]), px[i] + dx, py[i] + dy);
      data[167:160] = request[58:51];
      return data;
    endfunction
  endclass

  // SOURCE STORAGE
  function automatic logic [9:0] entry_sample(logic [127:0] word, int entry, int i);
    return word[40 * entry + 10 * i +: 10];
  endfunction

  function automatic int source_row3_word(int bx, int by);
    if (by < 0)
      return 256 + 192 + bx / 3;
    return 256 + 6 * by + bx / 3;
  endfunction

  function automatic int source_column3_word(int bx, int by);
    if (bx < 0)
      return 256 + 198 + by / 3;
    return 256 + 96 + 6 * bx + by / 3;
  endfunction

  // Word of the 512-word load order (bank 0 then bank 1) from a picture of
  // the CTU and its border, picture index (y + 1) * 65 + (x + 1).
  function automatic logic [127:0] source_word(int load_word, ref logic [9:0] picture[65 * 65],
                                               input logic [7:0] filler);
    logic [127:0] word;
    int word_index;
    word = {filler, 120'd0};
    word_index = load_word % 256;
    if (load_word < 256) begin
      int bx;
      int by;
      bx = word_index % 16;
      by = word_index / 16;
      for (int r = 0; r < 3; r++)
        for (int i = 0; i < 4; i++)
          word[40 * r + 10 * i +: 10] = picture[(4 * by + r + 1) * 65 + 4 * bx + i + 1];
      return word;
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 4; i++) begin
        int sx;
        int sy;
        int group;
        bit used;
        used = 1;
        sx = 0;
        sy = 0;
        if (word_index < 96) begin
          group = word_index % 6;
          sx = 4 * (3 * group + k) + i;
          sy = 4 * (word_index / 6) + 3;
          used = 3 * group + k < 16;
        end else if (word_index < 192) begin
          group = (word_index - 96) % 6;
          sx = 4 * ((word_index - 96) / 6) + 3;
          sy = 4 * (3 * group + k) + i;
          used = 3 * group + k < 16;
        end else if (word_index < 198) begin
          group = word_index - 192;
          sx = 12 * group + 4 * k + i;
          sy = -1;
          used = 3 * group + k < 16;
        end else if (word_index < 204) begin
          group = word_index - 198;
          sx = -1;
          sy = 12 * group + 4 * k + i;
          used = 3 * group + k < 16;
        end else begin
          used = 0;
        end
        if (used)
          word[40 * k + 10 * i +: 10] = picture[(sy + 1) * 65 + sx + 1];
        else
          word[40 * k + 10 * i +: 10] = 10'(mix(word_index * 16 + 4 * k + i) ^ filler);
      end
    end
    return word;
  endfunction

  // RESULT ENTRIES
  function automatic logic [119:0] result_entry(int cost, int index, motion_t motion);
    logic [119:0] entry;
    entry = '0;
    entry[19:0] = 20'(cost);
    entry[23:20] = 4'(index);
    entry[108:24] = motion;
    entry[109] = 1'b1;
    return entry;
  endfunction

  function automatic logic [255:0] result_beat(logic [7:0] tag, int beat, int count, int length,
                                               logic [119:0] first, logic [119:0] second);
    logic [255:0] data;
    data[7:0] = tag;
    data[8] = 1'(beat);
    data[11:9] = 3'(count);
    data[15:12] = 4'(length);
    data[135:16] = first;
    data[255:136] = second;
    return data;
  endfunction

  // REGISTER STATE
  class register_state;
    logic [15:0] lambda;
    logic [11:0] rate [16];
    logic [LANES-1:0] lane_enable;
    motion_t history [$];

    function new();
      reset();
    endfunction

    function void reset();
      lambda = '0;
      foreach (rate[i])
        rate[i] = '0;
      lane_enable = '1;
      history.delete();
    endfunction

    function register_state copy();
      register_state other;
      other = new();
      other.lambda = lambda;
      other.rate = rate;
      other.lane_enable = lane_enable;
      other.history = history;
      return other;
    endfunction

    function void write(logic [7:0] address, logic [31:0] data);
      if (address == ADDR_CTRL) begin
        lane_enable = data[LANES-1:0];
        if (data[8])
          history.delete();
      end else if (address == ADDR_LAMBDA) begin
        lambda = data[15:0];
      end else if (address >= ADDR_RATE && address < ADDR_RATE + 16) begin
        rate[4'(address - ADDR_RATE)] = data[11:0];
      end
    endfunction

    // STATUS is read by the caller, which alone knows the traffic.
    function logic [31:0] read(logic [7:0] address);
      if (address == ADDR_ID)
        return ID_VALUE;
      if (address == ADDR_CTRL)
        return 32'(lane_enable);
      if (address == ADDR_LAMBDA)
        return 32'(lambda);
      if (address >= ADDR_RATE && address < ADDR_RATE + 16)
        return 32'(rate[4'(address - ADDR_RATE)]);
      return '0;
    endfunction

    function bit scoring_same(register_state other);
      if (lambda != other.lambda || lane_enable != other.lane_enable)
        return 0;
      for (int i = 0; i < MAX_CANDIDATES; i++)
        if (rate[i] != other.rate[i])
          return 0;
      if (history.size() != other.history.size())
        return 0;
      foreach (history[i])
        if (history[i] != other.history[i])
          return 0;
      return 1;
    endfunction

    function bit same_as(register_state other);
      if (lambda != other.lambda || lane_enable != other.lane_enable)
        return 0;
      foreach (rate[i])
        if (rate[i] != other.rate[i])
          return 0;
      if (history.size() != other.history.size())
        return 0;
      foreach (history[i])
        if (history[i] != other.history[i])
          return 0;
      return 1;
    endfunction
  endclass

  // PREDICTION OF ONE SHAPE
  class prediction;
    shape_t shape;
    motion_t list [$];
    int origins [$];
    int offered;
    logic [159:0] source_template;
    logic [319:0] source_predict;
    int template_cost [MAX_CANDIDATES];
    int order [MAX_CANDIDATES];
    int scored;
    int predict_sad [PREDICTED];
    int cost [PREDICTED];
    int ranked [RANKED];
    int count;
    logic [63:0] requests [$];
    logic [255:0] beats [2];

    function string describe();
      string text;
      text = $sformatf("shape x=%0d y=%0d w=%0d h=%0d tag=%02h lok=%0d aok=%0d max=%0d list=%0d:",
                       shape.x, shape.y, shape.w, shape.h, shape.tag, shape.left_ok,
                       shape.above_ok, shape.max_cands, list.size());
      foreach (list[i])
        text = {text, $sformatf(" [%0d dir=%0d tc=%0d]", i, list[i][81:80], template_cost[i])};
      text = {text, " order"};
      for (int i = 0; i < list.size(); i++)
        text = {text, $sformatf(" %0d", order[i])};
      text = {text, " costs"};
      for (int i = 0; i < scored; i++)
        text = {text, $sformatf(" %0d:%0d", order[i], cost[i])};
      return text;
    endfunction
  endclass

  // STORES AND LIST BUILD
  class mrg_model;
    logic [127:0] motion_store [1024];
    bit motion_known [1024];
    logic [63:0] colloc_store [256];
    bit colloc_known [256];
    logic [127:0] source_store [512];
    bit source_known [512];
    int source_count;
    int colloc_count;
    register_state registers;

    function new();
      registers = new();
      forget_all();
      reset_core();
    endfunction

    function void forget_all();
      foreach (motion_known[i])
        motion_known[i] = 0;
      foreach (colloc_known[i])
        colloc_known[i] = 0;
      foreach (source_known[i])
        source_known[i] = 0;
    endfunction

    // SRAM contents survive a core reset.
    function void reset_core();
      source_count = 0;
      colloc_count = 0;
      registers.reset();
    endfunction

    function int load_source(logic [127:0] data);
      int word;
      word = source_count;
      source_store[word] = data;
      source_known[word] = 1;
      source_count = (source_count + 1) % 512;
      return word;
    endfunction

    function int load_colloc(logic [63:0] data);
      int entry;
      entry = colloc_count;
      colloc_store[entry] = data;
      colloc_known[entry] = 1;
      colloc_count = (colloc_count + 1) % 256;
      return entry;
    endfunction

    function void write_motion(logic [137:0] data);
      int address;
      address = int'(data[137:128]);
      motion_store[address] = data[127:0];
      motion_known[address] = 1;
      if (data[85] && data[81:80] != 2'd0)
        history_insert(registers.history, data[84:0]);
    endfunction

    // READ SETS
    function void spatial_positions(shape_t s, output int px[9], output int py[9]);
      px[0] = s.x - 1;
      py[0] = s.y + s.h - 1;
      px[1] = s.x + s.w - 1;
      py[1] = s.y - 1;
      px[2] = s.x + s.w;
      py[2] = s.y - 1;
      px[3] = s.x - 1;
      py[3] = s.y + s.h;
      px[4] = s.x - 1;
      py[4] = s.y - 1;
      px[5] = s.x - 1 - s.w;
      py[5] = s.y + s.h - 1;
      px[6] = s.x + s.w - 1;
      py[6] = s.y - 1 - s.h;
      px[7] = s.x - 1 - s.w;
      py[7] = s.y - 1 - s.h;
      px[8] = s.x + s.w;
      py[8] = s.y - 1 - s.h;
    endfunction

    function void colloc_units(shape_t s, output int c0, output int c1);
      c0 = 16 * ((s.y + s.h) >> 1) + ((s.x + s.w) >> 1);
      c1 = 16 * ((s.y + (s.h >> 1)) >> 1) + ((s.x + (s.w >> 1)) >> 1);
    endfunction

    function void motion_reads(shape_t s, ref int addresses[$]);
      int px [9];
      int py [9];
      addresses.delete();
      spatial_positions(s, px, py);
      for (int i = 0; i < 9; i++)
        if (in_window(px[i], py[i]))
          addresses.push_back(motion_address(px[i], py[i]));
    endfunction

    function void source_reads(shape_t s, ref int words[$]);
      int a1;
      int l1;
      words.delete();
      a1 = s.x + (s.w >> 1);
      l1 = s.y + (s.h >> 1);
      words.push_back(source_row3_word(s.x, s.y - 1));
      words.push_back(source_row3_word(a1, s.y - 1));
      words.push_back(source_column3_word(s.x - 1, s.y));
      words.push_back(source_column3_word(s.x - 1, l1));
      for (int q = 0; q < 4; q++) begin
        int bx;
        int by;
        bx = s.x + (q & 1) * (s.w >> 1) + (s.w >> 2);
        by = s.y + (q >> 1) * (s.h >> 1) + (s.h >> 2);
        words.push_back(16 * by + bx);
      end
    endfunction

    function bit shape_known(shape_t s);
      int addresses [$];
      int words [$];
      int c0;
      int c1;
      motion_reads(s, addresses);
      foreach (addresses[i])
        if (!motion_known[addresses[i]])
          return 0;
      source_reads(s, words);
      foreach (words[i])
        if (!source_known[words[i]])
          return 0;
      colloc_units(s, c0, c1);
      return colloc_known[c1] && (s.y + s.h >= 16 || colloc_known[c0]);
    endfunction

    // SOURCE SAMPLES
    function void gather_source(shape_t s, output logic [159:0] template_samples,
                                output logic [319:0] predict_samples);
      int a1;
      int l1;
      a1 = s.x + (s.w >> 1);
      l1 = s.y + (s.h >> 1);
      for (int i = 0; i < 4; i++) begin
        template_samples[10 * i +: 10] = entry_sample(source_store[source_row3_word(s.x, s.y - 1)], s.x % 3, i);
        template_samples[10 * (4 + i) +: 10] = entry_sample(source_store[source_row3_word(a1, s.y - 1)], a1 % 3, i);
        template_samples[10 * (8 + i) +: 10] = entry_sample(source_store[source_column3_word(s.x - 1, s.y)], s.y % 3, i);
        template_samples[10 * (12 + i) +: 10] = entry_sample(source_store[source_column3_word(s.x - 1, l1)], l1 % 3, i);
      end
      for (int q = 0; q < 4; q++) begin
        int bx;
        int by;
        logic [127:0] word;
        bx = s.x + (q & 1) * (s.w >> 1) + (s.w >> 2);
        by = s.y + (q >> 1) * (s.h >> 1) + (s.h >> 2);
        word = source_store[16 * by + bx];
        for (int i = 0; i < 4; i++) begin
          predict_samples[10 * (8 * q + i) +: 10] = entry_sample(word, 0, i);
          predict_samples[10 * (8 * q + 4 + i) +: 10] = entry_sample(word, 2, i);
        end
      end
    endfunction

    // MERGE LIST
    function void build_list(shape_t s, motion_t history[$], ref motion_t list[$], ref int origins[$],
                             output int offered);
      int px [9];
      int py [9];
      int c0;
      int c1;
      list.delete();
      origins.delete();
      offered = 0;
      spatial_positions(s, px, py);
      for (int i = 0; i < 9; i++) begin
        logic [127:0] word;
        if (!in_window(px[i], py[i]))
          continue;
        if (px[i] < 0 && !s.left_ok)
          continue;
        if (py[i] < 0 && !s.above_ok)
          continue;
        word = motion_store[motion_address(px[i], py[i])];
        if (word[81:80] == 2'd0)
          continue;
        append(list, origins, offered, canonical(word[84:0]), i, s.max_cands);
      end
      colloc_units(s, c0, c1);
      if (s.y + s.h < 16 && colloc_store[c0][41:40] != 2'd0)
        append(list, origins, offered, colloc_motion(colloc_store[c0]), ORIGIN_COLLOC, s.max_cands);
      else if (colloc_store[c1][41:40] != 2'd0)
        append(list, origins, offered, colloc_motion(colloc_store[c1]), ORIGIN_COLLOC, s.max_cands);
      foreach (history[i])
        append(list, origins, offered, history[i], ORIGIN_HISTORY + i, s.max_cands);
      if (list.size() >= 2 && list.size() < s.max_cands)
        append(list, origins, offered, pairwise(list[0], list[1]), ORIGIN_PAIRWISE, s.max_cands);
      if (list.size() == 0) begin
        list.push_back(make_motion('0, '0, '0, '0, '0, '0, 2'd1, '0));
        origins.push_back(ORIGIN_ZERO);
      end
    endfunction

    function void append(ref motion_t list[$], ref int origins[$], ref int offered, input motion_t candidate,
                         input int origin, input int max_cands);
      if (list.size() >= max_cands)
        return;
      offered++;
      foreach (list[i])
        if (same_motion(list[i], candidate))
          return;
      list.push_back(candidate);
      origins.push_back(origin);
    endfunction

    // SCORING
    function prediction predict(shape_t s, register_state state, reference_picture picture);
      prediction p;
      int n;
      p = new();
      p.shape = s;
      build_list(s, state.history, p.list, p.origins, p.offered);
      gather_source(s, p.source_template, p.source_predict);
      n = p.list.size();

      for (int i = 0; i < n; i++) begin
        logic [63:0] request;
        request = request_word(p.list[i], KIND_TEMPLATE, s.geometry, s.tag[3:0], i);
        p.requests.push_back(request);
        p.template_cost[i] = sad(picture.beat(request), p.source_template);
      end

      stable_order(p.template_cost, n, p.order);

      p.scored = n < PREDICTED ? n : PREDICTED;
      for (int k = 0; k < p.scored; k++) begin
        int index;
        logic [63:0] request0;
        logic [63:0] request1;
        longint rate_term;
        longint total;
        index = p.order[k];
        request0 = request_word(p.list[index], KIND_PREDICT0, s.geometry, s.tag[3:0], index);
        request1 = request_word(p.list[index], KIND_PREDICT1, s.geometry, s.tag[3:0], index);
        p.requests.push_back(request0);
        p.requests.push_back(request1);
        p.predict_sad[k] = sad(picture.beat(request0), p.source_predict[159:0])
                         + sad(picture.beat(request1), p.source_predict[319:160]);
        rate_term = (longint'(state.lambda) * longint'(state.rate[index]) + 8) >> 4;
        total = longint'(p.predict_sad[k]) + rate_term;
        p.cost[k] = total > longint'(COST_MAX) ? COST_MAX : int'(total);
      end

      rank(p);
      format_beats(p);
      return p;
    endfunction

    function int sad(logic [167:0] beat, logic [159:0] samples);
      int total;
      total = 0;
      for (int i = 0; i < 16; i++) begin
        int a;
        int b;
        a = int'(beat[10 * i +: 10]);
        b = int'(samples[10 * i +: 10]);
        total += a > b ? a - b : b - a;
      end
      return total;
    endfunction

    // Insertion keeps equal costs in merge order.
    function void stable_order(int costs[MAX_CANDIDATES], int n, output int order[MAX_CANDIDATES]);
      for (int i = 0; i < MAX_CANDIDATES; i++)
        order[i] = i;
      for (int i = 1; i < n; i++) begin
        int j;
        int index;
        index = order[i];
        j = i - 1;
        while (j >= 0 && costs[order[j]] > costs[index]) begin
          order[j + 1] = order[j];
          j--;
        end
        order[j + 1] = index;
      end
    endfunction

    // Ties go to the lower merge index.
    function void rank(prediction p);
      int positions [PREDICTED];
      for (int k = 0; k < p.scored; k++)
        positions[k] = k;
      for (int i = 1; i < p.scored; i++) begin
        int j;
        int current;
        current = positions[i];
        j = i - 1;
        while (j >= 0 && better(p, current, positions[j])) begin
          positions[j + 1] = positions[j];
          j--;
        end
        positions[j + 1] = current;
      end
      p.count = p.scored < RANKED ? p.scored : RANKED;
      for (int r = 0; r < RANKED; r++)
        p.ranked[r] = r < p.count ? positions[r] : -1;
    endfunction

    function bit better(prediction p, int a, int b);
      if (p.cost[a] != p.cost[b])
        return p.cost[a] < p.cost[b];
      return p.order[a] < p.order[b];
    endfunction

    function void format_beats(prediction p);
      logic [119:0] entries [RANKED];
      for (int r = 0; r < RANKED; r++) begin
        entries[r] = '0;
        if (r < p.count) begin
          int k;
          k = p.ranked[r];
          entries[r] = result_entry(p.cost[k], p.order[k], p.list[p.order[k]]);
        end
      end
      p.beats[0] = result_beat(p.shape.tag, 0, p.count, p.list.size(), entries[0], entries[1]);
      p.beats[1] = result_beat(p.shape.tag, 1, p.count, p.list.size(), entries[2], entries[3]);
    endfunction
  endclass

endpackage
