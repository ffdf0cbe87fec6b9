// Smoke run of either top: ID, segment count, an SRAM word by APB, a ramp that wraps the table, APB cycle counts.
`timescale 1ns / 1ps

module ramp_table_smoke_tb #(
  parameter bit DERIVATIVE = 1'b1
);

  localparam int ADDRESS_BITS = DERIVATIVE ? 9 : 8;
  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam logic [31:0] IDENTIFIER = DERIVATIVE ? 32'hDD54_0103 : 32'hDD54_0003;
  localparam int WINDOW_BYTES = 8 * WORDS;

  // CLOCKS AND PORTS
  real period_ns = 6.4;
  real pclk_offset_ns = 3.1;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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
  logic [4:0]   scan_out;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    if ($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns)) begin
    end
    #(pclk_offset_ns);
    forever #10.0 pclk = !pclk;
  end

  if (DERIVATIVE) begin : g_dut
    bicske_dds_512 dut (
      .clk, .rst_n, .pclk, .presetn, .link_valid, .link_data, .link_ready, .dac_data,
      .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
      .scan_en (1'b0), .scan_mode (1'b0), .scan_in (5'd0), .scan_out
    );
  end else begin : g_dut
    bicske_dds dut (
      .clk, .rst_n, .pclk, .presetn, .link_valid, .link_data, .link_ready, .dac_data,
      .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
      .scan_en (1'b0), .scan_mode (1'b0), .scan_in (5'd0), .scan_out
    );
  end

  int errors = 0;

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  // APB
  // A transfer's length counts the pclk cycles from its setup cycle to the
  // cycle in which apb_pready is high.
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output int cycles);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    cycles = 1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles++;
    while (1) begin
      @(posedge pclk);
      if (apb_pready) break;
      cycles++;
      if (cycles > 40) begin
        fail($sformatf("no apb_pready for %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic error_expected,
                             output int cycles);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, '0, data, error, cycles);
    if (error !== error_expected || data !== value) begin
      fail($sformatf("read %h: %h with pslverr %b, expected %h with %b", address, data, error, value, error_expected));
    end
  endtask

  task automatic write_word(input int window, input int word, input logic [63:0] value, output int cycles);
    logic [31:0] data;
    logic error;
    int lower_cycles;
    apb_transfer(1'b1, 16'h8000 + 16'(window * WINDOW_BYTES + 8 * word), value[31:0], data, error, lower_cycles);
    if (error) fail($sformatf("write of window %0d word %0d, lower half: pslverr", window, word));
    apb_transfer(1'b1, 16'h8004 + 16'(window * WINDOW_BYTES + 8 * word), value[63:32], data, error, cycles);
    if (error) fail($sformatf("write of window %0d word %0d, upper half: pslverr", window, word));
  endtask

  // CORE BUSY
  // clk cycles with the core's busy flag high, from its rise to its fall,
  // and from the edge that takes up the request to the acknowledge.
  int busy_cycles = 0;
  int busy_last = 0;
  int answer_cycles = 0;
  int answer_last = 0;

  always @(posedge clk) begin
    if (g_dut.dut.u_core_regs.busy) begin
      busy_cycles <= busy_cycles + 1;
    end else if (busy_cycles != 0) begin
      busy_last <= busy_cycles;
      busy_cycles <= 0;
    end
    if (g_dut.dut.u_core_regs.busy && !g_dut.dut.u_core_regs.acknowledge) begin
      answer_cycles <= answer_cycles + 1;
    end else if (answer_cycles != 0) begin
      answer_last <= answer_cycles;
      answer_cycles <= 0;
    end
  end

  // PLAYER 0
  // Its SRAM reads and the segments that the merge takes from it.
  logic [8:0]  read_addresses [$];
  logic [31:0] sent_slopes [$];
  logic        sent_commands [$];
  int          arrival_cycle = -1;
  int          command_cycle = -1;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (g_dut.dut.u_player0.read_valid) begin
      read_addresses.push_back(9'(g_dut.dut.u_player0.read_address));
    end
    if (g_dut.dut.u_player0.arrival && (arrival_cycle < 0)) begin
      arrival_cycle <= cycle;
    end
    if (g_dut.dut.u_player0.request_valid && g_dut.dut.u_player0.request_granted) begin
      sent_slopes.push_back(g_dut.dut.u_player0.request_payload[47:16]);
      sent_commands.push_back(g_dut.dut.u_player0.request_command);
      if (g_dut.dut.u_player0.request_command && (command_cycle < 0)) begin
        command_cycle <= cycle;
      end
    end
  end

  // LINK
  task automatic send_message(input logic [63:0] stamp, input logic [3:0] opcode, input logic [3:0] mask,
                              input logic [55:0] argument);
    @(posedge clk);
    #0.1;
    link_valid = 1'b1;
    link_data = {stamp, opcode, mask, argument};
    @(posedge clk);
    #0.1;
    link_valid = 1'b0;
  endtask

  // RUN
  initial begin
    int cycles;
    int read_cycles;
    int write_cycles;
    logic [63:0] now;
    logic [8:0] start;
    logic [8:0] expected_addresses [3];
    logic [31:0] expected_slopes [3];

    repeat (10) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (link_ready === 1'b1);
    repeat (10) @(posedge pclk);

    // IDENTITY
    expect_read(16'h0000, IDENTIFIER, 1'b0, cycles);
    if (DERIVATIVE) begin
      expect_read(16'h0008, 32'd512, 1'b0, cycles);
    end else begin
      expect_read(16'h0008, 32'd0, 1'b1, cycles);
      expect_read(16'hB960, 32'd0, 1'b1, cycles);
    end

    // SRAM WORD
    // Window 3, word 300 on the derivative and word 200 on the base.
    begin
      int word;
      word = DERIVATIVE ? 300 : 200;
      write_word(3, word, 64'hFEDC_BA98_7654_3210, write_cycles);
      expect_read(16'h8000 + 16'(3 * WINDOW_BYTES + 8 * word), 32'h7654_3210, 1'b0, read_cycles);
      expect_read(16'h8004 + 16'(3 * WINDOW_BYTES + 8 * word), 32'hFEDC_BA98, 1'b0, cycles);
      $display("smoke: window 3 word %0d at %h: write %0d pclk cycles, read %0d pclk cycles, read acknowledged %0d and core busy %0d clk cycles",
               word, 16'h8000 + 16'(3 * WINDOW_BYTES + 8 * word), write_cycles, read_cycles, answer_last, busy_last);
    end

    // RAMP ACROSS THE END OF THE TABLE
    // Start address 0x1FE: the base ignores bit 8 and reads 0xFE, 0xFF, 0x00.
    start = DERIVATIVE ? 9'h1FE : 9'h0FE;
    expected_addresses[0] = start;
    expected_addresses[1] = ADDRESS_BITS'(start + 9'd1);
    expected_addresses[2] = ADDRESS_BITS'(start + 9'd2);
    expected_slopes[0] = 32'h1111_1111;
    expected_slopes[1] = 32'h2222_2222;
    expected_slopes[2] = 32'h3333_3333;
    write_word(0, int'(expected_addresses[0]), {expected_slopes[0], 16'h0001, 16'd20}, cycles);
    write_word(0, int'(expected_addresses[1]), {expected_slopes[1], 16'h0002, 16'd20}, cycles);
    write_word(0, int'(expected_addresses[2]), {expected_slopes[2], 16'h0003, 16'd0}, cycles);
    begin
      logic [31:0] data;
      logic error;
      apb_transfer(1'b1, 16'h0150, 32'h0, data, error, cycles);
      if (error) fail("TABLE_STATE write of zero: pslverr");
    end
    now = g_dut.dut.u_time_base.time_count;
    send_message(now + 64'd300, 4'd5, 4'b0001, 56'h1FE);
    repeat (400) @(posedge clk);

    if (read_addresses.size() != 3) begin
      fail($sformatf("player 0 read %0d words, expected 3", read_addresses.size()));
    end
    foreach (read_addresses[index]) begin
      if (index < 3 && read_addresses[index] !== expected_addresses[index]) begin
        fail($sformatf("read %0d at %h, expected %h", index, read_addresses[index], expected_addresses[index]));
      end
    end
    if (sent_slopes.size() != 3) begin
      fail($sformatf("player 0 sent %0d segments, expected 3", sent_slopes.size()));
    end
    foreach (sent_slopes[index]) begin
      if (index < 3 && (sent_slopes[index] !== expected_slopes[index] || sent_commands[index] !== (index == 0))) begin
        fail($sformatf("segment %0d: slope %h command %b, expected %h", index, sent_slopes[index],
                       sent_commands[index], expected_slopes[index]));
      end
    end
    $display("smoke: ramp read %0d words from %h and sent %0d segments; command segment taken %0d cycles after the arrival",
             read_addresses.size(), start, sent_slopes.size(), command_cycle - arrival_cycle);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule
