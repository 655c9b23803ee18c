// One receive lane: the front finds and extracts payload words, the back descrambles and marks them
// and writes them into the deskew ring, from which the spine reads them in order.
// The data path keeps the mode it was given at the last reset or flush, while the front's pattern
// search follows ctl_mode at once.
module pcs_lane #(
  parameter int DESKEW_DEPTH = 72
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        phy_valid,
  input  logic [63:0] phy_data,
  input  logic        stop,
  input  logic        flush,
  input  logic        enable,
  input  logic [1:0]  mode,
  input  logic [22:0] seed,
  input  logic [23:0] am_code,
  input  logic [15:0] am_spacing,
  input  logic [3:0]  loss_limit,
  input  logic        read,
  output logic [63:0] read_data,
  output logic [4:0]  read_side,
  output logic        status_ready,
  output logic        status_mark,
  output logic        status_lock,
  output logic        status_error,
  output logic        locked,
  output logic        sds_seen,
  output logic        lock_lost,
  output logic        bad_header
);

  logic [1:0]  path_mode;
  logic        lose_lock;
  logic        word_valid;
  logic [63:0] word_data;
  logic [1:0]  word_header;
  logic        word_block_start;
  logic        word_skp;
  logic        word_first;
  logic        follow_valid;
  logic        follow_first;
  logic [1:0]  follow_skipped;
  logic        follow_block_start;
  logic        follow_skp;
  logic        follow_ordered_set;
  logic [1:0]  follow_mode;
  logic        word_marker;
  logic        write_enable;
  logic [4:0]  write_side;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      path_mode <= mode;
    end
  end

  pcs_lane_front u_front (
    .clk(clk),
    .reset(reset),
    .phy_valid(phy_valid),
    .phy_data(phy_data),
    .stop(stop),
    .flush(flush),
    .enable(enable),
    .search_mode(mode),
    .path_mode(path_mode),
    .am_code(am_code),
    .loss_limit(loss_limit),
    .lose_lock(lose_lock),
    .mark_written(status_mark),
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
    .follow_mode(follow_mode),
    .locked(locked),
    .lock_lost(lock_lost),
    .bad_header(bad_header)
  );

  pcs_marker_detect u_marker_detect (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .mode(path_mode),
    .am_code(am_code),
    .am_spacing(am_spacing),
    .loss_limit(loss_limit),
    .locked(locked),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_header(word_header),
    .word_block_start(word_block_start),
    .word_skp(word_skp),
    .word_first(word_first),
    .word_marker(word_marker),
    .write_enable(write_enable),
    .write_side(write_side),
    .status_ready(status_ready),
    .status_mark(status_mark),
    .lose_lock(lose_lock),
    .sds_seen(sds_seen)
  );

  pcs_descrambler u_descrambler (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .scan_en(scan_en),
    .seed(seed),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_marker(word_marker),
    .follow_valid(follow_valid),
    .follow_first(follow_first),
    .follow_skipped(follow_skipped),
    .follow_block_start(follow_block_start),
    .follow_skp(follow_skp),
    .follow_ordered_set(follow_ordered_set),
    .follow_mode(follow_mode),
    .data(write_data)
  );

  pcs_deskew_buffer #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_deskew_buffer (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_side(write_side),
    .read(read),
    .read_data(read_data),
    .read_side(read_side)
  );

  // Lock status for the partition pins
  always_ff @(posedge clk) begin
    if (reset) begin
      status_lock <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_lock <= locked;
      status_error <= lock_lost;
    end
  end

endmodule
