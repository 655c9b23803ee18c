// Self-checking testbench of the lane-pair partition at its own ports
package pcs_lane_pair_tb_pkg;

  localparam logic [22:0] SCRAMBLER_TAPS = 23'h210125;
  localparam logic [63:0] SDS_WORD = 64'h5555_5555_5555_55E1;
  localparam logic [63:0] SKP_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] EIEOS_130_WORD = 64'hFF00_FF00_FF00_FF00;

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
    U_AM_DATA,
    U_NEAR,
    U_PAD,
    U_RAW,
    U_MODE
  } unit_kind_e;

  // One unit of a lane's stream. A near miss is the lock pattern with bit size inverted, a pad is filler up to
  // bit phase size of the word, a raw unit is size bits as given, and a mode unit switches the line code to
  // mode size. A tagged unit records the cycle of the word that completes its first payload word. A flit-mode
  // SKP unit with cut above 0 meets ctl_stop over its first cut words.
  typedef struct {
    unit_kind_e kind;
    int size;
    logic [1:0] header;
    logic [255:0] payload;
    bit tag;
    int cut;
  } unit_t;

  function automatic unit_t unit(unit_kind_e kind, int size = 0, logic [1:0] header = 2'b00);
    unit_t u;
    u.kind = kind;
    u.size = size;
    u.header = header;
    u.payload = '0;
    u.tag = 0;
    u.cut = 0;
    return u;
  endfunction

  function automatic unit_t cut_unit(unit_t u, int words);
    u.cut = words;
    return u;
  endfunction

  function automatic unit_t with_tag(unit_t u);
    u.tag = 1;
    return u;
  endfunction

  function automatic unit_t raw_unit(logic [255:0] bits, int size);
    unit_t u;
    u = unit(U_RAW, size);
    u.payload = bits;
    return u;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] am_word(logic [23:0] code, logic [7:0] bip3, logic [7:0] bip7);
    return {bip7, ~code[23:16], ~code[15:8], ~code[7:0], bip3, code};
  endfunction

  // The link partner's transmitter of one lane, and the valid pattern of its PHY
  class lane_source;
    int mode;
    logic [22:0] seed;
    logic [23:0] am_code;
    logic [22:0] lfsr;
    logic [57:0] history;

    // payload words that the lane must write, as sent before scrambling
    bit record;
    logic [63:0] sent[$];
    unit_kind_e sent_kind[$];
    longint sent_end[$];
    bit sent_start[$];
    int driven_at[longint];

    unit_t queued[$];
    logic [1023:0] buffer;
    int buffered;
    longint bits_queued;
    longint bits_driven;

    int rate_num;
    int rate_den;
    int credit;
    bit spaced;
    bit last_valid;
    longint gap_word;
    int stall_from;
    int stall_until;
    bit held;

    longint tag_words[$];
    int tag_cycles[$];
    int tag_cycle;

    // stream words that hold V of a tagged EIEOS, and the cycle of the last one driven
    longint v_words[$];
    int v_cycle;

    // stream words that complete the stopped words of cut SKP units, and whether the word driven last is one
    bit stop_word[longint];
    bit stop_now;

    function new(logic [22:0] seed);
      this.seed = seed;
      mode = 1;
      am_code = 24'hC1_6821;
      lfsr = '0;
      history = {$urandom(), $urandom()};
      record = 0;
      rate_num = 1;
      rate_den = 1;
      credit = 0;
      spaced = 0;
      last_valid = 0;
      stall_from = 0;
      stall_until = 0;
      held = 0;
      stop_now = 0;
      tag_cycle = -1;
      v_cycle = -1;
      gap_word = -1;
      bits_driven = 0;
      cut();
    endfunction

    // Bits that have not reached the pins are dropped
    function void cut();
      queued.delete();
      buffer = '0;
      buffered = 0;
      bits_queued = bits_driven;
      tag_words.delete();
      v_words.delete();
      stop_word.delete();
      gap_word = -1;
    endfunction

    function void push(unit_t u);
      queued.push_back(u);
    endfunction

    function void push_junk(int bits);
      while (bits > 0) begin
        push(unit(U_JUNK, bits > 64 ? 64 : bits));
        bits -= 64;
      end
    endfunction

    function bit idle();
      return queued.size() == 0 && buffered < 64;
    endfunction

    function void set_rate(int num, int den, int start_credit, bit no_back_to_back);
      rate_num = num;
      rate_den = den;
      credit = start_credit;
      spaced = no_back_to_back;
    endfunction

    // The unit's bits and length are passed in and out: kept as class members, their updates made here were
    // lost under Verilator 5.046.
    function void put(inout logic [511:0] bits, inout int length, input logic [63:0] v, input int width);
      logic [511:0] x;
      x = 512'(v);
      if (width < 64)
        x = x & ((512'(1) << width) - 1);
      bits = bits | (x << length);
      length += width;
    endfunction

    function logic [63:0] pcie_scramble(logic [63:0] p);
      logic [63:0] line;
      for (int i = 0; i < 64; i++) begin
        line[i] = p[i] ^ lfsr[22];
        lfsr = {lfsr[21:0], 1'b0} ^ (lfsr[22] ? SCRAMBLER_TAPS : 23'h0);
      end
      return line;
    endfunction

    function logic [7:0] pcie_symbol(logic [7:0] p, bit scrambled);
      logic [7:0] line;
      for (int i = 0; i < 8; i++) begin
        line[i] = scrambled ? p[i] ^ lfsr[22] : p[i];
        lfsr = {lfsr[21:0], 1'b0} ^ (lfsr[22] ? SCRAMBLER_TAPS : 23'h0);
      end
      return line;
    endfunction

    function void pcie_advance(int symbols);
      repeat (symbols) void'(pcie_symbol(8'h00, 0));
    endfunction

    // TS1 or TS2 with random symbols 1-13. Symbols 14 and 15 are a DC-balance symbol, sent raw, or the scrambled
    // identifier, which is sent as the DC-balance value it happens to scramble to, since the lane writes such a
    // symbol raw.
    function logic [127:0] training_set(bit ts2, output logic [127:0] plain);
      logic [127:0] line;
      logic [7:0] balance[2];
      logic [7:0] identifier;
      balance[0] = ts2 ? 8'h08 : 8'h20;
      balance[1] = ts2 ? 8'hF7 : 8'hDF;
      identifier = ts2 ? 8'h45 : 8'h4A;
      plain[7:0] = ts2 ? 8'h2D : 8'h1E;
      line[7:0] = pcie_symbol(plain[7:0], 0);
      for (int s = 1; s < 14; s++) begin
        plain[8 * s +: 8] = 8'($urandom());
        line[8 * s +: 8] = pcie_symbol(plain[8 * s +: 8], 1);
      end
      for (int s = 14; s < 16; s++) begin
        if ($urandom_range(3) == 0) begin
          plain[8 * s +: 8] = balance[$urandom_range(1)];
          line[8 * s +: 8] = pcie_symbol(plain[8 * s +: 8], 0);
        end else begin
          line[8 * s +: 8] = pcie_symbol(identifier, 1);
          plain[8 * s +: 8] = line[8 * s +: 8] == balance[0] || line[8 * s +: 8] == balance[1] ? line[8 * s +: 8] :
                              identifier;
        end
      end
      return line;
    endfunction

    // A kept word ends at bit last_bit of its unit, and starts a block unless it is 128b/130b payload word 1
    function void keep_sent(logic [63:0] word, unit_kind_e kind, int last_bit);
      if (!record)
        return;
      sent.push_back(word);
      sent_kind.push_back(kind);
      sent_end.push_back((bits_queued + last_bit) / 64);
      sent_start.push_back(mode != 0 || last_bit == 65);
    endfunction

    function void forget_sent();
      sent.delete();
      sent_kind.delete();
      sent_end.delete();
      sent_start.delete();
    endfunction

    function logic [63:0] eth_scramble(logic [63:0] p);
      logic [63:0] line;
      for (int i = 0; i < 64; i++) begin
        line[i] = p[i] ^ history[38] ^ history[57];
        history = {history[56:0], line[i]};
      end
      return line;
    endfunction

    function void serialize(unit_t u);
      logic [1:0] header;
      logic [63:0] line[4];
      logic [511:0] bits;
      logic [127:0] plain;
      logic [63:0] skp_word;
      int length;
      bits = '0;
      length = 0;
      header = 2'b00;
      foreach (line[k]) line[k] = random64();

      // stream word that holds the last bit of the unit's first payload word
      if (u.tag)
        tag_words.push_back((bits_queued + (mode == 1 ? 63 : mode == 3 ? 64 : 65)) / 64);
      // the search sees a flit-mode EIEOS at phase 0 or 63 one word after its last bit
      if (u.tag && u.kind == U_EIEOS)
        v_words.push_back(mode == 1 ? (bits_queued + 127) / 64 + (bits_queued % 64 == 0 || bits_queued % 64 == 63) :
                          (bits_queued + 129) / 64);

      case (u.kind)
        U_MODE: mode = u.size;
        U_JUNK: put(bits, length, random64(), u.size);
        U_RAW: begin
          for (int i = 0; i < u.size; i += 64)
            put(bits, length, u.payload[i +: 64], u.size - i < 64 ? u.size - i : 64);
        end
        U_PAD: begin
          int n;
          // Alternate the filler, and in flit mode start it with 0 and end it with 1, so that no lock pattern
          // can form across it with a near miss beside it.
          n = int'((64 + u.size - bits_queued % 64) % 64);
          if (mode == 1 && n < 2)
            n += 64;
          for (int i = 0; i < n; i++)
            put(bits, length, 64'(i > 0 && (n - 1 - i) % 2 == 0), 1);
        end
        U_NEAR: begin
          case (mode)
            0: begin
              put(bits, length, 2'b01, 2);
              put(bits, length, EIEOS_130_WORD, 64);
              put(bits, length, EIEOS_130_WORD, 64);
            end
            1: begin
              put(bits, length, '0, 64);
              put(bits, length, '1, 64);
            end
            2: begin
              put(bits, length, 2'b01, 2);
              put(bits, length, am_word(am_code, $urandom_range(255), $urandom_range(255)), 64);
            end
            default: begin
              put(bits, length, 1'b0, 1);
              put(bits, length, am_word(am_code, $urandom_range(255), $urandom_range(255)), 64);
            end
          endcase
          bits[u.size] = ~bits[u.size];
        end
        default: begin
          case (mode)
            0: begin
              header = 2'b01;
              case (u.kind)
                U_EIEOS: begin
                  line[0] = EIEOS_130_WORD;
                  line[1] = EIEOS_130_WORD;
                  lfsr = seed;
                end
                U_TS: {line[1], line[0]} = training_set(u.header[0], plain);
                U_SDS: begin
                  line[0] = SDS_WORD;
                  line[1] = {8{8'h55}};
                  pcie_advance(16);
                end
                U_DATA: begin
                  header = 2'b10;
                  plain = {random64(), random64()};
                  line[0] = pcie_scramble(plain[63:0]);
                  line[1] = pcie_scramble(plain[127:64]);
                end
                U_BAD: header = u.header;
                U_SKP: ;
                default: $fatal(1, "unit %s has no 128b/130b form", u.kind.name());
              endcase
              put(bits, length, header, 2);
              if (u.kind == U_SKP) begin
                // header 1 asks for 61h, one bit away from E1h, at the earlier SKP_END positions
                for (int s = 0; s < u.size - 4; s++)
                  put(bits, length, u.header[0] && s > 0 && s % 4 == 0 ? 8'h61 : 8'hAA, 8);
                put(bits, length, 8'hE1, 8);
                for (int s = 0; s < 3; s++)
                  put(bits, length, $urandom_range(255), 8);
              end else begin
                put(bits, length, line[0], 64);
                put(bits, length, line[1], 64);
                if (u.kind inside {U_TS, U_DATA}) begin
                  keep_sent(plain[63:0], u.kind, 65);
                  keep_sent(plain[127:64], u.kind, 129);
                end else if (u.kind != U_BAD) begin
                  keep_sent(line[0], u.kind, 65);
                  keep_sent(line[1], u.kind, 129);
                end
              end
            end
            1: begin
              case (u.kind)
                U_EIEOS: begin
                  // header 1 leaves the cycle after V empty
                  if (u.header[0])
                    gap_word = bits_queued / 64 + 2 + (bits_queued % 64 == 63);
                  put(bits, length, '0, 64);
                  put(bits, length, '1, 64);
                  lfsr = seed;
                  keep_sent('0, U_EIEOS, 63);
                  keep_sent('1, U_EIEOS, 127);
                end
                U_TS: begin
                  {line[1], line[0]} = training_set(u.header[0], plain);
                  put(bits, length, line[0], 64);
                  put(bits, length, line[1], 64);
                  keep_sent(plain[63:0], U_TS, 63);
                  keep_sent(plain[127:64], U_TS, 127);
                end
                U_SDS: begin
                  put(bits, length, SDS_WORD, 64);
                  pcie_advance(8);
                  keep_sent(SDS_WORD, U_SDS, 63);
                end
                U_DATA: begin
                  plain[63:0] = random64();
                  put(bits, length, pcie_scramble(plain[63:0]), 64);
                  keep_sent(plain[63:0], U_DATA, 63);
                end
                U_SKP: begin
                  // Header 1 asks for middle words that hold AAh in symbol 0 only. Of a cut set, the lane writes
                  // the words after the stop that are not all AAh, as data and as sent.
                  for (int w = 0; w < u.size; w++) begin
                    if (w == u.size - 1)
                      skp_word = {line[0][63:8], 8'hE1};
                    else if (w > 0 && u.header[0])
                      skp_word = {line[1][63:8], 8'hAA};
                    else
                      skp_word = SKP_WORD;
                    put(bits, length, skp_word, 64);
                    if (w < u.cut)
                      stop_word[(bits_queued + 64 * w + 63) / 64] = 1;
                    else if (u.cut > 0 && skp_word != SKP_WORD)
                      keep_sent(skp_word, U_SKP, 64 * w + 63);
                  end
                end
                default: $fatal(1, "unit %s has no flit form", u.kind.name());
              endcase
            end
            2: begin
              case (u.kind)
                U_AM: begin
                  header = 2'b01;
                  line[0] = am_word(am_code, $urandom_range(255), $urandom_range(255));
                end
                U_AM_BAD: begin
                  header = 2'b01;
                  line[0] = eth_scramble(am_word(am_code ^ 24'h000010, $urandom_range(255), $urandom_range(255)));
                end
                U_AM_DATA: begin
                  header = 2'b10;
                  line[0] = am_word(am_code, $urandom_range(255), $urandom_range(255));
                end
                U_DATA: begin
                  header = 2'b10;
                  line[0] = eth_scramble(random64());
                end
                U_CTRL: begin
                  header = 2'b01;
                  line[0] = eth_scramble({random64() >> 8, 8'h1E});
                end
                U_BAD: begin
                  header = u.header;
                  line[0] = eth_scramble(random64());
                end
                default: $fatal(1, "unit %s has no 64b/66b form", u.kind.name());
              endcase
              put(bits, length, header, 2);
              put(bits, length, line[0], 64);
            end
            default: begin
              case (u.kind)
                U_AM: line[0] = am_word(am_code, $urandom_range(255), $urandom_range(255));
                U_AM_BAD: line[0] = am_word(am_code ^ 24'h000010, $urandom_range(255), $urandom_range(255));
                U_AM_DATA: begin
                  header = 2'b01;
                  line[0] = am_word(am_code, $urandom_range(255), $urandom_range(255));
                end
                U_DATA: header = 2'b01;
                U_CTRL: line[0] = {line[0][63:8], 8'h1E};
                default: $fatal(1, "unit %s has no 256b/257b form", u.kind.name());
              endcase
              put(bits, length, header, 1);
              for (int k = 0; k < 4; k++)
                put(bits, length, line[k], 64);
            end
          endcase
        end
      endcase

      append(bits, length);
    endfunction

    function void append(logic [511:0] bits, int length);
      buffer = buffer | (1024'(bits) << buffered);
      buffered = buffered + length;
      bits_queued = bits_queued + length;
    endfunction

    // Word for pin cycle c, or no valid
    function bit drive(int c, output logic [63:0] word);
      bit gap;
      word = random64();
      while (buffered < 64 && queued.size() > 0)
        serialize(queued.pop_front());
      gap = gap_word >= 0 && bits_driven == 64 * gap_word + 64;
      if (gap)
        gap_word = -1;
      stop_now = 0;
      if (buffered < 64 || held || (c >= stall_from && c < stall_until) || gap) begin
        last_valid = 0;
        return 0;
      end
      if (credit < rate_den)
        credit += rate_num;
      if (credit < rate_den || (spaced && last_valid)) begin
        last_valid = 0;
        return 0;
      end
      stop_now = stop_word.exists(bits_driven / 64);
      credit -= rate_den;
      last_valid = 1;
      if (tag_words.size() > 0 && tag_words[0] == bits_driven / 64) begin
        void'(tag_words.pop_front());
        tag_cycle = c;
        tag_cycles.push_back(c);
      end
      if (v_words.size() > 0 && v_words[0] == bits_driven / 64) begin
        void'(v_words.pop_front());
        v_cycle = c;
      end
      word = buffer[63:0];
      buffer = buffer >> 64;
      buffered -= 64;
      if (record)
        driven_at[bits_driven / 64] = c;
      bits_driven += 64;
      return 1;
    endfunction
  endclass

endpackage

module pcs_lane_pair_tb;
  import pcs_lane_pair_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DESKEW_DEPTH = 72;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic [127:0] phy_data = '0;
  logic [1:0] phy_valid = '0;
  logic [1:0] ctl_mode = 2'd1;
  logic [1:0] ctl_enable = 2'b11;
  logic ctl_stop = 1'b0;
  logic ctl_flush = 1'b0;
  logic [1:0] ctl_read = '0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [23:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;

  logic [127:0] rd_data;
  logic [9:0] rd_side;
  logic [1:0] sts_ready;
  logic [1:0] sts_mark;
  logic [1:0] sts_lock;
  logic [1:0] sts_error;
  logic reg_rvalid;
  logic [23:0] reg_rdata;
  logic [3:0] scan_out;

  pcs_lane_pair dut (
    .clk(clk),
    .rst_n(rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .rd_data(rd_data),
    .rd_side(rd_side),
    .sts_ready(sts_ready),
    .sts_mark(sts_mark),
    .sts_lock(sts_lock),
    .sts_error(sts_error),
    .ctl_mode(ctl_mode),
    .ctl_enable(ctl_enable),
    .ctl_stop(ctl_stop),
    .ctl_flush(ctl_flush),
    .ctl_read(ctl_read),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [127:0] exp_rd_data;
  logic [9:0] exp_rd_side;
  logic [1:0] exp_sts_ready;
  logic [1:0] exp_sts_mark;
  logic [1:0] exp_sts_lock;
  logic [1:0] exp_sts_error;
  logic exp_reg_rvalid;
  logic [23:0] exp_reg_rdata;
  logic [1:0] exp_rd_known;

  pcs_lane_pair_model #(.DESKEW_DEPTH(DESKEW_DEPTH)) model (
    .clk(clk),
    .rst_n(rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .ctl_mode(ctl_mode),
    .ctl_enable(ctl_enable),
    .ctl_stop(ctl_stop),
    .ctl_flush(ctl_flush),
    .ctl_read(ctl_read),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rd_data(exp_rd_data),
    .rd_side(exp_rd_side),
    .sts_ready(exp_sts_ready),
    .sts_mark(exp_sts_mark),
    .sts_lock(exp_sts_lock),
    .sts_error(exp_sts_error),
    .reg_rvalid(exp_reg_rvalid),
    .reg_rdata(exp_reg_rdata),
    .rd_known(exp_rd_known)
  );

  real period_ns = 1.0;

  // The clock starts high, so the inputs of cycle n are driven at the falling edge before the edge that ends it.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state; +test takes a comma-separated list, run in order with a reset between them
  string tests = "workload";
  string test = "workload";
  int cyc = 0;
  int max_cycles = 20000;
  int errors = 0;
  int max_errors = 200;
  int max_print = 30;
  lane_source src[2];

  // rst_n is low in cycles reset_from to reset_until - 1. The first reset arms the RTL's assertions.
  int reset_from = 0;
  int reset_until = 40;

  // pin plans, applied at the falling edge of each cycle
  logic [1:0] mode_level = 2'd1;
  logic [1:0] enable_level = 2'b11;
  bit stop_level = 1'b0;
  bit flush_level = 1'b0;

  // ctl_stop also high for stop_after_v cycles from V of lane 0's tagged EIEOS
  int stop_after_v = 0;
  int stop_v_from = -1;

  // read port: 0 no reads, 1 every word as soon as it is written, 2 at random while the ring is under half full
  int read_policy[2] = '{0, 0};
  int unread[2] = '{0, 0};
  bit read_once[2] = '{0, 0};
  int reads[2] = '{0, 0};

  // Each ring as the interface describes it, to find the edges where the RTL's checks judge a deliberate misuse.
  // A read_once with nothing unread reads an empty ring on purpose, and a lane whose reads are held writes past a
  // full one. Either leaves the ring out of step until the next flush or reset, so later accesses break the checks
  // too. The lane registers ctl_read, so the RTL judges a read at the pins in cycle c at the end of cycle c + 1.
  bit slot_full[2][DESKEW_DEPTH];
  int write_slot[2] = '{0, 0};
  int read_slot[2] = '{0, 0};
  bit out_of_step[2] = '{0, 0};
  bit read_empty[2] = '{0, 0};
  bit checks_off = 0;
  int checks_off_edges = 0;

  // register bus
  typedef struct {
    bit valid;
    bit write;
    logic [7:0] addr;
    logic [23:0] data;
  } access_t;
  access_t bus[$];

  // lock patterns seen by the model, and a flush timed from one
  int last_pattern[2] = '{-1, -1};
  int flush_after_pattern[2] = '{0, 0};
  int flush_at = -1;

  // lane disables timed by the model's flit count
  int disable_at_count[2] = '{-1, -1};
  int disabled_at[2] = '{-1, -1};

  // a disable or flush that many cycles after the word that completes a tagged unit's first payload word
  int disable_after_tag[2] = '{0, 0};
  int disable_from[2] = '{-1, -1};
  int flush_after_tag = 0;

  // outputs by cycle: {sts_mark, sts_lock, sts_error, sts_ready} and reg_rdata, and ctl_stop
  logic [7:0] out_log[int];
  bit stop_log[int];
  logic [23:0] rdata_log[int];

  // outputs corrupted on purpose in the workload run, which the comparison must catch
  localparam string BAD_OUTPUTS = "tests/cases/pcs_lane_pair/bad_outputs.hex";
  logic [31:0] bad_outputs[64];
  int bad_listed = 0;
  int bad_caught = 0;

  // workload window
  int window_from = -1;
  int window_to = -1;
  int window_reads = 0;

  function automatic void error(string msg);
    errors++;
    if (errors <= max_print)
      $display("BENCH ERROR: %s", msg);
    else if (errors == max_print + 1)
      $display("BENCH ERROR: further errors are counted but not printed");
  endfunction

  // A failed check of a test's own, printed whatever the count
  int failed_checks = 0;

  function automatic void fail(string msg);
    errors++;
    failed_checks++;
    $display("BENCH ERROR: %s", msg);
  endfunction

  function automatic void finish_now();
    if (model.model_errors > 0)
      error($sformatf("the model reported %0d faults of its own", model.model_errors));
    $display("run %s: %0d cycles, words written %0d and %0d, reads %0d and %0d, locks %0d and %0d, losses %0d and %0d",
             test, cyc, model.written_count[0], model.written_count[1], reads[0], reads[1], model.lock_count[0],
             model.lock_count[1], model.loss_count[0], model.loss_count[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void compare(string name, logic [127:0] got, logic [127:0] want);
    if (got !== want)
      error($sformatf("cycle %0d: %s expected %0h, got %0h", cyc, name, want, got));
  endfunction

  // A copy of an output with one bit inverted, which must differ from the model
  function automatic void check_bad_copy(int output_id, int bit_index);
    logic [127:0] got;
    logic [127:0] want;
    case (output_id)
      0: begin
        got = rd_data;
        want = exp_rd_data;
      end
      1: begin
        got = 128'(rd_side);
        want = 128'(exp_rd_side);
      end
      2: begin
        got = 128'(sts_ready);
        want = 128'(exp_sts_ready);
      end
      3: begin
        got = 128'(sts_mark);
        want = 128'(exp_sts_mark);
      end
      4: begin
        got = 128'(sts_lock);
        want = 128'(exp_sts_lock);
      end
      5: begin
        got = 128'(sts_error);
        want = 128'(exp_sts_error);
      end
      6: begin
        got = 128'(reg_rvalid);
        want = 128'(exp_reg_rvalid);
      end
      default: begin
        got = 128'(reg_rdata);
        want = 128'(exp_reg_rdata);
      end
    endcase
    got[bit_index] = ~got[bit_index];
    if (got !== want)
      bad_caught++;
    else
      error($sformatf("cycle %0d: output %0d with bit %0d inverted passed the comparison", cyc, output_id, bit_index));
  endfunction

  // Every output in every cycle from the first reset on
  function automatic void check();
    if (cyc < 2)
      return;
    out_log[cyc] = {sts_mark, sts_lock, sts_error, sts_ready};
    rdata_log[cyc] = reg_rdata;
    if (test == "workload")
      for (int i = 0; i < bad_listed; i++)
        if (int'(bad_outputs[i][31:16]) == cyc)
          check_bad_copy(int'(bad_outputs[i][15:8]), int'(bad_outputs[i][7:0]));
    for (int l = 0; l < 2; l++) begin
      if (!exp_rd_known[l])
        error($sformatf("cycle %0d: lane %0d read a slot that was never written", cyc, l));
      else
        compare($sformatf("rd_data[lane %0d]", l), rd_data[64 * l +: 64], exp_rd_data[64 * l +: 64]);
    end
    compare("rd_side", rd_side, exp_rd_side);
    compare("sts_ready", sts_ready, exp_sts_ready);
    compare("sts_mark", sts_mark, exp_sts_mark);
    compare("sts_lock", sts_lock, exp_sts_lock);
    compare("sts_error", sts_error, exp_sts_error);
    compare("reg_rvalid", reg_rvalid, exp_reg_rvalid);
    compare("reg_rdata", reg_rdata, exp_reg_rdata);
    if (errors >= max_errors) begin
      $display("BENCH ERROR: run stopped after %0d errors", errors);
      finish_now();
    end
  endfunction

  function automatic void drive();
    logic [127:0] d;
    logic [1:0] v;
    bit stop;
    bit cleared;
    bit misuse;

    rst_n <= !(cyc >= reset_from && cyc < reset_until);
    foreach (src[l]) begin
      logic [63:0] w;
      v[l] = src[l].drive(cyc, w);
      d[64 * l +: 64] = w;
      if (src[l].tag_cycle == cyc) begin
        if (disable_after_tag[l] > 0)
          disable_from[l] = cyc + disable_after_tag[l];
        disable_after_tag[l] = 0;
        if (l == 0) begin
          if (flush_after_tag > 0)
            flush_at = cyc + flush_after_tag;
          flush_after_tag = 0;
        end
      end
      if (cyc == disable_from[l])
        enable_level[l] = 1'b0;
    end
    phy_data <= d;
    phy_valid <= v;
    ctl_mode <= mode_level;
    ctl_enable <= enable_level;
    if (stop_after_v > 0 && src[0].v_cycle == cyc)
      stop_v_from = cyc;
    stop = stop_level || src[0].stop_now || src[1].stop_now ||
           (stop_v_from >= 0 && cyc >= stop_v_from && cyc < stop_v_from + stop_after_v);
    ctl_stop <= stop;
    stop_log[cyc] = stop;
    ctl_flush <= flush_level || cyc == flush_at;

    // The ring is emptied at the end of the cycle after a flush or a reset, with the word written then.
    cleared = ctl_flush === 1'b1 || rst_n === 1'b0;

    misuse = 0;
    foreach (slot_full[l]) begin
      if (cleared) begin
        slot_full[l] = '{default: 0};
        write_slot[l] = 0;
        read_slot[l] = 0;
        out_of_step[l] = 0;
      end else begin
        bit read;
        bit write;
        bit broken;
        read = ctl_read[l] === 1'b1;
        write = exp_sts_ready[l] === 1'b1;
        if ((read && read_empty[l] && !slot_full[l][read_slot[l]]) || (write && slot_full[l][write_slot[l]] &&
            unread[l] >= DESKEW_DEPTH))
          out_of_step[l] = 1;
        broken = (read && !slot_full[l][read_slot[l]]) || (write && slot_full[l][write_slot[l]]) ||
                 (read && write && read_slot[l] == write_slot[l]);
        misuse |= broken && out_of_step[l];
        if (read) begin
          slot_full[l][read_slot[l]] = 0;
          read_slot[l] = (read_slot[l] + 1) % DESKEW_DEPTH;
        end
        if (write) begin
          slot_full[l][write_slot[l]] = 1;
          write_slot[l] = (write_slot[l] + 1) % DESKEW_DEPTH;
        end
      end
    end

    // Off for one edge at a time, because Verilator 5.046 ignores the scope of $assertoff and stops every assertion
    if (misuse && !checks_off) begin
      $assertoff;
      checks_off = 1;
    end else if (!misuse && checks_off) begin
      $asserton;
      checks_off = 0;
    end
    checks_off_edges += misuse;

    foreach (unread[l]) begin
      bit take;
      if (cleared)
        unread[l] = 0;
      else
        unread[l] += exp_sts_ready[l];
      take = read_once[l];
      read_once[l] = 0;
      if (read_policy[l] == 1)
        take |= unread[l] > 0;
      else if (read_policy[l] == 2)
        take |= unread[l] > 0 && (unread[l] > DESKEW_DEPTH / 2 || $urandom_range(1) == 1);
      read_empty[l] = take && unread[l] <= 0;
      if (take) begin
        unread[l]--;
        reads[l]++;
        if (cyc >= window_from && cyc < window_to)
          window_reads++;
      end
      ctl_read[l] <= take;
    end

    if (bus.size() > 0) begin
      access_t a;
      a = bus.pop_front();
      reg_valid <= a.valid;
      reg_write <= a.write;
      reg_addr <= a.addr;
      reg_wdata <= a.data;
    end else begin
      // Idle cycles carry random addresses, so reg_rdata shows every register in turn.
      reg_valid <= 1'b0;
      reg_write <= 1'($urandom_range(1));
      reg_addr <= $urandom_range(3) == 0 ? 8'($urandom()) : 8'($urandom_range(9));
      reg_wdata <= 24'($urandom());
    end
  endfunction

  always @(negedge clk) begin
    check();
    // A lane is disabled when the model's flit count says which of the words still in flight starts a flit.
    // At full rate the last word before the disable gets flit count (count + 3) mod 4.
    for (int l = 0; l < 2; l++)
      if (disable_at_count[l] >= 0 && model.run_on[l] && model.sds_seen[l] &&
          model.flit_count[l] == disable_at_count[l]) begin
        enable_level[l] = 1'b0;
        disable_at_count[l] = -1;
        disabled_at[l] = cyc;
      end
    // the model has judged the words of cycle cyc - 1
    for (int l = 0; l < 2; l++)
      if (model.found[l][(cyc + 3) % 4] && model.found_cycle[l][(cyc + 3) % 4] == cyc - 1) begin
        last_pattern[l] = cyc - 1;
        if (flush_after_pattern[l] > 0) begin
          flush_at = cyc - 1 + flush_after_pattern[l];
          flush_after_pattern[l] = 0;
        end
      end
    if (cyc > max_cycles) begin
      error($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_now();
    end
    if ($test$plusargs("trace_controls") && (ctl_stop !== stop_level || ctl_enable !== enable_level ||
                                              ctl_flush !== flush_level || ctl_mode !== mode_level))
      $display("TB %0d: ctl_stop %b ctl_enable %b ctl_flush %b ctl_mode %0d", cyc, stop_level, enable_level,
               flush_level, mode_level);
    drive();
    cyc++;
  end

  // timing helpers, from the rising edge: cyc is then the next cycle to be driven

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(int c);
    while (cyc < c)
      @(posedge clk);
  endtask

  // register bus

  function automatic void bus_read(logic [7:0] addr);
    access_t a;
    a.valid = 1;
    a.write = 0;
    a.addr = addr;
    a.data = 24'($urandom());
    bus.push_back(a);
  endfunction

  function automatic void bus_write(logic [7:0] addr, logic [23:0] data);
    access_t a;
    a.valid = 1;
    a.write = 1;
    a.addr = addr;
    a.data = data;
    bus.push_back(a);
  endfunction

  function automatic void bus_idle(logic [7:0] addr, bit write = 0);
    access_t a;
    a.valid = 0;
    a.write = write;
    a.addr = addr;
    a.data = 24'($urandom());
    bus.push_back(a);
  endfunction

  task automatic bus_drain();
    while (bus.size() > 0)
      @(posedge clk);
    cycles(3);
  endtask

  // Register writes that the lanes use, made while no word is in flight
  task automatic set_seed(int l, logic [22:0] value);
    bus_write(8'(l), 24'(value));
    src[l].seed = value;
    bus_drain();
  endtask

  task automatic random_seeds();
    for (int l = 0; l < 2; l++)
      set_seed(l, 23'($urandom()));
  endtask

  task automatic set_am_code(logic [23:0] value);
    bus_write(8'h02, value);
    foreach (src[l])
      src[l].am_code = value;
    bus_drain();
  endtask

  task automatic set_reg(logic [7:0] addr, logic [23:0] value);
    bus_write(addr, value);
    bus_drain();
  endtask

  // lane streams

  function automatic void push_all(unit_t u);
    foreach (src[l])
      src[l].push(u);
  endfunction

  function automatic void set_rates(int num, int den, bit spaced);
    foreach (src[l])
      src[l].set_rate(num, den, $urandom_range(den - 1), spaced);
  endfunction

  function automatic void set_modes(int mode);
    foreach (src[l])
      src[l].mode = mode;
  endfunction

  function automatic void random_prefix(int max_words);
    foreach (src[l])
      src[l].push_junk(64 * $urandom_range(max_words) + $urandom_range(1, 63));
  endfunction

  function automatic int skp_symbols();
    return 4 * $urandom_range(2, 6);
  endfunction

  // PCIe training: EIEOS, TS sets and SDS
  function automatic void pcie_training(int ts_sets);
    push_all(unit(U_EIEOS));
    repeat (ts_sets) push_all(unit(U_TS));
    push_all(unit(U_SDS));
  endfunction

  // PCIe data with a SKP set every few blocks; flit-mode SKP sets start on flit boundaries
  function automatic void pcie_data(int blocks, int skp_gap);
    int mode;
    int since;
    int gap;
    mode = src[0].mode;
    since = 0;
    gap = $urandom_range(skp_gap / 2, skp_gap);
    for (int b = 0; b < blocks; b++) begin
      push_all(unit(U_DATA));
      since++;
      if (skp_gap == 0 || since < gap || (mode == 1 && since % 4 != 0))
        continue;
      foreach (src[l])
        src[l].push(unit(U_SKP, mode == 0 ? skp_symbols() : $urandom_range(3, 7), 2'($urandom_range(1))));
      since = 0;
      gap = $urandom_range(skp_gap / 2, skp_gap);
    end
  endfunction

  // Ethernet blocks with a marker every spacing blocks
  function automatic void eth_stream(int periods, int spacing, int ctrl_percent);
    for (int p = 0; p < periods; p++) begin
      push_all(unit(U_AM));
      for (int b = 1; b < spacing; b++)
        push_all(unit($urandom_range(99) < ctrl_percent ? U_CTRL : U_DATA));
    end
  endfunction

  function automatic bit streams_idle();
    return src[0].idle() && src[1].idle();
  endfunction

  task automatic wait_idle(int timeout);
    int start;
    start = cyc;
    while (!streams_idle()) begin
      @(posedge clk);
      if (cyc - start > timeout) begin
        error($sformatf("cycle %0d: lane streams still running after %0d cycles", cyc, timeout));
        break;
      end
    end
    cycles(12);
  endtask

  task automatic wait_lock(logic [1:0] lanes, int timeout, string what);
    int start;
    start = cyc;
    while ((exp_sts_lock & lanes) != lanes) begin
      @(posedge clk);
      if (cyc - start > timeout) begin
        error($sformatf("cycle %0d: %s: lanes %b not locked after %0d cycles", cyc, what, lanes, timeout));
        break;
      end
    end
  endtask

  // Register read through the bus, the answer taken from the output log
  task automatic read_reg(logic [7:0] addr, output logic [23:0] value);
    int c;
    while (bus.size() > 0)
      @(posedge clk);
    c = cyc;
    bus_read(addr);
    wait_until(c + 3);
    value = rdata_log[c + 2];
  endtask

  task automatic read_counts(output int bad[2], output int losses[2]);
    logic [23:0] value;
    for (int l = 0; l < 2; l++) begin
      read_reg(8'(8 + l), value);
      bad[l] = int'(value);
      read_reg(8'(6 + l), value);
      losses[l] = int'(value);
    end
  endtask

  // Output of lane l in cycle c as the design drove it: field 0 sts_ready, 1 sts_error, 2 sts_lock, 3 sts_mark
  function automatic bit seen(int c, int l, int field);
    if (!out_log.exists(c))
      return 0;
    return out_log[c][2 * field + l];
  endfunction

  // One word on each lane, then idle cycles
  task automatic step_words(int n, int idle);
    repeat (n) begin
      foreach (src[l])
        src[l].held = 0;
      cycles(1);
      foreach (src[l])
        src[l].held = 1;
      cycles(idle);
    end
  endtask

  task automatic unlock_lanes();
    enable_level = 2'b00;
    cycles(3);
    enable_level = 2'b11;
    cycles(1);
  endtask

  // Until every lane in lanes has driven its next tagged word
  task automatic wait_tags(logic [1:0] lanes, int timeout);
    int start;
    start = cyc;
    while (!((!lanes[0] || src[0].tag_cycle >= 0) && (!lanes[1] || src[1].tag_cycle >= 0))) begin
      @(posedge clk);
      if (cyc - start > timeout) begin
        error($sformatf("cycle %0d: tagged word not at the pins within %0d cycles", cyc, timeout));
        break;
      end
    end
  endtask

  // The run must have produced what it was written for
  function automatic void expect_at_least(string what, int value, int least);
    if (value < least)
      error($sformatf("%s: %0d, expected at least %0d", what, value, least));
  endfunction


  // Data path mode, set by a one-cycle flush while the lanes are quiet
  task automatic set_path_mode(int mode);
    foreach (src[l])
      src[l].cut();
    mode_level = 2'(mode);
    set_modes(mode);
    cycles(3);
    flush_level = 1;
    cycles(1);
    flush_level = 0;
    cycles(4);
  endtask

  // The next unit starts at bit phase b of a word
  function automatic void phase_to(int l, int b);
    src[l].push(unit(U_PAD, b));
  endfunction

  // A lock pattern at each of the 64 bit phases on both lanes, each followed by the blocks that the lane must
  // write and then by the fault that costs lock at LOSS_LIMIT 1
  function automatic void lock_sweep(int mode);
    for (int i = 0; i < 64; i++)
      foreach (src[l]) begin
        src[l].push_junk(256);
        phase_to(l, (i + 29 * l) % 64);
        case (mode)
          0: begin
            src[l].push(unit(U_EIEOS));
            if (i % 2)
              src[l].push(unit(U_SKP, 8 + 4 * (i % 5), 2'(i % 3 == 0)));
            repeat (2) src[l].push(unit(U_TS));
            src[l].push(unit(U_BAD, 0, i % 2 ? 2'b11 : 2'b00));
          end
          1: begin
            src[l].push(unit(U_EIEOS));
            repeat (3) src[l].push(unit(U_TS));
            src[l].push(unit(U_SDS));
            repeat (1 + i % 3) src[l].push(unit(U_DATA));
            src[l].push(unit(U_SKP, 3 + i % 5));
          end
          2: begin
            src[l].push(unit(U_AM));
            repeat (3) src[l].push(unit(U_DATA));
            src[l].push(unit(U_BAD, 0, i % 2 ? 2'b11 : 2'b00));
          end
          default: begin
            src[l].push(unit(U_AM));
            repeat (2) src[l].push(unit(i % 2 ? U_CTRL : U_DATA));
          end
        endcase
      end
    foreach (src[l])
      src[l].push_junk(256);
  endfunction

  // 128b/130b SKP sets of every length. A SKP set and two data blocks move the bit phase by 6 or 38, so 32 of
  // them reach every phase of one parity.
  function automatic void skp_sweep();
    for (int length = 8; length <= 24; length += 4)
      for (int k = 0; k < 32; k++) begin
        push_all(unit(U_SKP, length, 2'(k % 2)));
        repeat (2) push_all(unit(U_DATA));
      end
  endfunction


  task automatic flush_pulse(int length);
    flush_level = 1;
    cycles(length);
    flush_level = 0;
  endtask

  // Cycle of V of the next lock pattern that the model sees on lane l
  task automatic wait_pattern(int l, int timeout, output int v);
    int start;
    start = cyc;
    while (last_pattern[l] < start) begin
      @(posedge clk);
      if (cyc - start > timeout) begin
        error($sformatf("cycle %0d: no lock pattern on lane %0d within %0d cycles", cyc, l, timeout));
        break;
      end
    end
    v = last_pattern[l];
  endtask

  // A new link from scratch on both lanes, after some junk
  function automatic void new_link(int mode, int blocks, int skp_gap = -1);
    foreach (src[l]) begin
      src[l].cut();
      src[l].mode = mode;
      src[l].push_junk(64 * (4 + $urandom_range(3)) + $urandom_range(1, 63));
    end
    // Data ahead of SDS is written as received.
    case (mode)
      0, 1: begin
        push_all(unit(U_EIEOS));
        repeat (3) push_all(unit(U_TS));
        repeat (mode == 0 ? 16 : 48) push_all(unit(U_DATA));
        push_all(unit(U_SDS));
        pcie_data(blocks, skp_gap >= 0 ? skp_gap : mode == 0 ? 12 : 40);
      end
      2: eth_stream(blocks / 40 + 1, 40, 20);
      default: eth_stream(blocks / 12 + 1, 12, 30);
    endcase
  endfunction

  function automatic void rates_for(int mode);
    case (mode)
      0: set_rates(1, 2, 1);
      1: set_rates(1, 1, 0);
      2: set_rates(40, 100, 0);
      default: set_rates(83, 100, 0);
    endcase
  endfunction

  // Pattern bit that a near miss inverts in a field (a symbol, a code byte or a header bit). Over the offsets
  // this reaches every bit of every field.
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

  // Every field of the lock pattern with one bit wrong, at every offset of the search window
  function automatic void near_misses(int mode);
    int fields;
    fields = mode == 0 ? 18 : mode == 1 ? 16 : mode == 2 ? 8 : 7;
    for (int field = 0; field < fields; field++)
      for (int k = 0; k < 64; k++)
        foreach (src[l]) begin
          int offset;
          offset = (2 * k + k / 32 + 8 * l) % 64;
          phase_to(l, (offset + 63) % 64);
          src[l].push(unit(U_NEAR, near_bit(mode, field, offset)));
        end
    foreach (src[l])
      src[l].push_junk(64);
  endfunction

  // runs

  task automatic run_workload();
    max_cycles = 14000;
    foreach (bad_outputs[i])
      bad_outputs[i] = '0;
    $readmemh(BAD_OUTPUTS, bad_outputs);
    while (bad_listed < $size(bad_outputs) && bad_outputs[bad_listed] != 0)
      bad_listed++;
    if (bad_listed < 10)
      error($sformatf("%s gave %0d corrupted outputs", BAD_OUTPUTS, bad_listed));
    random_seeds();
    read_policy = '{1, 1};
    set_modes(1);
    set_rates(1, 1, 0);
    random_prefix(6);
    pcie_training(6);
    pcie_data(10000, 400);
    wait_lock(2'b11, 400, "workload");
    window_from = cyc + 200;
    window_to = window_from + 8192;
    wait_until(window_to + 4);
    $display("FIGURE read_bits_per_cycle %0.1f", 64.0 * window_reads / (window_to - window_from));
    foreach (src[l])
      src[l].cut();
    cycles(40);
    expect_at_least("lane 0 words", model.written_count[0], 8000);
    expect_at_least("lane 1 words", model.written_count[1], 8000);
    if (bad_caught != bad_listed)
      error($sformatf("the comparison caught %0d of the %0d corrupted outputs of %s", bad_caught, bad_listed,
                      BAD_OUTPUTS));
    $display("corrupted outputs caught: %0d of %0d", bad_caught, bad_listed);
  endtask

  task automatic run_registers();
    max_cycles = 8000;

    // reset values, every address
    for (int a = 0; a < 256; a++)
      bus_read(8'(a));

    // every address written and read back in the next cycle, then all read again
    for (int a = 0; a < 256; a++) begin
      bus_write(8'(a), 24'($urandom()));
      bus_read(8'(a));
    end
    for (int a = 0; a < 256; a++)
      bus_read(8'(a));

    // each bit of every register both ways
    for (int a = 0; a < 12; a++) begin
      bus_write(8'(a), 24'hFF_FFFF);
      bus_read(8'(a));
      bus_write(8'(a), 24'h00_0000);
      bus_read(8'(a));
      bus_write(8'(a), 24'hAA_AAAA);
      bus_write(8'(a), 24'h55_5555);
      bus_read(8'(a));
    end

    // an address with reg_valid low, with reg_write high, is no access
    for (int a = 0; a < 10; a++) begin
      bus_idle(8'(a), 1);
      bus_read(8'(a));
    end

    // accesses in consecutive cycles, as in the interface document
    bus_read(8'h00);
    bus_write(8'h00, 24'h12_3456);
    bus_read(8'h00);
    bus_read(8'h0A);
    bus_idle(8'h02);
    bus_idle(8'h07);

    // random traffic over the registers and their neighbours
    for (int i = 0; i < 1500; i++) begin
      int r;
      logic [7:0] addr;
      r = $urandom_range(9);
      addr = $urandom_range(3) == 0 ? 8'($urandom()) : 8'($urandom_range(11));
      if (r < 4)
        bus_read(addr);
      else if (r < 7)
        bus_write(addr, 24'($urandom()));
      else
        bus_idle(addr, 1'($urandom_range(1)));
    end
    bus_drain();
    cycles(10);
  endtask


  task automatic run_p130();
    max_cycles = 40000;
    random_seeds();
    set_reg(8'h04, 24'd1);
    set_path_mode(0);
    read_policy = '{1, 2};
    set_rates(1, 2, 1);
    lock_sweep(0);
    wait_idle(20000);
    expect_at_least("lane 0 locks in the sweep", model.lock_count[0], 64);
    expect_at_least("lane 1 losses in the sweep", model.loss_count[1], 64);

    // two links, one at each parity of bit phase, with every SKP length and bad headers below LOSS_LIMIT 4
    set_reg(8'h04, 24'd4);
    for (int parity = 0; parity < 2; parity++) begin
      // the second link has gaps of one or two cycles
      if (parity == 1)
        set_rates(2, 5, 1);
      foreach (src[l]) begin
        src[l].push_junk(64 * $urandom_range(3) + 5);
        phase_to(l, 2 * $urandom_range(31) + (parity + l) % 2);
      end
      push_all(unit(U_EIEOS));
      repeat (3) push_all(unit(U_TS));
      foreach (src[l])
        src[l].push(unit(U_SKP, skp_symbols()));
      push_all(unit(U_TS));
      push_all(unit(U_SDS));
      pcie_data(6, 0);
      skp_sweep();
      for (int length = 8; length <= 24; length += 4) begin
        push_all(unit(U_SKP, length));
        push_all(unit(U_SKP, 32 - length));
        push_all(unit(U_DATA));
      end
      pcie_data(40, 6);
      for (int k = 0; k < 3; k++) begin
        repeat (k + 1) push_all(unit(U_BAD, 0, k % 2 ? 2'b11 : 2'b00));
        pcie_data(3, 0);
      end
      push_all(unit(U_EIEOS));
      pcie_data(200, 10);
      wait_lock(2'b11, 4000, "p130 link");
      cycles(600);
      set_rates(1, 8, 1);
      cycles(1600);
      set_rates(1, 2, 1);
      wait_idle(8000);
      // four bad headers cost the lock
      repeat (4) push_all(unit(U_BAD, 0, 2'b00));
      pcie_data(4, 0);
      wait_idle(200);
    end
    // patterns seen during a stop at 32 distances after a SKP set, each taken as a pending lock and then
    // converted when ctl_stop falls
    for (int k = 0; k < 32; k++) begin
      stop_level = 1;
      push_all(unit(U_SKP, 8 + 4 * (k % 5), 2'(k % 2)));
      foreach (src[l])
        src[l].push_junk(2 * k + 1 + 40 * l);
      push_all(unit(U_EIEOS));
      repeat (2) push_all(unit(U_TS));
      pcie_data(12, 0);
      cycles(30);
      stop_level = 0;
      wait_idle(400);
    end
    // a pending lock follows SKP sets through a flush at each distance from them
    for (int k = 0; k < 16; k++) begin
      int v;
      stop_level = 1;
      push_all(unit(U_EIEOS));
      push_all(unit(U_TS));
      for (int j = 0; j < 4; j++) begin
        push_all(unit(U_SKP, 8 + 4 * ((j + k) % 5), 2'(j % 2)));
        push_all(unit(U_TS));
      end
      pcie_data(12, 0);
      wait_pattern(0, 200, v);
      cycles(4 + k);
      flush_pulse(1);
      cycles(24);
      stop_level = 0;
      wait_idle(400);
    end
    expect_at_least("lane 1 locks", model.lock_count[1], 114);
    expect_at_least("lane 0 conversions", model.conversion_count[0], 48);
    expect_at_least("lane 0 losses", model.loss_count[0], 66);
    expect_at_least("lane 0 marks", model.mark_count[0], 2);
  endtask

  task automatic run_flit();
    max_cycles = 30000;
    random_seeds();
    set_reg(8'h04, 24'd1);
    read_policy = '{2, 1};
    set_rates(1, 1, 0);
    lock_sweep(1);
    wait_idle(20000);
    set_rates(6, 10, 0);
    lock_sweep(1);
    wait_idle(20000);
    expect_at_least("lane 1 locks in the sweep", model.lock_count[1], 128);
    expect_at_least("lane 0 losses in the sweep", model.loss_count[0], 64);

    // a link with gaps: SKP sets on and off flit boundaries below LOSS_LIMIT 3, a second SDS, an EIEOS
    set_reg(8'h04, 24'd3);
    set_rates(7, 10, 0);
    random_prefix(4);
    pcie_training(4);
    pcie_data(200, 24);
    for (int k = 0; k < 2; k++) begin
      repeat (1 + k) push_all(unit(U_DATA));
      push_all(unit(U_SKP, 3 + k, 2'b01));
      pcie_data(3, 0);
    end
    pcie_data(8, 0);
    push_all(unit(U_SKP, 5));
    pcie_data(6, 0);
    push_all(unit(U_SDS));
    pcie_data(50, 8);
    push_all(unit(U_EIEOS));
    pcie_data(120, 12);
    for (int k = 0; k < 4; k++) begin
      push_all(unit(U_SKP, 3 + k));
      push_all(unit(U_SKP, 7 - k, 2'b01));
      pcie_data(4, 0);
    end
    wait_idle(4000);

    // stops in plain data: the flit count holds
    pcie_data(600, 0);
    cycles(100);
    for (int k = 0; k < 6; k++) begin
      stop_level = 1;
      cycles(1 + 3 * k);
      stop_level = 0;
      cycles(40);
    end
    wait_idle(4000);

    // three misplaced SKP sets cost the lock
    for (int k = 0; k < 3; k++) begin
      push_all(unit(U_DATA));
      push_all(unit(U_SKP, 3));
    end
    pcie_data(8, 0);
    wait_idle(400);
    expect_at_least("lane 1 losses", model.loss_count[1], 65);
  endtask


  task automatic run_e66();
    max_cycles = 40000;
    set_am_code(24'($urandom()));
    set_reg(8'h04, 24'd1);
    set_path_mode(2);
    read_policy = '{1, 2};
    set_rates(40, 100, 0);
    lock_sweep(2);
    wait_idle(20000);
    expect_at_least("lane 0 locks in the sweep", model.lock_count[0], 64);
    expect_at_least("lane 1 losses in the sweep", model.loss_count[1], 64);

    // a link: control blocks, marker codes in data blocks, bad headers below LOSS_LIMIT 3, stops
    set_reg(8'h04, 24'd3);
    set_rates(83, 100, 0);
    random_prefix(4);
    eth_stream(3, 40, 20);
    for (int k = 0; k < 2; k++) begin
      repeat (2) push_all(unit(U_DATA));
      push_all(unit(U_AM_DATA));
      repeat (1 + k) push_all(unit(U_BAD, 0, k ? 2'b11 : 2'b00));
      push_all(unit(U_CTRL));
    end
    eth_stream(4, 40, 30);
    wait_lock(2'b11, 2000, "e66 link");
    wait_idle(4000);

    // stops in blocks without markers
    repeat (400) push_all(unit($urandom_range(3) == 0 ? U_CTRL : U_DATA));
    cycles(40);
    for (int k = 0; k < 5; k++) begin
      stop_level = 1;
      cycles(1 + 5 * k);
      stop_level = 0;
      cycles(30);
    end
    set_rates(1, 1, 0);
    wait_idle(6000);
    repeat (3) push_all(unit(U_BAD, 0, 2'b11));
    eth_stream(1, 10, 20);
    wait_idle(400);
    expect_at_least("lane 0 losses", model.loss_count[0], 65);

    // LOSS_LIMIT 15 holds through 14 bad headers, and 0 is taken as 1
    set_reg(8'h04, 24'd15);
    eth_stream(1, 10, 20);
    repeat (14) push_all(unit(U_BAD, 0, 2'b00));
    eth_stream(1, 10, 20);
    wait_idle(1000);
    set_reg(8'h04, 24'd0);
    push_all(unit(U_BAD, 0, 2'b11));
    eth_stream(1, 10, 20);
    wait_idle(400);
    expect_at_least("lane 1 losses", model.loss_count[1], 66);
    expect_at_least("lane 1 marks", model.mark_count[1], 6);
  endtask

  task automatic run_e257();
    max_cycles = 40000;
    set_am_code(24'($urandom()));
    set_reg(8'h04, 24'd1);
    set_reg(8'h03, 24'd2);
    set_path_mode(3);
    read_policy = '{2, 1};
    set_rates(83, 100, 0);
    lock_sweep(3);
    wait_idle(20000);
    expect_at_least("lane 1 locks in the sweep", model.lock_count[1], 64);
    expect_at_least("lane 0 losses in the sweep", model.loss_count[0], 64);

    // a link at AM_SPACING 12: early markers, missing markers below LOSS_LIMIT 3, marker codes in data blocks
    set_reg(8'h04, 24'd3);
    set_reg(8'h03, 24'd12);
    random_prefix(4);
    eth_stream(3, 12, 40);
    repeat (5) push_all(unit(U_DATA));
    eth_stream(2, 12, 40);
    push_all(unit(U_AM_BAD));
    repeat (11) push_all(unit(U_DATA));
    push_all(unit(U_AM_DATA));
    repeat (11) push_all(unit(U_CTRL));
    eth_stream(4, 12, 40);
    wait_lock(2'b11, 2000, "e257 link");
    wait_idle(4000);
    for (int k = 0; k < 4; k++) begin
      push_all(unit(U_AM_BAD));
      repeat (11) push_all(unit(U_DATA));
    end
    wait_idle(1000);
    expect_at_least("lane 1 losses", model.loss_count[1], 65);

    // lock on a marker seen while ctl_stop is high: the first miss is counted from the first block after the stop
    set_reg(8'h03, 24'd8);
    set_reg(8'h04, 24'd1);
    for (int k = 0; k < 3; k++) begin
      stop_level = 1;
      cycles(4);
      foreach (src[l])
        src[l].push_junk(64 + 7 * l + 19 * k);
      push_all(unit(U_AM));
      repeat (20) push_all(unit(U_DATA));
      cycles(20 + 9 * k);
      stop_level = 0;
      wait_idle(1000);
    end
    expect_at_least("lane 0 conversions", model.conversion_count[0], 3);
    expect_at_least("lane 1 losses", model.loss_count[1], 68);
  endtask


  task automatic run_flush();
    int v;
    max_cycles = 40000;
    random_seeds();
    read_policy = '{1, 1};
    set_rates(1, 1, 0);
    new_link(1, 3000);
    wait_lock(2'b11, 400, "flush, first link");
    cycles(100);

    // a one-cycle flush with words in flight and reads running
    flush_pulse(1);
    cycles(40);
    new_link(1, 3000);
    wait_lock(2'b11, 400, "flush, second link");
    cycles(150);

    // reads in the cycles before, of and after the flush; the last reads the emptied ring
    read_once = '{1, 1};
    cycles(1);
    read_once = '{1, 1};
    flush_level = 1;
    cycles(1);
    read_once = '{1, 1};
    flush_level = 0;
    cycles(1);
    read_once = '{0, 1};
    cycles(30);
    new_link(1, 3000);
    wait_lock(2'b11, 400, "flush, third link");
    cycles(120);

    // register accesses next to a flush
    bus_write(8'h03, 24'h00_1234);
    bus_read(8'h03);
    bus_write(8'h04, 24'h00_0007);
    bus_read(8'h04);
    bus_read(8'h05);
    cycles(1);
    flush_pulse(1);
    cycles(1);
    bus_read(8'h05);
    bus_write(8'h03, 24'h00_4000);
    bus_read(8'h05);
    cycles(20);
    new_link(1, 3000);
    wait_lock(2'b11, 400, "flush, fourth link");
    cycles(80);

    // writes past a full ring, then a flush with one lane disabled and ctl_stop high
    read_policy = '{0, 0};
    cycles(DESKEW_DEPTH + 30);
    read_policy = '{1, 2};
    cycles(150);
    enable_level = 2'b10;
    stop_level = 1;
    cycles(10);
    flush_pulse(1);
    cycles(10);
    enable_level = 2'b11;
    stop_level = 0;
    read_policy = '{1, 1};
    new_link(1, 3000);
    wait_lock(2'b11, 400, "flush, fifth link");
    cycles(80);

    // four cycles, as the spine holds it, then every slot of the emptied rings read
    flush_pulse(4);
    cycles(30);
    read_policy = '{0, 0};
    repeat (DESKEW_DEPTH + 3) begin
      read_once = '{1, 1};
      cycles(1);
    end
    cycles(4);
    unread = '{0, 0};
    read_policy = '{1, 1};

    // a flush in cycle v + 1 drops the pattern seen with V, one in v + 2 lets sts_lock rise for one cycle,
    // one in v + 3 for two
    for (int k = 1; k <= 3; k++) begin
      new_link(1, 3000);
      src[1].push_junk(64 * 20);
      flush_after_pattern[0] = k;
      wait_pattern(0, 200, v);
      cycles(30);
      if (exp_sts_lock[0] !== 1'b0)
        error($sformatf("cycle %0d: lane 0 locked after a flush in cycle v + %0d", cyc, k));
    end

    // a 64b/66b link: the descrambler starts again after the flush
    set_path_mode(2);
    set_rates(83, 100, 0);
    new_link(2, 400);
    wait_lock(2'b11, 1000, "flush, 64b/66b link");
    cycles(200);
    flush_pulse(2);
    cycles(30);
    new_link(2, 400);
    wait_lock(2'b11, 1000, "flush, second 64b/66b link");
    cycles(200);

    // a 128b/130b link flushed with a SKP set in flight
    set_path_mode(0);
    set_rates(1, 2, 1);
    new_link(0, 400);
    wait_lock(2'b11, 1000, "flush, 128b/130b link");
    cycles(300);
    flush_pulse(1);
    cycles(30);
    new_link(0, 400);
    wait_lock(2'b11, 1000, "flush, second 128b/130b link");
    cycles(300);

    // a pending lock survives the flush
    set_modes(1);
    mode_level = 2'd1;
    stop_level = 1;
    cycles(2);
    set_rates(1, 1, 0);
    new_link(1, 600);
    wait_pattern(1, 200, v);
    cycles(8);
    flush_pulse(4);
    cycles(2);
    stop_level = 0;
    wait_lock(2'b11, 400, "flush with a pending lock");
    cycles(200);
    expect_at_least("lane 0 conversions", model.conversion_count[0], 1);
    foreach (src[l])
      src[l].cut();
    cycles(40);
  endtask

  // The spine's mode change: ctl_mode and ctl_stop, a drain, a flush of four cycles, ctl_stop low
  task automatic spine_change(int mode, bit pattern_in_stop);
    int v;
    mode_level = 2'(mode);
    stop_level = 1;
    if (pattern_in_stop) begin
      rates_for(mode);
      new_link(mode, 300);
      wait_pattern(0, 200, v);
    end
    cycles(16);
    flush_pulse(4);
    cycles(2);
    stop_level = 0;
    if (!pattern_in_stop) begin
      rates_for(mode);
      new_link(mode, 300);
    end
    wait_lock(2'b11, 2000, $sformatf("mode change to %0d", mode));
    cycles(150);
  endtask

  task automatic run_modes();
    int order[10] = '{0, 2, 3, 1, 3, 0, 1, 2, 0, 3};
    int v;
    max_cycles = 40000;
    random_seeds();
    set_am_code(24'($urandom()));
    set_reg(8'h03, 24'd12);
    read_policy = '{1, 2};
    set_rates(1, 1, 0);
    new_link(1, 400);
    wait_lock(2'b11, 400, "modes, first link");
    cycles(100);
    foreach (order[i])
      spine_change(order[i], i % 2 == 0);
    expect_at_least("lane 1 conversions", model.conversion_count[1], 5);

    // a locked lane keeps its mode when ctl_mode changes without a stop
    mode_level = 2'd2;
    cycles(200);
    mode_level = 2'd3;
    expect_at_least("lane 0 still locked", int'(exp_sts_lock[0]), 1);

    // an unlocked lane takes a pattern of the search mode as a pending lock; a return of ctl_mode cancels it,
    // and a flush converts it
    foreach (src[l])
      src[l].cut();
    cycles(10);
    flush_pulse(1);
    cycles(10);
    for (int k = 0; k < 2; k++) begin
      mode_level = 2'd1;
      cycles(4);
      set_rates(1, 1, 0);
      new_link(1, 200);
      wait_pattern(0, 200, v);
      cycles(20);
      if (k == 0) begin
        mode_level = 2'd3;
        cycles(40);
        if (exp_sts_lock !== 2'b00)
          error($sformatf("cycle %0d: a lane locked with the data path in another mode", cyc));
      end else begin
        flush_pulse(1);
        wait_lock(2'b11, 200, "pending lock after a flush");
        cycles(100);
      end
    end

    // disabled lanes: lane 1 in mid-traffic, then both with a pending lock. The last word before the disable
    // does not start a flit here; the disable run has that case.
    new_link(1, 2000, 0);
    wait_lock(2'b11, 400, "modes, link before the disable");
    cycles(50);
    disable_at_count[1] = 3;
    cycles(120);
    enable_level = 2'b11;
    new_link(1, 300);
    wait_lock(2'b11, 400, "lane 1 enabled again");
    cycles(100);
    stop_level = 1;
    new_link(1, 300);
    wait_pattern(0, 200, v);
    cycles(6);
    enable_level = 2'b00;
    cycles(10);
    stop_level = 0;
    cycles(20);
    enable_level = 2'b11;
    new_link(1, 300);
    wait_lock(2'b11, 400, "lanes enabled again");
    cycles(100);
    foreach (src[l])
      src[l].cut();
    cycles(40);
  endtask

  task automatic run_reset();
    int s;
    max_cycles = 30000;
    random_seeds();
    read_policy = '{1, 1};
    set_rates(1, 1, 0);
    new_link(1, 3000);
    wait_lock(2'b11, 400, "reset, first link");
    cycles(200);

    // rst_n alone for 3, 1 and 9 cycles in mid-traffic; in the cycle after it a register access, a read of the
    // emptied ring and an EIEOS from the first word on, found with V the third word after the reset
    for (int k = 0; k < 3; k++) begin
      reset_from = cyc + 1;
      reset_until = reset_from + (k == 0 ? 3 : k == 1 ? 1 : 9);
      s = reset_until;
      foreach (src[l]) begin
        src[l].cut();
        src[l].stall_from = cyc;
        src[l].stall_until = k == 2 ? s + DESKEW_DEPTH + 8 : s;
        src[l].push(unit(U_EIEOS));
      end
      repeat (3) push_all(unit(U_TS));
      push_all(unit(U_SDS));
      pcie_data(1500, 40);
      wait_until(s);
      if (k == 1)
        bus_write(8'h00, 24'h2A_AAAA);
      else
        bus_read(8'(k + 4));
      bus_read(8'h05);
      read_once = '{1, k != 1};
      // every slot of the emptied rings, before the lanes write again
      if (k == 2) begin
        read_policy = '{0, 0};
        repeat (DESKEW_DEPTH + 4) begin
          cycles(1);
          read_once = '{1, 1};
        end
        cycles(4);
        unread = '{0, 0};
        read_policy = '{1, 1};
      end
      wait_lock(2'b11, 200, "relock after reset");
      cycles(300);
    end

    // a reset in 128b/130b: the data path takes ctl_mode from the last cycle of the reset
    set_path_mode(0);
    set_rates(1, 2, 1);
    new_link(0, 600);
    wait_lock(2'b11, 1000, "reset, 128b/130b link");
    cycles(200);
    reset_from = cyc + 1;
    reset_until = reset_from + 5;
    new_link(0, 600);
    wait_lock(2'b11, 1000, "reset, 128b/130b link after reset");
    cycles(200);

    // a reset with a pending lock and during a flush
    mode_level = 2'd1;
    stop_level = 1;
    set_rates(1, 1, 0);
    new_link(1, 300);
    wait_pattern(0, 200, s);
    cycles(5);
    flush_level = 1;
    reset_from = cyc + 2;
    reset_until = reset_from + 2;
    cycles(6);
    flush_level = 0;
    stop_level = 0;
    cycles(20);
    new_link(1, 400);
    wait_lock(2'b11, 400, "after a reset with a pending lock");
    cycles(100);
    foreach (src[l])
      src[l].cut();
    cycles(40);
  endtask

  task automatic run_lock();
    max_cycles = 40000;
    set_am_code(24'($urandom()));
    read_policy = '{1, 1};
    for (int m = 0; m < 4; m++) begin
      int locks;
      set_path_mode((m + 1) % 4);
      rates_for((m + 1) % 4);
      locks = model.lock_count[0] + model.lock_count[1];
      near_misses((m + 1) % 4);
      wait_idle(20000);
      if (model.lock_count[0] + model.lock_count[1] != locks)
        error($sformatf("a near miss in mode %0d locked a lane", (m + 1) % 4));
      new_link((m + 1) % 4, 200);
      wait_lock(2'b11, 2000, $sformatf("lock after the near misses of mode %0d", (m + 1) % 4));
      wait_idle(4000);
    end
  endtask


  // Lane 1 disabled while it writes at full rate after SDS, with the last word before the disable at each
  // flit count in turn. The last case is the word that starts a flit.
  task automatic run_disable();
    int counts[4] = '{3, 0, 2, 1};
    max_cycles = 20000;
    random_seeds();
    read_policy = '{1, 1};
    set_rates(1, 1, 0);
    foreach (counts[k]) begin
      new_link(1, 3000, 0);
      wait_lock(2'b11, 400, "disable, link");
      cycles(100);
      disable_at_count[1] = counts[k];
      while (disable_at_count[1] >= 0)
        @(posedge clk);
      cycles(40);
      $display("cycle %0d: lane 1 was disabled in cycle %0d, its last word before then at flit count %0d", cyc,
               disabled_at[1], (counts[k] + 3) % 4);
      enable_level = 2'b11;
      cycles(10);
    end
    foreach (src[l])
      src[l].cut();
    cycles(40);
  endtask


  // Stops of every length on locked lanes, in the modes whose blocks hold more than one payload word. The lane
  // writes again from the first word after the stop, which may be in the middle of a block.
  task automatic run_stop();
    max_cycles = 20000;
    random_seeds();
    read_policy = '{1, 1};

    // 128b/130b, with SKP sets among the blocks
    set_path_mode(0);
    set_rates(1, 2, 1);
    new_link(0, 10);
    for (int k = 0; k < 400; k++)
      push_all(unit($urandom_range(4) == 0 ? U_SKP : $urandom_range(2) == 0 ? U_TS : U_DATA, skp_symbols(),
                    2'($urandom_range(1))));
    wait_lock(2'b11, 2000, "stop, 128b/130b link");
    for (int k = 0; k < 24; k++) begin
      stop_level = 1;
      cycles(3 + 2 * k);
      stop_level = 0;
      cycles(11);
    end
    wait_idle(8000);

    // 256b/257b
    set_path_mode(3);
    set_rates(83, 100, 0);
    set_reg(8'h03, 24'd12);
    random_prefix(2);
    eth_stream(30, 12, 50);
    wait_lock(2'b11, 2000, "stop, 256b/257b link");
    for (int k = 0; k < 16; k++) begin
      stop_level = 1;
      cycles(2 + 3 * k);
      stop_level = 0;
      cycles(20);
    end
    wait_idle(8000);
  endtask

  // Lock pattern with its first bit at bit phase of word 4 and V in word 6, of which the lanes get W and the
  // next word enabled, then gap idle cycles disabled, then V with the lane enabled or not. The word after V
  // follows in the next cycle (the one after in 128b/130b).
  task automatic pattern_across_disable(int mode, int gap, bit v_enabled, int phase);
    int v;
    int idle;
    idle = mode == 0 ? 1 : 0;
    unlock_lanes();
    foreach (src[l]) begin
      src[l].cut();
      src[l].held = 1;
      src[l].push_junk(256);
      phase_to(l, (phase + 23 * l) % 61 + 2);
      src[l].push(unit(mode < 2 ? U_EIEOS : U_AM));
      // zeros after the pattern, so that the word after V cannot end an EIEOS in place of V
      src[l].push(raw_unit('0, 128));
      src[l].push_junk(64 * 6);
    end
    cycles(2);
    step_words(5, idle);
    step_words(1, 0);
    enable_level = 2'b00;
    cycles(gap);
    if (v_enabled)
      enable_level = 2'b11;
    v = cyc;
    step_words(1, 0);
    enable_level = 2'b11;
    cycles(idle);
    step_words(5, idle);
    wait_until(v + 10);
    for (int l = 0; l < 2; l++) begin
      if (v_enabled && !seen(v + 4, l, 2))
        fail($sformatf("cycle %0d: mode %0d, %0d idle cycles disabled: lane %0d not locked in v + 4 on a pattern whose words all came while it was enabled",
                        v + 4, mode, gap, l));
      // A marker lies within W and the next word, so the word after V completes it again, with the lane enabled.
      if (!v_enabled)
        for (int c = v + 1; c <= (mode >= 2 ? v + 4 : v + 9); c++)
          if (seen(c, l, 2)) begin
            fail($sformatf("cycle %0d: mode %0d, %0d idle cycles disabled: lane %0d locked in v + %0d on a pattern whose last word V came while it was disabled",
                            c, mode, gap, l, c - v));
            break;
          end
      if (!v_enabled && mode >= 2 && !seen(v + 5, l, 2))
        fail($sformatf("cycle %0d: mode %0d, %0d idle cycles disabled: lane %0d not locked with the word after V on a marker whose bits all came while it was enabled",
                        v + 5, mode, gap, l));
    end
  endtask

  task automatic run_disabled_pattern();
    max_cycles = cyc + 8000;
    read_policy = '{1, 1};
    for (int mode = 0; mode < 4; mode++) begin
      set_path_mode(mode);
      for (int g = 0; g < 3; g++) begin
        int gap;
        gap = mode == 0 ? 1 + g * g + g / 2 : g * g + g / 2;
        for (int k = 0; k < 2; k++)
          pattern_across_disable(mode, gap, 0, 17 * (3 * g + k) + 5 * mode);
        if (gap > 0)
          pattern_across_disable(mode, gap, 1, 11 * g + 7 * mode);
      end
    end
    foreach (src[l])
      src[l].cut();
    cycles(20);
  endtask


  // Faults in a locked lane's stream, the last one in the word at the pins in cycle p: bad headers in modes 0
  // and 2, misplaced SKP sets in flit mode and missing markers in 256b/257b. Both lanes are disabled from their
  // own p + 1, or, with flush_distance above 0, lane 0 alone has one fault and the lanes are flushed in its
  // p + flush_distance. A flush in p + 4 or later comes after the word is checked.
  task automatic faults_before_stop(int mode, int limit, int faults, int flush_distance);
    int bad_before[2];
    int losses_before[2];
    int bad_after[2];
    int losses_after[2];
    bit fatal;
    int late;
    set_reg(8'h04, 24'(limit));
    read_counts(bad_before, losses_before);
    unlock_lanes();
    fatal = (flush_distance == 0 || flush_distance >= 4) && faults >= limit;
    late = mode == 1 || mode == 3 ? 7 : 5;
    foreach (src[l]) begin
      src[l].cut();
      src[l].tag_cycle = -1;
      src[l].push_junk(64 * (3 + $urandom_range(3)) + $urandom_range(1, 63));
    end
    case (mode)
      0: begin
        push_all(unit(U_EIEOS));
        repeat (2) push_all(unit(U_TS));
        repeat (3) push_all(unit(U_DATA));
      end
      1: begin
        push_all(unit(U_EIEOS));
        repeat (2) push_all(unit(U_TS));
        push_all(unit(U_SDS));
        push_all(unit(U_DATA));
      end
      2: begin
        push_all(unit(U_AM));
        repeat (3) push_all(unit(U_DATA));
      end
      default: push_all(unit(U_AM));
    endcase
    foreach (src[l])
      for (int k = 0; k < faults; k++) begin
        unit_t u;
        case (mode)
          0, 2: u = unit(U_BAD, 0, k % 2 ? 2'b11 : 2'b00);
          1: begin
            src[l].push(unit(U_DATA));
            u = unit(U_SKP, 3);
          end
          default: begin
            repeat (3) src[l].push(unit(U_DATA));
            u = unit(U_DATA);
          end
        endcase
        if (flush_distance > 0 && l == 1)
          u = unit(U_DATA);
        src[l].push(k == faults - 1 ? with_tag(u) : u);
      end
    repeat (8) push_all(unit(U_DATA));
    if (flush_distance > 0)
      flush_after_tag = flush_distance;
    else
      disable_after_tag = '{1, 1};
    wait_tags(flush_distance > 0 ? 2'b01 : 2'b11, 600);
    cycles(16);
    enable_level = 2'b11;
    disable_from = '{-1, -1};
    read_counts(bad_after, losses_after);

    for (int l = 0; l < (flush_distance > 0 ? 1 : 2); l++) begin
      int p;
      string what;
      int bad_expected;
      p = src[l].tag_cycle;
      what = $sformatf("mode %0d, LOSS_LIMIT %0d, %0d faults, last in cycle %0d, %0s", mode, limit, faults, p,
                       flush_distance > 0 ? $sformatf("flush in p + %0d", flush_distance) : "disable from p + 1");
      bad_expected = mode == 0 || mode == 2 ? (flush_distance > 0 && flush_distance < 4 ? 0 : faults) : 0;
      if (bad_after[l] - bad_before[l] != bad_expected)
        fail($sformatf("%s: lane %0d BAD_HEADERS rose by %0d, expected %0d", what, l, bad_after[l] - bad_before[l],
                        bad_expected));
      if (losses_after[l] - losses_before[l] != int'(fatal))
        fail($sformatf("%s: lane %0d LOCK_LOSSES rose by %0d, expected %0d", what, l,
                        losses_after[l] - losses_before[l], fatal));
      for (int c = p + 1; c <= p + 12; c++)
        if (seen(c, l, 1) != (fatal && c == p + late))
          fail($sformatf("%s: lane %0d sts_error %b in cycle p + %0d", what, l, seen(c, l, 1), c - p));
      if (mode != 1 && flush_distance == 0 && seen(p + 5, l, 0) == fatal)
        fail($sformatf("%s: lane %0d sts_ready %b in cycle p + 5 for the word of the last fault", what, l,
                        seen(p + 5, l, 0)));
    end
  endtask

  task automatic run_disable_faults();
    max_cycles = cyc + 12000;
    read_policy = '{1, 1};

    // bad headers just before a disable
    for (int mode = 0; mode < 4; mode += 2) begin
      set_path_mode(mode);
      rates_for(mode);
      faults_before_stop(mode, 1, 1, 0);
      faults_before_stop(mode, 3, 3, 0);
      faults_before_stop(mode, 3, 1, 0);
      faults_before_stop(mode, 0, 1, 0);
    end

    // a misplaced SKP set and a missing marker just before a disable
    set_path_mode(1);
    rates_for(1);
    faults_before_stop(1, 1, 1, 0);
    faults_before_stop(1, 2, 2, 0);
    set_reg(8'h03, 24'd4);
    set_path_mode(3);
    rates_for(3);
    faults_before_stop(3, 1, 1, 0);
    faults_before_stop(3, 2, 2, 0);

    // a bad header still in the pipeline at a flush
    for (int mode = 0; mode < 4; mode += 2) begin
      set_path_mode(mode);
      rates_for(mode);
      for (int distance = 1; distance <= 4; distance++)
        faults_before_stop(mode, 1, 1, distance);
    end
    foreach (src[l])
      src[l].cut();
    cycles(20);
  endtask


  // A lane locked on the boundary at bit phase first, and seeing a second EIEOS on it, moves to an EIEOS of its
  // partner's training at another phase before SDS, and keeps its boundary after SDS. The partner's SDS and a
  // later SDS must be written as marks, and sts_lock must not fall.
  task automatic relock_before_sds(int mode, int first, int slip, int stray);
    int locked_from[2];
    int sds_cycle[2];
    unlock_lanes();
    foreach (src[l]) begin
      src[l].cut();
      src[l].tag_cycle = -1;
      src[l].tag_cycles.delete();
      src[l].push_junk(64 * 3);
      phase_to(l, (first + 29 * l) % 64);
      src[l].push(unit(U_EIEOS));
      src[l].push(unit(U_TS));
      src[l].push(unit(U_EIEOS));
      src[l].push(unit(U_TS));
      // A slip of 9 bits mod 16 gives the old boundary good headers up to the new EIEOS in 128b/130b.
      src[l].push(raw_unit(256'({$urandom(), $urandom()} << 2 | 2'b10), slip + 16 * l));
      src[l].push(unit(U_EIEOS));
      repeat (2) src[l].push(unit(U_TS));
      src[l].push(with_tag(unit(U_SDS)));
      repeat (4) src[l].push(unit(U_DATA));
      // An EIEOS at stray bits past the boundary, inside two data blocks or four flit words, which keeps it
      if (mode == 0) begin
        logic [259:0] blocks;
        blocks = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                  $urandom(), $urandom()};
        blocks[1:0] = 2'b10;
        blocks[stray +: 130] = {EIEOS_130_WORD, EIEOS_130_WORD, 2'b01};
        src[l].push(raw_unit(256'(blocks[129:0]), 130));
        src[l].push(raw_unit(256'(blocks[259:130]), 130));
      end else begin
        src[l].push(raw_unit(256'({$urandom(), $urandom()}), stray));
        src[l].push(raw_unit({128'(0), {64{1'b1}}, 64'(0)}, 128));
        src[l].push(raw_unit(256'({$urandom(), $urandom()}), 128 - stray));
      end
      repeat (4) src[l].push(unit(U_DATA));
      src[l].push(with_tag(unit(U_SDS)));
      repeat (8) src[l].push(unit(U_DATA));
    end
    wait_lock(2'b11, 400, "first lock before the partner's training");
    locked_from = '{cyc, cyc};
    foreach (src[l])
      while (src[l].tag_cycles.size() < 2 && cyc < locked_from[l] + 800)
        @(posedge clk);
    cycles(10);
    for (int l = 0; l < 2; l++) begin
      string what;
      what = $sformatf("mode %0d, lane %0d locked at phase %0d, slip %0d", mode, l, (first + 29 * l) % 64,
                       slip + 16 * l);
      if (src[l].tag_cycles.size() < 2) begin
        fail($sformatf("%s: the SDS words never reached the pins", what));
        continue;
      end
      for (int c = locked_from[l]; c <= src[l].tag_cycles[1] + 5; c++)
        if (!seen(c, l, 2)) begin
          fail($sformatf("%s: sts_lock low in cycle %0d, between the first lock and the second SDS", what, c));
          break;
        end
      if (!seen(src[l].tag_cycles[0] + 5, l, 3))
        fail($sformatf("%s: the partner's SDS at the pins in cycle %0d is not written as a mark in p + 5", what,
                        src[l].tag_cycles[0]));
      if (!seen(src[l].tag_cycles[1] + 5, l, 3))
        fail($sformatf("%s: the SDS after an EIEOS at stray phase %0d (cycle %0d) is not written as a mark in p + 5",
                        what, stray, src[l].tag_cycles[1]));
    end
    foreach (src[l])
      src[l].cut();
    cycles(20);
  endtask

  // Flit mode: a lane locked at phase a moves to an EIEOS at phase b below a, and the word of the old boundary
  // that completes in the word after V is SDS. That mark comes from before the new lock, so the lane must still
  // move to the EIEOS at phase c that follows, and write the SDS after it as a mark.
  task automatic relock_after_old_mark(int a, int b, int c);
    unlock_lanes();
    foreach (src[l]) begin
      src[l].cut();
      src[l].tag_cycle = -1;
      src[l].push_junk(64 * 3);
      phase_to(l, a);
      src[l].push(unit(U_EIEOS));
      src[l].push(unit(U_TS));
      src[l].push(raw_unit(256'({$urandom(), $urandom()}), 64 - a + b));
      src[l].push(unit(U_EIEOS));
      src[l].push(raw_unit(256'({$urandom(), $urandom()}), a - b));
      src[l].push(unit(U_SDS));
      src[l].push(raw_unit(256'({$urandom(), $urandom()}), 64 - a + b));
      repeat (2) src[l].push(unit(U_TS));
      src[l].push(raw_unit(256'({$urandom(), $urandom()}), (c - b + 64) % 64));
      src[l].push(unit(U_EIEOS));
      repeat (2) src[l].push(unit(U_TS));
      src[l].push(with_tag(unit(U_SDS)));
      repeat (6) src[l].push(unit(U_DATA));
    end
    wait_tags(2'b11, 400);
    cycles(10);
    foreach (src[l])
      if (!seen(src[l].tag_cycle + 5, l, 3))
        fail($sformatf("lane %0d, boundaries at phases %0d, %0d and %0d: the SDS after the last EIEOS, at the pins in cycle %0d, is not written as a mark in p + 5",
                        l, a, b, c, src[l].tag_cycle));
    foreach (src[l])
      src[l].cut();
    cycles(20);
  endtask

  task automatic run_pcie_relock();
    int offsets[6] = '{1, 3, 9, 17, 40, 63};
    max_cycles = cyc + 12000;
    read_policy = '{1, 1};
    set_rates(1, 1, 0);

    // Idle lanes over a reset of 4 cycles. Lane 0 trains at phase 0, lane 1 starts with a word of ones and its
    // partner's EIEOS follows at phase b. Lane 1 must lock on that EIEOS, not on the zeros of the reset. In the
    // second round lane 1 is disabled for 4 junk words ahead of the ones, which must not count as received.
    for (int late = 0; late <= 4; late += 4) begin
      foreach (offsets[i]) begin
        int start;
        int v;
        foreach (src[l]) begin
          src[l].cut();
          src[l].held = 1;
          src[l].tag_cycle = -1;
        end
        cycles(4);
        reset_from = cyc + 1;
        reset_until = reset_from + 4;
        wait_until(reset_until + 3);
        src[0].push(unit(U_EIEOS));
        src[1].push_junk(64 * late);
        src[1].push(raw_unit('1, 64 + offsets[i]));
        src[1].push(unit(U_EIEOS));
        foreach (src[l]) begin
          repeat (3) src[l].push(unit(U_TS));
          src[l].push(with_tag(unit(U_SDS)));
          repeat (20) src[l].push(unit(U_DATA));
        end
        start = cyc;
        if (late > 0)
          enable_level[1] = 1'b0;
        foreach (src[l])
          src[l].held = 0;
        cycles(late);
        enable_level[1] = 1'b1;
        wait_tags(2'b11, 100);
        cycles(12);
        v = start + late + (offsets[i] == 63 ? 4 : 3);
        for (int c = start; c < v + 4; c++)
          if (seen(c, 1, 2)) begin
            fail($sformatf("cycle %0d: lane 1 locked before its partner's EIEOS at phase %0d (V in cycle %0d), on the zeros of the reset after %0d disabled words",
                            c, offsets[i], v, late));
            break;
          end
        if (!seen(v + 4, 1, 2))
          fail($sformatf("cycle %0d: lane 1 not locked in v + 4 on its partner's EIEOS at phase %0d after %0d disabled words",
                          v + 4, offsets[i], late));
        if (!seen(start + 6, 0, 2))
          fail($sformatf("cycle %0d: lane 0 not locked in v + 4 on the EIEOS of its first word after the reset",
                          start + 6));
        foreach (src[l])
          if (!seen(src[l].tag_cycle + 5, l, 3))
            fail($sformatf("lane %0d, partner's EIEOS at phase %0d: SDS at the pins in cycle %0d not written as a mark",
                            l, offsets[i], src[l].tag_cycle));
      end
    end
    foreach (src[l]) begin
      src[l].cut();
      src[l].held = 0;
    end
    cycles(20);

    // a lock before SDS on a boundary that the partner no longer uses, in flit mode and in 128b/130b
    for (int k = 0; k < 3; k++)
      relock_before_sds(1, 5 + 21 * k, 9 + 16 * k, 13 + 19 * k);
    relock_after_old_mark(40, 21, 50);
    relock_after_old_mark(61, 2, 33);
    set_path_mode(0);
    set_rates(1, 2, 1);
    for (int k = 0; k < 3; k++)
      relock_before_sds(0, 40 + 9 * k, 9 + 16 * k, 121 - 32 * k);
    cycles(20);
  endtask


  // Mode change from 64b/66b to 256b/257b with the old code on the line: the mode 3 search takes the pattern
  // inside a 64b/66b marker during the stop, the pending lock converts after the flush on a false boundary, and
  // a second 64b/66b marker follows after ctl_stop has fallen. The lane must move to the first real 256b/257b
  // marker and write the next one as its mark.
  task automatic run_eth_relock();
    int v;
    max_cycles = cyc + 12000;
    read_policy = '{1, 1};
    set_am_code(24'($urandom()));
    set_reg(8'h03, 24'd16);
    set_path_mode(2);
    set_rates(83, 100, 0);
    for (int k = 0; k < 2; k++) begin
      new_link(2, 80);
      wait_lock(2'b11, 1000, "64b/66b link");
      cycles(60);
      mode_level = 2'd3;
      stop_level = 1;
      foreach (src[l]) begin
        src[l].cut();
        src[l].tag_cycles.delete();
        src[l].push_junk(64 * k + 11 * l + 1);
        src[l].mode = 2;
      end
      push_all(unit(U_AM));
      repeat (40) push_all(unit(U_DATA));
      wait_pattern(0, 200, v);
      cycles(16);
      flush_pulse(4);
      cycles(2);
      stop_level = 0;
      cycles(10);
      push_all(unit(U_AM));
      repeat (10 + 7 * k) push_all(unit(U_DATA));
      push_all(unit(U_MODE, 3));
      foreach (src[l])
        src[l].push_junk(64 * l + 40 + k);
      push_all(with_tag(unit(U_AM)));
      repeat (15) push_all(unit(U_DATA));
      push_all(with_tag(unit(U_AM)));
      repeat (15) push_all(unit(U_DATA));
      push_all(unit(U_AM));
      repeat (40) push_all(unit(U_CTRL));
      foreach (src[l])
        while (src[l].tag_cycles.size() < 2 && cyc < v + 4000)
          @(posedge clk);
      cycles(12);
      for (int l = 0; l < 2; l++) begin
        int first_marker;
        if (src[l].tag_cycles.size() < 2) begin
          fail($sformatf("lane %0d: the 256b/257b markers never reached the pins", l));
          continue;
        end
        first_marker = src[l].tag_cycles[0];
        if (!seen(first_marker, l, 2))
          fail($sformatf("cycle %0d: lane %0d not locked at the first 256b/257b marker, so the false lock on the 64b/66b marker was not tested",
                          first_marker, l));
        if (!seen(src[l].tag_cycles[1] + 5, l, 3))
          fail($sformatf("lane %0d: the second 256b/257b marker after the change, at the pins in cycle %0d, is not written as a mark in p + 5",
                          l, src[l].tag_cycles[1]));
        for (int c = first_marker; c <= src[l].tag_cycles[1] + 5; c++)
          if (!seen(c, l, 2)) begin
            fail($sformatf("cycle %0d: lane %0d sts_lock low between the first 256b/257b marker and the mark", c, l));
            break;
          end
      end
      wait_idle(2000);
      set_path_mode(2);
    end
  endtask

  // Back to the state after the first reset, for the next test of the list
  task automatic restart();
    foreach (src[l]) begin
      src[l].cut();
      src[l].held = 0;
      src[l].mode = 1;
      src[l].am_code = 24'hC1_6821;
      src[l].stall_until = 0;
    end
    src[0].seed = 23'h1D_BFBC;
    src[1].seed = 23'h06_07BB;
    set_rates(1, 1, 0);
    read_policy = '{0, 0};
    mode_level = 2'd1;
    enable_level = 2'b11;
    stop_level = 0;
    flush_level = 0;
    flush_at = -1;
    flush_after_pattern = '{0, 0};
    flush_after_tag = 0;
    disable_at_count = '{-1, -1};
    disable_after_tag = '{0, 0};
    disable_from = '{-1, -1};
    bus_drain();
    cycles(20);
    reset_from = cyc + 1;
    reset_until = reset_from + 40;
    wait_until(reset_until + 2);
  endtask

  // Words read from each lane, kept for the comparison with the words sent. A read in cycle c is on rd_data in
  // cycle c + 3.
  bit keep_reads = 0;
  logic [1:0] read_seen[2] = '{2'b00, 2'b00};
  logic [63:0] read_words[2][$];

  always @(negedge clk) begin
    if (keep_reads)
      for (int l = 0; l < 2; l++)
        if (read_seen[1][l])
          read_words[l].push_back(rd_data[64 * l +: 64]);
    read_seen[1] = read_seen[0];
    read_seen[0] = ctl_read;
  end

  function automatic void clear_sent();
    foreach (src[l]) begin
      src[l].forget_sent();
      read_words[l].delete();
    end
  endfunction

  // words compared with the words sent, and how many differed
  int sent_compared = 0;
  int sent_wrong = 0;

  // Every word read from a lane against the words sent, before scrambling. With skip[l] at 0 or more the lane
  // locked on its first EIEOS, and its first written word is word skip[l] after it.
  function automatic void compare_sent(string what, int skip[2]);
    foreach (src[l]) begin
      int total[unit_kind_e];
      int wrong[unit_kind_e];
      int count;
      if (skip[l] >= 0) begin
        while (src[l].sent.size() > 0 && src[l].sent_kind[0] != U_EIEOS) begin
          void'(src[l].sent.pop_front());
          void'(src[l].sent_kind.pop_front());
        end
        repeat (2 + skip[l])
          if (src[l].sent.size() > 0) begin
            void'(src[l].sent.pop_front());
            void'(src[l].sent_kind.pop_front());
          end
      end
      count = src[l].sent.size();
      if (read_words[l].size() != count) begin
        error($sformatf("%s: lane %0d: %0d words read, %0d sent from its first written word", what, l,
                        read_words[l].size(), count));
        if (read_words[l].size() < count)
          count = read_words[l].size();
      end
      for (int i = 0; i < count; i++) begin
        unit_kind_e kind;
        kind = src[l].sent_kind[i];
        if (!total.exists(kind)) begin
          total[kind] = 0;
          wrong[kind] = 0;
        end
        total[kind]++;
        sent_compared++;
        if (read_words[l][i] !== src[l].sent[i]) begin
          wrong[kind]++;
          sent_wrong++;
          error($sformatf("%s: lane %0d: word %0d (%s) read %h, sent %h", what, l, i, kind.name(),
                          read_words[l][i], src[l].sent[i]));
        end
      end
      foreach (total[kind])
        $display("%s: lane %0d: %0d of %0d %s words differ from the words sent", what, l, wrong[kind], total[kind],
                 kind.name());
    end
    clear_sent();
  endfunction

  // PCIe trainings on both lanes with the seeds at their reset values: EIEOS, two to eight TS1 and up to two TS2
  // sets with a SKP set among them, SDS and data, in some trainings with a second EIEOS before SDS. In
  // 128b/130b the lanes stay locked from one training to the next. In flit mode a lane keeps its alignment after
  // SDS, so a flush ends each link. The flit trainings place the lock EIEOS at chosen bit offsets, with and
  // without an empty cycle after V, which sets the words skipped ahead of the first written word.
  task automatic run_scramble();
    int offsets[8] = '{0, 63, 1, 62, 5, 17, 31, 40};
    reset_from = cyc + 1;
    reset_until = cyc + 41;
    wait_until(reset_until + 2);
    max_cycles = cyc + 24000;
    read_policy = '{1, 1};
    keep_reads = 1;
    for (int mode = 0; mode < 2; mode++) begin
      int trainings;
      trainings = mode == 0 ? 4 : 16;
      set_path_mode(mode);
      rates_for(mode);
      clear_sent();
      foreach (src[l])
        src[l].record = 1;
      for (int t = 0; t < trainings; t++) begin
        int sets;
        int skip[2];
        bit second_eieos;
        if (mode == 1 && t > 0)
          set_path_mode(1);
        second_eieos = mode == 0 ? t % 2 == 1 : t % 4 >= 2;
        foreach (src[l]) begin
          skip[l] = -1;
          if (mode == 1 || t == 0) begin
            int offset;
            bit gap;
            offset = offsets[(t + 3 * l) % 8];
            gap = mode == 1 && (t + l) % 2 == 1;
            src[l].push_junk(64 * $urandom_range(2, 4) + $urandom_range(1, 63));
            phase_to(l, offset);
            src[l].push(unit(U_EIEOS, 0, {1'b0, gap}));
            skip[l] = mode == 0 ? 0 : (offset == 0 || offset == 63 ? 2 : 1) - gap;
          end else
            src[l].push(unit(U_EIEOS));
        end
        sets = $urandom_range(2, 8);
        push_all(unit(U_TS));
        push_all(unit(U_SKP, mode == 0 ? skp_symbols() : $urandom_range(3, 5)));
        repeat (sets - 1) push_all(unit(U_TS));
        if (second_eieos) begin
          push_all(unit(U_EIEOS));
          repeat ($urandom_range(1, 4)) push_all(unit(U_TS));
        end
        repeat ($urandom_range(2)) push_all(unit(U_TS, 0, 2'b01));
        push_all(unit(U_SDS));
        pcie_data(mode == 0 ? 30 : 60, mode == 0 ? 8 : 16);
        // a SKP set completes the last data word on the line
        push_all(unit(U_SKP, mode == 0 ? skp_symbols() : 3));
        wait_idle(4000);
        compare_sent($sformatf("mode %0d, training %0d", mode, t), skip);
      end
    end
    keep_reads = 0;
    foreach (src[l])
      src[l].record = 0;
  endtask

  // The words that a lane must write when stops cut its stream, left in its sent list. The lane locked or took
  // a pending lock on its first EIEOS and follows from skip[l] words after it. It writes from the first of these
  // that starts a block and is at the pins in cycle first[l] or later with ctl_stop low, and after that every
  // word at the pins with ctl_stop low.
  function automatic void drop_stopped(int skip[2], int first[2]);
    foreach (src[l]) begin
      logic [63:0] words[$];
      unit_kind_e kinds[$];
      bit writing;
      int i;
      i = 0;
      while (i < src[l].sent.size() && src[l].sent_kind[i] != U_EIEOS)
        i++;
      writing = 0;
      i += 2 + skip[l];
      for (; i < src[l].sent.size(); i++) begin
        int c;
        bit stopped;
        // a word whose last bits never reached the pins
        if (!src[l].driven_at.exists(src[l].sent_end[i]))
          break;
        c = src[l].driven_at[src[l].sent_end[i]];
        stopped = stop_log[c];
        if (!writing && !stopped && c >= first[l] && src[l].sent_start[i])
          writing = 1;
        if (writing && !stopped) begin
          words.push_back(src[l].sent[i]);
          kinds.push_back(src[l].sent_kind[i]);
        end
      end
      src[l].sent = words;
      src[l].sent_kind = kinds;
    end
  endfunction

  // Read words of the last link dropped, once the stop has kept new words from being written
  function automatic void clear_reads();
    foreach (read_words[l])
      read_words[l].delete();
  endfunction

  // Words skipped after a lock EIEOS at a bit phase, with or without an empty cycle after V
  function automatic int skipped_words(int mode, int phase, bit gap);
    if (mode == 0)
      return 0;
    return (phase == 0 || phase == 63 ? 2 : 1) - gap;
  endfunction

  function automatic void report_sent(string part, int compared_before, int wrong_before);
    $display("scramble_stop, %s: %0d of %0d words differ from the words sent", part, sent_wrong - wrong_before,
             sent_compared - compared_before);
  endfunction

  // A lock EIEOS that reaches the pins while ctl_stop is high, so both lanes take it as a pending lock. ctl_stop
  // rises in cycle c, the EIEOS follows after delay junk words, and training sets run through the stop. With
  // flush set, the spine's flush of four cycles comes in c + 12. ctl_stop falls in c + stop_len, and SDS and data
  // follow. With locked set the lanes are locked on an earlier link when the stop starts. Lane 1 has another
  // phase and the other choice of an empty cycle after V.
  task automatic lock_in_stop(int mode, int phase, bit gap, int delay, bit flush, int stop_len, bit locked, int sets);
    int c;
    int skip[2];
    int first[2];
    string what;
    foreach (src[l])
      src[l].cut();
    cycles(12);
    unlock_lanes();
    if (locked) begin
      new_link(mode, 400);
      wait_lock(2'b11, 1000, "link before the stop");
      cycles(40);
    end

    c = cyc;
    stop_level = 1;
    foreach (src[l]) begin
      int lane_phase;
      bit lane_gap;
      lane_phase = (phase + 23 * l) % 64;
      lane_gap = mode == 1 && gap != l;
      src[l].cut();
      src[l].forget_sent();
      src[l].push_junk(64 * delay);
      phase_to(l, lane_phase);
      src[l].push(unit(U_EIEOS, 0, {1'b0, lane_gap}));
      skip[l] = skipped_words(mode, lane_phase, lane_gap);
      first[l] = c + stop_len;
    end
    what = $sformatf("mode %0d, lock EIEOS at phase %0d, %0d words into a stop of %0d cycles", mode, phase, delay,
                     stop_len);
    if (flush)
      what = {what, ", flush in c + 12"};
    if (locked)
      what = {what, ", lanes locked before"};
    push_all(unit(U_TS));
    repeat (sets - 2) push_all(unit(U_TS));
    push_all(unit(U_TS, 0, 2'b01));
    push_all(unit(U_SDS));
    pcie_data(mode == 0 ? 24 : 48, mode == 0 ? 8 : 16);
    push_all(unit(U_SKP, mode == 0 ? skp_symbols() : 3));

    wait_until(c + 10);
    clear_reads();
    if (flush) begin
      wait_until(c + 12);
      flush_pulse(4);
    end
    wait_until(c + stop_len);
    stop_level = 0;
    wait_idle(3000);

    for (int l = 0; l < 2; l++)
      if (last_pattern[l] < c || last_pattern[l] >= c + stop_len)
        fail($sformatf("%s: lane %0d saw its lock EIEOS with V in cycle %0d, outside the stop", what, l,
                       last_pattern[l]));
    $display("%s: ctl_stop fell in v + %0d and v + %0d", what, c + stop_len - last_pattern[0],
             c + stop_len - last_pattern[1]);
    drop_stopped(skip, first);
    compare_sent(what, '{-1, -1});
  endtask

  // A lane locked with ctl_stop low and then stopped without a flush, in training sets and in data. The stops
  // are planned from V (cycle v) as pairs of start and length, and none cuts a flit-mode SKP set.
  task automatic stops_after_lock(int mode, int phase, int plan[$], int segments);
    int v;
    int skip[2];
    int errors_seen;
    string what;
    foreach (src[l])
      src[l].cut();
    cycles(12);
    unlock_lanes();
    clear_sent();
    foreach (src[l]) begin
      src[l].push_junk(64 * 4);
      phase_to(l, (phase + 19 * l) % 64);
      src[l].push(unit(U_EIEOS));
      skip[l] = skipped_words(mode, (phase + 19 * l) % 64, 0);
    end
    repeat (20) push_all(unit(U_TS));
    repeat (3) push_all(unit(U_TS, 0, 2'b01));
    push_all(unit(U_SDS));
    // flit mode: 20 data words and a SKP set per segment, so that every SKP set starts a flit
    for (int j = 0; j < segments; j++) begin
      repeat (mode == 0 ? 6 : 20) push_all(unit(U_DATA));
      push_all(unit(U_SKP, mode == 0 ? skp_symbols() : 3 + j % 3));
    end
    what = $sformatf("mode %0d, stops after a lock at phase %0d", mode, phase);

    wait_pattern(0, 400, v);
    for (int i = 0; i + 1 < plan.size(); i += 2) begin
      wait_until(v + plan[i]);
      stop_level = 1;
      wait_until(v + plan[i] + plan[i + 1]);
      stop_level = 0;
    end
    wait_idle(4000);

    errors_seen = 0;
    for (int l = 0; l < 2; l++)
      for (int c = v; c < cyc; c++)
        errors_seen += seen(c, l, 1);
    if (errors_seen > 0)
      fail($sformatf("%s: sts_error high in %0d cycles, so the stops cost lock", what, errors_seen));
    drop_stopped(skip, '{0, 0});
    compare_sent(what, '{-1, -1});
  endtask

  // Flit mode, lane 0 alone at full rate. ctl_stop is high from cycle c to x0 - 1, with x0 = c + 16. An EIEOS at
  // the phase has V in c + 4 and is taken as a pending lock, which converts in x0 + 1. Two training sets and an
  // EIEOS on the same boundary follow in the stop, and a third EIEOS on it has V in x0 + shift. With a shift of 0
  // its word of ones is at the pins in x0 and is the lane's first written word.
  task automatic eieos_at_conversion(int phase, int shift);
    int c;
    int x0;
    int skip[2];
    string what;
    foreach (src[l])
      src[l].cut();
    src[0].push_junk(64 * 24);
    src[1].held = 1;
    cycles(12);
    unlock_lanes();
    cycles(4);
    clear_sent();

    c = cyc;
    x0 = c + 16;
    stop_level = 1;
    src[0].cut();
    src[0].push_junk(64 * (phase < 2 || phase == 63 ? 1 : 2));
    phase_to(0, phase);
    src[0].push(unit(U_EIEOS));
    repeat (2) src[0].push(unit(U_TS));
    src[0].push(unit(U_EIEOS));
    // 4 + shift words, a SKP set first when that is odd, so that the last EIEOS has V in x0 + shift
    if (shift % 2 != 0)
      src[0].push(unit(U_SKP, 3));
    repeat ((4 + shift - (shift % 2 != 0 ? 3 : 0)) / 2) src[0].push(unit(U_TS));
    src[0].push(unit(U_EIEOS));
    repeat (6) src[0].push(unit(U_TS));
    src[0].push(unit(U_TS, 0, 2'b01));
    src[0].push(unit(U_SDS));
    repeat (4) begin
      repeat (8) src[0].push(unit(U_DATA));
      src[0].push(unit(U_SKP, 3));
    end
    skip = '{skipped_words(1, phase, 0), 0};
    what = $sformatf("flit mode, pending lock at phase %0d, EIEOS on its boundary with V in x0 %0s %0d", phase,
                     shift < 0 ? "-" : "+", shift < 0 ? -shift : shift);

    wait_until(x0);
    stop_level = 0;
    wait_idle(2000);

    if (last_pattern[0] != x0 + shift)
      fail($sformatf("%s: the last EIEOS has V in cycle %0d, not %0d", what, last_pattern[0], x0 + shift));
    if (shift == 0 && phase > 0 && phase < 63) begin
      logic [63:0] word;
      word = read_words[0].size() > 0 ? read_words[0][0] : 'x;
      if (word !== '1)
        fail($sformatf("%s: the first written word is %h, not the word of ones", what, word));
    end
    drop_stopped(skip, '{x0, 0});
    compare_sent(what, '{-1, -1});
    src[1].held = 0;
  endtask

  // Lane 0 alone, locked at a phase and past SDS, meets a second EIEOS, moved by shift bits, with ctl_stop high
  // from its V for stop_len cycles. The lane takes it as a pending lock and converts in v + 3 without a break.
  // The words from the old lock up to v - 2 and the words from the pending lock's first followed word on are
  // compared with the words sent. The words in between belong to the old lock and are compared with the model
  // only; window is how many of them the lane writes, or -1 where the bench does not count them.
  task automatic eieos_stops_locked_lane(int mode, int phase, int shift, int stop_len, int window);
    int v;
    int first;
    int second;
    int skip;
    int prefix;
    int written;
    bit writing;
    logic [63:0] words[$];
    unit_kind_e kinds[$];
    string what;
    foreach (src[l])
      src[l].cut();
    src[1].held = 1;
    cycles(12);
    unlock_lanes();
    cycles(4);
    clear_sent();

    src[0].push_junk(64 * 4);
    phase_to(0, phase);
    src[0].push(unit(U_EIEOS));
    repeat (4) src[0].push(unit(U_TS));
    src[0].push(unit(U_TS, 0, 2'b01));
    src[0].push(unit(U_SDS));
    repeat (mode == 0 ? 6 : 12) src[0].push(unit(U_DATA));
    if (shift > 0)
      src[0].push_junk(shift);
    src[0].push(with_tag(unit(U_EIEOS)));
    repeat (4) src[0].push(unit(U_TS));
    src[0].push(unit(U_TS, 0, 2'b01));
    src[0].push(unit(U_SDS));
    repeat (mode == 0 ? 8 : 16) src[0].push(unit(U_DATA));
    src[0].push(unit(U_SKP, mode == 0 ? skp_symbols() : 3));
    what = $sformatf("mode %0d, lane locked at phase %0d, EIEOS %0s with ctl_stop high for %0d cycles from V", mode,
                     phase, shift == 0 ? "on its boundary" : $sformatf("moved by %0d bits", shift), stop_len);

    stop_after_v = stop_len;
    stop_v_from = -1;
    wait_idle(3000);
    cycles(12);
    v = src[0].v_cycle;
    stop_after_v = 0;
    stop_v_from = -1;
    if (v < 0 || last_pattern[0] != v)
      fail($sformatf("%s: the model saw V in cycle %0d, the bench drove it in %0d", what, last_pattern[0], v));

    // old lock up to v - 2, the EIEOS's first word too in 128b/130b when it stays on the boundary
    first = 0;
    while (first < src[0].sent.size() && src[0].sent_kind[first] != U_EIEOS)
      first++;
    second = first + 2;
    while (second < src[0].sent.size() && src[0].sent_kind[second] != U_EIEOS)
      second++;
    for (int i = first + 2 + skipped_words(mode, phase, 0); i < second + (mode == 0 && shift == 0); i++)
      if (src[0].driven_at[src[0].sent_end[i]] <= v - 2) begin
        words.push_back(src[0].sent[i]);
        kinds.push_back(src[0].sent_kind[i]);
      end
    prefix = words.size();

    // The pending lock from its first followed word, without the stopped words. A lane that converts later
    // than v + 3 starts again at a block start.
    skip = skipped_words(mode, (phase + shift) % 64, 0);
    writing = stop_len <= 2;
    for (int i = second + 2 + skip; i < src[0].sent.size(); i++) begin
      int c;
      if (!src[0].driven_at.exists(src[0].sent_end[i]))
        break;
      c = src[0].driven_at[src[0].sent_end[i]];
      if (!stop_log[c] && src[0].sent_start[i])
        writing = 1;
      if (writing && !stop_log[c]) begin
        words.push_back(src[0].sent[i]);
        kinds.push_back(src[0].sent_kind[i]);
      end
    end

    written = read_words[0].size() - words.size();
    $display("%s: V in cycle %0d, %0d words of the old lock after v - 2 written (%0d read, %0d before, %0d after)",
             what, v, written, read_words[0].size(), prefix, words.size() - prefix);
    if (window >= 0 && written != window)
      fail($sformatf("%s: %0d words of the old lock written after v - 2, expected %0d", what, written, window));
    for (int i = 0; i < written; i++)
      read_words[0].delete(prefix);
    src[0].sent = words;
    src[0].sent_kind = kinds;
    compare_sent(what, '{-1, -1});
    src[1].held = 0;
  endtask

  // Flit mode, lane 0 alone at full rate, locked at a phase and past SDS. SKP sets of 2 to 6 words meet
  // ctl_stop over every word but the last, and sets whose middle words hold AAh in symbol 0 only meet it over
  // their first word alone. The words of a set that pass are written as data, as sent. Data words and a whole
  // SKP set after each cut set bring the flit count back to 0.
  task automatic skp_cut_by_stop(int phase);
    int v;
    int skip[2];
    int errors_seen;
    string what;
    foreach (src[l])
      src[l].cut();
    src[1].held = 1;
    cycles(12);
    unlock_lanes();
    cycles(4);
    clear_sent();

    src[0].push_junk(64 * 4);
    phase_to(0, phase);
    src[0].push(unit(U_EIEOS));
    repeat (2) src[0].push(unit(U_TS));
    src[0].push(unit(U_SDS));
    repeat (8) src[0].push(unit(U_DATA));
    for (int k = 0; k < 10; k++) begin
      int size;
      int cut;
      size = 2 + k % 5;
      cut = k < 5 ? size - 1 : 1;
      src[0].push(cut_unit(unit(U_SKP, size, 2'(k >= 5)), cut));
      repeat (8 - (size - cut)) src[0].push(unit(U_DATA));
      src[0].push(unit(U_SKP, 3));
    end
    repeat (8) src[0].push(unit(U_DATA));
    src[0].push(unit(U_SKP, 3));
    skip = '{skipped_words(1, phase, 0), 0};
    what = $sformatf("flit mode, SKP sets cut by a stop, lock at phase %0d", phase);

    wait_pattern(0, 400, v);
    wait_idle(3000);

    errors_seen = 0;
    for (int c = v; c < cyc; c++)
      errors_seen += seen(c, 0, 1);
    if (errors_seen > 0)
      fail($sformatf("%s: sts_error high in %0d cycles, so the stops cost lock", what, errors_seen));
    drop_stopped(skip, '{0, 0});
    compare_sent(what, '{-1, -1});
    src[1].held = 0;
  endtask

  // Written words against the words sent in both PCIe modes with stops: a lock EIEOS seen during a stop, with
  // and without a flush, stops of a locked lane in training sets and data, an EIEOS on the boundary of a
  // pending lock in the cycles around its conversion, a locked lane's EIEOS that meets a stop of one or two
  // cycles at V, and flit-mode SKP sets cut by a stop.
  task automatic run_scramble_stop();
    int compared;
    int wrong;
    // {phase, gap, delay, flush, stop_len, locked, sets}
    int flit_cases[10][7] = '{
      '{44, 0, 2, 0, 16, 0, 8},
      '{0, 1, 1, 1, 20, 0, 10},
      '{63, 0, 3, 1, 18, 1, 10},
      '{1, 1, 10, 1, 18, 1, 8},
      '{62, 0, 13, 1, 17, 1, 8},
      '{5, 1, 14, 1, 17, 1, 8},
      '{17, 0, 5, 0, 30, 0, 8},
      '{31, 1, 6, 0, 20, 1, 8},
      '{40, 0, 0, 1, 18, 0, 12},
      '{9, 1, 12, 0, 15, 0, 8}
    };
    int p130_cases[6][7] = '{
      '{0, 0, 1, 0, 16, 0, 8},
      '{63, 0, 2, 1, 22, 1, 8},
      '{9, 0, 6, 1, 18, 1, 8},
      '{33, 0, 4, 1, 40, 0, 6},
      '{50, 0, 3, 0, 28, 1, 8},
      '{20, 0, 5, 0, 16, 1, 8}
    };
    // flit mode: stops in the training sets, one over the first written word, then stops in data whose lengths
    // add up to whole flits before the next SKP set or two
    int flit_plan[$] = '{2, 2, 9, 1, 14, 3, 22, 4, 31, 5, 40, 6,
                         58, 4, 80, 8, 104, 3, 127, 5, 150, 1, 173, 2, 196, 1, 219, 6, 242, 2};
    int p130_plan[$] = '{2, 3, 12, 1, 21, 2, 33, 5, 47, 7, 63, 4,
                         101, 1, 117, 6, 140, 9, 163, 2, 188, 11, 214, 3};
    int phases[6] = '{44, 1, 62, 0, 63, 20};
    int skp_phases[4] = '{0, 21, 44, 63};
    int locked_cases[14][5] = '{
      '{1, 20, 0, 1, 2},
      '{1, 20, 0, 2, 1},
      '{1, 63, 0, 1, 3},
      '{1, 63, 0, 2, 2},
      '{1, 20, 20, 1, 2},
      '{1, 20, 20, 2, 1},
      '{1, 40, 44, 1, 3},
      '{1, 40, 44, 2, 2},
      '{1, 20, 0, 4, 1},
      '{0, 20, 0, 1, 0},
      '{0, 20, 0, 2, 0},
      '{0, 20, 20, 1, -1},
      '{0, 20, 20, 2, -1},
      '{0, 20, 0, 4, 0}
    };
    max_cycles = cyc + 36000;
    read_policy = '{1, 1};
    keep_reads = 1;
    foreach (src[l])
      src[l].record = 1;

    compared = sent_compared;
    wrong = sent_wrong;
    set_rates(1, 1, 0);
    foreach (flit_cases[i])
      lock_in_stop(1, flit_cases[i][0], flit_cases[i][1], flit_cases[i][2], flit_cases[i][3], flit_cases[i][4],
                   flit_cases[i][5], flit_cases[i][6]);
    set_path_mode(0);
    set_rates(1, 2, 1);
    foreach (p130_cases[i])
      lock_in_stop(0, p130_cases[i][0], p130_cases[i][1], p130_cases[i][2], p130_cases[i][3], p130_cases[i][4],
                   p130_cases[i][5], p130_cases[i][6]);
    report_sent("lock EIEOS in a stop", compared, wrong);

    compared = sent_compared;
    wrong = sent_wrong;
    for (int k = 0; k < 2; k++)
      stops_after_lock(0, 21 + 30 * k, p130_plan, 12);
    set_path_mode(1);
    set_rates(1, 1, 0);
    for (int k = 0; k < 2; k++)
      stops_after_lock(1, 21 + 17 * k, flit_plan, 12);
    report_sent("stops of a locked lane", compared, wrong);

    compared = sent_compared;
    wrong = sent_wrong;
    foreach (phases[i])
      for (int shift = -2; shift <= 3; shift++)
        eieos_at_conversion(phases[i], shift);
    report_sent("EIEOS around the conversion of a pending lock", compared, wrong);

    // {mode, phase, shift, stop_len, window}
    compared = sent_compared;
    wrong = sent_wrong;
    foreach (locked_cases[i]) begin
      if (i == 0 || locked_cases[i][0] != locked_cases[i - 1][0]) begin
        set_path_mode(locked_cases[i][0]);
        rates_for(locked_cases[i][0]);
      end
      eieos_stops_locked_lane(locked_cases[i][0], locked_cases[i][1], locked_cases[i][2], locked_cases[i][3],
                              locked_cases[i][4]);
    end
    report_sent("EIEOS with ctl_stop high from V on a locked lane", compared, wrong);

    compared = sent_compared;
    wrong = sent_wrong;
    set_path_mode(1);
    set_rates(1, 1, 0);
    foreach (skp_phases[i])
      skp_cut_by_stop(skp_phases[i]);
    report_sent("SKP sets cut by a stop", compared, wrong);

    keep_reads = 0;
    foreach (src[l])
      src[l].record = 0;
  endtask

  // Lane 0 reads its ring before anything is written, which the RTL's read_after_write check must stop. With
  // unread at one the bench takes the read for a legal one and leaves the RTL's checks on.
  task automatic run_empty_read();
    $display("empty_read: first reset %0d cycles", reset_until - reset_from);
    unread[0] = 1;
    read_once[0] = 1;
    cycles(10);
  endtask

  initial begin
    string names[$];
    string name;
    src[0] = new(23'h1D_BFBC);
    src[1] = new(23'h06_07BB);
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("max_print=%d", max_print));
    void'($value$plusargs("max_errors=%d", max_errors));
    name = "";
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(name);
        name = "";
      end else
        name = {name, tests[i]};
    test = names[0];
    wait_until(reset_until + 2);
    foreach (names[i]) begin
      int errors_before;
      int checks_before;
      int off_before;
      test = names[i];
      off_before = checks_off_edges;
      errors_before = errors;
      checks_before = failed_checks;
      if (i > 0)
        restart();
      case (test)
        "workload": run_workload();
        "registers": run_registers();
        "scramble": run_scramble();
        "scramble_stop": run_scramble_stop();
        "p130": run_p130();
        "flit": run_flit();
        "e66": run_e66();
        "e257": run_e257();
        "flush": run_flush();
        "modes": run_modes();
        "reset": run_reset();
        "lock": run_lock();
        "disable": run_disable();
        "stop": run_stop();
        "disabled_pattern": run_disabled_pattern();
        "disable_faults": run_disable_faults();
        "pcie_relock": run_pcie_relock();
        "eth_relock": run_eth_relock();
        "empty_read": run_empty_read();
        default: error($sformatf("unknown test %s", test));
      endcase
      $display("test %s: %0d errors, %0d of them in its own checks, cycle %0d, RTL checks off at %0d edges", test,
               errors - errors_before, failed_checks - checks_before, cyc, checks_off_edges - off_before);
    end
    test = tests;
    finish_now();
  end

endmodule
