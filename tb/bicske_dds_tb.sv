module bicske_dds_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bicske_dds_bench_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         link_valid = 1'b0;
  logic [127:0] link_data = '0;
  logic         link_ready;
  logic [127:0] dac_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  bicske_dds dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_ready  (link_ready),
    .dac_data    (dac_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real clk_period = 7.5;
  real pclk_period = 20.0;
  real pclk_offset = 1.3;     // keep off the 0.25 ns grid so that no pclk edge meets a clk edge
  real deadline_us = 1500.0;

  // CASE FILES
  // The cases lie under tests/cases unless +case_root names another folder,
  // such as that of a patched copy of the tree.
  string case_root = "tests/cases/";

  initial void'($value$plusargs("case_root=%s", case_root));

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset));
    void'($value$plusargs("watchdog_us=%f", deadline_us));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  longint cycle = 0;          // cycle c follows rising edge c
  always @(posedge clk) cycle <= cycle + 1;

  // DAC HISTORY
  localparam int HISTORY = 65536;
  logic [127:0] dac_history [HISTORY];

  always @(negedge clk) dac_history[int'(cycle % HISTORY)] = dac_data;

  // ERRORS AND END OF RUN
  // +test names one test or several, separated by commas, which run one after the other from their
  // own power-on, and a run ends after the last of them or at the first that fails
  localparam int TEST_COUNT = 21;
  localparam string TESTS [TEST_COUNT] = '{"updates", "realign", "ramps", "workload", "latency", "apb", "sram_race",
                                           "reset_core", "reset_apb", "reset_both", "reset_sweep", "dac_enable",
                                           "presetn_merge", "register_age", "bist_run", "bist_offsets",
                                           "bist_resets", "bist_scan", "bist_faults", "presetn_waiting",
                                           "presetn_status"};
  string test = "";
  int test_number = -1;            // the running test's place in TESTS
  int tests [$];
  int test_index = 0;
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 60)
      $display("[%0t ps, cycle %0d] ERROR: %s", $time, cycle, text);
    if (error_count >= 200) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    judge_hooks();
    if (error_count == 0 && test_index + 1 < tests.size()) begin
      test_index++;
      test = TESTS[tests[test_index]];
      test_number = tests[test_index];
      $display("test %s", test);
      return;
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_us * 1000.0) begin
        fail($sformatf("watchdog: the run did not end within %0.0f us", deadline_us));
        finish_run();
      end
    end
  end

  function automatic logic [127:0] dac_at(longint at);
    if (at >= cycle || at <= cycle - HISTORY)
      fail($sformatf("bench: DAC cycle %0d is not in the history", at));
    return dac_history[int'(at % HISTORY)];
  endfunction

  // PORT RULES
  bit core_judged = 1'b0;     // the first core reset has acted
  bit apb_judged = 1'b0;      // the first APB reset has acted

  a_link_ready_in_reset: assert property (@(posedge clk) disable iff (!core_judged)
      (!rst_n && !$past(rst_n) && !$past(rst_n, 2)) |-> !link_ready)
    else fail("link_ready is high while the core is in reset");

  a_link_ready_release: assert property (@(posedge clk) disable iff (!core_judged)
      (rst_n && (!$past(rst_n) || !$past(rst_n, 2) || !$past(rst_n, 3))) |-> !link_ready)
    else fail("link_ready is high before the third cycle after rst_n rises");

  a_link_ready_up: assert property (@(posedge clk) disable iff (!core_judged)
      (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)) |-> link_ready)
    else fail("link_ready is low outside the core reset");

  a_dac_zero_in_reset: assert property (@(posedge clk) disable iff (!core_judged)
      (!rst_n && !$past(rst_n) && !$past(rst_n, 2)) |-> (dac_data == '0))
    else fail($sformatf("dac_data is %h while the core is in reset", dac_data));

  a_core_outputs_known: assert property (@(posedge clk) disable iff (!core_judged)
      !$isunknown({link_ready, dac_data}))
    else fail("link_ready or dac_data is unknown");

  // The bench drops a transfer as soon as presetn falls, before the APB side has seen it
  a_pready_in_access: assert property (@(posedge pclk) disable iff (!apb_judged || !presetn)
      apb_pready |-> (apb_psel && apb_penable))
    else fail("apb_pready is high outside an access phase");

  a_pslverr_in_access: assert property (@(posedge pclk) disable iff (!apb_judged || !presetn)
      apb_pslverr |-> (apb_psel && apb_penable))
    else fail("apb_pslverr is high outside an access phase");

  // presetn reaches the APB side at the third pclk edge after it falls and leaves it at the third
  // after it rises, so a transfer can still be answered at the second edge after the fall
  a_pready_in_reset: assert property (@(posedge pclk) disable iff (!apb_judged)
      (!presetn && !$past(presetn) && !$past(presetn, 2) && !$past(presetn, 3)) |-> !apb_pready)
    else fail("apb_pready is high during presetn");

  a_pready_release: assert property (@(posedge pclk) disable iff (!apb_judged)
      (presetn && (!$past(presetn) || !$past(presetn, 2) || !$past(presetn, 3))) |-> !apb_pready)
    else fail("apb_pready is high in the three cycles after presetn rises");

  a_apb_outputs_known: assert property (@(posedge pclk) disable iff (!apb_judged)
      !$isunknown(apb_pready) && (!apb_pready || !$isunknown({apb_pslverr, apb_prdata})))
    else fail($sformatf("APB outputs are unknown in a transfer to %h", apb_paddr));

  // LINK DRIVER
  longint last_link_edge = -1000;
  longint link_accepted [$];

  always @(posedge clk)
    if (link_valid === 1'b1 && link_ready === 1'b1) link_accepted.push_back(cycle + 1);

  task automatic wait_cycle(longint at);
    while (cycle < at) @(negedge clk);
  endtask

  // Drive a message so that it is taken at the given edge
  task automatic link_drive_at(longint target, logic [127:0] message);
    if (cycle >= target) begin
      fail($sformatf("bench: link message for edge %0d scheduled too late", target));
      return;
    end
    wait_cycle(target - 1);
    if (clk) @(negedge clk);
    link_valid = 1'b1;
    link_data = message;
    if (link_ready !== 1'b1)
      fail($sformatf("link_ready is low at edge %0d where a message is due", target));
    @(negedge clk);
    link_valid = 1'b0;
    link_data = ~message;
    last_link_edge = target;
    if (link_accepted.size() == 0 || link_accepted[$] != target)
      fail($sformatf("bench: the link message due at edge %0d was not taken", target));
  endtask

  // Next edge that keeps the rate of one message every seven cycles
  task automatic link_send(input logic [127:0] message, output longint target);
    target = cycle + 1;
    if (target < last_link_edge + 7) target = last_link_edge + 7;
    link_drive_at(target, message);
  endtask

  task automatic link_post(input logic [127:0] message);
    longint target;
    link_send(message, target);
  endtask

  // Hold the message until link_ready takes it
  task automatic link_send_held(input logic [127:0] message, output longint target);
    if (clk) @(negedge clk);
    link_valid = 1'b1;
    link_data = message;
    while (link_ready !== 1'b1) @(negedge clk);
    target = cycle + 1;
    @(negedge clk);
    link_valid = 1'b0;
    link_data = ~message;
    last_link_edge = target;
  endtask

  // TIME BASE
  longint anchor_edge = 0;
  logic [63:0] anchor_time = '0;

  function automatic longint cycle_of(logic [63:0] stamp);
    return anchor_edge + 2 + longint'(stamp - anchor_time);
  endfunction

  function automatic logic [63:0] time_of(longint at);
    return anchor_time + 64'(at - anchor_edge - 2);
  endfunction

  task automatic set_time(input logic [63:0] value);
    longint target;
    link_send(link_message(value, OP_SET_TIME, 4'h0, 56'h0), target);
    anchor_edge = target;
    anchor_time = value;
  endtask

  // Current time plus a lead, on a multiple of eight
  function automatic logic [63:0] time_ahead(longint lead);
    logic [63:0] stamp;
    stamp = time_of(cycle) + 64'(lead);
    return {stamp[63:3], 3'b000};
  endfunction

  // APB MASTER
  typedef enum int {APB_OK, APB_ERROR, APB_ABORTED, APB_STUCK} apb_outcome_t;

  localparam int APB_WAIT_LIMIT = 64;

  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  realtime apb_start_time = 0.0;
  realtime apb_end_time = 0.0;
  int apb_waits = 0;
  int apb_setup_count = 0;

  // One process runs every transfer, so that callers stay small when the simulator inlines them
  bit request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_aligned = 1'b0;
  int requests = 0;
  int replies = 0;
  logic [31:0] reply_data = '0;
  apb_outcome_t reply_outcome = APB_OK;

  // A transfer starts at the next pclk falling edge, or at once when the caller is aligned to one
  task automatic apb_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output apb_outcome_t outcome, input bit aligned = 1'b0);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_aligned = aligned;
    requests++;
    wait (replies == requests);
    rdata = reply_data;
    outcome = reply_outcome;
  endtask

  initial begin
    forever begin
      wait (replies != requests);
      if (!request_aligned) @(negedge pclk);
      while (presetn !== 1'b1) @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_data;
      apb_start_cycle = cycle;
      apb_start_time = $realtime;
      apb_setup_count++;
      @(negedge pclk);
      apb_penable = 1'b1;
      reply_data = '0;
      reply_outcome = APB_STUCK;
      apb_waits = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          reply_outcome = APB_ABORTED;
          break;
        end
        if (apb_pready === 1'b1) begin
          reply_data = apb_prdata;
          reply_outcome = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OK;
          break;
        end
        apb_waits++;
        if (apb_waits >= APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to %h saw no apb_pready in %0d cycles", request_address,
                         apb_waits));
          break;
        end
      end
      apb_end_cycle = cycle;
      apb_end_time = $realtime;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = ~request_write;
      apb_paddr = ~request_address;
      apb_pwdata = ~request_data;
      replies++;
    end
  end

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_outcome_t outcome;
    apb_transfer(1'b1, address, data, unused, outcome);
    if (outcome != APB_OK)
      fail($sformatf("APB write of %h to %h ended %s", data, address, outcome.name()));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_outcome_t outcome;
    apb_transfer(1'b0, address, 32'h0, data, outcome);
    if (outcome != APB_OK)
      fail($sformatf("APB read of %h ended %s", address, outcome.name()));
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected,
                           input string what, input logic [31:0] mask = 32'hFFFF_FFFF,
                           input bit aligned = 1'b0);
    logic [31:0] data;
    apb_outcome_t outcome;
    apb_transfer(1'b0, address, 32'h0, data, outcome, aligned);
    if (outcome != APB_OK)
      fail($sformatf("%s: read of %h ended %s", what, address, outcome.name()));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", what, address, data,
                     expected, mask));
  endtask

  task automatic apb_write_error(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_outcome_t outcome;
    apb_transfer(1'b1, address, data, unused, outcome);
    if (outcome != APB_ERROR)
      fail($sformatf("APB write to %h ended %s, expected apb_pslverr", address, outcome.name()));
  endtask

  task automatic apb_read_error(input logic [15:0] address, input bit reads_zero);
    logic [31:0] data;
    apb_outcome_t outcome;
    apb_transfer(1'b0, address, 32'h0, data, outcome);
    if (outcome != APB_ERROR)
      fail($sformatf("APB read of %h ended %s, expected apb_pslverr", address, outcome.name()));
    else if (reads_zero && data !== 32'h0)
      fail($sformatf("APB read of unmapped %h returned %h, expected zero", address, data));
  endtask

  task automatic sram_write(input int memory, input int word, input logic [63:0] value);
    apb_write(sram_address(memory, word, 1'b0), value[31:0]);
    apb_write(sram_address(memory, word, 1'b1), value[63:32]);
  endtask

  task automatic sram_read(input int memory, input int word, output logic [63:0] value);
    apb_read(sram_address(memory, word, 1'b0), value[31:0]);
    apb_read(sram_address(memory, word, 1'b1), value[63:32]);
  endtask

  task automatic sram_check(input int memory, input int word, input logic [63:0] expected,
                            input string what);
    logic [63:0] value;
    sram_read(memory, word, value);
    if (value !== expected)
      fail($sformatf("%s: SRAM %0d word %0d reads %h, expected %h", what, memory, word, value,
                     expected));
  endtask

  // RESETS
  longint core_release_edge = 0;   // first edge that samples rst_n high again
  realtime reset_window_start = -1.0;
  realtime reset_window_end = -1.0;

  function automatic bit core_error_allowed(realtime start, realtime finish);
    return reset_window_start >= 0.0 && start <= reset_window_end && finish >= reset_window_start;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_window_start = $realtime;
    reset_window_end = 1.0e18;
  endtask

  // Release after the given number of edges have sampled rst_n low
  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    // The APB side may answer with an error up to three pclk cycles after the core leaves reset
    reset_window_end = $realtime + 1.5 * clk_period + 3.0 * pclk_period;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    core_reset_release(cycles);
  endtask

  task automatic apb_reset_pulse(int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Both resets from the same instant, each for its own number of cycles
  task automatic both_reset_pulse(int core_cycles, int apb_cycles);
    core_reset_assert();
    fork
      core_reset_release(core_cycles);
      apb_reset_pulse(apb_cycles);
    join
  endtask

  // Wait until the core is out of reset and core accesses must succeed
  task automatic wait_core_recovered();
    wait_cycle(core_release_edge + 3);
    if (reset_window_end > $realtime) #(reset_window_end - $realtime);
    @(negedge pclk);
  endtask

  task automatic power_on(int core_cycles, int apb_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        core_reset_assert();
        core_reset_release(core_cycles);
      end
      begin
        repeat (apb_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        apb_judged = 1'b1;
      end
    join
    wait_core_recovered();
  endtask

  // DAC HELPERS
  function automatic int first_change(longint event_cycle, int channel);
    for (longint at = event_cycle - 6; at <= event_cycle + 40; at++)
      if (channel_word(dac_at(at), channel) !== channel_word(dac_at(at - 1), channel))
        return int'(at - event_cycle);
    return -1;
  endfunction

  task automatic check_dac_zero(input longint from, input longint last, input string what);
    for (longint at = from; at <= last; at++)
      if (dac_at(at) !== '0) begin
        fail($sformatf("%s: dac_data is %h in cycle %0d, expected zero", what, dac_at(at), at));
        return;
      end
  endtask

  // Channel against a reference, sample by sample, equal for sign 1 and negated for sign -1
  task automatic check_channel_relation(input longint from, input int length, input int reference,
                                        input int channel, input int sign, input string what);
    int nonzero;
    nonzero = 0;
    for (longint at = from; at < from + length; at++) begin
      logic [127:0] word;
      word = dac_at(at);
      for (int index = 0; index < 2; index++) begin
        logic signed [15:0] expected, seen;
        expected = sample(word, reference, index);
        if (sign < 0) expected = -expected;
        seen = sample(word, channel, index);
        if (expected != 0) nonzero++;
        if (seen !== expected) begin
          fail($sformatf("%s: cycle %0d channel %0d sample %0d is %0d, expected %0d", what, at,
                         channel, index, seen, expected));
          return;
        end
      end
    end
    if (nonzero == 0) fail($sformatf("%s: the reference channel stayed at zero", what));
  endtask

  // LATENCY PROBES
  longint probe_cycle [$];
  int probe_channel [$];
  int probe_kind [$];

  task automatic add_probe(longint event_cycle, int channel, int kind);
    probe_cycle.push_back(event_cycle);
    probe_channel.push_back(channel);
    probe_kind.push_back(kind);
  endtask

  task automatic report_probes();
    int worst, best, latency;
    longint last;
    last = 0;
    foreach (probe_cycle[index])
      if (probe_cycle[index] > last) last = probe_cycle[index];
    wait_cycle(last + 42);
    worst = -1;
    best = 1000;
    foreach (probe_cycle[index]) begin
      latency = first_change(probe_cycle[index], probe_channel[index]);
      if (latency < 0) begin
        fail($sformatf("%s probe on channel %0d at cycle %0d: no change within 40 cycles, word %h",
                       update_name(probe_kind[index]), probe_channel[index], probe_cycle[index],
                       channel_word(dac_at(probe_cycle[index] + EVENT_LATENCY),
                                    probe_channel[index])));
        latency = 41;
      end else if (latency != EVENT_LATENCY) begin
        fail($sformatf("%s probe on channel %0d at cycle %0d: first change after %0d cycles, expected %0d",
                       update_name(probe_kind[index]), probe_channel[index], probe_cycle[index],
                       latency, EVENT_LATENCY));
      end
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    if (probe_cycle.size() == 0) begin
      fail("bench: no latency probes");
      return;
    end
    $display("%0d latency probes, %0d to %0d cycles", probe_cycle.size(), best, worst);
    $display("FIGURE event_latency_cycles %0d", worst);
    $display("FIGURE event_latency_spread_cycles %0d", worst - best);
  endtask

  // CROSSING OF A CORE TRANSFER
  // pclk falling edges take the same place against clk every eight cycles, so the core performs a
  // transfer started on one of them a fixed number of cycles later, unless the transfer starts
  // while the handshake of the previous one still settles. The key of a falling edge is its cycle
  // modulo eight. A TIME_LO read gives that number, because it returns the time of the cycle
  // before the edge at which the core performs it.
  localparam int WRITE_SPACING = 16;    // six pclk cycles, the closest writes of a case

  int crossing_delay [8];
  int crossing_length [8];
  int crossing_key = -1;

  task automatic crossing_read(input int key, output int delay, output int length);
    logic [31:0] low;
    logic [63:0] started;
    apb_outcome_t outcome;
    apb_transfer(1'b0, ADDR_TIME_LO, 32'h0, low, outcome, 1'b1);
    started = time_of(apb_start_cycle);
    delay = int'(cycle_of({started[63:32], low}) + 1 - apb_start_cycle);
    length = apb_waits + 2;
    if (outcome != APB_OK || apb_start_cycle % 8 != key)
      fail($sformatf("bench: TIME_LO read for the crossing ended %s, started in cycle %0d", outcome.name(),
                     apb_start_cycle));
  endtask

  // Each key is measured after an idle time and again one write spacing after that start
  task automatic calibrate_crossing();
    int keys [3];
    int usable [8];
    crossing_key = -1;
    if (3.0 * pclk_period != 8.0 * clk_period) begin
      fail($sformatf("bench: DAC_ENABLE writes need three pclk cycles to span eight clk cycles, not %0.3f and %0.3f ns",
                     pclk_period, clk_period));
      return;
    end
    set_time(64'h0000_0004_8000_0000);
    repeat (8) @(negedge clk);
    foreach (keys[index]) begin
      @(negedge pclk);
      keys[index] = int'(cycle % 8);
    end
    for (int round = 0; round < 2; round++)
      foreach (keys[index]) begin
        int key, idle, next, length, next_length;
        longint start;
        key = keys[index];
        repeat (4) @(negedge pclk);
        while (cycle % 8 != key) @(negedge pclk);
        crossing_read(key, idle, length);
        start = apb_start_cycle;
        while (cycle < start + WRITE_SPACING) @(negedge pclk);
        crossing_read(key, next, next_length);
        if (round == 0) begin
          crossing_delay[key] = idle;
          crossing_length[key] = length;
          usable[key] = (next == idle && length <= 5) ? 1 : 0;
          $display("crossing: a transfer started on the pclk falling edge of cycle 8k + %0d takes %0d pclk cycles and is performed %0d cycles later, %0d cycles if it starts %0d cycles after the previous one",
                   key, length, idle, next, WRITE_SPACING);
        end else if (idle != crossing_delay[key] || length != crossing_length[key]
                     || usable[key] != ((next == idle && length <= 5) ? 1 : 0)) begin
          fail($sformatf("bench: core transfers started in cycle 8k + %0d do not repeat their timing", key));
        end
      end
    foreach (keys[index])
      if (usable[keys[index]] != 0
          && (crossing_key < 0 || crossing_delay[keys[index]] < crossing_delay[crossing_key]))
        crossing_key = keys[index];
    if (crossing_key < 0) fail("bench: no pclk falling edge gives DAC_ENABLE writes a fixed edge");
  endtask

  // MODEL CASES
  localparam int CASE_LINK_MAX = 8192;
  localparam int CASE_APB_MAX = 8192;
  localparam int CASE_DAC_MAX = 16384;
  localparam int CASE_EVENT_MAX = 2048;
  localparam int CASE_WRITE_MAX = 64;
  localparam logic [31:0] META_EMPTY = 32'hFFFF_FFFE;
  localparam logic [159:0] LINK_EMPTY = {5{32'hFFFF_FFFE}};
  localparam logic [95:0] APB_EMPTY = {3{32'hEEEE_EEEE}};
  localparam logic [127:0] DAC_EMPTY = {4{32'hDEAD_BEEF}};
  localparam logic [63:0] EVENT_EMPTY = {2{32'hFFFF_FFFE}};
  localparam logic [95:0] WRITE_EMPTY = {3{32'hEEEE_EEEE}};
  localparam logic [31:0] NO_READ = 32'hFFFF_FFFF;

  logic [159:0] case_link [CASE_LINK_MAX + 1];
  logic [95:0] case_apb [CASE_APB_MAX + 1];
  logic [127:0] case_dac [CASE_DAC_MAX + 1];
  logic [31:0] case_meta [10];
  logic [63:0] case_events [CASE_EVENT_MAX + 1];
  logic [95:0] case_enables [CASE_WRITE_MAX + 1];
  logic [95:0] case_formats [CASE_WRITE_MAX + 1];
  longint case_first = 0;
  longint case_dac_lines = 0;
  int case_link_lines = 0;
  int case_apb_lines = 0;
  int case_event_lines = 0;
  int case_enable_lines = 0;
  int case_format_lines = 0;
  longint case_n0 = 0;
  bit case_started = 1'b0;
  longint case_window_from = -1;   // power window, cycles after n0, or -1 for none
  longint case_window_to = -1;

  task automatic load_case(input string directory, output bit ok);
    ok = 1'b1;
    foreach (case_meta[index]) case_meta[index] = META_EMPTY;
    foreach (case_link[index]) case_link[index] = LINK_EMPTY;
    foreach (case_apb[index]) case_apb[index] = APB_EMPTY;
    foreach (case_dac[index]) case_dac[index] = DAC_EMPTY;
    foreach (case_events[index]) case_events[index] = EVENT_EMPTY;
    foreach (case_enables[index]) case_enables[index] = WRITE_EMPTY;
    foreach (case_formats[index]) case_formats[index] = WRITE_EMPTY;

    $readmemh({directory, "/meta.hex"}, case_meta);
    for (int index = 0; index < 7; index++)
      if (case_meta[index] == META_EMPTY) begin
        fail($sformatf("%s/meta.hex is missing or has fewer than seven lines", directory));
        ok = 1'b0;
        return;
      end
    case_first = longint'(case_meta[0]);
    case_dac_lines = longint'(case_meta[1]);
    case_link_lines = int'(case_meta[2]);
    case_apb_lines = int'(case_meta[3]);
    case_event_lines = int'(case_meta[4]);
    case_enable_lines = int'(case_meta[5]);
    case_format_lines = int'(case_meta[6]);
    case_window_from = -1;
    case_window_to = -1;
    if (case_meta[7] != META_EMPTY || case_meta[8] != META_EMPTY) begin
      case_window_from = longint'(case_meta[7]);
      case_window_to = longint'(case_meta[8]);
      if (case_meta[7] == META_EMPTY || case_meta[8] == META_EMPTY || case_window_to <= case_window_from
          || case_meta[9] != META_EMPTY) begin
        fail($sformatf("%s/meta.hex holds no power window in its lines 8 and 9", directory));
        ok = 1'b0;
        return;
      end
    end
    if (case_dac_lines < 1 || case_dac_lines > CASE_DAC_MAX || case_link_lines < 1
        || case_link_lines > CASE_LINK_MAX || case_apb_lines > CASE_APB_MAX
        || case_event_lines > CASE_EVENT_MAX || case_enable_lines > CASE_WRITE_MAX
        || case_format_lines > CASE_WRITE_MAX) begin
      fail($sformatf("%s: sizes in meta.hex out of range (%0d DAC, %0d link, %0d APB, %0d events, %0d and %0d writes)",
                     directory, case_dac_lines, case_link_lines, case_apb_lines,
                     case_event_lines, case_enable_lines, case_format_lines));
      ok = 1'b0;
      return;
    end

    $readmemh({directory, "/link.hex"}, case_link);
    $readmemh({directory, "/apb.hex"}, case_apb);
    $readmemh({directory, "/dac.hex"}, case_dac);
    if (case_event_lines > 0) $readmemh({directory, "/events.hex"}, case_events);
    if (case_enable_lines > 0) $readmemh({directory, "/enable.hex"}, case_enables);
    if (case_format_lines > 0) $readmemh({directory, "/format.hex"}, case_formats);

    if (case_link[case_link_lines] !== {160{1'b1}} || case_link[case_link_lines - 1] === LINK_EMPTY) begin
      fail($sformatf("%s/link.hex does not end with its terminator after %0d lines", directory,
                     case_link_lines));
      ok = 1'b0;
    end
    if (case_link[0][159:128] != 32'h0 || case_link[0][63:60] != OP_SET_TIME) begin
      fail($sformatf("%s/link.hex does not begin with a set time at offset 0", directory));
      ok = 1'b0;
    end
    for (int index = 1; index < case_link_lines; index++)
      if (case_link[index][159:128] <= case_link[index - 1][159:128]) begin
        fail($sformatf("%s/link.hex line %0d: offsets do not increase", directory, index));
        ok = 1'b0;
        break;
      end
    if (case_apb[case_apb_lines][95:92] !== 4'hF
        || (case_apb_lines > 0 && case_apb[case_apb_lines - 1] === APB_EMPTY)) begin
      fail($sformatf("%s/apb.hex does not end with its terminator after %0d lines", directory,
                     case_apb_lines));
      ok = 1'b0;
    end
    for (int index = 0; index < case_apb_lines; index++)
      if (!(case_apb[index][95:92] inside {4'd1, 4'd2, 4'd3, 4'd4})
          || case_apb[index][91:88] > 4'd2 || case_apb[index][71:64] != 8'h0) begin
        fail($sformatf("%s/apb.hex line %0d cannot be read: %h", directory, index,
                       case_apb[index]));
        ok = 1'b0;
        break;
      end
    if (case_dac[case_dac_lines - 1] === DAC_EMPTY || case_dac[case_dac_lines] !== DAC_EMPTY) begin
      fail($sformatf("%s/dac.hex does not hold exactly %0d lines", directory, case_dac_lines));
      ok = 1'b0;
    end
    if (case_event_lines > 0) begin
      if (case_events[case_event_lines - 1] === EVENT_EMPTY
          || case_events[case_event_lines] !== EVENT_EMPTY) begin
        fail($sformatf("%s/events.hex does not hold exactly %0d lines", directory,
                       case_event_lines));
        ok = 1'b0;
      end
      for (int index = 0; index < case_event_lines; index++)
        if (case_events[index][31:24] > 8'd3 || case_events[index][23:16] < 8'd1
            || case_events[index][23:16] > 8'd6 || case_events[index][15:0] != 16'h0) begin
          fail($sformatf("%s/events.hex line %0d cannot be read: %h", directory, index,
                         case_events[index]));
          ok = 1'b0;
          break;
        end
    end
    for (int register = 0; register < 2; register++) begin
      string name;
      int lines;
      name = (register == 0) ? "enable.hex" : "format.hex";
      lines = (register == 0) ? case_enable_lines : case_format_lines;
      if (lines > 0 && (case_write(register, lines - 1) === WRITE_EMPTY
                        || case_write(register, lines) !== WRITE_EMPTY)) begin
        fail($sformatf("%s/%s does not hold exactly %0d lines", directory, name, lines));
        ok = 1'b0;
      end
      for (int index = 0; index < lines; index++) begin
        logic [95:0] entry, previous;
        entry = case_write(register, index);
        previous = (index > 0) ? case_write(register, index - 1) : '0;
        if (entry[66:64] != 3'b0 || entry[95:64] == 32'h0
            || (index > 0 && entry[95:64] < previous[95:64] + 16)) begin
          fail($sformatf("%s/%s line %0d cannot be read: %h", directory, name, index, entry));
          ok = 1'b0;
          break;
        end
      end
    end

    // Accesses during the traffic share the one APB master with the DAC_ENABLE and DAC_FORMAT writes
    if (case_enable_lines + case_format_lines > 0)
      for (int index = 0; index < case_apb_lines; index++)
        if (case_apb[index][91:88] == 4'd2) begin
          fail($sformatf("%s: apb.hex line %0d runs during the traffic of a case with DAC_ENABLE or DAC_FORMAT writes",
                         directory, index));
          ok = 1'b0;
          break;
        end

    // Writes of both registers share the crossing
    for (int index = 0; index < case_enable_lines; index++)
      for (int other = 0; other < case_format_lines; other++)
        if (case_enables[index][95:64] < case_formats[other][95:64] + 16
            && case_formats[other][95:64] < case_enables[index][95:64] + 16) begin
          fail($sformatf("%s: enable.hex line %0d and format.hex line %0d are less than 16 cycles apart",
                         directory, index, other));
          ok = 1'b0;
        end
  endtask

  function automatic logic [95:0] case_write(int register, int index);
    return (register == 0) ? case_enables[index] : case_formats[index];
  endfunction

  task automatic apply_case_apb(input int phase);
    for (int index = 0; index < case_apb_lines; index++) begin
      logic [95:0] entry;
      logic [31:0] data;
      apb_outcome_t outcome;
      bit write;
      entry = case_apb[index];
      if (int'(entry[91:88]) != phase) continue;
      write = entry[95:92] inside {4'd1, 4'd3};
      apb_transfer(write, entry[87:72], entry[63:32], data, outcome);
      if (entry[95:92] inside {4'd1, 4'd2} && outcome != APB_OK)
        fail($sformatf("apb.hex line %0d: access to %h ended %s, expected no error", index,
                       entry[87:72], outcome.name()));
      else if (entry[95:92] inside {4'd3, 4'd4} && outcome != APB_ERROR)
        fail($sformatf("apb.hex line %0d: access to %h ended %s, expected apb_pslverr", index,
                       entry[87:72], outcome.name()));
      else if (entry[95:92] == 4'd2 && (data & entry[31:0]) !== (entry[63:32] & entry[31:0]))
        fail($sformatf("apb.hex line %0d: read of %h returned %h, expected %h under mask %h",
                       index, entry[87:72], data, entry[63:32], entry[31:0]));
    end
  endtask

  task automatic drive_case_link();
    while (link_ready !== 1'b1) @(negedge clk);
    case_n0 = cycle + 1;
    if (case_enable_lines + case_format_lines > 0 && crossing_key >= 0)
      while ((case_n0 - crossing_key - crossing_delay[crossing_key]) % 8 != 0) case_n0++;
    anchor_edge = case_n0;
    anchor_time = case_link[0][127:64];
    case_started = 1'b1;
    for (int index = 0; index < case_link_lines; index++)
      link_drive_at(case_n0 + longint'(case_link[index][159:128]), case_link[index][127:0]);
  endtask

  task automatic check_case_dac();
    int mismatches;
    mismatches = 0;
    wait (case_started);
    for (longint line = 0; line < case_dac_lines; line++) begin
      longint at;
      at = case_n0 + case_first + line;
      wait_cycle(at);
      if (dac_data !== case_dac[line]) begin
        mismatches++;
        if (mismatches <= 8)
          for (int channel = 0; channel < 4; channel++)
            if (channel_word(dac_data, channel) !== channel_word(case_dac[line], channel))
              fail($sformatf("dac.hex line %0d (cycle n0+%0d, time %h): channel %0d is %h, expected %h",
                             line, case_first + line, time_of(at), channel,
                             channel_word(dac_data, channel), channel_word(case_dac[line], channel)));
      end
    end
    if (mismatches > 8) fail($sformatf("%0d DAC cycles differ in all", mismatches));
    $display("%0d DAC cycles compared, %0d differ", case_dac_lines, mismatches);
  endtask

  // Each write starts on the falling edge whose transfer the core performs at the write's edge
  task automatic drive_case_writes();
    int next [2];
    if (case_enable_lines + case_format_lines == 0 || crossing_key < 0) return;
    wait (case_started);
    @(negedge pclk);
    next = '{0, 0};
    while (next[0] < case_enable_lines || next[1] < case_format_lines) begin
      int register, index;
      longint target, start;
      logic [95:0] entry;
      logic [15:0] address;
      logic [31:0] data, expected, value;
      apb_outcome_t outcome;
      string what;
      register = (next[1] >= case_format_lines
                  || (next[0] < case_enable_lines && case_enables[next[0]][95:64] < case_formats[next[1]][95:64]))
                 ? 0 : 1;
      index = next[register];
      next[register]++;
      entry = case_write(register, index);
      address = (register == 0) ? ADDR_DAC_ENABLE : ADDR_DAC_FORMAT;
      what = $sformatf("%s line %0d", (register == 0) ? "enable.hex" : "format.hex", index);
      target = case_n0 + longint'(entry[95:64]);
      data = entry[63:32];
      expected = entry[31:0];
      start = target - crossing_delay[crossing_key];
      while (cycle < start) @(negedge pclk);
      if (cycle != start) begin
        fail($sformatf("bench: %s, the write for edge %0d cannot start in cycle %0d", what, target, start));
        continue;
      end
      apb_transfer(1'b1, address, data, value, outcome, 1'b1);
      if (outcome != APB_OK)
        fail($sformatf("%s: write of %h to %h ended %s", what, data, address, outcome.name()));
      if (expected != NO_READ) begin
        apb_transfer(1'b0, address, 32'h0, value, outcome);
        if (outcome != APB_OK || value !== expected)
          fail($sformatf("%s: %h reads %h and ends %s after the write of %h, expected %h", what, address,
                         value, outcome.name(), data, expected));
      end
    end
    $display("%0d DAC_ENABLE and %0d DAC_FORMAT writes, each started %0d cycles before its edge",
             case_enable_lines, case_format_lines, crossing_delay[crossing_key]);
  endtask

  // APB accesses of phase 2, in order from the anchor edge while the link messages run
  task automatic drive_case_traffic_apb();
    bit any;
    any = 1'b0;
    for (int index = 0; index < case_apb_lines; index++)
      if (case_apb[index][91:88] == 4'd2) any = 1'b1;
    if (!any) return;
    wait (case_started);
    wait_cycle(case_n0);
    apply_case_apb(2);
    if (case_window_to >= 0 && cycle < case_n0 + case_window_to)
      fail($sformatf("the APB accesses during the traffic ended in cycle n0+%0d, before the power window ends at n0+%0d",
                     cycle - case_n0, case_window_to));
  endtask

  // The power run takes its window from these two lines
  task automatic report_case_window();
    if (case_window_from < 0) return;
    wait (case_started);
    wait_cycle(case_n0 + case_window_from);
    $display("FIGURE peak_from_ns %0.1f", $realtime);
    wait_cycle(case_n0 + case_window_to);
    $display("FIGURE peak_to_ns %0.1f", $realtime);
  endtask

  // Spacing of accepted messages over the longest run at the densest rate of the case
  task automatic report_link_rate();
    longint edges [$];
    longint gap, densest;
    int run_start, best_start, best_length, length;
    foreach (link_accepted[index])
      if (link_accepted[index] >= case_n0) edges.push_back(link_accepted[index]);
    if (edges.size() != case_link_lines) begin
      fail($sformatf("%0d link messages taken, %0d sent", edges.size(), case_link_lines));
      return;
    end
    if (edges.size() < 2) begin
      fail("bench: too few link messages for a rate");
      return;
    end
    densest = edges[1] - edges[0];
    for (int index = 1; index < edges.size(); index++)
      if (edges[index] - edges[index - 1] < densest) densest = edges[index] - edges[index - 1];
    best_start = 0;
    best_length = 1;
    run_start = 0;
    for (int index = 1; index < edges.size(); index++) begin
      gap = edges[index] - edges[index - 1];
      if (gap != densest) run_start = index;
      length = index - run_start + 1;
      if (length > best_length) begin
        best_length = length;
        best_start = run_start;
      end
    end
    $display("%0d link messages at the densest spacing", best_length);
    $display("FIGURE link_cycles_per_message %0.2f",
             real'(edges[best_start + best_length - 1] - edges[best_start]) / real'(best_length - 1));
  endtask

  // Cases after the first start from a core reset, which keeps only the SRAM contents
  task automatic play_case(input string directory, input bit first, output bit ok);
    load_case(directory, ok);
    if (!ok) return;
    if (first) begin
      power_on(20, 6);
    end else begin
      @(negedge clk);
      core_reset_pulse(CORE_RESET_MIN_CYCLES + 1);
      wait_core_recovered();
    end
    apply_case_apb(0);
    if (case_enable_lines + case_format_lines > 0) calibrate_crossing();
    repeat (100) @(negedge clk);
    case_started = 1'b0;
    fork
      drive_case_link();
      check_case_dac();
      drive_case_writes();
      drive_case_traffic_apb();
      report_case_window();
    join
    apply_case_apb(1);
    $display("%s: done", directory);
  endtask

  task automatic run_case(input string name);
    string directory;
    string names [$];
    bit ok;
    if ($value$plusargs("case_dir=%s", directory)) names.push_back(directory);
    else begin
      names.push_back({case_root, name});
      if (name == "realign") begin
        names.push_back({case_root, "boundary"});
        names.push_back({case_root, "wrap"});
        names.push_back({case_root, "held"});
        names.push_back({case_root, "bist"});
        names.push_back({case_root, "carry"});
      end
      if (name == "ramps") begin
        names.push_back({case_root, "commands"});
        names.push_back({case_root, "late"});
        names.push_back({case_root, "crowded"});
        names.push_back({case_root, "peak"});
      end
    end
    foreach (names[index]) begin
      play_case(names[index], index == 0, ok);
      if (!ok) begin
        finish_run();
        return;
      end
    end
    for (int index = 0; index < case_event_lines; index++)
      add_probe(case_n0 + longint'(case_events[index][63:32]), int'(case_events[index][31:24]),
                int'(case_events[index][23:16]));
    if (case_event_lines > 0) report_probes();
    else if (name == "workload") fail("the workload case lists no latency probes");
    if (name == "workload" || case_window_from >= 0) report_link_rate();
    finish_run();
  endtask

  // LATENCY
  localparam logic [31:0] MAX_SLOPE = 32'h7FFF_FFFF;

  task automatic test_latency();
    logic [63:0] round_time [10];
    logic [63:0] stamp;
    power_on(20, 6);
    for (int memory = 0; memory < 4; memory++) begin
      sram_write(memory, 0, ramp_segment(32'h0, 16'h0, 16'd32));
      sram_write(memory, 1, ramp_segment(32'h0, 16'd60, 16'd0));
      sram_write(memory, 4, ramp_segment(32'h0, -16'sd90, 16'd0));
    end
    apb_write(ADDR_TABLE_STATE, 32'h0);
    set_time(64'h0000_0002_0000_0000);
    round_time[0] = time_ahead(200);
    for (int round = 1; round < 9; round++) round_time[round] = round_time[round - 1] + 240;
    round_time[9] = round_time[8] + 560;

    // Each channel holds one pending event, so a round is sent once the last one has fired
    for (int round = 0; round < 10; round++) begin
      if (round > 0) wait_cycle(cycle_of(round_time[round - 1] + 72) + 2);
      for (int channel = 0; channel < 4; channel++) begin
        logic [3:0] mask;
        mask = 4'(1 << channel);
        stamp = round_time[round] + 64'(24 * channel);
        case (round)
          0: link_post(amplitude_message(stamp, mask, 16'hFFFF));
          1: begin
            link_post(slope_message(stamp, mask, MAX_SLOPE));
            add_probe(cycle_of(stamp), channel, UPDATE_SLOPE);
          end
          2: begin
            link_post(realign_message(stamp, mask, 48'h0));
            link_post(slope_message(stamp, mask, 32'h0));
          end
          3: begin
            link_post(frequency_message(stamp, mask, 48'h1000_0000_0000));
            add_probe(cycle_of(stamp), channel, UPDATE_FREQUENCY);
          end
          4: link_post(realign_message(stamp, mask, 48'h0));
          5: begin
            link_post(realign_message(stamp, mask, 48'h1000_0000_0000));
            add_probe(cycle_of(stamp), channel, UPDATE_REALIGN);
          end
          6: begin
            // stops on an eighth of a turn, because the realign phase is 2F(t - epoch)
            link_post(frequency_message(stamp, mask, 48'h0));
            link_post(amplitude_message(stamp, mask, 16'h0));
          end
          7: begin
            link_post(amplitude_message(stamp, mask, 16'd40000));
            add_probe(cycle_of(stamp), channel, UPDATE_AMPLITUDE);
          end
          8: begin
            link_post(start_message(stamp, mask, 8'd0));
            add_probe(cycle_of(stamp + 32), channel, UPDATE_SEGMENT);
          end
          default: begin
            link_post(start_message(stamp, mask, 8'd4));
            add_probe(cycle_of(stamp), channel, UPDATE_COMMAND);
          end
        endcase
      end
    end
    report_probes();
    check_dac_zero(core_release_edge + 1, cycle_of(round_time[0]) + EVENT_LATENCY - 1,
                   "after the core reset");
    finish_run();
  endtask

  // APB REGISTERS
  localparam logic [15:0] RW_ADDRESS [6] = '{ADDR_EPOCH_LO, ADDR_EPOCH_HI, 16'h0110, 16'h0114,
                                             16'h0118, 16'h011C};
  localparam logic [15:0] CORE_ADDRESS [12] = '{ADDR_EPOCH_LO, ADDR_EPOCH_HI, 16'h0110, 16'h0114,
                                               16'h0118, 16'h011C, 16'h0120, 16'h0124, 16'h0128,
                                               16'h012C, ADDR_PLAYER_STATUS, ADDR_UNKNOWN_COUNT};
  localparam logic [15:0] UNMAPPED [18] = '{16'h0008, 16'h000C, 16'h0010, 16'h00FC, 16'h0108,
                                           16'h010C, 16'h0154, 16'h01A0, 16'h01FC, 16'h0200,
                                           16'h1000, 16'h4000, 16'h7FFC, 16'hA000, 16'hA004,
                                           16'hC000, 16'hF000, 16'hFFFC};

  task automatic check_core_registers(input logic [31:0] expected [12], input string what);
    for (int index = 0; index < 12; index++)
      apb_check(CORE_ADDRESS[index], expected[index], what);
  endtask

  task automatic check_registers_reset(input string what, input logic [31:0] delay2 = 32'h0);
    logic [31:0] zero [12];
    foreach (zero[index]) zero[index] = 32'h0;
    zero[4] = delay2;
    check_core_registers(zero, what);
    apb_check(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET), {what, ", DAC_ENABLE"});
    apb_check(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET), {what, ", DAC_FORMAT"});
    bist_check_status(32'h0, what);
    bist_check_table(32'h1, what);
  endtask

  // Time counts from zero from the cycle after the core leaves reset
  task automatic check_time_since_reset();
    logic [31:0] low, high;
    longint start, finish;
    apb_read(ADDR_TIME_LO, low);
    start = apb_start_cycle - core_release_edge;
    finish = apb_end_cycle - core_release_edge;
    apb_read(ADDR_TIME_HI, high);
    if (high != 32'h0 || longint'(low) < start - 3 || longint'(low) > finish)
      fail($sformatf("TIME reads %h_%h for a read between cycles %0d and %0d after release",
                     high, low, start, finish));
  endtask

  // TIME_LO read against the times of the transfer, with TIME_HI from the snapshot
  task automatic check_time_read(input string what);
    logic [31:0] low, high;
    logic [63:0] earliest, latest;
    apb_read(ADDR_TIME_LO, low);
    earliest = time_of(apb_start_cycle);
    latest = time_of(apb_end_cycle);
    apb_read(ADDR_TIME_HI, high);
    if ({high, low} < earliest || {high, low} > latest)
      fail($sformatf("%s: TIME reads %h_%h, expected between %h and %h", what, high, low,
                     earliest, latest));
  endtask

  task automatic test_registers();
    logic [31:0] pattern;
    logic [31:0] expected [12];

    // reset values
    apb_check(ADDR_ID, ID_VALUE, "ID");
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS");
    check_registers_reset("reset value");
    bist_check_reset("reset value");
    apb_check(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET), "DAC_ENABLE reset value");
    apb_check(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET), "DAC_FORMAT reset value");
    check_time_since_reset();

    // read and write
    apb_write(ADDR_EPOCH_LO, 32'h89AB_CDEF);
    apb_check(ADDR_EPOCH_LO, 32'h89AB_CDEF, "EPOCH_LO held");
    apb_check(ADDR_EPOCH_HI, 32'h0, "EPOCH_HI before its write");
    apb_write(ADDR_EPOCH_HI, 32'h0123_4567);
    apb_check(ADDR_EPOCH_HI, 32'h0123_4567, "EPOCH_HI");
    apb_check(ADDR_EPOCH_LO, 32'h89AB_CDEF, "EPOCH_LO");
    for (int round = 0; round < 4; round++) begin
      case (round)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h0000_0000;
        2: pattern = 32'hA5A5_5A5A;
        default: pattern = 32'h5A5A_A5A5;
      endcase
      for (int index = 0; index < 6; index++)
        apb_write(RW_ADDRESS[index], pattern ^ (32'h0101_0101 * index));
      apb_write(ADDR_DAC_ENABLE, pattern ^ 32'h6);
      apb_write(ADDR_DAC_FORMAT, ~pattern);
      for (int index = 0; index < 6; index++)
        apb_check(RW_ADDRESS[index], pattern ^ (32'h0101_0101 * index), "read and write");
      apb_check(ADDR_DAC_ENABLE, (pattern ^ 32'h6) & 32'hF, "DAC_ENABLE read and write");
      apb_check(ADDR_DAC_FORMAT, ~pattern & 32'h1, "DAC_FORMAT read and write");
    end

    // read only
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_APB_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_TIME_LO, 32'h0);
    apb_write(ADDR_TIME_HI, 32'hFFFF_FFFF);
    apb_check(ADDR_ID, ID_VALUE, "ID after a write");
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS after a write");
    check_time_since_reset();
    apb_write(ADDR_UNKNOWN_COUNT, 32'hFFFF_FFFF);
    apb_check(ADDR_UNKNOWN_COUNT, 32'h0, "UNKNOWN_COUNT after a write");

    // address bits 1:0 are ignored
    apb_check(16'h0001, ID_VALUE, "ID at byte 1");
    apb_check(16'h0003, ID_VALUE, "ID at byte 3");
    apb_write(16'h0112, 32'h00AB_CDEF);
    apb_check(16'h0110, 32'h00AB_CDEF, "DELAY0 written at byte 2");
    apb_check(16'h0103, 32'h5A5A_A5A5, "EPOCH_LO at byte 3");
    apb_write(16'h0143, 32'h0000_000A);
    apb_check(16'h0141, 32'hA, "DAC_ENABLE written at byte 3");
    apb_write(16'h0146, 32'hFFFF_FFFF);
    apb_check(16'h0147, 32'h1, "DAC_FORMAT written at byte 2");
    apb_check(ADDR_DAC_ENABLE, 32'hA, "DAC_ENABLE after a DAC_FORMAT write");

    // unmapped addresses answer with an error and change nothing
    for (int index = 0; index < 6; index++)
      apb_write(RW_ADDRESS[index], 32'h1357_0000 + 32'(index));
    apb_write(ADDR_DAC_ENABLE, 32'h6);
    apb_write(ADDR_DAC_FORMAT, 32'h1);
    for (int memory = 0; memory < 4; memory++) begin
      sram_write(memory, 0, {32'hC0DE_0000 + 32'(memory), 32'h0000_0001});
      sram_write(memory, 255, {32'hC0DE_FF00 + 32'(memory), 32'hFFFF_FFFE});
    end
    for (int index = 0; index < 18; index++) begin
      apb_write_error(UNMAPPED[index], 32'h0);
      apb_write_error(UNMAPPED[index], 32'hFFFF_FFFF);
      apb_read_error(UNMAPPED[index], 1'b1);
    end
    foreach (expected[index]) expected[index] = 32'h0;
    for (int index = 0; index < 6; index++) expected[index] = 32'h1357_0000 + 32'(index);
    check_core_registers(expected, "after unmapped writes");
    apb_check(ADDR_DAC_ENABLE, 32'h6, "DAC_ENABLE after unmapped writes");
    apb_check(ADDR_DAC_FORMAT, 32'h1, "DAC_FORMAT after unmapped writes");
    apb_check(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    for (int memory = 0; memory < 4; memory++) begin
      sram_check(memory, 0, {32'hC0DE_0000 + 32'(memory), 32'h0000_0001}, "after unmapped writes");
      sram_check(memory, 255, {32'hC0DE_FF00 + 32'(memory), 32'hFFFF_FFFE}, "after unmapped writes");
    end
    for (int index = 0; index < 6; index++) apb_write(RW_ADDRESS[index], 32'h0);
    apb_write(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET));
    apb_write(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET));
  endtask

  task automatic test_sram_windows();
    int words [10] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};

    // every address bit and every memory select, each word with its own data
    for (int memory = 0; memory < 4; memory++)
      foreach (words[index])
        sram_write(memory, words[index], {8'hA0 + 8'(memory), 8'(words[index]), 16'h5A00 + 16'(index),
                                          ~8'(words[index]), 8'(memory), 16'hC300 + 16'(index)});
    for (int memory = 0; memory < 4; memory++)
      foreach (words[index])
        sram_check(memory, words[index], {8'hA0 + 8'(memory), 8'(words[index]), 16'h5A00 + 16'(index),
                                          ~8'(words[index]), 8'(memory), 16'hC300 + 16'(index)},
                   "address walk");

    // every data bit both ways
    for (int memory = 0; memory < 4; memory++) begin
      sram_write(memory, 3, 64'hFFFF_FFFF_FFFF_FFFF);
      sram_check(memory, 3, 64'hFFFF_FFFF_FFFF_FFFF, "data ones");
      sram_write(memory, 3, 64'h0);
      sram_check(memory, 3, 64'h0, "data zeros");
      sram_write(memory, 3, 64'h5555_AAAA_3333_CCCC);
      sram_check(memory, 3, 64'h5555_AAAA_3333_CCCC, "data pattern");
    end

    // The lower half waits in one hold register for the next upper-half write
    sram_write(0, 5, 64'h0F0F_0F0F_F0F0_F0F0);
    sram_write(1, 9, 64'h1111_1111_2222_2222);
    sram_write(2, 7, 64'h3333_3333_4444_4444);
    apb_write(sram_address(0, 5, 1'b0), 32'h1357_9BDF);
    sram_check(0, 5, 64'h0F0F_0F0F_F0F0_F0F0, "lower half held");
    apb_write(sram_address(0, 5, 1'b0), 32'h1357_9BDF);
    apb_write(sram_address(2, 7, 1'b1), 32'h2468_ACE0);
    sram_check(2, 7, 64'h2468_ACE0_1357_9BDF, "upper half with the held lower half");
    apb_write(sram_address(1, 9, 1'b1), 32'hFEDC_BA98);
    sram_check(1, 9, 64'hFEDC_BA98_1357_9BDF, "held lower half kept");
    sram_check(0, 5, 64'h0F0F_0F0F_F0F0_F0F0, "word of the held lower half");
  endtask

  task automatic wait_status_clear();
    repeat (30) @(negedge clk);
  endtask

  task automatic test_status();
    logic [63:0] stamp;
    sram_write(2, 250, ramp_segment(32'h0, 16'h0, 16'h0));
    apb_write(ADDR_TABLE_STATE, 32'h0);
    set_time(64'h0000_0001_0000_0000);

    // channel 0 overrun, 1 late, 2 retargeted realign, 3 overrun and late
    stamp = time_ahead(300);
    link_post(amplitude_message(stamp, 4'b0001, 16'd100));
    link_post(amplitude_message(stamp + 100, 4'b0001, 16'd200));
    link_post(frequency_message(time_of(cycle) - 40, 4'b0010, 48'h10));
    link_post(realign_message(time_of(cycle) + 20, 4'b0100, 48'h0));
    link_post(amplitude_message(time_of(cycle) + 300, 4'b1000, 16'd5));
    link_post(amplitude_message(time_of(cycle) - 30, 4'b1000, 16'd6));
    repeat (120) @(negedge clk);
    apb_check(channel_status_address(0), 32'b0001, "CH_STATUS0 after an overrun", 32'hF);
    apb_check(channel_status_address(1), 32'b0010, "CH_STATUS1 after a late update", 32'hF);
    apb_check(channel_status_address(2), 32'b1000, "CH_STATUS2 after a retargeted realign", 32'hD);
    apb_check(channel_status_address(3), 32'b0011, "CH_STATUS3 after an overrun and a late update",
              32'hF);

    // write one to clear
    apb_write(channel_status_address(0), 32'h0);
    wait_status_clear();
    apb_check(channel_status_address(0), 32'b0001, "CH_STATUS0 after writing zero", 32'hF);
    apb_write(channel_status_address(0), 32'b1110);
    wait_status_clear();
    apb_check(channel_status_address(0), 32'b0001, "CH_STATUS0 after clearing other bits", 32'hF);
    apb_write(channel_status_address(3), 32'b0010);
    wait_status_clear();
    apb_check(channel_status_address(3), 32'b0001, "CH_STATUS3 after clearing late", 32'hF);
    apb_check(channel_status_address(0), 32'b0001, "CH_STATUS0 after clearing channel 3", 32'hF);
    apb_write(channel_status_address(0), 32'b0001);
    wait_status_clear();
    apb_check(channel_status_address(0), 32'b0000, "CH_STATUS0 after clearing overrun", 32'hF);
    apb_check(channel_status_address(1), 32'b0010, "CH_STATUS1 after clearing channel 0", 32'hF);
    apb_write(channel_status_address(1), 32'hFFFF_FFFF);
    apb_write(channel_status_address(2), 32'hF);
    apb_write(channel_status_address(3), 32'hF);
    wait_status_clear();
    for (int channel = 0; channel < 4; channel++)
      apb_check(channel_status_address(channel), 32'h0, "CH_STATUS after clearing all", 32'hF);

    // An earlier command first drops the later ones, and a third waiting one is discarded
    stamp = time_ahead(600);
    link_post(start_message(stamp, 4'b0100, 8'd250));
    link_post(start_message(stamp + 100, 4'b0100, 8'd250));
    link_post(start_message(stamp + 50, 4'b0100, 8'd250));
    repeat (20) @(negedge clk);
    apb_check(ADDR_PLAYER_STATUS, 32'h0, "PLAYER_STATUS after a command that drops a later one", 32'hF);
    link_post(start_message(stamp + 200, 4'b0100, 8'd250));
    repeat (20) @(negedge clk);
    apb_check(ADDR_PLAYER_STATUS, 32'b0100, "PLAYER_STATUS after a third command", 32'hF);
    apb_write(ADDR_PLAYER_STATUS, 32'b1011);
    apb_check(ADDR_PLAYER_STATUS, 32'b0100, "PLAYER_STATUS after clearing other bits", 32'hF);
    apb_write(ADDR_PLAYER_STATUS, 32'b0100);
    apb_check(ADDR_PLAYER_STATUS, 32'h0, "PLAYER_STATUS after clearing", 32'hF);

    // unknown opcodes count whatever their mask
    apb_write(ADDR_UNKNOWN_COUNT, 32'h0);
    link_post(link_message(time_ahead(200), 4'd8, 4'hF, 56'h0));
    link_post(link_message(time_ahead(200), 4'd9, 4'h0, 56'hFF_FFFF_FFFF_FFFF));
    link_post(link_message(time_ahead(200), OP_NOP, 4'hF, 56'h0));
    link_post(link_message(time_ahead(200), 4'd12, 4'h1, 56'h0));
    link_post(stop_message(time_ahead(200), 4'h0));
    link_post(link_message(time_ahead(200), 4'd15, 4'hF, 56'h0));
    link_post(link_message(time_ahead(200), 4'd11, 4'h0, 56'h0));
    repeat (20) @(negedge clk);
    apb_check(ADDR_UNKNOWN_COUNT, 32'd5, "UNKNOWN_COUNT after five unknown opcodes");
    apb_write(ADDR_UNKNOWN_COUNT, 32'h0000_1234);
    apb_check(ADDR_UNKNOWN_COUNT, 32'd0, "UNKNOWN_COUNT after a write");
    wait_cycle(cycle_of(stamp + 300));
  endtask

  // The high half of TIME comes from the snapshot that the TIME_LO read took
  task automatic test_time_snapshot();
    longint wrap;
    logic [31:0] low;
    set_time(64'h0000_0005_FFFF_FE00);
    wrap = cycle_of(64'h0000_0006_0000_0000);
    wait_cycle(wrap - 120);
    check_time_read("TIME before the carry");
    wait_cycle(wrap - 80);
    apb_read(ADDR_TIME_LO, low);
    if (apb_end_cycle >= wrap - 4) fail("bench: the TIME_LO read ran into the carry");
    if ({32'h5, low} < time_of(apb_start_cycle) || {32'h5, low} > time_of(apb_end_cycle))
      fail($sformatf("TIME_LO reads %h before the carry", low));
    wait_cycle(wrap + 20);
    apb_check(ADDR_TIME_HI, 32'h5, "TIME_HI read after the carry, from the earlier snapshot");
    apb_check(ADDR_TIME_HI, 32'h5, "TIME_HI read again");
    check_time_read("TIME after the carry");
  endtask

  // Realigns with frequencies whose phase relations are exact: equal or negated samples
  task automatic realign_now(input logic [3:0] mask, input logic [47:0] frequency,
                             output logic [63:0] stamp);
    stamp = time_ahead(140);
    link_post(realign_message(stamp, mask, frequency));
  endtask

  task automatic test_epoch_and_delays();
    logic [63:0] stamp;
    longint window;
    set_time(64'h0000_0001_2345_6000);
    stamp = time_ahead(140);
    link_post(amplitude_message(stamp, 4'hF, 16'd30000));
    link_post(realign_message(stamp, 4'b0001, 48'h1000_0000_0000));
    wait_cycle(cycle_of(stamp) + 2);

    // a delay of four cycles turns an eighth-turn oscillator by half a turn
    apb_write(channel_delay_address(1), 32'h0004_0000);
    repeat (70) @(negedge clk);
    realign_now(4'b0010, 48'h1000_0000_0000, stamp);
    wait_cycle(cycle_of(stamp) + 2);

    // so does an epoch of four, which takes effect with the EPOCH_HI write
    apb_write(ADDR_EPOCH_LO, 32'h4);
    apb_write(ADDR_EPOCH_HI, 32'h0);
    repeat (70) @(negedge clk);
    realign_now(4'b0100, 48'h1000_0000_0000, stamp);
    wait_cycle(cycle_of(stamp) + 2);

    // a held EPOCH_LO alone changes nothing
    apb_write(ADDR_EPOCH_LO, 32'h0);
    repeat (70) @(negedge clk);
    realign_now(4'b1000, 48'h1000_0000_0000, stamp);
    window = cycle_of(stamp) + 20;
    wait_cycle(window + 41);
    check_channel_relation(window, 40, 0, 1, -1, "DELAY1 of four cycles");
    check_channel_relation(window, 40, 0, 2, -1, "epoch of four cycles");
    check_channel_relation(window, 40, 0, 3, -1, "EPOCH_LO held without EPOCH_HI");
    apb_check(ADDR_EPOCH_LO, 32'h0, "EPOCH_LO held");
    apb_check(ADDR_EPOCH_HI, 32'h0, "EPOCH_HI");
    apb_check(channel_delay_address(1), 32'h0004_0000, "DELAY1");

    // EPOCH_HI bit 0 at a frequency of 2^14 is half a turn
    realign_now(4'b0001, 48'h0000_0000_4000, stamp);
    wait_cycle(cycle_of(stamp) + 2);
    apb_write(ADDR_EPOCH_LO, 32'h4);
    apb_write(ADDR_EPOCH_HI, 32'h1);
    repeat (70) @(negedge clk);
    realign_now(4'b1100, 48'h0000_0000_4000, stamp);
    window = cycle_of(stamp) + 20;
    wait_cycle(window + 41);
    check_channel_relation(window, 40, 0, 2, -1, "EPOCH_HI of one");
    check_channel_relation(window, 40, 0, 3, -1, "EPOCH_HI of one");
    apb_check(ADDR_EPOCH_HI, 32'h1, "EPOCH_HI");
    apb_check(ADDR_EPOCH_LO, 32'h4, "EPOCH_LO");

    // At half a turn per sample the phase is the delay fraction alone
    apb_write(channel_delay_address(0), 32'h0000_2000);
    apb_write(channel_delay_address(1), 32'h0001_A000);
    apb_write(channel_delay_address(2), 32'h0003_2000);
    apb_write(channel_delay_address(3), 32'h0002_A000);
    repeat (70) @(negedge clk);
    realign_now(4'hF, 48'h8000_0000_0000, stamp);
    window = cycle_of(stamp) + 20;
    wait_cycle(window + 41);
    check_channel_relation(window, 40, 0, 1, -1, "DELAY1 fraction");
    check_channel_relation(window, 40, 0, 2, 1, "DELAY2 integer part");
    check_channel_relation(window, 40, 0, 3, -1, "DELAY3 fraction");
    for (int channel = 0; channel < 4; channel++)
      for (longint at = window; at < window + 40; at++)
        if (sample(dac_at(at), channel, 1) !== -sample(dac_at(at), channel, 0)) begin
          fail($sformatf("channel %0d at half a turn per sample: samples %0d and %0d in cycle %0d",
                         channel, sample(dac_at(at), channel, 0), sample(dac_at(at), channel, 1),
                         at));
          break;
        end
    for (int channel = 0; channel < 4; channel++)
      apb_write(channel_delay_address(channel), 32'h0);
    apb_write(ADDR_EPOCH_LO, 32'h0);
    apb_write(ADDR_EPOCH_HI, 32'h0);
  endtask

  // A set time taken in every cycle around a core write and a core read
  task automatic test_link_during_core_access();
    sram_write(1, 9, 64'h0);
    for (int offset = -3; offset <= 26; offset++)
      for (int write = 0; write < 2; write++) begin
        logic [63:0] value;
        logic [31:0] data;
        apb_outcome_t outcome;
        int setups;
        value = 64'h0000_0009_0000_0000 + 64'(256 * (offset + 3) + 128 * write);
        setups = apb_setup_count;
        fork
          apb_transfer(write != 0, (write != 0) ? channel_delay_address(0) : sram_address(1, 9, 1'b1),
                       32'(offset), data, outcome);
          begin
            wait (apb_setup_count != setups);
            link_drive_at(apb_start_cycle + 4 + offset,
                          link_message(value, OP_SET_TIME, 4'h0, 56'h0));
            anchor_edge = apb_start_cycle + 4 + offset;
            anchor_time = value;
          end
        join
        if (outcome != APB_OK) fail($sformatf("core access beside a link message ended %s",
                                             outcome.name()));
        repeat (16) @(negedge clk);
        check_time_read($sformatf("set time taken %0d cycles after the start of a core %s",
                                  offset + 4, (write != 0) ? "write" : "read"));
        repeat (16) @(negedge clk);
      end
    apb_write(channel_delay_address(0), 32'h0);
  endtask

  // UNKNOWN_COUNT SATURATION
  // Reaching 65535 takes 65,535 unknown opcodes, 3.4 ms at the full link rate, so a run that has
  // already failed skips it.
  localparam int UNKNOWN_LIMIT = 65535;
  localparam int UNKNOWN_READS [6] = '{1, 255, 256, 4096, UNKNOWN_LIMIT - 1, UNKNOWN_LIMIT};

  task automatic test_unknown_saturation();
    int sent, next_read;
    if (error_count > 0) begin
      $display("UNKNOWN_COUNT saturation skipped after %0d errors", error_count);
      return;
    end
    deadline_us += 4000.0;
    apb_write(ADDR_UNKNOWN_COUNT, 32'h0);
    apb_check(ADDR_UNKNOWN_COUNT, 32'h0, "UNKNOWN_COUNT before the opcode flood");
    sent = 0;
    next_read = 0;
    while (sent < UNKNOWN_LIMIT + 3) begin
      logic [3:0] opcode;
      opcode = 4'd8 + 4'(sent % 8);
      link_post(link_message({$urandom, $urandom}, opcode, 4'(sent % 13), {$urandom, $urandom}));
      sent++;

      // known opcodes with an empty mask count nothing
      if (sent % 4096 == 100) begin
        link_post(link_message(time_ahead(200), OP_NOP, 4'hF, 56'h0));
        link_post(frequency_message(time_ahead(200), 4'h0, 48'h0123_4567_89AB));
      end

      if (next_read < 6 && sent == UNKNOWN_READS[next_read]) begin
        repeat (8) @(negedge clk);
        apb_check(ADDR_UNKNOWN_COUNT, 32'(sent), $sformatf("UNKNOWN_COUNT after %0d unknown opcodes", sent));
        next_read++;
      end
    end
    repeat (8) @(negedge clk);
    apb_check(ADDR_UNKNOWN_COUNT, 32'(UNKNOWN_LIMIT), $sformatf("UNKNOWN_COUNT after %0d unknown opcodes", sent));
    apb_write(ADDR_UNKNOWN_COUNT, 32'h0000_FFFF);
    apb_check(ADDR_UNKNOWN_COUNT, 32'h0, "UNKNOWN_COUNT cleared after saturation");
    link_post(link_message(time_ahead(200), 4'd15, 4'hF, 56'h0));
    repeat (8) @(negedge clk);
    apb_check(ADDR_UNKNOWN_COUNT, 32'd1, "UNKNOWN_COUNT counting again after saturation");
    $display("UNKNOWN_COUNT held at %0d over %0d unknown opcodes", UNKNOWN_LIMIT, sent);
  endtask

  task automatic test_apb();
    power_on(20, 6);
    test_registers();
    test_link_during_core_access();
    test_sram_windows();
    test_status();
    test_time_snapshot();
    test_epoch_and_delays();
    test_unknown_saturation();
    finish_run();
  endtask

  // SRAM WORD REWRITTEN WHILE A PLAYER READS IT
  localparam logic [63:0] RACE_FIRST = 64'h0000_0000_0000_0010;
  localparam logic [63:0] RACE_OLD = 64'h0100_0000_0025_0000;
  localparam logic [63:0] RACE_NEW = 64'hFF80_0000_FFCB_0000;

  // Channel 0 plays the word under rewrite, channel 1 the old word and channel 2 the new one
  task automatic race_round(input int delay, output int outcome);
    logic [63:0] start, stamp;
    logic [31:0] unused;
    apb_outcome_t result;
    longint start_edge, window;
    bit same_old, same_new, distinct;

    sram_write(0, 1, RACE_OLD);
    apb_write(sram_address(0, 1, 1'b0), RACE_NEW[31:0]);
    start = time_ahead(140);
    link_post(stop_message(start, 4'b0111));
    link_post(realign_message(start, 4'b0111, 48'h0100_0000_0000));
    link_post(amplitude_message(start, 4'b0111, 16'd20000));
    link_post(slope_message(start, 4'b0111, 32'h0));
    stamp = start + 48;
    start_edge = last_link_edge + 40;
    fork
      link_drive_at(start_edge, start_message(stamp, 4'b0111, 8'd0));
      begin
        wait_cycle(start_edge + delay);
        apb_transfer(1'b1, sram_address(0, 1, 1'b1), RACE_NEW[63:32], unused, result);
        if (result != APB_OK) fail($sformatf("race write ended %s", result.name()));
      end
    join

    window = cycle_of(stamp + 16) + EVENT_LATENCY;
    wait_cycle(window + 41);
    for (longint at = cycle_of(start) + EVENT_LATENCY; at < window; at++)
      if (channel_word(dac_at(at), 0) !== channel_word(dac_at(at), 1)
          || channel_word(dac_at(at), 0) !== channel_word(dac_at(at), 2)) begin
        fail($sformatf("channels 0 to 2 differ in cycle %0d before the rewritten segment", at));
        break;
      end
    same_old = 1'b1;
    same_new = 1'b1;
    distinct = 1'b0;
    for (longint at = window; at < window + 40; at++) begin
      if (channel_word(dac_at(at), 0) !== channel_word(dac_at(at), 1)) same_old = 1'b0;
      if (channel_word(dac_at(at), 0) !== channel_word(dac_at(at), 2)) same_new = 1'b0;
      if (channel_word(dac_at(at), 1) !== channel_word(dac_at(at), 2)) distinct = 1'b1;
    end
    if (!distinct) fail("bench: the old and the new segment give the same output");
    if (same_old) outcome = 0;
    else if (same_new) outcome = 1;
    else begin
      outcome = -1;
      fail($sformatf("rewrite %0d cycles after the start: channel 0 played neither the old nor the new segment",
                     delay));
    end
  endtask

  task automatic test_sram_race();
    int outcome, previous, flip;
    int counts [2];
    power_on(20, 6);
    for (int memory = 0; memory < 3; memory++) sram_write(memory, 0, RACE_FIRST);
    sram_write(1, 1, RACE_OLD);
    sram_write(2, 1, RACE_NEW);
    apb_write(ADDR_TABLE_STATE, 32'h0);
    set_time(64'h0000_0004_0000_0000);
    counts = '{0, 0};

    // coarse sweep to find where the player reads the word, then every cycle around it
    flip = -1;
    previous = 1;
    for (int delay = -32; delay <= 192; delay += 8) begin
      race_round(delay, outcome);
      if (outcome >= 0) counts[outcome]++;
      if (flip < 0 && outcome == 0 && previous == 1) flip = delay;
      previous = outcome;
    end
    if (flip < 0) fail("the rewrite never changed which segment the player used");
    else
      for (int delay = flip - 9; delay < flip + 2; delay++) begin
        race_round(delay, outcome);
        if (outcome >= 0) counts[outcome]++;
      end
    $display("segment rewrite: the old word from %0d cycles on, %0d rounds played it, %0d the new word",
             flip, counts[0], counts[1]);
    if (counts[0] == 0 || counts[1] == 0) fail("the rewrite sweep did not see both outcomes");
    finish_run();
  endtask

  // TRAFFIC FOR THE RESET RUNS
  localparam int TRAFFIC_MAX = 512;
  localparam int TRAFFIC_RECORD = 4096;
  localparam longint TRAFFIC_FRAMES_AT = 180;
  localparam longint TRAFFIC_RESET_AT = TRAFFIC_FRAMES_AT + 937;

  longint traffic_offset [TRAFFIC_MAX];
  logic [127:0] traffic_message [TRAFFIC_MAX];
  logic [127:0] traffic_record [TRAFFIC_RECORD];
  int traffic_count = 0;
  int traffic_unknown = 0;
  longint traffic_length = 0;
  logic [63:0] traffic_anchor = '0;
  logic [63:0] traffic_prologue = '0;
  longint traffic_edge = 0;
  bit traffic_running = 1'b0;
  bit traffic_stop = 1'b0;

  task automatic traffic_add(longint offset, logic [127:0] message);
    traffic_offset[traffic_count] = offset;
    traffic_message[traffic_count] = message;
    traffic_count++;
  endtask

  task automatic load_traffic_ramps();
    for (int memory = 0; memory < 4; memory++) begin
      for (int index = 0; index < 7; index++)
        sram_write(memory, index, ramp_segment((index % 2 == 1) ? (32'h0000_1000 << memory)
                                                                : -(32'h0000_1000 << memory),
                                               16'((index % 3 - 1) * (40 + 10 * memory)),
                                               16'(16 + 5 * index)));
      sram_write(memory, 7, ramp_segment(32'h0, 16'h0, 16'h0));
      for (int index = 0; index < 5; index++)
        sram_write(memory, 16 + index, ramp_segment(32'h0000_0800 * (index + 1),
                                                    (index % 2 == 1) ? -16'sd60 : 16'sd45,
                                                    16'(20 + 3 * index)));
      sram_write(memory, 21, ramp_segment(32'h0, 16'h0, 16'h0));
    end
  endtask

  // Counter value in cycle n0 + offset is the anchor time + offset - 2. Each channel holds one
  // pending event, so the frames start once the prologue has fired.
  task automatic build_traffic();
    logic [63:0] now, stamp;
    longint offset;
    int channel, kind;
    traffic_count = 0;
    traffic_unknown = 0;
    traffic_anchor = 64'h0000_0003_0000_1000;
    traffic_prologue = traffic_anchor + 170;
    traffic_add(0, link_message(traffic_anchor, OP_SET_TIME, 4'h0, 56'h0));
    traffic_add(7, stop_message(traffic_prologue, 4'hF));
    traffic_add(14, realign_message(traffic_prologue, 4'hF, 48'h1000_0000_0000));
    traffic_add(21, amplitude_message(traffic_prologue, 4'hF, 16'd24000));
    traffic_add(28, slope_message(traffic_prologue, 4'hF, 32'h0));
    for (int frame = 0; frame < 10; frame++)
      for (int slot = 0; slot < 20; slot++) begin
        offset = TRAFFIC_FRAMES_AT + 140 * frame + 7 * slot;
        now = traffic_anchor + 64'(offset) - 2;
        case (slot)
          0, 2, 4, 6: begin
            channel = slot / 2;
            kind = (frame + channel) % 5;
            stamp = now + 132 + 64'((5 * frame + 3 * channel) % 8);
            case (kind)
              0: traffic_add(offset, frequency_message(stamp, 4'(1 << channel),
                                                       48'h0800_0000_0000 + 48'h0123_4567 * frame
                                                       + 48'h0300_0000_0000 * channel));
              1: traffic_add(offset, slope_message(stamp, 4'(1 << channel),
                                                   ((frame + channel) % 2 == 1) ? 32'h0000_2000
                                                                                : 32'hFFFF_E800));
              2: traffic_add(offset, amplitude_message(stamp, 4'(1 << channel),
                                                       16'(12000 + 2500 * ((frame + channel) % 9))));
              3: traffic_add(offset, realign_message(stamp, 4'(1 << channel),
                                                     48'h0400_0000_0000 + (48'h1 << (40 + channel))));
              default: traffic_add(offset, slope_message(stamp, 4'(1 << channel), 32'h0));
            endcase
          end
          3: traffic_add(offset, start_message(now + 130, 4'(1 << (frame % 4)),
                                               (frame % 2 == 1) ? 8'd16 : 8'd0));
          9: traffic_add(offset, stop_message(now + 130, 4'(1 << ((frame + 2) % 4))));
          7: begin
            if (frame % 3 == 1) begin
              traffic_add(offset, link_message(now + 150, 4'(8 + frame % 8),
                                               (frame % 2 == 1) ? 4'hF : 4'h0, 56'h0));
              traffic_unknown++;
            end else begin
              traffic_add(offset, link_message(now + 150, OP_NOP, 4'hF, 56'h12_3456));
            end
          end
          11: begin
            if (frame == 4) traffic_add(offset, amplitude_message(now - 20, 4'b0010, 16'd9000));
            else if (frame == 6) traffic_add(offset, realign_message(now + 30, 4'b0100,
                                                                     48'h0200_0000_0000));
            else traffic_add(offset, frequency_message(now + 140, 4'h0, 48'hFFFF));
          end
          default: traffic_add(offset, link_message(now + 150, OP_NOP, 4'(slot), 56'(offset)));
        endcase
      end
    traffic_length = traffic_offset[traffic_count - 1] + 450;
  endtask

  // mode 0 records, 1 compares, 2 compares after a core reset
  task automatic traffic_pass(input int mode);
    longint n0;
    traffic_stop = 1'b0;
    link_send_held(traffic_message[0], n0);
    if (mode == 2 && n0 != core_release_edge + 3)
      fail($sformatf("first message after the core reset taken at edge %0d, expected %0d", n0,
                     core_release_edge + 3));
    anchor_edge = n0;
    anchor_time = traffic_anchor;
    traffic_edge = n0;
    traffic_running = 1'b1;
    fork
      for (int index = 1; index < traffic_count; index++) begin
        while (cycle < n0 + traffic_offset[index] - 1 && !traffic_stop) @(negedge clk);
        if (traffic_stop) break;
        link_drive_at(n0 + traffic_offset[index], traffic_message[index]);
      end
      begin
        longint head;
        int mismatches;
        head = cycle_of(traffic_prologue) + EVENT_LATENCY;
        mismatches = 0;
        for (longint line = 0; line < traffic_length; line++) begin
          wait_cycle(n0 + line);
          if (traffic_stop) break;
          if (mode == 0) begin
            traffic_record[line] = dac_data;
            if (n0 + line == head + 2)
              for (int channel = 0; channel < 4; channel++)
                if (channel_word(dac_data, channel) == 32'h0)
                  fail($sformatf("bench: channel %0d is silent after the traffic prologue", channel));
          end
          else if (n0 + line >= head && dac_data !== traffic_record[line]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("traffic cycle n0+%0d: dac_data %h, the clean pass had %h", line,
                             dac_data, traffic_record[line]));
          end else if (mode == 2 && n0 + line < head && dac_data !== '0) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("traffic cycle n0+%0d: dac_data %h after a core reset, expected zero",
                             line, dac_data));
          end
        end
        if (mismatches > 4) fail($sformatf("%0d traffic cycles differ in all", mismatches));
      end
    join
    traffic_running = 1'b0;
  endtask

  // BACKGROUND APB TRAFFIC
  localparam int SCRATCH_BASE = 200;

  bit background_run = 1'b0;
  bit declare_pending = 1'b0;    // a core reset in mid-traffic set HELD again
  logic [63:0] scratch_value [4][4];
  logic [31:0] expected_epoch_high = 32'h0;

  task automatic judge_transfer(input apb_outcome_t outcome, input string what);
    if (outcome == APB_ERROR && !core_error_allowed(apb_start_time, apb_end_time))
      fail($sformatf("%s ended with apb_pslverr outside a core reset", what));
  endtask

  task automatic background_read(input logic [15:0] address, output logic [31:0] data);
    apb_outcome_t outcome;
    for (int attempt = 0; attempt < 60; attempt++) begin
      background_declare();
      apb_transfer(1'b0, address, 32'h0, data, outcome);
      judge_transfer(outcome, $sformatf("background read of %h", address));
      if (outcome == APB_OK) return;
    end
    fail($sformatf("background read of %h never succeeded", address));
  endtask

  // The traffic's next pass needs the tables declared loaded before its first start
  task automatic background_declare();
    logic [31:0] unused;
    apb_outcome_t outcome;
    if (!declare_pending || rst_n !== 1'b1 || cycle < core_release_edge + 3) return;
    apb_transfer(1'b1, ADDR_TABLE_STATE, 32'h0, unused, outcome);
    judge_transfer(outcome, "background TABLE_STATE write");
    if (outcome == APB_OK) declare_pending = 1'b0;
  endtask

  task automatic apb_background();
    int iteration;
    iteration = 0;
    while (background_run) begin
      int memory, word;
      logic [63:0] old_value, new_value, value;
      logic [31:0] data;
      apb_outcome_t lower, upper;
      realtime first_start;
      bit reset_overlap;
      memory = iteration % 4;
      word = (iteration / 4) % 4;
      old_value = scratch_value[memory][word];
      new_value = {32'h9E37_79B9 * iteration, 32'hA500_0000 | 32'(iteration)};
      upper = APB_ABORTED;
      background_declare();
      apb_transfer(1'b1, sram_address(memory, SCRATCH_BASE + word, 1'b0), new_value[31:0], data,
                   lower);
      first_start = apb_start_time;
      judge_transfer(lower, "background lower-half write");
      if (lower == APB_OK) begin
        background_declare();
        apb_transfer(1'b1, sram_address(memory, SCRATCH_BASE + word, 1'b1), new_value[63:32],
                     data, upper);
        judge_transfer(upper, "background upper-half write");
      end
      reset_overlap = core_error_allowed(first_start, apb_end_time);
      background_read(sram_address(memory, SCRATCH_BASE + word, 1'b0), value[31:0]);
      background_read(sram_address(memory, SCRATCH_BASE + word, 1'b1), value[63:32]);
      if (lower != APB_OK) begin
        if (value !== old_value)
          fail($sformatf("scratch word %0d of SRAM %0d is %h after a failed lower-half write, expected %h",
                         SCRATCH_BASE + word, memory, value, old_value));
      end else if (upper == APB_OK && !reset_overlap) begin
        if (value !== new_value)
          fail($sformatf("scratch word %0d of SRAM %0d is %h, expected %h", SCRATCH_BASE + word,
                         memory, value, new_value));
      end else if (!(value === new_value || (upper != APB_OK && value === old_value)
                     || (reset_overlap && value === {new_value[63:32], 32'h0}))) begin
        fail($sformatf("scratch word %0d of SRAM %0d is %h after an interrupted write of %h over %h",
                       SCRATCH_BASE + word, memory, value, new_value, old_value));
      end
      scratch_value[memory][word] = value;
      background_read(ADDR_EPOCH_HI, data);
      if (data !== expected_epoch_high)
        fail($sformatf("background read of EPOCH_HI returned %h, expected %h", data,
                       expected_epoch_high));
      iteration++;
    end
  endtask

  task automatic load_scratch();
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < 4; word++) begin
        scratch_value[memory][word] = {32'h5C00_0000 + 32'(16 * memory + word), 32'h0000_5C5C};
        sram_write(memory, SCRATCH_BASE + word, scratch_value[memory][word]);
      end
  endtask

  task automatic check_scratch(input string what);
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < 4; word++)
        sram_check(memory, SCRATCH_BASE + word, scratch_value[memory][word], what);
  endtask

  task automatic check_ramps_kept();
    for (int memory = 0; memory < 4; memory++) begin
      sram_check(memory, 0, ramp_segment(-(32'h0000_1000 << memory), 16'(-(40 + 10 * memory)),
                                         16'd16), "ramp word after a core reset");
      sram_check(memory, 7, 64'h0, "ramp word after a core reset");
      sram_check(memory, 17, ramp_segment(32'h0000_1000, -16'sd60, 16'd23),
                 "ramp word after a core reset");
    end
  endtask

  // RESET RUNS
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  // APB accesses while the core is held in reset for a long time
  task automatic access_during_core_reset();
    sram_write(3, 220, 64'hA1A2_A3A4_A5A6_A7A8);
    apb_write(sram_address(3, 220, 1'b0), 32'hB5B6_B7B8);
    @(negedge clk);
    core_reset_assert();
    fork
      core_reset_release(60);
      begin
        // two clk cycles into reset, then the two-flop synchronizer on the APB side
        #(2.0 * clk_period + 3.0 * pclk_period);
        apb_check(ADDR_APB_STATUS, 32'h1, "APB_STATUS during a core reset", 32'h1);
        apb_write_error(sram_address(3, 220, 1'b1), 32'hB1B2_B3B4);
        apb_read_error(channel_delay_address(0), 1'b0);
        apb_check(ADDR_ID, ID_VALUE, "ID during a core reset");
      end
    join
    wait_core_recovered();
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS after a core reset", 32'h1);
    sram_check(3, 220, 64'hA1A2_A3A4_A5A6_A7A8, "SRAM write refused during a core reset");
  endtask

  // Accesses in the first cycle after rst_n rises; DELAY2 as the write leaves it
  task automatic first_accesses_after_core_reset(output logic [31:0] delay2);
    longint taken;
    logic [31:0] data;
    apb_outcome_t outcome;
    realtime release_time, started, finished;
    logic [63:0] value;
    value = 64'h0000_0007_7777_0000;
    release_time = $realtime;
    fork
      begin
        link_send_held(link_message(value, OP_SET_TIME, 4'h0, 56'h0), taken);
        if (taken != core_release_edge + 3)
          fail($sformatf("first message after the core reset taken at edge %0d, expected %0d",
                         taken, core_release_edge + 3));
        anchor_edge = taken;
        anchor_time = value;
      end
      begin
        @(negedge pclk);
        apb_transfer(1'b1, channel_delay_address(2), 32'h0000_2468, data, outcome, 1'b1);
        started = apb_start_time - release_time;
        finished = apb_end_time - release_time;
        if (outcome == APB_ERROR && !core_error_allowed(apb_start_time, apb_end_time))
          fail("core write in the first pclk cycle after the core reset failed too late");
      end
    join
    wait_core_recovered();
    delay2 = (outcome == APB_OK) ? 32'h0000_2468 : 32'h0;
    apb_check(channel_delay_address(2), delay2,
              $sformatf("DELAY2 after a write from %0.1f to %0.1f ns after rst_n rose that ended %s",
                        started, finished, outcome.name()));
    check_time_read("time set by the first message after the core reset");
    if (dac_data !== '0) fail("dac_data is not zero after the core reset");
  endtask

  // TIME AFTER A CORE RESET
  // pclk falling edges take the same place against clk every three pclk cycles,
  // and a TIME_LO read started on such an edge takes its snapshot a fixed number
  // of cycles after the start. A read after a set time gives that number.
  task automatic aligned_time_read(output logic [63:0] value, output longint start);
    logic [31:0] low, high;
    apb_outcome_t outcome;
    if (3.0 * pclk_period != 8.0 * clk_period)
      fail($sformatf("bench: aligned TIME reads need three pclk cycles to span eight clk cycles, not %0.3f and %0.3f ns",
                     pclk_period, clk_period));
    do @(negedge pclk);
    while ($rtoi(($realtime - pclk_offset) / pclk_period + 0.5) % 3 != 0);
    apb_transfer(1'b0, ADDR_TIME_LO, 32'h0, low, outcome, 1'b1);
    start = apb_start_cycle;
    if (outcome != APB_OK) fail($sformatf("aligned TIME_LO read ended %s", outcome.name()));
    apb_read(ADDR_TIME_HI, high);
    value = {high, low};
  endtask

  // The counters restart from zero in the cycle in which the core leaves reset,
  // the second edge that samples rst_n high
  task automatic time_after_core_reset(input int cycles);
    logic [63:0] value, stamp, expected;
    longint start, snapshot_delay, event_cycle;
    int latency;

    // the reset starts at the same time value for each length, so that the
    // lengths give both parities of the count through the reset
    set_time(64'h0000_0006_0000_0100);
    repeat (20) @(negedge clk);
    aligned_time_read(value, start);
    snapshot_delay = longint'(value - time_of(start));

    wait_cycle(cycle_of(64'h0000_0006_0000_0100 + 300));
    core_reset_pulse(cycles);
    wait_core_recovered();
    aligned_time_read(value, start);
    expected = 64'(start + snapshot_delay - (core_release_edge + 1));
    if (value !== expected)
      fail($sformatf("TIME reads %0d after a core reset of %0d cycles, expected %0d", value, cycles,
                     expected));

    // tile counters, seen through the fire time of a link update
    anchor_edge = core_release_edge - 1;
    anchor_time = 64'h0;
    stamp = time_ahead(140);
    link_post(amplitude_message(stamp, 4'hF, 16'd28000));
    link_post(frequency_message(stamp, 4'hF, 48'h0123_4000_0000));
    event_cycle = cycle_of(stamp);
    wait_cycle(event_cycle + 42);
    for (int channel = 0; channel < 4; channel++) begin
      latency = first_change(event_cycle, channel);
      if (latency != EVENT_LATENCY)
        fail($sformatf("channel %0d after a core reset of %0d cycles: update at time %0d first seen after %0d cycles",
                       channel, cycles, stamp, latency));
      apb_check(channel_status_address(channel), 32'h0, "CH_STATUS after updates that follow a core reset");
    end
  endtask

  // DAC_FORMAT as well, which the core reset must clear and presetn must keep
  task automatic set_registers_nonzero(output logic [31:0] expected [12]);
    apb_write(ADDR_DAC_FORMAT, 32'h0000_0001);
    apb_write(ADDR_EPOCH_LO, 32'h1111_2222);
    apb_write(ADDR_EPOCH_HI, 32'h0000_0033);
    for (int channel = 0; channel < 4; channel++)
      apb_write(channel_delay_address(channel), 32'h0001_0123 + 32'h0001_0000 * channel);
    foreach (expected[index]) expected[index] = 32'h0;
    expected[0] = 32'h1111_2222;
    expected[1] = 32'h0000_0033;
    for (int channel = 0; channel < 4; channel++)
      expected[2 + channel] = 32'h0001_0123 + 32'h0001_0000 * channel;
  endtask

  task automatic mid_traffic_reset(input int kind);
    wait (traffic_running);
    wait_cycle(traffic_edge + TRAFFIC_RESET_AT);
    if (kind != RESET_APB) traffic_stop = 1'b1;
    case (kind)
      RESET_CORE: core_reset_pulse(CORE_RESET_MIN_CYCLES);
      RESET_APB: begin
        @(negedge pclk);
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
      end
      default: both_reset_pulse(CORE_RESET_MIN_CYCLES, APB_RESET_MIN_CYCLES);
    endcase
    if (kind != RESET_APB) declare_pending = 1'b1;
  endtask

  task automatic test_reset(input int kind);
    logic [31:0] expected [12];
    logic [31:0] status, delay2;

    if (kind == RESET_BOTH) power_on(CORE_RESET_MIN_CYCLES, APB_RESET_MIN_CYCLES);
    else power_on(20, 6);
    check_registers_reset("reset value");
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS after power-on", 32'h1);
    load_traffic_ramps();
    apb_write(ADDR_TABLE_STATE, 32'h0);
    load_scratch();
    build_traffic();
    if (kind == RESET_APB) begin
      set_registers_nonzero(expected);
      expected_epoch_high = expected[1];
    end
    apb_write(ADDR_UNKNOWN_COUNT, 32'h0);

    // clean pass
    traffic_pass(0);
    apb_check(ADDR_UNKNOWN_COUNT, 32'(traffic_unknown), "UNKNOWN_COUNT after the traffic");
    apb_check(channel_status_address(0), 32'h0, "CH_STATUS0 after the traffic");
    apb_check(channel_status_address(3), 32'h0, "CH_STATUS3 after the traffic");
    apb_read(channel_status_address(1), status);
    if ((status & 32'b0011) != 32'b0011)
      fail($sformatf("CH_STATUS1 is %h after an overrun by a late update", status));
    apb_read(channel_status_address(2), status);
    if ((status & 32'b1001) != 32'b1001)
      fail($sformatf("CH_STATUS2 is %h after an overrun by a retargeted realign", status));

    // each reset alone
    case (kind)
      RESET_CORE: begin
        time_after_core_reset(CORE_RESET_MIN_CYCLES + 1);
        time_after_core_reset(CORE_RESET_MIN_CYCLES);
        set_registers_nonzero(expected);
        access_during_core_reset();
        check_registers_reset("after a long core reset");
        set_registers_nonzero(expected);
        @(negedge clk);
        core_reset_pulse(CORE_RESET_MIN_CYCLES);
        first_accesses_after_core_reset(delay2);
        check_registers_reset("after a core reset of minimum length");
        check_ramps_kept();
        check_scratch("scratch words after a core reset");
      end
      RESET_APB: begin
        @(negedge pclk);
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
        fork
          apb_check(ADDR_EPOCH_LO, expected[0], "first transfer after presetn", 32'hFFFF_FFFF,
                    1'b1);
          begin
            link_send_held(link_message(64'h0000_0007_7777_0000, OP_SET_TIME, 4'h0, 56'h0),
                           anchor_edge);
            anchor_time = 64'h0000_0007_7777_0000;
          end
        join
        check_time_read("time set by the first message after presetn");
        expected[10] = 32'h0;
        expected[11] = 32'(traffic_unknown);
        for (int index = 6; index < 10; index++) begin
          apb_read(CORE_ADDRESS[index], status);
          expected[index] = status;
        end
        @(negedge pclk);
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
        check_core_registers(expected, "after presetn");
        apb_check(ADDR_DAC_FORMAT, 32'h1, "DAC_FORMAT after presetn");
      end
      default: begin
        apb_write(ADDR_DAC_ENABLE, 32'h0000_0006);
        apb_write(ADDR_DAC_FORMAT, 32'h0000_0001);
        @(negedge pclk);
        both_reset_pulse(CORE_RESET_MIN_CYCLES, APB_RESET_MIN_CYCLES);
        first_accesses_after_core_reset(delay2);
        check_registers_reset("after both resets together", delay2);
        if (delay2 != 32'h0) apb_write(channel_delay_address(2), 32'h0);
        check_ramps_kept();
        check_scratch("scratch words after both resets");
        fork
          begin
            @(negedge pclk);
            core_reset_assert();
            apb_reset_pulse(APB_RESET_MIN_CYCLES);
            apb_check(ADDR_ID, ID_VALUE, "first transfer after presetn, core still in reset",
                      32'hFFFF_FFFF, 1'b1);
          end
          core_reset_release(CORE_RESET_MIN_CYCLES);
        join
        wait_core_recovered();
      end
    endcase

    // reset in mid-traffic, with APB transfers in flight, and the tables declared loaded again after
    // every core reset
    apb_write(ADDR_TABLE_STATE, 32'h0);
    background_run = 1'b1;
    fork
      apb_background();
      begin
        fork
          traffic_pass(1);
          mid_traffic_reset(kind);
        join
        if (kind != RESET_APB) traffic_pass(2);
        background_run = 1'b0;
      end
    join
    if (kind == RESET_APB) begin
      expected[11] = 32'(2 * traffic_unknown);
      check_core_registers(expected, "after presetn in mid-traffic");
      apb_check(ADDR_DAC_FORMAT, 32'h1, "DAC_FORMAT after presetn in mid-traffic");
      apb_check(ADDR_UNKNOWN_COUNT, 32'(2 * traffic_unknown), "UNKNOWN_COUNT after two passes");
    end else begin
      apb_check(ADDR_UNKNOWN_COUNT, 32'(traffic_unknown), "UNKNOWN_COUNT after the reset");
    end
    check_scratch("scratch words at the end");

    // presetn while a register write waits in the merge, from a core reset
    if (kind == RESET_APB) begin
      @(negedge clk);
      core_reset_pulse(CORE_RESET_MIN_CYCLES + 1);
      wait_core_recovered();
      apb_write(ADDR_TABLE_STATE, 32'h0);
      presetn_merge_trials();

      // register writes against realigns in a crowded merge, after a core reset that ends the ramps
      @(negedge clk);
      core_reset_pulse(CORE_RESET_MIN_CYCLES + 1);
      wait_core_recovered();
      apb_write(ADDR_TABLE_STATE, 32'h0);
      register_age_trials();
    end
    finish_run();
  endtask

  // RESET SWEEP OVER ONE CORE TRANSFER
  localparam logic [63:0] SWEEP_OLD = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] SWEEP_NEW = 64'hF0E1_D2C3_B4A5_9687;
  localparam int SWEEP_WORD = 2;

  function automatic logic [63:0] guard_word(int memory, int word);
    return {16'h6A00 + 16'(memory), 16'(word), 32'h9000_0000 + 32'(memory * 256 + word)};
  endfunction

  task automatic check_guards(input string what);
    for (int word = 0; word < 4; word++)
      if (word != SWEEP_WORD) sram_check(0, word, guard_word(0, word), what);
    for (int memory = 1; memory < 4; memory++) begin
      sram_check(memory, 0, guard_word(memory, 0), what);
      sram_check(memory, SWEEP_WORD, guard_word(memory, SWEEP_WORD), what);
    end
  endtask

  // The core reset, alone or with presetn, falls in clk cycle step of the transfer, presetn alone
  // in pclk cycle step
  task automatic sweep_step(input int kind, input bit write, input int step);
    logic [31:0] data;
    logic [63:0] value;
    apb_outcome_t outcome, verify;
    int setups;
    string what;
    what = $sformatf("%s reset at cycle %0d of a core %s", (kind == RESET_CORE) ? "core"
                     : (kind == RESET_APB) ? "APB" : "both", step, write ? "write" : "read");
    if (write) apb_write(sram_address(0, SWEEP_WORD, 1'b0), SWEEP_NEW[31:0]);
    setups = apb_setup_count;
    fork
      apb_transfer(write, sram_address(0, SWEEP_WORD, 1'b1), SWEEP_NEW[63:32], data, outcome);
      begin
        wait (apb_setup_count != setups);
        if (kind == RESET_APB) begin
          repeat (step) @(negedge pclk);
          apb_reset_pulse(APB_RESET_MIN_CYCLES);
        end else begin
          repeat (step + 1) @(negedge clk);
          if (kind == RESET_CORE) core_reset_pulse(CORE_RESET_MIN_CYCLES);
          else both_reset_pulse(CORE_RESET_MIN_CYCLES, APB_RESET_MIN_CYCLES);
        end
      end
    join

    // the next access is served normally
    if (kind == RESET_APB) begin
      if (presetn !== 1'b1) @(posedge presetn);
      apb_transfer(1'b0, sram_address(0, SWEEP_WORD, 1'b1), 32'h0, value[63:32], verify, 1'b1);
    end else begin
      wait_core_recovered();
      if (dac_data !== '0) fail($sformatf("%s: dac_data not zero after the core reset", what));
      apb_transfer(1'b0, sram_address(0, SWEEP_WORD, 1'b1), 32'h0, value[63:32], verify);
    end
    if (verify != APB_OK) fail($sformatf("%s: the next access ended %s", what, verify.name()));
    apb_read(sram_address(0, SWEEP_WORD, 1'b0), value[31:0]);

    if (write) begin
      if (value !== SWEEP_OLD && value !== SWEEP_NEW)
        fail($sformatf("%s: the word reads %h, neither old %h nor new %h", what, value, SWEEP_OLD,
                       SWEEP_NEW));
      else if (outcome == APB_OK && value !== SWEEP_NEW)
        fail($sformatf("%s: the write ended without error but the word is %h", what, value));
    end else begin
      if (value !== SWEEP_OLD) fail($sformatf("%s: the word changed to %h", what, value));
      if (outcome == APB_OK && data !== SWEEP_OLD[63:32])
        fail($sformatf("%s: the read returned %h without error, expected %h", what, data,
                       SWEEP_OLD[63:32]));
    end
    if (outcome == APB_ERROR && kind == RESET_APB)
      fail($sformatf("%s: apb_pslverr without a core reset", what));
    if (value !== SWEEP_OLD) sram_write(0, SWEEP_WORD, SWEEP_OLD);
    check_guards(what);
  endtask

  // DAC_ENABLE OR DAC_FORMAT WRITE UNDER A RESET
  // The sweep case realigns every channel, so the port shows the same samples from its first
  // compared cycle on, whatever the channels did before. Bits 0 and 3 of DAC_ENABLE keep their
  // value. The DAC_FORMAT write meets channels 0 and 3 disabled, so that it turns their zero code
  // as well as the samples of the others.
  localparam logic [3:0] ENABLE_OLD = 4'h5;
  localparam logic [3:0] ENABLE_NEW = 4'h3;
  localparam logic [3:0] FORMAT_ENABLE = 4'h6;

  longint presetn_limit = 0;
  int write_performed [2][3];
  int write_lost [2][3];
  int write_hidden [2][3];

  // Port word from the model's samples under the values in force
  function automatic logic [127:0] port_word(logic [127:0] word, logic [3:0] enable, logic offset_binary);
    for (int channel = 0; channel < 4; channel++)
      if (!enable[channel]) word[32 * channel +: 32] = 32'h0;
    if (offset_binary)
      for (int index = 0; index < 8; index++) word[16 * index + 15] = ~word[16 * index + 15];
    return word;
  endfunction

  // Port against the case up to cycle last: the earlier values in force up to the write's edge, the
  // later ones after it. The edge is -1 where the stream never switched.
  task automatic check_port_stream(input longint last, input logic [3:0] earlier_enable,
                                   input logic earlier_format, input logic [3:0] later_enable,
                                   input logic later_format, input string what,
                                   output longint write_edge);
    longint from;
    write_edge = -1;
    from = case_n0 + case_first;
    if (last >= from + case_dac_lines) begin
      fail($sformatf("bench: %s: cycle %0d is past the sweep case", what, last));
      return;
    end
    for (longint at = from; at <= last; at++) begin
      logic [127:0] seen, earlier, later;
      seen = dac_at(at);
      earlier = port_word(case_dac[at - from], earlier_enable, earlier_format);
      later = port_word(case_dac[at - from], later_enable, later_format);
      if (write_edge < 0 && seen !== earlier && seen === later) write_edge = at - 1;
      if (seen !== ((write_edge < 0) ? earlier : later)) begin
        fail($sformatf("%s: cycle %0d (sweep line %0d) shows %h, expected %h with DAC_ENABLE %h and DAC_FORMAT %b",
                       what, at, at - from, seen, (write_edge < 0) ? earlier : later,
                       (write_edge < 0) ? earlier_enable : later_enable,
                       (write_edge < 0) ? earlier_format : later_format));
        return;
      end
    end
  endtask

  // Plays the sweep case and compares every cycle of it
  task automatic sweep_replay(input logic [3:0] enable, input logic offset_binary, input string what);
    longint write_edge;
    case_started = 1'b0;
    drive_case_link();
    wait_cycle(case_n0 + case_first + case_dac_lines);
    check_port_stream(case_n0 + case_first + case_dac_lines - 1, enable, offset_binary, enable,
                      offset_binary, what, write_edge);
  endtask

  // The reset falls in clk cycle step of the write, or presetn alone in pclk cycle step
  task automatic dac_sweep_step(input int kind, input bit format_write, input int step);
    logic [31:0] unused, value;
    logic [15:0] address;
    logic [3:0] earlier_enable, later_enable;
    logic earlier_format, later_format;
    apb_outcome_t outcome;
    longint write_edge, start, reset_cycle, last;
    int setups;
    bit hidden;
    string name, what;
    hidden = 1'b0;
    name = format_write ? "DAC_FORMAT" : "DAC_ENABLE";
    what = $sformatf("%s reset at cycle %0d of a %s write", (kind == RESET_CORE) ? "core"
                     : (kind == RESET_APB) ? "APB" : "both", step, name);
    address = format_write ? ADDR_DAC_FORMAT : ADDR_DAC_ENABLE;
    earlier_enable = format_write ? FORMAT_ENABLE : ENABLE_OLD;
    later_enable = format_write ? FORMAT_ENABLE : ENABLE_NEW;
    earlier_format = 1'b0;
    later_format = format_write;
    apb_write(ADDR_DAC_ENABLE, 32'(earlier_enable));
    case_started = 1'b0;
    drive_case_link();
    wait_cycle(case_n0 + case_first + 8);
    last = case_n0 + case_first + case_dac_lines - 1;

    setups = apb_setup_count;
    fork
      apb_transfer(1'b1, address, format_write ? 32'hFFFF_FFFF : {28'hFFFF_FFF, ENABLE_NEW}, unused,
                   outcome);
      begin
        wait (apb_setup_count != setups);
        start = apb_start_cycle;
        if (kind == RESET_APB) begin
          repeat (step) @(negedge pclk);
          reset_cycle = cycle;
          // the interface's bound for a write cut by presetn, two pclk and three clk cycles
          fork
            apb_reset_pulse(APB_RESET_MIN_CYCLES);
            begin
              #(2.0 * pclk_period + 3.0 * clk_period);
              presetn_limit = cycle;
            end
          join
        end else begin
          repeat (step + 1) @(negedge clk);
          reset_cycle = cycle;
          if (kind == RESET_CORE) core_reset_pulse(CORE_RESET_MIN_CYCLES);
          else both_reset_pulse(CORE_RESET_MIN_CYCLES, APB_RESET_MIN_CYCLES);
        end
      end
    join

    if (kind == RESET_APB) begin
      // presetn leaves both registers alone: the write is performed whole or lost
      wait_cycle(last + 1);
      check_port_stream(last, earlier_enable, earlier_format, later_enable, later_format, what,
                        write_edge);
      apb_read(address, value);
      if (value !== (format_write ? 32'(write_edge >= 0) : 32'((write_edge >= 0) ? ENABLE_NEW : ENABLE_OLD)))
        fail($sformatf("%s: %s reads %h, but the port %s", what, name, value,
                       (write_edge >= 0) ? $sformatf("took the new value at edge %0d", write_edge) : "kept the old value"));
      if (outcome == APB_ERROR) fail($sformatf("%s: apb_pslverr without a core reset", what));
      if (outcome == APB_OK && write_edge < 0)
        fail($sformatf("%s: the write ended without error but was not performed", what));
      if (write_edge > presetn_limit)
        fail($sformatf("%s: performed at edge %0d, later than two pclk and three clk cycles after presetn fell (edge %0d)",
                       what, write_edge, presetn_limit));
      if (write_edge >= 0) begin
        earlier_enable = later_enable;
        earlier_format = later_format;
      end
    end else begin
      // the DAC register holds its value through the two synchronizer edges of rst_n
      // The core may still perform the write at the first edge after rst_n falls. The DAC register
      // would show it from the next edge, where the reset clears it, so nothing shows.
      check_port_stream(reset_cycle + 1, earlier_enable, earlier_format, later_enable, later_format,
                        what, write_edge);
      hidden = outcome == APB_OK && write_edge < 0;
      if (hidden && reset_cycle + 1 < start + 2)
        fail($sformatf("%s: the write ended without error but did not reach the port", what));
      if (kind == RESET_CORE && outcome == APB_ABORTED)
        fail($sformatf("%s: the write ended without an answer", what));
      wait_core_recovered();
      if (dac_data !== '0) fail($sformatf("%s: dac_data not zero after the core reset", what));
      apb_check(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET), what);
      apb_check(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET), what);
      earlier_enable = DAC_ENABLE_RESET;
      earlier_format = DAC_FORMAT_RESET;
    end
    if (write_edge >= 0) write_performed[format_write][kind]++;
    else if (hidden) write_hidden[format_write][kind]++;
    else write_lost[format_write][kind]++;
    if (write_edge >= 0 && write_edge < start + 2)
      fail($sformatf("%s: performed at edge %0d, before its request could cross (transfer from cycle %0d)",
                     what, write_edge, start));
    sweep_replay(earlier_enable, earlier_format, $sformatf("%s, the case played again", what));
    if (earlier_format != DAC_FORMAT_RESET) apb_write(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET));
  endtask

  task automatic test_reset_sweep();
    logic [31:0] unused;
    apb_outcome_t outcome;
    int clk_length, pclk_length;
    bit ok;
    load_case({case_root, "sweep"}, ok);
    if (!ok) begin
      finish_run();
      return;
    end
    power_on(20, 6);
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < 4; word++)
        sram_write(memory, word, guard_word(memory, word));
    sram_write(0, SWEEP_WORD, SWEEP_OLD);

    // length of an undisturbed core write
    apb_write(sram_address(0, SWEEP_WORD, 1'b0), SWEEP_NEW[31:0]);
    apb_transfer(1'b1, sram_address(0, SWEEP_WORD, 1'b1), SWEEP_NEW[63:32], unused, outcome);
    clk_length = int'(apb_end_cycle - apb_start_cycle) + 1;
    pclk_length = apb_waits + 2;
    if (outcome != APB_OK) fail("undisturbed core write failed");
    sram_check(0, SWEEP_WORD, SWEEP_NEW, "undisturbed core write");
    sram_write(0, SWEEP_WORD, SWEEP_OLD);
    $display("core write takes %0d clk and %0d pclk cycles", clk_length, pclk_length);

    for (int step = 0; step <= clk_length + 2; step++) sweep_step(RESET_CORE, 1'b1, step);
    for (int step = 0; step <= clk_length + 2; step++) sweep_step(RESET_CORE, 1'b0, step);
    for (int step = 0; step <= pclk_length + 1; step++) sweep_step(RESET_APB, 1'b1, step);
    for (int step = 0; step <= pclk_length + 1; step++) sweep_step(RESET_APB, 1'b0, step);
    for (int step = 0; step <= clk_length + 2; step++) sweep_step(RESET_BOTH, 1'b1, step);

    // DAC_ENABLE and DAC_FORMAT writes, each swept over the longer of the two undisturbed writes
    sweep_replay(DAC_ENABLE_RESET, DAC_FORMAT_RESET, "sweep case before the DAC_ENABLE writes");
    clk_length = 0;
    pclk_length = 0;
    for (int register = 0; register < 2; register++) begin
      apb_transfer(1'b1, (register == 0) ? ADDR_DAC_ENABLE : ADDR_DAC_FORMAT,
                   (register == 0) ? 32'(ENABLE_NEW) : 32'h0, unused, outcome);
      if (outcome != APB_OK) fail("undisturbed DAC_ENABLE or DAC_FORMAT write failed");
      if (int'(apb_end_cycle - apb_start_cycle) + 1 > clk_length) clk_length = int'(apb_end_cycle - apb_start_cycle) + 1;
      if (apb_waits + 2 > pclk_length) pclk_length = apb_waits + 2;
    end
    $display("DAC_ENABLE and DAC_FORMAT writes take up to %0d clk and %0d pclk cycles", clk_length, pclk_length);
    for (int register = 0; register < 2; register++) begin
      for (int step = 0; step <= clk_length + 2; step++) dac_sweep_step(RESET_CORE, register != 0, step);
      for (int step = 0; step <= pclk_length + 1; step++) dac_sweep_step(RESET_APB, register != 0, step);
      for (int step = 0; step <= clk_length + 2; step++) dac_sweep_step(RESET_BOTH, register != 0, step);
      $display("%s writes performed and lost: %0d and %0d under rst_n, %0d and %0d under presetn, %0d and %0d under both; %0d more ended without error as the core entered reset and were cleared unseen",
               (register == 0) ? "DAC_ENABLE" : "DAC_FORMAT",
               write_performed[register][RESET_CORE], write_lost[register][RESET_CORE],
               write_performed[register][RESET_APB], write_lost[register][RESET_APB],
               write_performed[register][RESET_BOTH], write_lost[register][RESET_BOTH],
               write_hidden[register][RESET_CORE] + write_hidden[register][RESET_BOTH]);
    end
    finish_run();
  endtask

  // DAC ENABLE AND FORMAT
  // Format of a channel's pair where each sample lies within +-16383, as after realign_all: bits 15
  // and 14 agree in two's complement and differ in offset binary. X where the samples disagree.
  function automatic logic pair_format(logic [31:0] pair);
    logic first, second;
    first = pair[15] ^ pair[14];
    second = pair[31] ^ pair[30];
    return (first == second) ? first : 1'bx;
  endfunction

  // Channels whose bit is set show the samples of the first of them, which must move, the others the
  // zero code of the format, and every channel shows the format
  task automatic check_channels_enabled(input longint from, input int length, input logic [3:0] enable,
                                        input logic offset_binary, input string what);
    int reference;
    reference = -1;
    for (int channel = 3; channel >= 0; channel--)
      if (enable[channel]) reference = channel;
    for (int channel = 0; channel < 4; channel++) begin
      if (enable[channel]) begin
        check_channel_relation(from, length, reference, channel, 1,
                               $sformatf("%s, channel %0d enabled", what, channel));
      end else begin
        for (longint at = from; at < from + length; at++)
          if (channel_word(dac_at(at), channel) !== (offset_binary ? 32'h8000_8000 : 32'h0)) begin
            fail($sformatf("%s: channel %0d is disabled but shows %h in cycle %0d", what, channel,
                           channel_word(dac_at(at), channel), at));
            break;
          end
      end
      for (longint at = from; at < from + length; at++)
        if (pair_format(channel_word(dac_at(at), channel)) !== offset_binary) begin
          fail($sformatf("%s: channel %0d shows %h in cycle %0d, not in %s", what, channel,
                         channel_word(dac_at(at), channel), at,
                         offset_binary ? "offset binary" : "two's complement"));
          break;
        end
    end
  endtask

  // After a core reset epoch and delays are zero, so a realign makes every channel the same
  task automatic realign_all(output longint window);
    logic [63:0] stamp;
    set_time(64'h0000_0005_0000_0000);
    stamp = time_ahead(150);
    link_post(amplitude_message(stamp, 4'hF, 16'd30000));
    link_post(realign_message(stamp, 4'hF, 48'h0123_4000_0000));
    window = cycle_of(stamp) + EVENT_LATENCY;
    wait_cycle(window + 41);
  endtask

  task automatic dac_enable_during_core_reset();
    longint window;
    apb_write(ADDR_DAC_ENABLE, 32'h0);
    @(negedge clk);
    core_reset_assert();
    fork
      core_reset_release(60);
      begin
        // two clk cycles into reset, then the two-flop synchronizer on the APB side
        #(2.0 * clk_period + 3.0 * pclk_period);
        apb_write_error(ADDR_DAC_ENABLE, 32'h0000_0005);
        apb_write_error(ADDR_DAC_ENABLE, 32'h0000_0000);
        apb_read_error(ADDR_DAC_ENABLE, 1'b0);
      end
    join
    wait_core_recovered();
    apb_check(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET), "DAC_ENABLE after writes refused during a core reset");
    realign_all(window);
    check_channels_enabled(window, 40, DAC_ENABLE_RESET, DAC_FORMAT_RESET, "after a core reset");
  endtask

  task automatic dac_enable_across_apb_reset();
    longint from;
    apb_write(ADDR_DAC_ENABLE, 32'h0000_0009);
    from = cycle + 1;
    apb_check(ADDR_DAC_ENABLE, 32'h9, "DAC_ENABLE before presetn");
    @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN_CYCLES);
    apb_check(ADDR_DAC_ENABLE, 32'h9, "DAC_ENABLE after presetn alone");
    repeat (2) @(negedge clk);
    check_channels_enabled(from, int'(cycle - from), 4'h9, DAC_FORMAT_RESET, "across presetn");
  endtask

  // Channels that show a sample, where every channel that shows one must show the same
  function automatic logic [3:0] channels_shown(longint at);
    logic [127:0] word;
    logic [31:0] shown;
    logic [3:0] mask;
    word = dac_at(at);
    shown = 32'h0;
    mask = 4'h0;
    for (int channel = 0; channel < 4; channel++)
      if (channel_word(word, channel) != 32'h0) begin
        if (shown != 32'h0 && channel_word(word, channel) != shown) return 4'hX;
        shown = channel_word(word, channel);
        mask[channel] = 1'b1;
      end
    return mask;
  endfunction

  // Each write starts on the pclk falling edge that ends the one before. The port gives each
  // write's edge, which must lie inside its transfer, and the value in force in every cycle.
  task automatic dac_enable_back_to_back();
    logic [3:0] values [5] = '{4'h9, 4'h5, 4'hA, 4'h3, 4'hF};
    longint first [5], last [5], edges [5];
    logic [3:0] expected;
    @(negedge pclk);
    for (int index = 1; index < 5; index++) begin
      logic [31:0] unused;
      apb_outcome_t outcome;
      apb_transfer(1'b1, ADDR_DAC_ENABLE, {28'hABCD_EF0, values[index]}, unused, outcome, 1'b1);
      if (outcome != APB_OK)
        fail($sformatf("DAC_ENABLE write of %h back to back ended %s", values[index], outcome.name()));
      first[index] = apb_start_cycle;
      last[index] = apb_end_cycle;
    end
    repeat (4) @(negedge clk);
    for (int index = 1; index < 5; index++) begin
      edges[index] = -1;
      for (longint at = first[index] + 1; at <= last[index] + 1 && edges[index] < 0; at++)
        if (channels_shown(at) === values[index]) edges[index] = at - 1;
      if (edges[index] < 0)
        fail($sformatf("DAC_ENABLE write of %h back to back does not show during its transfer, cycles %0d to %0d",
                       values[index], first[index], last[index]));
      else if (index > 1 && edges[index] < edges[index - 1] + 5)
        fail($sformatf("DAC_ENABLE writes back to back reach the core %0d cycles apart",
                       edges[index] - edges[index - 1]));
    end
    for (longint at = first[1]; at <= last[4] + 4; at++) begin
      expected = values[0];
      for (int index = 1; index < 5; index++)
        if (edges[index] >= 0 && at > edges[index]) expected = values[index];
      if (channels_shown(at) !== expected) begin
        fail($sformatf("DAC_ENABLE writes back to back: cycle %0d shows %h, expected channels %b",
                       at, dac_at(at), expected));
        break;
      end
    end
    $display("DAC_ENABLE writes back to back reach the core %0d, %0d and %0d cycles apart",
             edges[2] - edges[1], edges[3] - edges[2], edges[4] - edges[3]);
    apb_check(ADDR_DAC_ENABLE, 32'hF, "DAC_ENABLE after writes back to back");
  endtask

  // A write that starts as the core leaves reset is performed whole or refused with no effect
  task automatic dac_enable_after_core_reset();
    int refused, performed;
    refused = 0;
    performed = 0;
    for (int shift = 0; shift < 3; shift++)
      for (int step = 0; step < 6; step++) begin
        logic [31:0] unused;
        apb_outcome_t outcome;
        logic [3:0] expected;
        longint window;
        realtime release_time;
        string what;
        apb_write(ADDR_DAC_ENABLE, 32'h0);
        repeat (shift + 1) @(negedge clk);
        core_reset_pulse(CORE_RESET_MIN_CYCLES);
        release_time = $realtime;
        repeat (step + 1) @(negedge pclk);
        apb_transfer(1'b1, ADDR_DAC_ENABLE, 32'hFFFF_FFF5, unused, outcome, 1'b1);
        what = $sformatf("DAC_ENABLE write from %0.1f to %0.1f ns after rst_n rose that ended %s",
                         apb_start_time - release_time, apb_end_time - release_time, outcome.name());
        if (outcome == APB_OK) performed++;
        else if (outcome == APB_ERROR) refused++;
        else fail(what);
        if (outcome == APB_ERROR && !core_error_allowed(apb_start_time, apb_end_time))
          fail($sformatf("%s, too late for an error", what));
        wait_core_recovered();
        expected = (outcome == APB_OK) ? 4'h5 : DAC_ENABLE_RESET;
        apb_check(ADDR_DAC_ENABLE, 32'(expected), what);
        realign_all(window);
        check_channels_enabled(window, 40, expected, DAC_FORMAT_RESET, what);
      end
    $display("DAC_ENABLE writes as the core leaves reset: %0d refused, %0d performed", refused, performed);
    if (performed == 0) fail("no DAC_ENABLE write after a core reset was performed");
  endtask

  // Format and enabled channels at the port, X where they are not read alone: channels in one
  // format, each showing the zero code or the one pair that every other showing channel shows
  function automatic logic [4:0] port_state(longint at);
    logic [127:0] word;
    logic [31:0] shown;
    logic [3:0] mask;
    logic offset_binary;
    word = dac_at(at);
    offset_binary = pair_format(channel_word(word, 0));
    if ($isunknown(offset_binary)) return 5'bx;
    shown = 32'h0;
    mask = 4'h0;
    for (int channel = 0; channel < 4; channel++) begin
      logic [31:0] pair;
      pair = channel_word(word, channel);
      if (pair_format(pair) !== offset_binary) return 5'bx;
      if (pair != (offset_binary ? 32'h8000_8000 : 32'h0)) begin
        if (mask != 4'h0 && pair != shown) return 5'bx;
        shown = pair;
        mask[channel] = 1'b1;
      end
    end
    return {offset_binary, mask};
  endfunction

  task automatic dac_format_during_core_reset();
    longint window;
    apb_write(ADDR_DAC_ENABLE, 32'h6);
    apb_write(ADDR_DAC_FORMAT, 32'h1);
    @(negedge clk);
    core_reset_assert();
    fork
      core_reset_release(60);
      begin
        // two clk cycles into reset, then the two-flop synchronizer on the APB side
        #(2.0 * clk_period + 3.0 * pclk_period);
        apb_write_error(ADDR_DAC_FORMAT, 32'h0000_0001);
        apb_read_error(ADDR_DAC_FORMAT, 1'b0);
      end
    join
    wait_core_recovered();
    apb_check(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET), "DAC_FORMAT after writes refused during a core reset");
    apb_check(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET), "DAC_ENABLE after a core reset in offset binary");
    check_dac_zero(core_release_edge + 1, cycle - 1, "after a core reset in offset binary");
    realign_all(window);
    check_channels_enabled(window, 40, DAC_ENABLE_RESET, DAC_FORMAT_RESET,
                           "after a core reset in offset binary");
  endtask

  task automatic dac_format_across_apb_reset();
    longint from;
    apb_write(ADDR_DAC_ENABLE, 32'h0000_0009);
    apb_write(ADDR_DAC_FORMAT, 32'h0000_0001);
    from = cycle + 1;
    apb_check(ADDR_DAC_FORMAT, 32'h1, "DAC_FORMAT before presetn");
    @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN_CYCLES);
    apb_check(ADDR_DAC_FORMAT, 32'h1, "DAC_FORMAT after presetn alone");
    apb_check(ADDR_DAC_ENABLE, 32'h9, "DAC_ENABLE after presetn alone in offset binary");
    repeat (2) @(negedge clk);
    check_channels_enabled(from, int'(cycle - from), 4'h9, 1'b1, "offset binary across presetn");
  endtask

  // Writes of both registers back to back, each started on the pclk falling edge that ends the one
  // before. Every write that changes a value shows at one edge inside its transfer on every channel
  // at once, and a write of the value in force shows nothing.
  task automatic dac_format_back_to_back();
    localparam int WRITES = 8;
    bit format_write [WRITES] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
    logic [31:0] values [WRITES] = '{32'hFFFF_FFFF, 32'h0000_000A, 32'h0000_0000, 32'h0000_000F,
                                     32'h0000_0003, 32'h0000_0001, 32'h8000_0005, 32'hFFFF_FFFE};
    logic [4:0] states [WRITES + 1];
    longint first [WRITES], last [WRITES], edges [WRITES];
    longint previous;
    logic [4:0] expected;
    apb_write(ADDR_DAC_ENABLE, 32'h5);
    apb_write(ADDR_DAC_FORMAT, 32'h0);
    states[0] = 5'h05;
    for (int index = 0; index < WRITES; index++)
      states[index + 1] = format_write[index] ? {values[index][0], states[index][3:0]}
                                              : {states[index][4], values[index][3:0]};
    @(negedge pclk);
    for (int index = 0; index < WRITES; index++) begin
      logic [31:0] unused;
      apb_outcome_t outcome;
      apb_transfer(1'b1, format_write[index] ? ADDR_DAC_FORMAT : ADDR_DAC_ENABLE, values[index], unused,
                   outcome, 1'b1);
      if (outcome != APB_OK)
        fail($sformatf("%s write of %h back to back ended %s", format_write[index] ? "DAC_FORMAT" : "DAC_ENABLE",
                       values[index], outcome.name()));
      first[index] = apb_start_cycle;
      last[index] = apb_end_cycle;
    end
    repeat (4) @(negedge clk);
    previous = -1;
    for (int index = 0; index < WRITES; index++) begin
      edges[index] = -1;
      if (states[index + 1] == states[index]) continue;
      for (longint at = first[index] + 1; at <= last[index] + 1 && edges[index] < 0; at++)
        if (port_state(at) === states[index + 1]) edges[index] = at - 1;
      if (edges[index] < 0) begin
        fail($sformatf("write %0d of %h back to back does not show during its transfer, cycles %0d to %0d",
                       index, values[index], first[index], last[index]));
      end else begin
        if (previous >= 0 && edges[index] < previous + 5)
          fail($sformatf("DAC_FORMAT and DAC_ENABLE writes back to back reach the core %0d cycles apart",
                         edges[index] - previous));
        previous = edges[index];
      end
    end
    for (longint at = first[0]; at <= last[WRITES - 1] + 4; at++) begin
      expected = states[0];
      for (int index = 0; index < WRITES; index++)
        if (edges[index] >= 0 && at > edges[index]) expected = states[index + 1];
      if (port_state(at) !== expected) begin
        fail($sformatf("DAC_FORMAT and DAC_ENABLE writes back to back: cycle %0d shows %h, expected format %b and channels %b",
                       at, dac_at(at), expected[4], expected[3:0]));
        break;
      end
    end
    apb_check(ADDR_DAC_FORMAT, 32'h0, "DAC_FORMAT after writes back to back");
    apb_check(ADDR_DAC_ENABLE, 32'h5, "DAC_ENABLE after writes back to back with DAC_FORMAT");
  endtask

  // A write that starts as the core leaves reset is performed whole or refused with no effect. The
  // tiles are silent after the reset, so the port shows the zero code of the format in force.
  task automatic dac_format_after_core_reset();
    int refused, performed;
    refused = 0;
    performed = 0;
    for (int shift = 0; shift < 3; shift++)
      for (int step = 0; step < 6; step++) begin
        logic [31:0] unused;
        apb_outcome_t outcome;
        logic expected;
        longint from;
        realtime release_time;
        string what;
        repeat (shift + 1) @(negedge clk);
        core_reset_pulse(CORE_RESET_MIN_CYCLES);
        release_time = $realtime;
        repeat (step + 1) @(negedge pclk);
        apb_transfer(1'b1, ADDR_DAC_FORMAT, 32'hFFFF_FFFF, unused, outcome, 1'b1);
        what = $sformatf("DAC_FORMAT write from %0.1f to %0.1f ns after rst_n rose that ended %s",
                         apb_start_time - release_time, apb_end_time - release_time, outcome.name());
        if (outcome == APB_OK) performed++;
        else if (outcome == APB_ERROR) refused++;
        else fail(what);
        if (outcome == APB_ERROR && !core_error_allowed(apb_start_time, apb_end_time))
          fail($sformatf("%s, too late for an error", what));
        wait_core_recovered();
        expected = outcome == APB_OK;
        apb_check(ADDR_DAC_FORMAT, 32'(expected), what);
        from = cycle;
        repeat (4) @(negedge clk);
        for (longint at = from; at < cycle; at++)
          if (dac_at(at) !== (expected ? {8{16'h8000}} : 128'h0)) begin
            fail($sformatf("%s: dac_data is %h in cycle %0d", what, dac_at(at), at));
            break;
          end
      end
    $display("DAC_FORMAT writes as the core leaves reset: %0d refused, %0d performed", refused, performed);
    if (performed == 0) fail("no DAC_FORMAT write after a core reset was performed");
  endtask

  // The updates case, then the dac_enable and dac_format cases, whose core resets must enable every
  // channel again in two's complement
  task automatic test_dac_enable();
    bit ok;
    play_case({case_root, "updates"}, 1'b1, ok);
    if (ok) begin
      apb_write(ADDR_DAC_ENABLE, 32'h0);
      apb_check(ADDR_DAC_ENABLE, 32'h0, "DAC_ENABLE before a core reset");
      play_case({case_root, "dac_enable"}, 1'b0, ok);
    end
    if (ok) begin
      apb_write(ADDR_DAC_ENABLE, 32'h0);
      apb_write(ADDR_DAC_FORMAT, 32'h1);
      apb_check(ADDR_DAC_FORMAT, 32'h1, "DAC_FORMAT before a core reset");
      play_case({case_root, "dac_format"}, 1'b0, ok);
    end
    if (ok) begin
      dac_enable_during_core_reset();
      dac_enable_across_apb_reset();
      dac_enable_back_to_back();
      dac_enable_after_core_reset();
      dac_format_during_core_reset();
      dac_format_across_apb_reset();
      dac_format_back_to_back();
      dac_format_after_core_reset();
    end
    finish_run();
  endtask

  // PRESETN WHILE A REGISTER WRITE WAITS IN THE MERGE
  // Register writes take the merge's last place. Every link message is a stop for all four
  // channels, stamped below the last one and above an earlier waiting stop, so each player keeps
  // two waiting commands and sends a command segment for every message. Every player plays
  // 16-cycle segments from all 256 words of its SRAM, so its ramp never ends. Link messages every
  // seven cycles and segments every 16 repeat every 112 cycles, which is 42 pclk cycles.
  localparam int MERGE_PERIOD = 42;
  localparam int MERGE_ROUNDS = 3;                   // a pclk period is 2.67 clk cycles
  localparam int MERGE_CHANNEL = 1;                  // its DELAY is rewritten with its own value
  localparam int MERGE_TRAFFIC_START = 24;           // cycles after the ramps start
  localparam int MERGE_SETTLE_CYCLES = 200;
  localparam logic [31:0] MERGE_LOWER = {16'h0, 16'd16};   // no step, 16 cycles
  localparam logic [63:0] MERGE_FIRST_STOP = 64'h0000_0001_0000_0000;
  localparam logic [63:0] MERGE_LAST_STOP = 64'h0000_0002_0000_0000;

  // Offset of each player's segments against the link messages, channel 0 in the low digit. No set
  // of about 750 tried kept the merge busy longer.
  logic [15:0] merge_offsets = 16'hCC27;
  int merge_traffic_cycles = 0;         // the traffic alone, without trials

  initial begin
    void'($value$plusargs("merge_offsets=%h", merge_offsets));
    void'($value$plusargs("merge_traffic_cycles=%d", merge_traffic_cycles));
  end

  bit merge_traffic = 1'b0;
  int merge_messages = 0;
  int merge_reference = 0;
  int merge_trials = 0;
  int merge_failed = 0;
  int merge_wrong = 0;
  int merge_refused = 0;
  int merge_unanswered = 0;
  int merge_step_failed [int];
  logic [31:0] merge_earlier [$];

  function automatic logic [31:0] merge_upper(int memory, int word);
    return {8'hB0 + 8'(memory), 8'(word), 8'h5A ^ 8'(word), 8'h30 + 8'(memory)};
  endfunction

  function automatic logic [31:0] merge_delay(int channel);
    return 32'h0003_2000 + 32'h0101_0000 * channel;
  endfunction

  function automatic int pclk_index();
    return $rtoi(($realtime - pclk_offset) / pclk_period + 0.5);
  endfunction

  function automatic int merge_position();
    return (pclk_index() - merge_reference) % MERGE_PERIOD;
  endfunction

  task automatic merge_align(input int position);
    do @(negedge pclk);
    while (merge_position() != position);
  endtask

  // The first stop waits until the trials end and each later one drops the one before
  task automatic merge_link_traffic(input logic [63:0] start);
    longint target;
    target = cycle_of(start) + MERGE_TRAFFIC_START;
    link_drive_at(target, stop_message(start + MERGE_FIRST_STOP, 4'hF));
    while (merge_traffic) begin
      target += 7;
      link_drive_at(target, stop_message(start + MERGE_LAST_STOP - 64'(merge_messages), 4'hF));
      merge_messages++;
    end
  endtask

  // Names the earlier read whose value a wrong read returned, if there is one
  function automatic string merge_source(logic [31:0] data);
    for (int back = 1; back <= merge_earlier.size(); back++)
      if (merge_earlier[merge_earlier.size() - back] === data)
        return $sformatf(", the value of the read %0d before it", back);
    return "";
  endfunction

  task automatic merge_write(input int position, output apb_outcome_t outcome, output int length);
    logic [31:0] unused;
    merge_align(position);
    apb_transfer(1'b1, channel_delay_address(MERGE_CHANNEL), merge_delay(MERGE_CHANNEL), unused,
                 outcome, 1'b1);
    length = apb_waits + 2;
  endtask

  // One presetn pulse from the setup of the DELAY write plus step pclk cycles, then an SRAM read and
  // an EPOCH_LO read, the first of them in the first cycle after presetn
  task automatic merge_trial(input int shift, input int position, input int step, input bit sram_first);
    logic [31:0] epoch_value, unused;
    logic [31:0] data [2];
    logic [31:0] expected [2];
    logic [15:0] address [2];
    string name [2];
    string result [2];
    int length [2];
    apb_outcome_t outcome [2];
    apb_outcome_t write_outcome;
    int memory, word, write_length, setups;
    longint write_start, write_end, released;
    bit failed;
    memory = merge_trials % 4;
    word = (merge_trials / 4) % 256;
    epoch_value = 32'h7E00_0000 + 32'(merge_trials);
    apb_write(ADDR_EPOCH_LO, epoch_value);
    address[sram_first ? 0 : 1] = sram_address(memory, word, 1'b1);
    expected[sram_first ? 0 : 1] = merge_upper(memory, word);
    name[sram_first ? 0 : 1] = $sformatf("SRAM %0d word %0d", memory, word);
    address[sram_first ? 1 : 0] = ADDR_EPOCH_LO;
    expected[sram_first ? 1 : 0] = epoch_value;
    name[sram_first ? 1 : 0] = "EPOCH_LO";

    merge_align(position);
    setups = apb_setup_count;
    fork
      apb_transfer(1'b1, channel_delay_address(MERGE_CHANNEL), merge_delay(MERGE_CHANNEL), unused,
                   write_outcome, 1'b1);
      begin
        wait (apb_setup_count != setups);
        repeat (step) @(negedge pclk);
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
      end
    join
    write_length = apb_waits + 2;
    write_start = apb_start_cycle;
    write_end = apb_end_cycle;
    released = cycle;

    for (int index = 0; index < 2; index++) begin
      apb_transfer(1'b0, address[index], 32'h0, data[index], outcome[index], index == 0);
      length[index] = apb_waits + 2;
    end

    failed = 1'b0;
    for (int index = 0; index < 2; index++) begin
      result[index] = "right";
      if (outcome[index] == APB_ERROR) begin
        result[index] = "apb_pslverr";
        merge_refused++;
      end else if (outcome[index] != APB_OK) begin
        result[index] = outcome[index].name();
        merge_unanswered++;
      end else if (data[index] !== expected[index]) begin
        result[index] = $sformatf("%h", data[index]);
        merge_wrong++;
      end
      if (result[index] != "right") begin
        string which;
        if (index == 0) which = $sformatf("first read, of %s in the first cycle after presetn,", name[index]);
        else which = $sformatf("second read, of %s,", name[index]);
        failed = 1'b1;
        fail($sformatf("presetn %0d pclk cycles into a DELAY%0d write (shift %0d, position %0d): the %s ended %s with %h, expected %h%s",
                       step, MERGE_CHANNEL, shift, position, which, outcome[index].name(), data[index],
                       expected[index], merge_source(data[index])));
      end
      merge_earlier.push_back(expected[index]);
    end

    // A core access left over from the trial must not reach the next one
    repeat (MERGE_SETTLE_CYCLES) @(negedge clk);
    apb_check(ADDR_EPOCH_LO, epoch_value, $sformatf("EPOCH_LO after presetn %0d pclk cycles into the write",
                                                    step));
    merge_earlier.push_back(epoch_value);
    $display("presetn merge: shift %0d position %0d step %0d: write %s after %0d pclk cycles (clk %0d to %0d, presetn released at %0d); %s %s in %0d pclk cycles, %s %s in %0d",
             shift, position, step, write_outcome.name(), write_length, write_start, write_end, released,
             name[0], result[0], length[0], name[1], result[1], length[1]);
    while (merge_earlier.size() > 6) void'(merge_earlier.pop_front());
    merge_trials++;
    if (failed) begin
      merge_failed++;
      merge_step_failed[step]++;
    end
  endtask

  // Each round plays the traffic one clk cycle later against the pclk edges, so that over three
  // rounds the DELAY write can reach the merge in any cycle of the pattern
  task automatic merge_round(input int shift, inout int longest);
    logic [63:0] start;
    int length [2][MERGE_PERIOD];
    int chosen;
    apb_outcome_t outcome;

    start = time_of(cycle + 200);
    start += 64'((shift - cycle_of(start) % 112 + 224) % 112);
    for (int channel = 0; channel < 4; channel++)
      link_post(start_message(start + 64'(merge_offsets[4 * channel +: 4]), 4'(1 << channel), 8'd0));
    merge_traffic = 1'b1;
    fork
      merge_link_traffic(start);
      begin
        wait_cycle(cycle_of(start) + MERGE_TRAFFIC_START + 20);
        merge_reference = pclk_index();
        if (merge_traffic_cycles > 0) begin
          repeat (merge_traffic_cycles) @(negedge clk);
          merge_traffic = 1'b0;
        end else begin

          // the write's length from each pclk falling edge of the period, twice
          for (int pass = 0; pass < 2; pass++)
            for (int position = 0; position < MERGE_PERIOD; position++) begin
              merge_write(position, outcome, length[pass][position]);
              if (outcome != APB_OK)
                fail($sformatf("DELAY%0d write from position %0d in the crowded merge ended %s", MERGE_CHANNEL,
                               position, outcome.name()));
            end
          chosen = 0;
          for (int position = 0; position < MERGE_PERIOD; position++) begin
            if (length[1][position] != length[0][position])
              $display("presetn merge: shift %0d, the write from position %0d took %0d and then %0d pclk cycles",
                       shift, position, length[0][position], length[1][position]);
            if (length[0][position] > length[0][chosen]) chosen = position;
          end
          if (length[0][chosen] > longest) longest = length[0][chosen];
          $display("presetn merge: shift %0d, the longest write starts at position %0d and takes %0d pclk cycles",
                   shift, chosen, length[0][chosen]);

          // presetn from the write's setup to past its longest transfer
          for (int step = 0; step <= length[0][chosen] + 4; step++)
            for (int order = 0; order < 2; order++) merge_trial(shift, chosen, step, order == 0);
          merge_traffic = 1'b0;
        end
      end
    join
  endtask

  task automatic presetn_merge_trials();
    int longest;
    string steps;
    if (3.0 * pclk_period != 8.0 * clk_period) begin
      fail($sformatf("bench: the merge trials need three pclk cycles to span eight clk cycles, not %0.3f and %0.3f ns",
                     pclk_period, clk_period));
      return;
    end

    // every word of every SRAM a 16-cycle segment, the lower half held once for all
    apb_write(sram_address(0, 0, 1'b0), MERGE_LOWER);
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < 256; word++)
        apb_write(sram_address(memory, word, 1'b1), merge_upper(memory, word));
    for (int memory = 0; memory < 4; memory++) begin
      sram_check(memory, 0, {merge_upper(memory, 0), MERGE_LOWER}, "ramp word of the merge trials");
      sram_check(memory, 255, {merge_upper(memory, 255), MERGE_LOWER}, "ramp word of the merge trials");
    end
    merge_earlier = '{MERGE_LOWER, merge_upper(3, 255)};
    apb_write(ADDR_TABLE_STATE, 32'h0);
    for (int channel = 0; channel < 4; channel++)
      apb_write(channel_delay_address(channel), merge_delay(channel));
    set_time(64'h0000_000A_0000_0000);

    longest = 0;
    for (int shift = 0; shift < MERGE_ROUNDS; shift++) merge_round(shift, longest);

    repeat (MERGE_SETTLE_CYCLES) @(negedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      apb_check(channel_delay_address(channel), merge_delay(channel), "DELAY after the merge trials");
      apb_check(channel_status_address(channel), 32'h0, "CH_STATUS after the merge trials");
    end
    apb_check(ADDR_PLAYER_STATUS, 32'h0, "PLAYER_STATUS after the merge trials");
    steps = "";
    foreach (merge_step_failed[step]) steps = {steps, $sformatf(" %0d (%0d)", step, merge_step_failed[step])};
    $display("presetn merge: %0d trials over %0d link messages, longest write %0d pclk cycles; %0d failed: %0d wrong data, %0d apb_pslverr, %0d without an answer; failing steps%s",
             merge_trials, merge_messages, longest, merge_failed, merge_wrong, merge_refused,
             merge_unanswered, (steps == "") ? " none" : steps);
  endtask

  task automatic test_presetn_merge();
    power_on(20, 6);
    apb_write(ADDR_TABLE_STATE, 32'h0);
    presetn_merge_trials();
    finish_run();
  endtask

  // REGISTER WRITE AGE
  // A DELAY1 write that meets ramp words in the merge waits seven cycles before it goes ahead of
  // them, and a realign takes the delay that its tile holds when it arrives. Channels 0 and 1 are
  // realigned together at a sixteenth of a turn per sample, where the four cycles of AGE_DELAY
  // turn channel 1 by half a turn, so the port shows which delay the realign took. Each trial
  // moves the realign against the start of the write, first in an idle merge and then in one that
  // every player fills, catching up over passed segments while a stop for all channels takes
  // every link slot.
  localparam logic [31:0] AGE_DELAY = 32'h0004_0000;
  localparam logic [47:0] AGE_FREQUENCY = 48'h1000_0000_0000;
  localparam logic [31:0] AGE_LOWER = {16'h0, 16'd16};     // no step, 16 cycles
  localparam int AGE_WORDS = 64;                // the last one has no duration and ends the ramp
  localparam int AGE_LATE = 480;                // 30 segments passed when the start arrives
  localparam int AGE_SLOTS = 8;                 // link slots of the crowd before the realign
  localparam int AGE_LEAD = 140;
  localparam int AGE_WAIT = 7;
  localparam int AGE_IDLE_FIRST = 0;            // realign edges against the write's start
  localparam int AGE_IDLE_LAST = 10;
  localparam int AGE_WINDOW = 24;
  localparam logic [63:0] AGE_STOP_AHEAD = 64'h0000_0001_0000_0000;

  logic [31:0] age_delay = '0;                  // DELAY1 in force

  // 1 where channel 1 repeats channel 0, -1 where it is negated, 0 otherwise
  function automatic int age_relation(longint from);
    bit equal, negated, nonzero;
    equal = 1'b1;
    negated = 1'b1;
    nonzero = 1'b0;
    for (longint at = from; at < from + AGE_WINDOW; at++)
      for (int index = 0; index < 2; index++) begin
        logic signed [15:0] reference, seen;
        reference = sample(dac_at(at), 0, index);
        seen = sample(dac_at(at), 1, index);
        if (reference != 0) nonzero = 1'b1;
        if (seen !== reference) equal = 1'b0;
        if (seen !== -reference) negated = 1'b0;
      end
    if (!nonzero) return 0;
    return equal ? 1 : (negated ? -1 : 0);
  endfunction

  // The write starts on the pclk falling edge in cycle 8k + key and the realign is taken at the
  // edge offset cycles later. A crowded trial first sends a late start to every player, then a
  // stop in each slot up to the realign, each stamped below the one before.
  task automatic age_trial(input int key, input bit crowded, input int offset, output bit took_new);
    longint earliest, start, realign_edge, window;
    logic [63:0] stamp;
    logic [31:0] written, unused;
    apb_outcome_t outcome;
    int relation;

    earliest = cycle + 4;
    if (earliest < last_link_edge + 7) earliest = last_link_edge + 7;
    start = earliest - offset + (crowded ? 7 * AGE_SLOTS : 0);
    if (start < cycle + 4) start = cycle + 4;
    while (start % 8 != key) start++;
    realign_edge = start + offset;
    stamp = time_of(realign_edge) + AGE_LEAD;
    written = (age_delay == 32'h0) ? AGE_DELAY : 32'h0;

    fork
      begin
        if (crowded) begin
          longint first_edge;
          first_edge = realign_edge - 7 * AGE_SLOTS;
          link_drive_at(first_edge, start_message(time_of(first_edge) - AGE_LATE, 4'hF, 8'd0));
          for (int slot = 1; slot < AGE_SLOTS; slot++)
            link_drive_at(first_edge + 7 * slot, stop_message(stamp + AGE_STOP_AHEAD - 64'(slot), 4'hF));
        end
        link_drive_at(realign_edge, realign_message(stamp, 4'b0011, AGE_FREQUENCY));
      end
      begin
        while (cycle < start) @(negedge pclk);
        if (cycle != start)
          fail($sformatf("bench: the DELAY1 write for cycle %0d started in cycle %0d", start, cycle));
        apb_transfer(1'b1, channel_delay_address(1), written, unused, outcome, 1'b1);
        if (outcome != APB_OK)
          fail($sformatf("DELAY1 write of %h for the register age ended %s", written, outcome.name()));
      end
    join

    window = cycle_of(stamp) + 2 * EVENT_LATENCY;
    wait_cycle(window + AGE_WINDOW + 1);
    relation = age_relation(window);
    took_new = relation == ((written == 32'h0) ? 1 : -1);
    if (relation == 0)
      fail($sformatf("register age: after the realign at start + %0d channel 1 neither repeats nor negates channel 0",
                     offset));
    age_delay = written;
  endtask

  task automatic register_age_trials();
    int keys [3];
    int idle_first [3];
    bit idle_found [3];
    int crowded_trials, crowded_failed;
    bit took_new;
    logic [63:0] stamp;
    if (3.0 * pclk_period != 8.0 * clk_period) begin
      fail($sformatf("bench: the register age trials need three pclk cycles to span eight clk cycles, not %0.3f and %0.3f ns",
                     pclk_period, clk_period));
      return;
    end

    // zero slope and step on every player
    apb_write(sram_address(0, 0, 1'b0), AGE_LOWER);
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < AGE_WORDS - 1; word++)
        apb_write(sram_address(memory, word, 1'b1), 32'h0);
    apb_write(sram_address(0, 0, 1'b0), 32'h0);
    for (int memory = 0; memory < 4; memory++)
      apb_write(sram_address(memory, AGE_WORDS - 1, 1'b1), 32'h0);
    for (int memory = 0; memory < 4; memory++) begin
      sram_check(memory, 0, {32'h0, AGE_LOWER}, "ramp word of the register age");
      sram_check(memory, AGE_WORDS - 1, 64'h0, "last ramp word of the register age");
    end
    apb_write(ADDR_TABLE_STATE, 32'h0);
    apb_check(channel_delay_address(0), 32'h0, "DELAY0 before the register age");
    apb_check(channel_delay_address(1), 32'h0, "DELAY1 before the register age");
    age_delay = 32'h0;

    set_time(64'h0000_000C_0000_0000);
    stamp = time_ahead(AGE_LEAD);
    link_post(amplitude_message(stamp, 4'b0011, 16'd30000));
    wait_cycle(cycle_of(stamp) + 2);

    // idle merge, each pclk phase
    foreach (keys[index]) begin
      @(negedge pclk);
      keys[index] = int'(cycle % 8);
    end
    foreach (keys[index]) begin
      idle_found[index] = 1'b0;
      for (int offset = AGE_IDLE_FIRST; offset <= AGE_IDLE_LAST; offset++) begin
        age_trial(keys[index], 1'b0, offset, took_new);
        if (took_new && !idle_found[index]) begin
          idle_found[index] = 1'b1;
          idle_first[index] = offset;
        end else if (!took_new && idle_found[index]) begin
          fail($sformatf("register age, idle merge: the realign at start + %0d took the old DELAY1 after the one at start + %0d took the new",
                         offset, idle_first[index]));
        end
      end
      if (!idle_found[index] || idle_first[index] == AGE_IDLE_FIRST) begin
        fail($sformatf("register age: in an idle merge the write from the pclk falling edge in cycle 8k + %0d shows no change from the old to the new DELAY1 between start + %0d and start + %0d",
                       keys[index], AGE_IDLE_FIRST, AGE_IDLE_LAST));
        idle_found[index] = 1'b0;
      end
    end

    // crowded merge
    crowded_trials = 0;
    crowded_failed = 0;
    foreach (keys[index]) begin
      int crowded_first;
      if (!idle_found[index]) continue;
      crowded_first = -1;
      for (int offset = idle_first[index] - 1; offset <= idle_first[index] + AGE_WAIT + 1; offset++) begin
        bit expected_new;
        age_trial(keys[index], 1'b1, offset, took_new);
        crowded_trials++;
        expected_new = offset >= idle_first[index] + AGE_WAIT;
        if (took_new && crowded_first < 0) crowded_first = offset;
        if (took_new != expected_new) begin
          crowded_failed++;
          fail($sformatf("register age, crowded merge, pclk falling edge in cycle 8k + %0d: the realign at start + %0d took the %s DELAY1, expected the %s, since an idle merge passes the write from start + %0d",
                         keys[index], offset, took_new ? "new" : "old", expected_new ? "new" : "old",
                         idle_first[index]));
        end
      end
      $display("register age: pclk falling edge in cycle 8k + %0d, a realign takes the new DELAY1 from start + %0d in an idle merge and from start + %0d in a crowded one",
               keys[index], idle_first[index], crowded_first);
    end
    $display("register age: %0d of %0d crowded trials disagree with the merge's order", crowded_failed,
             crowded_trials);
  endtask

  task automatic test_register_age();
    power_on(20, 6);
    apb_write(ADDR_TABLE_STATE, 32'h0);
    register_age_trials();
    finish_run();
  endtask

  // SELF-TEST
  localparam int BIST_WORDS = 256;
  localparam int BIST_READ_CYCLES = 1;
  localparam logic [31:0] ID_EXPECTED = ID_VALUE;

  function automatic logic [15:0] table_address(int memory, int word, bit upper);
    return sram_address(memory, word, upper);
  endfunction

`include "bicske_dds_bist.svh"
`include "bicske_dds_presetn.svh"

  // TEST SELECTION
  // Each test runs in a process of its own, which keeps the simulator's generated functions small

  initial begin
    string list;
    int from;
    if (!$value$plusargs("test=%s", list)) list = "";
    from = 0;
    for (int position = 0; position <= list.len(); position++)
      if (position == list.len() || list[position] == ",") begin
        string name;
        int number;
        name = list.substr(from, position - 1);
        number = -1;
        foreach (TESTS[index]) if (name == TESTS[index]) number = index;
        if (number < 0) fail($sformatf("unknown test '%s'", name));
        tests.push_back(number);
        from = position + 1;
      end
    $display("test %s, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", list, clk_period, pclk_period,
             pclk_offset);
    if (error_count > 0) finish_run();
    else begin
      test = TESTS[tests[0]];
      test_number = tests[0];
    end
  end

  initial forever begin
    wait (test_number >= 0 && test_number <= 3);
    run_case(test);
  end

  initial forever begin
    wait (test_number == 4);
    test_latency();
  end

  initial forever begin
    wait (test_number == 5);
    test_apb();
  end

  initial forever begin
    wait (test_number == 6);
    test_sram_race();
  end

  initial forever begin
    wait (test_number >= 7 && test_number <= 9);
    test_reset((test_number == 7) ? RESET_CORE : (test_number == 8) ? RESET_APB : RESET_BOTH);
  end

  initial forever begin
    wait (test_number == 10);
    test_reset_sweep();
  end

  initial forever begin
    wait (test_number == 11);
    test_dac_enable();
  end

  initial forever begin
    wait (test_number == 12);
    test_presetn_merge();
  end

  initial forever begin
    wait (test_number == 13);
    test_register_age();
  end

  initial forever begin
    wait (test_number == 14);
    test_bist_run();
  end

  initial forever begin
    wait (test_number == 15);
    test_bist_offsets();
  end

  initial forever begin
    wait (test_number == 16);
    test_bist_resets();
  end

  initial forever begin
    wait (test_number == 17);
    test_bist_scan();
  end

  initial forever begin
    wait (test_number == 18);
    test_bist_faults();
  end

  initial forever begin
    wait (test_number == 19);
    test_presetn_waiting();
  end

  initial forever begin
    wait (test_number == 20);
    test_presetn_status();
  end

endmodule
