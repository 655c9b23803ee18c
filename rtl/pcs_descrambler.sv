// Stage D descrambler of one lane.
// The PCIe modes run the additive Galois LFSR over every word that the gearbox follows, written or not.
// Every EIEOS sets it to the seed, and the first followed word after a lock starts from the seed stepped
// over the words skipped after the lock EIEOS. Every word but a SKP steps it by 64 bits, and a per-symbol
// mask leaves ordered-set symbols as received. 64b/66b runs the self-synchronizing x^58 + x^39 + 1
// descrambler over a history of written payload bits that leaves out alignment markers. 256b/257b words
// pass unchanged.
module pcs_descrambler (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        scan_en,
  input  logic [22:0] seed,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_marker,
  input  logic        follow_valid,
  input  logic        follow_first,
  input  logic [1:0]  follow_skipped,
  input  logic        follow_block_start,
  input  logic        follow_skp,
  input  logic        follow_ordered_set,
  input  logic [1:0]  follow_mode,
  output logic [63:0] data
);

  localparam logic [22:0] POLY = 23'h210125;

  typedef enum logic [1:0] {SET_OTHER, SET_TS1, SET_TS2, SET_EIEOS} set_kind_t;

  // Each state bit is kept as the mask of initial state bits that XOR into it.
  function automatic logic [22:0][22:0] step_masks(input logic [22:0][22:0] state);
    logic [22:0][22:0] next;
    next[0] = POLY[0] ? state[22] : '0;
    for (int bit_index = 1; bit_index < 23; bit_index++) begin
      next[bit_index] = state[bit_index - 1] ^ (POLY[bit_index] ? state[22] : '0);
    end
    return next;
  endfunction

  function automatic logic [22:0][22:0] identity_masks();
    logic [22:0][22:0] state;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      state[bit_index] = 23'(1) << bit_index;
    end
    return state;
  endfunction

  function automatic logic [63:0][22:0] keystream_masks();
    logic [22:0][22:0] state;
    logic [63:0][22:0] masks;
    state = identity_masks();
    for (int step = 0; step < 64; step++) begin
      masks[step] = state[22];
      state = step_masks(state);
    end
    return masks;
  endfunction

  function automatic logic [22:0][22:0] advance_masks();
    logic [22:0][22:0] state;
    state = identity_masks();
    for (int step = 0; step < 64; step++) begin
      state = step_masks(state);
    end
    return state;
  endfunction

  localparam logic [63:0][22:0] KEYSTREAM_MASKS = keystream_masks();
  localparam logic [22:0][22:0] ADVANCE_MASKS = advance_masks();

  logic        data_clk;
  logic        pcie_mode;
  logic        flit_mode;
  logic [22:0] lfsr_state;
  logic [22:0] lfsr_current;
  logic [22:0] lfsr_advanced;
  logic [63:0] keystream;
  logic        set_second;
  logic        set_second_current;
  logic        zeros_before;
  logic        skp_run_before;
  logic        skp_run;
  logic        skp_start;
  logic        skp_word;
  logic        stream_before;
  logic        data_stream;
  logic        sds;
  logic        ordered_set;
  logic        lfsr_step;
  set_kind_t   set_kind;
  set_kind_t   symbol_kind;
  set_kind_t   kind_current;
  logic        first_in_set;
  logic        word_zeros;
  logic        word_ones;
  logic        eieos_end;
  logic        seed_load;
  logic [1:0]  dc_balance;
  logic [7:0]  symbol_scrambled;
  logic [63:0] keystream_used;
  logic [57:0] history;
  logic [57:0] history_current;
  logic [63:0] self_sync;
  logic [63:0] descrambled;

  assign pcie_mode = !follow_mode[1];
  assign flit_mode = follow_mode == 2'd1;

  // Flit mode: state and set phase at the first followed word, past the one or two words that the
  // front skipped after the lock EIEOS. The seed stepped once and twice are registered, because the
  // seed changes only by a register write.
  logic [22:0] seed_once;
  logic [22:0] seed_twice;
  logic [22:0] seed_after_one;
  logic [22:0] seed_after_two;
  logic [22:0] first_state;
  logic        first_second;

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_seed_advance
    assign seed_once[bit_index] = ^(seed & ADVANCE_MASKS[bit_index]);
    assign seed_twice[bit_index] = ^(seed_once & ADVANCE_MASKS[bit_index]);
  end

  always_ff @(posedge clk) begin
    seed_after_one <= seed_once;
    seed_after_two <= seed_twice;
  end

  always_comb begin
    if (!flit_mode || follow_skipped == 2'd0) begin
      first_state = seed;
    end else if (follow_skipped == 2'd1) begin
      first_state = seed_after_one;
    end else begin
      first_state = seed_after_two;
    end
  end

  assign first_second = flit_mode && follow_skipped[0];

  // The first followed word after a lock sees that state, and the first written word a cleared history.
  assign lfsr_current = follow_first ? first_state : lfsr_state;
  assign set_second_current = follow_first ? first_second : set_second;
  assign history_current = word_first ? '0 : history;

  // Flit-mode SKP ordered sets and SDS, as the followed words show them
  assign skp_run = skp_run_before && !follow_first;
  assign skp_start = !skp_run && word_data == {8{8'hAA}};
  assign data_stream = stream_before && !follow_first;
  assign sds = !skp_run && word_data == {{7{8'h55}}, 8'hE1};

  assign skp_word = flit_mode ? skp_start || (skp_run && (word_data[7:0] == 8'hAA || word_data[7:0] == 8'hE1)) : follow_skp;
  assign ordered_set = flit_mode ? sds || !data_stream : follow_ordered_set;
  assign lfsr_step = follow_valid && pcie_mode && !skp_word;

  // PCIe keystream and 64-step advance
  for (genvar step = 0; step < 64; step++) begin : g_keystream
    assign keystream[step] = ^(lfsr_current & KEYSTREAM_MASKS[step]);
  end

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_advance
    assign lfsr_advanced[bit_index] = ^(lfsr_current & ADVANCE_MASKS[bit_index]);
  end

  // Ordered-set kind, from symbol 0 of the set's first word
  always_comb begin
    case (word_data[7:0])
      8'h1E: symbol_kind = SET_TS1;
      8'h2D: symbol_kind = SET_TS2;
      8'h00: symbol_kind = SET_EIEOS;
      default: symbol_kind = SET_OTHER;
    endcase
  end

  assign first_in_set = follow_mode == 2'd0 ? follow_block_start : !set_second_current;
  // A set whose first word was skipped after the lock is taken as a training set of either kind.
  assign kind_current = first_in_set ? symbol_kind : follow_first ? SET_TS1 : set_kind;

  // Flit-mode EIEOS, a word of 00h symbols and then a word of FFh symbols. Both are matched without
  // the set phase, so an EIEOS puts the phase right even when the lock left it wrong.
  assign word_zeros = word_data == '0;
  assign word_ones = word_data == '1;
  assign eieos_end = word_ones && zeros_before && !follow_first;
  assign seed_load = lfsr_step && ordered_set && (flit_mode ? eieos_end : kind_current == SET_EIEOS);

  // Symbols 14 and 15 of a training set are sent raw when they carry DC balance.
  for (genvar index = 0; index < 2; index++) begin : g_dc_balance
    logic [7:0] symbol;
    logic       ts1_balance;
    logic       ts2_balance;
    assign symbol = word_data[48 + 8 * index +: 8];
    assign ts1_balance = symbol == 8'h20 || symbol == 8'hDF;
    assign ts2_balance = symbol == 8'h08 || symbol == 8'hF7;
    assign dc_balance[index] = (follow_first && !first_in_set) ? ts1_balance || ts2_balance
                             : kind_current == SET_TS1 ? ts1_balance : ts2_balance;
  end

  // Scrambled symbols of the word. A SKP word is left as received also when a stop before it makes the
  // write path take it for data.
  always_comb begin
    if (skp_word) begin
      symbol_scrambled = '0;
    end else if (!ordered_set) begin
      symbol_scrambled = '1;
    end else if (flit_mode && (sds || word_zeros || eieos_end)) begin
      symbol_scrambled = '0;
    end else if (kind_current != SET_TS1 && kind_current != SET_TS2) begin
      symbol_scrambled = '0;
    end else if (first_in_set) begin
      symbol_scrambled = 8'hFE;
    end else begin
      symbol_scrambled = {~dc_balance, 6'h3F};
    end
  end

  for (genvar symbol_index = 0; symbol_index < 8; symbol_index++) begin : g_symbol_mask
    assign keystream_used[8 * symbol_index +: 8] = keystream[8 * symbol_index +: 8] & {8{symbol_scrambled[symbol_index]}};
  end

  // 64b/66b, history[57] is the bit received just before word_data[0]
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_self_sync
    if (bit_index < 39) begin : g_both_history
      assign self_sync[bit_index] = word_data[bit_index] ^ history_current[bit_index + 19] ^ history_current[bit_index];
    end else if (bit_index < 58) begin : g_one_history
      assign self_sync[bit_index] = word_data[bit_index] ^ word_data[bit_index - 39] ^ history_current[bit_index];
    end else begin : g_no_history
      assign self_sync[bit_index] = word_data[bit_index] ^ word_data[bit_index - 39] ^ word_data[bit_index - 58];
    end
  end

  always_comb begin
    case (follow_mode)
      2'd2: descrambled = word_marker ? word_data : self_sync;
      2'd3: descrambled = word_data;
      default: descrambled = word_data ^ keystream_used;
    endcase
  end

  // D stage registers
  pcs_clock_gate u_data_gate (
    .clk(clk),
    .enable(follow_valid || reset || flush),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset || flush) begin
      data <= '0;
      history <= '0;
    end else begin
      data <= descrambled;
      if (word_valid) begin
        history <= word_marker ? history_current : word_data[63:6];
      end
    end
  end

  // A flush leaves the PCIe state alone, because a pending lock keeps following its boundary
  // through the flush, and any other lock starts it anew.
  always_ff @(posedge data_clk) begin
    if (reset) begin
      lfsr_state <= '0;
      set_second <= 1'b0;
      set_kind <= SET_OTHER;
      zeros_before <= 1'b0;
      skp_run_before <= 1'b0;
      stream_before <= 1'b0;
    end else if (follow_valid) begin
      if (seed_load) begin
        lfsr_state <= seed;
      end else if (lfsr_step) begin
        lfsr_state <= lfsr_advanced;
      end else begin
        lfsr_state <= lfsr_current;
      end

      // Flit-mode set phase, restarted after an EIEOS and after every SKP word
      set_second <= lfsr_step && !seed_load && !set_second_current;
      if (lfsr_step) begin
        set_kind <= kind_current;
      end
      zeros_before <= word_zeros;
      skp_run_before <= flit_mode && (skp_run ? word_data[7:0] == 8'hAA : skp_start);
      stream_before <= flit_mode && (data_stream || sds);
    end
  end

endmodule
