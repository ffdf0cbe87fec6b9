// Both port groups of an SRAM macro, and faults planted in its model, bound into every copy.
module sram_bist_monitor #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clock,
  input logic                    bist_clock,
  input logic                    bist_enable,
  input logic                    memory_enable,
  input logic                    write_enable,
  input logic                    bist_memory_enable,
  input logic                    bist_write,
  input logic                    bist_read,
  input logic [ADDRESS_BITS-1:0] bist_address,
  input logic [63:0]             bist_data,
  input logic [63:0]             bist_mask
);
  timeunit 1ns;
  timeprecision 1ps;

  import bicske_dds_bench_pkg::*;

  localparam int WORDS = 1 << ADDRESS_BITS;

  int     memory = -1;
  longint edges = 0;
  logic   enable_before = 1'b0;
  bit     idle_before = 1'b1;
  longint reset_seen = -100;      // last edge at which the bench held rst_n low
  int     reset_edges = 0;        // edges in a row with rst_n low
  longint scan_seen = -100;       // last edge at which the bench held scan_mode high

  // The copy's number follows u_sram in its instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++)
      if (path.substr(index, index + 5) == "u_sram" && path[index + 6] inside {"0", "1", "2", "3"})
        memory = path[index + 6] - "0";
    if (memory < 0) begin
      hook_errors++;
      $error("SRAM hook %s: no u_sram0 to u_sram3 in the instance path", path);
    end else begin
      sram_fault[memory].kind = FAULT_NONE;
      bist_runs[memory] = 0;
      functional_accesses[memory] = 0;
    end
    hooks++;
  end

  function automatic void rule(string text);
    hook_errors++;
    $error("SRAM %0d at %0.1f ns: %s", memory, $realtime, text);
  endfunction

  // PIN RULES
  // A_BIST_EN may change only with both port groups idle in the cycle before and after the change.
  // The core reset clears it at once, and scan_mode forces it low, so neither counts as a change.
  always @(posedge clock) begin
    bit idle, exempt;
    edges++;
    if (core_reset_low) begin
      reset_seen = edges;
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (scan_active) scan_seen = edges;
    idle = memory_enable !== 1'b1 && bist_memory_enable !== 1'b1;
    exempt = edges - reset_seen < 4 || edges - scan_seen < 4;
    if (memory >= 0 && pins_judged) begin
      if (bist_enable !== enable_before && !exempt && !(idle && idle_before))
        rule($sformatf("A_BIST_EN changed from %b to %b with an access in the cycle %s", enable_before,
                       bist_enable, idle_before ? "after the change" : "before the change"));
      if (bist_enable === 1'b1 && memory_enable !== 1'b0)
        rule("functional A_MEN is not low while A_BIST_EN is high");
      if (reset_edges >= 3 && bist_enable !== 1'b0)
        rule("A_BIST_EN is not low from the edge at which the core reset reaches the domain");
      if (scan_active && (memory_enable !== 1'b0 || bist_memory_enable !== 1'b0 || bist_enable !== 1'b0))
        rule($sformatf("in scan_mode A_MEN is %b, A_BIST_MEN %b and A_BIST_EN %b", memory_enable,
                       bist_memory_enable, bist_enable));
      if (memory_enable === 1'b1) functional_accesses[memory]++;
    end
    enable_before = bist_enable;
    idle_before = idle;
    #0.01;
    if (pins_judged && bist_clock !== clock) rule("A_BIST_CLK is not A_CLK after a rising edge");
  end

  always @(negedge clock) if (pins_judged && bist_clock !== clock) rule("A_BIST_CLK is not A_CLK after a falling edge");

  // Between edges too: a scan test must see no access enable rise
  always @(memory_enable, bist_memory_enable, bist_enable)
    if (pins_judged && scan_active && memory >= 0) begin
      #0;
      if (scan_active && (memory_enable === 1'b1 || bist_memory_enable === 1'b1 || bist_enable === 1'b1))
        rule("an access enable or A_BIST_EN rose in scan_mode");
    end

  // UNKNOWN SRAM OUTPUT IN SCAN
  // A scan test sees the macro as a black box, so in scan_mode the model's output changes to a new
  // word before every rising edge. A read data register that loads in capture then takes a word
  // other than the one it held.
  always @(negedge clock)
    if (scan_active && memory >= 0) force i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    else release i_SRAM_1P_behavioral_bm_bist.dr_r;

  // RUNS THROUGH THE BIST PORT GROUP
  // Every access of a run must be the specification's next one: March C- over seven backgrounds
  // (background k + 1 has bit i equal to bit k of i), the first and last elements ascending, then
  // the bit mask element, with the write data and mask of each write.
  longint accesses = 0;
  int     sequence_errors = 0;

  function automatic logic [63:0] background(int index);
    logic [63:0] value;
    value = '0;
    if (index > 0)
      for (int position = 0; position < 64; position++) value[position] = position[index - 1];
    return value;
  endfunction

  // Access n of a run: write, address, data and mask
  function automatic void expected_access(input longint number, output bit write, output int word,
                                          output logic [63:0] data, output logic [63:0] mask);
    longint rest, step;
    logic [63:0] zero;
    mask = '1;
    data = '0;
    if (number < 70 * WORDS) begin
      zero = background(int'(number / (10 * WORDS)));
      rest = number % (10 * WORDS);
      if (rest < WORDS) begin
        write = 1'b1;
        word = int'(rest);
        data = zero;
      end else if (rest < 9 * WORDS) begin
        step = (rest - WORDS) % (2 * WORDS);
        write = step % 2 == 1;
        word = int'(step / 2);
        if (rest >= 5 * WORDS) word = WORDS - 1 - word;
        data = ((rest < 3 * WORDS) || (rest >= 5 * WORDS && rest < 7 * WORDS)) ? ~zero : zero;
      end else begin
        write = 1'b0;
        word = int'(rest - 9 * WORDS);
      end
    end else begin
      rest = number - 70 * WORDS;
      word = int'(rest / 5);
      step = rest % 5;
      write = step inside {0, 1, 3};
      case (step)
        1: begin
          data = '1;
          mask = {32{2'b01}};
        end
        3: begin
          data = {32{2'b10}};
          mask = {32{2'b10}};
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void check_access();
    bit write;
    int word;
    logic [63:0] data, mask;
    expected_access(accesses, write, word, data, mask);
    if (accesses >= 75 * WORDS || bist_write !== write || int'(bist_address) != word
        || (write && (bist_data !== data || bist_mask !== mask))) begin
      sequence_errors++;
      if (sequence_errors <= 3)
        rule($sformatf("self-test access %0d is a %s of word %0d with data %h and mask %h, expected a %s of word %0d with data %h and mask %h",
                       accesses, (bist_write === 1'b1) ? "write" : "read", bist_address, bist_data, bist_mask,
                       write ? "write" : "read", word, data, mask));
    end
  endfunction

  always @(posedge clock) begin
    if (memory >= 0 && bist_enable === 1'b1) begin
      if (enable_run_start()) begin
        bist_runs[memory]++;
        bist_enable_first[memory] = edges;
        bist_access_first[memory] = -1;
        bist_access_last[memory] = -1;
        bist_reads[memory] = 0;
        bist_writes[memory] = 0;
        accesses = 0;
        sequence_errors = 0;
        for (int word = 0; word < WORDS; word++)
          bist_snapshot[memory][word] = i_SRAM_1P_behavioral_bm_bist.memory[word];
      end
      bist_enable_last[memory] = edges;
      if (bist_memory_enable === 1'b1) begin
        if (bist_access_first[memory] < 0) bist_access_first[memory] = edges;
        bist_access_last[memory] = edges;
        check_access();
        accesses++;
        if (bist_write === 1'b1) bist_writes[memory]++;
        else if (bist_read === 1'b1) bist_reads[memory]++;
        else rule("A_BIST_MEN high with neither A_BIST_WEN nor A_BIST_REN");
        if (bist_write === 1'b1 && bist_read === 1'b1) rule("A_BIST_WEN and A_BIST_REN both high");
      end
      if (bist_access_first[memory] >= 0)
        bist_idle_inside[memory] = bist_access_last[memory] - bist_access_first[memory] + 1 - accesses;
    end
    run_enable_before = bist_enable === 1'b1;
  end

  bit run_enable_before = 1'b0;

  function automatic bit enable_run_start();
    return !run_enable_before;
  endfunction

  // PLANTED FAULTS
  // The model writes its array at the edge through nonblocking assignments, so the old word is read
  // at the edge and the fault acts on the new one just after it.
  always @(posedge clock) begin
    sram_fault_t fault;
    logic [ADDRESS_BITS-1:0] target;
    logic [63:0] old_word, written, mask;
    bit writing;
    fault = (memory >= 0) ? sram_fault[memory] : '{FAULT_NONE, 0, 0, 0, 0, 1'b0, 64'h0};
    target = i_SRAM_1P_behavioral_bm_bist.ADDR_MUX;
    writing = i_SRAM_1P_behavioral_bm_bist.MEN_MUX === 1'b1 && i_SRAM_1P_behavioral_bm_bist.WEN_MUX === 1'b1;
    old_word = i_SRAM_1P_behavioral_bm_bist.memory[target];
    mask = i_SRAM_1P_behavioral_bm_bist.BM_MUX;
    written = i_SRAM_1P_behavioral_bm_bist.DIN_MUX;
    if (fault.kind == FAULT_WRITE_ENABLE_LOW)
      writing = writing && bist_enable !== 1'b1;
    #0.05;
    case (fault.kind)
      FAULT_STUCK:
        i_SRAM_1P_behavioral_bm_bist.memory[fault.word][fault.bit_index] = fault.value;
      FAULT_TRANSITION:
        if (writing && int'(target) == fault.word && old_word[fault.bit_index] !== fault.value)
          i_SRAM_1P_behavioral_bm_bist.memory[fault.word][fault.bit_index] = old_word[fault.bit_index];
      FAULT_WORD_COUPLING:
        if (writing && int'(target) == fault.word && old_word[fault.bit_index] !== fault.value
            && i_SRAM_1P_behavioral_bm_bist.memory[fault.word][fault.bit_index] === fault.value)
          i_SRAM_1P_behavioral_bm_bist.memory[fault.other_word][fault.other_bit] = fault.value;
      FAULT_BIT_COUPLING:
        if (writing && int'(target) == fault.word
            && i_SRAM_1P_behavioral_bm_bist.memory[fault.word][fault.bit_index] === 1'b1)
          i_SRAM_1P_behavioral_bm_bist.memory[fault.word][fault.other_bit] = 1'b1;
      FAULT_ALIAS:
        if (writing && int'(target) == fault.word)
          i_SRAM_1P_behavioral_bm_bist.memory[fault.other_word] = i_SRAM_1P_behavioral_bm_bist.memory[fault.word];
        else if (writing && int'(target) == fault.other_word)
          i_SRAM_1P_behavioral_bm_bist.memory[fault.word] = i_SRAM_1P_behavioral_bm_bist.memory[fault.other_word];
      FAULT_MASK:
        if (writing) begin
          mask = fault.value ? (mask | fault.mask) : (mask & ~fault.mask);
          i_SRAM_1P_behavioral_bm_bist.memory[target] = (old_word & ~mask) | (written & mask);
        end
      FAULT_WRITE_ENABLE_LOW:
        if (writing) i_SRAM_1P_behavioral_bm_bist.memory[target] = old_word;
      default: ;
    endcase
  end

endmodule
