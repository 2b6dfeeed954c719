`timescale 1ns / 1ps

module dcn_engine_tb;

  localparam int OUT_CHANNELS = 4;
  localparam int TILES = 16;
  localparam int TILE_BEATS = OUT_CHANNELS * 16 * 8 / 64;
  localparam int SET_BEATS = TILES * TILE_BEATS;
  localparam int MAX_TAPS = 512;
  localparam int MAX_SETS = 32;
  localparam int MAX_WEIGHT_BEATS = 4096;
  localparam int HISTORY = 8;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [5:0] ADDR_SHAPE = 6'h08;
  localparam logic [5:0] ADDR_CHANNELS = 6'h0C;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_ACTIVE_CONTROL = 6'h14;
  localparam logic [5:0] ADDR_ACTIVE_SHAPE = 6'h18;
  localparam logic [5:0] ADDR_ACTIVE_CHANNELS = 6'h1C;
  localparam logic [31:0] ID_VALUE = 32'h44434E05;
  localparam logic [31:0] SHAPE_MASK = 32'h0FFF0FFF;
  localparam int FRAME_ERROR = 0;
  localparam int WEIGHT_INCOMPLETE = 1;
  localparam int WEIGHT_LENGTH = 2;
  localparam int BUSY = 8;
  localparam int APPLY_PENDING = 9;
  localparam int CONFIG_LOADED = 10;

  // design ports
  logic clk;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [137:0] scan_in;
  wire [137:0] scan_out;
  logic [71:0] chain_in_data;
  wire chain_hold_out;
  wire [71:0] chain_out_data;
  logic chain_hold_in;
  logic offset_valid;
  wire offset_ready;
  logic [15:0] offset_dy;
  logic [15:0] offset_dx;
  logic [7:0] offset_mask;
  logic [13:0] offset_y;
  logic [13:0] offset_x;
  logic [5:0] offset_group;
  logic offset_bank;
  wire gather_req_valid;
  logic gather_req_ready;
  wire [13:0] gather_req_y;
  wire [13:0] gather_req_x;
  wire [5:0] gather_req_group;
  logic gather_rsp_valid;
  wire gather_rsp_ready;
  logic [31:0] gather_rsp_data;
  logic weight_valid;
  wire weight_ready;
  logic [63:0] weight_data;
  logic weight_bank;
  logic weight_last;
  wire psum_valid;
  logic psum_ready;
  wire [127:0] psum_data;
  wire psum_last;
  logic axi_awvalid;
  wire axi_awready;
  logic [5:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [5:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_clk_phase;

  dcn_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chain_in_data(chain_in_data),
    .chain_hold_out(chain_hold_out),
    .chain_out_data(chain_out_data),
    .chain_hold_in(chain_hold_in),
    .offset_valid(offset_valid),
    .offset_ready(offset_ready),
    .offset_dy(offset_dy),
    .offset_dx(offset_dx),
    .offset_mask(offset_mask),
    .offset_y(offset_y),
    .offset_x(offset_x),
    .offset_group(offset_group),
    .offset_bank(offset_bank),
    .gather_req_valid(gather_req_valid),
    .gather_req_ready(gather_req_ready),
    .gather_req_y(gather_req_y),
    .gather_req_x(gather_req_x),
    .gather_req_group(gather_req_group),
    .gather_rsp_valid(gather_rsp_valid),
    .gather_rsp_ready(gather_rsp_ready),
    .gather_rsp_data(gather_rsp_data),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_data(weight_data),
    .weight_bank(weight_bank),
    .weight_last(weight_last),
    .psum_valid(psum_valid),
    .psum_ready(psum_ready),
    .psum_data(psum_data),
    .psum_last(psum_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_clk_phase(axi_clk_phase)
  );

  // clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // errors and random numbers
  int cycle = '0;
  int errors = '0;
  int unsigned random_state = '0;
  string test_name;
  bit verbose = '0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
      // the make checks read the exit status
      $fatal(1);
    end
    $finish;
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0)
      return 1'b0;
    return random_below(100) < percent;
  endfunction

  // arithmetic
  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int floor_of(logic [15:0] offset);
    int value;
    value = int'($signed(offset));
    return value >>> 8;
  endfunction

  function automatic int beat_count(int channels, int group);
    int count;
    count = channels - 16 * group;
    if (count < 1)
      count = 1;
    if (count > 16)
      count = 16;
    return count;
  endfunction

  // c_tl in [8:0], c_tr [17:9], c_bl [26:18], c_br [35:27]
  function automatic logic [35:0] coefficients(logic [15:0] dy, logic [15:0] dx, int mask,
                                               int pos_y, int pos_x, int height, int width);
    logic [35:0] result;
    longint weight_y;
    longint weight_x;
    longint product;
    int top;
    int left;
    int y;
    int x;
    top = pos_y + floor_of(dy);
    left = pos_x + floor_of(dx);
    result = '0;
    for (int n = 0; n < 4; n++) begin
      y = top + n / 2;
      x = left + n % 2;
      weight_y = (n / 2 == 1) ? longint'(dy[7:0]) : 256 - longint'(dy[7:0]);
      weight_x = (n % 2 == 1) ? longint'(dx[7:0]) : 256 - longint'(dx[7:0]);
      product = longint'(mask) * weight_y * weight_x;
      if (y >= 0 && y < height && x >= 0 && x < width)
        result[9 * n +: 9] = 9'(round_half_even(product, 16));
    end
    return result;
  endfunction

  function automatic int effective_weight(int coefficient, int weight);
    return int'(round_half_even(longint'(coefficient) * longint'(weight), 5));
  endfunction

  function automatic int neighbor_value(logic [31:0] neighbors, int n);
    logic signed [7:0] value;
    value = neighbors[8 * n +: 8];
    return int'(value);
  endfunction

  // image seen through the gather port, defined everywhere so that zero coefficients matter
  int unsigned image_seed = '0;

  function automatic logic [7:0] pixel(int unsigned seed, int channel, int y, int x);
    logic [31:0] hash;
    hash = seed ^ (32'(channel) * 32'h9E3779B1) ^ (32'(y) * 32'h85EBCA77) ^ (32'(x) * 32'hC2B2AE3D);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    hash = hash ^ (hash >> 15);
    return hash[7:0];
  endfunction

  // weight sets
  logic signed [7:0] weight_store [MAX_SETS * TILES * 16 * OUT_CHANNELS];

  function automatic int weight_index(int set, int tile, int channel, int oc);
    return ((set * TILES + tile) * 16 + channel) * OUT_CHANNELS + oc;
  endfunction

  function automatic void fill_weight_set(int set);
    for (int i = 0; i < TILES * 16 * OUT_CHANNELS; i++)
      weight_store[set * TILES * 16 * OUT_CHANNELS + i] = 8'(random_word());
    weight_store[weight_index(set, 0, 0, 0)] = -8'sd128;
    weight_store[weight_index(set, 15, 15, OUT_CHANNELS - 1)] = 8'sd127;
  endfunction

  // beat index of a set covering (tile, channel, oc)
  function automatic int weight_beat_of(int tile, int channel, int oc);
    return tile * TILE_BEATS + (channel * OUT_CHANNELS + oc) / 8;
  endfunction

  function automatic logic [63:0] weight_beat(int set, int index);
    logic [63:0] data;
    int tile;
    int entry;
    tile = index / TILE_BEATS;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      entry = (index % TILE_BEATS) * 8 + byte_index;
      data[8 * byte_index +: 8] = weight_store[weight_index(set, tile, entry / OUT_CHANNELS, entry % OUT_CHANNELS)];
    end
    return data;
  endfunction

  function automatic void store_weight_beat(int set, int index, logic [63:0] data);
    int tile;
    int entry;
    tile = index / TILE_BEATS;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      entry = (index % TILE_BEATS) * 8 + byte_index;
      weight_store[weight_index(set, tile, entry / OUT_CHANNELS, entry % OUT_CHANNELS)] = data[8 * byte_index +: 8];
    end
  endfunction

  // bank contents after a short set: new rows below the cut, old rows above
  function automatic void merge_weight_set(int target, int old_set, int new_set, int cut);
    for (int index = 0; index < SET_BEATS; index++)
      store_weight_beat(target, index, weight_beat(index < cut ? new_set : old_set, index));
  endfunction

  // weight port queue
  logic [63:0] wq_data [MAX_WEIGHT_BEATS];
  bit wq_bank [MAX_WEIGHT_BEATS];
  bit wq_last [MAX_WEIGHT_BEATS];
  int wq_set [MAX_WEIGHT_BEATS];
  int wq_total = '0;
  int wq_next = '0;
  int set_done_cycle [MAX_SETS];

  function automatic void queue_weight_set(int set, int bank, int length = SET_BEATS);
    for (int index = 0; index < length; index++) begin
      wq_data[wq_total] = index < SET_BEATS ? weight_beat(set, index) : {random_word(), random_word()};
      wq_bank[wq_total] = bank[0];
      wq_last[wq_total] = index == length - 1;
      wq_set[wq_total] = set;
      wq_total++;
    end
    set_done_cycle[set] = -1;
  endfunction

  // pixel-taps and their expected beats and sums
  int tap_total = '0;
  logic [15:0] tap_dy [MAX_TAPS];
  logic [15:0] tap_dx [MAX_TAPS];
  int tap_mask [MAX_TAPS];
  int tap_y [MAX_TAPS];
  int tap_x [MAX_TAPS];
  int tap_group [MAX_TAPS];
  int tap_bank [MAX_TAPS];
  int tap_set [MAX_TAPS];
  int tap_k [MAX_TAPS];
  int tap_top [MAX_TAPS];
  int tap_left [MAX_TAPS];
  logic [35:0] tap_coef [MAX_TAPS];
  logic [31:0] tap_neighbors [MAX_TAPS * 16];
  logic [31:0] tap_sum [MAX_TAPS * 64];
  bit tap_check [MAX_TAPS];
  bit tap_force [MAX_TAPS];
  bit tap_raw [MAX_TAPS];
  bit tap_dropped [MAX_TAPS];
  int tap_deadline [MAX_TAPS];
  int tap_psum_cycle [MAX_TAPS];

  // loop bounds held in variables keep these loops rolled in compiled simulators
  int tile_count = '0;
  int lane_count = '0;

  // configuration the bench expects in the engine
  bit cfg_head = '0;
  int cfg_height = '0;
  int cfg_width = '0;
  int cfg_channels = '0;

  function automatic int prepare_tap_now(logic [15:0] dy, logic [15:0] dx, int mask, int pos_y, int pos_x,
                                     int group, int bank, int set);
    int t;
    t = tap_total;
    tap_dy[t] = dy;
    tap_dx[t] = dx;
    tap_mask[t] = mask;
    tap_y[t] = pos_y;
    tap_x[t] = pos_x;
    tap_group[t] = group;
    tap_bank[t] = bank;
    tap_set[t] = set;
    tap_k[t] = beat_count(cfg_channels, group);
    tap_top[t] = pos_y + floor_of(dy);
    tap_left[t] = pos_x + floor_of(dx);
    tap_coef[t] = coefficients(dy, dx, mask, pos_y, pos_x, cfg_height, cfg_width);
    tap_check[t] = 1'b1;
    tap_force[t] = 1'b0;
    tap_raw[t] = 1'b0;
    tap_dropped[t] = 1'b0;
    tap_deadline[t] = 0;
    tap_psum_cycle[t] = -1;
    for (int i = 0; i < lane_count * 4; i++) begin
      tap_neighbors[t * 16 + i] = {pixel(image_seed, 16 * group + i, tap_top[t] + 1, tap_left[t] + 1),
                                   pixel(image_seed, 16 * group + i, tap_top[t] + 1, tap_left[t]),
                                   pixel(image_seed, 16 * group + i, tap_top[t], tap_left[t] + 1),
                                   pixel(image_seed, 16 * group + i, tap_top[t], tap_left[t])};
    end
    return t;
  endfunction

  function automatic longint channel_sum(logic [35:0] coefs, int weight, logic [31:0] neighbors);
    longint sum;
    sum = 0;
    for (int n = 0; n < 4; n++)
      sum += longint'(effective_weight(int'(coefs[9 * n +: 9]), weight)) * longint'(neighbor_value(neighbors, n));
    return sum;
  endfunction

  function automatic void commit_tap_now(int t);
    logic signed [27:0] acc;
    int weight;
    for (int tile = 0; tile < tile_count; tile++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        acc = '0;
        if (lane < OUT_CHANNELS) begin
          for (int channel = 0; channel < tap_k[t]; channel++) begin
            weight = int'(weight_store[weight_index(tap_set[t], tile, channel, lane)]);
            acc = 28'(longint'(acc) + channel_sum(tap_coef[t], weight, tap_neighbors[t * 16 + channel]));
          end
        end
        tap_sum[t * 64 + tile * 4 + lane] = 32'(longint'(acc));
      end
    end
    tap_total = t + 1;
  endfunction

  // one process computes every pixel-tap, so that a compiled simulator keeps one copy of the arithmetic
  bit tap_pending = '0;
  int tap_kind = '0;
  logic [15:0] tap_request_dy = '0;
  logic [15:0] tap_request_dx = '0;
  int tap_request [7];
  int last_tap = '0;

  always begin
    wait (tap_pending);
    if (tap_kind != 2)
      last_tap = prepare_tap_now(tap_request_dy, tap_request_dx, tap_request[0], tap_request[1], tap_request[2],
                                 tap_request[3], tap_request[4], tap_request[5]);
    if (tap_kind != 1)
      commit_tap_now(last_tap);
    tap_pending = 1'b0;
  end

  task automatic prepare_tap(logic [15:0] dy, logic [15:0] dx, int mask, int pos_y, int pos_x,
                             int group, int bank, int set, int kind = 1);
    tap_request_dy = dy;
    tap_request_dx = dx;
    tap_request[0] = mask;
    tap_request[1] = pos_y;
    tap_request[2] = pos_x;
    tap_request[3] = group;
    tap_request[4] = bank;
    tap_request[5] = set;
    tap_kind = kind;
    tap_pending = 1'b1;
    wait (!tap_pending);
  endtask

  task automatic commit_tap(int t);
    last_tap = t;
    tap_kind = 2;
    tap_pending = 1'b1;
    wait (!tap_pending);
  endtask

  task automatic add_tap(logic [15:0] dy, logic [15:0] dx, int mask, int pos_y, int pos_x,
                         int group, int bank, int set);
    prepare_tap(dy, dx, mask, pos_y, pos_x, group, bank, set, 0);
  endtask

  task automatic add_random_tap(int group, int bank, int set);
    logic [15:0] dy;
    logic [15:0] dx;
    int mask;
    int pos_y;
    int pos_x;
    dy = 16'(random_below(2048) - 1024);
    dx = 16'(random_below(2048) - 1024);
    mask = chance(20) ? 255 : random_below(256);
    pos_y = random_below(cfg_height + 4) - 2;
    pos_x = random_below(cfg_width + 4) - 2;
    add_tap(dy, dx, mask, pos_y, pos_x, group, bank, set);
  endtask

  function automatic logic [71:0] tap_beat(int t, int b);
    return {tap_bank[t][0], b == tap_k[t] - 1, b == 0, 1'b1, tap_coef[t], tap_neighbors[t * 16 + b]};
  endfunction

  // banks alternate from set to set, since only a beat naming the other bank frees a bank
  int next_bank = '0;

  function automatic int take_bank();
    next_bank ^= 1;
    return next_bank ^ 1;
  endfunction

  // port policies, set by the tests
  bit bench_head = '0;
  int offset_gap = '0;
  int greq_stall = '0;
  int grsp_gap = '0;
  int grsp_latency = '0;
  int weight_gap = '0;
  int weight_spacing = '0;
  int weight_limit = '0;
  int psum_stall = '0;
  int chain_gap = '0;
  int hold_in_rate = '0;
  int offset_block = '0;
  int greq_block = '0;
  int grsp_block = '0;
  int weight_block = '0;
  int psum_block = '0;
  int hold_in_left = '0;
  int grsp_pause_tap = -1;
  bit chain_garbage = '0;
  bit stall_at_group_change = '0;
  bit chain_respect_hold = '0;
  bit flooding = '0;
  bit flood_bank = '0;
  logic [71:0] raw_beats [256];
  int raw_total = '0;
  int raw_next = '0;

  // driver state
  bit offset_holding = '0;
  int offset_next = '0;
  int greq_next = '0;
  int greq_cycle [MAX_TAPS];
  bit grsp_holding = '0;
  int grsp_tap = '0;
  int grsp_beat = '0;
  int grsp_taken_cycle = '0;
  bit weight_holding = '0;
  int weight_last_cycle = '0;
  int cout_tap = '0;
  int cout_beat = '0;
  int cout_last_first = '0;
  int chain_tap = '0;
  int chain_beat = '0;
  int chain_last_start = '0;
  bit chain_tail = '0;
  int chain_resume = '0;
  bit chain_armed = '0;
  logic [71:0] chain_history [HISTORY];
  int chain_history_cycle [HISTORY];
  logic hold_history [HISTORY];
  logic hold_line [64];
  int hold_delay = '0;
  int psum_tap = '0;
  int psum_beat = '0;
  int psum_beats_total = '0;
  int hold_high_cycles = '0;

  // reset state
  bit core_reset_pending = '0;
  int core_reset_length = '0;
  int core_reset_phase = '0;
  int core_low_edges = '0;
  int core_high_edges = '0;
  int core_release_cycle = '0;
  bit reg_reset_pending = '0;
  int reg_reset_length = '0;
  int reg_low_edges = '0;
  int reg_high_edges = '0;
  bit known_check = '0;
  int reg_release_cycle = '0;
  logic [1:0] core_release_drives = '0;
  logic [2:0] reg_release_drives = '0;
  int chain_beats_held = '0;
  int both_high_edges = '0;
  int both_low_edges = '0;
  bit phase_before = '0;
  int reg_reset_phase = -1;
  // a cycle here names the clk edge that ends it, as for grsp_taken_cycle and core_release_cycle
  int reg_low_cycle = '0;
  int reg_first_axi_cycle = '0;

  // row emulation, with the head as engine 0 and the design at row_position
  localparam int ROW_ENGINES = 3;
  // edges from a last beat on chain_in_data to the last partial-sum beat of its pixel-tap, no stall
  localparam int ROW_LATENCY = 27;
  bit row_mode = '0;
  int row_position = 1;
  bit row_reset_whole = '0;
  bit row_west_reset = '0;
  bit row_discard = '0;
  bit row_passed = '0;
  int row_t0 = '0;
  int row_next_set = '0;
  int row_kept [ROW_ENGINES];
  int row_drop [ROW_ENGINES];
  int row_count [ROW_ENGINES];
  int row_lag_min [ROW_ENGINES];
  int row_lag_max [ROW_ENGINES];
  int row_done_tap [ROW_ENGINES - 1][MAX_TAPS];
  int row_done_edge [ROW_ENGINES - 1][MAX_TAPS];
  int row_done_total [ROW_ENGINES - 1];
  int row_recoveries = '0;
  int row_engine_drops = '0;
  int row_west_drops = '0;
  int row_late_runs = '0;
  int row_base = '0;
  int row_passed_checks = '0;

  // reset windows, counted in clk edges from edge 1, the first edge that samples the pin low
  bit core_sampled_low = '0;
  bit reg_sampled_low = '0;
  bit core_flushed = '0;
  bit core_head_after = '0;
  bit core_with_register = '0;
  bit last_edge_axi = '0;
  bit phase_seen = '0;
  int reg_first_axi = '0;
  int reg_open_axi = '0;
  bit reg_new_aw = '0;
  bit reg_new_w = '0;
  bit reg_new_read = '0;
  bit psum_since_reset = '0;
  bit weight_offered = '0;
  bit offset_offered = '0;
  bit aw_offered = '0;
  bit w_offered = '0;
  bit ar_offered = '0;
  int first_access_checks = '0;

  // AXI4-Lite master
  bit wr_request = '0;
  bit wr_immediate = '0;
  logic [5:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [3:0] wr_strb = '0;
  int wr_order = '0;
  bit wr_active = '0;
  bit wr_done = '0;
  bit wr_lost = '0;
  bit rd_lost = '0;
  bit axi_junk = '0;
  bit aw_sent = '0;
  bit w_sent = '0;
  int aw_edge = '0;
  int w_edge = '0;
  logic [1:0] wr_resp = '0;
  bit rd_request = '0;
  bit rd_immediate = '0;
  logic [5:0] rd_addr = '0;
  bit rd_active = '0;
  bit rd_done = '0;
  bit ar_sent = '0;
  int ar_edge = '0;
  logic [31:0] rd_data = '0;
  logic [1:0] rd_resp = '0;
  bit fire_aw = '0;
  logic [1:0] bresp_seen = '0;
  logic [31:0] rdata_seen = '0;
  logic [1:0] rresp_seen = '0;
  bit fire_w = '0;
  bit fire_b = '0;
  bit fire_ar = '0;
  bit fire_r = '0;
  int axi_edges = '0;
  bit axi_prev_phase = '0;
  int axi_ready_stall = '0;
  int writes_issued = '0;
  int writes_answered = '0;
  int reads_issued = '0;
  int reads_answered = '0;
  bit rw_together = '0;
  bit bvalid_before = '0;
  bit rvalid_before = '0;
  int bvalid_rise_edge = '0;
  int rvalid_rise_edge = '0;

  // an emulated engine completes a pixel-tap once its last beat has passed, and the NPU may take the sums late
  function automatic void row_sent(int t);
    int n;
    int done;
    for (int q = 0; q < row_position; q++) begin
      n = row_done_total[q];
      done = cycle - 4 * (row_position - q) + ROW_LATENCY + row_lag_min[q]
             + random_below(row_lag_max[q] - row_lag_min[q] + 1);
      if (n > 0 && done < row_done_edge[q][n - 1] + 16)
        done = row_done_edge[q][n - 1] + 16;
      row_done_tap[q][n] = t;
      row_done_edge[q][n] = done;
      row_done_total[q] = n + 1;
    end
  endfunction

  // pixel-taps the NPU would hold from emulated engine q with t0 at the given edge
  function automatic int row_kept_at(int q, int t0);
    int kept;
    int drop;
    kept = row_kept[q];
    drop = row_drop[q];
    for (int k = 0; k < row_done_total[q]; k++) begin
      if (row_done_edge[q][k] >= t0)
        break;
      if (drop > 0)
        drop--;
      else if (row_done_tap[q][k] == kept)
        kept++;
    end
    return kept;
  endfunction

  // step 1 takes c_e at the first reset of a recovery and drops every later partial sum
  function automatic void row_reset_edge();
    if (row_discard)
      return;
    row_t0 = cycle;
    for (int q = 0; q < row_position; q++)
      row_count[q] = row_kept_at(q, cycle);
    row_count[row_position] = row_kept[row_position];
    row_discard = 1'b1;
    row_passed = 1'b0;
  endfunction

  // step 5 for the design
  function automatic void row_psum_done(int t);
    if (row_drop[row_position] > 0) begin
      row_drop[row_position]--;
      row_engine_drops++;
    end else if (t != row_kept[row_position]) begin
      fail($sformatf("pixel-tap %0d kept while pixel-tap %0d is the next one the NPU lacks", t, row_kept[row_position]));
    end else begin
      row_kept[row_position]++;
    end
  endfunction

  // everything taken up to edge 1 of a core reset is lost
  function automatic void flush_core_traffic();
    // in a row the NPU resets only the design's port ends, and the emulated head stops on its hold
    if (row_mode) begin
      weight_holding = 1'b0;
      wq_next = wq_total;
      chain_armed = 1'b0;
      if (row_reset_whole)
        row_west_reset = 1'b1;
      return;
    end
    offset_holding = 1'b0;
    offset_next = tap_total;
    greq_next = tap_total;
    grsp_holding = 1'b0;
    grsp_tap = tap_total;
    grsp_beat = 0;
    weight_holding = 1'b0;
    wq_next = wq_total;
    cout_tap = tap_total;
    cout_beat = 0;
    psum_tap = tap_total;
    psum_beat = 0;
    cout_last_first = -1;
    chain_armed = 1'b0;
    chain_resume = tap_total;
    if (chain_beat > 0)
      chain_tail = 1'b1;
    else
      chain_tap = tap_total;
  endfunction

  function automatic void track_resets();
    last_edge_axi = phase_seen;
    core_sampled_low = !rst_n;
    reg_sampled_low = !reg_rst_n;
    if (!rst_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_high_edges = 0;
      core_low_edges++;
      if (!reg_rst_n)
        core_with_register = 1'b1;
    end else begin
      core_high_edges++;
    end
    if (!reg_rst_n) begin
      if (reg_high_edges > 0)
        reg_low_edges = 0;
      reg_high_edges = 0;
      reg_low_edges++;
    end else begin
      reg_high_edges++;
    end
    if (!rst_n && !reg_rst_n) begin
      if (both_high_edges > 0)
        both_low_edges = 0;
      both_high_edges = 0;
      both_low_edges++;
    end else begin
      both_high_edges++;
    end

    // register block: its first reset edge, and the first axi_clk edge at or after r+2
    if (reg_sampled_low && reg_first_axi == 0 && last_edge_axi)
      reg_first_axi = reg_edge();
    if (!reg_sampled_low && reg_first_axi != 0 && reg_open_axi == 0 && reg_high_edges >= 3 && last_edge_axi)
      reg_open_axi = reg_edge();
  endfunction

  function automatic void drive_resets();
    if (core_reset_pending) begin
      if (rst_n && (core_reset_phase < 0 || axi_clk_phase === core_reset_phase[0])) begin
        rst_n = 1'b0;
        core_flushed = 1'b0;
        core_with_register = 1'b0;
        if (row_mode)
          row_reset_edge();
      end else if (!rst_n && core_low_edges >= core_reset_length) begin
        rst_n = 1'b1;
        core_reset_pending = 1'b0;
        core_release_cycle = cycle;
        core_head_after = bench_head && !core_with_register;
      end
    end
    if (reg_reset_pending) begin
      if (reg_rst_n && (reg_reset_phase < 0 || axi_clk_phase === reg_reset_phase[0])) begin
        reg_rst_n = 1'b0;
        reg_low_cycle = cycle;
        reg_first_axi_cycle = axi_clk_phase === 1'b1 ? cycle : cycle + 1;
        reg_first_axi = 0;
        reg_open_axi = 0;
        reg_new_aw = 1'b0;
        reg_new_w = 1'b0;
        reg_new_read = 1'b0;
      end else if (!reg_rst_n && reg_low_edges >= reg_reset_length) begin
        reg_rst_n = 1'b1;
        reg_reset_pending = 1'b0;
        reg_release_cycle = cycle;
      end
    end
  endfunction

  // edge numbers: edge 1 samples the pin low, edge r samples it high again
  function automatic int reg_edge();
    return reg_low_edges + (reg_sampled_low ? 0 : reg_high_edges);
  endfunction

  function automatic string core_edge_name(int ahead);
    if (core_sampled_low)
      return $sformatf("edge %0d", core_low_edges + ahead);
    return $sformatf("edge r+%0d", core_high_edges - 1 + ahead);
  endfunction

  function automatic string reg_edge_name(int ahead);
    if (reg_sampled_low)
      return $sformatf("edge %0d", reg_low_edges + ahead);
    return $sformatf("edge r+%0d", reg_high_edges - 1 + ahead);
  endfunction

  // the last edge lies in edges 1 to r+n of the last core reset
  function automatic bit core_through(int n);
    return core_low_edges > 0 && (core_sampled_low || core_high_edges <= n + 1);
  endfunction

  function automatic bit core_at(int n);
    return core_low_edges > 0 && !core_sampled_low && core_high_edges == n + 1;
  endfunction

  // the coming edge lies in edges 2 to r+n
  function automatic bit core_next_through(int n);
    return core_low_edges > 0 && (core_sampled_low || core_high_edges <= n);
  endfunction

  // from edge 1 the drivers offer on every port, and nothing may be taken
  function automatic bit core_driver_reset();
    return core_sampled_low && !rst_n;
  endfunction

  function automatic bit axi_master_reset();
    return !reg_rst_n && reg_first_axi != 0;
  endfunction

  // outputs after the last edge, checked against the reset tables
  function automatic void check_reset_outputs();
    logic [2:0] readys;
    if (core_through(3) && offset_ready !== 1'b0)
      fail($sformatf("offset_ready is %b at %s of a core reset, expected 0 up to edge r+3", offset_ready, core_edge_name(0)));
    if (core_at(4) && offset_ready !== core_head_after)
      fail($sformatf("offset_ready is %b at edge r+4 of a core reset, expected %b", offset_ready, core_head_after));
    if (core_through(3) && gather_rsp_ready !== 1'b0)
      fail($sformatf("gather_rsp_ready is %b at %s of a core reset, expected 0 up to edge r+3", gather_rsp_ready, core_edge_name(0)));
    if (core_at(4) && gather_rsp_ready !== core_head_after)
      fail($sformatf("gather_rsp_ready is %b at edge r+4 of a core reset, expected %b", gather_rsp_ready, core_head_after));
    if (core_through(2) && weight_ready !== 1'b0)
      fail($sformatf("weight_ready is %b at %s of a core reset, expected 0 up to edge r+2", weight_ready, core_edge_name(0)));
    if (core_at(3) && weight_ready !== 1'b1)
      fail($sformatf("weight_ready is %b at edge r+3 of a core reset, expected 1", weight_ready));
    if (core_through(6) && gather_req_valid !== 1'b0)
      fail($sformatf("gather_req_valid is %b at %s of a core reset, expected 0 up to edge r+6", gather_req_valid, core_edge_name(0)));
    if (core_through(2) && psum_valid !== 1'b0)
      fail($sformatf("psum_valid is %b at %s of a core reset, expected 0 up to edge r+2", psum_valid, core_edge_name(0)));
    if (!core_sampled_low && psum_valid === 1'b1)
      psum_since_reset = 1'b1;
    if (!psum_since_reset && psum_last !== 1'b0)
      fail($sformatf("psum_last is %b at %s of a core reset, before the first new partial sum", psum_last, core_edge_name(0)));
    if (core_through(2) && chain_out_data[71:68] !== 4'b0000)
      fail($sformatf("chain_out_data[71:68] is %b at %s of a core reset, expected 0 up to edge r+2", chain_out_data[71:68], core_edge_name(0)));
    if (core_through(5) && chain_out_data[68] !== 1'b0)
      fail($sformatf("chain_out_data[68] is %b at %s of a core reset, expected 0 up to edge r+5", chain_out_data[68], core_edge_name(0)));
    if (core_through(133) && chain_hold_out !== 1'b1)
      fail($sformatf("chain_hold_out is %b at %s of a core reset, expected 1 up to edge r+133", chain_hold_out, core_edge_name(0)));

    // register block, from its first reset edge to the first axi_clk edge at or after r+2
    readys = {axi_awready, axi_wready, axi_arready};
    if (reg_first_axi != 0 && reg_open_axi == 0 && readys !== 3'b000)
      fail($sformatf("AXI4-Lite readys (aw w ar) are %b at %s of a register-block reset (reset edge %0d)", readys,
                     reg_edge_name(0), reg_first_axi));
    if (reg_open_axi != 0 && reg_edge() == reg_open_axi && readys !== 3'b111)
      fail($sformatf("AXI4-Lite readys (aw w ar) are %b at %s, the first axi_clk edge at or after r+2", readys, reg_edge_name(0)));
    if (reg_first_axi != 0 && !(reg_new_aw && reg_new_w) && axi_bvalid !== 1'b0)
      fail($sformatf("axi_bvalid is %b at %s of a register-block reset, before a new write", axi_bvalid, reg_edge_name(0)));
    if (reg_first_axi != 0 && !reg_new_read && axi_rvalid !== 1'b0)
      fail($sformatf("axi_rvalid is %b at %s of a register-block reset, before a new read", axi_rvalid, reg_edge_name(0)));

    // both resets: the gate opens at edge 2, so axi_clk has every edge from edge 3, and from release edges r+1, r+3, r+5
    if (both_low_edges > 1 && both_high_edges == 0 && axi_clk_phase !== 1'b1)
      fail($sformatf("axi_clk_phase is %b in the cycle ending at edge %0d of both resets", axi_clk_phase, both_low_edges + 1));
    if (both_low_edges > 0 && both_high_edges >= 1 && both_high_edges <= 5 && axi_clk_phase !== both_high_edges[0])
      fail($sformatf("axi_clk_phase is %b in the cycle ending at edge r+%0d of both resets", axi_clk_phase, both_high_edges));

    if (core_sampled_low && reg_sampled_low && core_low_edges >= 6 && reg_low_edges >= 6)
      known_check = 1'b1;
    if (known_check) begin
      if ($isunknown({psum_valid, gather_req_valid, offset_ready, gather_rsp_ready, weight_ready,
                      chain_hold_out, chain_out_data[68], axi_awready, axi_wready, axi_bvalid,
                      axi_arready, axi_rvalid, axi_clk_phase}))
        fail("a control output is unknown");
      if (psum_valid === 1'b1 && $isunknown(psum_last))
        fail("psum_last is unknown");
      if (chain_out_data[68] === 1'b1 && $isunknown(chain_out_data[71:69]))
        fail("chain output flags are unknown");
    end
    // axi_clk runs at half rate unless both resets are asserted
    if (both_high_edges >= 6 && test_mode == 1'b0 && axi_clk_phase === phase_before)
      fail($sformatf("axi_clk_phase did not alternate (%b twice)", axi_clk_phase));
    phase_before = axi_clk_phase;
  endfunction

  // transfers at the coming edge: one may complete at edge 1, none from edge 2 until its ready or valid rises
  function automatic void check_reset_transfers();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    if (core_next_through(4) && offset_valid && offset_ready === 1'b1)
      fail($sformatf("descriptor taken at %s of a core reset", core_edge_name(1)));
    if (core_next_through(4) && gather_rsp_valid && gather_rsp_ready === 1'b1)
      fail($sformatf("gather response taken at %s of a core reset", core_edge_name(1)));
    if (core_next_through(3) && weight_valid && weight_ready === 1'b1)
      fail($sformatf("weight beat taken at %s of a core reset", core_edge_name(1)));
    if (core_next_through(7) && gather_req_ready && gather_req_valid === 1'b1)
      fail($sformatf("gather request taken at %s of a core reset", core_edge_name(1)));
    if (core_next_through(3) && psum_ready && psum_valid === 1'b1)
      fail($sformatf("partial-sum beat taken at %s of a core reset", core_edge_name(1)));

    // first beats offered from the cycle ending at edge r
    if (weight_offered && !core_sampled_low) begin
      if (!weight_valid) begin
        weight_offered = 1'b0;
      end else if (weight_ready === 1'b1) begin
        first_access_checks++;
        if (core_high_edges != 4)
          fail($sformatf("first weight beat after a core reset taken at %s, expected edge r+4", core_edge_name(1)));
        weight_offered = 1'b0;
      end
    end
    if (offset_offered && !core_sampled_low) begin
      if (!offset_valid) begin
        offset_offered = 1'b0;
      end else if (offset_ready === 1'b1) begin
        first_access_checks++;
        if (core_high_edges != 5)
          fail($sformatf("first descriptor after a core reset taken at %s, expected edge r+5", core_edge_name(1)));
        offset_offered = 1'b0;
      end
    end

    aw_fire = axi_awvalid && axi_awready === 1'b1 && axi_clk_phase === 1'b1;
    w_fire = axi_wvalid && axi_wready === 1'b1 && axi_clk_phase === 1'b1;
    ar_fire = axi_arvalid && axi_arready === 1'b1 && axi_clk_phase === 1'b1;
    if (reg_first_axi != 0 && reg_open_axi == 0) begin
      if (aw_fire || w_fire || ar_fire)
        fail($sformatf("AXI4-Lite address or data taken at %s of a register-block reset (reset edge %0d)",
                       reg_edge_name(1), reg_first_axi));
      if (axi_clk_phase === 1'b1 && ((axi_bready && axi_bvalid === 1'b1) || (axi_rready && axi_rvalid === 1'b1)))
        fail($sformatf("AXI4-Lite response taken at %s of a register-block reset (reset edge %0d)",
                       reg_edge_name(1), reg_first_axi));
    end
    if (reg_open_axi != 0) begin
      reg_new_aw |= aw_fire;
      reg_new_w |= w_fire;
      reg_new_read |= ar_fire;
    end
    if (reg_sampled_low)
      return;
    if (aw_offered && !axi_awvalid)
      aw_offered = 1'b0;
    if (w_offered && !axi_wvalid)
      w_offered = 1'b0;
    if (ar_offered && !axi_arvalid)
      ar_offered = 1'b0;
    if ((aw_offered && aw_fire) || (w_offered && w_fire) || (ar_offered && ar_fire)) begin
      first_access_checks++;
      if (reg_open_axi == 0 || reg_edge() + 1 != reg_open_axi + 2)
        fail($sformatf("first AXI4-Lite access after a register-block reset taken at %s, expected the axi_clk edge after edge r+%0d",
                       reg_edge_name(1), reg_open_axi - reg_low_edges - 1));
    end
    if (aw_fire)
      aw_offered = 1'b0;
    if (w_fire)
      w_offered = 1'b0;
    if (ar_fire)
      ar_offered = 1'b0;
  endfunction

  function automatic void step_axi();
    bit together_ready;
    bit leaving;
    if (axi_prev_phase) begin
      if (fire_aw) begin
        axi_awvalid = 1'b0;
        aw_sent = 1'b1;
        aw_edge = axi_edges;
      end
      if (fire_w) begin
        axi_wvalid = 1'b0;
        w_sent = 1'b1;
        w_edge = axi_edges;
      end
      if (fire_ar) begin
        axi_arvalid = 1'b0;
        ar_sent = 1'b1;
        ar_edge = axi_edges;
      end
      if (fire_b) begin
        writes_answered++;
        if (!(wr_active && aw_sent && w_sent)) begin
          fail("write response with no write outstanding");
        end else begin
          wr_resp = bresp_seen;
          wr_active = 1'b0;
          wr_done = 1'b1;
        end
      end
      if (fire_r) begin
        reads_answered++;
        if (!(rd_active && ar_sent)) begin
          fail("read data with no read outstanding");
        end else begin
          rd_data = rdata_seen;
          rd_resp = rresp_seen;
          rd_active = 1'b0;
          rd_done = 1'b1;
        end
      end
      axi_bready = !chance(axi_ready_stall);
      axi_rready = !chance(axi_ready_stall);
      if (axi_bvalid === 1'b1 && !bvalid_before)
        bvalid_rise_edge = axi_edges;
      if (axi_rvalid === 1'b1 && !rvalid_before)
        rvalid_rise_edge = axi_edges;
      bvalid_before = axi_bvalid === 1'b1;
      rvalid_before = axi_rvalid === 1'b1;
    end

    // from the first reset edge on, transfers in flight are lost and every channel is offered to no effect
    if (axi_master_reset()) begin
      if (wr_active) begin
        wr_active = 1'b0;
        wr_lost = 1'b1;
        wr_done = 1'b1;
      end
      if (rd_active) begin
        rd_active = 1'b0;
        rd_lost = 1'b1;
        rd_done = 1'b1;
      end
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_arvalid = 1'b1;
      axi_awaddr = 6'(random_word());
      axi_araddr = 6'(random_word());
      axi_wdata = random_word();
      axi_wstrb = 4'(random_word());
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      fire_aw = 1'b0;
      fire_w = 1'b0;
      fire_b = 1'b0;
      fire_ar = 1'b0;
      fire_r = 1'b0;
      axi_junk = 1'b1;
      axi_prev_phase = axi_clk_phase === 1'b1;
      return;
    end
    leaving = axi_junk;
    if (axi_junk) begin
      axi_junk = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end

    // a paired write and read go out only in a cycle in which all three address and data readys are 1
    together_ready = !rw_together || (axi_prev_phase && wr_request && rd_request && !wr_active && !rd_active
                                      && axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1);
    if (wr_request && !wr_active && (wr_immediate ? !reg_reset_pending : axi_prev_phase || leaving) && together_ready) begin
      wr_request = 1'b0;
      wr_immediate = 1'b0;
      wr_active = 1'b1;
      aw_sent = 1'b0;
      w_sent = 1'b0;
      writes_issued++;
      axi_awaddr = wr_addr;
      axi_wdata = wr_data;
      axi_wstrb = wr_strb;
      axi_awvalid = wr_order != 2;
      axi_wvalid = wr_order != 1;
      axi_bready = 1'b1;
    end else if (wr_active && axi_prev_phase) begin
      if (wr_order == 1 && aw_sent && !w_sent && !axi_wvalid)
        axi_wvalid = 1'b1;
      if (wr_order == 2 && w_sent && !aw_sent && !axi_awvalid)
        axi_awvalid = 1'b1;
    end
    if (rd_request && !rd_active && (rd_immediate ? !reg_reset_pending : axi_prev_phase || leaving) && together_ready) begin
      rd_request = 1'b0;
      rd_immediate = 1'b0;
      rd_active = 1'b1;
      ar_sent = 1'b0;
      reads_issued++;
      axi_araddr = rd_addr;
      axi_arvalid = 1'b1;
      axi_rready = 1'b1;
    end
    if (axi_clk_phase === 1'b1) begin
      axi_edges++;
      fire_aw = axi_awvalid && axi_awready === 1'b1;
      fire_w = axi_wvalid && axi_wready === 1'b1;
      fire_ar = axi_arvalid && axi_arready === 1'b1;
      fire_b = axi_bready && axi_bvalid === 1'b1;
      fire_r = axi_rready && axi_rvalid === 1'b1;
      bresp_seen = axi_bresp;
      rdata_seen = axi_rdata;
      rresp_seen = axi_rresp;
    end else begin
      fire_aw = 1'b0;
      fire_w = 1'b0;
      fire_ar = 1'b0;
      fire_b = 1'b0;
      fire_r = 1'b0;
    end
    axi_prev_phase = axi_clk_phase === 1'b1;
  endfunction

  function automatic void step_offset();
    int t;
    if (core_driver_reset()) begin
      {offset_dy, offset_dx, offset_mask, offset_y, offset_x, offset_group} = 72'({random_word(), random_word(), random_word()});
      offset_valid = 1'b1;
      offset_holding = 1'b0;
      return;
    end
    if (!bench_head) begin
      offset_valid = 1'b0;
      offset_holding = 1'b0;
      return;
    end
    if (!offset_holding) begin
      if (offset_next < tap_total && offset_block == 0 && !chance(offset_gap)) begin
        t = offset_next;
        offset_dy = tap_dy[t];
        offset_dx = tap_dx[t];
        offset_mask = 8'(tap_mask[t]);
        offset_y = 14'(tap_y[t]);
        offset_x = 14'(tap_x[t]);
        offset_group = 6'(tap_group[t]);
        offset_bank = tap_bank[t][0];
        offset_valid = 1'b1;
        offset_holding = 1'b1;
      end else begin
        offset_valid = 1'b0;
        {offset_dy, offset_dx, offset_mask} = 40'({random_word(), random_word()});
      end
    end
    if (offset_holding && offset_ready === 1'b1) begin
      offset_next++;
      offset_holding = 1'b0;
    end
  endfunction

  function automatic void step_gather_request();
    int t;
    if (core_driver_reset()) begin
      gather_req_ready = 1'b1;
      return;
    end
    gather_req_ready = greq_block == 0 && !chance(greq_stall);
    if (gather_req_ready && gather_req_valid === 1'b1) begin
      t = greq_next;
      if (!bench_head || t >= tap_total || t >= offset_next) begin
        fail("gather request with no descriptor behind it");
      end else begin
        if (gather_req_y !== 14'(tap_top[t]) || gather_req_x !== 14'(tap_left[t]) || gather_req_group !== 6'(tap_group[t]))
          fail($sformatf("pixel-tap %0d gather request y %0d x %0d group %0d, expected %0d %0d %0d", t,
                         $signed(gather_req_y), $signed(gather_req_x), gather_req_group,
                         tap_top[t], tap_left[t], tap_group[t]));
        greq_cycle[t] = cycle;
        greq_next++;
      end
    end
  endfunction

  function automatic void step_gather_response();
    if (core_driver_reset()) begin
      gather_rsp_valid = 1'b1;
      gather_rsp_data = random_word();
      grsp_holding = 1'b0;
      return;
    end
    if (!grsp_holding) begin
      if (grsp_tap < greq_next && cycle >= greq_cycle[grsp_tap] + grsp_latency && grsp_block == 0 && !chance(grsp_gap)
          && !(grsp_tap == grsp_pause_tap && grsp_beat == tap_k[grsp_tap] - 1)) begin
        gather_rsp_data = tap_neighbors[grsp_tap * 16 + grsp_beat];
        gather_rsp_valid = 1'b1;
        grsp_holding = 1'b1;
      end else begin
        gather_rsp_valid = 1'b0;
        gather_rsp_data = random_word();
      end
    end
    if (grsp_holding && gather_rsp_ready === 1'b1) begin
      grsp_taken_cycle = cycle;
      grsp_holding = 1'b0;
      grsp_beat++;
      if (grsp_beat == tap_k[grsp_tap]) begin
        if (stall_at_group_change && grsp_tap + 1 < tap_total && tap_k[grsp_tap] == 16 && tap_k[grsp_tap + 1] < 16)
          grsp_block = 12;
        grsp_tap++;
        grsp_beat = 0;
      end
    end
  endfunction

  function automatic void step_weight();
    if (core_driver_reset()) begin
      weight_valid = 1'b1;
      weight_data = {random_word(), random_word()};
      weight_bank = random_word() % 2;
      weight_last = random_word() % 2;
      weight_holding = 1'b0;
      return;
    end
    if (!weight_holding) begin
      if (wq_next < wq_total && wq_next < weight_limit && weight_block == 0
          && cycle - weight_last_cycle >= weight_spacing && !chance(weight_gap)) begin
        weight_data = wq_data[wq_next];
        weight_bank = wq_bank[wq_next];
        weight_last = wq_last[wq_next];
        weight_valid = 1'b1;
        weight_holding = 1'b1;
      end else begin
        weight_valid = 1'b0;
        weight_data = {random_word(), random_word()};
        weight_last = random_word() % 2;
      end
    end
    if (weight_holding && weight_ready === 1'b1) begin
      if (wq_last[wq_next])
        set_done_cycle[wq_set[wq_next]] = cycle;
      weight_last_cycle = cycle;
      wq_next++;
      weight_holding = 1'b0;
    end
  endfunction

  // a follower at the east end of a row of four sees the head react to its hold this many cycles late
  function automatic logic hold_at_head();
    return hold_delay == 0 ? chain_hold_out : hold_line[(cycle - hold_delay) % 64];
  endfunction

  function automatic bit chain_may_start(int t);
    if (cycle - chain_last_start < 16)
      return 1'b0;
    // an emulated head sees a reset of the design only through its hold
    if (!row_mode && (!rst_n || core_high_edges < (tap_force[t] ? 3 : 9)))
      return 1'b0;
    if (tap_force[t])
      return 1'b1;
    if (hold_at_head() !== 1'b0 && chain_respect_hold)
      return 1'b0;
    if (set_done_cycle[tap_set[t]] < 0 || cycle < set_done_cycle[tap_set[t]] + 16) begin
      if (tap_deadline[t] == 0 || cycle < tap_deadline[t])
        return 1'b0;
      // the head has its own set by now, so it starts whether or not this engine has taken its copy
      if (set_done_cycle[tap_set[t]] < 0)
        fail($sformatf("pixel-tap %0d started at its deadline, cycle %0d, before the weight port took its set %0d",
                       t, tap_deadline[t], tap_set[t]));
      else
        fail($sformatf("pixel-tap %0d started at its deadline, cycle %0d, %0d cycles after the weight port took its set %0d",
                       t, tap_deadline[t], cycle - set_done_cycle[tap_set[t]], tap_set[t]));
      tap_deadline[t] = 0;
      return 1'b1;
    end
    return !chance(chain_gap);
  endfunction

  function automatic void step_chain_in();
    logic [71:0] beat;
    bit issue;
    beat = {random_word(), random_word(), random_word()};
    beat[68] = 1'b0;
    issue = 1'b0;
    if (flooding && !bench_head) begin
      beat = {1'b0, 1'b0, 1'b1, 1'b1, 36'd256, 32'h01010101};
      beat[71] = flood_bank;
    end else if (!bench_head && chain_beat == 0 && raw_next < raw_total) begin
      beat = raw_beats[raw_next];
      raw_next++;
    end else if (!bench_head && !row_mode && !chain_tail && (core_sampled_low || core_high_edges < 3)) begin
      // a follower drops these, since they reach its port register by edge r+2
      beat[69:68] = 2'b11;
    end else if (!bench_head && !row_west_reset) begin
      while (chain_beat == 0 && chain_tap < tap_total && tap_raw[chain_tap])
        chain_tap++;
      if (chain_beat > 0)
        issue = chain_tail || tap_force[chain_tap] || ((hold_at_head() === 1'b0 || !chain_respect_hold) && !chance(chain_gap));
      else if (chain_tap < tap_total)
        issue = chain_may_start(chain_tap);
      if (issue) begin
        beat = tap_beat(chain_tap, chain_beat);
        if (verbose)
          $display("cycle %0d: chain in tap %0d beat %0d %h", cycle, chain_tap, chain_beat, beat);
        if (chain_beat == 0)
          chain_last_start = cycle;
        if (row_discard && rst_n && chain_beat == 0 && core_high_edges >= 3)
          row_passed = 1'b1;
        chain_beat++;
        if (chain_beat == tap_k[chain_tap]) begin
          if (row_mode)
            row_sent(chain_tap);
          chain_beat = 0;
          chain_tap++;
          if (chain_tail) begin
            chain_tail = 1'b0;
            chain_tap = chain_resume;
          end
        end
      end
    end else if (chain_garbage) begin
      beat[68] = random_word() % 2;
    end
    chain_in_data = beat;
    chain_history[cycle % HISTORY] = beat;
    chain_history_cycle[cycle % HISTORY] = cycle;
  endfunction

  function automatic void step_chain_out();
    logic [71:0] out;
    logic [71:0] expected;
    int sent;
    out = chain_out_data;
    if (!known_check)
      return;
    if (bench_head) begin
      if (core_high_edges == 0)
        return;
      if (out[68] === 1'b1) begin
        if (cout_tap >= tap_total || cout_tap >= greq_next) begin
          fail("chain output beat with no pixel-tap behind it");
        end else begin
          expected = tap_beat(cout_tap, cout_beat);
          // the beat entered the builder output register three edges before the chain output register
          if (hold_history[(cycle - 4) % HISTORY] !== 1'b0)
            fail($sformatf("pixel-tap %0d beat %0d issued while chain_hold_out was raised", cout_tap, cout_beat));
          if (out !== expected)
            fail($sformatf("pixel-tap %0d chain beat %0d is %h, expected %h", cout_tap, cout_beat, out, expected));
          if (cout_beat == 0) begin
            if (cout_last_first >= 0 && cycle - cout_last_first < 16)
              fail($sformatf("pixel-tap %0d starts %0d cycles after the one before", cout_tap, cycle - cout_last_first));
            cout_last_first = cycle;
          end
          cout_beat++;
          if (cout_beat == tap_k[cout_tap]) begin
            cout_beat = 0;
            cout_tap++;
          end
        end
      end
      return;
    end
    expected = chain_history[(cycle - 4) % HISTORY];
    sent = chain_history_cycle[(cycle - 4) % HISTORY];
    if (!chain_armed && core_high_edges > 0 && expected[68] && expected[69] && sent >= core_release_cycle + 3)
      chain_armed = 1'b1;
    if (out[68] === 1'b1) begin
      if (!chain_armed)
        fail("chain output valid after a core reset before a first beat arrived");
      else if (out !== expected)
        fail($sformatf("chain output %h, expected %h four cycles after the input", out, expected));
    end else if (chain_armed && expected[68]) begin
      fail($sformatf("chain input beat %h lost", expected));
    end
  endfunction

  function automatic void step_psum();
    int t;
    logic [31:0] got;
    logic [31:0] expected;
    if (core_driver_reset()) begin
      psum_ready = 1'b1;
      return;
    end
    psum_ready = psum_block == 0 && !chance(psum_stall);
    if (!(psum_ready && psum_valid === 1'b1))
      return;
    psum_beats_total++;
    if (row_discard)
      return;
    while (psum_beat == 0 && psum_tap < tap_total && tap_dropped[psum_tap])
      psum_tap++;
    t = psum_tap;
    if (verbose)
      $display("cycle %0d: psum beat tap %0d beat %0d last %b data %h", cycle, t, psum_beat, psum_last, psum_data);
    if (t >= tap_total) begin
      fail("partial-sum beat with no pixel-tap behind it");
      return;
    end
    if (psum_last !== (psum_beat == TILES - 1))
      fail($sformatf("pixel-tap %0d beat %0d has psum_last %b", t, psum_beat, psum_last));
    if (tap_check[t]) begin
      for (int lane = 0; lane < 4; lane++) begin
        got = psum_data[32 * lane +: 32];
        expected = tap_sum[t * 64 + psum_beat * 4 + lane];
        if (got !== expected)
          fail($sformatf("pixel-tap %0d tile %0d lane %0d sum %0d (%h), expected %0d", t, psum_beat, lane,
                         $signed(got), got, $signed(expected)));
      end
    end
    if (psum_beat == 0)
      tap_psum_cycle[t] = cycle;
    psum_beat++;
    if (psum_beat == TILES) begin
      psum_beat = 0;
      if (row_mode)
        row_psum_done(t);
      psum_tap++;
      if (stall_at_group_change && psum_tap < tap_total && tap_k[t] == 16 && tap_k[psum_tap] < 16)
        psum_block = 30;
    end
  endfunction

  function automatic void step_hold_in();
    if (hold_in_left > 0) begin
      hold_in_left--;
    end else if (chance(hold_in_rate)) begin
      hold_in_left = 1 + random_below(24);
    end
    chain_hold_in = rst_n && hold_in_left > 0;
  endfunction

  // a four-state simulator sees a falling edge as the clock leaves x at time 0, before any rising edge
  bit clock_started = '0;

  always @(posedge clk)
    clock_started = 1'b1;

  always @(negedge clk) if (clock_started) begin
    cycle++;
    track_resets();
    if (core_sampled_low && !core_flushed) begin
      flush_core_traffic();
      psum_since_reset = 1'b0;
      core_flushed = 1'b1;
    end
    check_reset_outputs();
    step_chain_out();
    drive_resets();
    step_axi();
    step_offset();
    step_gather_request();
    step_gather_response();
    step_weight();
    step_chain_in();
    step_psum();
    step_hold_in();
    check_reset_transfers();
    if (cycle == core_release_cycle) begin
      core_release_drives = {offset_valid, weight_valid};
      weight_offered = weight_valid;
      offset_offered = offset_valid && core_head_after;
    end
    if (cycle == reg_release_cycle) begin
      reg_release_drives = {axi_arvalid, axi_awvalid, axi_wvalid};
      aw_offered = axi_awvalid;
      w_offered = axi_wvalid;
      ar_offered = axi_arvalid;
    end
    phase_seen = axi_clk_phase === 1'b1;
    if (!bench_head && !chain_armed && chain_in_data[68] && core_release_cycle > 0)
      chain_beats_held++;
    if (chain_hold_out === 1'b1)
      hold_high_cycles++;
    hold_history[cycle % HISTORY] = chain_hold_out;
    hold_line[cycle % 64] = chain_hold_out;
    if (offset_block > 0)
      offset_block--;
    if (greq_block > 0)
      greq_block--;
    if (grsp_block > 0)
      grsp_block--;
    if (weight_block > 0)
      weight_block--;
    if (psum_block > 0)
      psum_block--;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_bench();
    end
  end

  // protocol rules on the design's outputs
  bit sva_on = '0;

  property held_until_ready(logic valid, logic ready, logic [255:0] payload);
    @(posedge clk) disable iff (!sva_on || !rst_n)
      valid && !ready |=> valid && $stable(payload);
  endproperty

  gather_request_held: assert property (held_until_ready(gather_req_valid, gather_req_ready,
                                                         256'({gather_req_y, gather_req_x, gather_req_group})))
    else fail("gather request dropped or changed before ready");

  psum_held: assert property (held_until_ready(psum_valid, psum_ready, 256'({psum_last, psum_data})))
    else fail("partial-sum beat dropped or changed before ready");

  write_response_held: assert property (@(posedge clk) disable iff (!sva_on || !reg_rst_n)
                                        axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else fail("write response dropped before bready");

  read_data_held: assert property (@(posedge clk) disable iff (!sva_on || !reg_rst_n)
                                   axi_rvalid && !axi_rready |=> axi_rvalid && $stable({axi_rdata, axi_rresp}))
    else fail("read data dropped or changed before rready");

  write_response_okay: assert property (@(posedge clk) disable iff (!sva_on || !reg_rst_n)
                                               axi_bvalid |-> axi_bresp == 2'b00)
    else fail("write response is not OKAY");

  // sequencer helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_taps_done(int timeout, string what);
    int start;
    start = cycle;
    while ((psum_tap < tap_total && !(psum_tap == tap_total - 1 && tap_dropped[psum_tap])) || (bench_head && cout_tap < tap_total) || (!bench_head && chain_tap < tap_total)
           || psum_beat != 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: timeout with %0d of %0d pixel-taps returned (psum beat %0d, chain %0d, requests %0d, descriptors %0d, weight beats %0d of %0d)",
                       what, psum_tap, tap_total, psum_beat, bench_head ? cout_tap : chain_tap, greq_next,
                       offset_next, wq_next, wq_total));
        finish_bench();
      end
    end
  endtask

  task automatic wait_weights_taken(int timeout);
    int start;
    start = cycle;
    while (wq_next < wq_total) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("weight port took %0d of %0d beats", wq_next, wq_total));
        finish_bench();
      end
    end
  endtask

  task automatic axi_write(logic [5:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int order = -1);
    int start;
    while (wr_request || wr_active)
      @(posedge clk);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_order = order < 0 ? random_below(3) : order;
    wr_done = 1'b0;
    wr_lost = 1'b0;
    wr_request = 1'b1;
    start = cycle;
    while (!wr_done) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("write to %h never completed", addr));
        finish_bench();
      end
    end
    if (!wr_lost && wr_resp !== 2'b00)
      fail($sformatf("write to %h answered %b", addr, wr_resp));
    if (verbose)
      $display("cycle %0d: write %h <= %h strobes %b", cycle, addr, data, strb);
  endtask

  task automatic axi_read(logic [5:0] addr, output logic [31:0] data);
    int start;
    while (rd_request || rd_active)
      @(posedge clk);
    rd_addr = addr;
    rd_done = 1'b0;
    rd_lost = 1'b0;
    rd_request = 1'b1;
    start = cycle;
    while (!rd_done) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("read of %h never completed", addr));
        finish_bench();
      end
    end
    if (!rd_lost && rd_resp !== 2'b00)
      fail($sformatf("read of %h answered %b", addr, rd_resp));
    data = rd_lost ? 'x : rd_data;
    if (verbose)
      $display("cycle %0d: read %h => %h", cycle, addr, data);
  endtask

  task automatic expect_read(logic [5:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(addr, value);
    if (!rd_lost && (value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
  endtask

  task automatic apply_configuration(bit head);
    logic [31:0] status;
    int start;
    axi_write(ADDR_CONTROL, {30'd0, 1'b1, head});
    start = cycle;
    do begin
      axi_read(ADDR_STATUS, status);
      if (cycle - start > 3000) begin
        fail("apply never completed");
        finish_bench();
      end
    end while (status[APPLY_PENDING] !== 1'b0 || status[CONFIG_LOADED] !== 1'b1);
  endtask

  task automatic configure(bit head, int height, int width, int channels);
    axi_write(ADDR_CONTROL, {31'd0, head});
    axi_write(ADDR_SHAPE, {4'd0, 12'(width), 4'd0, 12'(height)});
    axi_write(ADDR_CHANNELS, 32'(channels));
    apply_configuration(head);
    // the engine is idle here, so every driver starts from the next pixel-tap
    offset_next = tap_total;
    greq_next = tap_total;
    grsp_tap = tap_total;
    cout_tap = tap_total;
    chain_tap = tap_total;
    psum_tap = tap_total;
    cfg_head = head;
    cfg_height = height;
    cfg_width = width;
    cfg_channels = channels;
    bench_head = head;
    expect_read(ADDR_ACTIVE_CONTROL, 32'h1, {31'd0, head}, "active mode");
    expect_read(ADDR_ACTIVE_SHAPE, SHAPE_MASK, {4'd0, 12'(width), 4'd0, 12'(height)}, "active shape");
    expect_read(ADDR_ACTIVE_CHANNELS, 32'h7FF, 32'(channels), "active channels");
  endtask

  task automatic check_status(logic [2:0] expected, string what);
    logic [31:0] status;
    axi_read(ADDR_STATUS, status);
    if (status[2:0] !== expected)
      fail($sformatf("%s: status error bits %b, expected %b", what, status[2:0], expected));
  endtask

  task automatic clear_status();
    axi_write(ADDR_STATUS, 32'h7);
    check_status(3'b000, "after clearing");
  endtask

  task automatic clear_frame_error();
    axi_write(ADDR_STATUS, 32'h1);
    check_status(3'b000, "after clearing the framing error");
  endtask

  task automatic core_reset(int length, int phase = -1);
    core_reset_length = length;
    core_reset_phase = phase;
    core_reset_pending = 1'b1;
    while (core_reset_pending)
      @(posedge clk);
  endtask

  task automatic register_reset(int length, int phase = -1);
    reg_reset_length = length;
    reg_reset_phase = phase;
    reg_reset_pending = 1'b1;
    while (reg_reset_pending)
      @(posedge clk);
  endtask

  task automatic both_resets(int length, int phase = -1);
    core_reset_length = length;
    core_reset_phase = phase;
    reg_reset_phase = phase;
    reg_reset_length = length;
    core_reset_pending = 1'b1;
    reg_reset_pending = 1'b1;
    while (core_reset_pending || reg_reset_pending)
      @(posedge clk);
  endtask

  task automatic quiet_ports();
    offset_gap = 0;
    greq_stall = 0;
    grsp_gap = 0;
    grsp_latency = 1;
    weight_gap = 0;
    weight_spacing = 0;
    weight_limit = MAX_WEIGHT_BEATS;
    psum_stall = 0;
    chain_gap = 0;
    hold_in_rate = 0;
    chain_garbage = 1'b0;
    stall_at_group_change = 1'b0;
    chain_respect_hold = 1'b1;
    axi_ready_stall = 0;
  endtask

  // vector files from the reference model
  logic [415:0] coefficient_cases [0:1023];
  logic [47:0] expansion_cases [0:4095];
  logic [31:0] job_config [0:7];
  logic [63:0] job_weights [0:1023];
  logic [255:0] job_taps [0:63];
  logic [31:0] job_gather [0:1023];
  logic [71:0] job_chain [0:1023];
  logic [127:0] job_psum [0:1023];

  // field i of a vector line, counted from the left
  function automatic int field(logic [415:0] entry, int fields, int i);
    return int'(entry[32 * (fields - 1 - i) +: 32]);
  endfunction

  task automatic check_reference_vectors();
    int count;
    int got;
    logic [415:0] entry;
    logic [35:0] coefs;
    for (int i = 0; i < 1024; i++)
      coefficient_cases[i] = '1;
    for (int i = 0; i < 4096; i++)
      expansion_cases[i] = '1;
    $readmemh("tests/cases/arith_coefficients.hex", coefficient_cases);
    $readmemh("tests/cases/arith_expansion.hex", expansion_cases);
    count = 0;
    while (count < 1024 && coefficient_cases[count] !== '1) begin
      entry = coefficient_cases[count];
      coefs = coefficients(16'(field(entry, 13, 0)), 16'(field(entry, 13, 1)), field(entry, 13, 2),
                           field(entry, 13, 3), field(entry, 13, 4), field(entry, 13, 5), field(entry, 13, 6));
      if (field(entry, 13, 3) + floor_of(16'(field(entry, 13, 0))) != field(entry, 13, 7)
          || field(entry, 13, 4) + floor_of(16'(field(entry, 13, 1))) != field(entry, 13, 8)
          || int'(coefs[8:0]) != field(entry, 13, 9) || int'(coefs[17:9]) != field(entry, 13, 10)
          || int'(coefs[26:18]) != field(entry, 13, 11) || int'(coefs[35:27]) != field(entry, 13, 12))
        fail($sformatf("coefficient vector %0d: bench %h, reference %h", count, coefs, entry[191:0]));
      count++;
    end
    if (count < 1000)
      fail($sformatf("only %0d coefficient vectors read", count));
    count = 0;
    while (count < 4096 && expansion_cases[count] !== '1) begin
      got = effective_weight(int'(expansion_cases[count][47:32]), int'($signed(expansion_cases[count][31:16])));
      if (16'(got) != expansion_cases[count][15:0])
        fail($sformatf("expansion vector %0d: c %0d w %0d bench %0d, reference %0d", count,
                       expansion_cases[count][47:32], $signed(expansion_cases[count][31:16]), got,
                       $signed(expansion_cases[count][15:0])));
      count++;
    end
    if (count < 3000)
      fail($sformatf("only %0d expansion vectors read", count));
  endtask

  // the reference job: weights, descriptors and neighbors from the files, sums checked twice
  task automatic run_reference_job(int first_set);
    int taps;
    int sets;
    int t;
    logic [255:0] entry;
    for (int i = 0; i < 8; i++)
      job_config[i] = '1;
    for (int i = 0; i < 1024; i++) begin
      job_weights[i] = '1;
      job_gather[i] = '1;
      job_chain[i] = '1;
      job_psum[i] = '1;
    end
    for (int i = 0; i < 64; i++)
      job_taps[i] = '1;
    $readmemh("tests/cases/job_config.hex", job_config);
    $readmemh("tests/cases/job_weights.hex", job_weights);
    $readmemh("tests/cases/job_taps.hex", job_taps);
    $readmemh("tests/cases/job_gather.hex", job_gather);
    $readmemh("tests/cases/job_chain.hex", job_chain);
    $readmemh("tests/cases/job_psum.hex", job_psum);
    taps = int'(job_config[3]);
    sets = int'(job_config[4]);
    if (job_config[0] === '1 || taps < 1 || taps > 64 || sets < 1 || sets > 8
        || job_psum[taps * 16 - 1] === '1 || job_weights[sets * SET_BEATS - 1] === '1) begin
      fail("reference job files missing or short");
      finish_bench();
    end
    configure(1'b1, int'(job_config[0]), int'(job_config[1]), int'(job_config[2]));
    for (int s = 0; s < sets; s++)
      for (int index = 0; index < SET_BEATS; index++)
        store_weight_beat(first_set + s, index, job_weights[s * SET_BEATS + index]);
    for (int i = 0; i < taps; i++) begin
      entry = job_taps[i];
      prepare_tap(16'(field(416'(entry), 8, 0)), 16'(field(416'(entry), 8, 1)), field(416'(entry), 8, 2),
                      field(416'(entry), 8, 3), field(416'(entry), 8, 4), field(416'(entry), 8, 5),
                      field(416'(entry), 8, 6), first_set + field(416'(entry), 8, 7));
      t = last_tap;
      for (int b = 0; b < 16; b++)
        tap_neighbors[t * 16 + b] = job_gather[i * 16 + b];
      commit_tap(t);
      for (int b = 0; b < tap_k[t]; b++)
        if (tap_beat(t, b) !== job_chain[i * 16 + b])
          fail($sformatf("reference pixel-tap %0d beat %0d: bench %h, model %h", i, b, tap_beat(t, b), job_chain[i * 16 + b]));
      for (int tile = 0; tile < TILES; tile++)
        if ({tap_sum[t * 64 + tile * 4 + 3], tap_sum[t * 64 + tile * 4 + 2], tap_sum[t * 64 + tile * 4 + 1],
             tap_sum[t * 64 + tile * 4]} !== job_psum[i * 16 + tile])
          fail($sformatf("reference pixel-tap %0d tile %0d: bench sums differ from the model", i, tile));
    end
    // weight sets in the order their batches use them
    for (int i = 0; i < taps; i++)
      if (i == 0 || tap_set[tap_total - taps + i] != tap_set[tap_total - taps + i - 1])
        queue_weight_set(tap_set[tap_total - taps + i], tap_bank[tap_total - taps + i]);
    next_bank = tap_bank[tap_total - 1] ^ 1;
    wait_taps_done(20000, "reference job");
  endtask

  // tests
  task automatic head_batches(int batches, int batch_size, int first_set, int group);
    int t;
    int bank;
    for (int b = 0; b < batches; b++) begin
      bank = take_bank();
      fill_weight_set(first_set + b);
      queue_weight_set(first_set + b, bank);
      for (int i = 0; i < batch_size; i++)
        add_random_tap(group, bank, first_set + b);
    end
  endtask

  task automatic test_workload();
    int first;
    int count;
    real figure;
    configure(1'b1, 64, 96, 16);
    first = tap_total;
    count = 72;
    head_batches(count / 8, 8, 0, 0);
    wait_taps_done(count * 16 + 2000, "workload");
    figure = real'(tap_psum_cycle[first + count - 1] - tap_psum_cycle[first]) / real'(count - 1);
    $display("FIGURE cycles_per_pixel_tap %0.3f", figure);
    $display("FIGURE cycles %0d", cycle);
    if (figure > 16.0)
      fail($sformatf("%0.3f cycles per pixel-tap, more than 16", figure));
    check_status(3'b000, "workload");
  endtask

  task automatic follower_batches(int batches, int batch_size, int first_set);
    int t;
    int bank;
    for (int b = 0; b < batches; b++) begin
      bank = take_bank();
      fill_weight_set(first_set + b);
      queue_weight_set(first_set + b, bank);
      for (int i = 0; i < batch_size; i++) begin
        prepare_tap(16'(random_below(4096) - 2048), 16'(random_below(4096) - 2048), random_below(256),
                        random_below(40), random_below(40), random_below(3), bank, first_set + b);
        t = last_tap;
        // coefficients and beat counts come from a head, so any values will do
        tap_k[t] = i == 0 ? 16 : 1 + random_below(16);
        tap_coef[t] = {9'(random_below(256)), 9'(random_below(256)), 9'(random_below(256)), 9'(random_below(256))};
        for (int n = 0; n < 16; n++)
          tap_neighbors[t * 16 + n] = random_word();
        commit_tap(t);
      end
    end
  endtask

  task automatic follower_taps(int count, int set, int bank);
    int t;
    for (int i = 0; i < count; i++) begin
      prepare_tap(16'h0000, 16'h0000, 0, 0, 0, 0, bank, set);
      t = last_tap;
      tap_k[t] = i == 0 ? 16 : 1 + random_below(16);
      tap_coef[t] = {9'(random_below(256)), 9'(random_below(256)), 9'(random_below(256)), 9'(random_below(256))};
      for (int b = 0; b < 16; b++)
        tap_neighbors[t * 16 + b] = random_word();
      commit_tap(t);
    end
  endtask

  // follower pixel-taps with the given beat counts, all on one set
  task automatic follower_lengths(int set, int bank, int count, int lengths [16]);
    int t;
    for (int i = 0; i < count; i++) begin
      prepare_tap(16'h0000, 16'h0000, 0, 0, 0, 0, bank, set);
      t = last_tap;
      tap_k[t] = lengths[i];
      tap_coef[t] = {9'(random_below(256)), 9'(random_below(256)), 9'(random_below(256)), 9'(random_below(256))};
      for (int b = 0; b < 16; b++)
        tap_neighbors[t * 16 + b] = random_word();
      commit_tap(t);
    end
  endtask

  task automatic send_raw_beats();
    while (raw_next < raw_total)
      @(posedge clk);
    wait_cycles(30);
  endtask

  task automatic test_follower();
    int t;
    int set;
    int bank;
    int first;
    int beats;
    configure(1'b0, 0, 0, 16);
    chain_gap = 10;
    hold_in_rate = 2;
    follower_batches(6, 8, 0);
    wait_taps_done(20000, "follower");
    check_status(3'b000, "follower");
    expect_read(ADDR_ACTIVE_CONTROL, 32'h1, 32'h0, "follower mode");

    // framing errors, on the bank of the last batch
    set = tap_set[tap_total - 1];
    follower_taps(2, set, tap_bank[tap_total - 1]);
    tap_raw[tap_total - 2] = 1'b1;
    tap_dropped[tap_total - 2] = 1'b1;
    tap_raw[tap_total - 1] = 1'b1;
    tap_k[tap_total - 1] = 16;
    commit_tap(tap_total - 1);
    t = tap_total - 1;

    // with no pixel-tap open, a middle beat is dropped quietly and a last beat is an error
    raw_total = 0;
    raw_next = 0;
    raw_beats[raw_total++] = tap_beat(t, 7);
    send_raw_beats();
    check_status(3'b000, "middle beat with no open pixel-tap");
    raw_beats[raw_total++] = tap_beat(t, 15) & ~(72'd1 << 69);
    send_raw_beats();
    check_status(3'b001, "last beat with no open pixel-tap");
    clear_frame_error();

    // a 17th beat closes and drops the pixel-tap
    for (int b = 0; b < 16; b++)
      raw_beats[raw_total++] = tap_beat(t, b) & ~(72'd1 << 70);
    raw_beats[raw_total++] = tap_beat(t, 15);
    send_raw_beats();
    check_status(3'b001, "17 beats");
    clear_frame_error();

    // the same two stray beats after the overrun closed the pixel-tap
    raw_beats[raw_total++] = tap_beat(t, 3);
    raw_beats[raw_total++] = tap_beat(t, 4);
    send_raw_beats();
    check_status(3'b000, "middle beats after an overrun");
    raw_beats[raw_total++] = tap_beat(t, 15) & ~(72'd1 << 69);
    send_raw_beats();
    check_status(3'b001, "last beat after an overrun");
    clear_frame_error();

    // a first beat while open discards the open pixel-tap and starts its own
    for (int b = 0; b < 5; b++)
      raw_beats[raw_total++] = tap_beat(t - 1, b) & ~(72'd1 << 70);
    for (int b = 0; b < 16; b++)
      raw_beats[raw_total++] = tap_beat(t, b);
    send_raw_beats();
    wait_taps_done(2000, "pixel-tap after a discarded one");
    check_status(3'b001, "first beat while open");
    clear_status();

    // normal traffic again
    follower_batches(2, 8, 6);
    wait_taps_done(20000, "follower after framing errors");
    check_status(3'b000, "follower after framing errors");

    // the hold loop of a full row: result queues fill to their designed depth
    hold_delay = 18;
    chain_gap = 0;
    psum_stall = 50;
    follower_batches(3, 8, 8);
    wait_cycles(60);
    psum_block = 120;
    wait_cycles(200);
    psum_block = 60;
    wait_taps_done(20000, "follower with the hold loop of a row");
    check_status(3'b000, "follower with the hold loop of a row");

    // a row of seven engines with the partial-sum port stopped. A full pixel-tap sets the flag and
    // three short ones still complete inside the loop, so every queue reaches its sixth entry.
    hold_delay = 36;
    psum_stall = 0;
    hold_in_rate = 0;
    for (int burst = 0; burst < 2; burst++) begin
      bank = take_bank();
      set = 11 + burst;
      fill_weight_set(set);
      queue_weight_set(set, bank);
      wait_weights_taken(1000);
      // the second burst drains through random stalls
      psum_block = 300;
      psum_stall = 40 * burst;
      first = tap_total;
      beats = psum_beats_total;
      if (burst == 0)
        follower_lengths(set, bank, 12, '{16, 1, 1, 16, 1, 1, 1, 16, 3, 16, 1, 16, 0, 0, 0, 0});
      else
        follower_lengths(set, bank, 12, '{16, 1, 1, 16, 2, 1, 1, 16, 16, 9, 1, 1, 0, 0, 0, 0});
      wait_taps_done(20000, "follower with the hold loop of seven engines");
      if (psum_beats_total - beats != TILES * (tap_total - first))
        fail($sformatf("%0d partial-sum beats for %0d pixel-taps", psum_beats_total - beats, tap_total - first));
      wait_cycles(40);
      if (psum_beats_total - beats != TILES * (tap_total - first))
        fail("partial-sum beats after the last pixel-tap of the burst");
    end
    hold_delay = 18;
    check_status(3'b000, "follower with the hold loop of seven engines");
  endtask

  task automatic test_stalls();
    int stall_start;
    configure(1'b1, 30, 20, 32);
    offset_gap = 30;
    greq_stall = 30;
    grsp_gap = 30;
    grsp_latency = 3;
    weight_gap = 30;
    psum_stall = 40;
    hold_in_rate = 3;
    chain_garbage = 1'b1;
    axi_ready_stall = 30;
    head_batches(2, 8, 0, 0);
    head_batches(2, 8, 2, 1);
    // long stalls on each port in turn
    wait_cycles(150);
    psum_block = 300;
    stall_start = hold_high_cycles;
    wait_cycles(300);
    if (hold_high_cycles - stall_start < 100)
      fail("chain_hold_out did not rise during a long partial-sum stall");
    grsp_block = 200;
    wait_cycles(250);
    weight_block = 300;
    wait_cycles(150);
    greq_block = 150;
    offset_block = 100;
    wait_taps_done(30000, "stalls");
    check_status(3'b000, "stalls");
    // one more batch after the ports went quiet, pixel-taps with one beat
    psum_stall = 60;
    head_batches(1, 8, 4, 2);
    wait_taps_done(20000, "stalls, short group");
    check_status(3'b000, "stalls");
  endtask

  task automatic test_channels();
    int t;
    int bank;
    logic [15:0] extreme [4];
    configure(1'b1, 7, 9, 17);
    psum_stall = 30;
    stall_at_group_change = 1'b1;
    extreme[0] = 16'h8000;
    extreme[1] = 16'h7FFF;
    extreme[2] = 16'hFF80;
    extreme[3] = 16'h0080;
    for (int b = 0; b < 4; b++) begin
      bank = take_bank();
      fill_weight_set(b);
      queue_weight_set(b, bank);
      for (int i = 0; i < 8; i++) begin
        if (i < 4)
          add_tap(extreme[i], extreme[(i + b) % 4], 255, (i % 2) ? 6 : 0, (i < 2) ? 8 : 0, b % 2, bank, b);
        else if (i == 4)
          add_tap(16'h0000, 16'h0000, 255, -1, -1, b % 2, bank, b);
        else if (i == 5)
          add_tap(16'h0180, 16'hFE40, 200, 6, 0, b % 2, bank, b);
        else
          add_random_tap(b % 2, bank, b);
      end
    end
    wait_taps_done(20000, "17 channels");
    check_status(3'b000, "17 channels");
    grsp_gap = 20;
    run_reference_job(8);
    check_status(3'b000, "33 channels");
  endtask

  task automatic test_short_batches();
    configure(1'b1, 16, 16, 16);
    weight_spacing = 3;
    head_batches(6, 4, 0, 0);
    wait_taps_done(20000, "short batches");
    check_status(3'b000, "short batches");
  endtask

  // AXI4-Lite traffic that leaves the configuration as it is
  bit axi_traffic_on = '0;

  task automatic axi_traffic(bit register_resets = 1'b0);
    logic [31:0] shape;
    shape = {4'd0, 12'(cfg_width), 4'd0, 12'(cfg_height)};
    while (axi_traffic_on) begin
      // across a register-block reset only values that its reset keeps are written and expected
      case (random_below(4))
        0: axi_write(ADDR_SHAPE, random_word(), 4'h0);
        1: if (register_resets)
             axi_write(ADDR_CHANNELS, 32'd16);
           else
             axi_write(ADDR_SHAPE, shape);
        2: expect_read(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "identification during traffic");
        default: if (register_resets)
                   expect_read(ADDR_CHANNELS, 32'h7FF, 32'd16, "channels during traffic");
                 else
                   expect_read(ADDR_SHAPE, SHAPE_MASK, shape, "shape during traffic");
      endcase
    end
  endtask

  task automatic test_resets();
    int started;
    int checks;
    logic [31:0] value;
    configure(1'b1, 20, 24, 16);
    psum_stall = 20;

    // core reset alone at each divider phase, in mid transfer
    for (int phase = 0; phase < 2; phase++) begin
      head_batches(3, 8, 3 * phase, 0);
      wait_cycles(200 + 37 * phase);
      axi_traffic_on = 1'b1;
      fork
        axi_traffic();
        begin
          wait_cycles(7 + phase);
          while (!((wr_active && !(aw_sent && w_sent)) || (rd_active && !ar_sent)))
            @(posedge clk);
          core_reset(8, phase);
          wait_cycles(20);
          axi_traffic_on = 1'b0;
        end
      join
      if (writes_issued != writes_answered || reads_issued != reads_answered)
        fail($sformatf("AXI4-Lite transfers across the core reset: %0d/%0d writes, %0d/%0d reads answered",
                       writes_answered, writes_issued, reads_answered, reads_issued));
      expect_read(ADDR_ACTIVE_CONTROL, 32'h1, 32'h1, "mode after core reset");
      expect_read(ADDR_ACTIVE_SHAPE, SHAPE_MASK, {4'd0, 12'd24, 4'd0, 12'd20}, "shape after core reset");
      head_batches(2, 8, 10 + 2 * phase, 0);
      wait_taps_done(20000, "after core reset");
      check_status(3'b000, "after core reset");
    end

    // access on each port in the first cycle after the core reset
    core_reset_length = 8;
    core_reset_phase = -1;
    core_reset_pending = 1'b1;
    while (rst_n || !core_flushed)
      @(posedge clk);
    checks = first_access_checks;
    head_batches(2, 8, 14, 0);
    while (core_reset_pending)
      @(posedge clk);
    if (core_release_drives !== 2'b11)
      fail("no descriptor or weight beat offered in the first cycle after the core reset");
    wait_taps_done(20000, "first cycle after core reset");
    if (first_access_checks - checks != 2)
      fail("the first descriptor and weight beat after the core reset were not both taken while offered");

    // register-block reset alone at each divider phase, in mid transfer, with the core busy
    for (int phase = 0; phase < 2; phase++) begin
      head_batches(2, 8, 6 + 2 * phase, 0);
      wait_cycles(100 + 23 * phase);
      axi_traffic_on = 1'b1;
      fork
        axi_traffic(1'b1);
        begin
          wait_cycles(5 + phase);
          while (!((wr_active && !(aw_sent && w_sent)) || (rd_active && !ar_sent)))
            @(posedge clk);
          checks = first_access_checks;
          register_reset(8, phase);
          wait_cycles(30);
          axi_traffic_on = 1'b0;
        end
      join
      if (first_access_checks == checks)
        fail("no AXI4-Lite access offered in the first cycle after the register-block reset");
      wait_taps_done(20000, "register-block reset in mid transfer");
      check_status(3'b000, "register-block reset in mid transfer");
    end

    // register-block reset during traffic, then a read in its first cycle
    head_batches(3, 8, 16, 0);
    wait_cycles(150);
    rd_addr = ADDR_ID;
    rd_done = 1'b0;
    rd_lost = 1'b0;
    rd_immediate = 1'b1;
    reg_reset_length = 8;
    reg_reset_phase = 0;
    reg_reset_pending = 1'b1;
    rd_request = 1'b1;
    started = cycle;
    while (!rd_done) begin
      @(posedge clk);
      if (cycle - started > 400) begin
        fail("read in the first cycle after the register-block reset never completed");
        finish_bench();
      end
    end
    if (rd_data !== ID_VALUE)
      fail($sformatf("identification after register-block reset %h", rd_data));
    if (reg_release_drives[2] !== 1'b1)
      fail("no read offered in the first cycle after the register-block reset");
    wait_taps_done(20000, "register-block reset");
    expect_read(ADDR_CONTROL, 32'h3, 32'h0, "mode shadow after register-block reset");
    expect_read(ADDR_SHAPE, SHAPE_MASK, 32'h0, "shape shadow after register-block reset");
    expect_read(ADDR_CHANNELS, 32'h7FF, 32'd16, "channel shadow after register-block reset");
    expect_read(ADDR_ACTIVE_CONTROL, 32'h1, 32'h1, "mode kept after register-block reset");
    expect_read(ADDR_ACTIVE_SHAPE, SHAPE_MASK, {4'd0, 12'd24, 4'd0, 12'd20}, "shape kept after register-block reset");
    check_status(3'b000, "register-block reset");

    // write in the first cycle after another register-block reset
    wr_addr = ADDR_SHAPE;
    wr_data = {4'd0, 12'd24, 4'd0, 12'd20};
    wr_strb = 4'hF;
    wr_order = 0;
    wr_done = 1'b0;
    wr_lost = 1'b0;
    wr_immediate = 1'b1;
    reg_reset_length = 8;
    reg_reset_phase = 1;
    reg_reset_pending = 1'b1;
    wr_request = 1'b1;
    started = cycle;
    while (!wr_done) begin
      @(posedge clk);
      if (cycle - started > 400) begin
        fail("write in the first cycle after the register-block reset never completed");
        finish_bench();
      end
    end
    if (reg_release_drives[1:0] !== 2'b11)
      fail("no write offered in the first cycle after the register-block reset");
    expect_read(ADDR_SHAPE, SHAPE_MASK, {4'd0, 12'd24, 4'd0, 12'd20}, "write in the first cycle after reset");
    axi_write(ADDR_CONTROL, 32'h1);

    // both resets together at the minimum length from a busy state, at each divider phase
    for (int phase = 0; phase < 2; phase++) begin
      head_batches(2, 8, phase == 0 ? 20 : 0, 0);
      wait_cycles(90 + random_below(40));
      checks = first_access_checks;
      rd_addr = ADDR_ID;
      rd_done = 1'b0;
      rd_lost = 1'b0;
      rd_immediate = 1'b1;
      rd_request = 1'b1;
      both_resets(8, phase);
      started = cycle;
      while (!rd_done) begin
        @(posedge clk);
        if (cycle - started > 400) begin
          fail("read in the first cycle after both resets never completed");
          finish_bench();
        end
      end
      if (rd_data !== ID_VALUE)
        fail($sformatf("identification after both resets %h", rd_data));
      if (first_access_checks == checks)
        fail("no read offered in the first cycle after both resets");
      expect_read(ADDR_ACTIVE_CONTROL, 32'h1, 32'h0, "mode after both resets");
      expect_read(ADDR_ACTIVE_CHANNELS, 32'h7FF, 32'd16, "channels after both resets");
      configure(1'b1, 20, 24, 16);
      head_batches(2, 8, phase == 0 ? 22 : 2, 0);
      wait_taps_done(20000, "after both resets");
      check_status(3'b000, "after both resets");
    end

    // follower reset in mid pixel-tap with the chain still running
    configure(1'b0, 20, 24, 16);
    follower_batches(2, 8, 24);
    started = tap_total;
    wait_cycles(90);
    while (chain_beat < 3)
      @(posedge clk);
    started = chain_beats_held;
    core_reset(8);
    // one pixel-tap that was already on its way, then a new set
    fill_weight_set(26);
    add_tap(16'h0040, 16'h0040, 200, 3, 3, 0, 0, 26);
    tap_force[tap_total - 1] = 1'b1;
    tap_check[tap_total - 1] = 1'b0;
    wait_taps_done(2000, "pixel-tap arriving after the follower reset");
    if (chain_beats_held - started < 2)
      fail("the chain input sent no beats between the follower reset and the next first beat");
    check_status(3'b010, "pixel-tap on an empty bank after the follower reset");
    clear_status();

    // first beats on the chain up to edge r+2 are dropped, and the one sampled at edge r+3 passes
    for (int phase = 0; phase < 2; phase++) begin
      core_reset_length = 8;
      core_reset_phase = phase;
      core_reset_pending = 1'b1;
      while (rst_n || !core_flushed)
        @(posedge clk);
      fill_weight_set(4 + phase);
      add_tap(16'h0040, 16'h0040, 200, 3, 3, 0, 0, 4 + phase);
      tap_force[tap_total - 1] = 1'b1;
      tap_check[tap_total - 1] = 1'b0;
      while (core_reset_pending)
        @(posedge clk);
      wait_taps_done(2000, "pixel-tap sampled at edge r+3 of a follower reset");
      if (chain_last_start != core_release_cycle + 3)
        fail($sformatf("the first chain beat after the follower reset went out %0d cycles after release, not 3",
                       chain_last_start - core_release_cycle));
      check_status(3'b010, "pixel-tap sampled at edge r+3 of a follower reset");
      clear_status();
    end

    // that pixel-tap began a run that is owed a set it never gets, so the row is reset as after any WEIGHT_INCOMPLETE
    core_reset(8);
    follower_batches(2, 8, 27);
    wait_taps_done(20000, "follower after reset");
    check_status(3'b000, "follower after reset");
  endtask

  // AW, W and AR of one address offered together from idle
  task automatic same_cycle_access(logic [5:0] addr, logic [31:0] mask, logic [31:0] change);
    logic [31:0] value;
    bit aligned;
    int start;
    axi_read(addr, value);
    // idle readys alternate and every transfer restarts its own, so a read moves AR into step with AW and W
    aligned = 1'b0;
    for (int attempt = 0; attempt < 2 && !aligned; attempt++) begin
      for (int i = 0; i < 4; i++) begin
        @(negedge clk);
        if (axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1)
          aligned = 1'b1;
      end
      if (!aligned)
        axi_read(addr, value);
    end
    if (!aligned) begin
      fail($sformatf("register %h: the address and data readys never rose in one cycle", addr));
      return;
    end
    wr_addr = addr;
    wr_data = value ^ change;
    wr_strb = 4'hF;
    wr_order = 0;
    wr_done = 1'b0;
    rd_addr = addr;
    rd_done = 1'b0;
    rw_together = 1'b1;
    wr_request = 1'b1;
    rd_request = 1'b1;
    start = cycle;
    while (!wr_done || !rd_done) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("register %h: a write and read offered together never completed", addr));
        finish_bench();
      end
    end
    rw_together = 1'b0;
    if (verbose)
      $display("register %h: AR at axi edge %0d, AW at %0d, W at %0d, bvalid from %0d, rvalid from %0d", addr,
               ar_edge, aw_edge, w_edge, bvalid_rise_edge, rvalid_rise_edge);
    if (ar_edge != aw_edge || ar_edge != w_edge)
      fail($sformatf("register %h: AR taken at axi edge %0d, AW at %0d, W at %0d", addr, ar_edge, aw_edge, w_edge));
    if (bvalid_rise_edge != rvalid_rise_edge)
      fail($sformatf("register %h: write executed at axi edge %0d, read at %0d", addr, bvalid_rise_edge, rvalid_rise_edge));
    if ((rd_data & mask) !== (value & mask))
      fail($sformatf("register %h: read taken with a write at one edge returned %h, old value %h", addr, rd_data, value));
    expect_read(addr, mask, value ^ change, "after a write beside a read");
  endtask

  task automatic test_registers();
    expect_read(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "identification");
    expect_read(ADDR_CONTROL, 32'h3, 32'h0, "control after reset");
    expect_read(ADDR_SHAPE, SHAPE_MASK, 32'h0, "shape after reset");
    expect_read(ADDR_CHANNELS, 32'h7FF, 32'd16, "channels after reset");
    expect_read(ADDR_STATUS, 32'h707, 32'h400, "status after reset");
    expect_read(ADDR_ACTIVE_CONTROL, 32'h1, 32'h0, "active mode after reset");
    expect_read(ADDR_ACTIVE_SHAPE, SHAPE_MASK, 32'h0, "active shape after reset");
    expect_read(ADDR_ACTIVE_CHANNELS, 32'h7FF, 32'd16, "active channels after reset");
    for (int addr = 8'h20; addr < 8'h40; addr += 4) begin
      axi_write(6'(addr), 32'hFFFFFFFF);
      expect_read(6'(addr), 32'hFFFFFFFF, 32'h0, "unknown address");
    end
    axi_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "identification after a write");

    // byte strobes and both orders of address and data
    axi_write(ADDR_SHAPE, 32'hFFFFFFFF, 4'b0101, 1);
    expect_read(ADDR_SHAPE, SHAPE_MASK, 32'h00FF00FF, "strobes 0101");
    axi_write(ADDR_SHAPE, 32'h0A5A0C3C, 4'b1010, 2);
    expect_read(ADDR_SHAPE, SHAPE_MASK, 32'h0A5A0C3C & 32'hFF00FF00 | 32'h00FF00FF, "strobes 1010");
    axi_write(ADDR_CHANNELS, 32'h00000321, 4'b0010, 0);
    expect_read(ADDR_CHANNELS, 32'h7FF, 32'h310, "channel strobe");

    // writes and apply during traffic change nothing until the engine is idle
    configure(1'b1, 40, 50, 16);
    head_batches(6, 8, 0, 0);
    wait_cycles(300);
    axi_write(ADDR_SHAPE, {4'd0, 12'd33, 4'd0, 12'd31});
    axi_write(ADDR_CHANNELS, 32'd24);
    axi_write(ADDR_CONTROL, 32'h3);
    expect_read(ADDR_STATUS, 32'h300, 32'h300, "busy and apply pending during traffic");
    expect_read(ADDR_CONTROL, 32'h2, 32'h2, "apply reads 1 while pending");
    axi_write(ADDR_CONTROL, 32'h3);
    wait_cycles(100);
    expect_read(ADDR_ACTIVE_SHAPE, SHAPE_MASK, {4'd0, 12'd50, 4'd0, 12'd40}, "active shape during traffic");
    expect_read(ADDR_ACTIVE_CHANNELS, 32'h7FF, 32'd16, "active channels during traffic");
    wait_taps_done(20000, "traffic with pending apply");
    wait_cycles(40);
    expect_read(ADDR_STATUS, 32'h700, 32'h400, "apply done when idle");
    expect_read(ADDR_ACTIVE_SHAPE, SHAPE_MASK, {4'd0, 12'd33, 4'd0, 12'd31}, "active shape after apply");
    expect_read(ADDR_ACTIVE_CHANNELS, 32'h7FF, 32'd24, "active channels after apply");
    cfg_height = 31;
    cfg_width = 33;
    cfg_channels = 24;
    head_batches(1, 8, 6, 0);
    head_batches(1, 8, 7, 1);
    wait_taps_done(20000, "after apply");
    check_status(3'b000, "registers");

    // a read and a write of one address taken at one edge
    same_cycle_access(ADDR_SHAPE, SHAPE_MASK, 32'h00010001);
    same_cycle_access(ADDR_CHANNELS, 32'h7FF, 32'h00000005);

    // sticky bits: a clear in the same cycle as a set leaves the bit set
    configure(1'b0, 31, 33, 24);
    // the flood names the bank left free by the last batch, so the incomplete bit is set too
    flood_bank = next_bank[0];
    flooding = 1'b1;
    wait_cycles(20);
    axi_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "frame error set while cleared");
    flooding = 1'b0;
    wait_cycles(20);
    axi_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h3, 32'h2, "frame error cleared alone");
    axi_write(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, 32'h2, 32'h2, "write of 0 leaves the bit");
    axi_write(ADDR_STATUS, 32'h2);
    expect_read(ADDR_STATUS, 32'h7, 32'h0, "incomplete bit cleared");
  endtask

  task automatic test_weight_banks();
    int t;
    int bank;
    int ready_low;
    configure(1'b1, 24, 24, 16);

    // two loaded sets and a third one offered: the third must wait
    fill_weight_set(0);
    fill_weight_set(1);
    fill_weight_set(2);
    next_bank = 0;
    queue_weight_set(0, take_bank());
    queue_weight_set(1, take_bank());
    queue_weight_set(2, take_bank());
    ready_low = 0;
    for (int i = 0; i < 600; i++) begin
      @(posedge clk);
      if (weight_ready === 1'b0)
        ready_low++;
    end
    if (wq_next >= 2 * SET_BEATS + 16)
      fail($sformatf("weight port took %0d beats with both banks full", wq_next));
    if (ready_low < 300)
      fail("weight_ready did not stay low with both banks full");
    for (int i = 0; i < 8; i++)
      add_random_tap(0, 0, 0);
    for (int i = 0; i < 8; i++)
      add_random_tap(0, 1, 1);
    for (int i = 0; i < 8; i++)
      add_random_tap(0, 0, 2);
    wait_taps_done(20000, "three sets");
    check_status(3'b000, "three sets");

    // a set longer than 128 beats: error, the first 128 beats are kept
    fill_weight_set(3);
    queue_weight_set(3, take_bank(), SET_BEATS + 3);
    for (int i = 0; i < 8; i++)
      add_random_tap(0, 1, 3);
    wait_taps_done(20000, "long set");
    check_status(3'b100, "long set");
    clear_status();

    // a short set: error, the rows past its last beat keep the old set
    fill_weight_set(4);
    queue_weight_set(4, take_bank(), 100);
    merge_weight_set(5, 2, 4, 100);
    for (int i = 0; i < 8; i++)
      add_random_tap(0, 0, 5);
    wait_taps_done(20000, "short set");
    check_status(3'b100, "short set");
    clear_status();

    // follower with a gap in its weight port: a beat on the incomplete bank is an error
    configure(1'b0, 24, 24, 16);
    follower_batches(1, 8, 6);
    wait_taps_done(20000, "follower before the gap");
    fill_weight_set(8);
    weight_limit = wq_total + 40;
    bank = take_bank();
    queue_weight_set(8, bank);
    for (int i = 0; i < 4; i++) begin
      prepare_tap(16'h0010, 16'h0020, 255, 2, 2, 0, bank, 8);
      t = last_tap;
      tap_k[t] = 16;
      commit_tap(t);
      tap_force[t] = 1'b1;
      tap_check[t] = 1'b0;
    end
    wait_taps_done(20000, "follower with a weight gap");
    check_status(3'b010, "follower with a weight gap");
    weight_limit = MAX_WEIGHT_BEATS;
    wait_weights_taken(2000);
    clear_status();
  endtask

  task automatic test_follower_reset();
    int start;
    configure(1'b0, 0, 0, 16);
    follower_batches(2, 8, 0);
    wait_taps_done(20000, "follower before reset");
    core_reset(8);
    expect_read(ADDR_ACTIVE_CONTROL, 32'h1, 32'h0, "follower mode kept after core reset");
    expect_read(ADDR_STATUS, 32'h400, 32'h400, "configuration reloaded after core reset");
    start = cycle;
    while (cycle - start < 200) begin
      @(posedge clk);
      if (chain_hold_out !== 1'b1) begin
        fail("hold dropped after a core reset before a weight set was loaded");
        start = cycle - 200;
      end
    end
    fill_weight_set(2);
    queue_weight_set(2, take_bank());
    wait_weights_taken(1000);
    start = cycle;
    while (chain_hold_out !== 1'b0 && cycle - start <= 100)
      @(posedge clk);
    if (chain_hold_out !== 1'b0)
      fail("hold still raised 100 cycles after a set was loaded");
    follower_taps(8, 2, next_bank ^ 1);
    follower_batches(2, 8, 3);
    wait_taps_done(20000, "follower after reset");
    check_status(3'b000, "follower after reset");
  endtask

  // register-block reset against the loads of the configuration copy
  localparam int OUTCOME_KEPT = 0;
  localparam int OUTCOME_NEW = 1;
  localparam int OUTCOME_RESET = 2;
  localparam int OUTCOME_OTHER = 3;
  localparam int RESET_OFFSETS = 9;
  localparam logic [95:0] RESET_CONFIG = {32'd0, 32'd0, 32'd16};

  // ACTIVE_CONTROL, ACTIVE_SHAPE and ACTIVE_CHANNELS as they read
  function automatic logic [95:0] config_words(bit head, int height, int width, int channels);
    return {31'd0, head, 4'd0, 12'(width), 4'd0, 12'(height), 21'd0, 11'(channels)};
  endfunction

  function automatic string config_text(logic [95:0] words);
    return $sformatf("HEAD %0d HEIGHT %0d WIDTH %0d CHANNELS %0d", words[64], words[43:32], words[59:48], words[10:0]);
  endfunction

  function automatic string outcome_text(int outcome);
    case (outcome)
      OUTCOME_KEPT: return "copy unchanged";
      OUTCOME_NEW: return "new shadows";
      OUTCOME_RESET: return "reset values of the shadows";
      default: return "neither";
    endcase
  endfunction

  task automatic set_configuration(logic [95:0] words);
    configure(words[64], int'(words[43:32]), int'(words[59:48]), int'(words[10:0]));
  endtask

  task automatic write_shadows(logic [95:0] words, bit apply);
    axi_write(ADDR_CONTROL, {31'd0, words[64]});
    axi_write(ADDR_SHAPE, words[63:32]);
    axi_write(ADDR_CHANNELS, words[31:0]);
    if (apply)
      axi_write(ADDR_CONTROL, {30'd0, 1'b1, words[64]});
  endtask

  // after the register-block reset the shadows hold their reset values, the copy is loaded,
  // no apply is pending, and ACTIVE is either the copy from before or the new shadows
  task automatic check_after_reset(string where, logic [95:0] kept, logic [95:0] shadows, bit keep_allowed,
                                   output int outcome, output logic [95:0] active);
    logic [31:0] value;
    logic [31:0] status;
    expect_read(ADDR_CONTROL, 32'h3, 32'h0, {where, ": CONTROL after the register-block reset"});
    expect_read(ADDR_SHAPE, SHAPE_MASK, 32'h0, {where, ": SHAPE after the register-block reset"});
    expect_read(ADDR_CHANNELS, 32'h7FF, 32'd16, {where, ": CHANNELS after the register-block reset"});
    axi_read(ADDR_ACTIVE_CONTROL, value);
    active[95:64] = value & 32'h1;
    axi_read(ADDR_ACTIVE_SHAPE, value);
    active[63:32] = value & SHAPE_MASK;
    axi_read(ADDR_ACTIVE_CHANNELS, value);
    active[31:0] = value & 32'h7FF;
    axi_read(ADDR_STATUS, status);
    if (status[CONFIG_LOADED] !== 1'b1 || status[APPLY_PENDING] !== 1'b0 || status[BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS reads %h, expected CONFIG_LOADED 1, APPLY_PENDING 0 and BUSY 0", where, status));
    if (active === shadows)
      outcome = OUTCOME_NEW;
    else if (active === kept && keep_allowed)
      outcome = OUTCOME_KEPT;
    else if (active === RESET_CONFIG)
      outcome = OUTCOME_RESET;
    else
      outcome = OUTCOME_OTHER;
    if (outcome == OUTCOME_RESET)
      fail($sformatf("%s: the reset values of the shadows reached ACTIVE (%s), expected %s%s", where, config_text(active),
                     config_text(shadows), keep_allowed ? {" or ", config_text(kept)} : ""));
    else if (outcome == OUTCOME_OTHER)
      fail($sformatf("%s: ACTIVE reads %s, expected %s%s", where, config_text(active), config_text(shadows),
                     keep_allowed ? {" or ", config_text(kept)} : ""));
  endtask

  task automatic check_head_works(string where, int set, int bank);
    add_random_tap(0, bank, set);
    add_random_tap(cfg_channels > 16 ? 1 : 0, bank, set);
    wait_taps_done(4000, where);
    check_status(3'b000, where);
  endtask

  task automatic test_register_reset_apply();
    logic [95:0] configs [2];
    logic [95:0] active;
    int distance [2 * RESET_OFFSETS];
    int loaded [2 * RESET_OFFSETS];
    int now;
    int set;
    int bank;
    int outcome;
    int start;
    int iterations;
    int latest_keep;
    int earliest_load;
    int met;
    int auto_iterations;
    int auto_met;
    bit toggle;
    bit edge_met;
    string where;

    configs[0] = config_words(1'b1, 20, 24, 16);
    configs[1] = config_words(1'b1, 13, 17, 20);
    now = 0;
    set_configuration(configs[now]);
    // both apply toggles were 0 after the first resets, and this apply set them to 1
    toggle = 1'b1;
    set = 0;
    bank = take_bank();
    fill_weight_set(set);
    queue_weight_set(set, bank);

    // APPLY written while the head waits for the last gather beat of a pixel-tap, and reg_rst_n
    // sampled low 0 to 8 cycles after that beat, with the beat at either divider phase
    iterations = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
        where = $sformatf("register reset apply: iteration %0d", iterations + 1);
        add_random_tap(0, bank, set);
        grsp_pause_tap = tap_total - 1;
        start = cycle;
        while (!(grsp_tap == grsp_pause_tap && grsp_beat == tap_k[grsp_tap] - 1)) begin
          @(posedge clk);
          if (cycle - start > 2000) begin
            fail($sformatf("%s: the gather beats before the held one were never taken", where));
            finish_bench();
          end
        end
        write_shadows(configs[1 - now], 1'b1);
        expect_read(ADDR_STATUS, 32'h300, 32'h300, {where, ": BUSY and APPLY_PENDING before the reset"});
        while (phase_seen != phase[0])
          @(posedge clk);
        grsp_pause_tap = -1;
        wait_cycles(offset);
        reg_reset_length = 8;
        reg_reset_phase = -1;
        reg_reset_pending = 1'b1;
        while (reg_reset_pending)
          @(posedge clk);
        wait_taps_done(4000, where);

        distance[iterations] = reg_first_axi_cycle - grsp_taken_cycle;
        check_after_reset(where, configs[now], configs[1 - now], 1'b1, outcome, active);
        $display("%s: reg_rst_n sampled low at +%0d, first reset edge +%0d, from the last gather beat: ACTIVE %s, %s",
                 where, reg_low_cycle - grsp_taken_cycle, distance[iterations], config_text(active), outcome_text(outcome));
        loaded[iterations] = outcome != OUTCOME_KEPT;
        iterations++;

        // a load from the new shadows takes the core's toggle along; the head then works on that copy
        if (outcome == OUTCOME_NEW) begin
          now = 1 - now;
          toggle = ~toggle;
        end
        if (outcome == OUTCOME_NEW || outcome == OUTCOME_KEPT) begin
          cfg_height = int'(configs[now][43:32]);
          cfg_width = int'(configs[now][59:48]);
          cfg_channels = int'(configs[now][10:0]);
          check_head_works(where, set, bank);
        end else begin
          if (active[64] !== 1'b1)
            fail($sformatf("%s: the head has become a follower", where));
          set_configuration(configs[now]);
          toggle = ~toggle;
        end
      end
    end

    // every iteration that kept the copy must have its first reset edge before every one that loaded,
    // and one cycle apart they pin the load edge, which the iterations at the later distance met
    latest_keep = -100;
    earliest_load = 100;
    for (int i = 0; i < iterations; i++) begin
      if (!loaded[i] && distance[i] > latest_keep)
        latest_keep = distance[i];
      if (loaded[i] && distance[i] < earliest_load)
        earliest_load = distance[i];
    end
    met = 0;
    for (int i = 0; i < iterations; i++)
      if (loaded[i] && distance[i] == earliest_load)
        met++;
    if (earliest_load != latest_keep + 1)
      fail($sformatf("register reset apply: the sweep does not pin the load edge (copy kept up to %0d cycles, loaded from %0d)",
                     latest_keep, earliest_load));
    else
      $display("register reset apply: load edge +%0d from the last gather beat, met by %0d of %0d iterations",
               earliest_load, met, iterations);

    // the automatic load at edge r+3 of a core reset, with new shadows and the register block's
    // toggle at 1; a first reset edge before r+3 would let that load take the reset values, so
    // reg_rst_n is sampled low from r+2 only where r+2 is not an axi_clk edge
    auto_iterations = 0;
    auto_met = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 2; offset <= 4; offset++) begin
        where = $sformatf("register reset apply: automatic load %0d", auto_iterations + 1);
        if (!toggle) begin
          set_configuration(configs[now]);
          toggle = 1'b1;
        end
        write_shadows(configs[1 - now], 1'b0);
        core_reset_length = 8;
        core_reset_phase = phase;
        core_reset_pending = 1'b1;
        while (core_reset_pending)
          @(posedge clk);
        if (offset == 2 && phase_seen)
          continue;
        wait_cycles(offset - 1);
        reg_reset_length = 8;
        reg_reset_phase = -1;
        reg_reset_pending = 1'b1;
        while (reg_reset_pending)
          @(posedge clk);

        edge_met = reg_first_axi_cycle == core_release_cycle + 3;
        check_after_reset(where, configs[now], configs[1 - now], 1'b0, outcome, active);
        $display("%s: reg_rst_n sampled low at r+%0d, first reset edge r+%0d: ACTIVE %s, %s", where,
                 reg_low_cycle - core_release_cycle, reg_first_axi_cycle - core_release_cycle, config_text(active),
                 outcome_text(outcome));
        auto_iterations++;
        if (edge_met)
          auto_met++;

        // the core reset emptied both banks
        bank = take_bank();
        queue_weight_set(set, bank);
        if (outcome == OUTCOME_NEW) begin
          now = 1 - now;
          cfg_height = int'(configs[now][43:32]);
          cfg_width = int'(configs[now][59:48]);
          cfg_channels = int'(configs[now][10:0]);
          check_head_works(where, set, bank);
        end else begin
          if (active[64] !== 1'b1)
            fail($sformatf("%s: the head has become a follower", where));
          set_configuration(configs[now]);
          toggle = 1'b1;
          wait_weights_taken(2000);
        end
      end
    end
    if (auto_met == 0)
      fail("register reset apply: no automatic load met the first register-block reset edge");
    else
      $display("register reset apply: %0d of %0d automatic loads met the first reset edge at r+3", auto_met, auto_iterations);
    if (errors == 0)
      $display("register reset apply: passed, %0d of %0d applies and %0d of %0d automatic loads served at the reset edge",
               met, iterations, auto_met, auto_iterations);
    else
      $display("register reset apply: FAILED with %0d errors", errors);
  endtask

  // row recovery, with the bench standing in for the engines west of the design and for the NPU
  function automatic int row_new_set();
    int set;
    set = row_next_set;
    row_next_set = (row_next_set + 1) % MAX_SETS;
    fill_weight_set(set);
    return set;
  endfunction

  function automatic void row_new_run(output int set, output int bank);
    bank = take_bank();
    set = row_new_set();
  endfunction

  // a group past the channel count gives a one-beat pixel-tap
  task automatic row_add_taps(int count, int one_beat_percent, int set, int bank, int deadline = 0);
    for (int i = 0; i < count; i++) begin
      add_random_tap(chance(one_beat_percent) ? 1 : 0, bank, set);
      tap_deadline[tap_total - 1] = deadline;
    end
  endtask

  function automatic void row_queue_sets(int first);
    for (int t = first; t < tap_total; t++)
      if (t == first || tap_set[t] != tap_set[t - 1])
        queue_weight_set(tap_set[t], tap_bank[t]);
  endfunction

  function automatic void row_job_begin();
    row_base = tap_total;
    for (int e = 0; e < ROW_ENGINES; e++) begin
      row_kept[e] = tap_total;
      row_drop[e] = 0;
      row_count[e] = tap_total;
    end
    for (int q = 0; q < ROW_ENGINES - 1; q++)
      row_done_total[q] = 0;
  endfunction

  task automatic row_reset(bit whole);
    row_reset_whole = whole;
    core_reset(8);
    row_reset_whole = 1'b0;
  endtask

  // a reset of the whole row between jobs leaves both banks free
  task automatic row_fresh();
    row_reset(1'b1);
    wq_total = 0;
    wq_next = 0;
    row_discard = 1'b0;
    row_west_reset = 1'b0;
    next_bank = 0;
  endtask

  // steps 3 to 5 after the row reset
  task automatic row_restart(string what);
    int first;
    string held;
    first = row_count[0];
    for (int e = 1; e <= row_position; e++)
      if (row_count[e] < first)
        first = row_count[e];
    held = "";
    for (int e = 0; e <= row_position; e++) begin
      row_kept[e] = row_count[e];
      row_drop[e] = row_count[e] - first;
      if (e < row_position)
        row_west_drops += row_drop[e];
      held = $sformatf("%s %0d", held, row_count[e] - row_base);
    end
    for (int q = 0; q < ROW_ENGINES - 1; q++)
      row_done_total[q] = 0;
    $display("%s: t0 at edge %0d, pixel-taps held from the head to the design:%s, restart from %0d of %0d", what,
             row_t0, held, first - row_base, tap_total - row_base);
    chain_tap = first;
    chain_beat = 0;
    chain_tail = 1'b0;
    psum_tap = first;
    psum_beat = 0;
    // the reset emptied the weight port, so its queue starts again from the first entry
    wq_total = 0;
    wq_next = 0;
    row_queue_sets(first);
    row_west_reset = 1'b0;
    row_discard = 1'b0;
    row_recoveries++;
  endtask

  task automatic row_wait_sent(string what);
    int start;
    start = cycle;
    while (chain_tap < tap_total || chain_beat != 0) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: the head sent %0d of %0d pixel-taps", what, chain_tap - row_base, tap_total - row_base));
        finish_bench();
      end
    end
  endtask

  task automatic row_wait_started(int t, string what);
    int start;
    start = cycle;
    while (chain_tap < t || (chain_tap == t && chain_beat == 0)) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: pixel-tap %0d never started", what, t - row_base));
        finish_bench();
      end
    end
  endtask

  // returns at the edge that takes the set's last beat
  task automatic row_wait_set(int set, string what);
    int start;
    start = cycle;
    while (set_done_cycle[set] < 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: the weight port never took set %0d", what, set));
        finish_bench();
      end
    end
  endtask

  // the design keeps its hold raised, so only a first beat sampled from edge r+3, before the hold reached the head, passes
  task automatic row_check_between(string what);
    while (cycle < row_t0 + 6 * row_position + 4)
      @(posedge clk);
    check_status({1'b0, row_passed, 1'b0}, what);
  endtask

  task automatic row_wait_done(string what);
    wait_taps_done(6000, what);
    if (row_kept[row_position] != tap_total)
      fail($sformatf("%s: sums of %0d of %0d pixel-taps kept", what, row_kept[row_position] - row_base, tap_total - row_base));
    check_status(3'b000, what);
  endtask

  // late follower sets without a reset
  task automatic row_late_sets();
    int set [13];
    int bank [13];
    int x;
    int sent;
    psum_stall = 0;
    chain_gap = 0;

    // runs 1 to 3 reach banks whose sets are held at the port, and runs 1 and 2 end before theirs complete
    row_fresh();
    row_job_begin();
    for (int r = 0; r < 6; r++)
      row_new_run(set[r], bank[r]);
    queue_weight_set(set[0], bank[0]);
    row_add_taps(2, 0, set[0], bank[0]);
    weight_limit = wq_total;
    for (int r = 1; r < 6; r++)
      queue_weight_set(set[r], bank[r]);
    for (int r = 1; r < 4; r++) begin
      row_add_taps(1, 0, set[r], bank[r]);
      tap_force[tap_total - 1] = 1'b1;
      tap_check[tap_total - 1] = 1'b0;
      row_late_runs++;
    end
    row_wait_sent("late sets");
    wait_cycles(8);
    check_status(3'b010, "runs on banks whose sets are held at the port");
    clear_status();
    weight_limit = MAX_WEIGHT_BEATS;

    // run 3 reads its set once it completes, and runs 4 and 5 read their own
    row_add_taps(1, 0, set[3], bank[3], cycle + 700);
    row_wait_sent("late sets, rest of run 3");
    row_add_taps(1 + random_below(2), 0, set[4], bank[4], chain_last_start + 300);
    row_wait_sent("late sets, run 4");
    row_add_taps(1 + random_below(2), 0, set[5], bank[5], chain_last_start + 300);
    row_wait_done("late sets");

    // runs 6, 8 and 10 name bank 0 while it loads, so its count is lost and it stays free until the next reset
    weight_limit = wq_total;
    for (int r = 6; r < 13; r++) begin
      row_new_run(set[r], bank[r]);
      queue_weight_set(set[r], bank[r]);
    end
    for (int r = 6; r < 11; r++) begin
      row_add_taps(1, 100, set[r], bank[r]);
      tap_force[tap_total - 1] = 1'b1;
      tap_check[tap_total - 1] = 1'b0;
      row_late_runs++;
    end
    row_wait_sent("five late runs");
    wait_cycles(8);
    check_status(3'b010, "five runs on banks whose sets are held at the port");
    clear_status();
    weight_limit = MAX_WEIGHT_BEATS;
    row_add_taps(1 + random_below(2), 0, set[11], bank[11], cycle + 1200);
    row_wait_sent("run after a lost count, on the other bank");
    wait_cycles(8);
    check_status(3'b000, "run after a lost count, on the other bank");
    row_add_taps(1, 0, set[12], bank[12], chain_last_start + 300);
    tap_check[tap_total - 1] = 1'b0;
    wait_taps_done(6000, "run on the bank whose count was lost");
    check_status(3'b010, "run on the bank whose count was lost, with its set complete");
    clear_status();

    // a one-beat run entering at the edge at which its set's last beat pops, then one edge later
    for (int offset = 0; offset < 2; offset++) begin
      row_fresh();
      row_job_begin();
      for (int r = 0; r < 4; r++) begin
        row_new_run(set[r], bank[r]);
        queue_weight_set(set[r], bank[r]);
      end
      row_add_taps(1 + random_below(2), 0, set[0], bank[0]);
      row_wait_sent("one-beat run, run before it");
      if (set_done_cycle[set[1]] >= 0)
        fail("one-beat run: its set was taken before the run could be timed");
      x = tap_total;
      row_add_taps(1, 100, set[1], bank[1]);
      tap_raw[x] = 1'b1;
      row_wait_set(set[1], "one-beat run");
      // the last weight beat was taken at this edge, and pops two edges later
      wait_cycles(offset);
      raw_beats[raw_total++] = tap_beat(x, 0);
      sent = cycle + 1;
      wait_cycles(8);
      check_status(offset == 0 ? 3'b010 : 3'b000,
                   $sformatf("one-beat run entering %0d edges after the last beat of its set pops", offset));
      if (offset == 0) begin
        row_late_runs++;
        clear_status();
      end
      row_add_taps(1 + random_below(2), 0, set[2], bank[2], sent + 300);
      row_wait_sent("one-beat run, run after it");
      row_add_taps(1 + random_below(2), 0, set[3], bank[3], chain_last_start + 300);
      row_wait_done($sformatf("runs after a one-beat run %0d edges after its set", offset));
    end

    // a late one-beat run, then a one-beat run on the other bank entering at the edge the first run's set completes
    row_fresh();
    row_job_begin();
    for (int r = 0; r < 5; r++) begin
      row_new_run(set[r], bank[r]);
      queue_weight_set(set[r], bank[r]);
    end
    row_add_taps(1 + random_below(2), 0, set[0], bank[0]);
    row_wait_sent("late one-beat runs, run before them");
    wait_cycles(16);
    if (set_done_cycle[set[1]] >= 0)
      fail("late one-beat runs: the first set was taken before the runs could be timed");
    for (int r = 1; r < 3; r++) begin
      x = tap_total;
      row_add_taps(1, 100, set[r], bank[r]);
      tap_raw[x] = 1'b1;
      tap_check[x] = 1'b0;
      row_late_runs++;
      if (r == 2)
        row_wait_set(set[1], "late one-beat runs");
      raw_beats[raw_total++] = tap_beat(x, 0);
    end
    sent = cycle + 1;
    wait_cycles(8);
    check_status(3'b010, "late one-beat runs");
    clear_status();
    row_add_taps(1 + random_below(2), 0, set[3], bank[3], sent + 450);
    row_wait_sent("late one-beat runs, run after them");
    row_add_taps(1 + random_below(2), 0, set[4], bank[4], chain_last_start + 300);
    row_wait_done("runs after late one-beat runs");
  endtask

  // follower 1 reset while the head issues the sixth pixel-tap of a run of seven
  task automatic row_follower_reset();
    int lengths [5];
    int set;
    int bank;
    int first;
    row_position = 1;
    hold_delay = 6;
    row_lag_min[0] = 0;
    row_lag_max[0] = 12;
    psum_stall = 10;
    chain_gap = 5;
    row_fresh();
    row_job_begin();
    first = tap_total;
    lengths = '{7, 1, 2, 1 + random_below(4), 1 + random_below(4)};
    for (int r = 0; r < 5; r++) begin
      row_new_run(set, bank);
      row_add_taps(lengths[r], 0, set, bank);
    end
    row_queue_sets(first);
    row_wait_started(first + 5, "follower reset");
    while (chain_tap == first + 5 && chain_beat < 4)
      @(posedge clk);
    if (chain_tap != first + 5)
      fail("follower reset: the sixth pixel-tap was no longer being issued");
    row_reset(1'b0);
    row_check_between("follower reset, before the row reset");
    row_reset(1'b1);
    row_restart("follower reset");
    row_wait_done("follower reset");
  endtask

  // follower 2 reset at random points of short runs
  task automatic row_second_follower();
    int set;
    int bank;
    int first;
    int mode;
    int start;
    int aim;
    string what;
    row_position = 2;
    hold_delay = 12;
    row_lag_min[0] = 0;
    row_lag_max[0] = 8;
    row_fresh();
    for (int i = 0; i < 8; i++) begin
      what = $sformatf("second follower, reset %0d", i + 1);
      // aim 1 has the design hold a pixel-tap more than follower 1, and aim 2 has the head start one at edge r+3
      aim = i % 3;
      // follower 1's sums are taken 12 edges late under aim 1
      row_lag_min[1] = aim == 1 ? 12 : 0;
      row_lag_max[1] = aim == 1 ? 12 : 20;
      psum_stall = aim == 0 ? 10 : 0;
      chain_gap = aim == 0 ? 5 : 0;
      row_job_begin();
      first = tap_total;
      for (int r = 0; r < (aim == 0 ? 3 : 2); r++) begin
        row_new_run(set, bank);
        row_add_taps((r == 0 && aim == 2 ? 2 : 1) + random_below(3), 25, set, bank);
      end
      row_queue_sets(first);
      if (aim == 1) begin
        start = cycle;
        while (!(row_kept[2] > first && row_kept[2] > row_kept_at(1, cycle + 1))) begin
          @(posedge clk);
          if (cycle - start > 3000) begin
            fail($sformatf("%s: the design never held more pixel-taps than follower 1", what));
            finish_bench();
          end
        end
      end else if (aim == 2) begin
        // the next pixel-tap of the run starts 16 edges after this one, which is edge r+3 of an 8-cycle reset
        row_wait_started(first, what);
        wait_cycles(4);
      end else begin
        row_wait_started(first + random_below(tap_total - first), what);
        wait_cycles(random_below(24));
      end
      mode = aim == 2 ? 2 : random_below(3);
      row_reset(mode == 0);
      if (mode == 2) begin
        row_check_between({what, ", before the row reset"});
        if (row_passed)
          row_passed_checks++;
      end
      if (mode != 0) begin
        wait_cycles(random_below(3));
        row_reset(1'b1);
      end
      row_restart(what);
      row_wait_done(what);
    end
  endtask

  // the head reset with the row a few edges after the first pixel-tap of a new run leaves it
  task automatic row_head_resets();
    int set;
    int bank;
    int first;
    int second;
    int left;
    string what;
    row_position = 1;
    hold_delay = 6;
    row_lag_min[0] = 0;
    row_lag_max[0] = 12;
    psum_stall = 10;
    chain_gap = 0;
    row_fresh();
    for (int k = 18; k <= 23; k++) begin
      what = $sformatf("head reset %0d edges into a run", k);
      row_job_begin();
      first = tap_total;
      row_new_run(set, bank);
      row_add_taps(1 + random_below(2), 25, set, bank);
      second = tap_total;
      row_new_run(set, bank);
      row_add_taps(2 + random_below(3), 0, set, bank);
      if (k % 2 == 1) begin
        row_new_run(set, bank);
        row_add_taps(1 + random_below(3), 25, set, bank);
      end
      row_queue_sets(first);
      row_wait_started(second, what);
      // the first beat left the head one edge before the design sampled it
      left = chain_last_start - 1;
      while (cycle < left + k - 1)
        @(posedge clk);
      row_reset(1'b1);
      if (row_t0 != left + k)
        fail($sformatf("%s: the reset began %0d edges after the beat left the head", what, row_t0 - left));
      row_restart(what);
      row_wait_done(what);
    end
  endtask

  task automatic test_row_reset();
    configure(1'b0, 20, 24, 16);
    for (int e = 0; e < ROW_ENGINES; e++) begin
      row_lag_min[e] = 0;
      row_lag_max[e] = 0;
    end
    row_mode = 1'b1;
    row_position = 1;
    hold_delay = 6;
    row_late_sets();
    row_follower_reset();
    row_second_follower();
    row_head_resets();
    if (row_engine_drops == 0)
      fail("no recovery had the design return a pixel-tap the NPU already held");
    if (row_west_drops == 0)
      fail("no recovery had an emulated engine return a pixel-tap the NPU already held");
    if (row_passed_checks == 0)
      fail("no pixel-tap reached the design between its own reset and the row reset");
    $display("row reset: %0d recoveries, %0d repeated pixel-taps dropped from the design, %0d from the emulated engines, %0d late runs",
             row_recoveries, row_engine_drops, row_west_drops, row_late_runs);
  endtask

  initial begin
    int unsigned seed;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    chain_in_data = '0;
    chain_hold_in = 1'b0;
    offset_valid = 1'b0;
    {offset_dy, offset_dx, offset_mask, offset_y, offset_x, offset_group, offset_bank} = '0;
    gather_req_ready = 1'b0;
    gather_rsp_valid = 1'b0;
    gather_rsp_data = '0;
    weight_valid = 1'b0;
    weight_data = '0;
    weight_bank = 1'b0;
    weight_last = 1'b0;
    psum_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    cycle = 0;
    errors = 0;
    tile_count = TILES;
    lane_count = 4;
    tap_total = 0;
    wq_total = 0;
    raw_total = 0;
    raw_next = 0;
    cout_last_first = -1;
    chain_last_start = -100;
    weight_last_cycle = -100;
    core_release_cycle = 0;
    for (int s = 0; s < MAX_SETS; s++)
      set_done_cycle[s] = -1;
    for (int i = 0; i < HISTORY; i++) begin
      chain_history[i] = '0;
      chain_history_cycle[i] = -100;
      hold_history[i] = 1'b1;
    for (int i = 0; i < 64; i++)
      hold_line[i] = 1'b1;
    end
    quiet_ports();
    flush_core_traffic();
    bench_head = 1'b0;
    cfg_head = 1'b0;
    cfg_height = 0;
    cfg_width = 0;
    cfg_channels = 16;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9) ^ 32'(test_name.len() * 7919);
    if (random_state == 0)
      random_state = 1;
    image_seed = random_word();

    check_reference_vectors();

    // both resets together, minimum length, from the start state
    core_reset_length = 8;
    reg_reset_length = 8;
    core_reset_phase = -1;
    core_reset_pending = 1'b1;
    reg_reset_pending = 1'b1;
    while (core_reset_pending || reg_reset_pending)
      @(posedge clk);
    wait_cycles(4);
    sva_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "follower": test_follower();
      "stalls": test_stalls();
      "channels": test_channels();
      "short_batches": test_short_batches();
      "resets": test_resets();
      "registers": test_registers();
      "weight_banks": test_weight_banks();
      "follower_reset": test_follower_reset();
      "register_reset_apply": test_register_reset_apply();
      "row_reset": test_row_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (psum_beats_total == 0 && test_name != "registers")
      fail("no partial sums were checked");
    $display("test %s: %0d pixel-taps, %0d partial-sum beats, %0d cycles", test_name, tap_total, psum_beats_total, cycle);
    finish_bench();
  end

endmodule
