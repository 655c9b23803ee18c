// Stage D of one lane compares every raw payload word against SDS, alignment marker and flit-mode SKP,
// and the result builds the sidecar bits and decides whether the word is written.
// In flit mode the written words after SDS are counted modulo 4 to place flits and check SKP placement,
// and in 256b/257b the marker spacing is checked. Too many faults in a row drop the lane's lock.
// The first word after a lock sees all of this state cleared, also when the lock moved to another
// block boundary without falling.
module pcs_marker_detect (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic [1:0]  mode,
  input  logic [23:0] am_code,
  input  logic [15:0] am_spacing,
  input  logic [3:0]  loss_limit,
  input  logic        locked,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_header,
  input  logic        word_block_start,
  input  logic        word_skp,
  input  logic        word_first,
  output logic        word_marker,
  output logic        write_enable,
  output logic [4:0]  write_side,
  output logic        status_ready,
  output logic        status_mark,
  output logic        lose_lock,
  output logic        sds_seen
);

  logic        flit_mode;
  logic        sds_pattern;
  logic        skp_pattern;
  logic        am_pattern;
  logic        symbol_skp;
  logic        symbol_skp_end;
  logic        in_skp;
  logic        skp_first;
  logic        flit_skp;
  logic        sds;
  logic        am;
  logic        drop;
  logic [1:0]  flit_count;
  logic        flit_start;
  logic [3:0]  faults;
  logic [3:0]  fault_limit;
  logic        last_fault;
  logic        skp_misplaced;
  logic        skp_placed;
  logic        counted_block;
  logic        am_seen;
  logic [15:0] blocks_left;
  logic        am_missing;
  logic        lose_now;
  logic        dropping;
  logic        write_now;
  logic        locked_q;
  logic        sds_found;
  logic        in_skp_q;
  logic        sds_found_q;
  logic [3:0]  faults_q;
  logic        am_seen_q;
  logic        dropping_q;

  assign flit_mode = mode == 2'd1;

  // Raw patterns
  assign sds_pattern = word_data == {{7{8'h55}}, 8'hE1};
  assign skp_pattern = word_data == {8{8'hAA}};
  assign am_pattern = word_data[23:0] == am_code && word_data[55:32] == ~am_code;
  assign symbol_skp = word_data[7:0] == 8'hAA;
  assign symbol_skp_end = word_data[7:0] == 8'hE1;

  // Flit-mode SKP runs from an all-AAh word to the word whose symbol 0 is E1h
  assign skp_first = flit_mode && !in_skp && skp_pattern;
  assign flit_skp = skp_first || (flit_mode && in_skp && (symbol_skp || symbol_skp_end));

  // Deskew marks
  always_comb begin
    case (mode)
      2'd0: sds = word_valid && word_block_start && word_header == 2'b01 && !word_skp && sds_pattern;
      2'd1: sds = word_valid && !in_skp && sds_pattern;
      default: sds = 1'b0;
    endcase
  end

  always_comb begin
    case (mode)
      2'd2: am = word_valid && word_block_start && word_header == 2'b01 && am_pattern;
      2'd3: am = word_valid && word_block_start && word_header == 2'b00 && am_pattern;
      default: am = 1'b0;
    endcase
  end

  assign word_marker = sds || am;

  // Lock faults, LOSS_LIMIT 0 counts as 1
  assign fault_limit = loss_limit == 4'd0 ? 4'd1 : loss_limit;
  assign last_fault = faults >= fault_limit - 4'd1;

  assign skp_misplaced = word_valid && skp_first && sds_found && flit_count != 2'd0;
  assign skp_placed = word_valid && skp_first && sds_found && flit_count == 2'd0;

  assign counted_block = word_valid && mode == 2'd3 && word_block_start;
  assign am_missing = counted_block && !am && am_seen && blocks_left == 16'd0;

  assign lose_now = (skp_misplaced || am_missing) && last_fault;

  // The word whose fault drops lock is not written, nor anything until the front has let go.
  assign drop = word_skp || flit_skp;
  assign write_now = word_valid && !drop && !lose_now && !dropping;

  assign flit_start = flit_mode && sds_found && flit_count == 2'd0;

  // Clear a cycle after lock falls, because a disable drops lock while the last word taken under it
  // is still one stage short of D, and that word is checked and written like the ones before it.
  always_ff @(posedge clk) begin
    locked_q <= locked;
  end

  // Lock state as the word at D sees it
  assign in_skp = in_skp_q && !word_first;
  assign sds_found = sds_found_q && !word_first;
  assign faults = word_first ? 4'd0 : faults_q;
  assign am_seen = am_seen_q && !word_first;
  assign dropping = dropping_q && !word_first;

  always_ff @(posedge clk) begin
    if (reset || flush || !locked_q) begin
      in_skp_q <= 1'b0;
      sds_found_q <= 1'b0;
      flit_count <= '0;
      faults_q <= '0;
      am_seen_q <= 1'b0;
      blocks_left <= '0;
      dropping_q <= 1'b0;
    end else begin
      in_skp_q <= in_skp;
      sds_found_q <= sds_found;
      faults_q <= faults;
      am_seen_q <= am_seen;
      dropping_q <= dropping;

      if (word_valid && flit_mode) begin
        in_skp_q <= in_skp ? symbol_skp : skp_pattern;
      end

      if (sds) begin
        sds_found_q <= 1'b1;
      end

      if (sds) begin
        flit_count <= '0;
      end else if (write_now && sds_found) begin
        flit_count <= flit_count + 2'd1;
      end

      if (lose_now || skp_placed || am) begin
        faults_q <= '0;
      end else if (skp_misplaced || am_missing) begin
        faults_q <= faults + 4'd1;
      end

      if (am || (counted_block && word_first)) begin
        am_seen_q <= 1'b1;
      end

      // The lock marker itself is never written, so the count starts at the first written block,
      // taken as the block after the marker. When that block is later, the next marker only comes
      // before its expected place, and any marker restarts the count.
      if (am || am_missing) begin
        blocks_left <= am_spacing - 16'd1;
      end else if (counted_block && word_first) begin
        blocks_left <= am_spacing - 16'd2;
      end else if (counted_block && am_seen) begin
        blocks_left <= blocks_left - 16'd1;
      end

      if (lose_now) begin
        dropping_q <= 1'b1;
      end
    end
  end

  // SDS status bit, low from the cycle after lock falls as before
  assign sds_seen = sds_found_q && locked_q;

  // D stage outputs, with the status copies kept for the partition pins
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_enable <= 1'b0;
      write_side <= '0;
      status_ready <= 1'b0;
      status_mark <= 1'b0;
      lose_lock <= 1'b0;
    end else begin
      write_enable <= write_now;
      write_side <= {word_marker, flit_start && !sds, word_block_start, word_header};
      status_ready <= write_now;
      status_mark <= write_now && word_marker;
      lose_lock <= lose_now;
    end
  end

endmodule
