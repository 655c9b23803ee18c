// Block lock finds the block boundary of one lane and keeps its lock state. The search compares
// the newest raw word and the gearbox window (193 bits) at all 64 offsets in G1, and in G2 it
// picks the lowest matching offset and turns it into the pointer of the next word for the
// gearbox load port. A pattern found while the data path is stopped, or in another mode than the
// data path, becomes a pending lock that the pointer follows until stop falls in that mode. Until
// the lane has written a deskew mark, a pattern on another block boundary moves the lock there.
module pcs_block_lock (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic         enable,
  input  logic         in_valid,
  input  logic         in_stop,
  input  logic [63:0]  in_data,
  input  logic [128:0] window,
  input  logic [1:0]   search_mode,
  input  logic [1:0]   path_mode,
  input  logic [23:0]  am_code,
  input  logic [3:0]   loss_limit,
  input  logic         lose_lock,
  input  logic         mark_written,
  input  logic         header_seen,
  input  logic         header_bad,
  input  logic         stayed,
  output logic         search_load,
  output logic [8:0]   search_pointer,
  output logic [1:0]   search_load_mode,
  output logic         relock,
  output logic [1:0]   search_skipped,
  output logic [1:0]   lock_mode,
  output logic         locked,
  output logic         pending,
  output logic         tracking,
  output logic         run,
  output logic         loss,
  output logic         lock_lost,
  output logic         bad_header
);

  logic [192:0] stream;

  assign stream = {in_data, window};

  // G1: runs of eight zeros or ones
  logic [189:0] zero4;
  logic [189:0] one4;
  logic [185:0] zero8;
  logic [185:0] one8;

  for (genvar i = 0; i < 190; i++) begin : g_run4
    assign zero4[i] = ~|stream[i +: 4];
    assign one4[i] = &stream[i +: 4];
  end

  for (genvar i = 0; i < 186; i++) begin : g_run8
    assign zero8[i] = zero4[i] & zero4[i + 4];
    assign one8[i] = one4[i] & one4[i + 4];
  end

  // G1: alignment marker code, then its complement 32 bits on
  logic [88:1] flip;
  logic [85:1] flip4;
  logic [81:1] flip8;
  logic [65:1] marker_at;

  for (genvar i = 1; i <= 88; i++) begin : g_flip
    assign flip[i] = stream[i] ^ stream[i + 32];
  end

  for (genvar i = 1; i <= 85; i++) begin : g_flip4
    assign flip4[i] = &flip[i +: 4];
  end

  for (genvar i = 1; i <= 81; i++) begin : g_flip8
    assign flip8[i] = flip4[i] & flip4[i + 4];
  end

  for (genvar x = 1; x <= 65; x++) begin : g_marker
    assign marker_at[x] = stream[x +: 24] == am_code && flip8[x] && flip8[x + 8] && flip8[x + 16];
  end

  // G1: compare at every offset
  logic [63:0] match;

  for (genvar j = 0; j < 64; j++) begin : g_offset
    logic [15:0] eieos_symbols;
    logic [15:0] flit_symbols;
    logic        eieos_130;
    logic        eieos_flit;
    logic        marker_66;
    logic        marker_257;

    for (genvar s = 0; s < 16; s++) begin : g_symbol
      assign eieos_symbols[s] = (s % 2 == 0) ? zero8[j + 2 + 8 * s] : one8[j + 2 + 8 * s];
      assign flit_symbols[s] = (s < 8) ? zero8[j + 8 * s] : one8[j + 8 * s];
    end

    assign eieos_130 = stream[j] && !stream[j + 1] && &eieos_symbols;
    assign eieos_flit = &flit_symbols;
    assign marker_66 = stream[j] && !stream[j + 1] && marker_at[j + 2];
    assign marker_257 = !stream[j] && marker_at[j + 1];

    always_comb begin
      case (search_mode)
        2'd0: match[j] = eieos_130;
        2'd1: match[j] = eieos_flit;
        2'd2: match[j] = marker_66;
        default: match[j] = marker_257;
      endcase
    end
  end

  // G1: the window is zero after reset, and those bits must not complete a pattern. Offset 0 is the
  // only one that reaches back to window bit 0.
  logic [1:0]  received;
  logic [63:0] received_offsets;

  always_ff @(posedge clk) begin
    if (reset) begin
      received <= '0;
    end else if (in_valid && enable && received != 2'd3) begin
      received <= received + 2'd1;
    end
  end

  assign received_offsets = {{63{received[1]}}, received == 2'd3};

  logic [63:0] match_q;
  logic        match_stop;
  logic [1:0]  match_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_q <= '0;
      match_stop <= 1'b0;
      match_mode <= '0;
    end else begin
      match_q <= (in_valid && enable) ? match & received_offsets : 64'd0;
      match_stop <= in_stop;
      match_mode <= search_mode;
    end
  end

  // G2: lowest matching offset, in groups of eight
  logic [7:0]  group_hit;
  logic [2:0]  group_low [8];
  logic [2:0]  group_pick;
  logic [5:0]  offset;
  logic        found;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_hit[g] = |match_q[8 * g +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (match_q[8 * g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group_pick = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_hit[g]) begin
        group_pick = 3'(g);
      end
    end
  end

  assign found = |group_hit;
  assign offset = {group_pick, group_low[group_pick]};

  // G2: pointer of the next word that reaches G1. The pattern starts 193 - offset bits ahead of
  // the word after the compared one, and if G1 takes that word in this cycle we load for the
  // word after it.
  logic [5:0] distance;
  logic [8:0] pointer_at;

  assign distance = ~offset;

  always_comb begin
    case (match_mode)
      2'd0: pointer_at = in_valid ? {3'd1, distance} : {3'd0, distance};
      2'd1: pointer_at = {3'd0, distance + 6'd2};
      2'd2: begin
        if (!in_valid) begin
          pointer_at = (distance >= 6'd2) ? {3'd0, distance - 6'd2} : {3'd1, distance};
        end else begin
          pointer_at = (distance >= 6'd4) ? {3'd0, distance - 6'd4} : 9'd62 + {3'd0, distance};
        end
      end
      default: begin
        if (!in_valid) begin
          pointer_at = 9'd130 + {3'd0, distance};
        end else begin
          pointer_at = (distance == 6'd63) ? 9'd0 : 9'd194 + {3'd0, distance};
        end
      end
    endcase
  end

  // G2: take the pattern as a lock or as a pending lock. A locked lane without a mark takes every
  // pattern, and when the gearbox finds in the next cycle that it stayed on the same boundary, its
  // effects are taken back, so a pattern on the current boundary changes nothing.
  logic usable;
  logic marked;
  logic mark_counted;
  logic take_lock;
  logic take_pending;
  logic convert;

  assign usable = found && enable && match_mode == search_mode;
  assign take_lock = usable && !pending && !match_stop && !flush && match_mode == path_mode
    && (!locked || (!marked && !mark_counted));
  assign relock = take_lock && locked;
  assign take_pending = usable && !pending && (match_stop || (!locked && match_mode != path_mode));

  assign search_load = take_lock || take_pending;

  // Flit mode: words of the new boundary after the EIEOS that complete before the first word that
  // the gearbox takes on it. The EIEOS ends in V-1 at offsets 0 and 1, and the word at G1 now is
  // already past the load.
  assign search_skipped = 2'(offset <= 6'd1) + 2'(in_valid);
  assign search_pointer = pointer_at;
  assign search_load_mode = match_mode;

  // Lock state
  logic [3:0] bad_count;
  logic [3:0] bad_limit;
  logic       at_limit;
  logic       checking;
  logic [3:0] lock_age;
  logic [3:0] age;
  logic       relock_moved;
  logic       header_checked;
  logic       marker_checked;
  logic       header_loss;
  logic       marker_loss;

  assign convert = pending && enable && !in_stop && lock_mode == path_mode;
  assign tracking = locked || pending;
  assign run = enable && (locked || convert);

  // Words taken under a lock are checked after a disable has cleared it, so the checks follow
  // checking, which only a loss, a flush or another lock ends. After a lock the words from before
  // it are still in G2 to D for a few cycles, and their faults are ignored.
  always_ff @(posedge clk) begin
    if (reset || flush || loss || take_pending) begin
      checking <= 1'b0;
    end else if (take_lock || convert) begin
      checking <= 1'b1;
    end
  end

  // A new lock counts from its cycle, a relock from the next, once the gearbox has seen it move.
  logic relock_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_age <= '0;
      relock_q <= 1'b0;
    end else begin
      lock_age <= {age[2:0], take_lock};
      relock_q <= relock;
    end
  end

  assign age = {lock_age[3:1], lock_age[0] && !stayed};
  assign relock_moved = relock_q && !stayed;
  assign header_checked = checking && age[1:0] == 2'b00;
  assign marker_checked = checking && age == 4'b0000;

  // A LOSS_LIMIT of 0 counts as 1
  assign bad_limit = (loss_limit == 4'd0) ? 4'd0 : loss_limit - 4'd1;
  assign at_limit = bad_count >= bad_limit;
  assign header_loss = header_checked && header_bad && at_limit && !flush;
  assign marker_loss = marker_checked && lose_lock;
  assign loss = header_loss || marker_loss;

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      locked <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (loss || flush || take_pending) begin
        locked <= 1'b0;
      end else if (take_lock || convert) begin
        locked <= 1'b1;
      end

      if (take_pending) begin
        pending <= 1'b1;
      end else if (convert || lock_mode != search_mode) begin
        pending <= 1'b0;
      end
    end
  end

  // Marks written since the lock, leaving out the words from before it
  assign mark_counted = mark_written && age == 4'b0000;

  always_ff @(posedge clk) begin
    if (reset || !locked || take_lock) begin
      marked <= 1'b0;
    end else if (mark_counted) begin
      marked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_mode <= '0;
    end else if (search_load) begin
      lock_mode <= match_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush || !locked || loss || (take_lock && !locked) || relock_moved) begin
      bad_count <= '0;
    end else if (header_checked && header_bad) begin
      bad_count <= bad_count + 4'd1;
    end else if (header_checked && header_seen) begin
      bad_count <= '0;
    end
  end

  // A flush that reaches the lane in the next cycle discards the word whose header was just
  // checked, so its loss and its bad header are not reported.
  logic lost;
  logic lost_header;
  logic header_counted;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost <= 1'b0;
      lost_header <= 1'b0;
      header_counted <= 1'b0;
    end else begin
      lost <= loss;
      lost_header <= header_loss;
      header_counted <= header_checked && header_bad && !flush;
    end
  end

  assign lock_lost = lost && !(lost_header && flush);
  assign bad_header = header_counted && !flush;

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

  one_state: assert property (@(posedge clk) reset || checks_armed != CHECKS_ARMED || !(locked && pending));

endmodule
