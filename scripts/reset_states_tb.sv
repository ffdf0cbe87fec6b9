// Control outputs and clock gate enables of a top level stay known from the moment each reset has acted, starting from unknown registers.
`timescale 1ns / 1ps

`ifndef TOP_MODULE
`define TOP_MODULE bicske_dds
`endif

`ifndef MEMORY_MODULE
`define MEMORY_MODULE RM_IHPSG13_1P_256x64_c2_bm_bist
`endif

module reset_states_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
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

  `TOP_MODULE dut (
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
  // pclk starts 1.3 ns late, so that its edges never meet those of clk.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  always #3.75 clk = ~clk;

  initial begin
    #1.3;
    forever #10 pclk = ~pclk;
  end

  // MONITORS
  // Each domain is watched from the edge at which its reset has acted, and
  // never released again, so a later reset of either kind is covered too.
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic report_unknown(string name, logic [127:0] value);
    unknown++;
    if (unknown <= 20) begin
      $error("%s is unknown at %.1f ns: %h", name, $realtime, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      samples++;
      if ($isunknown(link_ready)) report_unknown("link_ready", 128'(link_ready));
      if ($isunknown(dac_data)) report_unknown("dac_data", dac_data);
    end
    if (core_armed && apb_armed) begin
      if ($isunknown(scan_out)) report_unknown("scan_out", 128'(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", 128'(apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", 128'(apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report_unknown("apb_prdata", 128'(apb_prdata));
      end
    end
  end

  // CLOCK GATE ENABLES
  // The kit's gate turns an unknown enable into a 0 to X step of its clock,
  // which the RTL takes as a rising edge, so the bank loads as if enabled and
  // the outputs above need not show it. Every clock_gate carries a monitor
  // that fails on an unknown enable at a rising edge once the reset of its
  // clock's domain has acted. A second bind counts the kit's gate cells, so
  // that a gate placed without the wrapper is noticed.
  int gate_monitors = 0;
  int gate_monitors_armed = 0;
  int gate_cells = 0;
  int gate_samples = 0;
  int gate_unknown = 0;

  bind clock_gate reset_states_gate_monitor u_reset_states_monitor (.clk(clk), .enable(enable));
  bind sg13g2_slgcp_1 reset_states_gate_count u_reset_states_count ();

  // SRAM CONTROLS
  // The enables of both port groups of every SRAM macro and its A_BIST_EN
  // are control outputs too, watched from the core reset on. +memories=N
  // gives the number of macros that must be watched.
  int memory_monitors = 0;
  int memory_monitors_armed = 0;
  int memory_samples = 0;
  int memory_unknown = 0;
  int memories_expected = 0;

  bind `MEMORY_MODULE reset_states_memory_monitor u_reset_states_memory (
    .clock       (A_CLK),
    .controls    ({A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}),
    .test_select (A_BIST_EN)
  );

  // DAC ENABLE AND FORMAT STATE
  bit          dac_enable_mapped = 1'b0;
  logic [31:0] dac_enable_value = 32'h0000_000F;
  int          dac_enable_reads = 0;
  int          dac_enable_faults = 0;
  bit          dac_format_mapped = 1'b0;
  logic [31:0] dac_format_value = 32'h0000_0000;
  int          dac_format_reads = 0;
  int          dac_format_faults = 0;

  // ID AND SELF-TEST REGISTERS
  logic [31:0] id_expected;
  bit          id_checked = 1'b0;
  int          id_reads = 0;
  int          id_faults = 0;
  bit          self_test_mapped = 1'b0;
  logic [31:0] table_state_value = 32'h0000_0001;
  int          self_test_reads = 0;
  int          self_test_faults = 0;

  // RAMP WORDS AND SRAM WINDOWS
  int          ramp_words = 0;
  logic [31:0] sram_value = 32'h1357_9BDF;
  int          sram_reads = 0;
  int          sram_faults = 0;

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    dac_enable_value = 32'h0000_000F;
    dac_format_value = 32'h0000_0000;
    table_state_value = 32'h0000_0001;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_armed = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    apb_armed = 1'b1;
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic release_apb();
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // APB TRANSFERS
  // A transfer that finds no pready within 64 cycles is a fault of its own.
  logic [31:0] read_data;
  logic        read_error;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) begin
      $error("no apb_pready for address %h", address);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic register_traffic();
    transfer(1'b0, 16'h0000, '0);     // ID
    if (id_checked) begin
      id_reads++;
      if (read_error !== 1'b0 || read_data !== id_expected) begin
        id_faults++;
        $error("ID reads %h with apb_pslverr %b, expected %h", read_data, read_error, id_expected);
      end
    end
    transfer(1'b0, 16'h0004, '0);     // APB_STATUS
    transfer(1'b1, 16'h0110, 32'h0001_8000);
    transfer(1'b0, 16'h0110, '0);     // DELAY0
    transfer(1'b0, 16'h0100, '0);     // EPOCH_LO
    transfer(1'b0, 16'h0138, '0);     // TIME_LO
    transfer(1'b0, 16'h0120, '0);     // CH_STATUS0
    transfer(1'b0, 16'h0200, '0);     // unmapped
    if (dac_enable_mapped) begin
      dac_enable_traffic();
    end
    if (dac_format_mapped) begin
      dac_format_traffic();
    end
    if (self_test_mapped) begin
      self_test_traffic();
    end
    if (ramp_words > 0) begin
      sram_traffic();
    end
  endtask

  // SELF-TEST REGISTERS
  // With +self_test the design must map the self-test's registers. No run is
  // started, so BIST_CONTROL, BIST_STATUS and every failure register read 0.
  // TABLE_STATE reads 1 after a core reset and the last written value after
  // an APB reset alone, and each round writes the other value of HELD with
  // bits 31:2 set.
  task automatic self_test_check(logic [15:0] address, logic [31:0] expected, string name);
    transfer(1'b0, address, '0);
    self_test_reads++;
    if (read_error !== 1'b0 || read_data !== expected) begin
      self_test_faults++;
      $error("%s at %h reads %h with apb_pslverr %b, expected %h", name, address, read_data, read_error, expected);
    end
  endtask

  task automatic self_test_traffic();
    self_test_check(16'h0148, 32'h0000_0000, "BIST_CONTROL");
    self_test_check(16'h014C, 32'h0000_0000, "BIST_STATUS");
    self_test_check(16'h0150, table_state_value, "TABLE_STATE");
    for (int memory = 0; memory < 4; memory++) begin
      self_test_check(16'(16'h0160 + 16'h10 * memory), 32'h0000_0000, $sformatf("BIST_FAIL_ADDR of SRAM %0d", memory));
      self_test_check(16'(16'h0164 + 16'h10 * memory), 32'h0000_0000, $sformatf("BIST_FAIL_LO of SRAM %0d", memory));
      self_test_check(16'(16'h0168 + 16'h10 * memory), 32'h0000_0000, $sformatf("BIST_FAIL_HI of SRAM %0d", memory));
    end
    table_state_value = table_state_value ^ 32'h0000_0001;
    transfer(1'b1, 16'h0150, table_state_value | 32'hFFFF_FFFC);
  endtask

  // DAC ENABLE
  // With +dac_enable the design must map DAC_ENABLE at 0x0140: each round
  // reads it without an error, expecting 0xF after a core reset and the last
  // written value after an APB reset alone, and then writes a new value with
  // the ignored upper bits set.
  task automatic dac_enable_traffic();
    transfer(1'b0, 16'h0140, '0);
    dac_enable_reads++;
    if (read_error !== 1'b0 || read_data !== dac_enable_value) begin
      dac_enable_faults++;
      $error("DAC_ENABLE reads %h with apb_pslverr %b, expected %h", read_data, read_error, dac_enable_value);
    end
    dac_enable_value = (dac_enable_value + 32'd5) & 32'h0000_000F;
    transfer(1'b1, 16'h0140, dac_enable_value | 32'hFFFF_FFF0);
  endtask

  // DAC FORMAT
  // With +dac_format the design must map DAC_FORMAT at 0x0144 in the same
  // way: 0 after a core reset, the last written value after an APB reset
  // alone, and each round writes the other value with bits 31:1 set.
  task automatic dac_format_traffic();
    transfer(1'b0, 16'h0144, '0);
    dac_format_reads++;
    if (read_error !== 1'b0 || read_data !== dac_format_value) begin
      dac_format_faults++;
      $error("DAC_FORMAT reads %h with apb_pslverr %b, expected %h", read_data, read_error, dac_format_value);
    end
    dac_format_value = dac_format_value ^ 32'h0000_0001;
    transfer(1'b1, 16'h0144, dac_format_value | 32'hFFFF_FFFE);
  endtask

  // RAMP WORDS AND SRAM WINDOWS
  // With +ramp_words=N the design must read N from RAMP_WORDS at 0x0008 and
  // map N words in each SRAM window, at 0x8000 + 8N m. Each round writes the
  // last word of window 0 and a word of window 3 in the upper half of its
  // table, and reads all four halves back.
  function automatic logic [15:0] sram_address(int window, int word, int half);
    return 16'(32'h8000 + 8 * ramp_words * window + 8 * word + 4 * half);
  endfunction

  task automatic sram_check(logic [15:0] address, logic [31:0] expected);
    transfer(1'b0, address, '0);
    sram_reads++;
    if (read_error !== 1'b0 || read_data !== expected) begin
      sram_faults++;
      $error("SRAM half at %h reads %h with apb_pslverr %b, expected %h", address, read_data, read_error, expected);
    end
  endtask

  task automatic sram_traffic();
    int          words[2];
    int          windows[2];
    logic [31:0] values[2][2];
    transfer(1'b0, 16'h0008, '0);
    sram_reads++;
    if (read_error !== 1'b0 || read_data !== 32'(ramp_words)) begin
      sram_faults++;
      $error("RAMP_WORDS reads %h with apb_pslverr %b, expected %0d", read_data, read_error, ramp_words);
    end
    windows = '{0, 3};
    words = '{ramp_words - 1, ramp_words / 2 + 44};
    foreach (words[entry]) begin
      for (int half = 0; half < 2; half++) begin
        sram_value = {sram_value[30:0], sram_value[31] ^ sram_value[21] ^ sram_value[1] ^ sram_value[0]};
        values[entry][half] = sram_value;
        transfer(1'b1, sram_address(windows[entry], words[entry], half), sram_value);
      end
    end
    foreach (words[entry]) begin
      for (int half = 0; half < 2; half++) begin
        sram_check(sram_address(windows[entry], words[entry], half), values[entry][half]);
      end
    end
  endtask

  // SEQUENCE
  // +order=core_first resets the core first and +order=apb_first the APB
  // side first, each from unknown registers.
  // The design's own assertions are held off until both resets have
  // acted, because the reset synchronizers leave their disable terms
  // unknown for the first two clock edges.
  string order;

  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("order=%s", order)) begin
      order = "core_first";
    end
    dac_enable_mapped = $test$plusargs("dac_enable");
    dac_format_mapped = $test$plusargs("dac_format");
    self_test_mapped = $test$plusargs("self_test");
    id_checked = $value$plusargs("id=%h", id_expected);
    if (!$value$plusargs("memories=%d", memories_expected)) begin
      memories_expected = 0;
    end
    if (!$value$plusargs("ramp_words=%d", ramp_words)) begin
      ramp_words = 0;
    end

    if (order == "core_first") begin
      core_reset();
      apb_reset();
    end else if (order == "apb_first") begin
      apb_reset();
      core_reset();
    end else begin
      $fatal(1, "unknown order %s", order);
    end
    $asserton(0, dut);
    release_core();
    release_apb();
    repeat (40) @(posedge clk);
    register_traffic();

    // Each reset alone, while the other domain runs
    apb_reset();
    release_apb();
    register_traffic();
    core_reset();
    release_core();
    repeat (40) @(posedge clk);
    register_traffic();

    // A core reset that arrives while an access waits for the core
    fork
      transfer(1'b0, 16'h0100, '0);
      begin
        repeat (2) @(posedge clk);
        core_reset();
        release_core();
      end
    join
    repeat (40) @(posedge clk);
    register_traffic();

    // A core reset that arrives while an SRAM read waits for the core
    if (ramp_words > 0) begin
      fork
        transfer(1'b0, sram_address(3, ramp_words / 2 + 44, 0), '0);
        begin
          repeat (3) @(posedge clk);
          core_reset();
          release_core();
        end
      join
      repeat (40) @(posedge clk);
      register_traffic();
    end

    if (dac_enable_mapped) begin
      $display("reset states: order %s, %0d DAC_ENABLE reads, %0d wrong", order, dac_enable_reads, dac_enable_faults);
    end
    if (dac_format_mapped) begin
      $display("reset states: order %s, %0d DAC_FORMAT reads, %0d wrong", order, dac_format_reads, dac_format_faults);
    end
    if (ramp_words > 0) begin
      $display("reset states: order %s, %0d RAMP_WORDS and SRAM reads, %0d wrong", order, sram_reads, sram_faults);
    end
    if (id_checked) begin
      $display("reset states: order %s, %0d ID reads, %0d wrong", order, id_reads, id_faults);
    end
    if (self_test_mapped) begin
      $display("reset states: order %s, %0d self-test register reads, %0d wrong", order, self_test_reads,
               self_test_faults);
    end
    $display("reset states: order %s, %0d of %0d SRAM macros watched, %0d control samples, %0d unknown",
             order, memory_monitors_armed, memory_monitors, memory_samples, memory_unknown);
    if (memory_monitors != memories_expected || memory_monitors_armed != memory_monitors) begin
      $error("reset states: %0d of %0d SRAM macros watched, where the design has %0d", memory_monitors_armed,
             memory_monitors, memories_expected);
    end
    $display("reset states: order %s, %0d of %0d clock gates watched, %0d enable samples, %0d unknown",
             order, gate_monitors_armed, gate_monitors, gate_samples, gate_unknown);
    if (gate_monitors != gate_cells) begin
      $error("reset states: %0d clock_gate instances, but %0d sg13g2_slgcp_1 cells", gate_monitors, gate_cells);
    end
    if (gate_monitors == 0 || gate_monitors_armed != gate_monitors) begin
      $error("reset states: %0d of %0d clock gates were watched", gate_monitors_armed, gate_monitors);
    end
    if (unknown == 0 && samples > 0 && dac_enable_faults == 0 && (dac_enable_reads > 0 || !dac_enable_mapped)
        && dac_format_faults == 0 && (dac_format_reads > 0 || !dac_format_mapped)
        && sram_faults == 0 && (sram_reads > 0 || ramp_words == 0)
        && id_faults == 0 && (id_reads > 0 || !id_checked)
        && self_test_faults == 0 && (self_test_reads > 0 || !self_test_mapped)
        && memory_unknown == 0 && memory_monitors == memories_expected && memory_monitors_armed == memory_monitors
        && gate_unknown == 0 && gate_monitors > 0 && gate_monitors_armed == gate_monitors
        && gate_monitors == gate_cells) begin
      $display("reset states: order %s, %0d samples, no unknown control output", order, samples);
      $display("RESET STATES PASS");
    end else begin
      $error("reset states: order %s, %0d samples, %0d unknown, %0d register reads wrong", order, samples,
             unknown + gate_unknown + memory_unknown,
             dac_enable_faults + dac_format_faults + sram_faults + id_faults + self_test_faults);
    end
    $finish;
  end

  // A run that hangs is stopped and fails
  initial begin
    #200us;
    $fatal(1, "reset states: time-out");
  end

endmodule

// Fails on an unknown clock gate enable at a rising clock edge once the gate's domain has been reset.
module reset_states_gate_monitor (
  input logic clk,
  input logic enable
);

  // DOMAIN
  // The gate belongs to the testbench clock that is high at its rising edge
  // while the other one is low. The two clocks never have an edge together.
  string gate;
  bit    core_domain = 1'b0;
  bit    apb_domain = 1'b0;
  bit    armed = 1'b0;
  int    unknown = 0;

  initial begin
    gate = $sformatf("%m");
    for (int index = gate.len() - 1; index > 0; index--) begin
      if (gate[index] == ".") begin
        gate = gate.substr(0, index - 1);
        break;
      end
    end
    reset_states_tb.gate_monitors++;
  end

  // ARMING
  // Taken in the low phase, so that it never races the edge at which the
  // testbench raises its flag.
  always @(negedge clk) begin
    if (!armed && ((core_domain && reset_states_tb.core_armed) || (apb_domain && reset_states_tb.apb_armed))) begin
      armed = 1'b1;
      reset_states_tb.gate_monitors_armed++;
    end
  end

  // ENABLE AT THE RISING EDGE
  // The flops behind the enable update after this block, so it sees the
  // value that the gate's latch holds.
  always @(posedge clk) begin
    if (reset_states_tb.pclk === 1'b0) begin
      core_domain = 1'b1;
    end else if (reset_states_tb.clk === 1'b0) begin
      apb_domain = 1'b1;
    end
    if (core_domain && apb_domain) begin
      $fatal(1, "clock gate %s: its clock follows neither clk nor pclk", gate);
    end
    if (armed) begin
      reset_states_tb.gate_samples++;
      if ($isunknown(enable)) begin
        reset_states_tb.gate_unknown++;
        unknown++;
        if (unknown == 1) begin
          $error("clock gate %s: enable is unknown at the rising edge at %.1f ns", gate, $realtime);
        end
      end
    end
  end

endmodule

// Fails on an unknown enable or test select of an SRAM macro once the core has been reset.
module reset_states_memory_monitor (
  input logic       clock,
  input logic [5:0] controls,
  input logic       test_select
);

  string memory;
  bit    armed = 1'b0;
  int    unknown = 0;

  initial begin
    memory = $sformatf("%m");
    for (int index = memory.len() - 1; index > 0; index--) begin
      if (memory[index] == ".") begin
        memory = memory.substr(0, index - 1);
        break;
      end
    end
    reset_states_tb.memory_monitors++;
  end

  task automatic report(string what);
    reset_states_tb.memory_unknown++;
    unknown++;
    if (unknown <= 5) begin
      $error("SRAM %s: %s at %.1f ns", memory, what, $realtime);
    end
  endtask

  // The controls come from clk flops and are sampled in the low phase.
  // The test select is watched at every change as well, because it acts
  // without a clock.
  always @(negedge reset_states_tb.clk) begin
    if (!armed && reset_states_tb.core_armed) begin
      armed = 1'b1;
      reset_states_tb.memory_monitors_armed++;
    end
  end

  always @(negedge clock) begin
    if (armed) begin
      reset_states_tb.memory_samples++;
      if ($isunknown(controls)) begin
        report($sformatf("enables {A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN} are %b", controls));
      end
      if ($isunknown(test_select)) begin
        report("A_BIST_EN is unknown");
      end
    end
  end

  always @(test_select) begin
    if (armed && $isunknown(test_select)) begin
      report("A_BIST_EN changed to an unknown value");
    end
  end

endmodule

// Counts the kit's gate cells, with or without the wrapper.
module reset_states_gate_count;

  initial begin
    reset_states_tb.gate_cells++;
  end

endmodule
