// Reference model of Threadfin-PCS: lane stream generators and the expected output
package threadfin_pcs_model;

  localparam int LANES = 8;
  localparam int DESKEW_DEPTH = 72;
  localparam int SKEW_WORDS = DESKEW_DEPTH - 8;
  localparam int LATENCY_MIN = 13;
  localparam int LATENCY_MAX = 16;

  localparam logic [22:0] SCRAMBLER_TAPS = 23'h210125;
  localparam logic [63:0] SDS_WORD = 64'h5555_5555_5555_55E1;
  localparam logic [63:0] SKP_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] EIEOS_130_WORD = 64'hFF00_FF00_FF00_FF00;

  // register reset values
  localparam logic [31:0] ID_RESET = 32'h5446_0001;
  localparam logic [31:0] MODE_RESET = 32'd1;
  localparam logic [31:0] LANE_ENABLE_RESET = 32'hFF;
  localparam logic [31:0] LANE_MAP_RESET = 32'h00FA_C688;
  localparam logic [31:0] SEED0_RESET = 32'h1D_BFBC;
  localparam logic [31:0] SEED1_RESET = 32'h06_07BB;
  localparam logic [31:0] AM_CODE_RESET = 32'hC1_6821;
  localparam logic [31:0] AM_SPACING_RESET = 32'h4000;
  localparam logic [31:0] LOSS_LIMIT_RESET = 32'd4;

  typedef enum int {
    U_JUNK,
    U_DATA,
    U_CTRL,
    U_BAD,
    U_EIEOS,
    U_TS,
    U_SDS,
    U_SKP,
    U_AM,
    U_AM_BAD,
    U_NEAR,
    U_PAD
  } unit_kind_e;

  // One unit of a lane's stream as a test asks for it. A near miss is the lock pattern with bit size inverted,
  // and a pad is filler up to bit phase size of the word.
  typedef struct {
    unit_kind_e kind;
    int size;
    logic [1:0] header;
    bit given;
    logic [255:0] payload;
  } unit_t;

  function automatic unit_t unit(unit_kind_e kind, int size = 0, logic [1:0] header = 2'b00);
    unit_t u;
    u.kind = kind;
    u.size = size;
    u.header = header;
    u.given = 0;
    u.payload = '0;
    return u;
  endfunction

  // A data block whose payload bits on the line are given
  function automatic unit_t line_unit(logic [255:0] payload);
    unit_t u;
    u = unit(U_DATA);
    u.given = 1;
    u.payload = payload;
    return u;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] am_word(logic [23:0] code, logic [7:0] bip3, logic [7:0] bip7);
    return {bip7, ~code[23:16], ~code[15:8], ~code[7:0], bip3, code};
  endfunction

  function automatic bit is_am(logic [63:0] word, logic [23:0] code);
    return word[23:0] == code && word[55:32] == ~code;
  endfunction

  // Words expected at the output
  class exp_word;
    logic [63:0] data;
    logic [1:0] header;
    bit block_start;
    bit flit_start;
    bit marker;
    int cyc;
    int number;
    int phase;
    int run;
    bit may_start;
    bit in_window;
    bit optional;
    bit wild;
    bit free;
    bit prompt;
    bit has_alt;
    logic [63:0] alt;

    function string show();
      if (wild)
        return $sformatf("number %0d (any word)", number);
      return $sformatf("number %0d data %h hdr %b bs %0b fs %0b mk %0b at pin cycle %0d", number, data, header,
                       block_start, flit_start, marker, cyc);
    endfunction
  endclass

  // A unit after serialization, waiting for its bits to be driven
  class tx_unit;
    unit_kind_e kind;
    int phase;
    int mode;
    int first_number;
    int nwords;
    int nbits;
    int hdr_bits;
    int done;
    int first_cyc;
    longint start_bit;
    logic [1:0] header;
    logic [63:0] line[4];
    logic [63:0] plain[4];
    bit dropped;

    function longint word_end(int k);
      return start_bit + hdr_bits + 64 * (k + 1) - 1;
    endfunction
  endclass

  // Deskew outcome of one phase: every mark generation and the one that aligns
  class mark_gen;
    int number;
    bit have[LANES];
    int at[LANES];
    int cyc[LANES];
    bit done;
    int skew;
  endclass

  // A stretch of aligned rows, from the decision that pairs the marks to the overflow or lock loss that ends it
  class episode;
    int number;
    int align_cyc;
    int skew;
    int first_row_cyc;
    int end_cyc;
    int first_pre_cyc;
    int last_row;
    string cause;
  endclass

  // The deskew controller, stepped once per pin cycle on the words that complete in that cycle. A read that it
  // decides for pin cycle c leaves the output pins in cycle c + LATENCY_MIN.
  class deskew_predictor;
    logic [7:0] enable;
    int count[LANES];
    mark_gen generations[$];
    int worst_failed_skew;

    bit wrote[LANES];
    bit wrote_mark[LANES];
    int wrote_number[LANES];
    int unread[LANES][$];
    int pre[LANES];
    int held[LANES];
    bit marked[LANES];
    bit aligned;
    int errors;
    int error_cyc[$];
    int most_held;
    episode episodes[$];
    int align_number;
    int align_cyc;
    int align_skew;
    int now_cyc;
    logic [LANES-1:0] loss_at[int];
    bit loss_unplaced[LANES];

    function new(logic [7:0] enable);
      this.enable = enable;
      foreach (count[l]) begin
        count[l] = 0;
        wrote[l] = 0;
        pre[l] = 0;
        held[l] = 0;
        marked[l] = 0;
      end
      aligned = 0;
      errors = 0;
      most_held = 0;
      align_number = -1;
      align_cyc = -1;
      align_skew = -1;
      worst_failed_skew = -1;
      now_cyc = -1;
    endfunction

    // A lock loss whose sts_error reaches the controller with the words of pin cycle c. An unplaced one is
    // known only to within a few blocks.
    function void lose(int lane, int c, bit exact);
      if (!exact) begin
        loss_unplaced[lane] = 1;
        return;
      end
      if (c <= now_cyc)
        $error("model: lane %0d lock loss for pin cycle %0d reported in pin cycle %0d", lane, c, now_cyc);
      if (!loss_at.exists(c))
        loss_at[c] = '0;
      loss_at[c][lane] = 1'b1;
    endfunction

    function void note(int lane, int number, int c, bit mark);
      mark_gen g;
      count[lane]++;
      if (wrote[lane])
        $error("model: lane %0d completes two words in pin cycle %0d", lane, c);
      wrote[lane] = 1;
      wrote_mark[lane] = mark;
      wrote_number[lane] = number;
      if (!mark)
        return;
      g = null;
      foreach (generations[i])
        if (generations[i].number == number)
          g = generations[i];
      if (g == null) begin
        g = new;
        g.number = number;
        g.done = 0;
        generations.push_back(g);
      end
      g.have[lane] = 1;
      g.at[lane] = count[lane];
      g.cyc[lane] = c;
    endfunction

    // Called once per cycle after every lane has been driven
    function void evaluate(int c);
      foreach (generations[i]) begin
        bit complete;
        int s;
        if (generations[i].done)
          continue;
        complete = 1;
        s = 0;
        for (int l = 0; l < LANES; l++) begin
          if (!enable[l])
            continue;
          if (!generations[i].have[l])
            complete = 0;
          else if (count[l] - generations[i].at[l] > s)
            s = count[l] - generations[i].at[l];
        end
        if (!complete)
          continue;
        generations[i].done = 1;
        generations[i].skew = s;
        if (s > SKEW_WORDS && s > worst_failed_skew)
          worst_failed_skew = s;
      end
      decide(c);
    endfunction

    function int fill(int l);
      return pre[l] + held[l];
    endfunction

    // One decision of the controller. Words written before a lane's mark are read at once, one a cycle, and the
    // mark and later words are held until every enabled lane holds a mark. A lane that writes more than
    // SKEW_WORDS words after its mark before that drops its mark. Once paired, a row is read in every cycle in
    // which each lane holds a word. A lane whose fill would pass DESKEW_DEPTH - 4 (the ring less the 3 words
    // in flight and the row being read) ends the stretch, and so does a lock loss of any enabled lane, with no
    // deskew error. Either returns every lane to pre-alignment.
    function void decide(int c);
      bit now_marked[LANES];
      bit to_held[LANES];
      bit over[LANES];
      bit dump;
      bit read;
      bit all_marked;
      bit any_over;
      bit align_now;
      bit row;
      bit overflow;
      bit lost;
      bit ending;

      now_cyc = c;
      lost = 0;
      for (int l = 0; l < LANES; l++) begin
        if (!enable[l])
          continue;
        if (aligned && loss_unplaced[l])
          $error("model: lane %0d loses lock while aligned in a cycle that the model cannot place (pin cycle %0d)",
                 l, c);
        loss_unplaced[l] = 0;
        if (loss_at.exists(c) && loss_at[c][l])
          lost = 1;
      end
      if (loss_at.exists(c))
        loss_at.delete(c);

      all_marked = enable != 0;
      any_over = 0;
      for (int l = 0; l < LANES; l++) begin
        now_marked[l] = 0;
        to_held[l] = 0;
        over[l] = 0;
        if (!enable[l]) begin
          wrote[l] = 0;
          continue;
        end
        if (wrote[l])
          unread[l].push_back(wrote_number[l]);
        now_marked[l] = marked[l] || (wrote[l] && wrote_mark[l]);
        to_held[l] = wrote[l] && now_marked[l];
        over[l] = to_held[l] && held[l] == SKEW_WORDS + 1;
        all_marked &= now_marked[l];
        any_over |= over[l];
      end
      align_now = !aligned && all_marked && !any_over;
      row = aligned || align_now;
      overflow = 0;
      for (int l = 0; l < LANES; l++)
        if (enable[l] && (pre[l] > 0 || (held[l] == 0 && !to_held[l])))
          row = 0;
      for (int l = 0; l < LANES; l++)
        if (enable[l] && aligned && !row && wrote[l] && fill(l) == DESKEW_DEPTH - 4)
          overflow = 1;
      lost &= aligned;
      ending = overflow || lost;
      if (ending)
        row = 0;

      if (align_now) begin
        episode e;
        e = new;
        e.number = -1;
        e.align_cyc = c;
        e.skew = 0;
        e.first_row_cyc = -1;
        e.end_cyc = -1;
        e.first_pre_cyc = -1;
        e.last_row = -1;
        e.cause = "";
        for (int l = 0; l < LANES; l++) begin
          int mark_at;
          if (!enable[l])
            continue;
          mark_at = unread[l].size() - held[l] - int'(to_held[l]);
          if (e.number < 0 || unread[l][mark_at] < e.number)
            e.number = unread[l][mark_at];
          if (held[l] + int'(to_held[l]) - 1 > e.skew)
            e.skew = held[l] + int'(to_held[l]) - 1;
        end
        episodes.push_back(e);
        if (episodes.size() == 1) begin
          align_number = e.number;
          align_cyc = c;
          align_skew = e.skew;
        end
      end
      if (ending) begin
        episodes[$].end_cyc = c;
        episodes[$].cause = overflow ? "overflow" : "lock loss";
      end

      for (int l = 0; l < LANES; l++) begin
        if (!enable[l])
          continue;
        dump = ending || (!aligned && over[l]);
        read = row || pre[l] > 0 || (wrote[l] && !now_marked[l]) || (dump && (fill(l) > 0 || wrote[l]));
        if (read) begin
          int number;
          if (unread[l].size() == 0)
            $error("model: lane %0d read with an empty ring in pin cycle %0d", l, c);
          else begin
            number = unread[l].pop_front();
            if (row) begin
              if (episodes[$].first_row_cyc < 0)
                episodes[$].first_row_cyc = c;
              episodes[$].last_row = number;
            end else if (episodes.size() > 0 && episodes[$].end_cyc >= 0 && episodes[$].first_pre_cyc < 0)
              episodes[$].first_pre_cyc = c;
          end
        end
        if (dump) begin
          pre[l] = pre[l] + held[l] + int'(wrote[l]) - int'(read);
          held[l] = 0;
          errors += int'(!ending);
          if (!ending)
            error_cyc.push_back(c);
        end else begin
          if (pre[l] > 0 && !(wrote[l] && !now_marked[l]))
            pre[l]--;
          if (to_held[l] && !row)
            held[l]++;
          else if (!to_held[l] && row)
            held[l]--;
        end
        marked[l] = now_marked[l] && !dump;
        wrote[l] = 0;
        if (aligned && held[l] > most_held)
          most_held = held[l];
        if (unread[l].size() != fill(l) || fill(l) > DESKEW_DEPTH - 4)
          $error("model: lane %0d holds %0d words with a fill of %0d in pin cycle %0d", l, unread[l].size(), fill(l), c);
      end
      errors += int'(overflow);
      if (overflow)
        error_cyc.push_back(c);
      aligned = (aligned || align_now) && !ending;
    endfunction
  endclass

  // Settings that hold for one phase, from a reset or flush to the next
  class phase_table;
    int mode[int];
    logic [7:0] enable[int];
    int start_hi[int];
    deskew_predictor predictor[int];
    int last;

    function new();
      last = 0;
      mode[0] = 1;
      enable[0] = 8'hFF;
      start_hi[0] = -1;
      predictor[0] = new(8'hFF);
    endfunction

    function int add(int m, logic [7:0] en, int start_hi_cyc);
      last++;
      mode[last] = m;
      enable[last] = en;
      start_hi[last] = start_hi_cyc;
      predictor[last] = new(en);
      return last;
    endfunction
  endclass

  // Receive descrambler of a PCIe lane: LFSR, ordered-set kind and set phase, the previous word and the SDS state.
  // It follows every payload word on the boundary of the last lock or pending lock, written or not.
  class pcie_rx;
    logic [22:0] lfsr;
    logic [7:0] kind;
    bit kind_open;
    int set_word;
    logic [63:0] last;
    bit sds_seen;
    int flit_count;

    // state at the lock pattern
    function new(logic [22:0] seed);
      lfsr = seed;
      kind = '0;
      kind_open = 0;
      set_word = 0;
      last = '1;
      sds_seen = 0;
      flit_count = 0;
    endfunction

    // The keystream is applied to the chosen symbols, and every symbol advances the state.
    function logic [63:0] descramble(logic [63:0] w, logic [7:0] symbols = 8'hFF);
      logic [63:0] d;
      for (int i = 0; i < 64; i++) begin
        d[i] = w[i] ^ (symbols[i / 8] && lfsr[22]);
        lfsr = {lfsr[21:0], 1'b0} ^ (lfsr[22] ? SCRAMBLER_TAPS : 23'h0);
      end
      return d;
    endfunction

    // Descrambled symbols of word k of an ordered set: TS1 and TS2 apart from symbol 0 and a DC-balance symbol.
    // A second word whose first word was skipped after the lock EIEOS takes the DC-balance values of either kind.
    static function logic [7:0] set_symbols(logic [7:0] kind, int k, logic [63:0] w, bit either = 0);
      logic [7:0] symbols;
      if (!either && kind != 8'h1E && kind != 8'h2D)
        return 8'h00;
      if (k == 0)
        return 8'hFE;
      symbols = 8'hFF;
      for (int s = 6; s < 8; s++)
        if (either ? w[8 * s +: 8] inside {8'h20, 8'hDF, 8'h08, 8'hF7} :
            kind == 8'h1E ? w[8 * s +: 8] inside {8'h20, 8'hDF} : w[8 * s +: 8] inside {8'h08, 8'hF7})
          symbols[s] = 1'b0;
      return symbols;
    endfunction

    // A flit-mode word between the lock EIEOS and the first followed word. Whatever it holds, it counts as a
    // word of a training set, so it steps the state and the set phase, and leaves the kind open.
    function void skip();
      void'(descramble('0, 8'h00));
      set_word = 1 - set_word;
      kind_open = set_word == 1;
    endfunction

    // One followed payload word of mode 0 or 1
    function void word(int mode, logic [22:0] seed, logic [1:0] header, int k, logic [63:0] w, output logic [63:0] d,
                       output bit fs, output bit mk);
      fs = 0;
      mk = 0;
      if (mode == 0) begin
        if (k == 0)
          kind = w[7:0];
        if (header == 2'b01 && k == 0 && w == SDS_WORD) begin
          mk = 1;
          sds_seen = 1;
        end
        if (header != 2'b01)
          d = descramble(w);
        else
          d = descramble(w, mk ? 8'h00 : set_symbols(kind, k, w));
        // each word of an EIEOS leaves the seed
        if (header == 2'b01 && kind == 8'h00)
          lfsr = seed;
        return;
      end

      // Every SDS is a mark and restarts the flit count, also after data.
      if (w == SDS_WORD) begin
        sds_seen = 1;
        flit_count = 0;
        set_word = 1 - set_word;
        mk = 1;
        d = descramble(w, 8'h00);
      end else if (sds_seen) begin
        fs = flit_count == 0;
        d = descramble(w);
        flit_count = (flit_count + 1) % 4;
      end else if (w == '0) begin
        d = descramble(w, 8'h00);
        set_word = 1 - set_word;
      end else if (w == '1 && last == '0) begin
        d = w;
        lfsr = seed;
        set_word = 0;
      end else begin
        if (set_word == 0)
          kind = w[7:0];
        d = descramble(w, set_symbols(kind, set_word, w, set_word == 1 && kind_open));
        set_word = 1 - set_word;
      end
      kind_open = 0;
      last = w;
    endfunction

    // the end of a SKP ordered set
    function void skp();
      set_word = 0;
      last = SKP_WORD;
    endfunction
  endclass

  // One PHY lane: the link partner's transmitter and the block's receiver
  class lane_model;
    int id;
    phase_table phases;

    logic [22:0] seed;
    logic [23:0] am_code;
    int am_spacing;
    int loss_limit;

    // transmitter
    unit_t queued[$];
    tx_unit pending[$];
    logic [1023:0] buffer;
    int buffered;
    longint bits_in;
    longint bits_out;
    int tx_phase;
    int tx_mode;
    int tx_number;
    logic [22:0] tx_lfsr;
    logic [57:0] tx_hist;
    logic [511:0] unit_bits;
    int unit_length;
    bit log_plain;
    logic [63:0] sent_plain[$];
    unit_kind_e sent_kind[$];

    // valid pattern
    int rate_num;
    int rate_den;
    int credit;
    bit spaced;
    bit last_valid;
    int stall_from;
    int stall_until;

    // receiver
    int rx_phase;
    int rx_mode;
    bit enabled;
    bit locked;
    int run;
    int blocks;
    pcie_rx rx;
    int lock_cyc;
    logic [57:0] rx_hist;
    int bad_run;
    int skp_run;
    int am_miss;
    int am_pos;
    int loss_slack;
    bit am_found;
    bit block_mark;
    bit block_optional;
    int stop_cyc;
    int start_hi_cyc;
    bit lock_exact;
    int fall_cyc;
    longint words_out;
    int word_cyc[16];
    int now_cyc;
    bit pattern_wait;
    longint pattern_word;
    int boundary_relocks;
    bit loose;

    // pin cycle in which each marker of a phase's own code has reached the lane
    int am_cyc[int][$];

    // sts_lock at the partition pins as steps (first cycle, value), with -1 where the model cannot place it
    int lock_step_cyc[$];
    int lock_step_val[$];
    bit seen_mark;
    int last_number;
    int lock_losses;
    int bad_headers;
    int phase_last_number[int];
    exp_word expected[$];

    function new(int id, phase_table phases);
      this.id = id;
      this.phases = phases;
      buffer = '0;
      buffered = 0;
      bits_in = 0;
      bits_out = 0;
      run = 0;
      rate_num = 1;
      rate_den = 1;
      credit = 0;
      spaced = 0;
      last_valid = 0;
      stall_from = 0;
      stall_until = 0;
      words_out = 0;
      log_plain = 0;
      now_cyc = 0;
      pattern_wait = 0;
      fall_cyc = -1;
      boundary_relocks = 0;
      rx_phase = -1;
      rx = new(SEED0_RESET[22:0]);
      reset();
      new_phase(0);
    endfunction

    // Block reset: registers, counters, lock and the phase all start over
    function void reset();
      seed = SEED0_RESET[22:0];
      if (id % 2 == 1)
        seed = SEED1_RESET[22:0];
      am_code = AM_CODE_RESET[23:0];
      am_spacing = AM_SPACING_RESET;
      loss_limit = LOSS_LIMIT_RESET;
      lock_losses = 0;
      bad_headers = 0;
      cut();
    endfunction

    // Start the transmitter on a new phase
    function void new_phase(int p);
      tx_phase = p;
      tx_mode = phases.mode[p];
      tx_number = 0;
      tx_lfsr = 23'h0;
      tx_hist = {$urandom(), $urandom()};
      rx_sync(p);
    endfunction

    function void push(unit_t u);
      queued.push_back(u);
    endfunction

    function void push_junk(int nbits);
      while (nbits > 0) begin
        push(unit(U_JUNK, nbits > 64 ? 64 : nbits));
        nbits -= 64;
      end
    endfunction

    function int backlog();
      return queued.size();
    endfunction

    function bit idle();
      return queued.size() == 0 && buffered < 64;
    endfunction

    // Words that have not reached the pins are dropped, as at a reset or a protocol switch
    function void cut();
      queued.delete();
      pending.delete();
      buffer = '0;
      buffered = 0;
      bits_in = bits_out;
      pattern_wait = 0;
    endfunction

    function void stop(int c);
      if (stop_cyc < 0)
        stop_cyc = c;
    endfunction

    // The old data path may frame words out of the new stream until the stop reaches it
    function void add_wild(int n);
      if (!enabled || !locked)
        return;
      for (int i = 0; i < n; i++) begin
        exp_word e = new;
        e.data = '0;
        e.number = last_number + 1 + i;
        e.phase = rx_phase;
        e.run = run;
        e.wild = 1;
        e.optional = 1;
        e.cyc = -1;
        expected.push_back(e);
      end
    endfunction

    function void set_rate(int num, int den, int start_credit, bit no_back_to_back);
      rate_num = num;
      rate_den = den;
      credit = start_credit;
      spaced = no_back_to_back;
    endfunction

    // bit packing
    function void put(logic [63:0] v, int w);
      logic [511:0] x;
      x = 512'(v);
      if (w < 64)
        x = x & ((512'(1) << w) - 1);
      unit_bits = unit_bits | (x << unit_length);
      unit_length += w;
    endfunction

    function logic [63:0] pcie_scramble(logic [63:0] p);
      logic [63:0] l;
      for (int i = 0; i < 64; i++) begin
        l[i] = p[i] ^ tx_lfsr[22];
        tx_lfsr = {tx_lfsr[21:0], 1'b0} ^ (tx_lfsr[22] ? SCRAMBLER_TAPS : 23'h0);
      end
      return l;
    endfunction

    function logic [7:0] pcie_symbol(logic [7:0] p, bit scrambled);
      logic [7:0] l;
      for (int i = 0; i < 8; i++) begin
        l[i] = scrambled ? p[i] ^ tx_lfsr[22] : p[i];
        tx_lfsr = {tx_lfsr[21:0], 1'b0} ^ (tx_lfsr[22] ? SCRAMBLER_TAPS : 23'h0);
      end
      return l;
    endfunction

    // TS1 with random symbols 1-13. Symbols 14 and 15 are a DC-balance symbol, sent raw, or the scrambled
    // identifier, which is sent as the DC-balance value it happens to scramble to, since the lane writes such a
    // symbol raw. plain is the set before scrambling, with such a symbol as the lane must write it.
    function logic [127:0] training_set(output logic [127:0] plain);
      logic [127:0] l;
      logic [7:0] p;
      l[7:0] = pcie_symbol(8'h1E, 0);
      plain[7:0] = 8'h1E;
      for (int s = 1; s < 14; s++) begin
        p = 8'($urandom());
        plain[8 * s +: 8] = p;
        l[8 * s +: 8] = pcie_symbol(p, 1);
      end
      for (int s = 14; s < 16; s++) begin
        if ($urandom_range(3) == 0) begin
          p = $urandom_range(1) ? 8'h20 : 8'hDF;
          l[8 * s +: 8] = pcie_symbol(p, 0);
        end else begin
          l[8 * s +: 8] = pcie_symbol(8'h4A, 1);
          p = l[8 * s +: 8] inside {8'h20, 8'hDF} ? l[8 * s +: 8] : 8'h4A;
        end
        plain[8 * s +: 8] = p;
      end
      return l;
    endfunction

    function logic [63:0] eth_scramble(logic [63:0] p);
      logic [63:0] l;
      for (int i = 0; i < 64; i++) begin
        l[i] = p[i] ^ tx_hist[38] ^ tx_hist[57];
        tx_hist = {tx_hist[56:0], l[i]};
      end
      return l;
    endfunction

    function void eth_history(logic [63:0] l);
      for (int i = 0; i < 64; i++)
        tx_hist = {tx_hist[56:0], l[i]};
    endfunction

    function void serialize(unit_t u);
      tx_unit t;
      logic [127:0] set_plain;
      t = new;
      t.kind = u.kind;
      t.phase = tx_phase;
      t.mode = tx_mode;
      t.first_number = tx_number;
      t.start_bit = bits_in;
      t.done = 0;
      t.first_cyc = -1;
      t.dropped = 0;
      t.header = 2'b00;
      t.nwords = 0;
      t.hdr_bits = 0;
      foreach (t.line[k]) t.line[k] = '0;
      foreach (t.plain[k]) t.plain[k] = '0;
      unit_bits = '0;
      unit_length = 0;

      if (u.kind == U_JUNK) begin
        put(random64(), u.size);
      end else if (u.kind == U_PAD) begin
        int n;
        // Alternate the filler, and in flit mode start it with 0 and end it with 1, so that no lock pattern can
        // form across it with a near miss beside it.
        n = int'((64 + u.size - bits_in % 64) % 64);
        if (tx_mode == 1 && n < 2)
          n += 64;
        for (int i = 0; i < n; i++)
          put(64'(i > 0 && (n - 1 - i) % 2 == 0), 1);
      end else if (u.kind == U_NEAR) begin
        case (tx_mode)
          0: begin
            put(2'b01, 2);
            put(EIEOS_130_WORD, 64);
            put(EIEOS_130_WORD, 64);
          end
          1: begin
            put('0, 64);
            put('1, 64);
          end
          2: begin
            put(2'b01, 2);
            put(am_word(am_code, $urandom_range(255), $urandom_range(255)), 64);
          end
          default: begin
            put(1'b0, 1);
            put(am_word(am_code, $urandom_range(255), $urandom_range(255)), 64);
          end
        endcase
        unit_bits[u.size] = ~unit_bits[u.size];
      end else begin
        case (tx_mode)
          0: begin
            t.hdr_bits = 2;
            t.header = 2'b01;
            t.nwords = 2;
            case (u.kind)
              U_EIEOS: begin
                t.line[0] = EIEOS_130_WORD;
                t.line[1] = EIEOS_130_WORD;
                tx_lfsr = seed;
              end
              U_TS: {t.line[1], t.line[0]} = training_set(set_plain);
              U_SDS: begin
                t.line[0] = SDS_WORD;
                t.line[1] = {8{8'h55}};
                void'(pcie_scramble('0));
                void'(pcie_scramble('0));
              end
              U_DATA: begin
                t.header = 2'b10;
                if (u.given) begin
                  void'(pcie_scramble('0));
                  void'(pcie_scramble('0));
                  t.line[0] = u.payload[63:0];
                  t.line[1] = u.payload[127:64];
                end else begin
                  t.plain[0] = random64();
                  t.line[0] = pcie_scramble(t.plain[0]);
                  t.plain[1] = random64();
                  t.line[1] = pcie_scramble(t.plain[1]);
                end
              end
              U_BAD: begin
                t.header = u.header;
                t.line[0] = pcie_scramble(random64());
                t.line[1] = pcie_scramble(random64());
              end
              U_SKP: t.nwords = 0;
              default: $fatal(1, "unit %s has no 128b/130b form", u.kind.name());
            endcase
            put(t.header, 2);
            if (u.kind == U_SKP) begin
              for (int s = 0; s < u.size - 4; s++)
                put(8'hAA, 8);
              put(8'hE1, 8);
              for (int s = 0; s < 3; s++)
                put($urandom_range(255), 8);
            end else begin
              put(t.line[0], 64);
              put(t.line[1], 64);
            end
          end
          1: begin
            t.nwords = 1;
            case (u.kind)
              U_EIEOS: begin
                t.nwords = 2;
                t.line[0] = '0;
                t.line[1] = '1;
                tx_lfsr = seed;
              end
              U_TS: begin
                t.nwords = 2;
                {t.line[1], t.line[0]} = training_set(set_plain);
              end
              U_SDS: begin
                t.line[0] = SDS_WORD;
                void'(pcie_scramble('0));
              end
              U_DATA: begin
                if (u.given) begin
                  void'(pcie_scramble('0));
                  t.line[0] = u.payload[63:0];
                end else begin
                  t.plain[0] = random64();
                  t.line[0] = pcie_scramble(t.plain[0]);
                end
              end
              U_SKP: t.nwords = 0;
              default: $fatal(1, "unit %s has no flit form", u.kind.name());
            endcase
            if (u.kind == U_SKP) begin
              for (int w = 0; w < u.size - 1; w++)
                put(SKP_WORD, 64);
              put({random64() >> 8, 8'hE1}, 64);
            end else begin
              for (int k = 0; k < t.nwords; k++)
                put(t.line[k], 64);
            end
          end
          2: begin
            t.hdr_bits = 2;
            t.nwords = 1;
            case (u.kind)
              U_AM: begin
                t.header = 2'b01;
                t.line[0] = am_word(am_code, $urandom_range(255), $urandom_range(255));
              end
              U_AM_BAD: begin
                t.header = 2'b01;
                t.line[0] = am_word(am_code ^ 24'h000010, $urandom_range(255), $urandom_range(255));
                eth_history(t.line[0]);
              end
              U_DATA: begin
                t.header = 2'b10;
                if (u.given) begin
                  t.line[0] = u.payload[63:0];
                  eth_history(t.line[0]);
                end else
                  t.line[0] = eth_scramble(random64());
              end
              U_CTRL: begin
                t.header = 2'b01;
                t.line[0] = eth_scramble({random64() >> 8, 8'h1E});
              end
              U_BAD: begin
                t.header = u.header;
                t.line[0] = eth_scramble(random64());
              end
              default: $fatal(1, "unit %s has no 64b/66b form", u.kind.name());
            endcase
            put(t.header, 2);
            put(t.line[0], 64);
          end
          default: begin
            t.hdr_bits = 1;
            t.nwords = 4;
            for (int k = 1; k < 4; k++)
              t.line[k] = random64();
            case (u.kind)
              U_AM: t.line[0] = am_word(am_code, $urandom_range(255), $urandom_range(255));
              U_AM_BAD: t.line[0] = am_word(am_code ^ 24'h000010, $urandom_range(255), $urandom_range(255));
              U_DATA: begin
                t.header = 2'b01;
                t.line[0] = random64();
              end
              U_CTRL: t.line[0] = {random64() >> 8, 8'h1E};
              default: $fatal(1, "unit %s has no 256b/257b form", u.kind.name());
            endcase
            if (u.given)
              for (int k = 0; k < 4; k++)
                t.line[k] = u.payload[64 * k +: 64];
            put(t.header, 1);
            for (int k = 0; k < 4; k++)
              put(t.line[k], 64);
          end
        endcase
      end

      // the PCIe words before scrambling
      if (tx_mode <= 1 && u.kind inside {U_EIEOS, U_TS, U_SDS, U_DATA} && !u.given) begin
        if (u.kind == U_TS)
          {t.plain[1], t.plain[0]} = set_plain;
        else if (u.kind != U_DATA)
          t.plain = t.line;
        if (log_plain)
          for (int k = 0; k < t.nwords; k++) begin
            sent_plain.push_back(t.plain[k]);
            sent_kind.push_back(u.kind);
          end
      end

      t.nbits = unit_length;
      buffer = buffer | (1024'(unit_bits) << buffered);
      buffered += unit_length;
      bits_in += unit_length;
      if (!(u.kind inside {U_JUNK, U_PAD, U_NEAR})) begin
        pending.push_back(t);
        tx_number += t.nwords;
      end
    endfunction

    // Word for pin cycle c, or no valid
    function bit drive(int c, output logic [63:0] word);
      now_cyc = c;
      word = random64();
      while (buffered < 64 && queued.size() > 0)
        serialize(queued.pop_front());
      if (buffered < 64 || (c >= stall_from && c < stall_until)) begin
        last_valid = 0;
        return 0;
      end
      if (credit < rate_den)
        credit += rate_num;
      if (credit < rate_den || (spaced && last_valid)) begin
        last_valid = 0;
        return 0;
      end
      credit -= rate_den;
      last_valid = 1;
      word = buffer[63:0];
      buffer = buffer >> 64;
      buffered -= 64;
      bits_out += 64;
      word_cyc[words_out % 16] = c;
      if (pattern_wait && words_out == pattern_word) begin
        pattern_wait = 0;
        take_pattern(c);
      end
      words_out++;
      receive(c);
      if (loose && enabled)
        free_word(c);
      return 1;
    endfunction

    // A lock on another code's marker writes words off the block grid until a marker of the phase's code
    // moves the lane, so each word received in between may bring one word of any content.
    function void free_word(int c);
      exp_word e = new;
      e.data = '0;
      e.number = -1;
      e.phase = rx_phase;
      e.run = run;
      e.wild = 1;
      e.free = 1;
      e.optional = 1;
      e.cyc = c;
      expected.push_back(e);
    endfunction

    // receiver
    function void rx_sync(int p);
      if (p == rx_phase)
        return;
      rx_phase = p;
      rx_mode = phases.mode[p];
      enabled = phases.enable[p][id];
      start_hi_cyc = phases.start_hi[p];
      locked = 0;
      stop_cyc = -1;
      seen_mark = 0;
      rx.sds_seen = 0;
      last_number = -1;
      run++;
      fall_cyc = -1;
      pattern_wait = 0;
      loose = 0;
      lock_step(now_cyc, -1);
    endfunction

    function void lock_step(int c, int value);
      int i;
      i = lock_step_cyc.size();
      while (i > 0 && lock_step_cyc[i - 1] > c)
        i--;
      lock_step_cyc.insert(i, c);
      lock_step_val.insert(i, value);
    endfunction

    // sts_lock in cycle c: 1, 0, or -1 when unknown
    function int lock_seen(int c);
      for (int i = lock_step_cyc.size() - 1; i >= 0; i--)
        if (lock_step_cyc[i] <= c)
          return lock_step_val[i];
      return -1;
    endfunction

    // A step of sts_lock within a cycle of c, so that a sample of cycle c tells it to the cycle
    function bit lock_step_near(int c);
      foreach (lock_step_cyc[i])
        if ((lock_step_cyc[i] == c || lock_step_cyc[i] == c + 1) && lock_step_val[i] >= 0)
          return 1;
      return 0;
    endfunction

    function void receive(int c);
      while (pending.size() > 0) begin
        tx_unit t;
        t = pending[0];
        if (t.first_cyc < 0 && t.start_bit + 63 < bits_out) begin
          t.first_cyc = c;
          if (t.kind == U_SKP)
            skp_start(t, c);
        end
        while (t.done < t.nwords && t.word_end(t.done) < bits_out) begin
          rx_word(t, t.done, c);
          t.done++;
        end
        if (t.done < t.nwords || t.start_bit + t.nbits > bits_out)
          break;
        rx_end(t, c);
        void'(pending.pop_front());
      end
    endfunction

    // The search sees a pattern with the word V, the second valid word after the one that holds its first bit
    // (the third when that bit is bit 63), and the lane takes it when sts_lock is low 3 cycles after V.
    function void seen_pattern(tx_unit t);
      longint v_word;
      v_word = t.start_bit / 64 + 2 + longint'(t.start_bit % 64 == 63);
      if (v_word < words_out)
        take_pattern(word_cyc[v_word % 16]);
      else begin
        pattern_wait = 1;
        pattern_word = v_word;
      end
    endfunction

    function void take_pattern(int v);
      if (locked || (fall_cyc >= 0 && fall_cyc > v + 3))
        return;
      if (fall_cyc == v + 3)
        boundary_relocks++;
      lock(v);
    endfunction

    function void lock(int v);
      lock_exact = stop_cyc < 0 && (start_hi_cyc < 0 || v > start_hi_cyc);
      lock_step(v + 4, lock_exact ? 1 : -1);
      locked = 1;
      loose = 0;
      run++;
      blocks = 0;
      rx_hist = '0;
      bad_run = 0;
      skp_run = 0;
      am_miss = 0;
      am_pos = 1 % am_spacing;
      loss_slack = -1;
      am_found = 0;
      block_optional = 0;
      rx = new(seed);
      lock_cyc = v;
    endfunction

    // The fault in the word that completes in cycle p drops sts_lock from p + 5, or p + 7 for a misplaced SKP
    // or a missing marker. sts_error pulses in that same cycle, which is when the controller sees the words of
    // pin cycle fall_cyc - 5.
    function void lose(int p, bit exact);
      locked = 0;
      fall_cyc = p + (rx_mode == 1 || rx_mode == 3 ? 7 : 5);
      lock_step(fall_cyc, exact ? 0 : -1);
      phases.predictor[rx_phase].lose(id, fall_cyc - 5, exact);
      if (lock_losses < 16'hFFFF)
        lock_losses++;
    endfunction

    function int limit();
      return loss_limit == 0 ? 1 : loss_limit;
    endfunction

    function logic [63:0] eth_descramble(logic [63:0] w);
      logic [63:0] d;
      for (int i = 0; i < 64; i++) begin
        d[i] = w[i] ^ rx_hist[38] ^ rx_hist[57];
        rx_hist = {rx_hist[56:0], w[i]};
      end
      return d;
    endfunction

    function void count_bad_header();
      if (bad_headers < 16'hFFFF)
        bad_headers++;
    endfunction

    // Header and marker rules at the first word of a block; returns 0 when the block is not written
    function bit block_check(tx_unit t, int c);
      block_mark = 0;
      block_optional = 0;
      case (rx_mode)
        0, 2: begin
          if (t.header == 2'b00 || t.header == 2'b11) begin
            count_bad_header();
            bad_run++;
            if (bad_run >= limit()) begin
              lose(c, 1);
              return 0;
            end
          end else
            bad_run = 0;
        end
        3: begin
          // A lane that took its lock in a drain counts markers from the first block after ctl_stop falls,
          // which the model does not know, so until a marker restarts the count a loss may come up to 2 blocks
          // late, and the block where the count runs out and the next one may still be written.
          if (loss_slack == 0) begin
            loss_slack = -1;
            lose(c, 0);
            return 0;
          end
          if (loss_slack > 0) begin
            loss_slack--;
            block_optional = 1;
            return 1;
          end
          if (t.header == 2'b00 && is_am(t.line[0], am_code)) begin
            am_miss = 0;
            am_found = 1;
            block_mark = 1;
            am_pos = 1 % am_spacing;
            return 1;
          end
          if (am_pos == 0) begin
            am_miss++;
            if (am_miss >= limit() && (am_found || lock_exact)) begin
              lose(c, 1);
              return 0;
            end
            if (am_miss >= limit()) begin
              loss_slack = 1;
              block_optional = 1;
            end
          end
          am_pos = (am_pos + 1) % am_spacing;
        end
        default: ;
      endcase
      return 1;
    endfunction

    function void rx_word(tx_unit t, int k, int c);
      logic [63:0] w;
      rx_sync(t.phase);
      if (!enabled || !locked || t.dropped)
        return;
      if (k == 0 && !block_check(t, c)) begin
        t.dropped = 1;
        return;
      end
      if (k == 0 || rx_mode == 1)
        blocks++;
      w = t.line[k];
      case (rx_mode)
        0, 1: begin
          logic [63:0] d;
          bit fs;
          bit mk;
          // A flit-mode word that completes before v + 2 is skipped after the lock EIEOS and is never written.
          if (rx_mode == 1 && c < lock_cyc + 2) begin
            rx.skip();
            emit(t, k, w, 2'b00, 1, 0, 0, c);
            expected[$].may_start = 0;
          end else begin
            rx.word(rx_mode, seed, t.header, k, w, d, fs, mk);
            emit(t, k, d, rx_mode == 0 ? t.header : 2'b00, rx_mode == 1 || k == 0, fs, mk, c);
          end
        end
        2: begin
          if (t.header == 2'b01 && is_am(w, am_code))
            emit(t, k, w, t.header, 1, 0, 1, c);
          else begin
            logic [63:0] cleared;
            logic [57:0] kept;
            kept = rx_hist;
            rx_hist = '0;
            cleared = eth_descramble(w);
            rx_hist = kept;
            emit(t, k, eth_descramble(w), t.header, 1, 0, 0, c);
            expected[$].has_alt = 1;
            expected[$].alt = cleared;
          end
        end
        default: emit(t, k, w, t.header, k == 0, 0, k == 0 && block_mark, c);
      endcase
    endfunction

    function void rx_end(tx_unit t, int c);
      rx_sync(t.phase);
      if (t.kind == U_AM && t.mode == rx_mode)
        am_cyc[t.phase].push_back(c);
      if (!enabled)
        return;
      // From its second bit a 64b/66b marker holds the 256b/257b lock pattern.
      if (!locked && !loose && rx_mode == 3 && t.mode == 2 && t.kind == U_AM) begin
        loose = 1;
        run++;
      end
      if (!locked) begin
        case (rx_mode)
          0, 1: if (t.kind == U_EIEOS) seen_pattern(t);
          2: if (t.header == 2'b01 && is_am(t.line[0], am_code)) seen_pattern(t);
          default: if (t.header == 2'b00 && is_am(t.line[0], am_code)) seen_pattern(t);
        endcase
        return;
      end
      if (t.kind != U_SKP)
        return;
      rx.skp();
      blocks++;
      if (rx_mode == 0)
        bad_run = 0;
    endfunction

    // A flit-mode SKP is judged at its first word, so that a loss reaches the controller's model in time.
    function void skp_start(tx_unit t, int c);
      rx_sync(t.phase);
      if (!enabled || !locked || rx_mode != 1 || !rx.sds_seen)
        return;
      if (rx.flit_count == 0)
        skp_run = 0;
      else begin
        skp_run++;
        if (skp_run >= limit())
          lose(c, 1);
      end
    endfunction

    function void emit(tx_unit t, int k, logic [63:0] d, logic [1:0] header, bit bs, bit fs, bit mk, int c);
      exp_word e;
      e = new;
      e.data = d;
      e.header = header;
      e.block_start = bs;
      e.flit_start = fs;
      e.marker = mk;
      e.cyc = c;
      e.number = t.first_number + k;
      e.phase = rx_phase;
      e.run = run;
      // The first written block is free up to the third after the lock pattern, and after a lock found in a
      // drain up to the end of the flush.
      e.in_window = blocks <= 3 || c <= start_hi_cyc;
      e.may_start = bs && e.in_window;
      e.optional = (stop_cyc >= 0 && c > stop_cyc) || block_optional;
      e.wild = 0;
      // Words before the lane's first mark leave at once; later ones may wait for the other lanes.
      e.prompt = !seen_mark && !mk;
      if (mk)
        seen_mark = 1;
      expected.push_back(e);
      last_number = e.number;
      if (!e.optional) begin
        phase_last_number[rx_phase] = e.number;
        phases.predictor[rx_phase].note(id, e.number, c, mk);
      end
    endfunction
  endclass

  // Compares every merged row with the lanes' expected words
  class pcs_checker;
    lane_model lanes[LANES];
    phase_table phases;
    int cur_phase;
    bit in_run[LANES];
    int lane_run[LANES];
    int run_first[LANES];
    bit aligned;
    bit end_aligned;
    bit phase_aligned;
    int episode_index;
    int first_aligned_cyc;
    int last_aligned_number;
    logic [24:0] lane_map;
    logic [24:0] next_map;
    bit map_pending;
    int map_deadline;
    int errors;
    int rows;
    int aligned_rows;
    int words;
    int worst_latency;
    int figure_from;
    int figure_to;
    int figure_rows;
    int figure_latency;
    int max_print;
    int give_up;

    function new(phase_table phases);
      this.phases = phases;
      cur_phase = 0;
      errors = 0;
      rows = 0;
      aligned_rows = 0;
      words = 0;
      worst_latency = 0;
      figure_from = -1;
      figure_to = -1;
      figure_rows = 0;
      figure_latency = 0;
      max_print = 40;
      give_up = 500;
      lane_map = LANE_MAP_RESET[24:0];
      map_pending = 0;
      start_phase();
    endfunction

    function void start_phase();
      foreach (in_run[l]) begin
        in_run[l] = 0;
        lane_run[l] = -1;
        run_first[l] = -1;
      end
      aligned = 0;
      end_aligned = 0;
      phase_aligned = 0;
      episode_index = 0;
      first_aligned_cyc = -1;
      last_aligned_number = -1;
    endfunction

    function void error(string msg);
      errors++;
      if (errors <= max_print)
        $display("BENCH ERROR: %s", msg);
      else if (errors == max_print + 1)
        $display("BENCH ERROR: further errors are counted but not printed");
      // Stop a hopeless run early, so that a broken design costs little time
      if (errors == give_up) begin
        $display("BENCH FAIL: %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    static function int slot_lane(logic [24:0] map, int j);
      return int'(map[3 * j +: 3] ^ (map[24] ? 3'd7 : 3'd0));
    endfunction

    function void set_map(logic [24:0] map, int deadline);
      next_map = map;
      map_pending = 1;
      map_deadline = deadline;
    endfunction

    static function bit fits(exp_word e, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk);
      return e.header == h && e.block_start == bs && e.marker == mk && e.data == d && e.flit_start == fs;
    endfunction

    // A word within the lane's run
    function bit match(int l, exp_word e, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk);
      return e.wild || fits(e, d, h, bs, fs, mk);
    endfunction

    // The first word of a run: the expected word, or one that differs only by its 64b/66b descrambler history
    function bit starts(exp_word e, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk);
      return e.wild || fits(e, d, h, bs, fs, mk) ||
             (e.has_alt && e.alt == d && e.header == h && e.block_start == bs && e.flit_start == fs && e.marker == mk);
    endfunction

    // A word that opens a run of the next phase, past the current phase's words
    function bit opens_next_phase(int l, int i, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk);
      lane_model m;
      m = lanes[l];
      while (i < m.expected.size() && m.expected[i].phase <= cur_phase)
        i++;
      if (i < m.expected.size() && m.expected[i].free)
        return 1;
      for (int n = 0; n < 64 && i < m.expected.size(); n++, i++)
        if (!m.expected[i].wild && starts(m.expected[i], d, h, bs, fs, mk))
          return 1;
      return 0;
    endfunction

    // Names an expected word that a wrong word equals once descrambled against a cleared history
    function string explain(int l, logic [63:0] d);
      lane_model m;
      m = lanes[l];
      for (int i = 0; i < m.expected.size() && i < 64; i++)
        if (m.expected[i].has_alt && m.expected[i].alt == d && m.expected[i].alt != m.expected[i].data)
          return $sformatf(" (the word is number %0d, expected %h, descrambled against a cleared history)",
                           m.expected[i].number, m.expected[i].data);
      return "";
    endfunction

    // A delivered word that ends a stretch of free words: one of the next expected words that are not free
    function bit ends_free(int l, int i, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk);
      lane_model m;
      m = lanes[l];
      while (i < m.expected.size() && m.expected[i].free)
        i++;
      for (int n = 0; n < 16 && i < m.expected.size(); n++, i++)
        if (!m.expected[i].wild && starts(m.expected[i], d, h, bs, fs, mk))
          return 1;
      return 0;
    endfunction

    // Index of the expected word that a delivered word is, -1 when it fits none, -2 when it starts the next phase
    function int find(int l, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk, output string why);
      int first;
      lane_model m;
      bit active;
      int run_id;
      int i;
      m = lanes[l];
      active = in_run[l];
      run_id = lane_run[l];
      i = 0;
      why = "";
      first = -1;
      forever begin
        exp_word e;
        if (i >= m.expected.size()) begin
          why = "no word is expected from this lane";
          return -1;
        end
        e = m.expected[i];
        if (e.phase < cur_phase) begin
          i++;
          continue;
        end
        if (e.phase > cur_phase)
          return -2;
        if (e.free) begin
          if (!ends_free(l, i, d, h, bs, fs, mk))
            return i;
          while (i < m.expected.size() && m.expected[i].free)
            i++;
          active = 0;
          continue;
        end
        if (active && e.run != run_id)
          active = 0;
        if (!active) begin
          if (e.in_window || e.optional) begin
            if (!e.wild && (e.may_start || e.optional) && starts(e, d, h, bs, fs, mk))
              return i;
            if (first < 0 && e.may_start)
              first = i;
            i++;
            continue;
          end
          if (opens_next_phase(l, i, d, h, bs, fs, mk))
            return -2;
          why = $sformatf("the lane's run should have started by %s", e.show());
          if (first >= 0)
            why = {why, $sformatf(", first candidate %s", m.expected[first].show())};
          why = {why, explain(l, d)};
          return -1;
        end
        if (e.wild) begin
          if (opens_next_phase(l, i, d, h, bs, fs, mk))
            return -2;
          return i;
        end
        if (match(l, e, d, h, bs, fs, mk))
          return i;
        if (e.optional) begin
          while (i < m.expected.size() && m.expected[i].phase == cur_phase && m.expected[i].run == run_id &&
                 m.expected[i].optional)
            i++;
          active = 0;
          continue;
        end
        if (opens_next_phase(l, i, d, h, bs, fs, mk))
          return -2;
        why = {$sformatf("expected %s", e.show()), explain(l, d)};
        return -1;
      end
    endfunction

    // The delivered word is expected word i, and the words before it were not written
    function exp_word commit(int l, int i, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk);
      exp_word e;
      lane_model m;
      m = lanes[l];
      e = m.expected[i];
      for (int n = 0; n <= i; n++)
        void'(m.expected.pop_front());
      if (!in_run[l] || lane_run[l] != e.run)
        run_first[l] = e.number;
      in_run[l] = 1;
      lane_run[l] = e.run;
      return e;
    endfunction

    // After a mismatch, look ahead for the word so that one fault is reported once
    function exp_word resync(int l, logic [63:0] d, logic [1:0] h, bit bs, bit fs, bit mk);
      lane_model m;
      m = lanes[l];
      for (int i = 0; i < m.expected.size() && i < 400; i++) begin
        if (m.expected[i].phase != cur_phase || m.expected[i].wild)
          continue;
        if (starts(m.expected[i], d, h, bs, fs, mk)) begin
          if (i > 0 && !m.expected[i - 1].may_start)
            error($sformatf("lane %0d: %0d expected words were skipped before %s", l, i, m.expected[i].show()));
          return commit(l, i, d, h, bs, fs, mk);
        end
      end
      return null;
    endfunction

    function bit row_fits(logic [24:0] map, logic [7:0] lv, logic [511:0] data, logic [15:0] hdr,
                          logic [7:0] bs, logic [7:0] fs, logic [7:0] mk);
      string why;
      for (int j = 0; j < LANES; j++) begin
        int l;
        if (!lv[j])
          continue;
        l = slot_lane(map, j);
        if (!phases.enable[cur_phase][l])
          return 0;
        if (find(l, data[64 * j +: 64], hdr[2 * j +: 2], bs[j], fs[j], mk[j], why) < 0)
          return 0;
      end
      return 1;
    endfunction

    function void row(int out_cycle, bit al, logic [7:0] lv, logic [511:0] data, logic [15:0] hdr,
                      logic [7:0] bs, logic [7:0] fs, logic [7:0] mk);
      logic [24:0] map;
      logic [7:0] want;
      exp_word got[LANES];
      deskew_predictor predictor;
      int number;
      int newest;
      int latency;
      bit got_any;

      for (int j = 0; j < LANES; j++)
        if (!lv[j] && (hdr[2 * j +: 2] != 0 || bs[j] || fs[j] || mk[j]))
          error($sformatf("cycle %0d: slot %0d has no word but its flags are hdr %b bs %0b fs %0b mk %0b", out_cycle, j,
                          hdr[2 * j +: 2], bs[j], fs[j], mk[j]));
      if (lv == 0)
        return;
      rows++;

      map = lane_map;
      if (map_pending) begin
        if (row_fits(lane_map, lv, data, hdr, bs, fs, mk)) begin
          if (out_cycle > map_deadline)
            error($sformatf("cycle %0d: row still follows the old LANE_MAP %h", out_cycle, lane_map));
        end else if (row_fits(next_map, lv, data, hdr, bs, fs, mk)) begin
          lane_map = next_map;
          map_pending = 0;
          map = lane_map;
        end
      end

      for (int j = 0; j < LANES; j++) begin
        int l;
        int i;
        string why;
        got[j] = null;
        if (!lv[j])
          continue;
        l = slot_lane(map, j);
        words++;
        while (!phases.enable[cur_phase][l] && cur_phase < phases.last &&
               opens_next_phase(l, 0, data[64 * j +: 64], hdr[2 * j +: 2], bs[j], fs[j], mk[j]))
          close_phase(out_cycle, 0);
        if (!phases.enable[cur_phase][l]) begin
          error($sformatf("cycle %0d: slot %0d carries disabled lane %0d", out_cycle, j, l));
          continue;
        end
        for (int n = 0; n < 8; n++) begin
          i = find(l, data[64 * j +: 64], hdr[2 * j +: 2], bs[j], fs[j], mk[j], why);
          if (i != -2)
            break;
          close_phase(out_cycle, 0);
        end
        if (i >= 0)
          got[j] = commit(l, i, data[64 * j +: 64], hdr[2 * j +: 2], bs[j], fs[j], mk[j]);
        else begin
          error($sformatf("cycle %0d: slot %0d lane %0d %s row: unexpected word %h hdr %b bs %0b fs %0b mk %0b, %s",
                          out_cycle, j, l, al ? "aligned" : "pre-alignment", data[64 * j +: 64], hdr[2 * j +: 2], bs[j],
                          fs[j], mk[j], why));
          got[j] = resync(l, data[64 * j +: 64], hdr[2 * j +: 2], bs[j], fs[j], mk[j]);
        end
      end

      predictor = phases.predictor[cur_phase];
      while (!aligned && episode_index < predictor.episodes.size() &&
             predictor.episodes[episode_index].first_row_cyc < 0 && predictor.episodes[episode_index].end_cyc >= 0)
        episode_index++;
      got_any = 0;
      foreach (got[j])
        if (got[j] != null)
          got_any = 1;
      if (al) begin
        aligned_rows++;
        want = 0;
        for (int j = 0; j < LANES; j++)
          want[j] = phases.enable[cur_phase][slot_lane(map, j)];
        if (lv != want)
          error($sformatf("cycle %0d: aligned row has lane valids %b, enabled slots are %b", out_cycle, lv, want));
        number = -1;
        newest = -1;
        foreach (got[j]) begin
          if (got[j] == null)
            continue;
          if (number < 0)
            number = got[j].number;
          else if (got[j].number != number)
            error($sformatf("cycle %0d: aligned row mixes number %0d (slot %0d) with number %0d", out_cycle,
                            got[j].number, j, number));
          if (got[j].wild)
            newest = 1 << 30;
          else if (got[j].cyc > newest && newest < (1 << 30))
            newest = got[j].cyc;
          if (!aligned && !got[j].wild && !got[j].marker)
            error($sformatf("cycle %0d: first aligned row, slot %0d is not a mark (%s)", out_cycle, j, got[j].show()));
        end
        if (!aligned) begin
          if (episode_index >= predictor.episodes.size())
            error($sformatf("cycle %0d: aligned row at number %0d, but no mark generation is within the skew limit",
                            out_cycle, number));
          else begin
            episode ep;
            ep = predictor.episodes[episode_index];
            if (number != ep.number)
              error($sformatf("cycle %0d: first aligned row is number %0d, expected number %0d (skew %0d words)",
                              out_cycle, number, ep.number, ep.skew));
            else if (out_cycle != ep.first_row_cyc + LATENCY_MIN)
              error($sformatf("cycle %0d: first aligned row number %0d, expected in cycle %0d", out_cycle, number,
                              ep.first_row_cyc + LATENCY_MIN));
          end
          if (!phase_aligned) begin
            phase_aligned = 1;
            first_aligned_cyc = out_cycle;
          end
        end
        if (episode_index < predictor.episodes.size() && predictor.episodes[episode_index].end_cyc >= 0 &&
            out_cycle >= predictor.episodes[episode_index].end_cyc + LATENCY_MIN)
          error($sformatf("cycle %0d: aligned row number %0d after the %s of pin cycle %0d", out_cycle, number,
                          predictor.episodes[episode_index].cause, predictor.episodes[episode_index].end_cyc));
        last_aligned_number = number;
        if (newest >= 0 && newest < (1 << 30)) begin
          latency = out_cycle - newest;
          if (latency < LATENCY_MIN ||
              (latency > LATENCY_MAX && predictor.worst_failed_skew < 0)) begin
            string pins;
            pins = "";
            foreach (got[j])
              if (got[j] != null)
                pins = {pins, $sformatf(" %0d", got[j].cyc)};
            error($sformatf("cycle %0d: aligned row number %0d latency %0d cycles, outside %0d to %0d (pin cycles%s)",
                            out_cycle, number, latency, LATENCY_MIN, LATENCY_MAX, pins));
          end
          if (latency > worst_latency)
            worst_latency = latency;
          if (out_cycle >= figure_from && out_cycle < figure_to) begin
            figure_rows++;
            if (latency > figure_latency)
              figure_latency = latency;
          end
        end
      end else begin
        if (aligned) begin
          if (episode_index < predictor.episodes.size() && predictor.episodes[episode_index].end_cyc >= 0) begin
            episode ep;
            ep = predictor.episodes[episode_index];
            if (ep.first_pre_cyc < 0 || out_cycle != ep.first_pre_cyc + LATENCY_MIN)
              error($sformatf("cycle %0d: pre-alignment row, expected first in cycle %0d after the %s of pin cycle %0d",
                              out_cycle, ep.first_pre_cyc + LATENCY_MIN, ep.cause, ep.end_cyc));
            if (last_aligned_number != ep.last_row)
              error($sformatf("cycle %0d: aligned rows ended at number %0d, expected at number %0d before the %s",
                              out_cycle, last_aligned_number, ep.last_row, ep.cause));
            episode_index++;
          end else
            error($sformatf("cycle %0d: pre-alignment row after alignment without a cause", out_cycle));
        end
        foreach (got[j]) begin
          if (got[j] == null || got[j].wild)
            continue;
          if (episode_index < predictor.episodes.size() && got[j].number >= predictor.episodes[episode_index].number)
            error($sformatf("cycle %0d: slot %0d word number %0d came out before alignment, lanes align at %0d",
                            out_cycle, j, got[j].number, predictor.episodes[episode_index].number));
          if (episode_index > 0 && got[j].number <= predictor.episodes[episode_index - 1].last_row)
            error($sformatf("cycle %0d: slot %0d word number %0d came out unaligned, aligned rows ran to number %0d",
                            out_cycle, j, got[j].number, predictor.episodes[episode_index - 1].last_row));
          latency = out_cycle - got[j].cyc;
          if (latency < LATENCY_MIN || (got[j].prompt && !got[j].optional && latency > LATENCY_MAX))
            error($sformatf("cycle %0d: pre-alignment word %s latency %0d cycles", out_cycle, got[j].show(), latency));
        end
      end
      aligned = al;
      if (al)
        end_aligned = 1;
      else if (got_any)
        end_aligned = 0;
    endfunction

    // End of a phase at a flush, a reset or the end of a run; reason 2 is a reset
    function void close_phase(int out_cycle, int reason);
      deskew_predictor predictor;
      int full_row;
      int lost;
      predictor = phases.predictor[cur_phase];
      if (reason != 2) begin
        if (predictor.align_number >= 0 && !phase_aligned && out_cycle - predictor.align_cyc > 40)
          error($sformatf("phase %0d: lanes paired at number %0d (skew %0d words, cycle %0d), no aligned row came out",
                          cur_phase, predictor.align_number, predictor.align_skew, predictor.align_cyc));
        full_row = 1 << 30;
        for (int l = 0; l < LANES; l++)
          if (phases.enable[cur_phase][l]) begin
            if (!lanes[l].phase_last_number.exists(cur_phase))
              full_row = -1;
            else if (lanes[l].phase_last_number[cur_phase] < full_row)
              full_row = lanes[l].phase_last_number[cur_phase];
          end
        for (int l = 0; l < LANES; l++) begin
          int held;
          lost = 0;
          held = 1 << 30;
          foreach (lanes[l].expected[i]) begin
            exp_word e;
            e = lanes[l].expected[i];
            if (e.phase != cur_phase)
              continue;
            if (e.marker && e.number < held)
              held = e.number;
            if (e.optional || e.wild)
              continue;
            if (e.in_window && !(in_run[l] && lane_run[l] == e.run))
              continue;
            // The drain drops words past the last full aligned row.
            if (phase_aligned && end_aligned && e.number > full_row)
              continue;
            if (!end_aligned && e.number >= held)
              continue;
            lost++;
            if (lost == 1)
              error($sformatf("cycle %0d: phase %0d closed (%s, last full row number %0d), lane %0d never delivered %s",
                              out_cycle, cur_phase, end_aligned ? "aligned" : "pre-alignment", full_row, l, e.show()));
          end
          if (lost > 1)
            error($sformatf("lane %0d: %0d words of phase %0d were never delivered", l, lost, cur_phase));
        end
      end
      foreach (lanes[l])
        while (lanes[l].expected.size() > 0 && lanes[l].expected[0].phase <= cur_phase)
          void'(lanes[l].expected.pop_front());
      cur_phase++;
      start_phase();
    endfunction

    function void close_through(int p, int out_cycle, int reason);
      while (cur_phase <= p)
        close_phase(out_cycle, reason);
    endfunction
  endclass

endpackage
