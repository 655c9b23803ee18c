// The gearbox cuts one lane's bit stream into payload words. Its pointer p is the offset of the
// next input word's first bit within the current block, and for every valid word it becomes
// (p + 64) mod L in one cycle (G1), which also decides whether a payload word ends in that word
// and where it starts. G2 selects the byte and G3 the bit from the last two words plus one bit,
// and the header and block start are split off on the way. Beside the written words, every payload
// word on the boundary of a lock or pending lock is followed down to the descrambler, also in a stop.
module pcs_gearbox (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_stop,
  input  logic [63:0] in_data,
  input  logic        run,
  input  logic        tracking,
  input  logic        pending,
  input  logic [1:0]  mode,
  input  logic        loss,
  input  logic        search_load,
  input  logic [8:0]  search_pointer,
  input  logic [1:0]  search_mode,
  input  logic [1:0]  search_skipped,
  input  logic        relock,
  input  logic        skp_step,
  input  logic [8:0]  skp_pointer,
  input  logic [8:0]  skp_room,
  input  logic [8:0]  skp_last,
  input  logic        skp_block,
  output logic [128:0] window,
  output logic        stayed,
  output logic        take,
  output logic [8:0]  take_pointer,
  output logic        header_seen,
  output logic        header_bad,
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
  output logic [1:0]  follow_mode
);

  // Per-mode constants: room is L - 64, last is the block bit that ends the last payload word
  function automatic logic [8:0] mode_room(input logic [1:0] m);
    case (m)
      2'd0: mode_room = 9'd66;
      2'd1: mode_room = 9'd0;
      2'd2: mode_room = 9'd2;
      default: mode_room = 9'd193;
    endcase
  endfunction

  function automatic logic [8:0] mode_last(input logic [1:0] m);
    case (m)
      2'd0: mode_last = 9'd129;
      2'd1: mode_last = 9'd63;
      2'd2: mode_last = 9'd65;
      default: mode_last = 9'd256;
    endcase
  endfunction

  function automatic logic [1:0] mode_header_bits(input logic [1:0] m);
    case (m)
      2'd1: mode_header_bits = 2'd0;
      2'd3: mode_header_bits = 2'd1;
      default: mode_header_bits = 2'd2;
    endcase
  endfunction

  logic       clear;
  assign clear = reset | (flush & ~pending);

  // Registered load port
  logic       load_valid;
  logic       load_search;
  logic       load_relock;
  logic [8:0] load_pointer;
  logic [8:0] load_room;
  logic [8:0] load_last;
  logic [1:0] load_skipped;
  logic       skp_load;

  assign skp_load = skp_step && !clear && !(load_valid && load_search);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      load_search <= 1'b0;
      load_relock <= 1'b0;
      load_pointer <= '0;
      load_room <= '0;
      load_last <= '0;
      load_skipped <= '0;
    end else if (search_load) begin
      load_valid <= 1'b1;
      load_search <= 1'b1;
      load_relock <= relock;
      load_pointer <= search_pointer;
      load_room <= mode_room(search_mode);
      load_last <= mode_last(search_mode);
      load_skipped <= search_skipped;
    end else if (skp_load) begin
      load_valid <= 1'b1;
      load_search <= 1'b0;
      load_relock <= 1'b0;
      load_pointer <= skp_pointer;
      load_room <= skp_room;
      load_last <= skp_last;
    end else begin
      load_valid <= 1'b0;
      load_search <= 1'b0;
      load_relock <= 1'b0;
    end
  end

  // G1: pointer loop
  logic [8:0] pointer;
  logic [8:0] room;
  logic [8:0] last;
  logic [8:0] pointer_now;
  logic [8:0] room_now;
  logic [8:0] last_now;
  logic [9:0] wrap_diff;
  logic       wrap;
  logic [8:0] pointer_next;
  logic [1:0] header_bits;
  logic [9:0] payload_offset;
  logic       payload_ready;
  logic       payload_first;
  logic       first_pending;
  logic       deliver;
  logic       header_take;

  assign pointer_now = load_valid ? load_pointer : pointer;
  assign room_now = load_valid ? load_room : room;
  assign last_now = load_valid ? load_last : last;

  assign wrap_diff = {1'b0, pointer_now} - {1'b0, room_now};
  assign wrap = ~wrap_diff[9];
  assign pointer_next = wrap ? wrap_diff[8:0] : pointer_now + 9'd64;

  // A relock of a locked lane is loaded whatever its pointer, and only here, a cycle later, is it
  // compared with the pointer that the gearbox would have had. One that gives the same pointer and
  // length changes nothing, and the block lock takes back its other effects.
  logic moved;

  assign stayed = load_valid && load_relock && load_pointer == pointer && load_room == room && load_last == last;
  assign moved = load_valid && load_relock && !stayed;

  always_ff @(posedge clk) begin
    if (clear) begin
      pointer <= '0;
      room <= '0;
      last <= '0;
    end else if (in_valid) begin
      pointer <= pointer_next;
      room <= wrap ? mode_room(mode) : room_now;
      last <= wrap ? mode_last(mode) : last_now;
    end else begin
      pointer <= pointer_now;
      room <= room_now;
      last <= last_now;
    end
  end

  // G1: the SKP tracker follows every 128b/130b word
  assign take = in_valid && tracking && mode == 2'd0 && !clear;
  assign take_pointer = pointer_now;

  // G1: word ready and shift select
  assign header_bits = mode_header_bits(mode);
  assign payload_offset = {1'b0, pointer_now} - {8'd0, header_bits};
  assign payload_ready = in_valid && !payload_offset[9] && pointer_now <= last_now;
  assign payload_first = payload_offset[9:6] == 4'd0;

  // After a lock, and after a move to another boundary, we start on a block's first payload word,
  // so later words of the block always find its header already taken.
  logic first_now;

  assign first_now = first_pending || moved;
  assign deliver = payload_ready && !in_stop && run && !loss && !flush && (payload_first || !first_now);

  // Block starts in a stop are not delivered, but their header is still taken, because a locked
  // lane writes the rest of the block from the first word after the stop.
  assign header_take = payload_ready && payload_first && run && !loss && !flush;

  // Follow path: from the first payload word after a lock or pending lock that starts a block, every
  // word on the boundary goes on to the descrambler, written or not, so that its state is right at
  // every written word. A pattern that stayed on the boundary starts nothing, and the count of words
  // skipped after the pattern travels with the first word.
  logic       fresh_load;
  logic       follow_pending;
  logic       follow_first_now;
  logic       follow;
  logic       follow_start;
  logic [1:0] follow_skipped_held;
  logic [1:0] skipped_now;

  assign fresh_load = load_valid && load_search && !stayed;
  assign follow_first_now = follow_pending || fresh_load;
  assign follow = deliver || (payload_ready && tracking && (payload_first || !follow_first_now));
  assign follow_start = follow && payload_first && follow_first_now;
  assign skipped_now = fresh_load ? load_skipped : follow_skipped_held;

  always_ff @(posedge clk) begin
    if (reset || !tracking) begin
      follow_pending <= 1'b1;
    end else if (follow_start) begin
      follow_pending <= 1'b0;
    end else if (fresh_load) begin
      follow_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      follow_skipped_held <= '0;
    end else if (fresh_load) begin
      follow_skipped_held <= load_skipped;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      first_pending <= 1'b1;
    end else if (deliver) begin
      first_pending <= 1'b0;
    end else if (moved) begin
      first_pending <= 1'b1;
    end
  end

  logic       g1_ready;
  logic       g1_header;
  logic [5:0] g1_shift;
  logic       g1_block_start;
  logic       g1_first;
  logic [1:0] g1_mode;
  logic       g1_follow;
  logic       g1_follow_first;
  logic [1:0] g1_skipped;

  always_ff @(posedge clk) begin
    if (reset) begin
      g1_ready <= 1'b0;
      g1_header <= 1'b0;
      g1_shift <= '0;
      g1_block_start <= 1'b0;
      g1_first <= 1'b0;
      g1_mode <= '0;
      g1_follow <= 1'b0;
      g1_follow_first <= 1'b0;
      g1_skipped <= '0;
    end else begin
      g1_ready <= deliver;
      g1_header <= header_take;
      g1_shift <= ~payload_offset[5:0];
      g1_block_start <= payload_first;
      g1_first <= first_now;
      g1_mode <= mode;
      g1_follow <= follow;
      g1_follow_first <= follow_start;
      g1_skipped <= skipped_now;
    end
  end

  // G1: window of the last two words and one bit. Flush leaves it alone, so the search and a
  // pending lock see every word across a mode change.
  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
    end else if (in_valid && enable) begin
      window <= {in_data, window[128:65], window[64]};
    end
  end

  // G2: byte select
  logic        g2_valid;
  logic        g2_header;
  logic [2:0]  g2_fine;
  logic        g2_block_start;
  logic        g2_first;
  logic        g2_skp;
  logic [1:0]  g2_mode;
  logic        g2_follow;
  logic        g2_follow_first;
  logic [1:0]  g2_skipped;
  logic [72:0] coarse;

  // Every written word and every taken header is also followed
  always_ff @(posedge clk) begin
    if (g1_follow) begin
      coarse <= window[{2'd0, g1_shift[5:3], 3'd0} +: 73];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      g2_valid <= 1'b0;
      g2_header <= 1'b0;
      g2_fine <= '0;
      g2_block_start <= 1'b0;
      g2_first <= 1'b0;
      g2_skp <= 1'b0;
      g2_mode <= '0;
      g2_follow <= 1'b0;
      g2_follow_first <= 1'b0;
      g2_skipped <= '0;
    end else begin
      g2_valid <= g1_ready && !loss && !flush;
      g2_header <= g1_header && !loss && !flush;
      g2_fine <= g1_shift[2:0];
      g2_block_start <= g1_block_start;
      g2_first <= g1_first;
      g2_skp <= skp_step && skp_block;
      g2_mode <= g1_mode;
      g2_follow <= g1_follow;
      g2_follow_first <= g1_follow_first;
      g2_skipped <= g1_skipped;
    end
  end

  // G3: bit select and header split
  logic [65:0] field;
  logic [1:0]  header_now;
  logic        g2_deliver;

  assign field = coarse[{4'd0, g2_fine} +: 66];

  always_comb begin
    case (g2_mode)
      2'd1: header_now = 2'b00;
      2'd3: header_now = {1'b0, field[1]};
      default: header_now = field[1:0];
    endcase
  end

  assign g2_deliver = g2_valid && !loss && !flush;
  assign header_seen = g2_valid && g2_block_start && (g2_mode == 2'd0 || g2_mode == 2'd2);
  assign header_bad = header_seen && field[0] == field[1];

  always_ff @(posedge clk) begin
    if (g2_follow) begin
      word_data <= field[65:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_header <= '0;
      word_block_start <= 1'b0;
      word_skp <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= g2_deliver;
      word_block_start <= g2_deliver && g2_block_start;
      word_skp <= g2_deliver && g2_skp;
      word_first <= g2_deliver && g2_first;
      if (g2_header && !loss && !flush) begin
        word_header <= header_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      follow_valid <= 1'b0;
      follow_first <= 1'b0;
      follow_skipped <= '0;
      follow_block_start <= 1'b0;
      follow_skp <= 1'b0;
      follow_ordered_set <= 1'b0;
      follow_mode <= '0;
    end else begin
      follow_valid <= g2_follow;
      follow_first <= g2_follow && g2_follow_first;
      follow_skipped <= g2_skipped;
      follow_block_start <= g2_follow && g2_block_start;
      follow_skp <= g2_follow && g2_skp;
      follow_mode <= g2_mode;
      if (g2_follow && g2_block_start) begin
        follow_ordered_set <= header_now == 2'b01;
      end
    end
  end

endmodule
