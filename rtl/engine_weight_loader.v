module engine_weight_loader #(
  parameter [3:0] TILE_BEATS = 4'd8
) (
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        port_flush_n,

  input  wire        weight_valid,
  output wire        weight_ready,
  input  wire [63:0] weight_data,
  input  wire        weight_bank,
  input  wire        weight_last,

  input  wire        select_valid,
  input  wire        select_bank,

  output wire [7:0]  write_west_valid,
  output wire        write_west_bank,
  output wire [2:0]  write_west_index,
  output wire [63:0] write_west_data,
  output wire [7:0]  write_east_valid,
  output wire        write_east_bank,
  output wire [2:0]  write_east_index,
  output wire [63:0] write_east_data,

  output wire [1:0]  set_ready,
  output wire        first_set_loaded,
  output wire        incomplete_error,
  output wire        length_error
);

  localparam [1:0] FREE   = 2'd0;
  localparam [1:0] LOADED = 2'd1;
  localparam [1:0] IN_USE = 2'd2;
  localparam [3:0] LAST_ROW = TILE_BEATS - 4'd1;

  // weight queue
  wire        port_valid;
  wire [65:0] port_beat;
  wire        head_valid;
  wire [65:0] head_beat;
  wire        pop;

  engine_port_register #(.WIDTH(66)) u_weight_port (
    .clk        (clk),
    .pin_valid  (weight_valid),
    .pin_data   ({weight_last, weight_bank, weight_data}),
    .pin_ready  (weight_ready),
    .beat_valid (port_valid),
    .beat_data  (port_beat)
  );

  engine_queue #(.WIDTH(66), .DEPTH(8), .IN_FLIGHT(1)) u_weight_queue (
    .clk        (clk),
    .rst_n      (core_reset_n & port_flush_n),
    .push       (port_valid),
    .push_data  (port_beat),
    .push_ready (weight_ready),
    .pop        (pop),
    .pop_valid  (head_valid),
    .pop_data   (head_beat)
  );

  wire head_last = head_beat[65];
  wire head_bank = head_beat[64];
  wire port_last = port_beat[65];

  // bank states
  reg [1:0] bank0_q;
  reg [1:0] bank1_q;
  // sets owed to runs that named a bank while it was FREE: 0 to 2, and 3 once the count is lost
  reg [1:0] owed0_q;
  reg [1:0] owed1_q;
  // bank of the last valid beat that entered op_s1 since the core reset
  reg       current_bank_q;
  reg       current_valid_q;

  wire [3:0] bank_state = {bank1_q, bank0_q};
  wire [3:0] owed = {owed1_q, owed0_q};
  wire [1:0] named = {select_valid & select_bank, select_valid & ~select_bank};
  wire [1:0] other_named = {named[0], named[1]};
  wire [1:0] is_free = {bank1_q == FREE, bank0_q == FREE};
  wire [1:0] is_loaded = {bank1_q == LOADED, bank0_q == LOADED};
  wire [1:0] is_in_use = {bank1_q == IN_USE, bank0_q == IN_USE};
  wire [1:0] is_current = {current_valid_q & current_bank_q, current_valid_q & ~current_bank_q};
  wire [1:0] none_owed = {owed1_q == 2'd0, owed0_q == 2'd0};
  wire [1:0] one_owed = {owed1_q == 2'd1, owed0_q == 2'd1};
  wire [1:0] lost = {owed1_q == 2'd3, owed0_q == 2'd3};

  // a bank in use is freed by the first beat of the other bank as that beat enters
  // the west stage. the decision is combinational, which lets the first write of
  // the new set enter the west write stage with that beat, and both paths then
  // reach every tile with equal delay.
  wire [1:0] bank_free = is_free | (is_in_use & other_named);

  assign pop = head_valid & bank_free[head_bank];

  wire       pop_last = pop & head_last;
  wire [1:0] completes = {pop_last & head_bank, pop_last & ~head_bank};

  // a beat that names a FREE bank uses the set that is still to complete there: a run
  // that starts on a FREE bank, or any beat while the bank owes nothing, is owed that set
  wire [1:0] claims = named & is_free & (~is_current | none_owed);
  // the oldest owed set completes: the run that it belongs to reads it if that run is
  // still the current one, and otherwise the set is spent and the bank stays FREE
  wire [1:0] settles = completes & ~none_owed & ~lost;
  wire [1:0] settles_current = settles & one_owed & is_current & ~other_named;

  reg [3:0] bank_next;
  reg [3:0] owed_next;
  integer b;

  always @(*) begin
    for (b = 0; b < 2; b = b + 1) begin
      if (lost[b])
        bank_next[2*b +: 2] = FREE;
      else if (completes[b] & claims[b] & none_owed[b])
        bank_next[2*b +: 2] = IN_USE;
      else if (settles_current[b])
        bank_next[2*b +: 2] = IN_USE;
      else if (settles[b])
        bank_next[2*b +: 2] = FREE;
      else if (completes[b])
        bank_next[2*b +: 2] = LOADED;
      else if (named[b] & is_loaded[b])
        bank_next[2*b +: 2] = IN_USE;
      else if (other_named[b] & is_in_use[b])
        bank_next[2*b +: 2] = FREE;
      else
        bank_next[2*b +: 2] = bank_state[2*b +: 2];

      if (lost[b])
        owed_next[2*b +: 2] = 2'd3;
      else if (completes[b] & claims[b] & none_owed[b])
        owed_next[2*b +: 2] = 2'd0;
      else if (settles[b] & ~claims[b])
        owed_next[2*b +: 2] = owed[2*b +: 2] - 2'd1;
      else if (claims[b] & ~settles[b])
        owed_next[2*b +: 2] = owed[2*b +: 2] + 2'd1;
      else
        owed_next[2*b +: 2] = owed[2*b +: 2];
    end
  end

  // beat index and length check
  reg [3:0] tile_q;
  reg [2:0] row_q;
  reg       overrun_q;
  reg [3:0] lasts_queued_q;
  reg [1:0] set_ready_q;
  reg       first_set_q;
  reg       incomplete_q;
  reg       length_q;

  wire at_final = (tile_q == 4'd15) & ({1'b0, row_q} == LAST_ROW);
  wire near_final = (tile_q == 4'd15) & ({1'b0, row_q} >= LAST_ROW - 4'd1);
  wire write_now = pop & ~overrun_q;

  // the builder may start a pixel-tap two beats before the set completes,
  // because its first beat reaches the west stage after the last pop
  wire [1:0] draining = is_free & {2{head_valid}} & {head_bank, ~head_bank};
  wire       ending = head_last | (near_final & (lasts_queued_q != 4'd0));
  wire [1:0] set_ready_next = is_loaded | is_in_use | (draining & none_owed & {2{ending}});

  always @(posedge clk) begin
    if (!core_reset_n) begin
      bank0_q <= FREE;
      bank1_q <= FREE;
      owed0_q <= 2'd0;
      owed1_q <= 2'd0;
      current_bank_q <= 1'b0;
      current_valid_q <= 1'b0;
      tile_q <= 4'd0;
      row_q <= 3'd0;
      overrun_q <= 1'b0;
      lasts_queued_q <= 4'd0;
      set_ready_q <= 2'b00;
      first_set_q <= 1'b0;
      incomplete_q <= 1'b0;
      length_q <= 1'b0;
    end else begin
      bank0_q <= bank_next[1:0];
      bank1_q <= bank_next[3:2];
      owed0_q <= owed_next[1:0];
      owed1_q <= owed_next[3:2];
      if (select_valid) begin
        current_bank_q <= select_bank;
        current_valid_q <= 1'b1;
      end
      if (pop_last) begin
        tile_q <= 4'd0;
        row_q <= 3'd0;
        overrun_q <= 1'b0;
      end else if (pop & at_final) begin
        overrun_q <= 1'b1;
      end else if (pop & ~overrun_q & ({1'b0, row_q} == LAST_ROW)) begin
        tile_q <= tile_q + 4'd1;
        row_q <= 3'd0;
      end else if (pop & ~overrun_q) begin
        row_q <= row_q + 3'd1;
      end
      lasts_queued_q <= lasts_queued_q + {3'd0, port_valid & port_last} - {3'd0, pop_last};
      set_ready_q <= set_ready_next;
      if (pop_last)
        first_set_q <= 1'b1;
      incomplete_q <= select_valid & is_free[select_bank];
      length_q <= pop & ~overrun_q & (head_last ^ at_final);
    end
  end

  // write stages
  reg [15:0] west_valid_q;
  reg        west_bank_q;
  reg [2:0]  west_index_q;
  reg [63:0] west_data_q;
  reg [7:0]  east_valid_q;
  reg        east_bank_q;
  reg [2:0]  east_index_q;
  reg [63:0] east_data_q;

  wire [15:0] tile_select = 16'd1 << tile_q;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      west_valid_q <= 16'd0;
      east_valid_q <= 8'd0;
    end else begin
      west_valid_q <= write_now ? tile_select : 16'd0;
      east_valid_q <= west_valid_q[15:8];
    end
  end

  always @(posedge clk) begin
    if (write_now) begin
      west_bank_q <= head_bank;
      west_index_q <= row_q;
      west_data_q <= head_beat[63:0];
    end
    if (west_valid_q[15:8] != 8'd0) begin
      east_bank_q <= west_bank_q;
      east_index_q <= west_index_q;
      east_data_q <= west_data_q;
    end
  end

  assign write_west_valid = west_valid_q[7:0];
  assign write_west_bank = west_bank_q;
  assign write_west_index = west_index_q;
  assign write_west_data = west_data_q;
  assign write_east_valid = east_valid_q;
  assign write_east_bank = east_bank_q;
  assign write_east_index = east_index_q;
  assign write_east_data = east_data_q;
  assign set_ready = set_ready_q;
  assign first_set_loaded = first_set_q;
  assign incomplete_error = incomplete_q;
  assign length_error = length_q;

endmodule
