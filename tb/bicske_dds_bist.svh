  // MEMORY SELF-TEST
  // Tests of the self-test, the table state and the SRAM isolation in scan, shared by the testbenches
  // of both tops. The including bench gives BIST_WORDS and BIST_READ_CYCLES and the tasks of its own
  // register map (sram_write, sram_read, power_on and the rest).

  // The specification's figures: access cycles of a run, reads and writes of each SRAM, and the busy
  // time from the start's core edge S to the fall of BUSY at S + N + 4
  localparam int BIST_ACCESS_CYCLES = (BIST_READ_CYCLES == 1) ? 7 * 10 * BIST_WORDS + 5 * BIST_WORDS
                                                              : 7 * 15 * BIST_WORDS + 7 * BIST_WORDS;
  localparam int BIST_READS = 7 * 5 * BIST_WORDS + 2 * BIST_WORDS;
  localparam int BIST_WRITES = 7 * 5 * BIST_WORDS + 3 * BIST_WORDS;
  localparam int BIST_OVERHEAD = 4;
  localparam int BIST_BUSY_CYCLES = BIST_ACCESS_CYCLES + BIST_OVERHEAD;

  localparam logic [31:0] STATUS_FAIL_MASK = 32'hF0;
  localparam int BIST_RAMP_WORD = 3;
  localparam logic [63:0] BIST_RAMP_SEGMENT = 64'h0100_0000_0025_0000;   // slope and step, last segment

  int sram_hooks = 0;
  int bist_runs_timed = 0;

  initial void'($value$plusargs("sram_hooks=%d", sram_hooks));

  always @(rst_n) core_reset_low = rst_n !== 1'b1;
  always @(scan_mode, scan_en) begin
    scan_active = scan_mode === 1'b1;
    scan_capture = scan_mode === 1'b1 && scan_en === 1'b0;
  end

  // The pins are judged once both resets have acted
  initial begin
    wait (core_judged && apb_judged);
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (4) @(posedge clk);
    pins_judged = 1'b1;
  end

  // Each run with the hooks bound checks that they are there, and counts their errors
  task automatic judge_hooks();
    if (sram_hooks == 0) return;
    if (hooks != sram_hooks || probes != sram_hooks)
      fail($sformatf("bench: %0d SRAM hooks and %0d read data probes are bound, expected %0d", hooks, probes,
                     sram_hooks));
    if (hook_errors > 0) fail($sformatf("%0d faults seen by the SRAM hooks", hook_errors));
  endtask

  function automatic bit hooks_bound();
    return sram_hooks == 4 && hooks == 4;
  endfunction

  // One of two texts, both strings, so that the simulator pads neither
  function automatic string pick(bit first, string first_text, string second_text);
    return first ? first_text : second_text;
  endfunction

  // REGISTERS
  task automatic bist_check_status(input logic [31:0] expected, input string what,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
    apb_check(ADDR_BIST_STATUS, expected, {what, ", BIST_STATUS"}, mask);
  endtask

  task automatic bist_check_table(input logic [31:0] expected, input string what);
    apb_check(ADDR_TABLE_STATE, expected, {what, ", TABLE_STATE"});
  endtask

  task automatic bist_check_fails(input logic [8:0] address [4], input logic [63:0] bits [4], input string what);
    for (int memory = 0; memory < 4; memory++) begin
      apb_check(bist_fail_address(memory, 0), 32'(address[memory]), $sformatf("%s, BIST_FAIL_ADDR%0d", what, memory));
      apb_check(bist_fail_address(memory, 1), bits[memory][31:0], $sformatf("%s, BIST_FAIL_BITS_LO%0d", what, memory));
      apb_check(bist_fail_address(memory, 2), bits[memory][63:32], $sformatf("%s, BIST_FAIL_BITS_HI%0d", what, memory));
    end
  endtask

  task automatic bist_check_clean_fails(input string what);
    logic [8:0] address [4];
    logic [63:0] bits [4];
    foreach (address[memory]) begin
      address[memory] = '0;
      bits[memory] = '0;
    end
    bist_check_fails(address, bits, what);
  endtask

  // Every register of the self-test at the value that the core reset leaves
  task automatic bist_check_reset(input string what);
    apb_check(ADDR_BIST_CONTROL, 32'h0, {what, ", BIST_CONTROL"});
    bist_check_status(32'h0, what);
    bist_check_table(32'h1, what);
    bist_check_clean_fails(what);
  endtask

  // RAMP AGAINST A REFERENCE CHANNEL
  // Channels 0 and 1 play one oscillator, and channel 0 gets a start of the segment in SRAM 0's
  // BIST_RAMP_WORD. The start plays if channel 0 leaves channel 1 after its time.
  task automatic bist_pair_channels(output logic [63:0] stamp);
    stamp = time_ahead(140);
    link_post(stop_message(stamp, 4'b0011));
    link_post(realign_message(stamp, 4'b0011, 48'h0100_0000_0000));
    link_post(amplitude_message(stamp, 4'b0011, 16'd20000));
    link_post(slope_message(stamp, 4'b0011, 32'h0));
  endtask

  function automatic logic [127:0] bist_ramp_start(logic [63:0] stamp);
    return link_message(stamp, OP_START, 4'b0001, 56'(BIST_RAMP_WORD));
  endfunction

  task automatic bist_ramp_played(input logic [63:0] stamp, output bit played);
    longint window;
    window = cycle_of(stamp) + EVENT_LATENCY;
    wait_cycle(window + 41);
    played = 1'b0;
    for (longint at = window; at < window + 40; at++)
      if (channel_word(dac_at(at), 0) !== channel_word(dac_at(at), 1)) played = 1'b1;
    for (longint at = window - 30; at < window; at++)
      if (channel_word(dac_at(at), 0) !== channel_word(dac_at(at), 1)) begin
        fail($sformatf("bench: channels 0 and 1 differ in cycle %0d, before the ramp's time", at));
        break;
      end
    if (channel_word(dac_at(window - 1), 1) === 32'h0) fail("bench: the reference channel is silent");
  endtask

  // A ramp start on channel 0 and what it must do
  task automatic bist_ramp_trial(input bit expect_played, input string what);
    logic [63:0] pair, stamp;
    logic [31:0] state;
    bit played;
    bist_pair_channels(pair);
    wait_cycle(cycle_of(pair) + 80);
    stamp = time_ahead(60);
    link_post(bist_ramp_start(stamp));
    bist_ramp_played(stamp, played);
    if (played != expect_played)
      fail($sformatf("%s: a ramp start %s, expected it %s", what, pick(played, "played", "was dropped"),
                     pick(expect_played, "to play", "to be dropped")));
    if (!expect_played) begin
      apb_read(ADDR_BIST_STATUS, state);
      if (state[STATUS_DROPPED] !== 1'b1) fail($sformatf("%s: DROPPED is clear after a dropped ramp start", what));
    end
  endtask

  // Loads the ramp word and declares the tables loaded, with WINDOW_REFUSED and DROPPED cleared
  task automatic bist_tables_ready();
    sram_write(0, BIST_RAMP_WORD, BIST_RAMP_SEGMENT);
    apb_write(ADDR_BIST_STATUS, 32'h108);
    apb_write(ADDR_TABLE_STATE, 32'h0);
  endtask

  // PRODUCTION TEST
  // Software's step after the self-test: every word of every table written, then every word read
  // back, in two passes whose data are complements. Each 16-bit quarter of word w holds w in bits
  // 8:0 and w bits 6:0 in bits 15:9. Mismatches are counted for each SRAM, and the caller judges them.
  function automatic logic [63:0] production_word(int pass, int word);
    logic [15:0] quarter;
    quarter = {7'(word), 9'(word)};
    return (pass == 0) ? {4{quarter}} : ~{4{quarter}};
  endfunction

  task automatic production_test(output int mismatches [4]);
    foreach (mismatches[memory]) mismatches[memory] = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int memory = 0; memory < 4; memory++)
        for (int word = 0; word < BIST_WORDS; word++)
          sram_write(memory, word, production_word(pass, word));
      for (int memory = 0; memory < 4; memory++)
        for (int word = 0; word < BIST_WORDS; word++) begin
          logic [63:0] value;
          sram_read(memory, word, value);
          if (value !== production_word(pass, word)) begin
            mismatches[memory]++;
            if (mismatches[memory] <= 2)
              $display("production test, pass %0d: SRAM %0d word %0d reads %h, written %h", pass, memory, word,
                       value, production_word(pass, word));
          end
        end
    end
    $display("production test: %0d, %0d, %0d and %0d words differ", mismatches[0], mismatches[1],
             mismatches[2], mismatches[3]);
  endtask

  // RUN AND ITS TIME
  // The core performs the start at an edge W within the start's transfer and drops BUSY at an edge
  // within the transfer of the first status read that finds it clear, after the last that found it
  // set. Busy from W on for BIST_BUSY_CYCLES, the run must fit those bounds. The status is read
  // about every 2,000 cycles during the run and back to back near its end. FAIL is valid only with
  // DONE, so it is not judged while the run goes on.
  longint bist_start_from = 0;
  longint bist_start_to = 0;
  realtime bist_last_busy_time = 0.0;   // start of the last status read that found BUSY set

  task automatic bist_start(input string what);
    apb_outcome_t outcome;
    logic [31:0] unused;
    apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'h1, unused, outcome);
    bist_start_from = apb_start_cycle;
    bist_start_to = apb_end_cycle;
    if (outcome != APB_OK) fail($sformatf("%s: the start ended %s", what, outcome.name()));
  endtask

  task automatic bist_wait_end(input string what, output logic [31:0] status);
    longint busy_from, idle_to, last_busy_start;
    bit seen_idle;
    seen_idle = 1'b0;
    last_busy_start = bist_start_from;
    while (!seen_idle) begin
      if (cycle < bist_start_from + BIST_BUSY_CYCLES - 200) begin
        longint next;
        next = cycle + 2000;
        if (next > bist_start_from + BIST_BUSY_CYCLES - 200) next = bist_start_from + BIST_BUSY_CYCLES - 200;
        wait_cycle(next);
      end
      apb_read(ADDR_BIST_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1) begin
        last_busy_start = apb_start_cycle;
        bist_last_busy_time = apb_start_time;
        if (status[STATUS_DONE] !== 1'b0)
          fail($sformatf("%s: BIST_STATUS reads %h during the run, with DONE", what, status));
        if (cycle > bist_start_to + BIST_BUSY_CYCLES + 400) begin
          fail($sformatf("%s: the run is still busy %0d cycles after its start", what, cycle - bist_start_from));
          return;
        end
      end else begin
        seen_idle = 1'b1;
        idle_to = apb_end_cycle;
      end
    end
    busy_from = last_busy_start - bist_start_to;
    if (BIST_BUSY_CYCLES < busy_from || BIST_BUSY_CYCLES > idle_to - bist_start_from)
      fail($sformatf("%s: BUSY fell between %0d and %0d cycles after the start, the run takes %0d", what,
                     busy_from, idle_to - bist_start_from, BIST_BUSY_CYCLES));
    else bist_runs_timed++;
  endtask

  // Pin figures of the last run of every SRAM, where the hooks are bound: the run through the BIST
  // port group takes the access cycles of the specification, A_BIST_EN is high from the cycle before
  // the first access to the cycle after the last access's read gap, and the four SRAMs run together
  task automatic bist_check_pins(input int runs_before [4], input string what);
    if (!hooks_bound()) return;
    for (int memory = 0; memory < 4; memory++) begin
      longint span, enable_span;
      if (bist_runs[memory] != runs_before[memory] + 1) begin
        fail($sformatf("%s: SRAM %0d saw %0d runs through its BIST port group, expected one", what, memory,
                       bist_runs[memory] - runs_before[memory]));
        continue;
      end
      span = bist_access_last[memory] + BIST_READ_CYCLES - 1 - bist_access_first[memory] + 1;
      enable_span = bist_enable_last[memory] - bist_enable_first[memory] + 1;
      if (span != BIST_ACCESS_CYCLES || bist_reads[memory] != BIST_READS || bist_writes[memory] != BIST_WRITES)
        fail($sformatf("%s: SRAM %0d took %0d reads and %0d writes over %0d cycles, expected %0d and %0d over %0d",
                       what, memory, bist_reads[memory], bist_writes[memory], span, BIST_READS, BIST_WRITES,
                       BIST_ACCESS_CYCLES));
      if (bist_access_first[memory] != bist_enable_first[memory] + 1
          || bist_enable_last[memory] != bist_access_last[memory] + BIST_READ_CYCLES)
        fail($sformatf("%s: SRAM %0d has A_BIST_EN high from edge %0d to %0d around accesses from %0d to %0d",
                       what, memory, bist_enable_first[memory], bist_enable_last[memory],
                       bist_access_first[memory], bist_access_last[memory]));
      if (bist_idle_inside[memory] != ((BIST_READ_CYCLES == 1) ? 0 : BIST_READS - 1))
        fail($sformatf("%s: SRAM %0d has %0d cycles without access inside its run", what, memory,
                       bist_idle_inside[memory]));
      if (memory > 0 && (bist_access_first[memory] != bist_access_first[0]
                         || bist_enable_last[memory] != bist_enable_last[0]))
        fail($sformatf("%s: SRAM %0d does not run with SRAM 0", what, memory));
      if (memory == 0 && enable_span != BIST_ACCESS_CYCLES + 2)
        fail($sformatf("%s: A_BIST_EN high for %0d cycles, expected %0d", what, enable_span, BIST_ACCESS_CYCLES + 2));
    end
    if (bist_runs[0] == runs_before[0] + 1)
      $display("%s: A_BIST_EN high for %0d cycles, accesses over %0d", what,
               bist_enable_last[0] - bist_enable_first[0] + 1,
               bist_access_last[0] + BIST_READ_CYCLES - bist_access_first[0]);
  endtask

  // A whole run on tables that the self-test must pass
  task automatic bist_clean_run(input string what);
    logic [31:0] status;
    int runs_before [4];
    runs_before = bist_runs;
    bist_start(what);
    apb_read(ADDR_BIST_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || (status & STATUS_FAIL_MASK) !== 32'h0)
      fail($sformatf("%s: BIST_STATUS reads %h after the start", what, status));
    bist_wait_end(what, status);
    if (status[STATUS_DONE] !== 1'b1 || (status & STATUS_FAIL_MASK) !== 32'h0)
      fail($sformatf("%s: BIST_STATUS reads %h at the end, expected DONE and no FAIL", what, status));
    bist_check_clean_fails(what);
    bist_check_pins(runs_before, what);
  endtask

  // SELF-TEST RUN, REGISTERS AND TABLE STATE
  localparam logic [15:0] BIST_UNMAPPED [10] = '{16'h0154, 16'h0158, 16'h015C, 16'h016C, 16'h017C,
                                                 16'h018C, 16'h019C, 16'h01A0, 16'h01C4, 16'h01FC};

  task automatic bist_registers_idle();
    logic [31:0] data;

    // read only and write only fields
    apb_write(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
    apb_check(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL after a write without START");
    bist_check_status(32'h0, "after a BIST_CONTROL write without START");
    apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    bist_check_status(32'h0, "after a write of ones");
    for (int memory = 0; memory < 4; memory++)
      for (int index = 0; index < 3; index++) apb_write(bist_fail_address(memory, index), 32'hFFFF_FFFF);
    bist_check_clean_fails("after writes of ones");

    // HELD follows bit 0 while no run goes on, the other bits read zero, and no write of
    // BIST_STATUS changes it
    apb_write(ADDR_TABLE_STATE, 32'hFFFF_FFFE);
    bist_check_table(32'h0, "after a write of zero");
    apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    bist_check_table(32'h0, "after a BIST_STATUS write of ones");
    apb_write(ADDR_TABLE_STATE, 32'hFFFF_FFFF);
    bist_check_table(32'h1, "after a write of one");
    apb_write(ADDR_BIST_STATUS, 32'h0);
    bist_check_table(32'h1, "after a BIST_STATUS write of zeros");
    apb_write(16'h0152, 32'h0);
    apb_check(16'h0151, 32'h0, "TABLE_STATE written and read at other bytes");

    // the rest of the self-test's address range is unmapped
    foreach (BIST_UNMAPPED[index]) begin
      apb_write_error(BIST_UNMAPPED[index], 32'hFFFF_FFFF);
      apb_read_error(BIST_UNMAPPED[index], 1'b1);
    end
    bist_check_status(32'h0, "after the unmapped addresses");
    bist_check_table(32'h0, "after the unmapped addresses");
    apb_read(ADDR_ID, data);
    if (data !== ID_EXPECTED) fail($sformatf("ID reads %h, expected %h", data, ID_EXPECTED));
  endtask

  task automatic test_bist_run();
    realtime window_from;
    logic [31:0] status;
    int mismatches [4];
    int runs_before [4];
    deadline_us += 4000.0;
    power_on(20, 6);
    bist_check_reset("after power-on");
    bist_registers_idle();
    set_time(64'h0000_0008_0000_0000);

    // held tables drop a ramp start and flag it, declared ones play it
    sram_write(0, BIST_RAMP_WORD, BIST_RAMP_SEGMENT);
    apb_write(ADDR_TABLE_STATE, 32'h1);
    bist_ramp_trial(1'b0, "tables held by a write of one");
    bist_check_status(32'h100, "after a dropped ramp start");
    apb_write(ADDR_BIST_STATUS, 32'h0FF);
    bist_check_status(32'h100, "DROPPED after a write of zero to it");
    apb_write(ADDR_BIST_STATUS, 32'h100);
    bist_check_status(32'h0, "DROPPED cleared");
    bist_check_table(32'h1, "after DROPPED is cleared");
    apb_write(ADDR_TABLE_STATE, 32'h0);
    bist_ramp_trial(1'b1, "tables declared loaded");
    bist_check_status(32'h0, "after a ramp that played");

    // the run as software starts it, with accesses and requests while it goes on
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < 8; word++)
        sram_write(memory, (word * 37) % BIST_WORDS, {$urandom, $urandom});
    runs_before = bist_runs;
    apb_write(ADDR_BIST_STATUS, 32'hC);
    bist_start("first run");
    bist_check_status(32'h1, "after the start");
    bist_check_table(32'h1, "after an accepted start");
    bist_check_clean_fails("after an accepted start");
    apb_check(table_address(1, 5, 1'b0), 32'h0, "window read during a run");
    bist_check_status(32'h9, "after a window read during a run");
    apb_write(table_address(2, 7, 1'b1), 32'hFFFF_FFFF);
    apb_write(ADDR_BIST_STATUS, 32'h8);
    bist_check_status(32'h1, "WINDOW_REFUSED cleared during a run");
    apb_write(table_address(3, BIST_WORDS - 1, 1'b0), 32'h1234_5678);
    bist_check_status(32'h9, "after a window write during a run");
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    bist_check_status(32'hD, "after a start written during a run");
    apb_write(ADDR_TABLE_STATE, 32'h0);
    bist_check_table(32'h1, "after a write of zero during a run");
    apb_write(ADDR_TABLE_STATE, 32'h1);
    bist_check_table(32'h1, "after a write of one during a run");
    apb_write(ADDR_EPOCH_LO, 32'h5A5A_0F0F);
    apb_check(ADDR_EPOCH_LO, 32'h5A5A_0F0F, "EPOCH_LO during a run");
    apb_write(ADDR_EPOCH_LO, 32'h0);
    bist_ramp_trial(1'b0, "ramp start during a run");
    bist_check_status(32'h10D, "after a ramp start during a run");
    bist_check_clean_fails("during a run");

    // The power run takes the rest of the run, with a status read every 2,000 cycles, as its window
    window_from = $realtime;
    bist_wait_end("first run", status);
    $display("FIGURE bist_from_ns %0.1f", window_from);
    $display("FIGURE bist_to_ns %0.1f", bist_last_busy_time);
    if (status !== 32'h10E)
      fail($sformatf("first run: BIST_STATUS reads %h at the end, expected 0000010e", status));
    bist_check_clean_fails("after the first run");
    bist_check_pins(runs_before, "first run");

    // a refused window write leaves HELD set until WINDOW_REFUSED is cleared
    apb_write(ADDR_TABLE_STATE, 32'h0);
    bist_check_table(32'h1, "after a write of zero with WINDOW_REFUSED set");

    // flags clear by writing ones, DONE and FAIL do not
    apb_write(ADDR_BIST_STATUS, 32'h4);
    bist_check_status(32'h10A, "after REFUSED is cleared");
    apb_write(ADDR_BIST_STATUS, 32'h100);
    bist_check_status(32'hA, "after DROPPED is cleared");
    apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    bist_check_status(32'h2, "after a write of ones");
    bist_check_table(32'h1, "after the flags are cleared");

    // after the run the tables stay held until they are declared loaded again
    bist_ramp_trial(1'b0, "ramp start after the run, tables not declared");
    apb_write(ADDR_BIST_STATUS, 32'h100);
    production_test(mismatches);
    foreach (mismatches[memory])
      if (mismatches[memory] != 0)
        fail($sformatf("production test after the self-test: %0d words of SRAM %0d differ", mismatches[memory], memory));
    sram_write(0, BIST_RAMP_WORD, BIST_RAMP_SEGMENT);
    bist_check_table(32'h1, "after the tables are loaded again");
    apb_write(ADDR_TABLE_STATE, 32'h0);
    bist_check_table(32'h0, "tables declared loaded");
    bist_ramp_trial(1'b1, "ramp start after the tables are declared loaded");
    bist_check_status(32'h2, "after the ramp played");

    $display("self-test: %0d runs timed within their bounds, %0d cycles of busy each", bist_runs_timed,
             BIST_BUSY_CYCLES);
    finish_run();
  endtask

  // MARCH REFERENCE
  // The run as the specification gives it, on a copy of one SRAM's words with the fault that its
  // hook plants: seven backgrounds of March C- with the first and last elements ascending, then the
  // bit mask element. The reference gives the first failing read in run order.
  typedef struct {
    bit          fail;
    logic [8:0]  address;
    logic [63:0] bits;
  } bist_result_t;

  logic [63:0] reference_words [512];

  // Background k + 1 has bit i equal to bit k of i
  function automatic logic [63:0] march_background(int index);
    logic [63:0] value;
    value = '0;
    if (index > 0)
      for (int position = 0; position < 64; position++) value[position] = position[index - 1];
    return value;
  endfunction

  function automatic void reference_write(sram_fault_t fault, int address, logic [63:0] data, logic [63:0] mask);
    logic [63:0] old_word, new_word;
    if (fault.kind == FAULT_MASK) mask = fault.value ? (mask | fault.mask) : (mask & ~fault.mask);
    old_word = reference_words[address];
    new_word = (old_word & ~mask) | (data & mask);
    if (fault.kind == FAULT_TRANSITION && address == fault.word && old_word[fault.bit_index] !== fault.value)
      new_word[fault.bit_index] = old_word[fault.bit_index];
    if (fault.kind == FAULT_BIT_COUPLING && address == fault.word && new_word[fault.bit_index] === 1'b1)
      new_word[fault.other_bit] = 1'b1;
    reference_words[address] = new_word;
    case (fault.kind)
      FAULT_STUCK: reference_words[fault.word][fault.bit_index] = fault.value;
      FAULT_WORD_COUPLING:
        if (address == fault.word && old_word[fault.bit_index] !== fault.value && new_word[fault.bit_index] === fault.value)
          reference_words[fault.other_word][fault.other_bit] = fault.value;
      FAULT_ALIAS:
        if (address == fault.word) reference_words[fault.other_word] = new_word;
        else if (address == fault.other_word) reference_words[fault.word] = new_word;
      default: ;
    endcase
  endfunction

  function automatic void reference_read(inout bist_result_t result, input int address, input logic [63:0] expected);
    if (!result.fail && reference_words[address] !== expected) begin
      result.fail = 1'b1;
      result.address = 9'(address);
      result.bits = reference_words[address] ^ expected;
    end
  endfunction

  // Runs on reference_words, which hold the SRAM's words at the start
  function automatic bist_result_t reference_run(sram_fault_t fault);
    bist_result_t result;
    logic [63:0] zero, one;
    result = '{1'b0, 9'h0, 64'h0};
    for (int background = 0; background < 7; background++) begin
      zero = march_background(background);
      one = ~zero;
      for (int address = 0; address < BIST_WORDS; address++) reference_write(fault, address, zero, '1);
      for (int address = 0; address < BIST_WORDS; address++) begin
        reference_read(result, address, zero);
        reference_write(fault, address, one, '1);
      end
      for (int address = 0; address < BIST_WORDS; address++) begin
        reference_read(result, address, one);
        reference_write(fault, address, zero, '1);
      end
      for (int address = BIST_WORDS - 1; address >= 0; address--) begin
        reference_read(result, address, zero);
        reference_write(fault, address, one, '1);
      end
      for (int address = BIST_WORDS - 1; address >= 0; address--) begin
        reference_read(result, address, one);
        reference_write(fault, address, zero, '1);
      end
      for (int address = 0; address < BIST_WORDS; address++) reference_read(result, address, zero);
    end
    for (int address = 0; address < BIST_WORDS; address++) begin
      reference_write(fault, address, '0, '1);
      reference_write(fault, address, '1, {32{2'b01}});
      reference_read(result, address, {32{2'b01}});
      reference_write(fault, address, {32{2'b10}}, {32{2'b10}});
      reference_read(result, address, '1);
    end
    return result;
  endfunction

  // FAULTS PLANTED IN THE SRAM MODELS
  // Seven rounds give every SRAM each fault class of the specification once, at places that differ
  // from round to round and from SRAM to SRAM. An eighth puts a mask that is ignored on every bit in
  // SRAM 0, one even mask bit stuck at 1 in SRAM 1, a functional write enable stuck at 0 in SRAM 2,
  // which the self-test cannot see and the production test must, and a mask bit stuck at 0 in
  // SRAM 3.
  localparam int FAULT_ROUNDS = 8;

  function automatic sram_fault_t planned_fault(int round, int memory);
    sram_fault_t fault;
    int word, other, position, other_position;
    word = (29 + 67 * round + 113 * memory) % BIST_WORDS;
    other = (word + 1 + 41 * (memory + 1) + 7 * round) % BIST_WORDS;
    if (other == word) other = (word + 1) % BIST_WORDS;
    position = (3 + 13 * round + 29 * memory) % 64;
    other_position = (position + 1 + 9 * memory + 5 * round) % 64;
    if (other_position == position) other_position = (position + 1) % 64;
    fault = '{FAULT_NONE, word, other, position, other_position, 1'b0, 64'h0};
    if (round < 7)
      case ((round + memory) % 7)
        0: fault.kind = FAULT_STUCK;
        1: begin
          fault.kind = FAULT_STUCK;
          fault.value = 1'b1;
        end
        2: begin
          fault.kind = FAULT_TRANSITION;
          fault.value = 1'(round % 2);
        end
        3: begin
          fault.kind = FAULT_WORD_COUPLING;
          fault.value = 1'(round % 2);
        end
        4: fault.kind = FAULT_BIT_COUPLING;
        5: fault.kind = FAULT_ALIAS;
        default: begin
          fault.kind = FAULT_MASK;
          fault.value = 1'b1;
          fault.mask = 64'h1 << position;
        end
      endcase
    else
      case (memory)
        0: begin
          fault.kind = FAULT_MASK;
          fault.value = 1'b1;
          fault.mask = '1;
        end
        1: begin
          fault.kind = FAULT_MASK;
          fault.value = 1'b1;
          fault.mask = 64'h1 << (position & 62);
        end
        2: fault.kind = FAULT_WRITE_ENABLE_LOW;
        default: begin
          fault.kind = FAULT_MASK;
          fault.mask = 64'h1 << position;
        end
      endcase
    return fault;
  endfunction

  function automatic string fault_text(sram_fault_t fault);
    case (fault.kind)
      FAULT_NONE: return "no fault";
      FAULT_STUCK: return $sformatf("bit %0d of word %0d stuck at %b", fault.bit_index, fault.word, fault.value);
      FAULT_TRANSITION: return $sformatf("bit %0d of word %0d cannot go to %b", fault.bit_index, fault.word, fault.value);
      FAULT_WORD_COUPLING: return $sformatf("bit %0d of word %0d going to %b forces bit %0d of word %0d to %b",
                                            fault.bit_index, fault.word, fault.value, fault.other_bit,
                                            fault.other_word, fault.value);
      FAULT_BIT_COUPLING: return $sformatf("bit %0d of word %0d set sets its bit %0d", fault.bit_index, fault.word,
                                           fault.other_bit);
      FAULT_ALIAS: return $sformatf("words %0d and %0d are one word", fault.word, fault.other_word);
      FAULT_MASK: return $sformatf("mask bits %h stuck at %b", fault.mask, fault.value);
      default: return "A_WEN stuck at 0";
    endcase
  endfunction

  task automatic judge_fault_round(input int round, input logic [31:0] status, input logic [8:0] address [4],
                                   input logic [63:0] bits [4]);
    bist_result_t expected;
    for (int memory = 0; memory < 4; memory++) begin
      sram_fault_t fault;
      fault = sram_fault[memory];
      for (int word = 0; word < BIST_WORDS; word++) reference_words[word] = bist_snapshot[memory][word];
      expected = reference_run(fault);
      $display("fault round %0d, SRAM %0d, %s: FAIL %b, first failing word %0d, bits %h", round, memory,
               fault_text(fault), status[STATUS_FAIL + memory], address[memory], bits[memory]);
      if (status[STATUS_FAIL + memory] !== expected.fail || address[memory] !== expected.address
          || bits[memory] !== expected.bits)
        fail($sformatf("fault round %0d, SRAM %0d, %s: FAIL %b, word %0d, bits %h; the reference gives FAIL %b, word %0d, bits %h",
                       round, memory, fault_text(fault), status[STATUS_FAIL + memory], address[memory],
                       bits[memory], expected.fail, expected.address, expected.bits));

      // every planted class but the functional write enable is flagged, and a stuck cell fails
      // first where it stands
      if ((fault.kind == FAULT_NONE || fault.kind == FAULT_WRITE_ENABLE_LOW) == expected.fail)
        fail($sformatf("bench: fault round %0d, SRAM %0d: the reference %s %s", round, memory,
                       pick(expected.fail, "flags", "misses"), fault_text(fault)));
      if (fault.kind == FAULT_STUCK && (address[memory] !== 9'(fault.word) || bits[memory] !== 64'h1 << fault.bit_index))
        fail($sformatf("fault round %0d, SRAM %0d: a stuck bit %0d of word %0d flagged at word %0d with bits %h",
                       round, memory, fault.bit_index, fault.word, address[memory], bits[memory]));
    end
  endtask

  task automatic test_bist_faults();
    logic [31:0] status;
    logic [8:0] address [4];
    logic [63:0] bits [4];
    int mismatches [4];
    int runs_before [4];
    int first_round, last_round;
    first_round = -1;
    last_round = FAULT_ROUNDS - 1;
    void'($value$plusargs("fault_first=%d", first_round));
    void'($value$plusargs("fault_last=%d", last_round));
    deadline_us += 2.0 * (last_round - first_round + 1) * BIST_BUSY_CYCLES * clk_period / 1000.0 + 4000.0;
    power_on(20, 6);
    if (!hooks_bound()) begin
      fail("the fault test needs the SRAM hooks, which this run does not bind (+sram_hooks=4)");
      finish_run();
      return;
    end
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < BIST_WORDS; word += 5) sram_write(memory, word, {$urandom, $urandom});

    for (int round = first_round; round <= last_round; round++) begin
      string what;
      what = (round < 0) ? "run without faults" : $sformatf("fault round %0d", round);
      for (int memory = 0; memory < 4; memory++)
        sram_fault[memory] = (round < 0) ? '{FAULT_NONE, 0, 0, 0, 0, 1'b0, 64'h0} : planned_fault(round, memory);
      repeat (4) @(negedge clk);
      runs_before = bist_runs;
      apb_write(ADDR_BIST_STATUS, 32'hC);
      bist_start(what);
      bist_wait_end(what, status);
      if (status[STATUS_DONE] !== 1'b1 || status[STATUS_BUSY] !== 1'b0)
        fail($sformatf("%s: BIST_STATUS reads %h at the end", what, status));
      for (int memory = 0; memory < 4; memory++) begin
        logic [31:0] data;
        apb_read(bist_fail_address(memory, 0), data);
        address[memory] = data[8:0];
        if (data[31:9] !== '0) fail($sformatf("%s: BIST_FAIL_ADDR%0d reads %h", what, memory, data));
        apb_read(bist_fail_address(memory, 1), bits[memory][31:0]);
        apb_read(bist_fail_address(memory, 2), bits[memory][63:32]);
      end
      bist_check_pins(runs_before, what);
      judge_fault_round(round, status, address, bits);

      // the functional write enable escapes the self-test, and the production test sees it
      if (round == 7) begin
        production_test(mismatches);
        foreach (mismatches[memory])
          if ((mismatches[memory] == 0) == (sram_fault[memory].kind == FAULT_WRITE_ENABLE_LOW
                                            || (sram_fault[memory].kind == FAULT_MASK && !sram_fault[memory].value)))
            fail($sformatf("production test with %s in SRAM %0d: %0d words differ", fault_text(sram_fault[memory]),
                           memory, mismatches[memory]));
      end
    end
    foreach (sram_fault[memory]) sram_fault[memory].kind = FAULT_NONE;
    finish_run();
  endtask

  // SELF-TEST START AGAINST A RAMP START
  // A ramp start that is at the chain head in the cycle that ends at the edge W of the start's
  // write (offset 0), or earlier, wins: the self-test start is refused and the ramp plays. One that
  // comes later meets the run, which drops it. The bench finds W from the crossing: at 20 ns against
  // 7.5 ns or 6.4 ns the pclk falling edges repeat their place against clk every frame of 8 or 25
  // cycles, and a transfer started on one of them after an idle time is performed a fixed number of
  // cycles later, which a TIME_LO read gives and a DAC_ENABLE write confirms at the port. A message
  // taken at edge n is at the chain head in cycle n + 1.
  localparam int OFFSET_LAST_REFUSED = 0;

  int frame_cycles = 0;

  task automatic bist_find_frame();
    frame_cycles = 0;
    for (int pclks = 1; pclks <= 16 && frame_cycles == 0; pclks++) begin
      real cycles;
      cycles = pclks * pclk_period / clk_period;
      if (cycles - $rtoi(cycles + 0.5) < 1.0e-6 && $rtoi(cycles + 0.5) - cycles < 1.0e-6)
        frame_cycles = $rtoi(cycles + 0.5);
    end
  endtask

  // The next pclk falling edge at the key's place, at least 16 cycles after the last transfer
  task automatic bist_key_edge(input int key);
    @(negedge pclk);
    while (cycle < apb_end_cycle + 16 || cycle % frame_cycles != key) @(negedge pclk);
  endtask

  task automatic bist_key_delay(input int key, output int delay);
    logic [31:0] low;
    logic [63:0] started;
    apb_outcome_t outcome;
    bist_key_edge(key);
    apb_transfer(1'b0, ADDR_TIME_LO, 32'h0, low, outcome, 1'b1);
    started = time_of(apb_start_cycle);
    delay = int'(cycle_of({started[63:32], low}) + 1 - apb_start_cycle);
    if (outcome != APB_OK) fail($sformatf("bench: TIME_LO read at key %0d ended %s", key, outcome.name()));
  endtask

  task automatic bist_offset_trial(input int offset, input int key, output int delay, output bit accepted);
    logic [63:0] pair, stamp;
    logic [31:0] status, state, unused;
    apb_outcome_t outcome;
    longint start, link_edge, dac_edge;
    int again;
    bit played, refused, dropped, held;
    string what;
    what = $sformatf("self-test start against a ramp start at offset %0d", offset);

    // from a core reset, with idle players, the ramp word loaded and the tables declared
    @(negedge clk);
    core_reset_pulse(CORE_RESET_MIN_CYCLES);
    wait_core_recovered();
    bist_check_reset($sformatf("%s, after the core reset", what));
    bist_tables_ready();
    set_time(64'h0000_0009_0000_0000 + 64'h1_0000 * (offset + 3));
    bist_pair_channels(pair);
    link_post(realign_message(pair, 4'b1000, 48'h0100_0000_0000));
    link_post(amplitude_message(pair, 4'b1000, 16'd20000));
    wait_cycle(cycle_of(pair) + 80);
    bist_key_delay(key, delay);
    bist_key_delay(key, again);
    if (again != delay) fail($sformatf("bench: %s: transfers from key %0d performed %0d and %0d cycles later", what,
                                       key, delay, again));

    // a DAC_ENABLE write from the key turns channel 3 off at W + 1
    bist_key_edge(key);
    start = cycle;
    apb_transfer(1'b1, ADDR_DAC_ENABLE, 32'h7, unused, outcome, 1'b1);
    repeat (4) @(negedge clk);
    dac_edge = -1;
    for (longint at = start; at < cycle && dac_edge < 0; at++)
      if (channel_word(dac_at(at), 3) === 32'h0) dac_edge = at - 1;
    if (dac_edge != start + delay)
      fail($sformatf("bench: %s: a DAC_ENABLE write from key %0d was performed at edge %0d, %0d cycles after its start, not %0d",
                     what, key, dac_edge, dac_edge - start, delay));
    apb_write(ADDR_DAC_ENABLE, 32'hF);

    // both starts, the write from a later edge at the key's place, so that the link message can
    // come before it
    bist_key_edge(key);
    start = cycle + 2 * frame_cycles;
    link_edge = start + delay - 2 + offset;
    stamp = time_of(link_edge) + 64;
    fork
      begin
        do @(negedge pclk);
        while (cycle < start);
        if (cycle != start) fail($sformatf("bench: %s: the key's pclk edge came in cycle %0d, not %0d", what, cycle, start));
        apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'h1, unused, outcome, 1'b1);
      end
      link_drive_at(link_edge, bist_ramp_start(stamp));
    join
    if (outcome != APB_OK) fail($sformatf("%s: the start ended %s", what, outcome.name()));
    bist_ramp_played(stamp, played);
    apb_read(ADDR_BIST_STATUS, status);
    apb_read(ADDR_TABLE_STATE, state);
    accepted = status[STATUS_BUSY];
    refused = status[STATUS_REFUSED];
    dropped = status[STATUS_DROPPED];
    held = state[TABLE_HELD];
    $display("%s: the run %s, the ramp %s, BIST_STATUS %h, TABLE_STATE %h", what,
             pick(accepted, "started", "was refused"), pick(played, "played", "was dropped"), status, state);
    if (!(accepted && !refused && dropped && held && !played) && !(!accepted && refused && !dropped && !held && played))
      fail($sformatf("%s: the run %s and the ramp %s, with BIST_STATUS %h and TABLE_STATE %h", what,
                     pick(accepted, "started", "did not start"), pick(played, "played", "did not play"), status, state));
    else if (accepted != (offset > OFFSET_LAST_REFUSED))
      fail($sformatf("%s: the %s won, expected the %s", what, pick(accepted, "self-test", "ramp"),
                     pick(offset > OFFSET_LAST_REFUSED, "self-test", "ramp")));
  endtask

  task automatic test_bist_offsets();
    int key, delay, first_delay;
    bit accepted;
    int refused_offsets;
    deadline_us += 1000.0;
    power_on(20, 6);
    bist_find_frame();
    if (frame_cycles == 0) begin
      fail($sformatf("bench: the start against a ramp start needs a pclk period whose multiple is a multiple of clk's, not %0.3f and %0.3f ns",
                     pclk_period, clk_period));
      finish_run();
      return;
    end

    // a key whose transfers take the same time after 16 idle cycles and after more
    key = -1;
    set_time(64'h0000_0009_0000_0000);
    for (int attempt = 0; attempt < 8 && key < 0; attempt++) begin
      int candidate, later;
      @(negedge pclk);
      candidate = int'(cycle % frame_cycles);
      bist_key_delay(candidate, first_delay);
      repeat (40) @(negedge clk);
      bist_key_delay(candidate, later);
      if (later == first_delay) key = candidate;
    end
    if (key < 0) begin
      fail("bench: no pclk falling edge gives core transfers a fixed edge");
      finish_run();
      return;
    end
    $display("self-test start against a ramp start: clk frame of %0d cycles, transfers from cycle %0dk + %0d performed %0d cycles later",
             frame_cycles, frame_cycles, key, first_delay);
    refused_offsets = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      bist_offset_trial(offset, key, delay, accepted);
      if (delay != first_delay) fail($sformatf("bench: key %0d moved from %0d to %0d cycles", key, first_delay, delay));
      if (!accepted) refused_offsets++;
    end
    @(negedge clk);
    core_reset_pulse(CORE_RESET_MIN_CYCLES);
    wait_core_recovered();
    bist_check_reset("after a core reset ends a run");
    $display("self-test start against a ramp start: the ramp won at %0d of the offsets -3 to +3", refused_offsets);
    finish_run();
  endtask

  // RESETS AROUND THE SELF-TEST
  // The first access after rst_n rises is a TABLE_STATE write of zero on the first pclk falling edge,
  // which may be refused within the window of the specification. It must then have no effect.
  task automatic bist_first_access_after_core_reset(input string what);
    logic [31:0] unused;
    apb_outcome_t outcome;
    wait (rst_n === 1'b1 && presetn === 1'b1);
    @(negedge pclk);
    while (presetn !== 1'b1) @(negedge pclk);
    apb_transfer(1'b1, ADDR_TABLE_STATE, 32'h0, unused, outcome, 1'b1);
    if (outcome == APB_ERROR && !core_error_allowed(apb_start_time, apb_end_time))
      fail($sformatf("%s: the TABLE_STATE write in the first pclk cycle ended with apb_pslverr too late", what));
    if (outcome == APB_ABORTED) fail($sformatf("%s: the TABLE_STATE write ended without an answer", what));
    wait_core_recovered();
    bist_check_status(32'h0, what);
    bist_check_table((outcome == APB_OK) ? 32'h0 : 32'h1, $sformatf("%s, first write %s", what, outcome.name()));
    bist_check_clean_fails(what);
  endtask

  // A random state of the self-test's registers, with a run going on about half the trials
  task automatic bist_random_state(input int trial, output bit running);
    logic [63:0] stamp;
    running = $urandom_range(1, 0) == 1;
    bist_tables_ready();
    if (running) begin
      bist_start($sformatf("random state %0d", trial));
      repeat ($urandom_range(4000, 20)) @(negedge clk);
      if ($urandom_range(1, 0) == 1) apb_write(ADDR_BIST_CONTROL, 32'h1);
      if ($urandom_range(1, 0) == 1) apb_read(table_address($urandom_range(3, 0), $urandom_range(BIST_WORDS - 1, 0), 1'b1), stamp[31:0]);
    end else begin
      apb_write(ADDR_TABLE_STATE, {31'h0, 1'($urandom_range(1, 0))});
    end
    if ($urandom_range(1, 0) == 1) begin
      apb_write(ADDR_TABLE_STATE, 32'h1);
      link_post(bist_ramp_start(time_ahead(500)));
    end
    apb_write(ADDR_EPOCH_LO, $urandom);
  endtask

  // A transfer of a self-test register with the core reset, presetn or both falling in each of its
  // cycles. Before each trial the core reset leaves the registers at their reset values, and the
  // read and the clear of REFUSED first get a refused start against a waiting ramp start.
  localparam int BIST_TRANSFER_START = 0;
  localparam int BIST_TRANSFER_DECLARE = 1;
  localparam int BIST_TRANSFER_CLEAR = 2;
  localparam int BIST_TRANSFER_READ = 3;

  function automatic string bist_transfer_name(int transfer);
    case (transfer)
      BIST_TRANSFER_START: return "BIST_CONTROL start";
      BIST_TRANSFER_DECLARE: return "TABLE_STATE write of zero";
      BIST_TRANSFER_CLEAR: return "REFUSED clear";
      default: return "BIST_STATUS read";
    endcase
  endfunction

  task automatic bist_transfer_setup(input int transfer);
    @(negedge clk);
    core_reset_pulse(CORE_RESET_MIN_CYCLES);
    wait_core_recovered();
    if (transfer == BIST_TRANSFER_START || transfer == BIST_TRANSFER_DECLARE) return;
    apb_write(ADDR_TABLE_STATE, 32'h0);
    link_post(bist_ramp_start(time_ahead(3000)));
    repeat (4) @(negedge clk);
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    bist_check_status(32'h4, "a start refused against a waiting ramp start");
  endtask

  task automatic bist_transfer_run(input int transfer, output apb_outcome_t outcome, output logic [31:0] data);
    case (transfer)
      BIST_TRANSFER_START: apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'h1, data, outcome);
      BIST_TRANSFER_DECLARE: apb_transfer(1'b1, ADDR_TABLE_STATE, 32'h0, data, outcome);
      BIST_TRANSFER_CLEAR: apb_transfer(1'b1, ADDR_BIST_STATUS, 32'h4, data, outcome);
      default: apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, data, outcome);
    endcase
  endtask

  int sweep_performed [4];
  int sweep_lost [4];

  task automatic bist_sweep_step(input int kind, input int transfer, input int step);
    logic [31:0] data, status, state;
    apb_outcome_t outcome, verify;
    int setups;
    bit performed;
    string what;
    what = $sformatf("%s reset at cycle %0d of a %s", pick(kind == RESET_CORE, "core", pick(kind == RESET_APB, "APB", "both")),
                     step, bist_transfer_name(transfer));
    bist_transfer_setup(transfer);
    setups = apb_setup_count;
    fork
      bist_transfer_run(transfer, outcome, data);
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

    if (kind == RESET_APB) begin
      // presetn leaves the registers alone, and a transfer that has begun is performed whole; one
      // whose setup meets the fall of presetn may be lost
      if (presetn !== 1'b1) @(posedge presetn);
      apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, status, verify, 1'b1);
      if (verify != APB_OK) fail($sformatf("%s: the next access ended %s", what, verify.name()));
      apb_read(ADDR_TABLE_STATE, state);
      if (outcome == APB_ERROR) fail($sformatf("%s: apb_pslverr without a core reset", what));
      case (transfer)
        BIST_TRANSFER_START: begin
          performed = status[STATUS_BUSY];
          if (status !== {31'h0, performed} || state !== 32'h1)
            fail($sformatf("%s: BIST_STATUS %h and TABLE_STATE %h", what, status, state));
        end
        BIST_TRANSFER_DECLARE: begin
          performed = state == 32'h0;
          if (status !== 32'h0 || !(state inside {32'h0, 32'h1}))
            fail($sformatf("%s: BIST_STATUS %h and TABLE_STATE %h", what, status, state));
        end
        BIST_TRANSFER_CLEAR: begin
          performed = status == 32'h0;
          if (!(status inside {32'h0, 32'h4}) || state !== 32'h0)
            fail($sformatf("%s: BIST_STATUS %h and TABLE_STATE %h", what, status, state));
        end
        default: begin
          performed = 1'b1;
          if (status !== 32'h4 || state !== 32'h0 || (outcome == APB_OK && data !== 32'h4))
            fail($sformatf("%s: BIST_STATUS %h, TABLE_STATE %h, the read returned %h and ended %s", what, status,
                           state, data, outcome.name()));
        end
      endcase
      if (outcome == APB_OK && !performed)
        fail($sformatf("%s: the write ended without error but was not performed", what));
      if (!performed && step > 0)
        fail($sformatf("%s: a transfer that had begun when presetn fell was not performed", what));
      if (performed) sweep_performed[transfer]++;
      else sweep_lost[transfer]++;
    end else begin
      // the core reset leaves every register of the self-test at its reset value
      wait_core_recovered();
      apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, status, verify);
      if (verify != APB_OK) fail($sformatf("%s: the next access ended %s", what, verify.name()));
      if (status !== 32'h0) fail($sformatf("%s: BIST_STATUS reads %h after the core reset", what, status));
      bist_check_table(32'h1, what);
      if (kind == RESET_CORE && outcome == APB_ABORTED)
        fail($sformatf("%s: the transfer ended without an answer", what));
      if (transfer == BIST_TRANSFER_READ && outcome == APB_OK && data !== 32'h4)
        fail($sformatf("%s: the read returned %h without error, expected 00000004", what, data));
    end
  endtask

  task automatic test_bist_resets();
    logic [31:0] status, unused;
    apb_outcome_t outcome;
    int clk_length [4];
    int pclk_length [4];
    bit running;
    deadline_us += 3.0 * BIST_BUSY_CYCLES * clk_period / 1000.0 + 4000.0;
    power_on(20, 6);
    set_time(64'h0000_000A_0000_0000);

    // presetn alone in mid-run, at its minimum length: the run goes on, and the first transfer after
    // it returns the run's status
    bist_tables_ready();
    bist_start("run under presetn");
    repeat (BIST_ACCESS_CYCLES / 3) @(negedge clk);
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN_CYCLES);
    apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, status, outcome, 1'b1);
    if (outcome != APB_OK || status !== 32'h5)
      fail($sformatf("first transfer after presetn in mid-run: BIST_STATUS reads %h and ends %s, expected 00000005",
                     status, outcome.name()));
    bist_wait_end("run under presetn", status);
    if (status !== 32'h6) fail($sformatf("run under presetn: BIST_STATUS reads %h at the end, expected 00000006", status));
    bist_check_table(32'h1, "after a run under presetn");
    bist_check_clean_fails("after a run under presetn");

    // presetn alone keeps HELD either way
    apb_write(ADDR_TABLE_STATE, 32'h0);
    @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN_CYCLES);
    bist_check_table(32'h0, "HELD clear across presetn");
    apb_write(ADDR_TABLE_STATE, 32'h1);
    @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN_CYCLES);
    bist_check_table(32'h1, "HELD set across presetn");
    bist_check_status(32'h6, "across presetn");

    // the core reset alone in mid-run, at its minimum length, ends the run at once
    bist_tables_ready();
    bist_start("run under a core reset");
    repeat (BIST_ACCESS_CYCLES / 8) @(negedge clk);
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    apb_read(table_address(2, 9, 1'b0), unused);
    link_post(bist_ramp_start(time_ahead(300)));
    bist_check_status(32'h10D, "before the core reset, DONE cleared by the start");
    @(negedge clk);
    fork
      core_reset_pulse(CORE_RESET_MIN_CYCLES);
      bist_first_access_after_core_reset("core reset in mid-run");
    join
    if (hooks_bound())
      for (int memory = 0; memory < 4; memory++)
        if (bist_enable_last[memory] > bist_enable_last[0] || bist_access_last[memory] > bist_enable_last[memory])
          fail($sformatf("core reset in mid-run: SRAM %0d accessed after A_BIST_EN fell", memory));
    set_time(64'h0000_000A_1000_0000);
    bist_tables_ready();
    bist_ramp_trial(1'b1, "ramp start after a core reset in mid-run and a new table");

    // both resets together from random states
    for (int trial = 0; trial < 6; trial++) begin
      string what;
      what = $sformatf("both resets together, trial %0d", trial);
      bist_random_state(trial, running);
      @(negedge clk);
      #(clk_period * $urandom_range(99, 0) / 100.0);
      if (trial % 2 == 0) both_reset_pulse(CORE_RESET_MIN_CYCLES, APB_RESET_MIN_CYCLES);
      else both_reset_pulse(CORE_RESET_MIN_CYCLES + $urandom_range(3, 0), APB_RESET_MIN_CYCLES + $urandom_range(3, 0));
      bist_first_access_after_core_reset($sformatf("%s, %s", what, pick(running, "in a run", "idle")));
      set_time(64'h0000_000A_2000_0000 + 64'h1_0000 * trial);
    end

    // each reset in each cycle of a transfer of the new registers
    for (int transfer = 0; transfer < 4; transfer++) begin
      logic [31:0] data;
      bist_transfer_setup(transfer);
      bist_transfer_run(transfer, outcome, data);
      if (outcome != APB_OK) fail($sformatf("undisturbed %s ended %s", bist_transfer_name(transfer), outcome.name()));
      clk_length[transfer] = int'(apb_end_cycle - apb_start_cycle) + 1;
      pclk_length[transfer] = apb_waits + 2;
      $display("%s takes %0d clk and %0d pclk cycles", bist_transfer_name(transfer), clk_length[transfer],
               pclk_length[transfer]);
    end
    for (int transfer = 0; transfer < 4; transfer++) begin
      sweep_performed[transfer] = 0;
      sweep_lost[transfer] = 0;
      for (int step = 0; step <= clk_length[transfer] + 2; step++) bist_sweep_step(RESET_CORE, transfer, step);
      for (int step = 0; step <= pclk_length[transfer] + 1; step++) bist_sweep_step(RESET_APB, transfer, step);
      for (int step = 0; step <= clk_length[transfer] + 2; step++) bist_sweep_step(RESET_BOTH, transfer, step);
      $display("%s under presetn alone: %0d performed, %0d lost", bist_transfer_name(transfer),
               sweep_performed[transfer], sweep_lost[transfer]);
    end
    @(negedge clk);
    core_reset_pulse(CORE_RESET_MIN_CYCLES);
    wait_core_recovered();
    finish_run();
  endtask

  // SCAN
  // With sixteen words of each table loaded and a word read from each SRAM, scan_mode rises with
  // scan_en, and shift and capture cycles follow with random inputs: link messages (half of them
  // ramp starts), APB transfers to those words and to the self-test's registers, and scan inputs.
  // A functional write can reach only an address that the APB side was offered, and a self-test
  // run would write every word, so those words show any write. rst_n and presetn stay high, as the test protocol
  // holds them. Where the hooks are bound they see no access of either port group and A_BIST_EN low,
  // and each read data register hold its word at every capture edge with no unknown bit. The test
  // leaves scan as the integration notes give it: the resets fall with scan_mode still high, then
  // scan_mode and scan_en fall, and the resets rise after 16 clk cycles. The tables must then read
  // back unchanged.
  localparam int SCAN_WORDS = 16;

  function automatic logic [63:0] scan_word(int memory, int word);
    return {8'h5C, 8'(memory), 16'(word), 32'h2545_F491 * 32'(memory * 1024 + word + 1)};
  endfunction

  // Sixteen words a table, one in each sixteenth, the first and the last among them
  function automatic int scan_address(int memory, int index);
    if (index == SCAN_WORDS - 1) return BIST_WORDS - 1;
    return index * (BIST_WORDS / SCAN_WORDS) + (index == 0 ? 0 : (5 * memory + index) % (BIST_WORDS / SCAN_WORDS));
  endfunction

  // Link messages keep the link's rate and carry no realign or set time, whose product and phase
  // the tiles' own checks hold to the link's rules
  int scan_link_gap = 0;

  task automatic scan_inputs();
    scan_link_gap++;
    link_valid = scan_link_gap >= 7 && $urandom_range(1, 0) == 1;
    if (link_valid) scan_link_gap = 0;
    link_data = {$urandom, $urandom, $urandom, $urandom};
    if (link_data[63:60] inside {OP_REALIGN, OP_SET_TIME} || $urandom_range(1, 0) == 0) link_data[63:60] = OP_START;
    apb_psel = 1'($urandom_range(1, 0));
    apb_penable = 1'($urandom_range(1, 0));
    apb_pwrite = 1'($urandom_range(1, 0));
    case ($urandom_range(3, 0))
      0: apb_paddr = ADDR_BIST_CONTROL;
      1: apb_paddr = ADDR_TABLE_STATE;
      default: begin
        int memory;
        memory = $urandom_range(3, 0);
        apb_paddr = table_address(memory, scan_address(memory, $urandom_range(SCAN_WORDS - 1, 0)), 1'($urandom_range(1, 0)));
      end
    endcase
    apb_pwdata = $urandom;
    scan_in = 5'($urandom);
  endtask

  task automatic test_bist_scan();
    logic [63:0] value;
    int differ, captures;
    deadline_us += 3000.0;
    power_on(20, 6);
    for (int memory = 0; memory < 4; memory++)
      for (int index = 0; index < SCAN_WORDS; index++)
        sram_write(memory, scan_address(memory, index), scan_word(memory, scan_address(memory, index)));
    apb_write(ADDR_TABLE_STATE, 32'h0);
    for (int memory = 0; memory < 4; memory++) sram_read(memory, scan_address(memory, memory + 1), value);
    repeat (8) @(negedge clk);

    // shift and capture
    // Shifting puts arbitrary words into the chain head of a netlist, and the
    // tiles' own assertions hold only for words that the top sends in
    // function, so assertions stay off from scan entry until the core reset
    // after scan has acted.
    apb_judged = 1'b0;
    @(negedge clk);
    $assertoff;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    captures = 0;
    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(24, 4)) begin
        @(negedge clk);
        scan_inputs();
      end
      scan_en = 1'b0;
      repeat ($urandom_range(3, 1)) begin
        @(negedge clk);
        scan_inputs();
        captures++;
      end
      scan_en = 1'b1;
    end

    // out of scan with the resets low
    @(negedge clk);
    link_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_in = '0;
    core_reset_assert();
    presetn = 1'b0;
    repeat (2) @(negedge clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    fork
      core_reset_release(CORE_RESET_MIN_CYCLES);
      begin
        repeat (APB_RESET_MIN_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        apb_judged = 1'b1;
      end
    join
    wait_core_recovered();
    $asserton;
    if (hooks_bound())
      for (int memory = 0; memory < 4; memory++)
        if (probe_captures[memory] < captures)
          fail($sformatf("scan: the read data register of SRAM %0d was watched at %0d of %0d capture edges", memory,
                         probe_captures[memory], captures));

    // back in function
    bist_check_reset("after scan");
    differ = 0;
    for (int memory = 0; memory < 4; memory++)
      for (int index = 0; index < SCAN_WORDS; index++) begin
        int word;
        word = scan_address(memory, index);
        sram_read(memory, word, value);
        if (value !== scan_word(memory, word)) begin
          differ++;
          if (differ <= 8)
            fail($sformatf("after scan: SRAM %0d word %0d reads %h, loaded %h", memory, word, value,
                           scan_word(memory, word)));
        end
      end
    $display("scan: %0d capture cycles in 40 rounds, %0d table words changed", captures, differ);
    finish_run();
  endtask
