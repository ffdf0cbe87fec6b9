module bicske_dds_512_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bicske_dds_bench_pkg::*;
  import bicske_dds_512_bench_pkg::*;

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

  bicske_dds_512 dut (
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
  localparam int TEST_COUNT = 18;
  localparam string TESTS [TEST_COUNT] = '{"realign", "ramps", "workload", "latency", "apb", "access_order",
                                           "sram_race", "reset_core", "reset_apb", "reset_both", "reset_sweep",
                                           "bist_run", "bist_offsets", "bist_resets", "bist_scan", "bist_faults",
                                           "presetn_waiting", "presetn_status"};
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

  // The SRAM monitors, which the project's own runs bind to the macros with +sram_monitors=4, report
  // their own faults, and these count here as well
  int sram_monitors = 0;

  initial void'($value$plusargs("sram_monitors=%d", sram_monitors));

  task automatic finish_run();
    judge_hooks();
    if (error_count == 0 && monitor_errors == 0 && test_index + 1 < tests.size()) begin
      test_index++;
      test = TESTS[tests[test_index]];
      test_number = tests[test_index];
      $display("test %s", test);
      return;
    end
    if (monitors != sram_monitors)
      fail($sformatf("bench: %0d SRAM monitors are bound, expected %0d", monitors, sram_monitors));
    for (int memory = 0; memory < monitors; memory++)
      $display("SRAM %0d: %0d accesses, %0d of them reads", memory, accesses_seen[memory], reads_seen[memory]);
    if (error_count == 0 && monitor_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d from the SRAM monitors", error_count + monitor_errors, monitor_errors);
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", error_count + monitor_errors);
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
    apb_write(window_address(memory, word, 1'b0), value[31:0]);
    apb_write(window_address(memory, word, 1'b1), value[63:32]);
  endtask

  task automatic sram_read(input int memory, input int word, output logic [63:0] value);
    apb_read(window_address(memory, word, 1'b0), value[31:0]);
    apb_read(window_address(memory, word, 1'b1), value[63:32]);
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

  // Cases after the first start from a core reset, which keeps only the SRAM contents. The derivative's
  // cases hold no DAC_ENABLE or DAC_FORMAT writes, whose edges rest on the clock ratio.
  task automatic play_case(input string directory, input bit first, output bit ok);
    load_case(directory, ok);
    if (!ok) return;
    if (case_enable_lines + case_format_lines > 0) begin
      fail($sformatf("%s: DAC_ENABLE or DAC_FORMAT writes, which this testbench does not place", directory));
      ok = 1'b0;
      return;
    end
    if (first) begin
      power_on(20, 6);
    end else begin
      @(negedge clk);
      core_reset_pulse(CORE_RESET_MIN_CYCLES + 1);
      wait_core_recovered();
    end
    apply_case_apb(0);
    repeat (100) @(negedge clk);
    case_started = 1'b0;
    fork
      drive_case_link();
      check_case_dac();
      drive_case_traffic_apb();
      report_case_window();
    join
    apply_case_apb(1);
    $display("%s: done", directory);
  endtask

  task automatic run_case(input string name);
    string directory;
    string names [$];
    string cases [$];
    bit ok;
    if ($value$plusargs("case_dir=%s", directory)) names.push_back(directory);
    else begin
      case (name)
        "realign": cases = '{"d512_updates", "d512_realign", "d512_boundary", "d512_wrap", "d512_held", "d512_bist",
                             "d512_carry"};
        "ramps": cases = '{"d512_tables", "d512_pipeline", "d512_slots", "d512_ramps", "d512_commands", "d512_late",
                           "d512_crowded", "d512_peak"};
        default: cases = '{"d512_workload"};
      endcase
      foreach (cases[index]) names.push_back({case_root, cases[index]});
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
  // The base's rounds, then a segment and a command from each half of the table. Each channel holds
  // one pending event, so a round is sent once the last one has fired. Steps of 3000 saturate the
  // amplitude within a round, so the port stands still before every ramp probe.
  localparam logic [31:0] MAX_SLOPE = 32'h7FFF_FFFF;
  localparam int LATENCY_ROUNDS = 12;
  localparam logic [8:0] LATENCY_TABLE [2] = '{9'h100, 9'h000};

  task automatic test_latency();
    logic [63:0] round_time [LATENCY_ROUNDS];
    logic [63:0] stamp;
    power_on(20, 6);
    for (int memory = 0; memory < 4; memory++)
      foreach (LATENCY_TABLE[half]) begin
        sram_write(memory, LATENCY_TABLE[half], ramp_segment(32'h0, 16'h0, 16'd32));
        sram_write(memory, LATENCY_TABLE[half] + 1, ramp_segment(32'h0, 16'd3000, 16'd0));
        sram_write(memory, LATENCY_TABLE[half] + 4, ramp_segment(32'h0, -16'sd3000, 16'd0));
      end
    apb_write(ADDR_TABLE_STATE, 32'h0);
    set_time(64'h0000_0002_0000_0000);
    round_time[0] = time_ahead(200);
    for (int round = 1; round < LATENCY_ROUNDS; round++) round_time[round] = round_time[round - 1] + 240;

    for (int round = 0; round < LATENCY_ROUNDS; round++) begin
      if (round > 0) wait_cycle(cycle_of(round_time[round - 1] + 72) + 2);
      for (int channel = 0; channel < 4; channel++) begin
        logic [3:0] mask;
        logic [8:0] table_start;
        mask = 4'(1 << channel);
        stamp = round_time[round] + 64'(24 * channel);
        table_start = LATENCY_TABLE[(round - 8) / 2 % 2];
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
          8, 10: begin
            link_post(ramp_start(stamp, mask, table_start));
            add_probe(cycle_of(stamp + 32), channel, UPDATE_SEGMENT);
          end
          default: begin
            link_post(ramp_start(stamp, mask, table_start + 9'd4));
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
  localparam logic [15:0] UNMAPPED [16] = '{16'h000C, 16'h0010, 16'h00FC, 16'h0108, 16'h010C,
                                           16'h0154, 16'h01A0, 16'h01FC, 16'h0200, 16'h1000,
                                           16'h4000, 16'h7FFC, 16'hC000, 16'hC004, 16'hF000,
                                           16'hFFFC};
  localparam int EDGE_WORDS [4] = '{0, 255, 256, 511};

  task automatic check_core_registers(input logic [31:0] expected [12], input string what);
    for (int index = 0; index < 12; index++)
      apb_check(CORE_ADDRESS[index], expected[index], what);
  endtask

  task automatic check_registers_reset(input string what);
    logic [31:0] zero [12];
    foreach (zero[index]) zero[index] = 32'h0;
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

    // reset values, and the two registers that tell the tops apart
    apb_check(ADDR_ID, ID_DERIVATIVE, "ID");
    apb_check(ADDR_RAMP_WORDS, 32'(RAMP_WORDS), "RAMP_WORDS");
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS");
    check_registers_reset("reset value");
    bist_check_reset("reset value");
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

    // read only, RAMP_WORDS among them
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_APB_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_RAMP_WORDS, 32'h0);
    apb_write(ADDR_RAMP_WORDS, 32'hFFFF_FFFF);
    apb_write(ADDR_TIME_LO, 32'h0);
    apb_write(ADDR_TIME_HI, 32'hFFFF_FFFF);
    apb_check(ADDR_ID, ID_DERIVATIVE, "ID after a write");
    apb_check(ADDR_RAMP_WORDS, 32'(RAMP_WORDS), "RAMP_WORDS after writes");
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS after a write");
    check_time_since_reset();
    apb_write(ADDR_UNKNOWN_COUNT, 32'hFFFF_FFFF);
    apb_check(ADDR_UNKNOWN_COUNT, 32'h0, "UNKNOWN_COUNT after a write");

    // address bits 1:0 are ignored
    apb_check(16'h0001, ID_DERIVATIVE, "ID at byte 1");
    apb_check(16'h0003, ID_DERIVATIVE, "ID at byte 3");
    apb_check(16'h0009, 32'(RAMP_WORDS), "RAMP_WORDS at byte 1");
    apb_check(16'h000B, 32'(RAMP_WORDS), "RAMP_WORDS at byte 3");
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
    for (int memory = 0; memory < 4; memory++)
      foreach (EDGE_WORDS[index])
        sram_write(memory, EDGE_WORDS[index], {32'hC0DE_0000 + 32'(16 * memory + index), 32'h0000_5C00 + 32'(index)});
    for (int index = 0; index < 16; index++) begin
      apb_write_error(UNMAPPED[index], 32'h0);
      apb_write_error(UNMAPPED[index], 32'hFFFF_FFFF);
      apb_read_error(UNMAPPED[index], 1'b1);
    end
    foreach (expected[index]) expected[index] = 32'h0;
    for (int index = 0; index < 6; index++) expected[index] = 32'h1357_0000 + 32'(index);
    check_core_registers(expected, "after unmapped writes");
    apb_check(ADDR_DAC_ENABLE, 32'h6, "DAC_ENABLE after unmapped writes");
    apb_check(ADDR_DAC_FORMAT, 32'h1, "DAC_FORMAT after unmapped writes");
    apb_check(ADDR_ID, ID_DERIVATIVE, "ID after unmapped writes");
    apb_check(ADDR_RAMP_WORDS, 32'(RAMP_WORDS), "RAMP_WORDS after unmapped writes");
    for (int memory = 0; memory < 4; memory++)
      foreach (EDGE_WORDS[index])
        sram_check(memory, EDGE_WORDS[index], {32'hC0DE_0000 + 32'(16 * memory + index), 32'h0000_5C00 + 32'(index)},
                   "after unmapped writes");
    for (int index = 0; index < 6; index++) apb_write(RW_ADDRESS[index], 32'h0);
    apb_write(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET));
    apb_write(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET));
  endtask

  // SRAM WINDOWS
  // Each half of each word holds its memory, its word and a count of its own, so that a word that
  // lands on another, in the same window or another one, shows on the read-back.
  function automatic logic [63:0] window_pattern(int memory, int word);
    int index;
    index = memory * RAMP_WORDS + word;
    return {4'hA, 2'(memory), 9'(word), 17'(3 * index + 1), 4'h5, 2'(memory), 9'(word), 17'(7 * index + 5)};
  endfunction

  task automatic test_sram_windows();
    // every word of every window, both halves, written all before any is read
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < RAMP_WORDS; word++)
        sram_write(memory, word, window_pattern(memory, word));
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < RAMP_WORDS; word++)
        sram_check(memory, word, window_pattern(memory, word), "every word of every window");

    // every data bit both ways, in each half of each table
    for (int memory = 0; memory < 4; memory++)
      foreach (EDGE_WORDS[index]) begin
        sram_write(memory, EDGE_WORDS[index], 64'hFFFF_FFFF_FFFF_FFFF);
        sram_check(memory, EDGE_WORDS[index], 64'hFFFF_FFFF_FFFF_FFFF, "data ones");
        sram_write(memory, EDGE_WORDS[index], 64'h0);
        sram_check(memory, EDGE_WORDS[index], 64'h0, "data zeros");
        sram_write(memory, EDGE_WORDS[index], 64'h5555_AAAA_3333_CCCC);
        sram_check(memory, EDGE_WORDS[index], 64'h5555_AAAA_3333_CCCC, "data pattern");
        sram_write(memory, EDGE_WORDS[index], window_pattern(memory, EDGE_WORDS[index]));
      end

    // The lower half waits in one hold register for the next upper-half write, in any window
    sram_write(0, 5, 64'h0F0F_0F0F_F0F0_F0F0);
    sram_write(1, 265, 64'h1111_1111_2222_2222);
    sram_write(2, 7, 64'h3333_3333_4444_4444);
    apb_write(window_address(0, 5, 1'b0), 32'h1357_9BDF);
    sram_check(0, 5, 64'h0F0F_0F0F_F0F0_F0F0, "lower half held");
    apb_write(window_address(0, 5, 1'b0), 32'h1357_9BDF);
    apb_write(window_address(2, 7, 1'b1), 32'h2468_ACE0);
    sram_check(2, 7, 64'h2468_ACE0_1357_9BDF, "upper half with the held lower half");
    apb_write(window_address(1, 265, 1'b1), 32'hFEDC_BA98);
    sram_check(1, 265, 64'hFEDC_BA98_1357_9BDF, "held lower half kept");
    apb_write(window_address(3, 500, 1'b0), 32'h0BAD_F00D);
    apb_write(window_address(3, 244, 1'b1), 32'h7777_0001);
    sram_check(3, 244, 64'h7777_0001_0BAD_F00D, "lower half held from the upper half of the table");
    sram_check(3, 500, window_pattern(3, 500), "word whose lower half was held");
    sram_check(0, 5, 64'h0F0F_0F0F_F0F0_F0F0, "word of the held lower half");
  endtask

  // A set time taken in every cycle around a core write, a core register read and an SRAM read
  task automatic test_link_during_core_access();
    sram_write(1, 300, 64'h0000_1111_2222_3333);
    for (int offset = -3; offset <= 26; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        logic [63:0] value;
        logic [31:0] data;
        logic [15:0] address;
        apb_outcome_t outcome;
        int setups;
        value = 64'h0000_0009_0000_0000 + 64'(256 * (offset + 3) + 64 * kind);
        address = (kind == 0) ? channel_delay_address(0) : (kind == 1) ? window_address(1, 300, 1'b1) : ADDR_EPOCH_LO;
        setups = apb_setup_count;
        fork
          apb_transfer(kind == 0, address, 32'(offset), data, outcome);
          begin
            wait (apb_setup_count != setups);
            link_drive_at(apb_start_cycle + 4 + offset, link_message(value, OP_SET_TIME, 4'h0, 56'h0));
            anchor_edge = apb_start_cycle + 4 + offset;
            anchor_time = value;
          end
        join
        if (outcome != APB_OK) fail($sformatf("core access beside a link message ended %s", outcome.name()));
        if (kind == 1 && data !== 32'h0000_1111)
          fail($sformatf("SRAM read beside a link message returned %h", data));
        repeat (16) @(negedge clk);
        check_time_read($sformatf("set time taken %0d cycles after the start of a core %s", offset + 4,
                                  (kind == 0) ? "write" : "read"));
        repeat (16) @(negedge clk);
      end
    apb_write(channel_delay_address(0), 32'h0);
  endtask

  task automatic wait_status_clear();
    repeat (30) @(negedge clk);
  endtask

  task automatic test_status();
    logic [63:0] stamp;
    sram_write(2, 506, ramp_segment(32'h0, 16'h0, 16'h0));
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
    link_post(ramp_start(stamp, 4'b0100, 9'd506));
    link_post(ramp_start(stamp + 100, 4'b0100, 9'd506));
    link_post(ramp_start(stamp + 50, 4'b0100, 9'd506));
    repeat (20) @(negedge clk);
    apb_check(ADDR_PLAYER_STATUS, 32'h0, "PLAYER_STATUS after a command that drops a later one", 32'hF);
    link_post(ramp_start(stamp + 200, 4'b0100, 9'd506));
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

  // The port after each write, from the second cycle after the transfer ends, when the core has
  // performed it and the DAC register has taken the result
  task automatic check_port_after(input logic [3:0] enable, input logic offset_binary, input string what);
    longint from;
    from = cycle + 2;
    wait_cycle(from + 41);
    check_channels_enabled(from, 40, enable, offset_binary, what);
  endtask

  task automatic test_dac_port();
    longint window;
    realign_all(window);
    check_channels_enabled(window, 40, DAC_ENABLE_RESET, DAC_FORMAT_RESET, "every channel enabled");
    apb_write(ADDR_DAC_ENABLE, 32'h5);
    check_port_after(4'h5, 1'b0, "channels 0 and 2 enabled");
    apb_write(ADDR_DAC_FORMAT, 32'h1);
    check_port_after(4'h5, 1'b1, "channels 0 and 2 enabled in offset binary");
    apb_write(ADDR_DAC_ENABLE, 32'hFFFF_FFFA);
    check_port_after(4'hA, 1'b1, "channels 1 and 3 enabled in offset binary");
    apb_write(ADDR_DAC_FORMAT, 32'hFFFF_FFFE);
    check_port_after(4'hA, 1'b0, "channels 1 and 3 enabled");
    apb_write(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET));
    check_port_after(DAC_ENABLE_RESET, DAC_FORMAT_RESET, "every channel enabled again");
  endtask

  task automatic test_apb();
    power_on(20, 6);
    test_registers();
    test_link_during_core_access();
    test_sram_windows();
    test_status();
    test_time_snapshot();
    test_epoch_and_delays();
    test_dac_port();
    finish_run();
  endtask

  // SRAM ACCESS ORDER
  // All four players play one table from the same stamps while the APB side reads or writes a word
  // of one SRAM that no player reads, each SRAM in turn. The transfers start at every offset from 8
  // cycles before a segment boundary of the running ramp to 8 after it, on each SRAM in one of four
  // passes, and then from 14 cycles after to 8 cycles before the link edge of a start command, whose
  // segments 0 and 1 the players read as the command arrives. Segments last 17 cycles, which is
  // prime to the eight cycles of the slower grade's pclk pattern. Every channel must show exactly
  // what the others show, every APB read must return its word and every write must land. Where the
  // SRAM monitors are bound, they log the macro's accesses, and the log must show APB accesses on
  // both sides of player reads, at the distances that the access order gives.
  localparam int ORDER_TABLE = 260;
  localparam int ORDER_SEGMENTS = 180;
  localparam int ORDER_DURATION = 17;
  localparam int ORDER_WORDS [2] = '{100, 470};
  localparam int ORDER_OFFSETS = 17;
  localparam int ORDER_PASSES = 4;
  localparam int ORDER_START_FIRST = -14;
  localparam int ORDER_START_LAST = 8;
  localparam int ORDER_START_SPACING = 160;
  localparam int ORDER_LONGEST_PCLK = 9;
  localparam logic [31:0] ORDER_HELD = 32'hC0FF_EE00;

  logic [63:0] order_value [4][2];
  int order_longest = 0;

  function automatic logic [63:0] order_segment(int index);
    int sign;
    sign = (index % 2 == 0) ? 1 : -1;
    if (index == ORDER_SEGMENTS - 1) return ramp_segment(32'h0, 16'h0, 16'h0);
    return ramp_segment(32'(sign * (32'h0004_0000 + 32'h0000_1000 * (index % 13))), 16'(-sign * (1 + index % 5)),
                        16'(ORDER_DURATION));
  endfunction

  // One transfer to the APB side's word of an SRAM: a read compared with the word, or an upper-half
  // write that stores the word with the held lower half
  task automatic order_transfer(input int memory, input int kind, input int trial);
    logic [31:0] data, unused, expected;
    logic [15:0] address;
    apb_outcome_t outcome;
    int slot;
    slot = trial % 2;
    if (kind == 0) begin
      address = window_address(memory, ORDER_WORDS[slot], trial % 4 >= 2);
      expected = address[2] ? order_value[memory][slot][63:32] : order_value[memory][slot][31:0];
      apb_transfer(1'b0, address, 32'h0, data, outcome);
      if (outcome != APB_OK || data !== expected)
        fail($sformatf("APB read of %h beside the player's reads returned %h and ended %s, expected %h", address,
                       data, outcome.name(), expected));
    end else begin
      data = 32'h6000_0000 + 32'(trial);
      apb_transfer(1'b1, window_address(memory, ORDER_WORDS[slot], 1'b1), data, unused, outcome);
      if (outcome != APB_OK) fail($sformatf("APB write beside the player's reads ended %s", outcome.name()));
      else order_value[memory][slot] = {data, ORDER_HELD};
    end
    if (apb_waits + 2 > order_longest) order_longest = apb_waits + 2;
  endtask

  // Distance in cycles from each APB access to the player read of the same SRAM nearest it
  task automatic order_distances(output int reads [7], output int writes [7]);
    foreach (reads[index]) begin
      reads[index] = 0;
      writes[index] = 0;
    end
    for (int memory = 0; memory < 4; memory++) begin
      realtime player [$];
      sram_access_t accesses [$];
      accesses = access_log[memory];
      foreach (accesses[index])
        if (!accesses[index].write && accesses[index].address >= ORDER_TABLE
            && accesses[index].address < ORDER_TABLE + ORDER_SEGMENTS)
          player.push_back(accesses[index].at);
      foreach (accesses[index]) begin
        int nearest;
        bit any;
        if (accesses[index].address != ORDER_WORDS[0] && accesses[index].address != ORDER_WORDS[1]) continue;
        any = 1'b0;
        nearest = 0;
        foreach (player[read]) begin
          int distance;
          distance = $rtoi((accesses[index].at - player[read]) / clk_period
                           + ((accesses[index].at >= player[read]) ? 0.5 : -0.5));
          if (!any || (distance < 0 ? -distance : distance) < (nearest < 0 ? -nearest : nearest)) nearest = distance;
          any = 1'b1;
        end
        if (any && nearest >= -3 && nearest <= 3) begin
          if (accesses[index].write) writes[nearest + 3]++;
          else reads[nearest + 3]++;
        end
      end
    end
  endtask

  task automatic test_access_order();
    logic [63:0] start, stamp;
    longint first_edge, window;
    int reads [7], writes [7];
    int trial;
    power_on(20, 6);
    for (int memory = 0; memory < 4; memory++) begin
      for (int index = 0; index < ORDER_SEGMENTS; index++)
        sram_write(memory, ORDER_TABLE + index, order_segment(index));
      foreach (ORDER_WORDS[slot]) begin
        order_value[memory][slot] = {32'h5000_0000 + 32'(2 * memory + slot), 32'hA000_0000 + 32'(2 * memory + slot)};
        sram_write(memory, ORDER_WORDS[slot], order_value[memory][slot]);
      end
    end
    apb_write(window_address(0, ORDER_WORDS[0], 1'b0), ORDER_HELD);
    apb_write(ADDR_TABLE_STATE, 32'h0);
    set_time(64'h0000_0004_4000_0000);
    start = time_ahead(200);
    link_post(amplitude_message(start, 4'hF, 16'd30000));
    link_post(realign_message(start, 4'hF, 48'h0100_0000_0000));
    first_edge = cycle_of(start) + EVENT_LATENCY;
    access_logging = 1'b1;

    // around the reads of a running ramp, the read of segment j + 2 when segment j + 1 is sent, from a
    // new start in each pass
    trial = 0;
    for (int pass = 0; pass < ORDER_PASSES; pass++) begin
      stamp = time_ahead(160);
      link_post(ramp_start(stamp, 4'hF, 9'(ORDER_TABLE)));
      for (int kind = 0; kind < 2; kind++)
        for (int offset = -8; offset < ORDER_OFFSETS - 8; offset++) begin
          longint boundary;
          boundary = cycle_of(stamp);
          while (boundary + offset < cycle + 2) boundary += ORDER_DURATION;
          wait_cycle(boundary + offset - 1);
          order_transfer((offset + 8 + pass) % 4, kind, trial);
          trial++;
        end
      if (cycle >= cycle_of(stamp + ORDER_DURATION * (ORDER_SEGMENTS - 2)))
        fail("bench: the running ramp ended before the transfers around its reads");
    end

    // around the reads of a start command's segments 0 and 1: the link edge from before the
    // transfer's setup, which then waits for the next pclk falling edge, to after it
    for (int kind = 0; kind < 2; kind++)
      for (int offset = ORDER_START_FIRST; offset <= ORDER_START_LAST; offset++) begin
        int setups;
        longint taken;
        wait_cycle(cycle + ORDER_START_SPACING);
        setups = apb_setup_count;
        if (offset <= 0) begin
          taken = cycle + 8;
          fork
            link_drive_at(taken, ramp_start(time_of(taken) + 140, 4'hF, 9'(ORDER_TABLE + 2 * (trial % 8))));
            begin
              wait_cycle(taken - offset - 1);
              order_transfer(trial % 4, kind, trial);
            end
          join
        end else begin
          fork
            order_transfer(trial % 4, kind, trial);
            begin
              wait (apb_setup_count != setups);
              taken = apb_start_cycle + offset;
              link_drive_at(taken, ramp_start(time_of(taken) + 140, 4'hF, 9'(ORDER_TABLE + 2 * (trial % 8))));
            end
          join
        end
        trial++;
      end
    wait_cycle(cycle + ORDER_START_SPACING + 200);
    access_logging = 1'b0;

    // the channels against each other, the APB side's words and the distances seen at the macros
    window = cycle - first_edge - 2;
    for (int channel = 1; channel < 4; channel++)
      check_channel_relation(first_edge, int'(window), 0, channel, 1,
                             $sformatf("channel %0d against channel 0 beside APB accesses to the SRAMs", channel));
    for (int memory = 0; memory < 4; memory++) begin
      foreach (ORDER_WORDS[slot])
        sram_check(memory, ORDER_WORDS[slot], order_value[memory][slot], "APB side's word after the sweep");
      for (int index = 0; index < ORDER_SEGMENTS; index++)
        sram_check(memory, ORDER_TABLE + index, order_segment(index), "played word after the sweep");
    end
    $display("access order: %0d transfers, the longest %0d pclk cycles", trial, order_longest);
    if (monitors == 0) $display("access order: no SRAM monitors, so the distances at the macro are not judged");
    else begin
      order_distances(reads, writes);
      $display("access order: APB reads at -3 to +3 cycles from the nearest player read: %0d %0d %0d %0d %0d %0d %0d",
               reads[0], reads[1], reads[2], reads[3], reads[4], reads[5], reads[6]);
      $display("access order: APB writes at -3 to +3 cycles from the nearest player read: %0d %0d %0d %0d %0d %0d %0d",
               writes[0], writes[1], writes[2], writes[3], writes[4], writes[5], writes[6]);
      if (reads[5] == 0) fail("bench: no APB read was served right after a player read's gap");
      if (reads[1] == 0) fail("bench: no player read was served right after an APB read's gap");
      if (writes[5] == 0) fail("bench: no APB write was served right after a player read's gap");
      if (writes[1] + writes[2] == 0) fail("bench: no player read was served right after an APB write");
    end
    if (order_longest > ORDER_LONGEST_PCLK)
      fail($sformatf("an SRAM transfer beside the player's reads took %0d pclk cycles", order_longest));
    finish_run();
  endtask

  // SRAM WORD REWRITTEN WHILE A PLAYER READS IT
  // Channel 0 plays the word under rewrite, channel 1 the old word and channel 2 the new one. The
  // rewritten word is segment 1 of a start, which the player reads as the command arrives, or
  // segment 3, which it reads ahead when it sends segment 2. The table lies at the top of the upper
  // half.
  localparam logic [63:0] RACE_FIRST = 64'h0000_0000_0000_0010;
  localparam logic [63:0] RACE_OLD = 64'h0100_0000_0025_0000;
  localparam logic [63:0] RACE_NEW = 64'hFF80_0000_FFCB_0000;
  localparam int RACE_TABLE = 500;

  task automatic race_round(input int position, input int delay, output int outcome);
    logic [63:0] start, stamp;
    logic [31:0] unused;
    apb_outcome_t result;
    longint start_edge, window;
    bit same_old, same_new, distinct;

    sram_write(0, RACE_TABLE + position, RACE_OLD);
    apb_write(window_address(0, RACE_TABLE + position, 1'b0), RACE_NEW[31:0]);
    start = time_ahead(140);
    link_post(stop_message(start, 4'b0111));
    link_post(realign_message(start, 4'b0111, 48'h0100_0000_0000));
    link_post(amplitude_message(start, 4'b0111, 16'd20000));
    link_post(slope_message(start, 4'b0111, 32'h0));
    stamp = start + 48;
    start_edge = last_link_edge + 40;
    fork
      link_drive_at(start_edge, ramp_start(stamp, 4'b0111, 9'(RACE_TABLE)));
      begin
        wait_cycle(start_edge + delay);
        apb_transfer(1'b1, window_address(0, RACE_TABLE + position, 1'b1), RACE_NEW[63:32], unused, result);
        if (result != APB_OK) fail($sformatf("race write ended %s", result.name()));
      end
    join

    window = cycle_of(stamp + 64'(16 * position)) + EVENT_LATENCY;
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
      fail($sformatf("rewrite of segment %0d %0d cycles after the start: channel 0 played neither the old nor the new word",
                     position, delay));
    end
  endtask

  // A coarse sweep finds where the player reads the word, then every cycle around it
  task automatic race_sweep(input int position);
    int outcome, previous, flip;
    int counts [2];
    counts = '{0, 0};
    flip = -1;
    previous = 1;
    for (int delay = -32; delay <= 192; delay += 8) begin
      race_round(position, delay, outcome);
      if (outcome >= 0) counts[outcome]++;
      if (flip < 0 && outcome == 0 && previous == 1) flip = delay;
      previous = outcome;
    end
    if (flip < 0) fail($sformatf("the rewrite of segment %0d never changed which word the player used", position));
    else
      for (int delay = flip - 9; delay < flip + 2; delay++) begin
        race_round(position, delay, outcome);
        if (outcome >= 0) counts[outcome]++;
      end
    $display("rewrite of segment %0d: the old word from %0d cycles on, %0d rounds played it, %0d the new word",
             position, flip, counts[0], counts[1]);
    if (counts[0] == 0 || counts[1] == 0)
      fail($sformatf("the rewrite sweep of segment %0d did not see both words", position));
  endtask

  task automatic test_sram_race();
    power_on(20, 6);
    for (int memory = 0; memory < 3; memory++)
      for (int position = 0; position < 3; position++) sram_write(memory, RACE_TABLE + position, RACE_FIRST);
    for (int position = 1; position < 4; position += 2) begin
      sram_write(1, RACE_TABLE + position, RACE_OLD);
      sram_write(2, RACE_TABLE + position, RACE_NEW);
    end
    apb_write(ADDR_TABLE_STATE, 32'h0);
    set_time(64'h0000_0004_0000_0000);
    race_sweep(1);
    sram_write(0, RACE_TABLE + 1, RACE_FIRST);
    sram_write(1, RACE_TABLE + 1, RACE_FIRST);
    sram_write(2, RACE_TABLE + 1, RACE_FIRST);
    race_sweep(3);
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

  // One ramp in each half of every table
  localparam int TRAFFIC_UPPER = 256;

  task automatic load_traffic_ramps();
    for (int memory = 0; memory < 4; memory++) begin
      for (int index = 0; index < 7; index++)
        sram_write(memory, TRAFFIC_UPPER + index, ramp_segment((index % 2 == 1) ? (32'h0000_1000 << memory)
                                                                : -(32'h0000_1000 << memory),
                                               16'((index % 3 - 1) * (40 + 10 * memory)),
                                               16'(16 + 5 * index)));
      sram_write(memory, TRAFFIC_UPPER + 7, ramp_segment(32'h0, 16'h0, 16'h0));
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
          3: traffic_add(offset, ramp_start(now + 130, 4'(1 << (frame % 4)),
                                            (frame % 2 == 1) ? 9'd16 : 9'(TRAFFIC_UPPER)));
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
  localparam int SCRATCH_BASE = 400;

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
      apb_transfer(1'b1, window_address(memory, SCRATCH_BASE + word, 1'b0), new_value[31:0], data,
                   lower);
      first_start = apb_start_time;
      judge_transfer(lower, "background lower-half write");
      if (lower == APB_OK) begin
        background_declare();
        apb_transfer(1'b1, window_address(memory, SCRATCH_BASE + word, 1'b1), new_value[63:32],
                     data, upper);
        judge_transfer(upper, "background upper-half write");
      end
      reset_overlap = core_error_allowed(first_start, apb_end_time);
      background_read(window_address(memory, SCRATCH_BASE + word, 1'b0), value[31:0]);
      background_read(window_address(memory, SCRATCH_BASE + word, 1'b1), value[63:32]);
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
      sram_check(memory, TRAFFIC_UPPER, ramp_segment(-(32'h0000_1000 << memory), 16'(-(40 + 10 * memory)),
                                                     16'd16), "ramp word after a core reset");
      sram_check(memory, TRAFFIC_UPPER + 7, 64'h0, "ramp word after a core reset");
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
    sram_write(3, 420, 64'hA1A2_A3A4_A5A6_A7A8);
    apb_write(window_address(3, 420, 1'b0), 32'hB5B6_B7B8);
    @(negedge clk);
    core_reset_assert();
    fork
      core_reset_release(60);
      begin
        // two clk cycles into reset, then the two-flop synchronizer on the APB side
        #(2.0 * clk_period + 3.0 * pclk_period);
        apb_check(ADDR_APB_STATUS, 32'h1, "APB_STATUS during a core reset", 32'h1);
        apb_write_error(window_address(3, 420, 1'b1), 32'hB1B2_B3B4);
        apb_read_error(window_address(3, 420, 1'b0), 1'b0);
        apb_read_error(channel_delay_address(0), 1'b0);
        apb_check(ADDR_ID, ID_DERIVATIVE, "ID during a core reset");
        apb_check(ADDR_RAMP_WORDS, 32'(RAMP_WORDS), "RAMP_WORDS during a core reset");
      end
    join
    wait_core_recovered();
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS after a core reset", 32'h1);
    sram_check(3, 420, 64'hA1A2_A3A4_A5A6_A7A8, "SRAM write refused during a core reset");
  endtask

  // FIRST ACCESS AFTER A RESET
  // A register write, an SRAM read or an upper-half SRAM write in the first pclk cycle after rst_n
  // rises, beside the first link message. The access may end with apb_pslverr and no effect up to
  // three pclk cycles after the core leaves reset, and must otherwise act. The held lower half is
  // not among the core reset's registers, so a write is judged by its upper half.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_SRAM_READ = 1;
  localparam int ACCESS_SRAM_WRITE = 2;
  localparam int FIRST_WORD = 430;
  localparam logic [63:0] FIRST_OLD = 64'h0F1E_2D3C_4B5A_6978;

  function automatic string access_name(int kind);
    return (kind == ACCESS_WRITE) ? "DELAY2 write" : (kind == ACCESS_SRAM_READ) ? "SRAM read" : "SRAM write";
  endfunction

  task automatic first_access_after_core_reset(input int kind, output logic [31:0] delay2);
    longint taken;
    logic [31:0] data;
    logic [63:0] value;
    apb_outcome_t outcome;
    realtime release_time, started, finished;
    string what;
    release_time = $realtime;
    fork
      begin
        link_send_held(link_message(64'h0000_0007_7777_0000, OP_SET_TIME, 4'h0, 56'h0), taken);
        if (taken != core_release_edge + 3)
          fail($sformatf("first message after the core reset taken at edge %0d, expected %0d", taken,
                         core_release_edge + 3));
        anchor_edge = taken;
        anchor_time = 64'h0000_0007_7777_0000;
      end
      begin
        @(negedge pclk);
        case (kind)
          ACCESS_WRITE:
            apb_transfer(1'b1, channel_delay_address(2), 32'h0000_2468, data, outcome, 1'b1);
          ACCESS_SRAM_READ:
            apb_transfer(1'b0, window_address(2, FIRST_WORD, 1'b1), 32'h0, data, outcome, 1'b1);
          default:
            apb_transfer(1'b1, window_address(2, FIRST_WORD, 1'b1), 32'h7654_3210, data, outcome, 1'b1);
        endcase
        started = apb_start_time - release_time;
        finished = apb_end_time - release_time;
        if (outcome == APB_ERROR && !core_error_allowed(apb_start_time, apb_end_time))
          fail($sformatf("%s in the first pclk cycle after the core reset failed too late", access_name(kind)));
      end
    join
    what = $sformatf("%s from %0.1f to %0.1f ns after rst_n rose that ended %s", access_name(kind), started,
                     finished, outcome.name());
    wait_core_recovered();
    delay2 = (kind == ACCESS_WRITE && outcome == APB_OK) ? 32'h0000_2468 : 32'h0;
    sram_read(2, FIRST_WORD, value);
    case (kind)
      ACCESS_SRAM_READ: begin
        if (outcome == APB_OK && data !== FIRST_OLD[63:32]) fail($sformatf("%s returned %h", what, data));
        if (value !== FIRST_OLD) fail($sformatf("%s: the word reads %h", what, value));
      end
      ACCESS_SRAM_WRITE: begin
        if (outcome == APB_OK && value[63:32] !== 32'h7654_3210) fail($sformatf("%s: the word reads %h", what, value));
        if (outcome != APB_OK && value !== FIRST_OLD) fail($sformatf("%s: the word reads %h", what, value));
      end
      default: if (value !== FIRST_OLD) fail($sformatf("%s: SRAM 2 word %0d reads %h", what, FIRST_WORD, value));
    endcase
    if (value !== FIRST_OLD) sram_write(2, FIRST_WORD, FIRST_OLD);
    $display("%s", what);
    check_time_read($sformatf("time set by the first message after the core reset, beside a %s", access_name(kind)));
    if (dac_data !== '0) fail("dac_data is not zero after the core reset");
  endtask

  // Every core register at its reset value, DELAY2 as the first write left it
  task automatic check_registers_after(input logic [31:0] delay2, input string what);
    logic [31:0] expected [12];
    foreach (expected[index]) expected[index] = 32'h0;
    expected[4] = delay2;
    check_core_registers(expected, what);
    apb_check(ADDR_DAC_ENABLE, 32'(DAC_ENABLE_RESET), {what, ", DAC_ENABLE"});
    apb_check(ADDR_DAC_FORMAT, 32'(DAC_FORMAT_RESET), {what, ", DAC_FORMAT"});
    if (delay2 != 32'h0) apb_write(channel_delay_address(2), 32'h0);
  endtask

  // After presetn alone the first transfer starts in the first pclk cycle and is served normally
  task automatic first_access_after_apb_reset(input int kind, input logic [31:0] epoch_low);
    logic [31:0] data;
    logic [63:0] value;
    apb_outcome_t outcome;
    @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN_CYCLES);
    fork
      case (kind)
        ACCESS_WRITE: apb_transfer(1'b0, ADDR_EPOCH_LO, 32'h0, data, outcome, 1'b1);
        ACCESS_SRAM_READ: apb_transfer(1'b0, window_address(2, FIRST_WORD, 1'b1), 32'h0, data, outcome, 1'b1);
        default: apb_transfer(1'b1, window_address(2, FIRST_WORD, 1'b1), 32'h7654_3210, data, outcome, 1'b1);
      endcase
      begin
        link_send_held(link_message(64'h0000_0007_7777_0000, OP_SET_TIME, 4'h0, 56'h0), anchor_edge);
        anchor_time = 64'h0000_0007_7777_0000;
      end
    join
    if (outcome != APB_OK) fail($sformatf("first transfer after presetn, a %s, ended %s",
                                          (kind == ACCESS_WRITE) ? "EPOCH_LO read" : access_name(kind), outcome.name()));
    if (kind == ACCESS_WRITE && data !== epoch_low)
      fail($sformatf("first transfer after presetn: EPOCH_LO reads %h, expected %h", data, epoch_low));
    if (kind == ACCESS_SRAM_READ && data !== FIRST_OLD[63:32])
      fail($sformatf("first transfer after presetn: SRAM read returned %h, expected %h", data, FIRST_OLD[63:32]));
    sram_read(2, FIRST_WORD, value);
    if (kind == ACCESS_SRAM_WRITE ? value[63:32] !== 32'h7654_3210 : value !== FIRST_OLD)
      fail($sformatf("SRAM 2 word %0d reads %h after the first transfer after presetn, a %s", FIRST_WORD, value,
                     access_name(kind)));
    if (value !== FIRST_OLD) sram_write(2, FIRST_WORD, FIRST_OLD);
    check_time_read("time set by the first message after presetn");
  endtask

  // TIME AFTER A CORE RESET
  // The counters restart from zero in the cycle in which the core leaves reset, the second edge that
  // samples rst_n high: TIME reads the count since then, and an update stamped from zero fires on
  // time on every tile.
  task automatic time_after_core_reset(input int cycles);
    logic [63:0] stamp;
    longint event_cycle;
    int latency;
    set_time(64'h0000_0006_0000_0100);
    wait_cycle(cycle_of(64'h0000_0006_0000_0100 + 300));
    core_reset_pulse(cycles);
    wait_core_recovered();
    check_time_since_reset();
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

  // BOTH RESETS FROM A RANDOM STATE
  // Each trial leaves registers, an SRAM word and the held lower half at random values, every channel
  // shown, unknown opcodes counted, overruns flagged with their updates pending and a ramp playing
  // in the upper half, and on some trials a core access in flight. Both resets then fall at one
  // instant, at a random point of the pclk cycle. A DELAY2 write starts on the first pclk falling
  // edge after rst_n rises at which presetn is high, and may be performed or refused.
  localparam int BOTH_TRIALS = 6;
  localparam logic [63:0] BOTH_TIME = 64'h0000_0007_7777_0000;
  localparam int BOTH_TABLE = 300;

  function automatic logic [31:0] random_word();
    return {$urandom} | 32'h1;
  endfunction

  task automatic leave_random_state(input int trial, output int memory, output int word,
                                    output logic [63:0] word_value);
    logic [31:0] epoch_high, held_low, status;
    logic [31:0] delays [4];
    logic [3:0] enable, overrun_mask;
    logic offset_binary;
    logic [63:0] stamp, pending;
    int unknown_count;

    // clear of the traffic's tables, the scratch words, the first accesses' word and this table
    memory = $urandom_range(3, 0);
    word = ($urandom_range(1, 0) == 1) ? $urandom_range(250, 32) : $urandom_range(RAMP_WORDS - 1, 440);
    word_value = {random_word(), random_word()};
    sram_write(memory, word, word_value);
    apb_write(window_address($urandom_range(3, 0), $urandom_range(RAMP_WORDS - 1, 0), 1'b0), random_word());
    epoch_high = random_word();
    held_low = random_word();
    apb_write(ADDR_EPOCH_LO, random_word());
    apb_write(ADDR_EPOCH_HI, epoch_high);
    apb_write(ADDR_EPOCH_LO, held_low);
    foreach (delays[channel]) begin
      delays[channel] = {12'h0, 4'($urandom_range(15, 0)), 16'($urandom_range(65535, 0))} | 32'h1;
      apb_write(channel_delay_address(channel), delays[channel]);
    end
    enable = 4'($urandom_range(14, 1));
    offset_binary = 1'($urandom_range(1, 0));
    apb_write(ADDR_DAC_ENABLE, 32'(enable));
    apb_write(ADDR_DAC_FORMAT, 32'(offset_binary));

    // every channel shown and playing, then unknown opcodes and overruns whose updates stay pending
    apb_write(ADDR_TABLE_STATE, 32'h0);
    set_time(64'h0000_0005_0000_0000 + 64'(trial) * 64'h1_0000);
    stamp = time_ahead(150);
    link_post(amplitude_message(stamp, 4'hF, 16'd30000));
    link_post(realign_message(stamp, 4'hF, 48'h0123_4000_0000 + 48'(trial)));
    link_post(ramp_start(stamp + 20, 4'hF, 9'(BOTH_TABLE)));
    wait_cycle(cycle_of(stamp) + EVENT_LATENCY + 4);
    unknown_count = $urandom_range(3, 1);
    repeat (unknown_count) link_post(link_message(time_ahead(200), 4'($urandom_range(15, 8)), 4'hF, 56'h0));
    overrun_mask = 4'($urandom_range(15, 1));
    pending = time_ahead(3000);
    link_post(frequency_message(pending, overrun_mask, 48'h0200_0000_0000));
    link_post(frequency_message(pending + 64'd8, overrun_mask, 48'h0300_0000_0000));

    apb_check(ADDR_EPOCH_LO, held_low, "EPOCH_LO before both resets");
    apb_check(ADDR_EPOCH_HI, epoch_high, "EPOCH_HI before both resets");
    foreach (delays[channel])
      apb_check(channel_delay_address(channel), delays[channel], "DELAY before both resets");
    apb_check(ADDR_DAC_ENABLE, 32'(enable), "DAC_ENABLE before both resets");
    apb_check(ADDR_DAC_FORMAT, 32'(offset_binary), "DAC_FORMAT before both resets");
    apb_check(ADDR_UNKNOWN_COUNT, 32'(unknown_count), "UNKNOWN_COUNT before both resets");
    for (int channel = 0; channel < 4; channel++) begin
      apb_read(channel_status_address(channel), status);
      if (status[0] !== overrun_mask[channel])
        fail($sformatf("CH_STATUS%0d reads %h before both resets, expected the overrun flag %b", channel, status,
                       overrun_mask[channel]));
    end
    if (dac_data === '0) fail("bench: the port shows no channel before both resets");
  endtask

  task automatic both_reset_trial(input int trial);
    logic [31:0] written, unused;
    logic [63:0] word_value;
    logic [15:0] flight_address;
    int memory, word, core_cycles, apb_cycles, setups;
    bit in_flight;
    real delay;
    longint entered, taken;
    realtime released, window_end;
    apb_outcome_t write_outcome, flight_outcome;
    string what;

    leave_random_state(trial, memory, word, word_value);
    written = random_word();
    core_cycles = CORE_RESET_MIN_CYCLES;
    apb_cycles = APB_RESET_MIN_CYCLES;
    if (trial % 2 == 1) begin
      core_cycles += $urandom_range(3, 0);
      apb_cycles += $urandom_range(3, 0);
    end
    in_flight = 1'($urandom_range(1, 0));
    case ($urandom_range(2, 0))
      0: flight_address = ADDR_EPOCH_LO;
      1: flight_address = window_address(memory, (word + 1) % RAMP_WORDS, 1'b0);
      default: flight_address = window_address($urandom_range(3, 0), $urandom_range(RAMP_WORDS - 1, 0), 1'b1);
    endcase

    // Off the 0.1 ns grid of the clk edges, so that no edge samples a reset as it changes
    delay = 0.05 + 0.1 * $urandom_range(in_flight ? 999 : 199, 0);
    @(negedge pclk);
    setups = apb_setup_count;
    fork
      if (in_flight) apb_transfer(1'b0, flight_address, 32'h0, unused, flight_outcome, 1'b1);
      begin
        if (in_flight) wait (apb_setup_count != setups);
        #(delay);
        core_reset_assert();
        presetn = 1'b0;
        entered = cycle + 1;
        fork
          begin
            core_reset_release(core_cycles);
            released = $realtime;
            link_send_held(link_message(BOTH_TIME, OP_SET_TIME, 4'h0, 56'h0), taken);
          end
          begin
            repeat (apb_cycles) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b1;
          end
          begin
            wait (rst_n === 1'b1);
            @(negedge pclk);
            wait (presetn === 1'b1);
            apb_transfer(1'b1, channel_delay_address(2), written, unused, write_outcome, 1'b1);
          end
        join
      end
    join
    what = $sformatf("both resets (%0d clk and %0d pclk cycles) %0.2f ns after a pclk falling edge", core_cycles,
                     apb_cycles, delay);
    if (in_flight) what = {what, ", a core read in flight"};

    if (taken != core_release_edge + 3)
      fail($sformatf("%s: the first link message is taken at edge %0d, expected %0d", what, taken,
                     core_release_edge + 3));
    anchor_edge = taken;
    anchor_time = BOTH_TIME;
    window_end = released + 1.5 * clk_period + 3.0 * pclk_period;
    if (write_outcome == APB_ERROR && apb_start_time > window_end)
      fail($sformatf("%s: the DELAY2 write from %0.1f ns after rst_n rose was refused", what, apb_start_time - released));
    else if (write_outcome != APB_OK && write_outcome != APB_ERROR)
      fail($sformatf("%s: the DELAY2 write ended %s", what, write_outcome.name()));
    $display("reset both: %s, DELAY2 write %s", what, write_outcome.name());

    wait_core_recovered();
    check_dac_zero(entered + 1, cycle - 1, what);
    check_time_read(what);
    check_registers_after((write_outcome == APB_OK) ? written : 32'h0, what);
    apb_check(ADDR_ID, ID_DERIVATIVE, {what, ", ID"});
    apb_check(ADDR_APB_STATUS, 32'h0, {what, ", APB_STATUS"});
    sram_check(memory, word, word_value, what);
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
    sram_write(2, FIRST_WORD, FIRST_OLD);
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

    // each reset alone, at its minimum length, with an access of each kind in the first cycle after it
    case (kind)
      RESET_CORE: begin
        time_after_core_reset(CORE_RESET_MIN_CYCLES + 1);
        time_after_core_reset(CORE_RESET_MIN_CYCLES);
        set_registers_nonzero(expected);
        access_during_core_reset();
        check_registers_reset("after a long core reset");
        for (int access = 0; access < 3; access++) begin
          set_registers_nonzero(expected);
          @(negedge clk);
          core_reset_pulse(CORE_RESET_MIN_CYCLES);
          first_access_after_core_reset(access, delay2);
          check_registers_after(delay2, $sformatf("after a core reset of minimum length and a %s", access_name(access)));
        end
        check_ramps_kept();
        check_scratch("scratch words after a core reset");
      end
      RESET_APB: begin
        for (int access = 0; access < 3; access++) first_access_after_apb_reset(access, expected[0]);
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
        for (int access = 0; access < 3; access++) begin
          @(negedge pclk);
          both_reset_pulse(CORE_RESET_MIN_CYCLES, APB_RESET_MIN_CYCLES);
          first_access_after_core_reset(access, delay2);
          check_registers_after(delay2, $sformatf("after both resets together and a %s", access_name(access)));
        end
        check_ramps_kept();
        check_scratch("scratch words after both resets");
        for (int memory = 0; memory < 4; memory++)
          for (int index = 0; index < 8; index++)
            sram_write(memory, BOTH_TABLE + index, ramp_segment(32'h0002_0000 * (index % 2 == 0 ? 1 : -1),
                                                               16'(index - 4), (index == 7) ? 16'd0 : 16'(16 + index)));
        for (int trial = 0; trial < BOTH_TRIALS; trial++) both_reset_trial(trial);
        fork
          begin
            @(negedge pclk);
            core_reset_assert();
            apb_reset_pulse(APB_RESET_MIN_CYCLES);
            apb_check(ADDR_ID, ID_DERIVATIVE, "first transfer after presetn, core still in reset", 32'hFFFF_FFFF,
                      1'b1);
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
    check_ramps_kept();
    finish_run();
  endtask

  // RESET SWEEP OVER ONE CORE TRANSFER
  // An SRAM read or write in the upper half of SRAM 0, with the core reset, presetn or both falling
  // in each cycle of it. The words beside it, the word eight address bits away and the same word
  // of the other SRAMs must keep their values.
  localparam logic [63:0] SWEEP_OLD = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] SWEEP_NEW = 64'hF0E1_D2C3_B4A5_9687;
  localparam int SWEEP_WORD = 498;
  localparam int GUARD_WORDS [4] = '{SWEEP_WORD - 1, SWEEP_WORD + 1, SWEEP_WORD - 256, SWEEP_WORD};

  function automatic logic [63:0] guard_word(int memory, int word);
    return {16'h6A00 + 16'(memory), 16'(word), 32'h9000_0000 + 32'(memory * RAMP_WORDS + word)};
  endfunction

  task automatic check_guards(input string what);
    for (int memory = 0; memory < 4; memory++)
      foreach (GUARD_WORDS[index])
        if (memory != 0 || GUARD_WORDS[index] != SWEEP_WORD)
          sram_check(memory, GUARD_WORDS[index], guard_word(memory, GUARD_WORDS[index]), what);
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
    if (write) apb_write(window_address(0, SWEEP_WORD, 1'b0), SWEEP_NEW[31:0]);
    setups = apb_setup_count;
    fork
      apb_transfer(write, window_address(0, SWEEP_WORD, 1'b1), SWEEP_NEW[63:32], data, outcome);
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
      apb_transfer(1'b0, window_address(0, SWEEP_WORD, 1'b1), 32'h0, value[63:32], verify, 1'b1);
    end else begin
      wait_core_recovered();
      if (dac_data !== '0) fail($sformatf("%s: dac_data not zero after the core reset", what));
      apb_transfer(1'b0, window_address(0, SWEEP_WORD, 1'b1), 32'h0, value[63:32], verify);
    end
    if (verify != APB_OK) fail($sformatf("%s: the next access ended %s", what, verify.name()));
    apb_read(window_address(0, SWEEP_WORD, 1'b0), value[31:0]);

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

  task automatic test_reset_sweep();
    logic [31:0] unused;
    apb_outcome_t outcome;
    int clk_length [2], pclk_length [2];
    power_on(20, 6);
    for (int memory = 0; memory < 4; memory++)
      foreach (GUARD_WORDS[index])
        sram_write(memory, GUARD_WORDS[index], guard_word(memory, GUARD_WORDS[index]));
    sram_write(0, SWEEP_WORD, SWEEP_OLD);

    // length of an undisturbed core read and write
    for (int write = 0; write < 2; write++) begin
      if (write != 0) apb_write(window_address(0, SWEEP_WORD, 1'b0), SWEEP_NEW[31:0]);
      apb_transfer(write != 0, window_address(0, SWEEP_WORD, 1'b1), SWEEP_NEW[63:32], unused, outcome);
      clk_length[write] = int'(apb_end_cycle - apb_start_cycle) + 1;
      pclk_length[write] = apb_waits + 2;
      if (outcome != APB_OK) fail("undisturbed core transfer failed");
      $display("core SRAM %s takes %0d clk and %0d pclk cycles", (write != 0) ? "write" : "read", clk_length[write],
               pclk_length[write]);
    end
    sram_check(0, SWEEP_WORD, SWEEP_NEW, "undisturbed core write");
    sram_write(0, SWEEP_WORD, SWEEP_OLD);

    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step <= clk_length[write] + 2; step++) sweep_step(RESET_CORE, write != 0, step);
      for (int step = 0; step <= pclk_length[write] + 1; step++) sweep_step(RESET_APB, write != 0, step);
      for (int step = 0; step <= clk_length[write] + 2; step++) sweep_step(RESET_BOTH, write != 0, step);
    end
    finish_run();
  endtask

  // SELF-TEST
  localparam int BIST_WORDS = RAMP_WORDS;
  localparam int BIST_READ_CYCLES = 2;
  localparam logic [31:0] ID_EXPECTED = ID_DERIVATIVE;

  function automatic logic [15:0] table_address(int memory, int word, bit upper);
    return window_address(memory, word, upper);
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
    wait (test_number >= 0 && test_number <= 2);
    run_case(test);
  end

  initial forever begin
    wait (test_number == 3);
    test_latency();
  end

  initial forever begin
    wait (test_number == 4);
    test_apb();
  end

  initial forever begin
    wait (test_number == 5);
    test_access_order();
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
    test_bist_run();
  end

  initial forever begin
    wait (test_number == 12);
    test_bist_offsets();
  end

  initial forever begin
    wait (test_number == 13);
    test_bist_resets();
  end

  initial forever begin
    wait (test_number == 14);
    test_bist_scan();
  end

  initial forever begin
    wait (test_number == 15);
    test_bist_faults();
  end

  initial forever begin
    wait (test_number == 16);
    test_presetn_waiting();
  end

  initial forever begin
    wait (test_number == 17);
    test_presetn_status();
  end

endmodule
