// Self-checking top-level testbench of Threadfin-PCS
module threadfin_pcs_tb;
  import threadfin_pcs_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] phy_data = '0;
  logic [7:0] phy_valid = '0;
  logic out_valid;
  logic out_aligned;
  logic [7:0] out_lane_valid;
  logic [511:0] out_data;
  logic [15:0] out_header;
  logic [7:0] out_block_start;
  logic [7:0] out_flit_start;
  logic [7:0] out_marker;
  logic cfg_req_valid = 1'b0;
  logic [31:0] cfg_req_data = '0;
  logic cfg_req_ready;
  logic cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;
  logic cfg_rsp_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  threadfin_pcs dut (
    .clk(clk),
    .rst_n(rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .out_valid(out_valid),
    .out_aligned(out_aligned),
    .out_lane_valid(out_lane_valid),
    .out_data(out_data),
    .out_header(out_header),
    .out_block_start(out_block_start),
    .out_flit_start(out_flit_start),
    .out_marker(out_marker),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_ready(cfg_rsp_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam int GAP = 100;
  localparam int HOLD = 16;
  localparam int WILD_WORDS = 12;
  localparam int RELOCK_LIMIT = 4096;

  phase_table phases;
  lane_model lanes[LANES];
  pcs_checker scoreboard;

  int cyc = 0;
  int max_cycles = 60000;
  int test_start = 0;
  int words_from = 0;
  string test = "workload";
  string test_list = "workload";

  // reset, driven by the tick from a schedule
  // The first reset is the 16 cycles that the integration notes ask for at power-up, unless
  // +reset_cycles gives another length.
  int reset_at = 0;
  int reset_len = 16;
  int low_run = 0;
  int high_run = 0;
  int last_low = 0;
  bit reset_idle = 0;

  // control outputs around a reset, by pin cycle from probe_from
  int probe_from = -100;
  logic [4:0] probe[8];

  // configuration streams
  bit request_last = 1'b0;
  int response_length = 0;
  bit packet_open = 1'b0;
  int packet_left = 0;
  int packet_last_cyc = 0;
  int response_hold_until = 0;
  logic [31:0] responses[$];
  int response_cyc[$];
  bit response_stalled = 1'b0;
  logic [31:0] response_stalled_data = '0;
  int tag = 1;

  // register mirror
  logic [31:0] top_reg[8];
  logic [31:0] part_reg[4][10];

  // protocol switch
  bit switch_armed = 1'b0;
  bit switch_at_once = 1'b0;
  int next_mode = 1;
  logic [7:0] next_enable = 8'hFF;
  int switch_hold = HOLD;
  int switch_cycle = -1;
  int switch_cut_at = -1;
  bit switch_cut_done = 1'b0;
  int switch_phase = 0;
  int switch_close_at = -1;
  int early_spacing = 80;
  int early_periods = 3;
  int early_skew[LANES];
  int early_gap = 0;

  int cut_all_at = -1;
  int worst_relock = -1;
  bit relock_figure = 0;
  int reset_phase = 0;

  // retraining after a MODE write: the partner's stream and the words checked against it
  int retrain_start = 0;
  int retrain_lead = 0;
  int retrain_checked = 240;
  bit retrain_watch = 0;
  bit retrain_after_sds = 0;
  int retrain_index = 0;
  logic [63:0] retrain_pre[LANES][$];
  int retrain_data_seen[LANES];
  int ts_words = 0;
  int ts_wrong = 0;
  int data_words = 0;
  int data_wrong = 0;
  int other_wrong = 0;
  int ones_first = 0;

  // lane 0 bad header count by pin cycle, for the counter read
  int bad_count_cyc[$];
  int bad_count_val[$];

  // stall of chosen lanes for a window of pin cycles
  function automatic void stall(logic [7:0] mask, int from, int to_cycle);
    foreach (lanes[l])
      if (mask[l]) begin
        lanes[l].stall_from = from;
        lanes[l].stall_until = to_cycle;
      end
  endfunction

  function automatic void fail(string msg);
    scoreboard.error(msg);
  endfunction

  function automatic void finish_now();
    if (scoreboard.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
    $finish;
  endfunction

  function automatic void reset_mirror();
    top_reg[0] = ID_RESET;
    top_reg[1] = MODE_RESET;
    top_reg[2] = LANE_ENABLE_RESET;
    top_reg[3] = LANE_MAP_RESET;
    top_reg[4] = 0;
    top_reg[5] = 0;
    top_reg[6] = 0;
    top_reg[7] = SKEW_WORDS;
    for (int p = 0; p < 4; p++) begin
      part_reg[p][0] = SEED0_RESET;
      part_reg[p][1] = SEED1_RESET;
      part_reg[p][2] = AM_CODE_RESET;
      part_reg[p][3] = AM_SPACING_RESET;
      part_reg[p][4] = LOSS_LIMIT_RESET;
      for (int a = 5; a < 10; a++)
        part_reg[p][a] = 0;
    end
  endfunction

  // Phase switch at the acceptance of a MODE or LANE_ENABLE packet
  function automatic void packet_accepted(int n);
    if (!switch_armed)
      return;
    switch_armed = 0;
    switch_cycle = n;
    if (switch_at_once)
      $display("cycle %0d: switch to mode %0d, lane enables %b, new stream from the next cycle", n, next_mode,
               next_enable);
    else
      $display("cycle %0d: switch to mode %0d, lane enables %b", n, next_mode, next_enable);
    foreach (lanes[l])
      lanes[l].stop(n);
    if (switch_at_once) begin
      foreach (lanes[l]) begin
        lanes[l].cut();
        lanes[l].add_wild(WILD_WORDS);
      end
      switch_phase = phases.add(next_mode, next_enable, n + 64);
      foreach (lanes[l])
        lanes[l].new_phase(switch_phase);
      early_stream(n);
      switch_cut_done = 1;
      switch_close_at = n + 200;
    end else
      switch_cut_at = n + 1 + switch_hold;
  endfunction

  // The new stream starts with a marker on lane 0 in the cycle after the packet. A flit stream starts with
  // EIEOS early_gap cycles later instead (0 unless +early_gap is given). The training runs on well past the
  // flush, so that SDS is written.
  function automatic void early_stream(int n);
    if (retrain_start > 0) begin
      retrain_stream(n);
      return;
    end
    if (next_mode == 1) begin
      foreach (lanes[l]) begin
        lanes[l].set_rate(1, 1, 0, 0);
        lanes[l].push_junk(early_skew[l] * 64 + $urandom_range(63));
      end
      stall(8'hFF, n + 1, n + 1 + early_gap);
      pcie_training(1, 33, 0);
      pcie_data(1400, 24);
      return;
    end
    foreach (lanes[l]) begin
      lanes[l].set_rate(83, 100, l == 0 ? 100 : $urandom_range(99), 0);
      lanes[l].push_junk(early_skew[l] * 64);
    end
    eth_stream(next_mode, early_periods, early_spacing, 50);
  endfunction

  // The partner retrains after the packet of cycle n. Lane 0's lock EIEOS starts in the word at the pins in
  // cycle n + retrain_start and every other lane's up to two words later, each at a random bit offset. With
  // retrain_lead above 0 an EIEOS and that many TS1 go ahead of it on the same boundary.
  function automatic void retrain_stream(int n);
    int step;
    step = next_mode == 0 ? 2 : 1;
    foreach (lanes[l]) begin
      int at;
      int first;
      int offset;
      at = n + retrain_start + (l == 0 ? 0 : step * $urandom_range(2));
      first = n + 1 + int'(step == 2 && lanes[l].last_valid);
      first += (at - first) % step;
      // In 128b/130b the lane keeps a word every other cycle, from cycle first on.
      lanes[l].set_rate(1, step, 1 - (first - n - 1), step == 2);
      offset = retrain_lead > 0 ? $urandom_range(1, 62) : $urandom_range(63);
      lanes[l].push_junk(64 * ((at - first) / step) + offset);
      lanes[l].sent_plain.delete();
      lanes[l].sent_kind.delete();
      lanes[l].log_plain = 1;
      retrain_pre[l].delete();
      retrain_data_seen[l] = 0;
    end
    if (retrain_lead > 0) begin
      push_all(unit(U_EIEOS));
      repeat (retrain_lead) push_all(unit(U_TS));
    end
    push_all(unit(U_EIEOS));
    repeat (8) push_all(unit(U_TS));
    push_all(unit(U_SDS));
    // enough data to run on past the next packet
    if (next_mode == 0)
      pcie_data(retrain_checked / 2 + 500, 16);
    else
      pcie_data(retrain_checked + 1000, 24);
    retrain_watch = 1;
    retrain_after_sds = 0;
    retrain_index = 0;
  endfunction

  function automatic int retrain_least();
    int least;
    least = retrain_data_seen[0];
    foreach (retrain_data_seen[l])
      if (retrain_data_seen[l] < least)
        least = retrain_data_seen[l];
    return least;
  endfunction

  function automatic int sds_at(int l);
    foreach (lanes[l].sent_kind[i])
      if (lanes[l].sent_kind[i] == U_SDS)
        return i;
    return -1;
  endfunction

  // Words of the retraining against what the partner sent before scrambling. Pre-alignment words after the
  // packet are the lane's training-set words up to SDS, which is held for the first aligned row, and each
  // aligned row after that carries the next word of every lane. Aligned rows without marks are the drain.
  function automatic void retrain_row(int n, bit al, logic [7:0] lv, logic [511:0] data, logic [7:0] mk);
    if (!retrain_watch || lv == 0)
      return;
    if (!al) begin
      if (!retrain_after_sds)
        for (int j = 0; j < LANES; j++)
          if (lv[j])
            retrain_pre[pcs_checker::slot_lane(scoreboard.lane_map, j)].push_back(data[64 * j +: 64]);
      return;
    end

    if (!retrain_after_sds) begin
      if ((mk & lv) != lv)
        return;
      retrain_after_sds = 1;
      for (int j = 0; j < LANES; j++) begin
        int l;
        int at;
        int count;
        if (!lv[j])
          continue;
        l = pcs_checker::slot_lane(scoreboard.lane_map, j);
        at = sds_at(l);
        count = retrain_pre[l].size();
        if (data[64 * j +: 64] !== SDS_WORD) begin
          other_wrong++;
          fail($sformatf("cycle %0d: lane %0d mark row word %h is not SDS", n, l, data[64 * j +: 64]));
        end
        if (at < 0 || count > at) begin
          other_wrong++;
          fail($sformatf("cycle %0d: lane %0d delivered %0d words before SDS, the partner sent %0d", n, l, count, at));
          continue;
        end
        if (count > 0 && lanes[l].sent_kind[at - count] == U_EIEOS && lanes[l].sent_plain[at - count] == '1) begin
          ones_first++;
          $display("cycle %0d: lane %0d first word after the relock is the all-ones word of an EIEOS, delivered as %h",
                   n, l, retrain_pre[l][0]);
        end
        foreach (retrain_pre[l][i]) begin
          logic [63:0] want;
          want = lanes[l].sent_plain[at - count + i];
          ts_words++;
          if (retrain_pre[l][i] !== want) begin
            ts_wrong++;
            fail($sformatf("lane %0d training-set word %0d of %0d before SDS is %h, the partner sent %h", l,
                           count - i, count, retrain_pre[l][i], want));
          end
        end
      end
      return;
    end

    for (int j = 0; j < LANES; j++) begin
      int l;
      int i;
      logic [63:0] want;
      if (!lv[j])
        continue;
      l = pcs_checker::slot_lane(scoreboard.lane_map, j);
      i = sds_at(l) + 1 + retrain_index;
      if (i >= lanes[l].sent_plain.size() || retrain_data_seen[l] >= retrain_checked)
        continue;
      want = lanes[l].sent_plain[i];
      if (lanes[l].sent_kind[i] == U_DATA) begin
        retrain_data_seen[l]++;
        data_words++;
        if (data[64 * j +: 64] !== want)
          data_wrong++;
      end else if (data[64 * j +: 64] !== want)
        other_wrong++;
      if (data[64 * j +: 64] !== want)
        fail($sformatf("cycle %0d: lane %0d word %0d after SDS is %h, the partner sent %h", n, l, retrain_index + 1,
                       data[64 * j +: 64], want));
    end
    retrain_index++;
  endfunction

  // Tasks drive the request stream 0.1 ns after the edge and read the ready sampled at the falling edge.
  // Under Verilator a nonblocking drive from a task straight after the edge reaches the design at that same
  // edge, which is a race.
  logic req_ready_seen;
  always @(negedge clk)
    req_ready_seen <= cfg_req_ready;

  always @(posedge clk) begin : tick
    int n;
    bit quiet;
    logic [511:0] d;
    logic [7:0] v;
    n = cyc;
    cyc <= cyc + 1;

    if (n - test_start > max_cycles) begin
      fail($sformatf("watchdog: test %s passed %0d cycles", test, max_cycles));
      finish_now();
    end

    // reset window at the pin
    // Outputs are judged from the second cycle of a reset and for the three cycles after it rises. The
    // block stretches a reset of one cycle to two, so that one keeps them low for a fourth cycle.
    if (rst_n === 1'b0) begin
      low_run++;
      high_run = 0;
    end else begin
      high_run++;
      if (low_run > 0)
        last_low = low_run;
      low_run = 0;
    end
    quiet = (rst_n === 1'b0 && low_run >= 2) || (rst_n === 1'b1 && high_run <= 3 + int'(last_low == 1));
    if (n >= probe_from && n < probe_from + 8)
      probe[n - probe_from] = {cfg_req_valid, cfg_req_ready, cfg_rsp_valid, cfg_rsp_ready, out_valid};
    if (n == reset_at + 2 && n > 2) begin
      scoreboard.close_through(phases.last - 1, n, 2);
      scoreboard.lane_map = LANE_MAP_RESET[24:0];
      scoreboard.map_pending = 0;
    end

    if (n >= 2) begin
      if (quiet) begin
        if (out_valid !== 1'b0 || cfg_req_ready !== 1'b0 || cfg_rsp_valid !== 1'b0)
          fail($sformatf("cycle %0d: reset window, out_valid %b cfg_req_ready %b cfg_rsp_valid %b", n, out_valid,
                         cfg_req_ready, cfg_rsp_valid));
        else if ({out_aligned, out_lane_valid, out_header, out_block_start, out_flit_start, out_marker} !== '0)
          fail($sformatf("cycle %0d: reset window, row flags aligned %b lanes %b hdr %h bs %b fs %b mk %b", n,
                         out_aligned, out_lane_valid, out_header, out_block_start, out_flit_start, out_marker));
      end else begin
        if ($isunknown({out_valid, out_aligned, out_lane_valid, out_header, out_block_start, out_flit_start,
                        out_marker, cfg_req_ready, cfg_rsp_valid}))
          fail($sformatf("cycle %0d: unknown value on a control output", n));
        if (out_valid !== |out_lane_valid)
          fail($sformatf("cycle %0d: out_valid %b with out_lane_valid %b", n, out_valid, out_lane_valid));
        scoreboard.row(n, out_aligned, out_lane_valid, out_data, out_header, out_block_start, out_flit_start,
                       out_marker);
        retrain_row(n, out_aligned, out_lane_valid, out_data, out_marker);
      end
    end

    // response stream
    if (response_stalled && rst_n === 1'b1 && (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== response_stalled_data))
      fail($sformatf("cycle %0d: response word %h was withdrawn or changed before it was accepted", n,
                     response_stalled_data));
    response_stalled = !quiet && rst_n === 1'b1 && cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b0;
    response_stalled_data = cfg_rsp_data;
    if (!quiet && n >= 2 && cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1) begin
      responses.push_back(cfg_rsp_data);
      response_cyc.push_back(n);
      if (packet_open) begin
        packet_left--;
        if (packet_left == 0)
          packet_open = 0;
      end
    end
    if (packet_open && n > packet_last_cyc && cfg_req_ready === 1'b1)
      fail($sformatf("cycle %0d: cfg_req_ready is high while the response to the packet of cycle %0d is pending", n,
                     packet_last_cyc));
    if (!quiet && cfg_req_valid && cfg_req_ready === 1'b1 && request_last) begin
      packet_open = response_length > 0;
      packet_left = response_length;
      packet_last_cyc = n;
      packet_accepted(n);
    end
    cfg_rsp_ready <= n + 1 >= response_hold_until;

    // scheduled events for the next pin cycle
    rst_n <= !(n + 1 >= reset_at && n + 1 < reset_at + reset_len);
    if (n + 1 == reset_at && n > 0) begin
      int p;
      reset_mirror();
      p = phases.add(1, 8'hFF, -1);
      reset_phase = p;
      foreach (lanes[l]) begin
        lanes[l].reset();
        lanes[l].new_phase(p);
        if (!reset_idle)
          lanes[l].push_junk(64 * (reset_len + 8));
      end
      packet_open = 0;
      switch_armed = 0;
      switch_cut_at = -1;
    end
    if (n + 1 == switch_cut_at) begin
      foreach (lanes[l])
        lanes[l].cut();
      switch_phase = phases.add(next_mode, next_enable, -1);
      foreach (lanes[l])
        lanes[l].new_phase(switch_phase);
      switch_cut_done = 1;
      switch_close_at = n + 200;
    end
    if (n == switch_close_at && scoreboard.cur_phase < switch_phase)
      scoreboard.close_through(switch_phase - 1, n, 1);
    if (n + 1 == cut_all_at)
      foreach (lanes[l])
        lanes[l].cut();

    foreach (lanes[l]) begin
      logic [63:0] w;
      v[l] = lanes[l].drive(n + 1, w);
      d[64 * l +: 64] = w;
    end
    phy_data <= d;
    phy_valid <= v;
    phases.predictor[lanes[0].rx_phase].evaluate(n + 1);
    if (bad_count_val.size() == 0 || bad_count_val[$] != lanes[0].bad_headers) begin
      bad_count_cyc.push_back(n + 1);
      bad_count_val.push_back(lanes[0].bad_headers);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(int c);
    while (cyc < c)
      @(posedge clk);
  endtask

  // configuration packets
  task automatic cfg_send(logic [31:0] words[$], int rsp_len);
    int start;
    for (int i = 0; i < words.size(); i++) begin
      cfg_req_valid <= #0.1 1'b1;
      cfg_req_data <= #0.1 words[i];
      request_last <= #0.1 i == words.size() - 1;
      if (i == words.size() - 1)
        response_length <= #0.1 rsp_len;
      start = cyc;
      do begin
        @(posedge clk);
        if (cyc - start > 3000) begin
          fail($sformatf("cycle %0d: request word %h was never accepted", cyc, words[i]));
          cfg_req_valid <= #0.1 1'b0;
          return;
        end
      end while (req_ready_seen !== 1'b1 || rst_n !== 1'b1);
    end
    cfg_req_valid <= #0.1 1'b0;
    request_last <= #0.1 1'b0;
  endtask

  task automatic cfg_receive(int count, output logic [31:0] words[$]);
    int start;
    start = cyc;
    words.delete();
    while (responses.size() < count) begin
      @(posedge clk);
      if (cyc - start > 3000) begin
        fail($sformatf("cycle %0d: response has %0d of %0d words", cyc, responses.size(), count));
        break;
      end
    end
    while (words.size() < count && responses.size() > 0) begin
      words.push_back(responses.pop_front());
      void'(response_cyc.pop_front());
    end
  endtask

  function automatic logic [31:0] header(int op, int target, int count, int t, int addr);
    return {4'(op), 4'(target), 8'(count), 8'(t), 8'(addr)};
  endfunction

  task automatic cfg_packet(logic [31:0] words[$], logic [31:0] expect_header, int rsp_len,
                            output logic [31:0] rsp[$]);
    if (responses.size() != 0) begin
      fail($sformatf("cycle %0d: %0d response words arrived without a request", cyc, responses.size()));
      responses.delete();
      response_cyc.delete();
    end
    cfg_send(words, rsp_len);
    cfg_receive(rsp_len, rsp);
    if (rsp.size() > 0 && rsp[0] !== expect_header)
      fail($sformatf("cycle %0d: response header %h, expected %h (request %h)", cyc, rsp[0], expect_header,
                     words[0]));
  endtask

  function automatic logic [31:0] top_mask(int addr);
    case (addr)
      1: return 32'h3;
      2: return 32'hFF;
      3: return 32'h01FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] part_mask(int addr);
    case (addr)
      0, 1: return 32'h007F_FFFF;
      2: return 32'h00FF_FFFF;
      3: return 32'h0000_FFFF;
      4: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  // Mirror and lane settings follow a write that the block accepted
  function automatic void apply_write(int target, int addr, logic [31:0] value);
    if (addr > 255)
      return;
    if (target == 0) begin
      if (addr < 8 && top_mask(addr) != 0)
        top_reg[addr] = value & top_mask(addr);
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (target != 15 && target != p + 1)
        continue;
      if (addr >= 10 || part_mask(addr) == 0)
        continue;
      part_reg[p][addr] = value & part_mask(addr);
      for (int k = 0; k < 2; k++) begin
        lane_model m;
        m = lanes[2 * p + k];
        case (addr)
          0: if (k == 0) m.seed = part_reg[p][0][22:0];
          1: if (k == 1) m.seed = part_reg[p][1][22:0];
          2: m.am_code = part_reg[p][2][23:0];
          3: m.am_spacing = part_reg[p][3][15:0] == 0 ? 1 : part_reg[p][3][15:0];
          4: m.loss_limit = part_reg[p][4][3:0];
          default: ;
        endcase
      end
    end
  endfunction

  task automatic reg_write(int target, int addr, logic [31:0] data[$]);
    logic [31:0] words[$];
    logic [31:0] rsp[$];
    int t;
    t = tag++ % 256;
    words.push_back(header(1, target, data.size(), t, addr));
    foreach (data[i])
      words.push_back(data[i]);
    cfg_packet(words, header(3, 0, data.size(), t, addr), 1, rsp);
    foreach (data[i])
      apply_write(target, addr + i, data[i]);
  endtask

  task automatic reg_write1(int target, int addr, logic [31:0] value);
    logic [31:0] data[$];
    data.push_back(value);
    reg_write(target, addr, data);
  endtask

  task automatic reg_read(int target, int addr, int count, output logic [31:0] data[$]);
    logic [31:0] words[$];
    logic [31:0] rsp[$];
    int t;
    t = tag++ % 256;
    words.push_back(header(2, target, count, t, addr));
    cfg_packet(words, header(4, 0, count, t, addr), count + 1, rsp);
    data.delete();
    for (int i = 1; i < rsp.size(); i++)
      data.push_back(rsp[i]);
    while (data.size() < count)
      data.push_back('x);
  endtask

  task automatic reg_read1(int target, int addr, output logic [31:0] value);
    logic [31:0] data[$];
    reg_read(target, addr, 1, data);
    value = data[0];
  endtask

  task automatic expect_reg(int target, int addr, logic [31:0] want, logic [31:0] mask = '1, string what = "");
    logic [31:0] value;
    reg_read1(target, addr, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("cycle %0d: register %0d/%02h %s reads %h, expected %h (mask %h)", cyc, target, addr, what,
                     value, want, mask));
  endtask

  // Every register against the mirror
  task automatic check_all_registers();
    logic [31:0] data[$];
    reg_read(0, 0, 8, data);
    for (int a = 0; a < 8; a++)
      if (a != 4 && a != 5 && data[a] !== top_reg[a])
        fail($sformatf("cycle %0d: top register %02h reads %h, expected %h", cyc, a, data[a], top_reg[a]));
    for (int p = 0; p < 4; p++) begin
      reg_read(p + 1, 0, 10, data);
      for (int a = 0; a < 10; a++) begin
        logic [31:0] want;
        want = part_reg[p][a];
        if (a >= 6)
          want = a % 2 == 0 ? lanes[2 * p].lock_losses : lanes[2 * p + 1].lock_losses;
        if (a >= 8)
          want = a % 2 == 0 ? lanes[2 * p].bad_headers : lanes[2 * p + 1].bad_headers;
        if (a != 5 && data[a] !== want)
          fail($sformatf("cycle %0d: partition %0d register %02h reads %h, expected %h", cyc, p + 1, a, data[a],
                         want));
      end
    end
  endtask

  // Program a per-lane scrambler seed in every partition
  task automatic random_seeds();
    for (int p = 0; p < 4; p++) begin
      logic [31:0] data[$];
      data.push_back($urandom() & 32'h7F_FFFF);
      data.push_back($urandom() & 32'h7F_FFFF);
      reg_write(p + 1, 0, data);
    end
  endtask

  // A MODE and/or LANE_ENABLE write with the lanes' streams switched at its acceptance
  task automatic switch_mode(int mode, logic [7:0] enable, bit at_once = 0, int hold = HOLD);
    logic [31:0] data[$];
    next_mode = mode;
    next_enable = enable;
    switch_at_once = at_once;
    switch_hold = hold;
    switch_cut_done = 0;
    switch_armed = 1;
    if (enable != top_reg[2][7:0]) begin
      data.push_back(mode);
      data.push_back(enable);
    end else
      data.push_back(mode);
    reg_write(0, 1, data);
    while (!switch_cut_done)
      @(posedge clk);
  endtask

  // stream shapes
  function automatic void push_all(unit_t u);
    foreach (lanes[l])
      lanes[l].push(u);
  endfunction

  function automatic void set_rates(int num, int den, bit spaced, bit same_phase = 0);
    foreach (lanes[l])
      lanes[l].set_rate(num, den, same_phase ? 0 : $urandom_range(den - 1), spaced);
  endfunction

  function automatic void skew_prefix(int skew[LANES], int phase_bits[LANES]);
    foreach (lanes[l])
      lanes[l].push_junk(skew[l] * 64 + phase_bits[l]);
  endfunction

  function automatic void random_prefix(int max_skew, bit same_phase = 0);
    int skew[LANES];
    int phase_bits[LANES];
    int common;
    common = $urandom_range(63);
    foreach (skew[l]) begin
      skew[l] = $urandom_range(max_skew);
      phase_bits[l] = same_phase ? common : $urandom_range(63);
    end
    skew_prefix(skew, phase_bits);
  endfunction

  function automatic int skp_symbols();
    return 4 * $urandom_range(2, 6);
  endfunction

  // PCIe training: EIEOS every period blocks, TS sets between, SDS at the end
  function automatic void pcie_training(int groups, int period, bit with_skp);
    for (int g = 0; g < groups; g++) begin
      push_all(unit(U_EIEOS));
      for (int b = 0; b < period - (lanes[0].tx_mode == 1 ? 2 : 1); b++) begin
        push_all(unit(U_TS));
        if (with_skp && b == 3)
          foreach (lanes[l])
            lanes[l].push(unit(U_SKP, lanes[l].tx_mode == 0 ? skp_symbols() : $urandom_range(3, 7)));
      end
    end
    push_all(unit(U_SDS));
  endfunction

  // Data after SDS with a SKP set every few blocks; flit SKPs start on flit boundaries
  function automatic void pcie_data(int blocks, int skp_gap);
    int mode;
    int words;
    int since;
    int gap;
    mode = lanes[0].tx_mode;
    since = 0;
    gap = $urandom_range(skp_gap / 2, skp_gap);
    for (int b = 0; b < blocks; b++) begin
      push_all(unit(U_DATA));
      since++;
      if (skp_gap == 0 || since < gap || (mode == 1 && since % 4 != 0))
        continue;
      // A flit-mode SKP has the same length on every lane. Lengths that differ by lane add up to a skew
      // that drifts at full rate until the ring overflows.
      words = $urandom_range(3, 7);
      foreach (lanes[l])
        lanes[l].push(unit(U_SKP, mode == 0 ? skp_symbols() : words));
      since = 0;
      gap = $urandom_range(skp_gap / 2, skp_gap);
    end
  endfunction

  // Flit-mode data with a SKP after every gap words (a multiple of 4). The lanes in longer send one SKP word
  // more than the rest and those in shorter one word less, as a retimer does when it adds or removes 8 symbols.
  function automatic void retimed_skps(int sets, int gap, logic [7:0] longer, logic [7:0] shorter);
    for (int s = 0; s < sets; s++) begin
      int words;
      repeat (gap) push_all(unit(U_DATA));
      words = $urandom_range(4, 6);
      foreach (lanes[l])
        lanes[l].push(unit(U_SKP, words + int'(longer[l]) - int'(shorter[l])));
    end
  endfunction

  // Ethernet blocks with a marker every spacing blocks
  function automatic void eth_stream(int mode, int periods, int spacing, int ctrl_percent);
    for (int p = 0; p < periods; p++) begin
      push_all(unit(U_AM));
      for (int b = 1; b < spacing; b++)
        push_all(unit($urandom_range(99) < ctrl_percent ? U_CTRL : U_DATA));
    end
  endfunction

  // SKP ordered sets of every length, each at every bit phase of the lane's parity
  function automatic void skp_sweep();
    for (int length = 8; length <= 24; length += 4)
      for (int k = 0; k < 32; k++) begin
        push_all(unit(U_SKP, length));
        repeat (2) push_all(unit(U_DATA));
      end
  endfunction

  // The lock pattern of a mode as it is sent, bit 0 first
  function automatic logic [129:0] lock_pattern(int mode, logic [23:0] code, output int length);
    logic [129:0] bits;
    bits = '0;
    case (mode)
      0: begin
        bits[1:0] = 2'b01;
        bits[129:2] = {2{EIEOS_130_WORD}};
        length = 130;
      end
      1: begin
        bits[127:64] = '1;
        length = 128;
      end
      2: begin
        bits[1:0] = 2'b01;
        bits[65:2] = am_word(code, 8'h00, 8'h00);
        length = 66;
      end
      default: begin
        bits[64:1] = am_word(code, 8'h00, 8'h00);
        length = 65;
      end
    endcase
    return bits;
  endfunction

  // Pattern bit that a near miss inverts in a field (a symbol, a code byte or a header bit). Over the offsets
  // this reaches every bit of every field and every half symbol of the window.
  function automatic int near_bit(int mode, int field, int offset);
    int w;
    int code_byte;
    w = 4 * ((offset >> 5) & 1) + (((offset >> 3) + field) & 3);
    code_byte = mode == 2 ? field - 2 : field - 1;
    if (code_byte >= 3)
      code_byte++;
    case (mode)
      0: return field >= 16 ? field - 16 : 2 + 8 * field + w;
      1: return 8 * field + w;
      2: return field < 2 ? field : 2 + 8 * code_byte + w;
      default: return field == 0 ? 0 : 1 + 8 * code_byte + w;
    endcase
  endfunction

  // Filler up to the bit that puts the next unit's lock pattern at this offset of the search window, which
  // holds 129 bits before the newest word
  function automatic void pad_to_offset(int l, int offset);
    lanes[l].push(unit(U_PAD, (offset + 63) % 64));
  endfunction

  // Every field of the lock pattern with one bit wrong, at every offset, on an unlocked lane
  function automatic void near_misses(int mode);
    int fields;
    fields = mode == 0 ? 18 : mode == 1 ? 16 : mode == 2 ? 8 : 7;
    for (int field = 0; field < fields; field++)
      for (int k = 0; k < 64; k++)
        foreach (lanes[l]) begin
          int offset;
          offset = (2 * k + k / 32 + 8 * l) % 64;
          pad_to_offset(l, offset);
          lanes[l].push(unit(U_NEAR, near_bit(mode, field, offset)));
        end
  endfunction

  // Data blocks whose bits on the line carry the mode's lock pattern, offset bits after the first block's
  // boundary. In 128b/130b and 64b/66b the pattern runs into a second block, and the offsets are chosen so
  // that it leaves that block's data header in place.
  function automatic void push_fake(int mode, int offset);
    foreach (lanes[l]) begin
      logic [129:0] pattern;
      logic [319:0] line;
      int length;
      pattern = lock_pattern(mode, lanes[l].am_code, length);
      line = {random64(), random64(), random64(), random64(), random64()};
      case (mode)
        0: begin
          line[1:0] = 2'b10;
          line[131:130] = 2'b10;
        end
        2: begin
          line[1:0] = 2'b10;
          line[67:66] = 2'b10;
        end
        3: line[0] = 1'b1;
        default: ;
      endcase
      for (int b = 0; b < length; b++)
        line[offset + b] = pattern[b];
      case (mode)
        0: begin
          if (line[131:130] != 2'b10)
            $fatal(1, "128b/130b lock pattern at offset %0d breaks the next header", offset);
          lanes[l].push(line_unit(256'(line[129:2])));
          lanes[l].push(line_unit(256'(line[259:132])));
        end
        1: for (int k = 0; k < 3; k++)
          lanes[l].push(line_unit(256'(line[64 * k +: 64])));
        2: begin
          // only the BIP bytes may cover the second header
          if (!(offset inside {[2:8], [34:40]}))
            $fatal(1, "64b/66b lock pattern at offset %0d breaks the next header", offset);
          line[67:66] = 2'b10;
          lanes[l].push(line_unit(256'(line[65:2])));
          lanes[l].push(line_unit(256'(line[131:68])));
        end
        default: lanes[l].push(line_unit(line[256:1]));
      endcase
    end
  endfunction

  // A lock at offset i + 8l of the search window on lane l, then five blocks, of which the lane must write the
  // last two
  function automatic void lock_at(int mode, int i);
    foreach (lanes[l]) begin
      lanes[l].push_junk(128);
      pad_to_offset(l, (i + 8 * l) % 64);
      lanes[l].push(unit(mode <= 1 ? U_EIEOS : U_AM));
      repeat (5) lanes[l].push(unit(mode <= 1 ? U_TS : U_DATA));
    end
  endfunction

  function automatic int backlog();
    int most;
    most = 0;
    foreach (lanes[l])
      if (lanes[l].backlog() > most)
        most = lanes[l].backlog();
    return most;
  endfunction

  task automatic wait_idle(int timeout);
    int start;
    bit busy;
    start = cyc;
    do begin
      @(posedge clk);
      busy = 0;
      foreach (lanes[l])
        if (!lanes[l].idle() && lanes[l].enabled)
          busy = 1;
      if (cyc - start > timeout) begin
        fail($sformatf("cycle %0d: lane streams still running after %0d cycles", cyc, timeout));
        break;
      end
    end while (busy);
  endtask

  task automatic wait_aligned(int p, int timeout, string what);
    int start;
    start = cyc;
    while (!(scoreboard.cur_phase == p && scoreboard.phase_aligned)) begin
      @(posedge clk);
      if (cyc - start > timeout) begin
        fail($sformatf("cycle %0d: %s: no aligned row within %0d cycles (phase %0d, predicted number %0d)", cyc, what,
                       timeout, p, phases.predictor[p].align_number));
        break;
      end
    end
  endtask

  task automatic stop_streams();
    cut_all_at = cyc + 2;
    wait_cycles(64);
  endtask

  // Pin cycle in which the second marker of the phase's own code has reached every enabled lane, or -1
  function automatic int second_marker_cyc(int p);
    int last;
    last = -1;
    foreach (lanes[l]) begin
      if (!phases.enable[p][l])
        continue;
      if (!lanes[l].am_cyc.exists(p) || lanes[l].am_cyc[p].size() < 2)
        return -1;
      if (lanes[l].am_cyc[p][1] > last)
        last = lanes[l].am_cyc[p][1];
    end
    return last;
  endfunction

  // The relock bound runs from the packet for PCIe and from the second marker after it for Ethernet
  function automatic int relock_start();
    return next_mode >= 2 ? second_marker_cyc(switch_phase) : switch_cycle;
  endfunction

  // Wait for the first aligned row after a switch, failing once the bound has passed
  task automatic wait_relock(string what);
    int start;
    bit streaming;
    while (!(scoreboard.cur_phase == switch_phase && scoreboard.phase_aligned)) begin
      @(posedge clk);
      start = relock_start();
      if (start >= 0 && cyc > start + RELOCK_LIMIT) begin
        fail($sformatf("cycle %0d: %s: no aligned row within %0d cycles of %s in cycle %0d", cyc, what, RELOCK_LIMIT,
                       next_mode >= 2 ? "the second marker" : "the packet", start));
        return;
      end
      streaming = 0;
      foreach (lanes[l])
        if (!lanes[l].idle())
          streaming = 1;
      if (start < 0 && !streaming) begin
        fail($sformatf("cycle %0d: %s: the streams ended before a second marker reached every lane", cyc, what));
        return;
      end
    end
  endtask

  // Relock after a switch: RELOCK_CYCLES against the bench's own count, and the bound
  task automatic check_relock(string what);
    logic [31:0] value;
    int seen;
    int start;
    int counted;
    reg_read1(0, 5, value);
    if (scoreboard.cur_phase != switch_phase || !scoreboard.phase_aligned)
      return;
    seen = scoreboard.first_aligned_cyc - switch_cycle;
    if (value > seen || seen - value > 10)
      fail($sformatf("%s: RELOCK_CYCLES %0d, first aligned row left %0d cycles after the packet", what, value, seen));
    start = relock_start();
    counted = next_mode >= 2 ? scoreboard.first_aligned_cyc - start : value;
    if (start < 0 || counted > RELOCK_LIMIT)
      fail($sformatf("%s: relock took %0d cycles from cycle %0d, bound %0d", what, counted, start, RELOCK_LIMIT));
    if (counted > worst_relock)
      worst_relock = counted;
    if (next_mode >= 2)
      $display("%s: RELOCK_CYCLES %0d, output after %0d cycles, %0d after the second marker", what, value, seen,
               counted);
    else
      $display("%s: RELOCK_CYCLES %0d, output after %0d cycles", what, value, seen);
  endtask

  task automatic check_status(logic [7:0] locked, bit is_aligned, string what);
    logic [31:0] value;
    reg_read1(0, 4, value);
    if (value[7:0] !== locked || value[16] !== is_aligned || value[17] !== 1'b0)
      fail($sformatf("cycle %0d: %s: STATUS %h, expected locked %h aligned %0b idle sequencer", cyc, what, value,
                     locked, is_aligned));
  endtask

  function automatic int predicted_deskew_errors();
    int sum;
    sum = 0;
    for (int p = reset_phase; p <= phases.last; p++)
      sum += phases.predictor[p].errors;
    return sum;
  endfunction

  task automatic expect_deskew_errors(int want, string what);
    if (predicted_deskew_errors() != want)
      fail($sformatf("cycle %0d: DESKEW_ERRORS %s: the model counts %0d, the run expects %0d", cyc, what,
                     predicted_deskew_errors(), want));
    expect_reg(0, 6, want, 32'hFFFF, {"DESKEW_ERRORS ", what});
  endtask

  // STATUS read back to back until every lane has lost lock in the phase. A data word that leaves in cycle d
  // carries the register as it stood in cycle d - 1, and the spine registers sts_lock once, so bits 7:0 give
  // the lanes' sts_lock of cycle d - 2. The interface document gives no cycles for top register reads, so
  // these two delays are taken from the RTL.
  task automatic poll_locks(string what);
    int start;
    int last_fall;
    int compared;
    int near;
    start = cyc;
    compared = 0;
    near = 0;
    forever begin
      logic [31:0] words[$];
      logic [31:0] value;
      int t;
      int d;
      last_fall = -1;
      foreach (lanes[l])
        if (lanes[l].fall_cyc < 0)
          last_fall = 1 << 30;
        else if (lanes[l].fall_cyc > last_fall)
          last_fall = lanes[l].fall_cyc;
      if (cyc > last_fall + 12)
        break;
      if (cyc - start > 6000) begin
        fail($sformatf("cycle %0d: %s: not every lane lost lock", cyc, what));
        break;
      end
      t = tag++ % 256;
      words.push_back(header(2, 0, 1, t, 4));
      cfg_send(words, 2);
      while (responses.size() < 2 && cyc - start < 7000)
        @(posedge clk);
      if (responses.size() < 2)
        break;
      if (responses[0] !== header(4, 0, 1, t, 4))
        fail($sformatf("cycle %0d: %s: STATUS response header %h", cyc, what, responses[0]));
      value = responses[1];
      d = response_cyc[1];
      responses.delete();
      response_cyc.delete();
      foreach (lanes[l]) begin
        int want;
        want = lanes[l].lock_seen(d - 2);
        if (want < 0)
          continue;
        compared++;
        if (lanes[l].lock_step_near(d - 2))
          near++;
        if (value[l] !== want[0])
          fail($sformatf("cycle %0d: %s: STATUS lane %0d locked %b, the model has sts_lock %0d in cycle %0d", d, what,
                         l, value[l], want, d - 2));
      end
    end
    $display("%s: %0d lane states compared, %0d within a cycle of a lock step", what, compared, near);
    if (near < 2)
      fail($sformatf("%s: only %0d reads fell within a cycle of a lock step", what, near));
  endtask

  // Lane l runs exactly l cycles behind lane 0, with the same bit phase
  function automatic void staggered_prefix(int mode, int phase_bits);
    foreach (lanes[l]) begin
      if (mode == 0) begin
        lanes[l].set_rate(1, 2, 1 - l % 2, 1);
        lanes[l].push_junk(64 * (l / 2) + phase_bits);
      end else begin
        lanes[l].set_rate(1, 1, 0, 0);
        lanes[l].push_junk(64 * l + phase_bits);
      end
    end
  endfunction

  function automatic int boundary_relocks();
    int n;
    n = 0;
    foreach (lanes[l])
      n += lanes[l].boundary_relocks;
    return n;
  endfunction

  task automatic finish_run();
    stop_streams();
    wait_cycles(64);
    scoreboard.close_through(phases.last, cyc, 3);
    if (responses.size() != 0)
      fail($sformatf("%0d response words arrived without a request", responses.size()));
    $display("run %s: %0d cycles, %0d rows, %0d aligned rows, %0d words checked, worst aligned latency %0d", test,
             cyc, scoreboard.rows, scoreboard.aligned_rows, scoreboard.words, scoreboard.worst_latency);
    if (scoreboard.words == words_from && test != "config")
      fail("no word was checked");
  endtask

  // A reset between two tests of one run, so that each starts as after power-up
  task automatic restart();
    stall(8'hFF, 0, 0);
    response_hold_until = 0;
    early_spacing = 80;
    early_periods = 3;
    reset_at = cyc + 3;
    reset_len = 16;
    wait_until_cycle(reset_at + reset_len + 4);
  endtask

  // Runs

  task automatic run_workload();
    max_cycles = 12000;
    random_seeds();
    set_rates(1, 1, 0);
    random_prefix(24);
    pcie_training(2, 12, 0);
    pcie_data(3000, 0);
    wait_aligned(0, 3000, "workload");
    scoreboard.figure_from = scoreboard.first_aligned_cyc + 32;
    scoreboard.figure_to = scoreboard.figure_from + 2048;
    wait_until_cycle(scoreboard.figure_to + 20);
    check_status(8'hFF, 1, "workload");
    $display("FIGURE merged_bits_per_cycle %0.1f",
             512.0 * scoreboard.figure_rows / (scoreboard.figure_to - scoreboard.figure_from));
    $display("FIGURE latency_cycles %0d", scoreboard.worst_latency);
    finish_run();
  endtask

  // 128b/130b bits from the start of a lane's stream to the end of the first SKP after SDS
  function automatic int p130_bits(int skp_training, int ts_before, int ts_after, int data_blocks);
    return 130 * (1 + ts_before + ts_after + 1 + data_blocks) + 2 + 8 * skp_training + 66;
  endfunction

  task automatic run_p130();
    int skew[LANES];
    int phase_bits[LANES];
    int train_skp[LANES];
    max_cycles = 40000;
    random_seeds();
    switch_mode(0, 8'hFF);
    set_rates(1, 2, 1);

    // SKP ends: lane 0 exactly at a word end, lane 1 in mid-word
    foreach (lanes[l]) begin
      int rest;
      skew[l] = $urandom_range(30);
      train_skp[l] = skp_symbols();
      rest = p130_bits(train_skp[l], 6, 2, 6) % 64;
      if (l == 0)
        phase_bits[l] = (64 - rest) % 64;
      else if (l == 1)
        phase_bits[l] = (64 + 32 - rest) % 64;
      else
        phase_bits[l] = $urandom_range(63);
    end
    skew_prefix(skew, phase_bits);
    push_all(unit(U_EIEOS));
    repeat (6) push_all(unit(U_TS));
    foreach (lanes[l])
      lanes[l].push(unit(U_SKP, train_skp[l]));
    repeat (2) push_all(unit(U_TS));
    push_all(unit(U_SDS));
    repeat (6) push_all(unit(U_DATA));
    push_all(unit(U_SKP, 8));
    pcie_data(700, 16);

    wait_relock("p130");
    check_relock("p130");
    wait_cycles(600);

    // 8 GT/s: one lane word every eight cycles
    set_rates(1, 8, 1);
    wait_cycles(1200);
    set_rates(1, 2, 1);
    wait_cycles(400);
    check_status(8'hFF, 1, "p130");

    // Every SKP length at every bit phase. Block lengths are even, so each lane gets one parity of phase
    // per lock, and the second link swaps them.
    for (int parity = 0; parity < 2; parity++) begin
      string what;
      what = $sformatf("p130, SKP sweep %0d", parity);
      switch_mode(0, 8'hFF);
      wait_cycles(GAP);
      set_rates(1, 2, 1);
      foreach (lanes[l]) begin
        skew[l] = $urandom_range(20);
        phase_bits[l] = 2 * $urandom_range(31) + (l + parity) % 2;
      end
      skew_prefix(skew, phase_bits);
      pcie_training(1, 8, 0);
      pcie_data(8, 0);
      skp_sweep();
      pcie_data(8, 0);
      wait_aligned(switch_phase, 4000, what);
      wait_idle(6000);
      wait_cycles(40);
      set_rates(1, 8, 1);
      skp_sweep();
      pcie_data(8, 0);
      wait_idle(12000);
      wait_cycles(40);
      check_status(8'hFF, 1, what);
    end
    finish_run();
  endtask

  function automatic logic [24:0] random_map(bit reverse);
    int perm[LANES];
    logic [24:0] map;
    foreach (perm[j])
      perm[j] = j;
    perm.shuffle();
    map = '0;
    foreach (perm[j])
      map[3 * j +: 3] = 3'(perm[j]);
    map[24] = reverse;
    return map;
  endfunction

  task automatic run_flit_skp();
    logic [24:0] map;
    int skew[LANES];
    int phase_bits[LANES];
    int late;
    int early;
    max_cycles = 15000;
    random_seeds();
    map = random_map(1);
    reg_write1(0, 3, 32'(map));
    scoreboard.lane_map = map;
    set_rates(1, 1, 0);
    late = $urandom_range(7);
    early = (late + 1 + $urandom_range(6)) % LANES;
    foreach (skew[l]) begin
      skew[l] = l == late ? 40 : $urandom_range(39);
      phase_bits[l] = $urandom_range(63);
    end
    skew_prefix(skew, phase_bits);
    pcie_training(1, 10, 0);
    pcie_data(1400, 24);

    // Retimed SKPs: the latest lane falls behind by a word at each of 12 sets and catches up again, then two
    // lanes move in opposite directions. The rows stay aligned, and the other lanes hold the extra words.
    retimed_skps(12, 24, 8'(1 << late), 8'h00);
    pcie_data(200, 24);
    retimed_skps(12, 24, 8'h00, 8'(1 << late));
    retimed_skps(6, 8, 8'(1 << late), 8'(1 << early));
    retimed_skps(6, 8, 8'(1 << early), 8'(1 << late));
    pcie_data(400, 24);
    wait_aligned(0, 3000, "flit_skp");
    wait_cycles(700);

    // a new map while rows are delivered
    map = random_map(0);
    scoreboard.set_map(map, cyc + 200);
    reg_write1(0, 3, 32'(map));
    expect_reg(0, 3, 32'(map));
    wait_cycles(700);
    if (scoreboard.map_pending)
      fail("rows never followed the new LANE_MAP");
    check_status(8'hFF, 1, "flit_skp");
    wait_idle(3000);
    wait_cycles(40);
    check_status(8'hFF, 1, "flit_skp, retimed SKPs");
    expect_deskew_errors(0, "after retimed SKPs");
    $display("flit_skp: lanes %0d and %0d retimed, at most %0d words held while aligned", late, early,
             phases.predictor[0].most_held);
    // SKPs pass the lanes at different times, so a held count swings by up to 7 words around its mean.
    if (phases.predictor[0].most_held < phases.predictor[0].align_skew + 12 - 7)
      fail($sformatf("flit_skp: at most %0d words held after a skew of %0d", phases.predictor[0].most_held,
                     phases.predictor[0].align_skew));
    finish_run();
  endtask

  // 64b/66b link with gaps, then 256b/257b with lane 5 disabled and with every lane
  task automatic run_ethernet();
    max_cycles = 25000;
    link_66b();
    links_257b();
    finish_run();
  endtask

  task automatic link_66b();
    deskew_predictor predictor;
    int drift;
    int other;
    int lead;
    int start;
    reg_write1(15, 2, $urandom() & 32'hFF_FFFF);
    reg_write1(15, 3, 260);
    switch_mode(2, 8'hFF);
    set_rates(40, 100, 0);
    random_prefix(30);
    eth_stream(2, 10, 260, 20);
    wait_relock("e66");
    check_relock("e66");
    wait_cycles(1500);
    check_status(8'hFF, 1, "e66");

    // One lane drifts ahead by a word every 13 cycles or so until its fill passes the ring, which ends
    // alignment. Once held back to where it was, the lanes pair again on the next marker.
    predictor = phases.predictor[switch_phase];
    drift = $urandom_range(7);
    other = (drift + 1) % LANES;
    lead = predictor.count[drift] - predictor.count[other];
    lanes[drift].set_rate(48, 100, 0, 0);
    start = cyc;
    while (predictor.episodes[$].end_cyc < 0 && cyc - start < 3000)
      @(posedge clk);
    lanes[drift].set_rate(40, 100, 0, 0);
    stall(8'(1 << drift), cyc, cyc + 1000);
    while (predictor.count[drift] - predictor.count[other] > lead && cyc - start < 4000)
      @(posedge clk);
    stall(8'(1 << drift), 0, 0);
    $display("e66: lane %0d drifted, overflow in pin cycle %0d after number %0d, held back until cycle %0d", drift,
             predictor.episodes[$].end_cyc, predictor.episodes[$].last_row, cyc);
    while (!(scoreboard.episode_index == 1 && scoreboard.aligned) && cyc - start < 6000)
      @(posedge clk);
    if (predictor.episodes.size() != 2 || predictor.episodes[0].end_cyc < 0 || scoreboard.episode_index != 1 ||
        !scoreboard.aligned)
      fail($sformatf("cycle %0d: e66 drift: %0d alignments predicted, output in stretch %0d, aligned %0b", cyc,
                     predictor.episodes.size(), scoreboard.episode_index, scoreboard.aligned));
    else
      $display("e66: realigned at number %0d, first row in pin cycle %0d", predictor.episodes[1].number,
               predictor.episodes[1].first_row_cyc);
    wait_cycles(200);
    check_status(8'hFF, 1, "e66 after the drift");
    $display("e66: %0d deskew errors predicted", predicted_deskew_errors());
    expect_deskew_errors(predicted_deskew_errors(), "after the drift");
  endtask

  task automatic links_257b();
    reg_write1(15, 3, 80);
    switch_mode(3, 8'hDF);
    set_rates(83, 100, 0);
    random_prefix(30);
    eth_stream(3, 6, 80, 50);
    wait_relock("e257 with lane 5 disabled");
    check_relock("e257 with lane 5 disabled");
    wait_cycles(800);
    check_status(8'hDF, 1, "e257 with lane 5 disabled");

    switch_mode(3, 8'hFF);
    wait_cycles(GAP);
    set_rates(83, 100, 0);
    random_prefix(30);
    eth_stream(3, 5, 80, 50);
    wait_relock("e257 with every lane");
    check_relock("e257 with every lane");
    wait_cycles(600);
    check_status(8'hFF, 1, "e257 with every lane");
  endtask

  // Traffic of a protocol from scratch: skewed lanes, lock pattern, then data
  function automatic void start_stream(int mode, int spacing);
    case (mode)
      0: begin
        set_rates(1, 2, 1);
        random_prefix(30);
        pcie_training(1, 8, 0);
        pcie_data(700, 16);
      end
      1: begin
        set_rates(1, 1, 0);
        random_prefix(30);
        pcie_training(1, 8, 0);
        pcie_data(1400, 24);
      end
      2: begin
        set_rates(40, 100, 0);
        random_prefix(30);
        eth_stream(2, 4, spacing, 20);
      end
      default: begin
        set_rates(83, 100, 0);
        random_prefix(30);
        eth_stream(3, 5, spacing, 50);
      end
    endcase
  endfunction

  task automatic run_modes();
    int order[12] = '{0, 2, 1, 2, 3, 1, 3, 0, 3, 2, 0, 1};
    int mode;
    max_cycles = 45000;
    random_seeds();
    start_stream(1, 0);
    wait_aligned(0, 3000, "modes, first flit link");
    wait_cycles(200);
    mode = 1;
    foreach (order[i]) begin
      int next;
      int spacing;
      bit at_once;
      string what;
      next = order[i];
      spacing = next == 2 ? 260 : 80;
      at_once = next == 3;
      if (at_once && mode == 1)
        spacing = 1100;
      what = $sformatf("mode %0d to %0d", mode, next);
      if (at_once)
        what = {what, " (marker in the drain)"};

      if (at_once) begin
        reg_write1(15, 3, spacing);
        early_spacing = spacing;
        early_periods = 3;
        foreach (early_skew[l])
          early_skew[l] = l == 0 ? 0 : $urandom_range(30);
        switch_mode(next, 8'hFF, 1);
      end else begin
        if (mode == 2 && next == 1) begin
          // restart: a second MODE write while the first change is in progress
          switch_mode(0, 8'hFF);
          wait_cycles(6);
          what = "mode 2 to 0, restarted to 1";
        end
        switch_mode(next, 8'hFF);
        if (next >= 2)
          reg_write1(15, 3, spacing);
        wait_until_cycle(switch_cycle + GAP);
        start_stream(next, spacing);
      end
      wait_relock(what);
      check_relock(what);
      wait_cycles(300);
      mode = next;
    end

    // 128b/130b to flit mode with EIEOS in the drain, while the lanes are still locked in 128b/130b
    switch_mode(0, 8'hFF);
    wait_until_cycle(switch_cycle + GAP);
    start_stream(0, 0);
    wait_relock("mode 1 to 0");
    check_relock("mode 1 to 0");
    wait_cycles(300);
    foreach (early_skew[l])
      early_skew[l] = $urandom_range(2);
    switch_mode(1, 8'hFF, 1);
    wait_relock("mode 0 to 1 (EIEOS in the drain)");
    check_relock("mode 0 to 1 (EIEOS in the drain)");
    wait_cycles(300);

    // A marker found in the drain is pending when a second packet changes the mode again
    reg_write1(15, 3, 1100);
    early_spacing = 1100;
    early_periods = 1;
    foreach (early_skew[l])
      early_skew[l] = 0;
    switch_mode(3, 8'hFF, 1);
    switch_mode(1, 8'hFF);
    wait_until_cycle(switch_cycle + GAP);
    start_stream(1, 0);
    wait_relock("mode 1 to 3, restarted to 1 with a pending lock");
    check_relock("mode 1 to 3, restarted to 1 with a pending lock");
    wait_cycles(300);
    relock_figure = 1;
    finish_run();
  endtask

  task automatic run_lockloss();
    deskew_predictor predictor;
    max_cycles = 50000;
    random_seeds();

    // 128b/130b: long L0 run, then bad headers below and at LOSS_LIMIT. Each loss at the limit in this and the
    // next three links comes while the lanes are aligned, so it ends alignment and the lanes stay unaligned.
    switch_mode(0, 8'hFF);
    set_rates(1, 2, 1);
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(1000, 24);
    foreach (lanes[l])
      lanes[l].push(unit(l == 5 ? U_BAD : U_DATA, 0, 2'b00));
    pcie_data(8, 0);
    repeat (3) push_all(unit(U_BAD, 0, 2'b11));
    push_all(unit(U_DATA));
    push_all(unit(U_BAD, 0, 2'b00));
    push_all(unit(U_BAD, 0, 2'b11));
    push_all(unit(U_BAD, 0, 2'b00));
    push_all(unit(U_BAD, 0, 2'b11));
    pcie_data(40, 0);
    wait_aligned(switch_phase, 4000, "lockloss 128b/130b");
    wait_cycles(3000);
    check_status(8'hFF, 1, "lockloss, long 128b/130b L0 run");
    wait_idle(4000);
    wait_cycles(40);
    expect_reg(0, 4, 0, 32'h1_FFFF, "lanes after bad headers");
    check_all_registers();

    // flit mode: long L0 run, then misplaced SKPs below and at LOSS_LIMIT
    switch_mode(1, 8'hFF);
    wait_cycles(GAP);
    set_rates(1, 1, 0);
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(4000, 40);
    repeat (2) push_all(unit(U_DATA));
    for (int k = 0; k < 3; k++) begin
      push_all(unit(U_SKP, 3 + 2 * k));
      repeat (4) push_all(unit(U_DATA));
    end
    repeat (2) push_all(unit(U_DATA));
    push_all(unit(U_SKP, 4));
    repeat (5) push_all(unit(U_DATA));
    for (int k = 0; k < 4; k++) begin
      push_all(unit(U_SKP, 7 - k));
      repeat (4) push_all(unit(U_DATA));
    end
    repeat (40) push_all(unit(U_DATA));
    wait_aligned(switch_phase, 3000, "lockloss flit");
    wait_cycles(3000);
    check_status(8'hFF, 1, "lockloss, long flit L0 run");
    wait_idle(3000);
    wait_cycles(40);
    expect_reg(0, 4, 0, 32'h1_FFFF, "lanes after misplaced SKPs");
    check_all_registers();

    // 256b/257b: missing markers below and at LOSS_LIMIT
    switch_mode(3, 8'hFF);
    reg_write1(15, 3, 80);
    wait_until_cycle(switch_cycle + GAP);
    set_rates(83, 100, 0);
    random_prefix(20);
    eth_stream(3, 2, 80, 50);
    for (int p = 0; p < 8; p++) begin
      push_all(unit(p == 3 ? U_AM : U_AM_BAD));
      for (int b = 1; b < 80; b++)
        push_all(unit(U_DATA));
    end
    repeat (80) push_all(unit(U_DATA));
    wait_aligned(switch_phase, 3000, "lockloss 256b/257b");
    wait_idle(6000);
    wait_cycles(40);
    expect_reg(0, 4, 0, 32'h1_FFFF, "lanes after missing markers");
    check_all_registers();

    // 64b/66b with LOSS_LIMIT 0, taken as 1
    switch_mode(2, 8'hFF);
    reg_write1(15, 3, 260);
    reg_write1(15, 4, 0);
    wait_until_cycle(switch_cycle + GAP);
    set_rates(40, 100, 0);
    random_prefix(20);
    eth_stream(2, 2, 260, 20);
    repeat (30) push_all(unit(U_DATA));
    push_all(unit(U_BAD, 0, 2'b00));
    repeat (60) push_all(unit(U_DATA));
    wait_aligned(switch_phase, 4000, "lockloss 64b/66b");
    wait_idle(4000);
    wait_cycles(40);
    expect_reg(0, 4, 0, 32'h1_FFFF, "lanes after one bad header at LOSS_LIMIT 0");
    check_all_registers();

    // 256b/257b: no marker after the lock marker, then a relock
    switch_mode(3, 8'hFF);
    reg_write1(15, 3, 80);
    reg_write1(15, 4, 3);
    wait_until_cycle(switch_cycle + GAP);
    set_rates(83, 100, 0);
    random_prefix(20);
    push_all(unit(U_AM));
    for (int b = 0; b < 3 * 80 + 20; b++)
      push_all(unit($urandom_range(99) < 50 ? U_CTRL : U_DATA));
    wait_idle(3000);
    wait_cycles(40);
    expect_reg(0, 4, 0, 32'hFFFF, "lanes with no marker after the lock marker");
    check_all_registers();
    random_prefix(20);
    eth_stream(3, 3, 80, 50);
    wait_aligned(switch_phase, 3000, "relock after missing markers");
    wait_idle(3000);
    wait_cycles(40);
    check_status(8'hFF, 1, "relock after missing markers");
    check_all_registers();

    // Loss cycles in every mode, with the lanes one cycle apart so that STATUS reads straddle their steps.
    // 128b/130b: a second bad header in a row while aligned. SKP lengths differ by lane in this mode, so the
    // data has none.
    reg_write1(15, 4, 2);
    switch_mode(0, 8'hFF);
    wait_cycles(GAP);
    staggered_prefix(0, $urandom_range(63));
    pcie_training(1, 8, 0);
    pcie_data(120, 0);
    push_all(unit(U_BAD, 0, 2'b00));
    push_all(unit(U_DATA));
    push_all(unit(U_BAD, 0, 2'b11));
    push_all(unit(U_BAD, 0, 2'b00));
    pcie_data(40, 0);
    wait_aligned(switch_phase, 4000, "loss cycle 128b/130b");
    poll_locks("loss cycle 128b/130b");
    wait_idle(3000);
    wait_cycles(40);

    // Flit mode: a second misplaced SKP in a row, and the EIEOS right after it, whose V comes 3 cycles before
    // sts_lock falls, the earliest that a lane takes. The lanes lock again on it. The first loss ends
    // alignment, and the lanes pair again on the SDS of the new training.
    switch_mode(1, 8'hFF);
    wait_cycles(GAP);
    staggered_prefix(1, $urandom_range(1, 62));
    pcie_training(1, 8, 0);
    pcie_data(120, 24);
    push_all(unit(U_DATA));
    push_all(unit(U_SKP, 3));
    repeat (4) push_all(unit(U_DATA));
    push_all(unit(U_SKP, 3));
    pcie_training(1, 8, 0);
    pcie_data(40, 0);
    wait_aligned(switch_phase, 4000, "loss cycle flit");
    poll_locks("loss cycle flit");
    wait_idle(3000);
    wait_cycles(40);
    if (boundary_relocks() != LANES)
      fail($sformatf("loss cycle flit: %0d lanes locked again on the first cycle that allows it", boundary_relocks()));
    predictor = phases.predictor[switch_phase];
    if (predictor.episodes.size() != 2 || predictor.episodes[0].cause != "lock loss" ||
        scoreboard.episode_index != 1 || !scoreboard.aligned)
      fail($sformatf("cycle %0d: loss cycle flit: %0d alignments predicted, output in stretch %0d, aligned %0b", cyc,
                     predictor.episodes.size(), scoreboard.episode_index, scoreboard.aligned));
    check_status(8'hFF, 1, "loss cycle flit");

    // 64b/66b before the first mark: a second bad header in a row, then a marker whose V comes 3 cycles
    // before sts_lock falls
    reg_write1(15, 3, 260);
    switch_mode(2, 8'hFF);
    wait_cycles(GAP);
    staggered_prefix(2, 2 * $urandom_range(1, 6));
    push_all(unit(U_AM));
    repeat (20) push_all(unit(U_DATA));
    push_all(unit(U_BAD, 0, 2'b00));
    push_all(unit(U_CTRL));
    push_all(unit(U_BAD, 0, 2'b11));
    push_all(unit(U_BAD, 0, 2'b00));
    eth_stream(2, 3, 260, 20);
    poll_locks("loss cycle 64b/66b");
    wait_aligned(switch_phase, 4000, "loss cycle 64b/66b");
    wait_idle(3000);
    wait_cycles(40);
    if (boundary_relocks() != 2 * LANES)
      fail($sformatf("loss cycle 64b/66b: %0d lanes locked again on the first cycle that allows it",
                     boundary_relocks() - LANES));
    check_status(8'hFF, 1, "loss cycle 64b/66b");

    // 256b/257b: no marker where the first one after the lock marker is due, at LOSS_LIMIT 1
    reg_write1(15, 3, 80);
    reg_write1(15, 4, 1);
    switch_mode(3, 8'hFF);
    wait_cycles(GAP);
    staggered_prefix(3, $urandom_range(63));
    push_all(unit(U_AM));
    repeat (90) push_all(unit(U_DATA));
    eth_stream(3, 3, 80, 50);
    poll_locks("loss cycle 256b/257b");
    wait_aligned(switch_phase, 4000, "loss cycle 256b/257b");
    wait_idle(3000);
    wait_cycles(40);
    check_status(8'hFF, 1, "loss cycle 256b/257b");
    check_all_registers();
    expect_deskew_errors(0, "after lock losses");
    finish_run();
  endtask

  // Flit mode, lock losses while aligned, each followed by a new training. Even lanes carry the EIEOS at bit 0
  // and odd lanes at bit 30, so after a relock the even lanes write their first word one word after the odd
  // lanes. Every lane leads one link, so that its sts_error is the first and ends alignment, and the lanes pair
  // again on the next SDS.
  task automatic run_realign();
    deskew_predictor predictor;
    int skew[LANES];
    int phase_bits[LANES];
    int falls[LANES][$];
    bit counted;
    max_cycles = 6000;
    reg_write1(15, 4, 1);
    set_rates(1, 1, 0);
    foreach (skew[l]) begin
      skew[l] = 2 * l;
      phase_bits[l] = l % 2 == 0 ? 0 : 30;
    end
    skew_prefix(skew, phase_bits);
    for (int k = 0; k < LANES; k++) begin
      pcie_training(1, 8, 0);
      pcie_data(40, 24);
      push_all(unit(U_DATA));
      push_all(unit(U_SKP, 3));
      // Whole words only, to keep each lane's bit offset. The lead is 2 words, because a word at bit 30 completes
      // a cycle after one at bit 0.
      foreach (lanes[l])
        lanes[l].push_junk(128 * (LANES + (l - k + LANES - 1) % LANES - (l - k + LANES) % LANES));
    end
    pcie_training(1, 8, 0);
    pcie_data(200, 24);
    wait_aligned(0, 3000, "realign");
    wait_idle(4000);
    wait_cycles(40);

    // stimulus as intended
    counted = 1;
    foreach (lanes[l]) begin
      foreach (lanes[l].lock_step_cyc[i])
        if (lanes[l].lock_step_val[i] == 0)
          falls[l].push_back(lanes[l].lock_step_cyc[i]);
      if (falls[l].size() != LANES || !lanes[l].locked) begin
        fail($sformatf("realign: lane %0d lost lock %0d times, locked %0b", l, falls[l].size(), lanes[l].locked));
        counted = 0;
      end
      if (scoreboard.run_first[l] != scoreboard.run_first[1] + int'(l % 2 == 0))
        fail($sformatf("realign: lane %0d delivered number %0d first after the last relock, lane 1 number %0d", l,
                       scoreboard.run_first[l], scoreboard.run_first[1]));
    end

    // each link ends on its lead lane's sts_error, seen with the words of pin cycle fall - 5
    predictor = phases.predictor[0];
    if (predictor.episodes.size() != LANES + 1)
      fail($sformatf("realign: %0d alignments predicted, expected %0d", predictor.episodes.size(), LANES + 1));
    else if (counted)
      for (int k = 0; k < LANES; k++) begin
        episode ep;
        ep = predictor.episodes[k];
        if (ep.cause != "lock loss" || ep.end_cyc != falls[k][k] - 5)
          fail($sformatf("realign: link %0d ends by %s in pin cycle %0d, lane %0d loses lock in cycle %0d", k, ep.cause,
                         ep.end_cyc, k, falls[k][k]));
        foreach (falls[l])
          if (l != k && falls[l][k] <= falls[k][k])
            fail($sformatf("realign: link %0d, lane %0d loses lock in cycle %0d, not after lane %0d", k, l,
                           falls[l][k], k));
        $display("realign: link %0d aligned at number %0d, ended in pin cycle %0d after number %0d", k, ep.number,
                 ep.end_cyc, ep.last_row);
      end
    if (scoreboard.episode_index != LANES || !scoreboard.aligned)
      fail($sformatf("cycle %0d: realign: output in stretch %0d, aligned %0b", cyc, scoreboard.episode_index,
                     scoreboard.aligned));
    check_status(8'hFF, 1, "realign");
    expect_deskew_errors(0, "after lock losses while aligned");
    check_all_registers();
    finish_run();
  endtask

  task automatic run_skew();
    deskew_predictor predictor;
    int skew[LANES];
    int phase_bits[LANES];
    int late[$];
    int early;
    int t0;
    max_cycles = 20000;
    random_seeds();

    // exactly SKEW_WORDS: aligns
    foreach (skew[l]) begin
      skew[l] = $urandom_range(SKEW_WORDS);
      phase_bits[l] = 17;
    end
    skew[0] = 0;
    skew[7] = SKEW_WORDS;
    set_rates(1, 1, 0, 1);
    skew_prefix(skew, phase_bits);
    pcie_training(1, 8, 0);
    pcie_data(700, 0);
    wait_aligned(0, 3000, "skew of SKEW_WORDS");
    if (phases.predictor[0].align_skew != SKEW_WORDS)
      fail($sformatf("skew run: the streams give a skew of %0d, not %0d", phases.predictor[0].align_skew, SKEW_WORDS));
    wait_cycles(400);
    expect_deskew_errors(0, "after a skew of SKEW_WORDS");

    // one word more: every lane drops its mark in turn
    switch_mode(1, 8'hFF);
    wait_cycles(GAP);
    for (int k = 1; k < LANES; k++)
      late.push_back(SKEW_WORDS + k);
    late.shuffle();
    skew[0] = 0;
    for (int l = 1; l < LANES; l++)
      skew[l] = late[l - 1];
    skew_prefix(skew, phase_bits);
    pcie_training(1, 8, 0);
    pcie_data(900, 0);
    wait_idle(3000);
    wait_cycles(60);
    if (phases.predictor[switch_phase].worst_failed_skew != SKEW_WORDS + LANES - 1 ||
        phases.predictor[switch_phase].align_number >= 0)
      fail($sformatf("skew run: the streams give a skew of %0d", phases.predictor[switch_phase].worst_failed_skew));
    expect_deskew_errors(8, "after a skew of SKEW_WORDS + 1");

    // 256b/257b: too much skew at the first marker, the lead lane is held back before the next
    switch_mode(3, 8'hFF);
    reg_write1(15, 3, 80);
    wait_until_cycle(switch_cycle + GAP);
    set_rates(83, 100, 0, 1);
    late.delete();
    for (int k = 1; k < LANES; k++)
      late.push_back(SKEW_WORDS + 1 + k);
    late.shuffle();
    for (int l = 1; l < LANES; l++)
      skew[l] = late[l - 1];
    skew_prefix(skew, phase_bits);
    eth_stream(3, 4, 80, 50);
    t0 = cyc;
    stall(8'h01, t0 + 600, t0 + 720);
    wait_aligned(switch_phase, 3000, "skew, second marker");
    wait_cycles(100);
    expect_deskew_errors(16, "after the lead lane missed the first marker");

    // after alignment one lane fills its buffer while the others stop
    switch_mode(1, 8'hFF);
    wait_cycles(GAP);
    set_rates(1, 1, 0);
    random_prefix(10);
    pcie_training(1, 8, 0);
    pcie_data(1500, 0);
    wait_aligned(switch_phase, 3000, "skew, overflow");
    wait_cycles(200);
    stall(8'hFE, cyc + 2, cyc + 202);
    wait_idle(3000);
    wait_cycles(60);
    expect_deskew_errors(17, "after one lane passed DESKEW_DEPTH");

    // A retimer removes a SKP word on one lane at every set, so the lane runs ahead a word at a time until its
    // fill passes the ring and the lanes return to pre-alignment. The lane's stream ends first and the others
    // catch up, and a second training ends with SDS, on which they pair again.
    switch_mode(1, 8'hFF);
    wait_cycles(GAP);
    set_rates(1, 1, 0);
    early = $urandom_range(7);
    foreach (skew[l]) begin
      skew[l] = l == early ? 0 : $urandom_range(1, 10);
      phase_bits[l] = $urandom_range(63);
    end
    skew_prefix(skew, phase_bits);
    pcie_training(1, 8, 0);
    pcie_data(200, 24);
    retimed_skps(120, 8, 8'h00, 8'(1 << early));
    pcie_data(40, 24);
    wait_aligned(switch_phase, 3000, "skew, retimer drift");
    wait_idle(4000);
    wait_cycles(60);
    predictor = phases.predictor[switch_phase];
    if (predictor.episodes.size() != 1 || predictor.episodes[0].end_cyc < 0)
      fail($sformatf("skew run: lane %0d ran ahead without an overflow", early));
    else
      $display("skew: lane %0d ran ahead, overflow in pin cycle %0d after number %0d", early,
               predictor.episodes[0].end_cyc, predictor.episodes[0].last_row);
    check_status(8'hFF, 0, "after the retimer drift");
    expect_deskew_errors(18, "after the retimer drift");
    pcie_training(1, 8, 0);
    pcie_data(200, 24);
    wait_idle(4000);
    wait_cycles(60);
    if (predictor.episodes.size() != 2 || scoreboard.episode_index != 1 || !scoreboard.aligned)
      fail($sformatf("cycle %0d: skew run: %0d alignments predicted after the retimer drift, output in stretch %0d",
                     cyc, predictor.episodes.size(), scoreboard.episode_index));
    check_status(8'hFF, 1, "after the second SDS");
    expect_deskew_errors(18, "after the second SDS");

    // EIEOS every 33 blocks in training, skews of 10 and 60 words, flit mode then 128b/130b
    for (int m = 1; m >= 0; m--) begin
      switch_mode(m, 8'hFF);
      wait_cycles(GAP);
      set_rates(1, m == 1 ? 1 : 2, m == 0);
      foreach (skew[l]) begin
        skew[l] = l % 3 == 0 ? 0 : l % 3 == 1 ? 10 : 60;
        phase_bits[l] = $urandom_range(63);
      end
      skew_prefix(skew, phase_bits);
      pcie_training(4, 33, 0);
      pcie_data(m == 1 ? 500 : 250, 16);
      wait_aligned(switch_phase, 4000, $sformatf("skews of 10 and 60 words in mode %0d", m));
      wait_idle(3000);
    end
    expect_deskew_errors(18, "at the end");
    finish_run();
  endtask

  // Ethernet link whose data carries the lock pattern at other offsets between the markers. A lane moves
  // to such a pattern until it has written a mark, so the first spacing after the lock marker has none.
  function automatic void eth_fakes(int mode, int spacing, int offsets[]);
    for (int p = 0; p < 3; p++) begin
      int blocks;
      push_all(unit(U_AM));
      blocks = 1;
      if (p > 0)
        foreach (offsets[k]) begin
          push_fake(mode, offsets[k]);
          blocks += mode == 2 ? 2 : 1;
          repeat (3) push_all(unit(U_DATA));
          blocks += 3;
        end
      for (; blocks < spacing; blocks++)
        push_all(unit($urandom_range(99) < 20 ? U_CTRL : U_DATA));
    end
    push_all(unit(U_AM));
    repeat (20) push_all(unit(U_DATA));
  endfunction

  // Lock search in every mode: near misses and a first lock at every offset of the window. Flit mode has no loss
  // rule before SDS, so a reset clears each of its locks, and 128b/130b and 64b/66b lose lock by a bad header
  // at LOSS_LIMIT 1. Each mode ends with a link whose data carries the lock pattern at other offsets, which a
  // lane that has written a mark must not follow.
  task automatic run_lock();
    int flit_offsets[] = '{1, 7, 16, 25, 32, 41, 50, 63};
    int pcie_offsets[] = '{9, 25, 41, 57, 73, 89, 105, 121};
    int eth_offsets[] = '{2, 5, 8, 34, 36, 38, 40};
    int block_offsets[] = '{1, 33, 64, 97, 128, 161, 192};
    max_cycles = 40000;

    // flit mode
    set_rates(1, 1, 0);
    near_misses(1);
    lock_at(1, 0);
    push_all(unit(U_SDS));
    repeat (8) push_all(unit(U_DATA));
    foreach (flit_offsets[k]) begin
      push_fake(1, flit_offsets[k]);
      push_all(unit(U_DATA));
    end
    repeat (16) push_all(unit(U_DATA));
    wait_aligned(0, 6000, "lock, flit link");
    wait_idle(3000);
    wait_cycles(40);
    check_status(8'hFF, 1, "lock, flit link");
    scoreboard.close_through(phases.last, cyc, 3);
    for (int i = 1; i < 64; i++) begin
      reset_at = cyc + 3;
      reset_len = 4;
      wait_until_cycle(reset_at + 1);
      lock_at(1, i);
      wait_idle(400);
      wait_cycles(40);
      scoreboard.close_through(phases.last, cyc, 3);
    end

    // 128b/130b at the 1/2 rate, a bad header after each lock
    reg_write1(15, 4, 1);
    random_seeds();
    switch_mode(0, 8'hFF);
    wait_cycles(GAP);
    set_rates(1, 2, 1);
    near_misses(0);
    for (int i = 0; i < 64; i++) begin
      lock_at(0, i);
      push_all(unit(U_BAD, 0, i % 2 ? 2'b11 : 2'b00));
    end
    lock_at(0, 0);
    push_all(unit(U_SDS));
    repeat (6) push_all(unit(U_DATA));
    foreach (pcie_offsets[k]) begin
      push_fake(0, pcie_offsets[k]);
      repeat (2) push_all(unit(U_DATA));
    end
    repeat (20) push_all(unit(U_DATA));
    wait_aligned(switch_phase, 12000, "lock, 128b/130b link");
    wait_idle(3000);
    wait_cycles(40);
    check_status(8'hFF, 1, "lock, 128b/130b link");

    // 64b/66b, a bad header after each lock
    reg_write1(15, 3, 260);
    switch_mode(2, 8'hFF);
    wait_cycles(GAP);
    set_rates(40, 100, 0);
    near_misses(2);
    for (int i = 0; i < 64; i++) begin
      lock_at(2, i);
      push_all(unit(U_BAD, 0, i % 2 ? 2'b11 : 2'b00));
    end
    repeat (2) push_all(unit(U_JUNK, 64));
    eth_fakes(2, 260, eth_offsets);
    wait_aligned(switch_phase, 10000, "lock, 64b/66b link");
    wait_idle(3000);
    wait_cycles(40);
    check_status(8'hFF, 1, "lock, 64b/66b link");

    // 256b/257b. The block counts no missing marker before the lane has written a marker, so a mode change
    // clears each lock. The new stream starts well after the flush, when no pending lock can form.
    reg_write1(15, 3, 80);
    switch_mode(3, 8'hFF);
    wait_cycles(GAP);
    set_rates(83, 100, 0);
    near_misses(3);
    for (int i = 0; i < 64; i++) begin
      if (i > 0)
        switch_mode(3, 8'hFF, 0, 24);
      lock_at(3, i);
      wait_idle(i == 0 ? 3000 : 400);
      wait_cycles(40);
    end
    switch_mode(3, 8'hFF);
    wait_cycles(GAP);
    eth_fakes(3, 80, block_offsets);
    wait_aligned(switch_phase, 4000, "lock, 256b/257b link");
    wait_idle(3000);
    wait_cycles(40);
    check_status(8'hFF, 1, "lock, 256b/257b link");
    check_all_registers();
    finish_run();
  endtask

  task automatic run_training();
    int start;
    max_cycles = 15000;
    random_seeds();
    set_rates(1, 1, 0);
    random_prefix(50);
    start = cyc;
    pcie_training(5, 33, 0);
    pcie_data(400, 0);
    wait_until_cycle(start + 110);
    check_status(8'hFF, 0, "flit training");
    for (int p = 1; p <= 4; p++)
      expect_reg(p, 5, 32'h3, 32'hF, "LANE_STATUS in training");
    wait_aligned(0, 3000, "flit training");
    for (int p = 1; p <= 4; p++)
      expect_reg(p, 5, 32'hF, 32'hF, "LANE_STATUS after SDS");
    check_status(8'hFF, 1, "flit data");

    // The 128b/130b link runs on the reversed map. Its early rows carry different marks on every lane.
    switch_mode(0, 8'hFF);
    wait_cycles(GAP);
    reg_write1(0, 3, LANE_MAP_RESET | 32'h0100_0000);
    scoreboard.lane_map = top_reg[3][24:0];
    set_rates(1, 2, 1);
    random_prefix(40);
    pcie_training(4, 33, 1);
    pcie_data(300, 20);
    wait_relock("128b/130b training");
    check_relock("128b/130b training");
    check_status(8'hFF, 1, "128b/130b data");
    finish_run();
  endtask

  // Model count of lane 0 bad headers as it stood at a pin cycle
  function automatic int bad_count_at(int c);
    int value;
    value = 0;
    foreach (bad_count_cyc[i])
      if (bad_count_cyc[i] <= c)
        value = bad_count_val[i];
    return value;
  endfunction

  task automatic expect_error(logic [31:0] words[$], int status);
    logic [31:0] rsp[$];
    cfg_packet(words, {4'd14, 4'(status), 8'd0, words[0][15:0]}, 1, rsp);
  endtask

  task automatic run_config();
    logic [31:0] data[$];
    logic [31:0] words[$];
    logic [31:0] rsp[$];
    logic [31:0] value;
    int t;
    max_cycles = 20000;

    // reset values, unused addresses and counts of 16
    check_all_registers();
    expect_reg(0, 4, 0, '1, "STATUS after reset");
    expect_reg(0, 5, 0, '1, "RELOCK_CYCLES after reset");
    reg_read(0, 0, 16, data);
    for (int a = 8; a < 16; a++)
      if (data[a] !== 0)
        fail($sformatf("top address %02h reads %h", a, data[a]));
    reg_read(2, 0, 16, data);
    for (int a = 10; a < 16; a++)
      if (data[a] !== 0)
        fail($sformatf("partition 2 address %02h reads %h", a, data[a]));
    reg_read(4, 8'hF0, 16, data);
    foreach (data[a])
      if (data[a] !== 0)
        fail($sformatf("partition 4 address %02h reads %h", 8'hF0 + a, data[a]));

    // every address written with random values, read-only and empty ones ignored
    for (int p = 1; p <= 4; p++) begin
      data.delete();
      repeat (16) data.push_back($urandom());
      reg_write(p, 0, data);
    end
    data.delete();
    repeat (16) data.push_back($urandom());
    data[1] = $urandom_range(3);
    data[2][0] = 1'b1;
    next_mode = data[1];
    next_enable = data[2][7:0];
    switch_at_once = 0;
    switch_hold = 0;
    switch_cut_done = 0;
    switch_armed = 1;
    reg_write(0, 0, data);
    check_all_registers();
    switch_mode(1, 8'hFF);
    reg_write1(0, 3, LANE_MAP_RESET);
    check_all_registers();

    // a write to every partition, then reads of each
    data.delete();
    repeat (5) data.push_back($urandom());
    reg_write(15, 0, data);
    check_all_registers();

    // malformed packets, each followed by a good one
    for (int op = 0; op < 16; op++) begin
      if (op == 1 || op == 2)
        continue;
      words.delete();
      words.push_back(header(op, 1, 1, tag++, 3));
      expect_error(words, 1);
      expect_reg(1, 3, part_reg[0][3]);
    end
    for (int i = 0; i < 3; i++) begin
      int count;
      count = i == 0 ? 0 : i == 1 ? 17 : 255;
      words.delete();
      words.push_back(header(1, 2, count, tag++, 0));
      expect_error(words, 2);
      words.delete();
      words.push_back(header(2, 0, count, tag++, 0));
      expect_error(words, 2);
    end
    for (int target = 5; target < 15; target++) begin
      words.delete();
      words.push_back(header(1, target, 3, tag++, 0));
      repeat (3) words.push_back($urandom());
      expect_error(words, 3);
      words.delete();
      words.push_back(header(2, target, 2, tag++, 0));
      expect_error(words, 3);
    end
    words.delete();
    words.push_back(header(2, 15, 1, tag++, 0));
    expect_error(words, 3);
    check_all_registers();

    // a response held for many cycles while the next request waits
    response_hold_until = cyc + 80;
    words.delete();
    t = tag++ % 256;
    words.push_back(header(2, 3, 4, t, 0));
    cfg_send(words, 5);
    words.delete();
    words.push_back(header(2, 0, 1, tag % 256, 0));
    cfg_send(words, 2);
    if (cyc < response_hold_until)
      fail($sformatf("cycle %0d: second request taken while the first response was held", cyc));
    cfg_receive(7, rsp);
    if (rsp.size() == 7) begin
      if (rsp[0] !== header(4, 0, 4, t, 0))
        fail($sformatf("held response header %h", rsp[0]));
      for (int a = 0; a < 4; a++)
        if (rsp[1 + a] !== part_reg[2][a])
          fail($sformatf("held response word %0d is %h, expected %h", a, rsp[1 + a], part_reg[2][a]));
      if (rsp[5] !== header(4, 0, 1, tag % 256, 0) || rsp[6] !== ID_RESET)
        fail($sformatf("second response %h %h", rsp[5], rsp[6]));
    end
    tag++;

    // a counter read while it counts: lane 0 sees a bad header every fifth block
    reg_write1(15, 3, 300);
    reg_write1(15, 4, 15);
    switch_mode(2, 8'hFF);
    set_rates(1, 1, 0);
    random_prefix(10);
    for (int p = 0; p < 4; p++) begin
      push_all(unit(U_AM));
      for (int b = 1; b < 300; b++)
        foreach (lanes[l])
          lanes[l].push(unit(l == 0 && b % 5 == 2 && b > 5 ? U_BAD : U_DATA, 0, b % 2 ? 2'b11 : 2'b00));
    end
    wait_until_cycle(cyc + 400);
    begin
      int previous;
      previous = 0;
      for (int k = 0; k < 60; k++) begin
        int asked;
        words.delete();
        t = tag++ % 256;
        words.push_back(header(2, 1, 1, t, 8));
        cfg_send(words, 2);
        asked = cyc;
        cfg_receive(2, rsp);
        value = rsp[1];
        if (value < bad_count_at(asked - 12) || value > bad_count_at(cyc) || value < previous)
          fail($sformatf("cycle %0d: BAD_HEADERS0 read %0d, model %0d to %0d, previous read %0d", cyc, value,
                         bad_count_at(asked - 12), bad_count_at(cyc), previous));
        previous = value;
        wait_cycles(k % 7);
      end
    end
    wait_idle(6000);
    wait_cycles(40);
    if (lanes[0].bad_headers < 100)
      fail($sformatf("counter read: only %0d bad headers reached lane 0", lanes[0].bad_headers));
    check_all_registers();
    finish_run();
  endtask

  task automatic run_reset();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] rsp[$];
    int r;
    max_cycles = 15000;
    random_seeds();
    reg_write1(0, 3, 32'(random_map(1)));
    scoreboard.lane_map = top_reg[3][24:0];
    reg_write1(15, 4, 7);
    set_rates(1, 1, 0);
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(3000, 24);
    wait_aligned(0, 3000, "reset, first link");
    wait_cycles(300);

    // reset in mid-traffic and in mid-packet
    words.push_back(header(1, 1, 8, tag++, 0));
    repeat (8) words.push_back($urandom());
    for (int i = 0; i < 4; i++) begin
      cfg_req_valid <= #0.1 1'b1;
      cfg_req_data <= #0.1 words[i];
      request_last <= #0.1 1'b0;
      do @(posedge clk); while (req_ready_seen !== 1'b1);
    end
    // The tick acts on a reset in the edge before it, so it is scheduled a few edges ahead.
    reset_at = cyc + 3;
    reset_len = 6;
    r = reset_at + reset_len;
    wait_until_cycle(r - 1);
    // a request presented in the first cycle after the reset
    cfg_req_data <= #0.1 header(2, 1, 2, 8'h5A, 0);
    request_last <= #0.1 1'b1;
    response_length <= #0.1 3;
    cfg_req_valid <= #0.1 1'b1;
    do @(posedge clk); while (req_ready_seen !== 1'b1 || cyc < r);
    cfg_req_valid <= #0.1 1'b0;
    request_last <= #0.1 1'b0;
    cfg_receive(3, rsp);
    if (rsp.size() != 3 || rsp[0] !== header(4, 0, 2, 8'h5A, 0) || rsp[1] !== SEED0_RESET || rsp[2] !== SEED1_RESET)
      fail($sformatf("request at the end of reset answered %p", rsp));
    check_all_registers();
    expect_reg(0, 4, 0, 32'hFFFF, "STATUS after reset");

    // relock after the reset
    wait_idle(400);
    set_rates(1, 1, 0);
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(1500, 24);
    wait_aligned(phases.last, 3000, "relock after reset");
    wait_cycles(200);
    check_status(8'hFF, 1, "after reset");

    // reset while a response is held
    response_hold_until = cyc + 1000;
    words.delete();
    words.push_back(header(2, 0, 8, tag++, 0));
    cfg_send(words, 9);
    wait_cycles(20);
    if (cfg_rsp_valid !== 1'b1)
      fail("the held response is not valid");
    reset_at = cyc + 3;
    reset_len = 4;
    wait_until_cycle(reset_at + reset_len + 5);
    response_hold_until = 0;
    wait_cycles(20);
    if (responses.size() != 0)
      fail($sformatf("%0d words of a response dropped by reset arrived", responses.size()));
    responses.delete();
    response_cyc.delete();
    check_all_registers();
    wait_idle(400);
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(600, 24);
    wait_aligned(phases.last, 3000, "relock after the second reset");
    wait_cycles(200);
    finish_run();
  endtask

  // Reset of 4 cycles with a request offered, a response held and rows flowing: each output is low from the
  // cycle after rst_n is first sampled low
  task automatic run_reset_outputs();
    logic [31:0] words[$];
    int r;
    max_cycles = 8000;

    // A request offered in the reset's first cycles. The decoder raises cfg_req_ready in every other cycle
    // while it waits for a header, so the reset starts in a cycle without it and the next one has it.
    wait_cycles(20);
    while (req_ready_seen !== 1'b1)
      @(posedge clk);
    r = cyc + 5;
    reset_at = r;
    reset_len = 4;
    probe_from = r - 2;
    wait_until_cycle(r - 1);
    cfg_req_data <= #0.1 header(2, 0, 1, 8'hA5, 0);
    request_last <= #0.1 1'b0;
    cfg_req_valid <= #0.1 1'b1;
    wait_until_cycle(r + reset_len - 1);
    cfg_req_valid <= #0.1 1'b0;
    wait_cycles(40);
    if (probe[1][3] !== 1'b1 || probe[3][4] !== 1'b1)
      fail($sformatf("reset_outputs: cfg_req_ready %b in cycle %0d, request valid %b in cycle %0d", probe[1][3], r - 1,
                     probe[3][4], r + 1));
    if (probe[3][3] !== 1'b0)
      fail($sformatf("reset_outputs: cycle %0d: cfg_req_ready high with a request offered, rst_n low since cycle %0d",
                     r + 1, r));
    if (responses.size() != 0)
      fail($sformatf("reset_outputs: %0d response words to a request offered during reset", responses.size()));
    responses.delete();
    response_cyc.delete();

    // a response word held by cfg_rsp_ready low
    response_hold_until = cyc + 2000;
    words.push_back(header(2, 0, 8, tag++, 0));
    cfg_send(words, 9);
    wait_cycles(20);
    r = cyc + 3;
    reset_at = r;
    reset_len = 4;
    probe_from = r - 2;
    wait_until_cycle(r + reset_len + 6);
    response_hold_until = 0;
    wait_cycles(20);
    if (probe[2][2] !== 1'b1 || probe[2][1] !== 1'b0)
      fail($sformatf("reset_outputs: cycle %0d: no response word held (cfg_rsp_valid %b cfg_rsp_ready %b)", r,
                     probe[2][2], probe[2][1]));
    if (probe[3][2] !== 1'b0)
      fail($sformatf("reset_outputs: cycle %0d: cfg_rsp_valid still high with the held word, rst_n low since cycle %0d",
                     r + 1, r));
    if (responses.size() != 0)
      fail($sformatf("reset_outputs: %0d words of a response dropped by reset arrived", responses.size()));
    responses.delete();
    response_cyc.delete();

    // rows flowing, a row in every cycle
    set_rates(1, 1, 0);
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(1500, 0);
    wait_aligned(phases.last, 3000, "reset_outputs, flit link");
    wait_cycles(200);
    r = cyc + 3;
    reset_at = r;
    reset_len = 4;
    probe_from = r - 2;
    wait_until_cycle(r + reset_len + 6);
    if (probe[2][0] !== 1'b1)
      fail($sformatf("reset_outputs: cycle %0d: no row on the output", r));
    if (probe[3][0] !== 1'b0)
      fail($sformatf("reset_outputs: cycle %0d: out_valid still high with a row, rst_n low since cycle %0d", r + 1, r));

    // the block works as after power-up
    check_all_registers();
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(600, 24);
    wait_aligned(phases.last, 3000, "reset_outputs, flit link after the resets");
    wait_cycles(200);
    check_status(8'hFF, 1, "reset_outputs, after the resets");
    finish_run();
  endtask

  // Resets in a run of deskew errors. Lane 0 leads and lanes 1 to 7 trail it by SKEW_WORDS + 1 to SKEW_WORDS + 7
  // words, so lane 0 drops its mark and then the trailing lanes drop theirs in consecutive cycles. The resets
  // start 3 to 20 cycles after the first trailing lane's error at the pins, which spans the spine's pipeline from
  // before the first of the errors reaches the counter to after the last, and DESKEW_ERRORS must read 0 after
  // each. A last link without a reset counts all eight errors from 0.
  task automatic run_reset_errors();
    int skew[LANES];
    int phase_bits[LANES];
    int late[$];
    int offsets[$];
    int p;
    int trailing;
    max_cycles = 40000;
    for (int offset = 3; offset <= 20; offset++)
      offsets.push_back(offset);
    foreach (phase_bits[l])
      phase_bits[l] = 17;
    skew[0] = 0;

    for (int k = 0; k <= offsets.size(); k++) begin
      late.delete();
      for (int i = 1; i < LANES; i++)
        late.push_back(SKEW_WORDS + i);
      late.shuffle();
      for (int l = 1; l < LANES; l++)
        skew[l] = late[l - 1];
      set_rates(1, 1, 0, 1);
      skew_prefix(skew, phase_bits);
      pcie_training(1, 8, 0);
      pcie_data(900, 0);
      p = phases.last;
      if (k == offsets.size())
        break;

      while (phases.predictor[p].error_cyc.size() < 2)
        @(posedge clk);
      trailing = phases.predictor[p].error_cyc[1];
      reset_at = trailing + offsets[k];
      reset_len = 4;
      if (reset_at < cyc + 3)
        fail($sformatf("cycle %0d: reset_errors: a reset for cycle %0d is too late to schedule", cyc, reset_at));
      wait_until_cycle(reset_at + reset_len + 4);
      $display("reset_errors: reset in cycle %0d, %0d cycles after the first trailing lane's error, %0d errors before it",
               reset_at, offsets[k], phases.predictor[p].errors);
      expect_deskew_errors(0, $sformatf("after a reset %0d cycles into the errors", offsets[k]));
      wait_cycles(20);
    end

    wait_idle(3000);
    wait_cycles(60);
    if (phases.predictor[p].error_cyc.size() != LANES)
      fail($sformatf("reset_errors: the last link gives %0d errors, not %0d", phases.predictor[p].error_cyc.size(),
                     LANES));
    else if (phases.predictor[p].error_cyc[LANES - 1] - phases.predictor[p].error_cyc[1] != LANES - 2)
      fail("reset_errors: the trailing lanes' errors are not in consecutive cycles");
    expect_deskew_errors(LANES, "after a run of errors without a reset");
    finish_run();
  endtask

  // Resets of one cycle, which the block stretches to two: in aligned flit traffic at varied points, and in
  // aligned 64b/66b traffic followed by a flit link. No word from before a reset may come out after it, and
  // the lanes lock and align again.
  task automatic run_reset_short();
    max_cycles = 30000;
    set_rates(1, 1, 0);
    for (int k = 0; k < 8; k++) begin
      random_prefix(20);
      pcie_training(1, 8, 0);
      pcie_data(600, 24);
      wait_aligned(phases.last, 3000, $sformatf("flit link before one-cycle reset %0d", k));
      wait_cycles(40 + 37 * k + $urandom_range(15));
      reset_at = cyc + 3;
      reset_len = 1;
      wait_until_cycle(reset_at + 12);
      $display("reset_short: one-cycle reset in cycle %0d of flit traffic", reset_at);
    end
    random_prefix(20);
    pcie_training(1, 8, 0);
    pcie_data(300, 24);
    wait_aligned(phases.last, 3000, "flit link after the last one-cycle reset in flit traffic");
    wait_idle(3000);
    wait_cycles(40);

    for (int k = 0; k < 4; k++) begin
      string what;
      what = $sformatf("flit link after one-cycle reset %0d in 64b/66b traffic", k);
      reg_write1(15, 3, 260);
      switch_mode(2, 8'hFF);
      set_rates(40, 100, 0);
      random_prefix(20);
      eth_stream(2, 3, 260, 20);
      wait_aligned(switch_phase, 4000, "64b/66b link before a one-cycle reset");
      wait_cycles(30 + 41 * k + $urandom_range(15));
      reset_at = cyc + 3;
      reset_len = 1;
      wait_until_cycle(reset_at + 12);
      $display("reset_short: one-cycle reset in cycle %0d of 64b/66b traffic", reset_at);
      set_rates(1, 1, 0);
      random_prefix(20);
      pcie_training(1, 8, 0);
      pcie_data(300, 24);
      wait_aligned(phases.last, 3000, what);
      wait_idle(3000);
      wait_cycles(40);
      check_status(8'hFF, 1, what);
      expect_reg(0, 1, 1, '1, "MODE after a one-cycle reset");
    end
    finish_run();
  endtask

  // Flit mode after a 4-cycle reset with every lane idle: lane 1's first word is 64 ones, and its partner
  // trains with EIEOS at a bit offset other than the boundary of that word. The other lanes send a word of
  // data and then train at offset 0.
  task automatic run_flit_offset();
    int offsets[] = '{1, 3, 9, 17, 40, 63};
    max_cycles = 12000;
    set_rates(1, 1, 0);
    foreach (offsets[k]) begin
      string what;
      what = $sformatf("flit link after a reset, lane 1 on ones, then EIEOS at bit %0d", offsets[k]);
      reset_idle = 1;
      reset_at = cyc + 3;
      reset_len = 4;
      wait_until_cycle(reset_at + reset_len + 8);
      reset_idle = 0;
      // The other lanes also send one word ahead of their training, so that every lane numbers its words alike.
      foreach (lanes[l])
        lanes[l].push(line_unit(l == 1 ? '1 : 256'(random64())));
      lanes[1].push(unit(U_PAD, offsets[k]));
      pcie_training(1, 8, 0);
      pcie_data(300, 24);
      wait_aligned(phases.last, 2000, what);
      wait_idle(2000);
      wait_cycles(40);
      check_status(8'hFF, 1, what);
    end
    finish_run();
  endtask

  // One lane's stream of Ethernet blocks with a marker every spacing blocks
  function automatic void eth_lane(int l, int mode, int periods, int spacing, int ctrl_percent);
    for (int p = 0; p < periods; p++) begin
      lanes[l].push(unit(U_AM));
      for (int b = 1; b < spacing; b++)
        lanes[l].push(unit($urandom_range(99) < ctrl_percent ? U_CTRL : U_DATA));
    end
  endfunction

  // 64b/66b to 256b/257b with the old code on the line after the packet. From its second bit a 64b/66b marker
  // carries the 256b/257b lock pattern, so a lane may lock on it off the new block grid; it must move to the
  // first 256b/257b marker, and the lanes must align within the bound of the second one.
  task automatic run_relock_old_markers();
    int tail[LANES];
    bit done[LANES];
    bit all_done;
    max_cycles = 30000;
    reg_write1(15, 3, 512);
    reg_write1(15, 4, 4);
    switch_mode(2, 8'hFF);
    set_rates(40, 100, 0);
    random_prefix(20);
    eth_stream(2, 3, 160, 20);
    repeat (300) push_all(unit(U_DATA));
    wait_aligned(switch_phase, 3000, "relock_old_markers, 64b/66b link");
    while (backlog() > 250)
      @(posedge clk);

    // 64b/66b goes on after the packet, about 200 blocks with one marker early among them. The 256b/257b
    // stream follows each lane's last 64b/66b block, and the bits after the old marker's second bit are
    // never a whole number of 257-bit blocks, so the false block grid differs from the new one.
    set_rates(83, 100, 0);
    switch_mode(3, 8'hFF, 0, 2);
    foreach (lanes[l]) begin
      int lead;
      lead = $urandom_range(12);
      tail[l] = 190 - lead;
      if ((66 * (tail[l] + 1) - 1) % 257 == 0)
        tail[l]++;
      lanes[l].tx_mode = 2;
      repeat (lead) lanes[l].push(unit(U_DATA));
      lanes[l].push(unit(U_AM));
      for (int b = 0; b < tail[l]; b++)
        lanes[l].push(unit($urandom_range(99) < 20 ? U_CTRL : U_DATA));
      done[l] = 0;
    end
    do begin
      @(posedge clk);
      all_done = 1;
      foreach (lanes[l]) begin
        if (!done[l] && lanes[l].backlog() == 0) begin
          lanes[l].tx_mode = 3;
          eth_lane(l, 3, 3, 512, 50);
          done[l] = 1;
        end
        all_done &= done[l];
      end
    end while (!all_done);
    wait_relock("mode 2 to 3, 64b/66b on the line after the packet");
    check_relock("mode 2 to 3, 64b/66b on the line after the packet");
    wait_cycles(300);
    check_status(8'hFF, 1, "relock_old_markers");
    relock_figure = 1;
    finish_run();
  endtask

  // One retraining after a MODE write of the present mode, with its counts of wrong words
  task automatic retrain(int mode, int start, int lead);
    string what;
    int from_ts;
    int from_ts_wrong;
    int from_data;
    int from_data_wrong;
    int from_other;
    int begin_cyc;
    what = $sformatf("retrain_scramble, %s, EIEOS from a+%0d%s", mode == 0 ? "128b/130b" : "flit mode", start,
                     lead > 0 ? $sformatf(" behind an EIEOS and %0d TS1", lead) : "");
    from_ts = ts_words;
    from_ts_wrong = ts_wrong;
    from_data = data_words;
    from_data_wrong = data_wrong;
    from_other = other_wrong;
    retrain_start = start;
    retrain_lead = lead;
    switch_mode(mode, 8'hFF, 1);
    retrain_start = 0;
    wait_relock(what);
    check_relock(what);
    begin_cyc = cyc;
    while (retrain_least() < retrain_checked && cyc - begin_cyc < 3000)
      @(posedge clk);
    wait_cycles(20);
    retrain_watch = 0;
    if (!retrain_after_sds || retrain_least() < retrain_checked)
      fail($sformatf("cycle %0d: %s: %0d data words of each lane expected after SDS", cyc, what, retrain_checked));
    $display("%s: %0d of %0d training-set words and %0d of %0d data words wrong, %0d other", what,
             ts_wrong - from_ts_wrong, ts_words - from_ts, data_wrong - from_data_wrong, data_words - from_data,
             other_wrong - from_other);
  endtask

  // The partner retrains after a MODE write that keeps the mode, with its lock EIEOS at the pins from a+4 to
  // a+11, while ctl_stop is high, and its SDS after ctl_stop has fallen. Every training-set word and every
  // data word must be written as the partner sent it. The last four have a first EIEOS and five TS1 ahead of
  // the lock EIEOS, so that an EIEOS on the lane's own boundary follows the pending lock, and its all-ones word
  // is the first written word of some lanes.
  task automatic run_retrain_scramble();
    max_cycles = 40000;
    // A faulty design still gives every count.
    scoreboard.give_up = 1 << 30;
    random_seeds();
    set_rates(1, 1, 0);
    random_prefix(2);
    pcie_training(1, 8, 0);
    pcie_data(2000, 24);
    wait_aligned(phases.last, 3000, "retrain_scramble, flit link");
    wait_cycles(200);
    for (int start = 4; start <= 11; start++)
      retrain(1, start, 0);
    for (int start = 4; start <= 7; start++)
      retrain(1, start, 5);

    switch_mode(0, 8'hFF);
    wait_until_cycle(switch_cycle + GAP);
    set_rates(1, 2, 1);
    random_prefix(2);
    pcie_training(1, 8, 0);
    pcie_data(1000, 16);
    wait_relock("retrain_scramble, 128b/130b link");
    check_relock("retrain_scramble, 128b/130b link");
    wait_cycles(200);
    for (int start = 4; start <= 11; start++)
      retrain(0, start, 0);

    $display("retrain_scramble: %0d of %0d training-set words and %0d of %0d data words wrong, %0d other wrong words",
             ts_wrong, ts_words, data_wrong, data_words, other_wrong);
    $display("retrain_scramble: %0d lanes wrote the all-ones word of an EIEOS first after the relock", ones_first);
    if (ones_first == 0)
      fail("retrain_scramble: no lane wrote the all-ones word of an EIEOS first after the relock");
    scoreboard.give_up = 500;
    finish_run();
  endtask

  initial begin
    string names[$];
    int from;
    phases = new();
    foreach (lanes[l])
      lanes[l] = new(l, phases);
    scoreboard = new(phases);
    foreach (lanes[l])
      scoreboard.lanes[l] = lanes[l];
    reset_mirror();
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("max_print=%d", scoreboard.max_print));
    void'($value$plusargs("early_gap=%d", early_gap));
    void'($value$plusargs("reset_cycles=%d", reset_len));

    // +test names one test or several, separated by commas, run in turn with a reset between them
    from = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    wait_until_cycle(reset_at + reset_len + 4);
    foreach (names[i]) begin
      if (i > 0)
        restart();
      test = names[i];
      test_start = cyc;
      words_from = scoreboard.words;
      run_test();
    end
    if (relock_figure)
      $display("FIGURE relock_cycles %0d", worst_relock);
    finish_now();
  end

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "p130": run_p130();
      "flit_skp": run_flit_skp();
      "ethernet": run_ethernet();
      "modes": run_modes();
      "lockloss": run_lockloss();
      "skew": run_skew();
      "training": run_training();
      "config": run_config();
      "reset": run_reset();
      "lock": run_lock();
      "realign": run_realign();
      "reset_outputs": run_reset_outputs();
      "reset_short": run_reset_short();
      "flit_offset": run_flit_offset();
      "relock_old_markers": run_relock_old_markers();
      "retrain_scramble": run_retrain_scramble();
      "reset_errors": run_reset_errors();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_now();
      end
    endcase
  endtask

endmodule
