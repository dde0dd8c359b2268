`timescale 1ns / 1ps

module wpc_tb;

  // SIZES AND ADDRESSES
  localparam int STIM_DEPTH = 131072;
  localparam int OPS_DEPTH = 16384;
  localparam int EVENT_DEPTH = 4096;
  localparam int BANK_WORDS = 3072;
  localparam int TRANSFER_LIMIT = 200;
  localparam int PRINT_LIMIT = 40;
  localparam logic [39:0] STIM_END = 40'hFF_FFFF_FFFF;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ALIGN = 12'h003;
  localparam logic [11:0] ADDR_STEP = 12'h004;
  localparam logic [11:0] ADDR_LINEAR0 = 12'h005;
  localparam logic [11:0] ADDR_LINEAR1 = 12'h006;
  localparam logic [11:0] ADDR_SHIFT0 = 12'h007;
  localparam logic [11:0] ADDR_SHIFT1 = 12'h008;
  localparam logic [11:0] ADDR_ERASE = 12'h009;
  localparam logic [11:0] ADDR_CLEAR = 12'h00A;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00B;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_SAMPLES = 12'h00D;

  localparam int KIND_CLK = 0;
  localparam int KIND_REG = 1;
  localparam int KIND_BOTH = 2;

  // RUN SETTINGS
  string test_name = "";
  string cases_dir = "tests/cases";
  string recovery_case = "";
  int unsigned seed = 1;
  int sweep_points = 160;
  real watchdog_us = 5000.0;
  real clock_period = 7.3;
  real register_period = 10.0;
  real register_phase = 0.013;
  real clk_reset_length = 116.8;
  real reg_reset_length = 40.0;
  real reset_grace = 60.0;

  // PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [31:0] rb_sample = '0;
  logic [3:0] rb_decision = '0;
  logic rb_gate = 1'b0;
  logic rb_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic reg_err;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  wpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .rb_sample(rb_sample),
    .rb_decision(rb_decision),
    .rb_gate(rb_gate),
    .rb_valid(rb_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BOOKKEEPING
  int errors = 0;
  int printed = 0;
  string check_name = "start";
  int check_errors_at_start = 0;
  int taps = 4;
  logic [31:0] random_state = 32'h1234_5678;

  real clk_reset_times[$];
  real clk_release_time = -1.0e9;
  real last_ack_edge = 0.0;
  bit last_disturbed = 1'b0;
  bit last_grace = 1'b0;
  real transfer_duration = 80.0;
  real transfer_spacing = 120.0;
  bit armed = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      real now;
      now = $realtime;
      $display("BENCH FAIL %s: %s (at %0.3f ns)", check_name, message, now);
      printed++;
    end
  endfunction

  function automatic void begin_check(string name);
    check_name = name;
    check_errors_at_start = errors;
  endfunction

  function automatic void end_check();
    if (errors == check_errors_at_start)
      $display("check %s: ok", check_name);
    else
      $display("check %s: %0d failures", check_name, errors - check_errors_at_start);
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % limit);
  endfunction

  // CLOCKS AND WATCHDOG
  task automatic run_clocks();
    fork
      forever begin
        #(clock_period / 2.0);
        clk = ~clk;
      end
      begin
        #(register_phase);
        forever begin
          #(register_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join
  endtask

  task automatic run_watchdog();
    #(watchdog_us * 1000.0);
    check_name = "watchdog";
    fail($sformatf("simulation still running after %0.0f us", watchdog_us));
    $display("BENCH FAIL watchdog: %0d failures", errors);
    $finish;
  endtask

  // Resets and other asynchronous steps land 31 ps past a 50 ps grid. Clock edges sit on the grid
  // (clk) or 13 ps past it (reg_clk), so no step coincides with an edge.
  task automatic to_grid();
    real now;
    longint picoseconds;
    longint step;
    now = $realtime;
    picoseconds = longint'(now * 1000.0);
    step = (31 - picoseconds % 50 + 50) % 50;
    if (step != 0) #(real'(step) / 1000.0);
  endtask

  // RESET PULSES
  task automatic assert_clk_reset();
    real now;
    now = $realtime;
    rst_n = 1'b0;
    clk_reset_times.push_back(now);
  endtask

  task automatic release_clk_reset();
    rst_n = 1'b1;
    clk_release_time = $realtime;
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
  endtask

  task automatic release_reg_reset();
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input int kind);
    if (kind == KIND_CLK) begin
      assert_clk_reset();
      #(clk_reset_length);
      release_clk_reset();
    end else if (kind == KIND_REG) begin
      assert_reg_reset();
      #(reg_reset_length);
      release_reg_reset();
    end else begin
      assert_clk_reset();
      assert_reg_reset();
      #(reg_reset_length);
      release_reg_reset();
      #(clk_reset_length - reg_reset_length);
      release_clk_reset();
    end
  endtask

  task automatic settle();
    repeat (6) @(negedge reg_clk);
  endtask

  task automatic initial_reset();
    #(1.0);
    to_grid();
    pulse_resets(KIND_BOTH);
    armed = 1'b1;
    settle();
  endtask

  // PORT MONITOR
  logic request_at_edge = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] held_rdata = '0;
  logic held_err = 1'b0;

  always @(posedge reg_clk) request_at_edge <= reg_req;

  always @(negedge reg_clk) begin
    if (armed) begin
      if (!reg_rst_n) begin
        if (reg_ack || reg_err || reg_rdata != 32'h0 || irq)
          fail($sformatf("reg_rst_n low but reg_ack %b reg_err %b reg_rdata 0x%08h irq %b", reg_ack, reg_err, reg_rdata, irq));
        held_rdata = '0;
        held_err = 1'b0;
        ack_before = 1'b0;
      end else begin
        if (reg_ack) begin
          if (!request_at_edge) fail("reg_ack without a request");
          if (ack_before) fail("reg_ack high for more than one reg_clk cycle");
          held_rdata = reg_rdata;
          held_err = reg_err;
        end else if (reg_rdata !== held_rdata || reg_err !== held_err) begin
          fail($sformatf("reg_rdata or reg_err changed without reg_ack (0x%08h %b, held 0x%08h %b)", reg_rdata, reg_err, held_rdata, held_err));
          held_rdata = reg_rdata;
          held_err = reg_err;
        end
        ack_before = reg_ack;
      end
    end
  end

  // HANDSHAKE TIMING
  // Each transfer is placed on exact clock edges from the ports. Every rising edge of one clock
  // records how many edges of the other came before it, so that each synchronizer stage falls on
  // a known edge. Edges of the two clocks never coincide.
  localparam int EDGE_HISTORY = 4096;
  localparam int SERVE_REGISTER = 1;     // clk cycles from the seen request to the held response
  localparam int SERVE_BANK = 7;
  localparam real RESET_QUIET = 300.0;   // ns

  int clk_edges = 0;
  int reg_edges = 0;
  int reg_edges_before [EDGE_HISTORY];
  int clk_edges_before [EDGE_HISTORY];
  real last_reset_edge = 0.0;
  bit timing_known = 1'b0;
  bit timing_busy = 1'b0;
  bit timing_judged = 1'b0;
  bit timing_bank = 1'b0;
  int timing_start = 0;
  int timing_release = 0;
  logic timing_ack_before = 1'b0;
  int timed_transfers = 0;

  initial begin
    for (int i = 0; i < EDGE_HISTORY; i++) begin
      reg_edges_before[i] = 0;
      clk_edges_before[i] = 0;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    reg_edges_before[clk_edges % EDGE_HISTORY] = reg_edges;
  end

  // A reset leaves the handshake in a state that the ports do not show, so timing is judged again
  // only after an acknowledge that comes RESET_QUIET after the last reset edge. By then both sides
  // have settled, and that acknowledge ended a served transfer, which fixes the next start.
  always @(posedge rst_n or negedge rst_n or posedge reg_rst_n or negedge reg_rst_n) begin
    last_reset_edge = $realtime;
    timing_known = 1'b0;
    timing_busy = 1'b0;
  end

  // transfer start
  always @(posedge reg_clk) begin
    reg_edges++;
    clk_edges_before[reg_edges % EDGE_HISTORY] = clk_edges;
    if (reg_rst_n && !timing_busy && reg_req && !timing_ack_before && clk_edges >= timing_release
        && reg_edges >= reg_edges_before[timing_release % EDGE_HISTORY] + 4) begin
      timing_busy = 1'b1;
      timing_judged = timing_known;
      timing_start = reg_edges;
      timing_bank = reg_addr[11:8] >= 4'd1 && reg_addr[11:8] <= 4'd12;
    end
  end

  // acknowledge edge and release of the port
  always @(negedge reg_clk) begin
    timing_ack_before = reg_ack;
    if (reg_rst_n && reg_ack) begin
      if (timing_busy && timing_judged && timing_known) begin
        int serve;
        int seen;
        int expected;
        string kind;
        serve = timing_bank && !reg_err ? SERVE_BANK : SERVE_REGISTER;
        kind = serve == SERVE_BANK ? "bank word" : "register";
        seen = clk_edges_before[timing_start % EDGE_HISTORY] + 2;
        expected = reg_edges_before[(seen + serve) % EDGE_HISTORY] + 3;
        timed_transfers++;
        if (reg_edges != expected)
          fail($sformatf("%s transfer started at reg_clk edge %0d and seen at clk edge %0d: reg_ack at reg_clk edge %0d, expected %0d for a response %0d clk cycles after the request",
                         kind, timing_start, seen, reg_edges, expected, serve));
      end
      timing_busy = 1'b0;
      if (armed && $realtime - last_reset_edge > RESET_QUIET) timing_known = 1'b1;
      timing_release = clk_edges_before[reg_edges % EDGE_HISTORY] + 3;
    end
  end

  // REGISTER PORT TRANSFERS
  task automatic scramble_port();
    logic [31:0] junk;
    junk = random32();
    reg_write = junk[0];
    reg_addr = junk[27:16];
    reg_wdata = random32();
  endtask

  // One server process drives the register port and judges each answer. Verilator inlines every
  // task call, so this keeps a single copy of the transfer code.
  localparam int EXPECT_NOTHING = 0;
  localparam int EXPECT_OK = 1;
  localparam int EXPECT_REFUSED = 2;
  localparam int EXPECT_VALUE = 3;

  logic command_write = 1'b0;
  logic [11:0] command_address = '0;
  logic [31:0] command_data = '0;
  bit command_immediate = 1'b0;
  int command_expect = EXPECT_NOTHING;
  logic [31:0] command_value = '0;
  string command_what = "";
  logic [31:0] answer_data = '0;
  logic answer_error = 1'b0;
  bit answer_acknowledged = 1'b0;
  int requests = 0;
  int answers = 0;

  task automatic request(input logic write, input logic [11:0] address, input logic [31:0] data, input int expect_kind,
                         input logic [31:0] value = '0, input string what = "", input bit immediate = 1'b0);
    command_write = write;
    command_address = address;
    command_data = data;
    command_immediate = immediate;
    command_expect = expect_kind;
    command_value = value;
    command_what = what;
    requests++;
    wait (answers == requests);
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output bit acknowledged,
                          input bit immediate = 1'b0);
    request(write, address, data, EXPECT_NOTHING, '0, "", immediate);
    read_data = answer_data;
    error = answer_error;
    acknowledged = answer_acknowledged;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    request(1'b1, address, data, EXPECT_OK);
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    request(1'b1, address, data, EXPECT_REFUSED);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    request(1'b0, address, random32(), EXPECT_OK);
    data = answer_data;
  endtask

  task automatic read_refused(input logic [11:0] address);
    request(1'b0, address, random32(), EXPECT_REFUSED);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    request(1'b0, address, random32(), EXPECT_VALUE, expected, what);
  endtask

  initial begin : port_server
    int cycles;
    int resets_before;
    bit clk_reset_seen;
    real started;
    real now;
    string action;
    string prefix;
    forever begin
      wait (requests != answers);
      answer_data = '0;
      answer_error = 1'b0;
      answer_acknowledged = 1'b0;
      if (command_write) action = $sformatf("write of 0x%03h", command_address);
      else action = $sformatf("read of 0x%03h", command_address);
      prefix = command_what == "" ? "" : {command_what, ": "};
      if (command_write) action = {action, $sformatf(" = 0x%08h", command_data)};
      if (!command_immediate) @(negedge reg_clk);
      started = $realtime;
      resets_before = clk_reset_times.size();
      clk_reset_seen = !rst_n;
      reg_write = command_write;
      reg_addr = command_address;
      reg_wdata = command_data;
      reg_req = 1'b1;
      cycles = 0;
      forever begin
        @(negedge reg_clk);
        if (!reg_req || !reg_rst_n) begin
          reg_req = 1'b0;
          break;
        end
        if (reg_ack) begin
          answer_acknowledged = 1'b1;
          answer_data = reg_rdata;
          answer_error = reg_err;
          reg_req = 1'b0;
          break;
        end
        cycles++;
        if (cycles >= TRANSFER_LIMIT) begin
          fail({prefix, $sformatf("no reg_ack within %0d reg_clk cycles for the ", TRANSFER_LIMIT), action});
          reg_req = 1'b0;
          break;
        end
      end
      scramble_port();
      last_disturbed = 1'b0;
      last_grace = 1'b0;
      if (answer_acknowledged) begin
        now = $realtime;
        last_ack_edge = now - register_period / 2.0;
        for (int i = resets_before; i < clk_reset_times.size(); i++)
          if (clk_reset_times[i] < last_ack_edge) clk_reset_seen = 1'b1;
        last_disturbed = clk_reset_seen;
        last_grace = !clk_reset_seen && started - clk_release_time < reset_grace;
        if (clk_reset_seen && !answer_error)
          fail({prefix, "the ", action, " completed without reg_err although rst_n was low during it"});
        if ((command_write || answer_error) && answer_data != 32'h0)
          fail({prefix, $sformatf("reg_rdata 0x%08h with reg_ack of the ", answer_data), action});
        if ((command_expect == EXPECT_OK || command_expect == EXPECT_VALUE) && answer_error)
          fail({prefix, "the ", action, " completed with reg_err"});
        if (command_expect == EXPECT_REFUSED && !answer_error)
          fail({prefix, "the ", action, " was accepted, reg_err expected"});
        if (command_expect == EXPECT_VALUE && !answer_error && answer_data !== command_value)
          fail({prefix, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", command_address, answer_data, command_value)});
      end
      answers++;
    end
  end

  task automatic wait_idle(input int limit = 4000);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_ok(ADDR_STATUS, status);
      if (!status[0]) return;
    end
    fail($sformatf("STATUS.BUSY still high after %0d reads", limit));
  endtask

  task automatic expect_irq(input logic level, input string what);
    for (int i = 0; i < 12; i++) begin
      @(negedge reg_clk);
      if (irq === level) return;
    end
    fail($sformatf("irq not %b within 12 reg_clk cycles: %s", level, what));
  endtask

  // REGISTER MAP FACTS
  function automatic logic [31:0] id_value();
    return {16'h5750, 8'h01, 8'(taps)};
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      ADDR_CTRL: return 32'h0000_0001;
      ADDR_ALIGN: return 32'h0000_001F;
      ADDR_STEP: return 32'h0000_0F0F;
      ADDR_LINEAR0: return 32'hFFFF_FFFF;
      ADDR_LINEAR1: return 32'h0000_00FF;
      ADDR_SHIFT0: return taps >= 4 ? 32'hFFFF_FFFF : 32'h00FF_FFFF;
      ADDR_SHIFT1: return taps >= 5 ? 32'h0000_00FF : 32'h0000_0000;
      ADDR_ERASE: return 32'h0000_00FF;
      ADDR_IRQ_ENABLE: return 32'h0000_0007;
      ADDR_SAMPLES: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  logic [11:0] config_registers [8] = '{ADDR_ALIGN, ADDR_STEP, ADDR_LINEAR0, ADDR_LINEAR1, ADDR_SHIFT0, ADDR_SHIFT1, ADDR_ERASE, ADDR_SAMPLES};

  task automatic check_reset_values(input string what);
    expect_read(ADDR_ID, id_value(), what);
    for (int address = 1; address <= 13; address++) expect_read(12'(address), 32'h0, what);
  endtask

  // BANK SHADOW
  logic [31:0] shadow [BANK_WORDS];
  bit shadow_known [BANK_WORDS];

  function automatic int bank_index(int lane, int bank, int word);
    return (3 * lane + bank) * 256 + word;
  endfunction

  function automatic logic [11:0] bank_address(int lane, int bank, int word);
    return {4'(3 * lane + bank + 1), 8'(word)};
  endfunction

  function automatic logic [11:0] index_address(int index);
    return {4'(index / 256 + 1), 8'(index % 256)};
  endfunction

  task automatic bank_write(input int index, input logic [31:0] value);
    write_ok(index_address(index), value);
    shadow[index] = value;
    shadow_known[index] = 1'b1;
  endtask

  task automatic bank_verify(input int index, input string what);
    if (shadow_known[index]) expect_read(index_address(index), shadow[index], what);
  endtask

  function automatic void shadow_clear(logic [7:0] mask);
    for (int lane = 0; lane < 4; lane++)
      for (int word = 0; word < 256; word++) begin
        if (mask[lane]) begin
          shadow[bank_index(lane, 0, word)] = '0;
          shadow_known[bank_index(lane, 0, word)] = 1'b1;
        end
        if (mask[4 + lane]) begin
          for (int bank = 1; bank <= 2; bank++) begin
            shadow[bank_index(lane, bank, word)] = '0;
            shadow_known[bank_index(lane, bank, word)] = 1'b1;
          end
        end
      end
  endfunction

  task automatic clear_banks(input logic [7:0] mask);
    write_ok(ADDR_CLEAR, {24'h0, mask});
    wait_idle();
    shadow_clear(mask);
  endtask

  // CASE FILES
  logic [39:0] stimulus [STIM_DEPTH];
  logic [47:0] setup_ops [OPS_DEPTH];
  logic [47:0] event_ops [EVENT_DEPTH];
  logic [31:0] event_at [EVENT_DEPTH];
  logic [31:0] expected_banks [BANK_WORDS];
  logic [31:0] expected_regs [2];

  function automatic int count_words(string path);
    int handle;
    int words;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    words = 0;
    while ($fgets(line, handle)) begin
      int first;
      first = -1;
      for (int i = 0; i < line.len(); i++) begin
        byte character;
        character = line.getc(i);
        if (character != " " && character != "\t" && character != "\n" && character != "\r") begin
          first = i;
          break;
        end
      end
      if (first >= 0 && !(line.getc(first) == "/" && first + 1 < line.len() && line.getc(first + 1) == "/")) words++;
    end
    $fclose(handle);
    return words;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int setup_words;
    int stim_words;
    int event_words;
    int at_words;
    int expect_words;
    int regs_words;
    bit ended;
    folder = {cases_dir, "/", name};
    setup_words = count_words({folder, "/setup.hex"});
    stim_words = count_words({folder, "/stim.hex"});
    event_words = count_words({folder, "/events.hex"});
    at_words = count_words({folder, "/events_at.hex"});
    expect_words = count_words({folder, "/expect.hex"});
    regs_words = count_words({folder, "/regs.hex"});
    if (at_words < 0) at_words = 0;
    if (setup_words < 1 || stim_words < 1 || event_words < 1 || expect_words < 0 || regs_words < 0) begin
      fail($sformatf("case %s is missing files in %s (words: setup %0d stim %0d events %0d events_at %0d expect %0d regs %0d)",
                     name, folder, setup_words, stim_words, event_words, at_words, expect_words, regs_words));
      return 1'b0;
    end
    if (expect_words != BANK_WORDS || regs_words != 2 || setup_words > OPS_DEPTH || stim_words > STIM_DEPTH
        || event_words > EVENT_DEPTH || at_words > EVENT_DEPTH) begin
      fail($sformatf("case %s has wrong file sizes (setup %0d stim %0d events %0d events_at %0d expect %0d regs %0d)",
                     name, setup_words, stim_words, event_words, at_words, expect_words, regs_words));
      return 1'b0;
    end
    for (int i = 0; i < OPS_DEPTH; i++) setup_ops[i] = '1;
    for (int i = 0; i < STIM_DEPTH; i++) stimulus[i] = STIM_END;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      event_ops[i] = '1;
      event_at[i] = '0;
    end
    $readmemh({folder, "/setup.hex"}, setup_ops);
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/events.hex"}, event_ops);
    if (at_words > 0) $readmemh({folder, "/events_at.hex"}, event_at);
    $readmemh({folder, "/expect.hex"}, expected_banks);
    $readmemh({folder, "/regs.hex"}, expected_regs);
    ended = 1'b0;
    for (int i = 0; i < STIM_DEPTH; i++)
      if (stimulus[i] == STIM_END) begin
        ended = 1'b1;
        break;
      end
    if (!ended) fail($sformatf("case %s: stim.hex has no terminator", name));
    for (int i = 0; i < EVENT_DEPTH && event_ops[i][47:44] != 4'hF; i++) begin
      int at;
      at = int'(event_at[i]);
      if (i >= at_words) begin
        fail($sformatf("case %s: event %0d has no cycle in events_at.hex", name, i));
        return 1'b0;
      end
      for (int cycle = at; cycle < at + 40 && cycle < STIM_DEPTH && stimulus[cycle] != STIM_END; cycle++)
        if (stimulus[cycle][37]) begin
          fail($sformatf("case %s: stimulus cycle %0d is valid inside the pause of event %0d", name, cycle, i));
          break;
        end
    end
    return ended;
  endfunction

  task automatic execute_op(input logic [47:0] op_word, input string where);
    logic [3:0] op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    op = op_word[47:44];
    address = op_word[43:32];
    data = op_word[31:0];
    case (op)
      4'h0: write_ok(address, data);
      4'h1: wait_idle();
      4'h2: write_refused(address, data);
      4'h3: begin
        read_ok(address, value);
        if (value !== data) fail($sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", where, address, value, data));
      end
      default: fail($sformatf("%s: unknown op %0h", where, op));
    endcase
  endtask

  // STIMULUS
  int stim_index = 0;
  real stim_start_time = 0.0;
  bit stim_ended = 1'b0;
  bit events_done = 1'b1;
  longint figure_beats = 0;
  int figure_first = -1;
  int figure_last = -1;

  task automatic drive_beat(input logic [39:0] word);
    rb_valid = word[37];
    rb_gate = word[36];
    rb_decision = word[35:32];
    rb_sample = word[31:0];
  endtask

  task automatic prepare_stimulus();
    stim_index = -1;
    stim_ended = 1'b0;
  endtask

  task automatic drive_stimulus(input bit junk_when_idle);
    int index;
    index = 0;
    figure_beats = 0;
    figure_first = -1;
    figure_last = -1;
    @(negedge clk);
    stim_start_time = $realtime;
    while (!stim_ended || !events_done) begin
      stim_index = index;
      if (!stim_ended && index < STIM_DEPTH && stimulus[index] != STIM_END) begin
        drive_beat(stimulus[index]);
        if (stimulus[index][37] && stimulus[index][36]) begin
          figure_beats++;
          if (figure_first < 0) figure_first = index;
          figure_last = index;
        end
      end else begin
        stim_ended = 1'b1;
        drive_beat(junk_when_idle ? {2'b00, 2'b00, 4'(random32()), random32()} : 40'h0);
      end
      @(negedge clk);
      index++;
    end
    drive_beat(40'h0);
    stim_index = index;
  endtask

  task automatic run_events(input string name);
    int deadline;
    for (int i = 0; i < EVENT_DEPTH && event_ops[i][47:44] != 4'hF; i++) begin
      int at;
      at = int'(event_at[i]);
      wait (stim_index >= at);
      deadline = at;
      while (deadline < STIM_DEPTH && stimulus[deadline] != STIM_END && !stimulus[deadline][37]) deadline++;
      if (deadline >= STIM_DEPTH || stimulus[deadline] == STIM_END) deadline = 32'h7FFF_FFFF;
      @(posedge reg_clk);
      execute_op(event_ops[i], $sformatf("case %s event %0d", name, i));
      if (event_ops[i][47:44] != 4'h1 && stim_index > deadline)
        fail($sformatf("case %s event %0d at cycle %0d acknowledged in cycle %0d, after its pause ended at %0d", name, i, at, stim_index, deadline));
    end
    events_done = 1'b1;
  endtask

  // MODEL CASES
  task automatic prepare_banks();
    clear_banks(8'hFF);
    write_ok(ADDR_IRQ_STATUS, 32'h7);
  endtask

  task automatic compare_banks(input string name);
    int mismatches;
    logic [31:0] value;
    mismatches = 0;
    for (int index = 0; index < BANK_WORDS; index++) begin
      read_ok(index_address(index), value);
      if (value !== expected_banks[index]) begin
        mismatches++;
        if (mismatches <= 16)
          fail($sformatf("case %s: page %0d word 0x%02h expected 0x%08h got 0x%08h", name, index / 256 + 1, index % 256, expected_banks[index], value));
      end
    end
    if (mismatches > 16) fail($sformatf("case %s: %0d bank words differ in all", name, mismatches));
  endtask

  task automatic run_case(input string name, input bit report_figure);
    logic [31:0] value;
    begin_check({"case ", name});
    if (!load_case(name)) begin
      end_check();
      return;
    end
    prepare_banks();
    for (int i = 0; i < OPS_DEPTH && setup_ops[i][47:44] != 4'hF; i++)
      execute_op(setup_ops[i], $sformatf("case %s setup %0d", name, i));
    prepare_stimulus();
    events_done = 1'b0;
    fork
      drive_stimulus(1'b0);
      run_events(name);
    join
    repeat (16) @(negedge clk);
    wait_idle();
    write_ok(ADDR_CTRL, 32'h0);
    wait_idle();
    compare_banks(name);
    read_ok(ADDR_SAMPLES, value);
    if (value !== expected_regs[0]) fail($sformatf("case %s: SAMPLES 0x%08h, expected 0x%08h", name, value, expected_regs[0]));
    read_ok(ADDR_IRQ_STATUS, value);
    if (value !== expected_regs[1]) fail($sformatf("case %s: IRQ_STATUS 0x%08h, expected 0x%08h", name, value, expected_regs[1]));
    if (report_figure) begin
      longint cycles;
      real rate;
      cycles = figure_first < 0 ? 0 : figure_last - figure_first + 1;
      rate = cycles == 0 ? 0.0 : real'(4 * figure_beats) / real'(cycles) * 1000.0 / clock_period;
      $display("workload: %0d samples with gate and valid over %0d cycles at %0.3f ns", 4 * figure_beats, cycles, clock_period);
      if (cycles == 0) fail("the workload delivered no beat with gate and valid");
      $display("FIGURE msamples_per_s %0.3f", rate);
    end
    end_check();
  endtask

  // OWN TRAFFIC AND ITS STATISTICS MODEL
  // With q and r zero the coefficients never move and every error is the sample less the
  // linear target, so the statistics of any run follow from the specification directly.
  int model_align = 0;
  int model_linear [5] = '{0, 0, 0, 0, 0};
  logic [31:0] model_samples = '0;
  bit model_frozen = 1'b0;
  bit model_run_seen = 1'b0;
  int run_start = 0;
  int run_end = 0;
  logic signed [7:0] stream_sample [STIM_DEPTH * 4];
  bit stream_decision [STIM_DEPTH * 4];
  int update_lane [$];
  int update_pattern [$];
  int update_error [$];
  int update_index [$];
  bit touched [4][256];

  task automatic configure(input int align, input logic [3:0] step_s, input logic [3:0] step_m);
    model_align = align;
    for (int i = 0; i < 5; i++) model_linear[i] = random_below(7) - 3;
    write_ok(ADDR_ALIGN, 32'(align));
    write_ok(ADDR_STEP, {20'h0, step_m, 4'h0, step_s});
    write_ok(ADDR_LINEAR0, {8'(model_linear[3]), 8'(model_linear[2]), 8'(model_linear[1]), 8'(model_linear[0])});
    write_ok(ADDR_LINEAR1, {24'h0, 8'(model_linear[4])});
    write_ok(ADDR_SHIFT0, 32'h0);
    write_ok(ADDR_SHIFT1, 32'h0);
    write_ok(ADDR_ERASE, 32'h0);
  endtask

  function automatic logic [7:0] traffic_sample(int lane, int mode);
    if (mode == 1 && lane == 1) return 8'h7F;
    if (mode == 1 && lane == 2) return 8'h80;
    return 8'(random32());
  endfunction

  function automatic logic [3:0] traffic_decisions(int beat, bit periodic, logic [15:0] word);
    logic [3:0] bits;
    for (int lane = 0; lane < 4; lane++) bits[lane] = periodic ? word[(4 * beat + lane) % 16] : random32() & 1;
    return bits;
  endfunction

  // The traffic is idle cycles, context beats with the gate low, one idle cycle, the first run, a
  // gap that ends it (1 valid low, 2 gate low), the second run, tail beats with the gate low, and
  // idle cycles.
  task automatic build_traffic(input int context_beats, input int first_run, input int gap, input int second_run,
                               input int tail_beats, input bit periodic, input logic [15:0] word, input int mode);
    int index;
    int beat;
    index = 0;
    beat = 0;
    for (int i = 0; i < 4; i++) stimulus[index++] = {4'b0000, 4'(random32()), random32()};
    for (int i = 0; i < context_beats; i++) begin
      stimulus[index++] = {4'b0010, traffic_decisions(beat, periodic, word),
                           traffic_sample(3, mode), traffic_sample(2, mode), traffic_sample(1, mode), traffic_sample(0, mode)};
      beat++;
    end
    stimulus[index++] = {4'b0000, 4'(random32()), random32()};
    run_start = index;
    for (int i = 0; i < first_run + second_run + (gap != 0 ? 1 : 0); i++) begin
      bit in_gap;
      in_gap = gap != 0 && i == first_run;
      if (in_gap && gap == 1) stimulus[index++] = {4'b0001, 4'(random32()), random32()};
      else begin
        stimulus[index++] = {2'b00, 1'b1, !in_gap, traffic_decisions(beat, periodic, word),
                             traffic_sample(3, mode), traffic_sample(2, mode), traffic_sample(1, mode), traffic_sample(0, mode)};
        beat++;
      end
    end
    run_end = index;
    for (int i = 0; i < tail_beats; i++) begin
      stimulus[index++] = {4'b0010, traffic_decisions(beat, periodic, word),
                           traffic_sample(3, mode), traffic_sample(2, mode), traffic_sample(1, mode), traffic_sample(0, mode)};
      beat++;
    end
    for (int i = 0; i < 4; i++) stimulus[index++] = {4'b0000, 4'(random32()), random32()};
    stimulus[index] = STIM_END;
  endtask

  function automatic int pattern_of(int sample);
    int pattern;
    pattern = 0;
    for (int i = 0; i < 8; i++) pattern |= int'(stream_decision[sample - 1 - i]) << i;
    return pattern;
  endfunction

  function automatic int error_of(int sample);
    int linear;
    int error;
    linear = 0;
    for (int i = 0; i < 5; i++) linear += model_linear[i] * (stream_decision[sample - i] ? 1 : -1);
    error = int'(stream_sample[sample - model_align]) - linear;
    if (error > 127) error = 127;
    if (error < -128) error = -128;
    return error;
  endfunction

  function automatic logic [63:0] statistics_next(logic [31:0] word0, logic [31:0] word1, int error);
    int count;
    int sum;
    int square;
    count = int'({word1[31:24], word0[31:24]});
    sum = int'({{8{word0[23]}}, word0[23:0]});
    square = int'({8'h0, word1[23:0]});
    if (count == 65535) return {word1, word0};
    count++;
    sum += error;
    if (sum > 8388607) sum = 8388607;
    if (sum < -8388608) sum = -8388608;
    square += error * error;
    if (square > 16777215) square = 16777215;
    return {count[15:8], square[23:0], count[7:0], sum[23:0]};
  endfunction

  // Statistics of the traffic in the stimulus memory, with the engine enabled throughout
  function automatic void model_traffic();
    int beat;
    int first_beat;
    bit in_run;
    int limit;
    beat = 0;
    first_beat = 0;
    in_run = 1'b0;
    limit = taps + 7 > model_align ? taps + 7 : model_align;
    update_lane.delete();
    update_pattern.delete();
    update_error.delete();
    update_index.delete();
    for (int lane = 0; lane < 4; lane++)
      for (int pattern = 0; pattern < 256; pattern++) touched[lane][pattern] = 1'b0;
    for (int index = 0; index < STIM_DEPTH && stimulus[index] != STIM_END; index++) begin
      logic [39:0] word;
      word = stimulus[index];
      if (!word[37]) begin
        in_run = 1'b0;
        continue;
      end
      for (int lane = 0; lane < 4; lane++) begin
        stream_sample[4 * beat + lane] = word[8 * lane +: 8];
        stream_decision[4 * beat + lane] = word[32 + lane];
      end
      if (word[36]) begin
        if (!in_run) begin
          in_run = 1'b1;
          first_beat = beat;
          model_run_seen = 1'b1;
        end
        for (int lane = 0; lane < 4; lane++) begin
          int sample;
          sample = 4 * beat + lane;
          if (sample - 4 * first_beat >= limit) begin
            int pattern;
            int error;
            logic [63:0] next;
            pattern = pattern_of(sample);
            error = error_of(sample);
            next = statistics_next(shadow[bank_index(lane, 1, pattern)], shadow[bank_index(lane, 2, pattern)], error);
            if ({next[63:56], next[31:24]} == 16'hFFFF && {shadow[bank_index(lane, 2, pattern)][31:24], shadow[bank_index(lane, 1, pattern)][31:24]} != 16'hFFFF)
              model_frozen = 1'b1;
            shadow[bank_index(lane, 1, pattern)] = next[31:0];
            shadow[bank_index(lane, 2, pattern)] = next[63:32];
            touched[lane][pattern] = 1'b1;
            update_lane.push_back(lane);
            update_pattern.push_back(pattern);
            update_error.push_back(error);
            update_index.push_back(index);
            model_samples++;
          end
        end
      end else in_run = 1'b0;
      beat++;
    end
  endfunction

  logic [15:0] periodic_word = '0;

  function automatic bit touched_before(int page, logic [7:0] pattern);
    for (int position = 0; position < 16; position++)
      if (position % 4 == page / 3 && periodic_pattern(position, periodic_word) == int'(pattern)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int periodic_pattern(int position, logic [15:0] word);
    int pattern;
    pattern = 0;
    for (int i = 0; i < 8; i++) pattern |= int'(word[(position - 1 - i + 32) % 16]) << i;
    return pattern;
  endfunction

  task automatic verify_touched(input string what);
    for (int lane = 0; lane < 4; lane++)
      for (int pattern = 0; pattern < 256; pattern++)
        if (touched[lane][pattern])
          for (int bank = 0; bank < 3; bank++) bank_verify(bank_index(lane, bank, pattern), what);
  endtask

  task automatic preset_periodic(input logic [15:0] word, input int mode);
    periodic_word = word;
    for (int position = 0; position < 16; position++) begin
      int lane;
      int pattern;
      logic [31:0] word0;
      logic [31:0] word1;
      logic [15:0] count;
      logic [23:0] sum;
      logic [23:0] square;
      lane = position % 4;
      pattern = periodic_pattern(position, word);
      count = 16'(random_below(50000) + 1);
      sum = 24'(random_below(2000000) - 1000000);
      square = 24'(random_below(8000000));
      if (mode == 1 && lane == 0) count = 16'hFFFE;
      if (mode == 1 && lane == 1) begin
        sum = 24'h7FFF00;
        square = 24'hFFF000;
      end
      if (mode == 1 && lane == 2) sum = 24'h800100;
      word0 = {count[7:0], sum};
      word1 = {count[15:8], square};
      bank_write(bank_index(lane, 0, pattern), random32() | 32'h0001_0001);
      bank_write(bank_index(lane, 1, pattern), word0);
      bank_write(bank_index(lane, 2, pattern), word1);
    end
  endtask

  // Words 0x00 and 0xFF of every bank, where a write from a reset address register would land
  task automatic preset_corners();
    for (int page = 0; page < 12; page++) begin
      if (!touched_before(page, 8'h00)) bank_write(page * 256, random32() | 32'h0100_0001);
      if (!touched_before(page, 8'hFF)) bank_write(page * 256 + 255, random32() | 32'h0100_0001);
    end
  endtask

  task automatic verify_corners(input string what);
    for (int page = 0; page < 12; page++) begin
      if (!touched_before(page, 8'h00)) bank_verify(page * 256, what);
      if (!touched_before(page, 8'hFF)) bank_verify(page * 256 + 255, what);
    end
  endtask

  // REGISTER MAP RUN
  task automatic test_regmap();
    logic [31:0] value;
    logic [31:0] values [8];
    int walking [11];
    int unmapped_words [7];
    int full_lane;
    logic [7:0] mask;
    logic [15:0] word;
    real clear_started;
    real clear_ended;

    begin_check("regmap.reset_values");
    check_reset_values("reset value");
    expect_read(ADDR_CLEAR, 32'h0, "CLEAR reads 0");
    if (irq !== 1'b0) fail("irq high after reset");
    end_check();

    begin_check("regmap.masks");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      logic [31:0] pattern;
      address = config_registers[i];
      write_ok(address, 32'hFFFF_FFFF);
      expect_read(address, register_mask(address), "all ones");
      pattern = random32();
      write_ok(address, pattern);
      expect_read(address, pattern & register_mask(address), "random");
      write_ok(address, 32'h0);
      expect_read(address, 32'h0, "zero");
    end
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE unlisted bits");
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing pending");
    expect_irq(1'b0, "nothing pending");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_CTRL, 32'h0, "CTRL with ENABLE 0");
    for (int i = 0; i < 8; i++) begin
      values[i] = random32() & register_mask(config_registers[i]);
      write_ok(config_registers[i], values[i]);
    end
    for (int i = 0; i < 8; i++) expect_read(config_registers[i], values[i], "distinct values");
    end_check();

    begin_check("regmap.read_only");
    write_refused(ADDR_ID, random32());
    expect_read(ADDR_ID, id_value(), "ID after a write");
    write_refused(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a write");
    end_check();

    begin_check("regmap.unmapped");
    unmapped_words = '{8'h0E, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF, 8'h0E};
    unmapped_words[6] = 8'h0E + random_below(8'hF2);
    for (int i = 0; i < 7; i++) begin
      read_refused({4'h0, 8'(unmapped_words[i])});
      write_refused({4'h0, 8'(unmapped_words[i])}, random32());
    end
    unmapped_words = '{8'h00, 8'h80, 8'hFF, 8'h01, 8'h40, 8'h7F, 8'h00};
    for (int page = 13; page <= 15; page++) begin
      unmapped_words[6] = random_below(256);
      for (int i = 0; i < 7; i++) begin
        read_refused({4'(page), 8'(unmapped_words[i])});
        write_refused({4'(page), 8'(unmapped_words[i])}, random32());
      end
    end
    for (int i = 0; i < 8; i++) expect_read(config_registers[i], values[i], "after unmapped writes");
    for (int i = 0; i < 8; i++) write_ok(config_registers[i], 32'h0);
    end_check();

    begin_check("regmap.bank_pages");
    walking = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, random_below(256)};
    for (int page = 1; page <= 12; page++)
      for (int i = 0; i < 11; i++) bank_write((page - 1) * 256 + walking[i], random32());
    for (int page = 1; page <= 12; page++) begin
      bank_write((page - 1) * 256 + 3, 32'hFFFF_FFFF);
      bank_write((page - 1) * 256 + 5, 32'h0);
    end
    for (int page = 1; page <= 12; page++) begin
      for (int i = 0; i < 11; i++) bank_verify((page - 1) * 256 + walking[i], "bank page");
      bank_verify((page - 1) * 256 + 3, "all ones");
      bank_verify((page - 1) * 256 + 5, "all zeros");
    end
    for (int page = 13; page <= 15; page++)
      for (int i = 0; i < 11; i++) write_refused({4'(page), 8'(walking[i])}, random32());
    for (int i = 0; i < 11; i++) write_refused({4'h0, 8'(walking[i] | 8'h10)}, random32());
    for (int page = 1; page <= 12; page++)
      for (int i = 0; i < 11; i++) bank_verify((page - 1) * 256 + walking[i], "after unmapped writes");
    end_check();

    begin_check("regmap.enabled_rules");
    write_ok(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'h1, "CTRL enabled");
    expect_read(ADDR_STATUS, 32'h0, "STATUS enabled without traffic");
    for (int i = 0; i < 8; i++) begin
      values[i] = random32() & register_mask(config_registers[i]);
      write_refused(config_registers[i], values[i] | 32'h1);
      expect_read(config_registers[i], 32'h0, "config write while enabled");
    end
    write_refused(ADDR_CLEAR, 32'hFF);
    expect_read(ADDR_STATUS, 32'h0, "no clear while enabled");
    read_refused(bank_address(random_below(4), random_below(3), walking[1]));
    write_refused(bank_address(1, 2, walking[2]), random32());
    write_refused(bank_address(3, 0, walking[3]), random32());
    write_ok(ADDR_IRQ_ENABLE, 32'h5);
    expect_read(ADDR_IRQ_ENABLE, 32'h5, "IRQ_ENABLE while enabled");
    write_ok(ADDR_IRQ_STATUS, 32'h7);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h1, "enable again while enabled");
    write_ok(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL disabled");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    bank_verify(bank_index(1, 2, walking[2]), "bank write while enabled");
    bank_verify(bank_index(3, 0, walking[3]), "bank write while enabled");
    for (int page = 1; page <= 12; page++) bank_verify((page - 1) * 256 + walking[10], "clear while enabled");
    end_check();

    begin_check("regmap.clear");
    full_lane = random_below(4);
    for (int word_index = 0; word_index < 256; word_index++) bank_write(bank_index(full_lane, 0, word_index), random32() | 32'h8000_0000);
    mask = 8'(1 << full_lane) | 8'(1 << (4 + random_below(4)));
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_CLEAR, {24'h0, mask});
    clear_started = $realtime;
    read_ok(ADDR_STATUS, value);
    if (value[1:0] !== 2'b11) fail($sformatf("STATUS 0x%08h during a clear, BUSY and CLEARING expected", value));
    write_refused(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'h0, "enable refused during a clear");
    write_refused(ADDR_ALIGN, 32'h3);
    read_refused(bank_address(full_lane, 0, 7));
    write_refused(bank_address(full_lane ^ 1, 0, walking[4]), random32());
    write_refused(ADDR_CLEAR, 32'hFF);
    write_ok(ADDR_CTRL, 32'h0);
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    read_ok(ADDR_STATUS, value);
    clear_ended = $realtime;
    if (value[1:0] !== 2'b11) fail($sformatf("STATUS 0x%08h: the clear ended within %0.0f ns", value, clear_ended - clear_started));
    wait_idle();
    clear_ended = $realtime;
    $display("clear of mask 0x%02h done within %0.0f ns of its acknowledge", mask, clear_ended - clear_started);
    shadow_clear(mask);
    expect_read(ADDR_ALIGN, 32'h0, "config write during a clear");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "CLEAR_DONE");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a clear");
    expect_irq(1'b1, "CLEAR_DONE enabled");
    for (int word_index = 0; word_index < 256; word_index++) bank_verify(bank_index(full_lane, 0, word_index), "cleared bank");
    for (int page = 1; page <= 12; page++)
      for (int i = 0; i < 11; i++) bank_verify((page - 1) * 256 + walking[i], "after a clear");
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS write of 0");
    write_ok(ADDR_IRQ_STATUS, 32'h6);
    expect_read(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS write of other bits");
    write_ok(ADDR_IRQ_ENABLE, 32'h6);
    expect_irq(1'b0, "CLEAR_DONE not enabled");
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "CLEAR_DONE enabled again");
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "CLEAR_DONE cleared");
    expect_irq(1'b0, "CLEAR_DONE cleared");
    mask = 8'(random32()) | 8'h01;
    mask = mask == 8'hFF ? 8'h5A : mask;
    clear_banks(mask);
    expect_read(ADDR_IRQ_STATUS, 32'h1, "CLEAR_DONE of the second clear");
    expect_irq(1'b1, "second clear");
    for (int page = 1; page <= 12; page++)
      for (int i = 0; i < 11; i++) bank_verify((page - 1) * 256 + walking[i], "after a second clear");
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    end_check();

    begin_check("regmap.run");
    clear_banks(8'hFF);
    write_ok(ADDR_IRQ_STATUS, 32'h7);
    configure(8, 4'(random_below(16)), 4'(random_below(16)));
    word = 16'(random32());
    if (word == 16'h0000 || word == 16'hFFFF) word = 16'h1D2B;
    preset_periodic(word, 1);
    model_samples = 32'hFFFF_FFF0;
    model_frozen = 1'b0;
    model_run_seen = 1'b0;
    write_ok(ADDR_SAMPLES, model_samples);
    write_ok(ADDR_IRQ_ENABLE, 32'h7);
    write_ok(ADDR_CTRL, 32'h1);
    build_traffic(6, 120, 0, 0, 3, 1'b1, word, 1);
    model_traffic();
    prepare_stimulus();
    fork
      drive_stimulus(1'b1);
      begin
        wait (stim_index >= run_start + 2);
        read_ok(ADDR_STATUS, value);
        if (value[0] !== 1'b1 || value[2] !== 1'b1) fail($sformatf("STATUS 0x%08h in a run, BUSY and RUN expected", value));
        write_ok(ADDR_CTRL, 32'h1);
        write_refused(ADDR_ALIGN, 32'h1);
        read_refused(bank_address(2, 1, 9));
        write_refused(bank_address(0, 0, 9), random32());
        if (stim_index >= run_end) fail("the run ended before the checks inside it");
      end
    join
    wait_idle();
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a run");
    expect_read(ADDR_ALIGN, 32'h8, "ALIGN write during a run");
    expect_read(ADDR_SAMPLES, model_samples, "SAMPLES after a run");
    expect_read(ADDR_IRQ_STATUS, {29'h0, model_frozen, model_run_seen, 1'b0}, "RUN_END and COUNT_FROZEN");
    if (!model_frozen) fail("the traffic did not freeze a count, so COUNT_FROZEN went untested");
    expect_irq(1'b1, "RUN_END enabled");
    write_ok(ADDR_CTRL, 32'h0);
    verify_touched("statistics after a run");
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "only CLEAR_DONE enabled");
    write_ok(ADDR_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "COUNT_FROZEN enabled");
    write_ok(ADDR_IRQ_STATUS, 32'h4);
    expect_read(ADDR_IRQ_STATUS, 32'h2, "COUNT_FROZEN cleared");
    expect_irq(1'b0, "COUNT_FROZEN cleared");
    write_ok(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "RUN_END enabled");
    write_ok(ADDR_IRQ_STATUS, 32'h2);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "RUN_END cleared");
    expect_irq(1'b0, "RUN_END cleared");
    end_check();

    begin_check("regmap.disable_in_run");
    begin
      int total;
      clear_banks(8'hFF);
      write_ok(ADDR_IRQ_STATUS, 32'h7);
      configure(random_below(32), 4'(random_below(16)), 4'(random_below(16)));
      word = 16'(random32()) | 16'h0040;
      preset_periodic(word, 0);
      model_samples = random32();
      write_ok(ADDR_SAMPLES, model_samples);
      write_ok(ADDR_CTRL, 32'h1);
      build_traffic(6, 80, 0, 0, 2, 1'b1, word, 0);
      for (int i = 0; i < BANK_WORDS; i++) before_run[i] = shadow[i];
      value = model_samples;
      model_traffic();
      prepare_stimulus();
      fork
        drive_stimulus(1'b1);
        begin
          wait (stim_index >= run_start + 16 + random_below(30));
          write_ok(ADDR_CTRL, 32'h0);
          if (stim_index >= run_end) fail("the disable landed after the run");
        end
      join
      wait_idle();
      expect_read(ADDR_STATUS, 32'h0, "STATUS after a disable in mid-run");
      expect_read(ADDR_IRQ_STATUS, 32'h2, "RUN_END after a disable in mid-run");
      verify_prefix("statistics after a disable in mid-run", -1.0, total);
      expect_read(ADDR_SAMPLES, value + 32'(total), "SAMPLES against the statistics kept");
      if (total >= update_lane.size()) fail("the disable in mid-run did not end the run early");
      write_ok(ADDR_IRQ_STATUS, 32'h2);
    end
    end_check();

    begin_check("regmap.measured_rule");
    for (int round = 0; round < 2; round++) begin
      int align;
      align = round == 0 ? 31 : 3;
      model_samples = 32'(random32());
      model_frozen = 1'b0;
      model_run_seen = 1'b0;
      configure(align, 4'(random_below(16)), 4'(random_below(16)));
      write_ok(ADDR_SAMPLES, model_samples);
      word = 16'(random32()) | 16'h0100;
      preset_periodic(word, 0);
      write_ok(ADDR_CTRL, 32'h1);
      if (round == 0) build_traffic(9, 12, 1, 8, 2, 1'b1, word, 0);
      else build_traffic(3, 5, 2, 3, 2, 1'b1, word, 0);
      model_traffic();
      prepare_stimulus();
      drive_stimulus(1'b1);
      wait_idle();
      write_ok(ADDR_CTRL, 32'h0);
      expect_read(ADDR_SAMPLES, model_samples, $sformatf("SAMPLES at ALIGN %0d", align));
      expect_read(ADDR_IRQ_STATUS, 32'h2, "RUN_END");
      write_ok(ADDR_IRQ_STATUS, 32'h2);
      verify_touched($sformatf("statistics at ALIGN %0d", align));
    end
    end_check();
  endtask

  // RESET SWEEPS
  // Eight words whose addresses mix those of the transfer before the disturbed one (mix 0) and
  // of the disturbed one (mix 7), in one page bit and two word bits, so that a torn address or
  // data word lands on one of them.
  logic [11:0] mix_address [8];
  logic [31:0] mix_value [8];

  task automatic choose_mix();
    int pairs [14][2] = '{'{1, 3}, '{1, 5}, '{1, 9}, '{2, 3}, '{2, 6}, '{2, 10}, '{4, 5}, '{4, 6}, '{4, 12},
                          '{5, 7}, '{8, 9}, '{8, 10}, '{9, 11}, '{10, 11}};
    int pair;
    int base;
    int first_bit;
    int second_bit;
    pair = random_below(14);
    base = random_below(256);
    first_bit = random_below(8);
    second_bit = (first_bit + 1 + random_below(7)) % 8;
    for (int m = 0; m < 8; m++)
      mix_address[m] = {4'(pairs[pair][m & 1]), 8'(base ^ (((m >> 1) & 1) << first_bit) ^ (((m >> 2) & 1) << second_bit))};
  endtask

  task automatic verify_mix(input string what);
    for (int m = 0; m < 8; m++) expect_read(mix_address[m], mix_value[m], what);
  endtask

  task automatic sweep_point(input int kind, input int offset_ps, input int variant);
    logic [31:0] previous_data;
    logic [31:0] disturbed_data;
    logic [31:0] first_data;
    logic [31:0] read_data;
    logic [31:0] value;
    logic error;
    bit acknowledged;
    logic [31:0] first_read;
    logic first_error;
    bit first_acknowledged;
    logic [31:0] between_read;
    logic between_error;
    bit between_acknowledged;
    bit disturbed_write;
    bit first_write;
    real started;
    real asserted;
    real ack_edge;
    real crossed;
    string where;
    disturbed_write = variant[0];
    first_write = variant[1];
    if (kind == KIND_CLK) where = "rst_n";
    else if (kind == KIND_REG) where = "reg_rst_n";
    else where = "both resets";
    where = {where, $sformatf(" at +%0.3f ns, disturbed %s", real'(offset_ps) / 1000.0, disturbed_write ? "write" : "read")};
    // known contents, and registers away from reset
    choose_mix();
    if (kind != KIND_REG) begin
      write_ok(ADDR_ALIGN, 32'(random_below(31) + 1));
      write_ok(ADDR_LINEAR0, random32() | 32'h1);
      write_ok(ADDR_SAMPLES, random32() | 32'h1);
      write_ok(ADDR_IRQ_ENABLE, 32'(random_below(7) + 1));
    end
    for (int m = 0; m < 8; m++) begin
      mix_value[m] = random32();
      write_ok(mix_address[m], mix_value[m]);
    end
    previous_data = random32();
    write_ok(mix_address[0], previous_data);
    mix_value[0] = previous_data;
    disturbed_data = ~previous_data;
    first_data = random32();
    acknowledged = 1'b0;
    first_acknowledged = 1'b0;
    between_acknowledged = 1'b0;

    // disturbed transfer, reset, first request
    @(negedge reg_clk);
    started = $realtime;
    asserted = started + real'(offset_ps) / 1000.0;
    fork
      begin
        transfer(disturbed_write, mix_address[7], disturbed_data, read_data, error, acknowledged, 1'b1);
        ack_edge = last_ack_edge;
      end
      begin
        @(posedge clk);
        @(posedge clk);
        crossed = $realtime;
      end
      begin
        #(real'(offset_ps) / 1000.0);
        if (kind == KIND_BOTH) begin
          assert_clk_reset();
          assert_reg_reset();
          #(reg_reset_length);
          release_reg_reset();
          fork
            begin
              #(clk_reset_length - reg_reset_length);
              release_clk_reset();
            end
            transfer(1'b0, mix_address[0], random32(), between_read, between_error, between_acknowledged, 1'b1);
          join
        end else pulse_resets(kind);
      end
    join
    transfer(first_write, mix_address[5], first_data, first_read, first_error, first_acknowledged, 1'b1);

    // port outcome
    if (kind == KIND_CLK) begin
      if (acknowledged && error && ack_edge - asserted > 4.0 * register_period)
        fail($sformatf("%s: reg_err came %0.1f ns after the assertion, over 4 reg_clk cycles", where, ack_edge - asserted));
      if (!acknowledged) fail($sformatf("%s: the disturbed transfer was not acknowledged", where));
    end else if (acknowledged && ack_edge > asserted)
      fail($sformatf("%s: reg_ack of the disturbed transfer came after reg_rst_n asserted", where));
    if (kind == KIND_BOTH) begin
      if (!between_acknowledged) fail($sformatf("%s: a request while rst_n was low got no reg_ack", where));
      else if (!between_error) fail($sformatf("%s: a request while rst_n was low completed without reg_err", where));
    end
    if (!first_acknowledged) fail($sformatf("%s: the first request after the reset got no reg_ack", where));
    if (kind == KIND_REG && first_acknowledged && first_error)
      fail($sformatf("%s: the first request after reg_rst_n completed with reg_err", where));
    if (first_acknowledged && !first_error) begin
      if (first_write) mix_value[5] = first_data;
      else if (first_read !== mix_value[5])
        fail($sformatf("%s: the first read after the reset returned 0x%08h, expected 0x%08h", where, first_read, mix_value[5]));
    end
    if (acknowledged && !error && !disturbed_write && read_data !== mix_value[7])
      fail($sformatf("%s: the disturbed read returned 0x%08h, expected 0x%08h", where, read_data, mix_value[7]));

    // registers and words after the reset
    settle();
    if (kind != KIND_REG) begin
      expect_read(ADDR_ALIGN, 32'h0, {where, ": register after rst_n"});
      expect_read(ADDR_LINEAR0, 32'h0, {where, ": register after rst_n"});
      expect_read(ADDR_SAMPLES, 32'h0, {where, ": register after rst_n"});
      expect_read(ADDR_IRQ_ENABLE, 32'h0, {where, ": register after rst_n"});
      expect_read(ADDR_STATUS, 32'h0, {where, ": register after rst_n"});
    end
    // A request cannot reach the clk side before its two-flop synchronizer has passed it, so an
    // rst_n asserted before the second clk edge after reg_req rose leaves the word untouched.
    read_ok(mix_address[7], value);
    if (disturbed_write && acknowledged && !error) mix_value[7] = disturbed_data;
    else if (disturbed_write && value === disturbed_data && (kind == KIND_REG || asserted >= crossed)) mix_value[7] = disturbed_data;
    verify_mix({where, ": words after the disturbed transfer"});
    mix_value[7] = random32();
    write_ok(mix_address[7], mix_value[7]);
    verify_mix({where, ": words after the next write"});
  endtask

  task automatic measure_transfer();
    logic [31:0] value;
    real first;
    real second;
    real third;
    @(negedge reg_clk);
    first = $realtime;
    read_ok(ADDR_ID, value);
    second = $realtime;
    read_ok(ADDR_ID, value);
    third = $realtime;
    transfer_duration = second - first;
    transfer_spacing = third - second;
    $display("a register read takes %0.1f ns, back to back %0.1f ns", transfer_duration, transfer_spacing);
  endtask

  task automatic sweep(input int kind, input string name);
    int span_ps;
    int step_ps;
    int start_ps;
    begin_check(name);
    span_ps = int'((transfer_duration + transfer_spacing + 20.0) * 1000.0);
    step_ps = (span_ps / sweep_points) / 50 * 50;
    if (step_ps < 50) step_ps = 50;
    start_ps = 18 + 50 * random_below(step_ps / 50 > 0 ? step_ps / 50 : 1);
    for (int point = 0; point < sweep_points; point++)
      sweep_point(kind, start_ps + point * step_ps, point % 4);
    $display("%s: %0d assertion times from %0.3f ns in steps of %0.3f ns", name, sweep_points, real'(start_ps) / 1000.0, real'(step_ps) / 1000.0);
    end_check();
  endtask

  // RESETS IN MID TRAFFIC
  logic [31:0] before_run [BANK_WORDS];

  // After a reset or a disable in mid-run, each lane must hold the statistics of a prefix of its
  // own updates, with both statistics banks of every entry from the same prefix. After a reset the
  // prefix holds every update latched before the assertion (the write edge is E(t+8)) and none
  // latched more than four clk cycles after it.
  task automatic verify_prefix(input string what, input real reset_time, output int total);
    logic [31:0] seen [BANK_WORDS];
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int pattern = 0; pattern < 256; pattern++)
        if (touched[lane][pattern])
          for (int bank = 0; bank < 3; bank++) read_ok(bank_address(lane, bank, pattern), seen[bank_index(lane, bank, pattern)]);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] trial [BANK_WORDS];
      int updates;
      int next_update;
      int fewest;
      int most;
      bit matched;
      updates = 0;
      fewest = 0;
      most = 0;
      for (int i = 0; i < update_lane.size(); i++)
        if (update_lane[i] == lane) begin
          real write_edge;
          write_edge = stim_start_time + (real'(update_index[i]) + 8.5) * clock_period;
          updates++;
          if (write_edge < reset_time) fewest++;
          if (write_edge <= reset_time + 4.0 * clock_period) most++;
        end
      if (reset_time < 0.0) most = updates;
      for (int pattern = 0; pattern < 256; pattern++)
        for (int bank = 0; bank < 3; bank++) trial[bank_index(lane, bank, pattern)] = before_run[bank_index(lane, bank, pattern)];
      matched = 1'b0;
      next_update = 0;
      for (int prefix = 0; prefix <= updates; prefix++) begin
        bit same;
        same = 1'b1;
        for (int pattern = 0; pattern < 256; pattern++)
          if (touched[lane][pattern])
            for (int bank = 0; bank < 3; bank++)
              if (seen[bank_index(lane, bank, pattern)] !== trial[bank_index(lane, bank, pattern)]) same = 1'b0;
        if (same) begin
          matched = 1'b1;
          total += prefix;
          if (prefix < fewest || prefix > most)
            fail($sformatf("%s: lane %0d holds %0d of its %0d updates, the write edges allow %0d to %0d", what, lane, prefix, updates, fewest, most));
          for (int pattern = 0; pattern < 256; pattern++)
            if (touched[lane][pattern])
              for (int bank = 0; bank < 3; bank++) shadow[bank_index(lane, bank, pattern)] = trial[bank_index(lane, bank, pattern)];
          break;
        end
        while (next_update < update_lane.size() && update_lane[next_update] != lane) next_update++;
        if (next_update < update_lane.size()) begin
          logic [63:0] next;
          int pattern;
          pattern = update_pattern[next_update];
          next = statistics_next(trial[bank_index(lane, 1, pattern)], trial[bank_index(lane, 2, pattern)], update_error[next_update]);
          trial[bank_index(lane, 1, pattern)] = next[31:0];
          trial[bank_index(lane, 2, pattern)] = next[63:32];
          next_update++;
        end
      end
      if (!matched) begin
        for (int pattern = 0; pattern < 256; pattern++)
          if (touched[lane][pattern]) begin
            fail($sformatf("%s: lane %0d pattern 0x%02h holds %08h %08h %08h, no prefix of its %0d updates gives that", what, lane, pattern,
                           seen[bank_index(lane, 0, pattern)], seen[bank_index(lane, 1, pattern)], seen[bank_index(lane, 2, pattern)], updates));
            break;
          end
      end
    end
  endtask

  // Register reads run beside the stimulus, and one reset pulse meets one of them at reset_at
  task automatic port_traffic_with_reset(input int kind, input int reset_at);
    logic [31:0] value;
    logic error;
    bit acknowledged;
    bit reset_done;
    int offset_ps;
    reset_done = 1'b0;
    while (!stim_ended) begin
      if (!reset_done && stim_index >= reset_at) begin
        reset_done = 1'b1;
        offset_ps = 18 + 50 * random_below(int'(transfer_spacing * 20.0));
        @(negedge reg_clk);
        fork
          transfer(1'b0, ADDR_STATUS, random32(), value, error, acknowledged, 1'b1);
          begin
            #(real'(offset_ps) / 1000.0);
            pulse_resets(kind);
          end
        join
        transfer(1'b0, ADDR_CTRL, random32(), value, error, acknowledged, 1'b1);
        if (kind == KIND_REG && (!acknowledged || error || value !== 32'h1))
          fail($sformatf("first request after reg_rst_n in mid-traffic: ack %b err %b CTRL 0x%08h", acknowledged, error, value));
        if (kind != KIND_REG && acknowledged && !error && value !== 32'h0)
          fail($sformatf("first request after rst_n in mid-traffic reads CTRL 0x%08h", value));
      end else begin
        transfer(1'b0, ADDR_STATUS, random32(), value, error, acknowledged);
        if (acknowledged && error && !last_disturbed && !last_grace) fail("a STATUS read in mid-traffic completed with reg_err");
      end
    end
    if (!reset_done) fail("the stimulus ended before the reset");
  endtask

  task automatic traffic_with_reset(input int kind, input int round);
    logic [15:0] word;
    string what;
    int total;
    what = kind == KIND_CLK ? "rst_n" : "both resets";
    what = {what, $sformatf(", round %0d", round)};
    clear_banks(8'hFF);
    write_ok(ADDR_IRQ_STATUS, 32'h7);
    configure(random_below(32), 4'(random_below(16)), 4'(random_below(16)));
    word = 16'(random32()) | 16'h0010;
    preset_periodic(word, 0);
    preset_corners();
    write_ok(ADDR_IRQ_ENABLE, 32'h7);
    write_ok(ADDR_CTRL, 32'h1);
    build_traffic(10, 60, 0, 0, 2, 1'b1, word, 0);
    for (int i = 0; i < BANK_WORDS; i++) before_run[i] = shadow[i];
    model_samples = '0;
    model_traffic();
    prepare_stimulus();
    fork
      drive_stimulus(1'b1);
      port_traffic_with_reset(kind, run_start + 2 + random_below(40));
    join
    settle();
    check_reset_values({"registers after a reset in mid-traffic, ", what});
    expect_irq(1'b0, "after a reset in mid-traffic");
    verify_prefix({"statistics after a reset in mid-traffic, ", what}, clk_reset_times[clk_reset_times.size() - 1], total);
    verify_corners({"words away from the traffic after a reset in mid-traffic, ", what});
  endtask

  task automatic clean_traffic(input string what);
    logic [15:0] word;
    clear_banks(8'hFF);
    write_ok(ADDR_IRQ_STATUS, 32'h7);
    configure(random_below(32), 4'(random_below(16)), 4'(random_below(16)));
    word = 16'(random32()) | 16'h0200;
    preset_periodic(word, 0);
    model_samples = random32();
    model_frozen = 1'b0;
    model_run_seen = 1'b0;
    write_ok(ADDR_SAMPLES, model_samples);
    write_ok(ADDR_CTRL, 32'h1);
    build_traffic(7, 40, 2, 30, 2, 1'b1, word, 0);
    model_traffic();
    prepare_stimulus();
    drive_stimulus(1'b1);
    wait_idle();
    write_ok(ADDR_CTRL, 32'h0);
    expect_read(ADDR_SAMPLES, model_samples, what);
    expect_read(ADDR_IRQ_STATUS, {29'h0, model_frozen, model_run_seen, 1'b0}, what);
    verify_touched(what);
  endtask

  // rst_n RUN
  task automatic test_reset_clk();
    real asserted;

    measure_transfer();

    begin_check("reset_clk.request_while_low");
    bank_write(bank_index(2, 1, 77), 32'hA5A5_0F0F);
    write_ok(ADDR_IRQ_ENABLE, 32'h3);
    @(negedge reg_clk);
    to_grid();
    fork
      pulse_resets(KIND_CLK);
      begin
        logic [31:0] value;
        logic error;
        bit acknowledged;
        int requests;
        requests = 0;
        @(negedge reg_clk);
        while (!rst_n) begin
          case (requests % 3)
            0: transfer(1'b1, bank_address(2, 1, 77), 32'h1234_5678, value, error, acknowledged, 1'b1);
            1: transfer(1'b1, ADDR_IRQ_ENABLE, 32'h7, value, error, acknowledged, 1'b1);
            default: transfer(1'b0, ADDR_ID, random32(), value, error, acknowledged, 1'b1);
          endcase
          if (!acknowledged) fail("a request while rst_n was low got no reg_ack");
          requests++;
          @(negedge reg_clk);
        end
        if (requests < 2) fail($sformatf("only %0d requests fitted into rst_n low", requests));
      end
    join
    settle();
    bank_verify(bank_index(2, 1, 77), "bank word written while rst_n was low");
    check_reset_values("registers after rst_n");
    end_check();

    begin_check("reset_clk.irq");
    for (int round = 0; round < 3; round++) begin
      write_ok(ADDR_IRQ_ENABLE, 32'h1);
      clear_banks(8'(1 << random_below(8)));
      expect_irq(1'b1, "CLEAR_DONE before rst_n");
      repeat (random_below(4)) @(negedge clk);
      #(random_below(200) * 0.05);
      to_grid();
      asserted = $realtime;
      fork
        pulse_resets(KIND_CLK);
        begin
          #(4.0 * register_period);
          if (irq !== 1'b0) fail($sformatf("irq still high %0.1f ns after rst_n asserted", 4.0 * register_period));
        end
      join
      if (irq !== 1'b0) fail("irq high after rst_n");
      settle();
      expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
      if (irq !== 1'b0) fail("irq high after rst_n and settling");
    end
    end_check();

    begin_check("reset_clk.during_clear");
    begin
      logic [7:0] mask;
      int words [48];
      logic [31:0] value;
      mask = 8'(random32()) | 8'h01;
      if (mask == 8'hFF) mask = 8'h5A;
      for (int i = 0; i < 48; i++) begin
        words[i] = (i / 4) * 256 + random_below(256);
        bank_write(words[i], random32() | 32'h0010_0000);
      end
      write_ok(ADDR_CLEAR, {24'h0, mask});
      repeat (60 + random_below(120)) @(negedge clk);
      to_grid();
      pulse_resets(KIND_CLK);
      settle();
      expect_read(ADDR_STATUS, 32'h0, "STATUS after rst_n during a clear");
      expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n during a clear");
      for (int i = 0; i < 48; i++) begin
        int page;
        page = words[i] / 256;
        if (page % 3 == 0 ? mask[page / 3] : mask[4 + page / 3]) begin
          read_ok(index_address(words[i]), value);
          if (value !== 32'h0 && value !== shadow[words[i]])
            fail($sformatf("0x%03h reads 0x%08h after rst_n during its clear, 0 or 0x%08h expected", index_address(words[i]), value, shadow[words[i]]));
          shadow[words[i]] = value;
        end else bank_verify(words[i], "bank outside the clear interrupted by rst_n");
      end
    end
    clear_banks(8'hFF);
    expect_read(ADDR_IRQ_STATUS, 32'h1, "CLEAR_DONE of the clear after rst_n");
    for (int i = 0; i < 12; i++) bank_verify(i * 256 + random_below(256), "clear after rst_n");
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    end_check();

    begin_check("reset_clk.end_of_run");
    begin
      logic [15:0] word;
      int total;
      write_ok(ADDR_IRQ_STATUS, 32'h7);
      configure(random_below(8), 4'(random_below(16)), 4'(random_below(16)));
      word = 16'(random32()) | 16'h0004;
      preset_periodic(word, 0);
      preset_corners();
      write_ok(ADDR_CTRL, 32'h1);
      build_traffic(4, 40, 0, 0, 0, 1'b1, word, 0);
      for (int i = 0; i < BANK_WORDS; i++) before_run[i] = shadow[i];
      model_samples = '0;
      model_traffic();
      prepare_stimulus();
      fork
        drive_stimulus(1'b1);
        begin
          wait (stim_index >= run_end - 2);
          #(random_below(146) * 0.05);
          to_grid();
          pulse_resets(KIND_CLK);
        end
      join
      settle();
      check_reset_values("registers after rst_n at the end of a run");
      write_ok(ADDR_CTRL, 32'h1);
      expect_read(ADDR_STATUS, 32'h0, "STATUS enabled after rst_n with no beat since");
      repeat (40) @(negedge clk);
      expect_read(ADDR_STATUS, 32'h0, "STATUS enabled after rst_n with no beat since");
      expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS enabled after rst_n with no beat since");
      expect_read(ADDR_SAMPLES, 32'h0, "SAMPLES enabled after rst_n with no beat since");
      write_ok(ADDR_CTRL, 32'h0);
      verify_prefix("statistics after rst_n at the end of a run", clk_reset_times[clk_reset_times.size() - 1], total);
      verify_corners("words away from the traffic after rst_n at the end of a run");
    end
    end_check();

    begin_check("reset_clk.mid_traffic");
    for (int round = 0; round < 3; round++) traffic_with_reset(KIND_CLK, round);
    end_check();

    begin_check("reset_clk.recovery");
    clean_traffic("statistics of a run after rst_n");
    end_check();

    sweep(KIND_CLK, "reset_clk.sweep");
  endtask

  // reg_rst_n RUN
  task automatic test_reset_reg();
    logic [15:0] word;

    measure_transfer();

    begin_check("reset_reg.irq");
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    clear_banks(8'h22);
    expect_irq(1'b1, "CLEAR_DONE before reg_rst_n");
    @(negedge reg_clk);
    #(random_below(200) * 0.05);
    to_grid();
    pulse_resets(KIND_REG);
    if (irq !== 1'b0) fail("irq high at the end of reg_rst_n");
    expect_irq(1'b1, "CLEAR_DONE after reg_rst_n");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after reg_rst_n");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after reg_rst_n");
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "CLEAR_DONE cleared");
    end_check();

    begin_check("reset_reg.mid_traffic");
    for (int round = 0; round < 2; round++) begin
      clear_banks(8'hFF);
      write_ok(ADDR_IRQ_STATUS, 32'h7);
      configure(random_below(32), 4'(random_below(16)), 4'(random_below(16)));
      word = 16'(random32()) | 16'h0800;
      preset_periodic(word, 0);
      model_samples = random32();
      model_frozen = 1'b0;
      model_run_seen = 1'b0;
      write_ok(ADDR_SAMPLES, model_samples);
      write_ok(ADDR_CTRL, 32'h1);
      build_traffic(8, 70, 0, 0, 2, 1'b1, word, 0);
      model_traffic();
      prepare_stimulus();
      fork
        drive_stimulus(1'b1);
        port_traffic_with_reset(KIND_REG, run_start + 2 + random_below(40));
      join
      wait_idle();
      write_ok(ADDR_CTRL, 32'h0);
      expect_read(ADDR_SAMPLES, model_samples, "SAMPLES after reg_rst_n in mid-traffic");
      expect_read(ADDR_IRQ_STATUS, {29'h0, model_frozen, model_run_seen, 1'b0}, "IRQ_STATUS after reg_rst_n in mid-traffic");
      verify_touched("statistics after reg_rst_n in mid-traffic");
    end
    end_check();

    sweep(KIND_REG, "reset_reg.sweep");
  endtask

  // BOTH RESETS RUN
  task automatic random_start();
    real finish;
    real now;
    finish = 400.0 + random_below(400);
    now = 0.0;
    fork
      begin
        while (now < finish) begin
          @(negedge clk);
          now = $realtime;
          drive_beat({2'b00, 2'(random32()), 4'(random32()), random32()});
        end
        drive_beat(40'h0);
      end
      begin
        for (int cycle = 0; cycle < int'(finish / register_period); cycle++) begin
          @(negedge reg_clk);
          reg_req = random32() & 1;
          scramble_port();
        end
        reg_req = 1'b0;
      end
    join
  endtask

  task automatic test_reset_both();
    begin_check("reset_both.random_start");
    random_start();
    to_grid();
    pulse_resets(KIND_BOTH);
    armed = 1'b1;
    settle();
    read_taps();
    check_reset_values("registers after both resets from a random start");
    if (irq !== 1'b0) fail("irq high after both resets");
    end_check();

    measure_transfer();

    begin_check("reset_both.request_while_low");
    bank_write(bank_index(1, 0, 200), 32'h0BAD_F00D);
    @(negedge reg_clk);
    to_grid();
    fork
      pulse_resets(KIND_BOTH);
      begin
        wait (!reg_rst_n);
        wait (reg_rst_n);
        write_refused(bank_address(1, 0, 200), 32'h1111_2222);
      end
    join
    settle();
    bank_verify(bank_index(1, 0, 200), "bank word written while rst_n was low");
    end_check();

    begin_check("reset_both.mid_traffic");
    for (int round = 0; round < 2; round++) traffic_with_reset(KIND_BOTH, round);
    end_check();

    sweep(KIND_BOTH, "reset_both.sweep");

    if (recovery_case != "") begin
      to_grid();
      pulse_resets(KIND_BOTH);
      settle();
      run_case(recovery_case, 1'b0);
    end else begin
      begin_check("reset_both.recovery");
      clean_traffic("statistics of a run after both resets");
      end_check();
    end
  endtask

  // MAIN
  task automatic read_taps();
    logic [31:0] value;
    read_ok(ADDR_ID, value);
    if (value[31:8] !== 24'h5750_01 || value[7:0] < 3 || value[7:0] > 5) begin
      fail($sformatf("ID reads 0x%08h", value));
      taps = 4;
    end else taps = int'(value[7:0]);
  endtask

  task automatic run_case_list(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first) begin
          if (first > 0) begin
            to_grid();
            pulse_resets(KIND_BOTH);
            settle();
          end
          run_case(list.substr(first, i - 1), list.substr(first, i - 1) == "workload");
        end
        first = i + 1;
      end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", recovery_case));
    void'($value$plusargs("points=%d", sweep_points));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 8; i++) void'(random32());
    register_phase = 0.013 + 0.05 * random_below(200);
    clk_reset_length = 16.0 * clock_period > 4.0 * register_period ? 16.0 * clock_period : 4.0 * register_period;
    reg_reset_length = 4.0 * register_period;
    for (int i = 0; i < BANK_WORDS; i++) begin
      shadow[i] = '0;
      shadow_known[i] = 1'b0;
    end
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns at phase %0.3f ns", test_name, seed, clock_period, register_period, register_phase);
    fork
      run_clocks();
      run_watchdog();
    join_none

    if (test_name == "reset_both") test_reset_both();
    else begin
      initial_reset();
      read_taps();
      $display("DERIV_TAPS %0d", taps);
      if (test_name == "regmap") test_regmap();
      else if (test_name == "reset_clk") test_reset_clk();
      else if (test_name == "reset_reg") test_reset_reg();
      else if (test_name == "") begin
        check_name = "plusargs";
        fail("no +test given");
      end else run_case_list(test_name);
    end

    repeat (4) @(negedge reg_clk);
    $display("handshake timing: %0d transfers timed", timed_transfers);
    if (timed_transfers == 0) begin
      check_name = "handshake timing";
      fail("no transfer was timed");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
