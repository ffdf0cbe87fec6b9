  // APB SIDE AROUND PRESETN
  // Shared by the testbenches of both tops, each with its own table_address and register map tasks.

  // A DAC_ENABLE write that waits for the acknowledge of the write before it meets presetn in its
  // first access cycle, and the master, reset with the slave, drops its select at the fall and
  // leaves the bus on an idle address. The write must still reach the core within two pclk and three
  // clk cycles of the fall, and the idle bus must reach nothing. The write before it is a DAC_ENABLE
  // write or an SRAM write, whose acknowledge falls at other places against pclk, so that at 7.5 ns
  // the waiting write also sees it high for two cycles.
  localparam int WAITING_OFFSETS = 5;
  localparam real WAITING_FIRST_OFFSET = 0.7;      // ns into the first access cycle
  localparam real WAITING_OFFSET_STEP = 4.2;
  localparam int WAITING_WORD = 21;                // the idle bus aims at it, the SRAM write at the next
  localparam logic [15:0] WAITING_UNMAPPED = 16'h01A0;
  localparam logic [3:0] WAITING_MASKS [4] = '{4'h5, 4'hA, 4'h3, 4'hC};

  int waiting_trials = 0;
  int waiting_table_trials = 0;
  int waiting_performed = 0;
  int waiting_after_second = 0;                    // performed after the second pclk edge after the fall
  int waiting_late = 0;
  int waiting_lost = 0;
  int waiting_words_changed = 0;
  real waiting_earliest = 1.0e9;
  real waiting_latest = 0.0;

  function automatic logic [63:0] waiting_word(int memory);
    return {16'h7A00 + 16'(memory), 16'h5EED, 32'h1357_9BDF ^ 32'(memory)};
  endfunction

  // pclk cycles after which pclk edges return to their place against clk, 8 where none does within 25
  function automatic int pclk_frame();
    for (int count = 1; count <= 25; count++) begin
      real clocks;
      clocks = count * pclk_period / clk_period;
      if (clocks - $rtoi(clocks + 0.5) < 0.001 && $rtoi(clocks + 0.5) - clocks < 0.001) return count;
    end
    return 8;
  endfunction

  function automatic int pclk_falling_index();
    return $rtoi(($realtime - pclk_offset) / pclk_period + 0.5);
  endfunction

  // The clock starts low at time 0, so rising edge c comes half a period before c periods
  function automatic real clk_edge_time(longint at);
    return (at - 0.5) * clk_period;
  endfunction

  // Channels that show samples at the port, bit 4 set unless every one of them shows the same pair.
  // The flag takes a bit of its own because a two-state simulator turns an X into a value.
  function automatic logic [4:0] port_channels(longint at);
    logic [31:0] shown;
    logic [3:0] mask;
    shown = 32'h0;
    mask = 4'h0;
    for (int channel = 0; channel < 4; channel++)
      if (channel_word(dac_at(at), channel) !== 32'h0) begin
        if (shown != 32'h0 && channel_word(dac_at(at), channel) !== shown) return 5'h10;
        shown = channel_word(dac_at(at), channel);
        mask[channel] = 1'b1;
      end
    return {1'b0, mask};
  endfunction

  // One trial from the pclk falling edge of the given phase. The idle bus is a write to the upper
  // half of a loaded word, or to ID or an unmapped address, with unknown data where the simulator
  // holds X and a distinct word where it does not.
  task automatic waiting_trial(input int phase, input int step, input bit sram_first, input bit table_idle);
    logic [3:0] earlier, first, second, expected;
    logic [31:0] idle_data, read_value, unused;
    logic [63:0] scratch, word_value;
    logic [15:0] idle_address;
    apb_outcome_t outcome;
    longint first_start, first_edge, second_edge;
    real offset, setup_time, fall_time, delay, bound;
    int memory, frame;
    string idle_name, what, found;

    frame = pclk_frame();
    memory = waiting_table_trials % 4;
    earlier = WAITING_MASKS[waiting_trials % 4];
    first = sram_first ? earlier : WAITING_MASKS[(waiting_trials + 1) % 4];
    second = WAITING_MASKS[(waiting_trials + 2) % 4];
    scratch = {32'h5C00_0000 + 32'(waiting_trials), 32'h0};
    offset = WAITING_FIRST_OFFSET + step * WAITING_OFFSET_STEP;
    if (table_idle) begin
      idle_address = table_address(memory, WAITING_WORD, 1'b1);
      idle_name = $sformatf("SRAM %0d word %0d upper half", memory, WAITING_WORD);
    end else begin
      idle_address = (waiting_trials % 4 < 2) ? ADDR_ID : WAITING_UNMAPPED;
      idle_name = $sformatf("%h", idle_address);
    end
    idle_data = 'x;
    if (!$isunknown(idle_data)) idle_data = 32'hDEAD_BEEF;
    what = $sformatf("presetn %0.1f ns into the first access cycle of a DAC_ENABLE write after %s, from pclk phase %0d of %0d, idle bus on %s",
                     offset, pick(sram_first, "an SRAM write", "a DAC_ENABLE write"), phase, frame, idle_name);
    apb_write(ADDR_DAC_ENABLE, 32'(earlier));

    // first write from the phase, the second with no idle cycle
    do @(negedge pclk);
    while (pclk_falling_index() % frame != phase);
    if (sram_first)
      apb_transfer(1'b1, table_address(memory, WAITING_WORD + 1, 1'b1), scratch[63:32], unused, outcome, 1'b1);
    else
      apb_transfer(1'b1, ADDR_DAC_ENABLE, {28'h2468_ACE, first}, unused, outcome, 1'b1);
    first_start = apb_start_cycle;
    if (outcome != APB_OK) fail($sformatf("%s: the first write ended %s", what, outcome.name()));
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_DAC_ENABLE;
    apb_pwdata = {28'h1357_9BD, second};

    // presetn and the idle bus from the fall
    @(posedge pclk);
    setup_time = $realtime;
    fall_time = setup_time + offset;
    if (offset > pclk_period / 2.0) begin
      @(negedge pclk);
      apb_penable = 1'b1;
    end
    #(fall_time - $realtime);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = idle_address;
    apb_pwdata = idle_data;
    repeat (APB_RESET_MIN_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // the first transfer after presetn, the SRAM words, then the port from the first write on
    found = "";
    apb_transfer(1'b0, ADDR_DAC_ENABLE, 32'h0, read_value, outcome, 1'b1);
    if (outcome != APB_OK)
      found = {found, $sformatf(", the DAC_ENABLE read after presetn ended %s", outcome.name())};
    else if (read_value !== 32'(second))
      found = {found, $sformatf(", DAC_ENABLE reads %h after presetn", read_value)};
    if (table_idle) begin
      sram_read(memory, WAITING_WORD, word_value);
      if (word_value !== waiting_word(memory)) begin
        found = {found, $sformatf(", the loaded word reads %h", word_value)};
        waiting_words_changed++;
        sram_write(memory, WAITING_WORD, waiting_word(memory));
      end
      waiting_table_trials++;
    end
    if (sram_first) begin
      sram_read(memory, WAITING_WORD + 1, word_value);
      if (word_value[63:32] !== scratch[63:32])
        found = {found, $sformatf(", SRAM %0d word %0d reads %h after the first write", memory, WAITING_WORD + 1, word_value)};
    end
    expected = earlier;
    first_edge = sram_first ? first_start : -1;
    second_edge = -1;
    for (longint at = first_start; at < cycle; at++) begin
      logic [4:0] shown;
      shown = port_channels(at);
      if (shown === {1'b0, expected}) continue;
      if (first_edge < 0 && shown === {1'b0, first}) begin
        first_edge = at - 1;
        expected = first;
      end else if (first_edge >= 0 && second_edge < 0 && shown === {1'b0, second}) begin
        second_edge = at - 1;
        expected = second;
      end else begin
        found = {found, $sformatf(", cycle %0d shows %h where channels %b are expected", at, dac_at(at), expected)};
        break;
      end
    end
    bound = 2.0 * pclk_period + 3.0 * clk_period;
    if (second_edge < 0) begin
      found = {found, $sformatf(", the write of %b was not performed (the port keeps channels %b)", second, expected)};
      waiting_lost++;
    end else begin
      delay = clk_edge_time(second_edge) - fall_time;
      waiting_performed++;
      if (clk_edge_time(second_edge) > setup_time + 2.0 * pclk_period) waiting_after_second++;
      if (delay < waiting_earliest) waiting_earliest = delay;
      if (delay > waiting_latest) waiting_latest = delay;
      if (delay > bound + 0.001) begin
        waiting_late++;
        found = {found, $sformatf(", the write was performed at edge %0d, %0.1f ns after the fall, over %0.1f ns", second_edge,
                                  delay, bound)};
      end
    end
    if (found != "") fail({what, ":", found.substr(1, found.len() - 1)});
    waiting_trials++;
  endtask

  task automatic test_presetn_waiting();
    longint window;
    int frame;
    deadline_us += 500.0;
    power_on(20, 6);
    for (int memory = 0; memory < 4; memory++) sram_write(memory, WAITING_WORD, waiting_word(memory));
    realign_all(window);
    frame = pclk_frame();
    for (int phase = 0; phase < frame; phase++)
      for (int step = 0; step < WAITING_OFFSETS; step++)
        for (int idle = 0; idle < 2; idle++) waiting_trial(phase, step, (step + idle) % 2 == 1, idle == 0);
    for (int memory = 0; memory < 4; memory++)
      sram_check(memory, WAITING_WORD, waiting_word(memory), "loaded word after the waiting writes");
    $display("presetn waiting: %0d trials over %0d pclk phases, %0d writes performed (%0d after the second pclk edge after the fall), %0d lost, %0d late, %0d loaded words changed",
             waiting_trials, frame, waiting_performed, waiting_after_second, waiting_lost, waiting_late,
             waiting_words_changed);
    if (waiting_performed > 0)
      $display("presetn waiting: %0.1f to %0.1f ns from the fall to the write's edge, bound %0.1f ns", waiting_earliest,
               waiting_latest, 2.0 * pclk_period + 3.0 * clk_period);
    finish_run();
  endtask

  // The first transfer after presetn, a read of APB_STATUS or of DAC_ENABLE whose setup the APB side
  // samples at the given pclk rising edge after presetn rises (1 for the first), with the core running
  // or held in reset throughout. DAC_ENABLE holds its reset value in this test.
  task automatic first_read_trial(input bit core_read, input int rising, input bit core_reset, output int length);
    logic [31:0] data, expected;
    apb_outcome_t outcome, wanted;
    @(negedge pclk);
    apb_reset_pulse(APB_RESET_MIN_CYCLES);
    repeat (rising - 1) @(negedge pclk);
    apb_transfer(1'b0, core_read ? ADDR_DAC_ENABLE : ADDR_APB_STATUS, 32'h0, data, outcome, 1'b1);
    length = apb_waits + 2;
    wanted = (core_read && core_reset) ? APB_ERROR : APB_OK;
    expected = core_read ? 32'(DAC_ENABLE_RESET) : 32'(core_reset);
    if (outcome != wanted || (wanted == APB_OK && data !== expected))
      fail($sformatf("%s read set up at pclk edge %0d after presetn rises, %s, ended %s with %h, expected %s",
                     pick(core_read, "DAC_ENABLE", "APB_STATUS"), rising,
                     pick(core_reset, "core held in reset", "core running"), outcome.name(), data,
                     (wanted == APB_OK) ? $sformatf("%h", expected) : "apb_pslverr"));
  endtask

  task automatic test_presetn_status();
    int length [2][2][6];                         // core running or in reset, APB_STATUS or DAC_ENABLE
    power_on(20, 6);
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS before presetn");
    for (int rising = 1; rising <= 6; rising++)
      for (int read = 0; read < 2; read++) first_read_trial(read == 1, rising, 1'b0, length[0][read][rising - 1]);

    // the core held in reset across presetn
    @(negedge clk);
    core_reset_assert();
    #(2.0 * clk_period + 3.0 * pclk_period);
    apb_check(ADDR_APB_STATUS, 32'h1, "APB_STATUS in a core reset before presetn");
    for (int rising = 1; rising <= 6; rising++)
      for (int read = 0; read < 2; read++) first_read_trial(read == 1, rising, 1'b1, length[1][read][rising - 1]);
    core_reset_release(CORE_RESET_MIN_CYCLES);
    wait_core_recovered();
    apb_check(ADDR_APB_STATUS, 32'h0, "APB_STATUS after the core reset");
    for (int core_reset = 0; core_reset < 2; core_reset++)
      for (int read = 0; read < 2; read++)
        $display("presetn status: %s reads set up at pclk edges 1 to 6 after presetn rises take %0d %0d %0d %0d %0d %0d pclk cycles with the core %s",
                 pick(read == 1, "DAC_ENABLE", "APB_STATUS"), length[core_reset][read][0], length[core_reset][read][1],
                 length[core_reset][read][2], length[core_reset][read][3], length[core_reset][read][4],
                 length[core_reset][read][5], pick(core_reset == 1, "held in reset", "running"));
    finish_run();
  endtask
