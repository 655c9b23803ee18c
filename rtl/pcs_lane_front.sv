// Front of one lane: input registers, block lock, gearbox and SKP tracker
module pcs_lane_front (
  input  logic        clk,
  input  logic        reset,
  input  logic        phy_valid,
  input  logic [63:0] phy_data,
  input  logic        stop,
  input  logic        flush,
  input  logic        enable,
  input  logic [1:0]  search_mode,
  input  logic [1:0]  path_mode,
  input  logic [23:0] am_code,
  input  logic [3:0]  loss_limit,
  input  logic        lose_lock,
  input  logic        mark_written,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [1:0]  word_header,
  output logic        word_block_start,
  output logic        word_skp,
  output logic        word_first,
  output logic        follow_valid,
  output logic        follow_first,
  output logic [1:0]  follow_skipped,
  output logic        follow_block_start,
  output logic        follow_skp,
  output logic        follow_ordered_set,
  output logic [1:0]  follow_mode,
  output logic        locked,
  output logic        lock_lost,
  output logic        bad_header
);

  // I stage, straight from the pins
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_stop;

  always_ff @(posedge clk) begin
    in_valid <= phy_valid;
    in_data <= phy_data;
    in_stop <= stop;
  end

  logic [128:0] window;
  logic         search_load;
  logic [8:0]   search_pointer;
  logic [1:0]   search_load_mode;
  logic [1:0]   search_skipped;
  logic         relock;
  logic         stayed;
  logic [1:0]   lock_mode;
  logic         pending;
  logic         tracking;
  logic         run;
  logic         loss;
  logic         header_seen;
  logic         header_bad;
  logic         take;
  logic [8:0]   take_pointer;
  logic         skp_step;
  logic [8:0]   skp_pointer;
  logic [8:0]   skp_room;
  logic [8:0]   skp_last;
  logic         skp_block;

  pcs_block_lock u_block_lock (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .enable(enable),
    .in_valid(in_valid),
    .in_stop(in_stop),
    .in_data(in_data),
    .window(window),
    .search_mode(search_mode),
    .path_mode(path_mode),
    .am_code(am_code),
    .loss_limit(loss_limit),
    .lose_lock(lose_lock),
    .mark_written(mark_written),
    .header_seen(header_seen),
    .header_bad(header_bad),
    .stayed(stayed),
    .search_load(search_load),
    .search_pointer(search_pointer),
    .search_load_mode(search_load_mode),
    .relock(relock),
    .search_skipped(search_skipped),
    .lock_mode(lock_mode),
    .locked(locked),
    .pending(pending),
    .tracking(tracking),
    .run(run),
    .loss(loss),
    .lock_lost(lock_lost),
    .bad_header(bad_header)
  );

  pcs_gearbox u_gearbox (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .enable(enable),
    .in_valid(in_valid),
    .in_stop(in_stop),
    .in_data(in_data),
    .run(run),
    .tracking(tracking),
    .pending(pending),
    .mode(lock_mode),
    .loss(loss),
    .search_load(search_load),
    .search_pointer(search_pointer),
    .search_mode(search_load_mode),
    .search_skipped(search_skipped),
    .relock(relock),
    .skp_step(skp_step),
    .skp_pointer(skp_pointer),
    .skp_room(skp_room),
    .skp_last(skp_last),
    .skp_block(skp_block),
    .window(window),
    .stayed(stayed),
    .take(take),
    .take_pointer(take_pointer),
    .header_seen(header_seen),
    .header_bad(header_bad),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_header(word_header),
    .word_block_start(word_block_start),
    .word_skp(word_skp),
    .word_first(word_first),
    .follow_valid(follow_valid),
    .follow_first(follow_first),
    .follow_skipped(follow_skipped),
    .follow_block_start(follow_block_start),
    .follow_skp(follow_skp),
    .follow_ordered_set(follow_ordered_set),
    .follow_mode(follow_mode)
  );

  pcs_skp_tracker u_skp_tracker (
    .clk(clk),
    .reset(reset),
    .take(take),
    .take_pointer(take_pointer),
    .words({in_data, window[128:65]}),
    .step(skp_step),
    .next_pointer(skp_pointer),
    .next_room(skp_room),
    .next_last(skp_last),
    .skp_block(skp_block)
  );

  // Checks start when a reset of two cycles or more ends. Both flags are wide words because
  // gate-level runs begin from random register states, and a random start must not arm them.
  localparam logic [31:0] CHECKS_ARMED = 32'h5AC3_96E1;
  localparam logic [31:0] RESET_HELD = 32'hC3A5_0F69;
  logic        reset_before;
  logic [31:0] reset_held;
  logic [31:0] checks_armed;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    reset_held <= (reset && reset_before) ? RESET_HELD : '0;
    if (!reset && reset_held == RESET_HELD) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // The tracker corrects the pointer in the idle cycle that 128b/130b guarantees after every word.
  // A new stream can start a few cycles before its mode change reaches the lane, and the flush then
  // discards those words, so a word without its idle cycle is reported only when no mode change or
  // stop reaches the lane within the 8 cycles after it.
  logic [7:0] rate_missed;
  logic [7:0] mode_changing;

  always_ff @(posedge clk) begin
    rate_missed <= {rate_missed[6:0], skp_step && in_valid && !in_stop && run};
    mode_changing <= {mode_changing[6:0], search_mode != path_mode || in_stop};
  end

  half_rate: assert property (@(posedge clk) reset || checks_armed != CHECKS_ARMED || search_mode != path_mode
    || !(rate_missed[7] && mode_changing == '0));

endmodule
