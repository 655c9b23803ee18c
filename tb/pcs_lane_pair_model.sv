// Cycle model of the lane-pair partition at its ports, as the interface document gives them
module pcs_lane_pair_model #(
  parameter int DESKEW_DEPTH = 72
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] phy_data,
  input  logic [1:0]   phy_valid,
  input  logic [1:0]   ctl_mode,
  input  logic [1:0]   ctl_enable,
  input  logic         ctl_stop,
  input  logic         ctl_flush,
  input  logic [1:0]   ctl_read,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [23:0]  reg_wdata,
  output logic [127:0] rd_data,
  output logic [9:0]   rd_side,
  output logic [1:0]   sts_ready,
  output logic [1:0]   sts_mark,
  output logic [1:0]   sts_lock,
  output logic [1:0]   sts_error,
  output logic         reg_rvalid,
  output logic [23:0]  reg_rdata,
  output logic [1:0]   rd_known
);

  localparam logic [63:0] SDS_WORD = 64'h5555_5555_5555_55E1;
  localparam logic [63:0] SKP_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] EIEOS_130_WORD = 64'hFF00_FF00_FF00_FF00;
  localparam logic [22:0] SCRAMBLER_TAPS = 23'h210125;
  localparam int HISTORY = 8;
  localparam int LONG_AGO = -1000;

  // The model works at the edge that ends cycle `now`. A word at the pins in cycle p is judged at the edge
  // that ends cycle p + 4, so that its sts_ready is registered for cycle p + 5.
  int now = 0;

  // pin registers
  logic rst_q = 1'b0;
  logic [1:0] mode_q;
  logic [1:0] enable_q;
  logic flush_q;
  logic [1:0] read_q;
  logic stop_q;
  logic reg_valid_q;
  logic reg_write_q;
  logic [7:0] reg_addr_q;
  logic [23:0] reg_wdata_q;

  logic [1:0] path_mode;

  // partition registers
  logic [22:0] seed [2];
  logic [23:0] am_code;
  logic [15:0] am_spacing;
  logic [3:0] loss_limit;
  logic [15:0] lock_losses [2];
  logic [15:0] bad_headers [2];
  logic [1:0] sds_flag;
  bit bad_count_up [2];
  bit loss_count_up [2];
  bit first_write [2];

  // received words by index, after three zero words at reset
  longint words_in [2];
  longint words_done [2];
  logic [63:0] word_data [2][HISTORY];
  int word_cycle [2][HISTORY];
  bit word_stop [2][HISTORY];
  bit enabled_in [2][8];

  // lock patterns seen, by the cycle of V
  bit found [2][4];
  int found_cycle [2][4];
  int found_offset [2][4];
  logic [1:0] found_mode [2][4];
  longint found_word [2][4];
  bit found_stop [2][4];

  // gearbox, from the start of the current block
  bit gb_on [2];
  logic [1:0] gb_mode [2];
  longint gb_base [2];
  logic [511:0] gb_buf [2];
  int gb_len [2];
  int gb_word [2];

  // lock and writing
  bit run_on [2];
  int write_from [2];
  bit started [2];
  bit pending [2];
  logic [1:0] pending_mode [2];
  int pending_from [2];
  bit pending_locked [2];
  bit pending_moved [2];
  bit header_open [2];

  // A locked lane that takes a pending lock cuts the words at the pins up to v + 1 on its old boundary, and
  // writes those up to v - 1 as before. Every word ahead of the pending lock's first followed word is
  // descrambled with the old lock's state, set phase and SDS state.
  bit pending_switch [2];
  int pending_switch_from [2];
  longint pending_first [2];
  bit follow_old [2];
  int old_until [2];

  // lane counts
  int bad_run [2];
  int skp_run [2];
  int miss_run [2];
  int am_left [2];
  bit sds_seen [2];
  int flit_count [2];
  bit in_skp [2];
  logic [57:0] eth_history [2];

  // PCIe descrambler. From a lock or a pending lock it follows every payload word of the new boundary that
  // completes from v + 2 on, written or not, with its own SKP and SDS state.
  int follow_from [2];
  bit followed [2];
  int lock_skipped [2];
  logic [22:0] lfsr [2];
  logic [7:0] set_kind [2];
  int set_word [2];
  logic [63:0] last_word [2];
  bit set_either [2];
  bit follow_skp [2];
  bit follow_sds [2];

  // Relock before the first mark. A lane takes a new pattern while it has no mark later than four cycles
  // after the decision of its lock. Words of the old boundary up to v + 1 are still written, unchecked, and the
  // new boundary starts with the words from v + 2. In modes 0 and 2 the decision waits for the header check
  // of the word of v - 1, which can still cost the lock.
  int lock_cycle [2];
  int marked_at [2];
  bit relock_wait [2];
  int relock_cycle [2];
  longint relock_first [2];
  logic [1:0] relock_mode [2];
  bit switch_pending [2];
  int switch_from [2];
  longint switch_first [2];
  logic [1:0] switch_mode [2];
  bit unchecked [2];
  longint block_starts [2][8];
  int relock_count [2];

  // words taken by the search since the reset, up to 4
  int taken_words [2];

  // cycle in which the last loss reached the lock state, and its sts_error
  int loss_at [2];
  int loss_error_at [2];

  // words discarded by a flush, of which only a fatal header still ends the lock
  bit discarding [2];

  // sts_lock and sts_error changes ahead, by cycle modulo 8
  int lock_event [2][8];
  bit error_event [2][8];

  // deskew rings
  logic [63:0] ring [2][DESKEW_DEPTH];
  logic [4:0] ring_side [2][DESKEW_DEPTH];
  bit ring_known [2][DESKEW_DEPTH];
  int wptr [2];
  int rptr [2];
  bit fetched [2];
  logic [63:0] fetch_data [2];
  logic [4:0] fetch_side [2];
  bit fetch_known [2];
  logic [63:0] write_data [2];
  logic [4:0] write_side [2];

  // outputs for the next cycle
  logic [63:0] rd_data_n [2];
  logic [4:0] rd_side_n [2];
  bit rd_known_n [2];
  logic [1:0] ready_n;
  logic [1:0] mark_n;
  logic [1:0] lock_n;
  logic [1:0] error_n;
  logic [63:0] write_data_n [2];
  logic [4:0] write_side_n [2];
  logic reg_rvalid_n;
  logic [23:0] reg_rdata_n;

  // model events, for the testbench's own accounting
  int lock_count [2];
  int loss_count [2];
  int written_count [2];
  int mark_count [2];
  int conversion_count [2];
  int model_errors = 0;

  initial
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < DESKEW_DEPTH; i++)
        ring_known[l][i] = 0;

  function automatic void model_error(string msg);
    model_errors++;
    $display("MODEL: cycle %0d: %s", now, msg);
  endfunction

  function automatic bit is_am(logic [63:0] word);
    return word[23:0] == am_code && word[55:32] == ~am_code;
  endfunction

  function automatic int limit();
    return loss_limit == 0 ? 1 : int'(loss_limit);
  endfunction

  // Lock pattern of a mode at offset o of the window, bit 0 the oldest
  function automatic bit pattern_at(logic [192:0] window, int o, logic [1:0] mode);
    case (mode)
      2'd0: return window[o +: 130] == {EIEOS_130_WORD, EIEOS_130_WORD, 2'b01};
      2'd1: return window[o +: 128] == {64'hFFFF_FFFF_FFFF_FFFF, 64'h0};
      2'd2: return window[o +: 2] == 2'b01 && is_am(window[o + 2 +: 64]);
      default: return window[o] == 1'b0 && is_am(window[o + 1 +: 64]);
    endcase
  endfunction

  // The keystream is applied to the chosen symbols, and every symbol advances the state.
  function automatic logic [63:0] pcie_descramble(int l, logic [63:0] word, logic [7:0] symbols = 8'hFF);
    logic [63:0] d;
    for (int i = 0; i < 64; i++) begin
      d[i] = word[i] ^ (symbols[i / 8] && lfsr[l][22]);
      lfsr[l] = {lfsr[l][21:0], 1'b0} ^ (lfsr[l][22] ? SCRAMBLER_TAPS : 23'h0);
    end
    return d;
  endfunction

  // Descrambled symbols of word k of an ordered set: TS1 and TS2 apart from symbol 0 and a DC-balance symbol.
  // A second word whose first word was skipped after a lock takes the DC-balance values of either kind.
  function automatic logic [7:0] set_symbols(logic [7:0] kind, int k, logic [63:0] word, bit either = 0);
    logic [7:0] symbols;
    if (!either && kind != 8'h1E && kind != 8'h2D)
      return 8'h00;
    if (k == 0)
      return 8'hFE;
    symbols = 8'hFF;
    for (int s = 6; s < 8; s++)
      if (either ? word[8 * s +: 8] inside {8'h20, 8'hDF, 8'h08, 8'hF7} :
          kind == 8'h1E ? word[8 * s +: 8] inside {8'h20, 8'hDF} : word[8 * s +: 8] inside {8'h08, 8'hF7})
        symbols[s] = 1'b0;
    return symbols;
  endfunction

  function automatic logic [63:0] eth_descramble(int l, logic [63:0] word);
    logic [63:0] d;
    for (int i = 0; i < 64; i++) begin
      d[i] = word[i] ^ eth_history[l][38] ^ eth_history[l][57];
      eth_history[l] = {eth_history[l][56:0], word[i]};
    end
    return d;
  endfunction

  function automatic void clear_counts(int l);
    bad_run[l] = 0;
    skp_run[l] = 0;
    miss_run[l] = 0;
    am_left[l] = 0;
    sds_seen[l] = 0;
    flit_count[l] = 0;
    in_skp[l] = 0;
    eth_history[l] = '0;
  endfunction

  function automatic void clear_found(int l);
    for (int i = 0; i < 4; i++)
      found[l][i] = 0;
  endfunction

  // sts_lock and sts_error in cycle c
  function automatic void schedule_lock(int l, int c, bit value);
    lock_event[l][c % 8] = value;
  endfunction

  function automatic void lose(int l, int c);
    loss_at[l] = c - 2;
    loss_error_at[l] = c;
    run_on[l] = 0;
    gb_on[l] = 0;
    clear_counts(l);
    schedule_lock(l, c, 0);
    error_event[l][c % 8] = 1;
    loss_count[l]++;
  endfunction

  function automatic void write_word(int l, logic [63:0] data, logic [4:0] side);
    if (ready_n[l])
      model_error($sformatf("lane %0d writes two words in one cycle", l));
    ready_n[l] = 1'b1;
    mark_n[l] = side[4];
    first_write[l] = !started[l];
    if (side[4] && marked_at[l] < 0 && now + 1 > lock_cycle[l] + 4)
      marked_at[l] = now + 1;
    write_data_n[l] = data;
    write_side_n[l] = side;
    started[l] = 1;
    written_count[l]++;
    if ($test$plusargs("trace_model"))
      $display("MODEL %0d: lane %0d writes %h side %b (flit count %0d, sds %0d, mode %0d)", now + 1, l, data, side,
               flit_count[l], sds_seen[l], gb_mode[l]);
    if (side[4])
      mark_count[l]++;
  endfunction

  // First followed word: the seed, stepped over the words skipped after a flit-mode EIEOS, which are taken as
  // the start of a training set
  function automatic void start_following(int l, logic [1:0] mode);
    followed[l] = 1;
    follow_old[l] = 0;
    lfsr[l] = seed[l];
    follow_skp[l] = 0;
    follow_sds[l] = 0;
    last_word[l] = '1;
    set_either[l] = 0;
    set_word[l] = 0;
    if (mode == 2'd1) begin
      repeat (lock_skipped[l])
        void'(pcie_descramble(l, '0, 8'h00));
      set_word[l] = lock_skipped[l] % 2;
      set_either[l] = set_word[l] == 1;
    end
    if ($test$plusargs("trace_model"))
      $display("MODEL %0d: lane %0d follows from %0d words after the lock pattern", now + 1, l,
               mode == 2'd1 ? lock_skipped[l] : 0);
  endfunction

  // One PCIe payload word through the descrambler, as written when it is written
  function automatic logic [63:0] pcie_follow(int l, logic [1:0] mode, int k, logic [63:0] data, logic [1:0] header,
                                              bit skp);
    logic [63:0] plain;
    if (mode == 2'd0) begin
      if (skp)
        return data;
      if (k == 0)
        set_kind[l] = data[7:0];
      if (header != 2'b01)
        plain = pcie_descramble(l, data);
      else
        plain = pcie_descramble(l, data, set_symbols(set_kind[l], k, data));
      // each word of an EIEOS leaves the seed
      if (header == 2'b01 && set_kind[l] == 8'h00)
        lfsr[l] = seed[l];
      return plain;
    end

    // flit mode: SKP sets hold the state and restart the set phase
    if (follow_skp[l]) begin
      last_word[l] = data;
      if (data[7:0] == 8'hAA)
        return data;
      follow_skp[l] = 0;
      if (data[7:0] == 8'hE1)
        return data;
    end
    if (data == SKP_WORD) begin
      follow_skp[l] = 1;
      set_word[l] = 0;
      set_either[l] = 0;
      last_word[l] = data;
      return data;
    end
    if (data == SDS_WORD) begin
      follow_sds[l] = 1;
      plain = pcie_descramble(l, data, 8'h00);
      set_word[l] = 1 - set_word[l];
    end else if (follow_sds[l])
      plain = pcie_descramble(l, data);
    else if (data == '0) begin
      if (set_word[l] == 0)
        set_kind[l] = 8'h00;
      plain = pcie_descramble(l, data, 8'h00);
      set_word[l] = 1 - set_word[l];
    end else if (data == '1 && last_word[l] == '0) begin
      // end of an EIEOS
      plain = data;
      lfsr[l] = seed[l];
      set_word[l] = 0;
    end else begin
      // 16-symbol ordered sets, two words each
      if (set_word[l] == 0)
        set_kind[l] = data[7:0];
      plain = pcie_descramble(l, data, set_symbols(set_kind[l], set_word[l], data, set_either[l]));
      set_word[l] = 1 - set_word[l];
    end
    set_either[l] = 0;
    last_word[l] = data;
    return plain;
  endfunction

  // Payload word k of the current block, complete in a word at the pins in cycle p
  function automatic void take_word(int l, int k, logic [63:0] data, logic [1:0] header, bit skp, int p, bit stopped);
    logic [1:0] mode;
    logic [63:0] plain;
    bit writes;
    mode = gb_mode[l];
    plain = data;
    writes = run_on[l] && p >= write_from[l] && !stopped;
    if (pending[l] && pending_switch[l] && p >= old_until[l])
      writes = 0;

    // PCIe descrambler. A locked lane that converted a pending lock without a break writes the words ahead of
    // the first followed word with the state that it had.
    if (mode <= 2'd1 && (run_on[l] || pending[l])) begin
      if (!followed[l] && p >= follow_from[l] && (mode == 2'd1 || (k == 0 && !skp)))
        start_following(l, mode);
      else if (!followed[l] && p < follow_from[l] && mode == 2'd1)
        lock_skipped[l]++;
      if (followed[l] || writes || follow_old[l])
        plain = pcie_follow(l, mode, k, data, header, skp);
    end

    // First written word: starts a block, completes at write_from or later, not stopped. Words ahead of it
    // are neither checked nor counted.
    if (!writes)
      return;
    if (k == 0)
      header_open[l] = 0;
    else if (header_open[l])
      model_error($sformatf("lane %0d writes mid-block after a short stop that moved the boundary (header left open)",
                            l));
    if (!started[l] && (skp || (mode != 2'd1 && k != 0)))
      return;
    if (discarding[l]) begin
      if ((mode == 2'd2 || (mode == 2'd0 && k == 0)) && (header == 2'b00 || header == 2'b11) &&
          bad_run[l] + 1 >= limit())
        schedule_lock(l, now + 1, 0);
      return;
    end

    case (mode)
      2'd0: begin
        if (k == 0 && !unchecked[l]) begin
          if (header == 2'b00 || header == 2'b11) begin
            bad_count_up[l] = 1;
            bad_run[l]++;
            if (bad_run[l] >= limit()) begin
              lose(l, p + 5);
              return;
            end
          end else
            bad_run[l] = 0;
        end
        if (skp)
          return;
        if (header == 2'b01 && k == 0 && data == SDS_WORD) begin
          sds_seen[l] = 1;
          write_word(l, plain, {1'b1, 1'b0, 1'b1, header});
        end else
          write_word(l, plain, {1'b0, 1'b0, k == 0, header});
      end

      // SKP and SDS rules over the written words
      2'd1: begin
        if (in_skp[l]) begin
          if (data[7:0] == 8'hAA)
            return;
          in_skp[l] = 0;
          if (data[7:0] == 8'hE1)
            return;
        end
        if (data == SKP_WORD) begin
          in_skp[l] = 1;
          if (sds_seen[l]) begin
            if (flit_count[l] == 0)
              skp_run[l] = 0;
            else begin
              skp_run[l]++;
              if (skp_run[l] >= limit() && !unchecked[l])
                lose(l, p + 7);
            end
          end
          return;
        end
        if (data == SDS_WORD) begin
          sds_seen[l] = 1;
          flit_count[l] = 0;
          write_word(l, plain, 5'b10100);
        end else if (sds_seen[l]) begin
          bit flit_start;
          flit_start = flit_count[l] == 0;
          flit_count[l] = (flit_count[l] + 1) % 4;
          write_word(l, plain, {1'b0, flit_start, 3'b100});
        end else
          write_word(l, plain, 5'b00100);
      end
      2'd2: begin
        if (!unchecked[l] && (header == 2'b00 || header == 2'b11)) begin
          bad_count_up[l] = 1;
          bad_run[l]++;
          if (bad_run[l] >= limit()) begin
            lose(l, p + 5);
            return;
          end
        end else
          bad_run[l] = 0;
        // markers are written as received and stay out of the descrambler's history
        if (header == 2'b01 && is_am(data))
          write_word(l, data, {3'b101, header});
        else
          write_word(l, eth_descramble(l, data), {3'b001, header});
      end

      default: begin
        bit mark;
        mark = k == 0 && header == 2'b00 && is_am(data);
        if (k == 0) begin
          int spacing;
          spacing = int'(am_spacing);
          if (mark) begin
            am_left[l] = spacing;
            miss_run[l] = 0;
          end else if (!started[l])
            am_left[l] = spacing - 1;
          else begin
            am_left[l]--;
            if (am_left[l] <= 0) begin
              am_left[l] = spacing;
              miss_run[l]++;
              if (miss_run[l] >= limit()) begin
                if (!unchecked[l])
                  lose(l, p + 7);
                return;
              end
            end
          end
        end
        write_word(l, data, {mark, 1'b0, k == 0, header});
      end
    endcase
  endfunction

  function automatic void note_start(int l, longint start);
    for (int i = 7; i > 0; i--)
      block_starts[l][i] = block_starts[l][i - 1];
    block_starts[l][0] = start;
  endfunction

  function automatic void consume(int l, int length);
    gb_buf[l] = gb_buf[l] >> length;
    gb_len[l] -= length;
    gb_base[l] += length;
    gb_word[l] = 0;
    note_start(l, gb_base[l]);
  endfunction

  // The pattern at stream bit first lies on the boundary that the gearbox already follows
  function automatic bit same_boundary(int l, longint first, logic [1:0] mode);
    if (!gb_on[l] || gb_mode[l] != mode)
      return 0;
    foreach (block_starts[l][i])
      if (block_starts[l][i] == first)
        return 1;
    return 0;
  endfunction

  // Length of a 128b/130b SKP block, -1 while SKP_END is not in yet. A SKP without SKP_END has no length in
  // the specification; the model takes 130 and reports it when the lane would act on it.
  function automatic int skp_length(int l, bit stopped);
    for (int s = 4; s <= 20; s += 4) begin
      if (gb_len[l] < 10 + 8 * s)
        return -1;
      if (gb_buf[l][2 + 8 * s +: 8] == 8'hE1)
        return 2 + 8 * (s + 4);
    end
    if (run_on[l] && !stopped)
      model_error($sformatf("lane %0d: SKP block without SKP_END", l));
    return 130;
  endfunction

  // Payload words that complete in the word just added
  function automatic void extract(int l, int p, bit stopped);
    while (gb_on[l]) begin
      logic [1:0] mode;
      int header_bits;
      int words;
      int length;
      mode = gb_mode[l];
      if (mode == 2'd0 && gb_len[l] >= 10 && gb_buf[l][1:0] == 2'b01 && gb_buf[l][9:2] == 8'hAA) begin
        if (gb_word[l] == 0 && gb_len[l] >= 66) begin
          gb_word[l] = 1;
          take_word(l, 0, gb_buf[l][65:2], 2'b01, 1, p, stopped);
          continue;
        end
        length = skp_length(l, stopped);
        if (length < 0 || gb_len[l] < length)
          break;
        consume(l, length);
        continue;
      end
      header_bits = mode == 2'd1 ? 0 : mode == 2'd3 ? 1 : 2;
      words = mode == 2'd0 ? 2 : mode == 2'd3 ? 4 : 1;
      length = mode == 2'd0 ? 130 : mode == 2'd1 ? 64 : mode == 2'd2 ? 66 : 257;
      if (gb_word[l] < words && gb_len[l] > header_bits + 64 * gb_word[l] + 63) begin
        int k;
        logic [1:0] header;
        k = gb_word[l];
        gb_word[l]++;
        header = mode == 2'd1 ? 2'b00 : mode == 2'd3 ? {1'b0, gb_buf[l][0]} : gb_buf[l][1:0];
        take_word(l, k, gb_buf[l][header_bits + 64 * k +: 64], header, 0, p, stopped);
        continue;
      end
      if (gb_word[l] == words && gb_len[l] >= length) begin
        consume(l, length);
        continue;
      end
      break;
    end
  endfunction

  function automatic void feed(int l, longint index);
    longint first;
    int from;
    logic [63:0] word;
    first = gb_base[l] + gb_len[l];
    if (first >= 64 * index + 64)
      return;
    from = int'(first - 64 * index);
    if (from < 0) begin
      model_error($sformatf("lane %0d: gearbox lost word %0d", l, index));
      from = 0;
    end
    word = word_data[l][index % HISTORY];
    gb_buf[l] = gb_buf[l] | (512'(word >> from) << gb_len[l]);
    gb_len[l] += 64 - from;
    extract(l, word_cycle[l][index % HISTORY], word_stop[l][index % HISTORY]);
  endfunction

  // New block boundary at stream bit first, replaying the words already judged
  function automatic void boundary(int l, longint first, logic [1:0] mode);
    gb_on[l] = 1;
    gb_mode[l] = mode;
    gb_base[l] = first;
    gb_buf[l] = '0;
    gb_len[l] = 0;
    gb_word[l] = 0;
    foreach (block_starts[l][i])
      block_starts[l][i] = -1;
    note_start(l, first);
    if (first / 64 < words_done[l] - HISTORY)
      model_error($sformatf("lane %0d: lock pattern older than the history", l));
    for (longint i = first / 64; i < words_done[l]; i++)
      feed(l, i);
  endfunction

  function automatic void reset_lane(int l);
    words_in[l] = 3;
    words_done[l] = 3;
    for (int i = 0; i < 3; i++) begin
      word_data[l][i] = '0;
      word_cycle[l][i] = LONG_AGO;
      word_stop[l][i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      enabled_in[l][i] = 1;
      lock_event[l][i] = -1;
      error_event[l][i] = 0;
    end
    clear_found(l);
    gb_on[l] = 0;
    run_on[l] = 0;
    pending[l] = 0;
    started[l] = 0;
    header_open[l] = 0;
    taken_words[l] = 0;
    lock_cycle[l] = LONG_AGO;
    marked_at[l] = -1;
    relock_wait[l] = 0;
    switch_pending[l] = 0;
    unchecked[l] = 0;
    discarding[l] = 0;
    loss_at[l] = LONG_AGO;
    loss_error_at[l] = LONG_AGO;
    lfsr[l] = '0;
    set_kind[l] = '0;
    set_word[l] = 0;
    last_word[l] = '1;
    set_either[l] = 0;
    lock_skipped[l] = 0;
    followed[l] = 0;
    follow_old[l] = 0;
    pending_switch[l] = 0;
    follow_from[l] = LONG_AGO;
    follow_skp[l] = 0;
    follow_sds[l] = 0;
    clear_counts(l);
    for (int i = 0; i < DESKEW_DEPTH; i++)
      ring_side[l][i] = '0;
    wptr[l] = 0;
    rptr[l] = 0;
    fetched[l] = 0;
    rd_data_n[l] = '0;
    rd_side_n[l] = '0;
    rd_known_n[l] = 1;
    lock_n[l] = 0;
    error_n[l] = 0;
    ready_n[l] = 0;
    mark_n[l] = 0;
    write_data[l] = '0;
    write_side[l] = '0;
  endfunction

  // A flush in v + 1 keeps the pattern seen with V from being taken as a lock, but not as a pending lock
  function automatic void flush_lane(int l);
    int slot;
    run_on[l] = 0;
    if (!pending[l])
      gb_on[l] = 0;
    clear_counts(l);
    schedule_lock(l, now + 2, 0);
    slot = (now - 2) % 4;
    if (!found_stop[l][slot] && found_mode[l][slot] == path_mode)
      found[l][slot] = 0;
  endfunction

  // A loss that a lock decided in the cycle before it ends, as if it had not happened
  function automatic void cancel_loss(int l);
    error_event[l][loss_error_at[l] % 8] = 0;
    lock_event[l][loss_error_at[l] % 8] = -1;
    loss_count[l]--;
    loss_at[l] = LONG_AGO;
    run_on[l] = 1;
  endfunction

  // Relock decided in cycle t on the pattern at stream bit first
  function automatic void relock(int l, int t, longint first, logic [1:0] mode);
    if (same_boundary(l, first, mode))
      return;
    if (loss_at[l] == t + 1)
      cancel_loss(l);
    lock_cycle[l] = t;
    marked_at[l] = -1;
    unchecked[l] = 1;
    switch_pending[l] = 1;
    switch_from[l] = t;
    switch_first[l] = first;
    switch_mode[l] = mode;
    relock_count[l]++;
    if ($test$plusargs("trace_model"))
      $display("MODEL %0d: lane %0d relocks, V in cycle %0d, at stream bit %0d", now + 1, l, t - 2, first);
  endfunction

  // A lock or pending lock decided in cycle t = v + 2. The count of skipped words starts at the pattern, whose
  // own two flit-mode words are not counted.
  function automatic void follow_again(int l, int t);
    followed[l] = 0;
    follow_from[l] = t;
    lock_skipped[l] = -2;
  endfunction

  // The new boundary takes over at the first word from v + 2 on
  function automatic void switch_boundary(int l);
    switch_pending[l] = 0;
    unchecked[l] = 0;
    if (!run_on[l])
      return;
    write_from[l] = switch_from[l];
    started[l] = 0;
    header_open[l] = 0;
    follow_again(l, switch_from[l]);
    clear_counts(l);
    boundary(l, switch_first[l], switch_mode[l]);
  endfunction

  // The pending lock of a locked lane takes over from the words at the pins in v + 2 on. The words already
  // taken are replayed on the new boundary only to count the skipped words, and the old state stays.
  function automatic void switch_pending_lock(int l);
    bit old;
    bit running;
    bit waiting;
    pending_switch[l] = 0;
    running = run_on[l] && !pending[l];
    waiting = pending[l];
    old = follow_old[l];
    run_on[l] = 0;
    pending[l] = 1;
    follow_old[l] = 0;
    lock_skipped[l] = -2;
    boundary(l, pending_first[l], pending_mode[l]);
    run_on[l] = running;
    pending[l] = waiting;
    follow_old[l] = old && !followed[l];
  endfunction

  // Pattern seen with V in cycle now - 2, and the pending lock
  function automatic void decide(int l);
    int slot;
    if (relock_wait[l]) begin
      relock_wait[l] = 0;
      if (run_on[l] && !pending[l])
        relock(l, relock_cycle[l], relock_first[l], relock_mode[l]);
    end

    slot = (now - 2) % 4;
    if (found[l][slot] && found_cycle[l][slot] == now - 2) begin
      bit unlocked;
      logic [1:0] mode;
      longint first;
      found[l][slot] = 0;
      unlocked = !lock_n[l];
      mode = found_mode[l][slot];
      first = 64 * (found_word[l][slot] - 3) + 63 + found_offset[l][slot];
      // a pending lock takes no newer pattern, also in the cycle of its conversion below
      if (pending[l]) begin
        if ($test$plusargs("trace_model"))
          $display("MODEL %0d: lane %0d holds a pending lock and ignores V in cycle %0d", now + 1, l, now - 2);
      end else if (unlocked && !found_stop[l][slot] && path_mode == mode && loss_at[l] != now) begin
        if (loss_at[l] == now + 1)
          cancel_loss(l);
        run_on[l] = 1;
        pending[l] = 0;
        write_from[l] = now;
        started[l] = 0;
        switch_pending[l] = 0;
        unchecked[l] = 0;
        lock_cycle[l] = now;
        marked_at[l] = -1;
        follow_again(l, now);
        clear_counts(l);
        boundary(l, first, mode);
        schedule_lock(l, now + 2, 1);
        lock_count[l]++;
      end else if (!unlocked && !found_stop[l][slot] && path_mode == mode && !pending[l] &&
                   (run_on[l] || loss_at[l] == now + 1) && (marked_at[l] < 0 || marked_at[l] > now)) begin
        if (mode == 2'd0 || mode == 2'd2) begin
          relock_wait[l] = 1;
          relock_cycle[l] = now;
          relock_first[l] = first;
          relock_mode[l] = mode;
        end else
          relock(l, now, first, mode);
      end else if (found_stop[l][slot] || (unlocked && path_mode != mode)) begin
        // A locked lane that converts at once will write the rest of the lock block. Only a 256b/257b block
        // has payload words after V, and only there can a new boundary leave the old one.
        pending_locked[l] = !unlocked;
        pending_moved[l] = !unlocked && mode == 2'd3 && (!gb_on[l] || gb_mode[l] != 2'd3 ||
                                                         (first - gb_base[l]) % 257 != 0);
        pending[l] = 1;
        pending_mode[l] = mode;
        pending_from[l] = now + 1;
        follow_old[l] = run_on[l] && followed[l];
        follow_again(l, now);
        if ($test$plusargs("trace_model"))
          $display("MODEL %0d: lane %0d takes a pending lock, V in cycle %0d, %0s", now + 1, l, now - 2,
                   unlocked ? "unlocked" : "locked");
        if (run_on[l]) begin
          pending_switch[l] = 1;
          pending_switch_from[l] = now;
          old_until[l] = now - 2;
          pending_first[l] = first;
        end else
          boundary(l, first, mode);
        schedule_lock(l, now + 2, 0);
      end
    end

    // a new search mode cancels a pending lock
    if (pending[l] && mode_q != pending_mode[l]) begin
      pending[l] = 0;
      if (!run_on[l])
        gb_on[l] = 0;
    end

    if (pending[l] && now >= pending_from[l] && !stop_q && path_mode == pending_mode[l]) begin
      run_on[l] = 1;
      pending[l] = 0;
      lock_cycle[l] = now;
      marked_at[l] = -1;
      clear_counts(l);
      if (pending_locked[l] && now == pending_from[l]) begin
        // Locked lane, ctl_stop low by v + 2: as after any stop, it writes every word after ctl_stop fell,
        // from v + 1 on (words in the stop are dropped anyway), mid-block if need be. The next block start
        // is F, so the marker count starts a full spacing ahead of it.
        write_from[l] = now - 2;
        started[l] = 1;
        am_left[l] = int'(am_spacing);
        header_open[l] = pending_moved[l];
      end else begin
        write_from[l] = now - 1;
        started[l] = 0;
      end
      schedule_lock(l, now + 2, 1);
      lock_count[l]++;
      conversion_count[l]++;
      if ($test$plusargs("trace_model"))
        $display("MODEL %0d: lane %0d converts, writing from the words of cycle %0d", now + 1, l, write_from[l]);
    end
  endfunction

  function automatic void ring_edge(int l);
    if (fetched[l]) begin
      rd_data_n[l] = fetch_data[l];
      rd_side_n[l] = fetch_side[l];
      rd_known_n[l] = fetch_known[l];
    end
    fetched[l] = read_q[l];
    if (read_q[l]) begin
      // a read and a write of one slot at one edge read the old word
      fetch_data[l] = ring[l][rptr[l]];
      fetch_side[l] = ring_side[l][rptr[l]];
      fetch_known[l] = ring_known[l][rptr[l]];
      if ($test$plusargs("trace_model"))
        $display("MODEL %0d: lane %0d reads slot %0d: %h side %b (write pointer %0d)", now, l, rptr[l], fetch_data[l],
                 fetch_side[l], wptr[l]);
      rptr[l] = (rptr[l] + 1) % DESKEW_DEPTH;
    end
    if (sts_ready[l]) begin
      ring[l][wptr[l]] = write_data[l];
      ring_side[l][wptr[l]] = write_side[l];
      ring_known[l][wptr[l]] = 1;
      if ($test$plusargs("trace_model"))
        $display("MODEL %0d: lane %0d writes slot %0d", now, l, wptr[l]);
      wptr[l] = (wptr[l] + 1) % DESKEW_DEPTH;
    end
    if (flush_q) begin
      wptr[l] = 0;
      rptr[l] = 0;
      for (int i = 0; i < DESKEW_DEPTH; i++)
        ring_side[l][i] = '0;
      fetched[l] = 0;
      rd_data_n[l] = '0;
      rd_side_n[l] = '0;
      rd_known_n[l] = 1;
    end
  endfunction

  function automatic logic [23:0] register_value(logic [7:0] addr);
    case (addr)
      8'h00: return 24'(seed[0]);
      8'h01: return 24'(seed[1]);
      8'h02: return am_code;
      8'h03: return 24'(am_spacing);
      8'h04: return 24'(loss_limit);
      8'h05: return 24'({sds_flag, lock_n});
      8'h06: return 24'(lock_losses[0]);
      8'h07: return 24'(lock_losses[1]);
      8'h08: return 24'(bad_headers[0]);
      8'h09: return 24'(bad_headers[1]);
      default: return '0;
    endcase
  endfunction

  function automatic void register_write(logic [7:0] addr, logic [23:0] value);
    case (addr)
      8'h00: seed[0] = value[22:0];
      8'h01: seed[1] = value[22:0];
      8'h02: am_code = value;
      8'h03: am_spacing = value[15:0];
      8'h04: loss_limit = value[3:0];
      default: ;
    endcase
  endfunction

  function automatic void reset_all();
    seed[0] = 23'h1D_BFBC;
    seed[1] = 23'h06_07BB;
    am_code = 24'hC1_6821;
    am_spacing = 16'h4000;
    loss_limit = 4'd4;
    for (int l = 0; l < 2; l++) begin
      lock_losses[l] = '0;
      bad_headers[l] = '0;
      reset_lane(l);
    end
    sds_flag = '0;
    path_mode = mode_q;
    reg_rvalid_n = 0;
    reg_rdata_n = '0;
  endfunction

  always @(posedge clk) begin
    if (rst_q !== 1'b1) begin
      // the word announced in this cycle still reaches the SRAM, which keeps it through the reset
      for (int l = 0; l < 2; l++)
        if (sts_ready[l] === 1'b1) begin
          ring[l][wptr[l]] = write_data[l];
          ring_known[l][wptr[l]] = 1;
        end
      reset_all();
    end
    else begin
      logic [1:0] sds_next;
      for (int l = 0; l < 2; l++) begin
        bad_count_up[l] = 0;
        loss_count_up[l] = 0;
        ready_n[l] = 0;
        mark_n[l] = 0;

        // A flush discards the words from f - 3 on, and only a fatal header among them still ends the lock.
        if (flush_q && run_on[l] && gb_on[l]) begin
          discarding[l] = 1;
          while (words_done[l] < words_in[l] && word_cycle[l][words_done[l] % HISTORY] <= now - 4) begin
            feed(l, words_done[l]);
            words_done[l]++;
          end
          discarding[l] = 0;
        end
        if (flush_q)
          flush_lane(l);

        // disabled: sts_lock falls at e + 3, and words from cycle e on are not taken
        if (!enable_q[l]) begin
          schedule_lock(l, now + 2, 0);
          clear_found(l);
          pending[l] = 0;
          if (!run_on[l])
            gb_on[l] = 0;
        end
        // a lock decided two or more cycles after the disabled cycle is not undone by it
        if (!enabled_in[l][(now - 4 + 8) % 8] && lock_cycle[l] <= now - 3) begin
          run_on[l] = 0;
          gb_on[l] = pending[l] && gb_on[l];
        end

        while (words_done[l] < words_in[l] && word_cycle[l][words_done[l] % HISTORY] <= now - 4) begin
          if (switch_pending[l] && word_cycle[l][words_done[l] % HISTORY] >= switch_from[l])
            switch_boundary(l);
          if (pending_switch[l] && word_cycle[l][words_done[l] % HISTORY] >= pending_switch_from[l])
            switch_pending_lock(l);
          if (gb_on[l])
            feed(l, words_done[l]);
          words_done[l]++;
        end

        if (lock_event[l][(now + 1) % 8] >= 0)
          lock_n[l] = lock_event[l][(now + 1) % 8] != 0;
        else
          lock_n[l] = sts_lock[l];
        lock_event[l][(now + 1) % 8] = -1;
        error_n[l] = error_event[l][(now + 1) % 8];
        error_event[l][(now + 1) % 8] = 0;
        loss_count_up[l] = error_n[l];

        decide(l);

        sds_next[l] = sds_flag[l];
        if ((sts_lock[l] && !lock_n[l]) || flush_q)
          sds_next[l] = 0;
        else if (ready_n[l] && mark_n[l] && gb_mode[l] <= 2'd1)
          sds_next[l] = 1;
        // the first word after a move to another boundary clears an SDS seen on the old one
        else if (ready_n[l] && first_write[l])
          sds_next[l] = 0;

        ring_edge(l);
      end

      // register bus: the answer is the register as it stands in this cycle
      reg_rvalid_n = reg_valid_q && !reg_write_q;
      reg_rdata_n = register_value(reg_addr_q);
      if (reg_valid_q && reg_write_q)
        register_write(reg_addr_q, reg_wdata_q);
      for (int l = 0; l < 2; l++) begin
        if (bad_count_up[l] && bad_headers[l] != 16'hFFFF)
          bad_headers[l]++;
        if (loss_count_up[l] && lock_losses[l] != 16'hFFFF)
          lock_losses[l]++;
      end
      sds_flag = sds_next;
      if (flush_q)
        path_mode = mode_q;
    end

    // Words at the pins in this cycle. The search takes the pattern of ctl_mode in the cycle of the word, and a
    // disabled lane neither searches nor keeps the word.
    for (int l = 0; l < 2; l++) begin
      enabled_in[l][now % 8] = ctl_enable[l];
      found[l][now % 4] = 0;
      if (phy_valid[l] && ctl_enable[l]) begin
        longint n;
        logic [192:0] window;
        // Only bits taken after the reset complete a pattern: none while V is the first or second word taken, and
        // none at offset 0 while it is the third. Words of a disabled lane are not taken, so they do not count.
        if (taken_words[l] < 4)
          taken_words[l]++;
        n = words_in[l];
        word_data[l][n % HISTORY] = phy_data[64 * l +: 64];
        word_cycle[l][n % HISTORY] = now;
        word_stop[l][n % HISTORY] = ctl_stop;
        words_in[l]++;
        window = {word_data[l][n % HISTORY], word_data[l][(n - 1) % HISTORY], word_data[l][(n - 2) % HISTORY],
                  word_data[l][(n - 3) % HISTORY][63]};
        for (int o = taken_words[l] >= 4 ? 0 : taken_words[l] == 3 ? 1 : 64; o < 64; o++)
          if (pattern_at(window, o, ctl_mode)) begin
            found[l][now % 4] = 1;
            found_cycle[l][now % 4] = now;
            found_offset[l][now % 4] = o;
            found_mode[l][now % 4] = ctl_mode;
            found_word[l][now % 4] = n;
            found_stop[l][now % 4] = ctl_stop;
            break;
          end
      end
    end

    rst_q = rst_n;
    mode_q = ctl_mode;
    enable_q = ctl_enable;
    flush_q = ctl_flush;
    read_q = ctl_read;
    stop_q = ctl_stop;
    reg_valid_q = reg_valid;
    reg_write_q = reg_write;
    reg_addr_q = reg_addr;
    reg_wdata_q = reg_wdata;

    for (int l = 0; l < 2; l++) begin
      rd_data[64 * l +: 64] = rd_data_n[l];
      rd_side[5 * l +: 5] = rd_side_n[l];
      rd_known[l] = rd_known_n[l];
      write_data[l] = write_data_n[l];
      write_side[l] = write_side_n[l];
    end
    sts_ready = ready_n;
    sts_mark = mark_n;
    sts_lock = lock_n;
    sts_error = error_n;
    reg_rvalid = reg_rvalid_n;
    reg_rdata = reg_rdata_n;
    now++;
  end

endmodule
