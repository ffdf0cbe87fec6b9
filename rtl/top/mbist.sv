// Memory self-test of the four ramp SRAMs through their BIST ports, with the start decision and the table state.
module mbist #(
  parameter int ADDRESS_BITS = 8,
  parameter int READ_CYCLES = 1,                   // edges from an SRAM read to the load of its data
  parameter int WORDS = 2 ** ADDRESS_BITS          // words tested, from address 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start_request,      // BIST_CONTROL write with START, at its core edge
  input  logic                          link_word,          // the chain head holds a link message
  input  logic [3:0]                    message_opcode,
  input  logic [3:0]                    message_mask,
  input  logic [3:0]                    player_active,
  output logic                          ramp_hold,          // the players ignore ramp starts
  input  logic                          table_write,        // TABLE_STATE write
  input  logic                          status_write,       // BIST_STATUS write
  input  logic [8:0]                    write_data,
  input  logic                          window_refused_set, // an SRAM window access refused during a run
  output logic                          busy,
  output logic [8:0]                    status,             // BIST_STATUS
  output logic                          table_state,        // TABLE_STATE, HELD
  output logic [3:0][ADDRESS_BITS-1:0]  fail_address,
  output logic [3:0][63:0]              fail_bits,
  output logic                          bist_enable,
  output logic                          bist_valid,
  output logic                          bist_write,
  output logic [ADDRESS_BITS-1:0]       bist_address,
  output logic [3:0][63:0]              bist_data,
  output logic [3:0][63:0]              bist_mask,
  input  logic [3:0][63:0]              read_data
);

  localparam logic [3:0] OPCODE_START = 4'd5;

  localparam logic [ADDRESS_BITS-1:0] FIRST_ADDRESS = '0;
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(WORDS - 1);

  // March C- elements, then the bit mask element
  localparam logic [2:0] ELEMENT_WRITE = 3'd0;     // up, w0
  localparam logic [2:0] ELEMENT_UP_ZERO = 3'd1;   // up, r0 w1
  localparam logic [2:0] ELEMENT_UP_ONE = 3'd2;    // up, r1 w0
  localparam logic [2:0] ELEMENT_DOWN_ZERO = 3'd3; // down, r0 w1
  localparam logic [2:0] ELEMENT_DOWN_ONE = 3'd4;  // down, r1 w0
  localparam logic [2:0] ELEMENT_READ = 3'd5;      // up, r0
  localparam logic [2:0] ELEMENT_MASK = 3'd6;      // up: w0, w1 via 5555, r, wAAAA via AAAA, r

  localparam logic [2:0] LAST_BACKGROUND = 3'd6;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ENTRY,                                   // busy, A_BIST_EN still low
    PHASE_SETTLE,                                  // A_BIST_EN high, no access yet
    PHASE_RUN,
    PHASE_DRAIN,                                   // no access, A_BIST_EN falls at its end
    PHASE_CLOSE                                    // A_BIST_EN low, last compare
  } phase_t;

  phase_t                  phase;
  logic [2:0]              background;
  logic [2:0]              element;
  logic [2:0]              step;
  logic [ADDRESS_BITS-1:0] address;
  logic                    gap;                    // the cycle after a read, two-cycle read only
  logic                    done;

  // START DECISION
  // A ramp start at the chain head wins over a self-test start in the same cycle.
  logic ramp_start;
  logic accept;
  logic refuse;

  assign busy = (phase != PHASE_IDLE);
  assign ramp_start = link_word && (message_opcode == OPCODE_START) && (message_mask != 4'd0);
  assign accept = start_request && !ramp_start && (player_active == 4'd0) && !busy;
  assign refuse = start_request && !accept;

  // ACCESS OF THE CYCLE
  logic       running;
  logic       read_step;
  logic       last_step;
  logic       down;
  logic       polarity;
  logic [2:0] pattern;
  logic       mask_even;
  logic       mask_odd;

  assign running = (phase == PHASE_RUN);
  assign down = (element == ELEMENT_DOWN_ZERO) || (element == ELEMENT_DOWN_ONE);

  always_comb begin
    read_step = 1'b0;
    last_step = 1'b1;
    polarity = 1'b0;
    pattern = background;
    mask_even = 1'b1;
    mask_odd = 1'b1;
    case (element)
      ELEMENT_UP_ZERO, ELEMENT_DOWN_ZERO: begin
        read_step = (step == 3'd0);
        last_step = (step == 3'd1);
        polarity = (step == 3'd1);
      end
      ELEMENT_UP_ONE, ELEMENT_DOWN_ONE: begin
        read_step = (step == 3'd0);
        last_step = (step == 3'd1);
        polarity = (step == 3'd0);
      end
      ELEMENT_READ: begin
        read_step = 1'b1;
      end
      ELEMENT_MASK: begin
        read_step = (step == 3'd2) || (step == 3'd4);
        last_step = (step == 3'd4);
        polarity = (step == 3'd1) || (step == 3'd2) || (step == 3'd4);
        pattern = ((step == 3'd2) || (step == 3'd3)) ? 3'd1 : 3'd0;
        mask_odd = (step != 3'd1);
        mask_even = (step != 3'd3);
      end
      default: begin
        read_step = 1'b0;
      end
    endcase
  end

  assign bist_valid = running && !gap;
  assign bist_write = !read_step;
  assign bist_address = address;

  // NEXT ACCESS
  logic                    step_done;
  logic                    word_done;
  logic                    element_done;
  logic [2:0]              next_element;
  logic [ADDRESS_BITS-1:0] next_start;

  assign step_done = !((READ_CYCLES > 1) && read_step && !gap);
  assign word_done = step_done && last_step;
  assign element_done = word_done && (address == (down ? FIRST_ADDRESS : LAST_ADDRESS));
  assign next_element = (element == ELEMENT_READ) ? ((background == LAST_BACKGROUND) ? ELEMENT_MASK : ELEMENT_WRITE)
                                                  : element + 3'd1;
  assign next_start = ((next_element == ELEMENT_DOWN_ZERO) || (next_element == ELEMENT_DOWN_ONE)) ? LAST_ADDRESS
                                                                                                   : FIRST_ADDRESS;

  // GATES IN RESET
  // Every gate of a bank with a reset is open while the reset is asserted.
  // The reset synchronizer can power up low, and a gated flop would then see
  // neither a reset edge nor a clock edge and keep its power-up value in
  // simulation.
  logic in_reset;

  assign in_reset = !rst_n;

  // SEQUENCE CLOCK
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (accept || busy || in_reset),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // SEQUENCER
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      bist_enable <= 1'b0;
      done <= 1'b0;
      background <= 3'd0;
      element <= ELEMENT_WRITE;
      step <= 3'd0;
      address <= FIRST_ADDRESS;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            phase <= PHASE_ENTRY;
            done <= 1'b0;
            background <= 3'd0;
            element <= ELEMENT_WRITE;
            step <= 3'd0;
            address <= FIRST_ADDRESS;
          end
        end
        PHASE_ENTRY: begin
          phase <= PHASE_SETTLE;
          bist_enable <= 1'b1;
        end
        PHASE_SETTLE: begin
          phase <= PHASE_RUN;
        end
        PHASE_RUN: begin
          if (step_done) begin
            step <= last_step ? 3'd0 : step + 3'd1;
          end
          if (word_done) begin
            address <= down ? address - ADDRESS_BITS'(1) : address + ADDRESS_BITS'(1);
          end
          if (element_done) begin
            if (element == ELEMENT_MASK) begin
              phase <= PHASE_DRAIN;
            end else begin
              element <= next_element;
              address <= next_start;
              if (element == ELEMENT_READ) begin
                background <= background + 3'd1;
              end
            end
          end
        end
        PHASE_DRAIN: begin
          phase <= PHASE_CLOSE;
          bist_enable <= 1'b0;
        end
        PHASE_CLOSE: begin
          phase <= PHASE_IDLE;
          done <= 1'b1;
        end
        default: begin
          phase <= PHASE_IDLE;
          bist_enable <= 1'b0;
        end
      endcase
    end
  end

  // TWO-CYCLE READ
  // On the 512-word SRAM no access follows a read in the next cycle.
  if (READ_CYCLES > 1) begin : g_gap
    always_ff @(posedge sequence_clk or negedge rst_n) begin
      if (!rst_n) begin
        gap <= 1'b0;
      end else begin
        gap <= running && read_step && !gap;
      end
    end
  end else begin : g_gap
    assign gap = 1'b0;
  end

  // COMPARE PIPELINE
  // Each read's address and expected word travel with it until its word is
  // in the SRAM's read data register, READ_CYCLES + 1 cycles after the read.
  localparam int STAGES = READ_CYCLES + 1;

  logic [STAGES-1:0]                   stage_valid;
  logic [STAGES-1:0][ADDRESS_BITS-1:0] stage_address;
  logic [STAGES-1:0][2:0]              stage_pattern;
  logic [STAGES-1:0]                   stage_polarity;
  logic                                compare_clk;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (busy || in_reset),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_address <= '0;
      stage_pattern <= '0;
      stage_polarity <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], bist_valid && read_step};
      stage_address <= {stage_address[STAGES-2:0], address};
      stage_pattern <= {stage_pattern[STAGES-2:0], pattern};
      stage_polarity <= {stage_polarity[STAGES-2:0], polarity};
    end
  end

  // LANES
  logic [3:0] fail;

  for (genvar memory = 0; memory < 4; memory++) begin : g_lane
    mbist_lane #(
      .ADDRESS_BITS (ADDRESS_BITS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .clear            (accept),
      .access_pattern   (pattern),
      .access_polarity  (polarity),
      .mask_even        (mask_even),
      .mask_odd         (mask_odd),
      .compare_valid    (stage_valid[STAGES-1]),
      .compare_address  (stage_address[STAGES-1]),
      .compare_pattern  (stage_pattern[STAGES-1]),
      .compare_polarity (stage_polarity[STAGES-1]),
      .read_data        (read_data[memory]),
      .bist_data        (bist_data[memory]),
      .bist_mask        (bist_mask[memory]),
      .fail             (fail[memory]),
      .fail_address     (fail_address[memory]),
      .fail_bits        (fail_bits[memory])
    );
  end

  // TABLE STATE AND STICKY FLAGS
  // HELD is set by the core reset and by an accepted start. Software clears
  // it only outside a run and with WINDOW_REFUSED clear, because a refused
  // window write leaves a self-test word in its table. A flag set and
  // cleared in one cycle stays set.
  logic held;
  logic dropped;
  logic refused;
  logic window_refused;
  logic drop;
  logic flag_load;
  logic flag_clk;

  assign ramp_hold = held || busy;
  assign drop = ramp_start && ramp_hold;
  assign flag_load = accept || refuse || drop || window_refused_set || table_write || status_write;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b1;
      dropped <= 1'b0;
      refused <= 1'b0;
      window_refused <= 1'b0;
    end else begin
      if (accept || (table_write && write_data[0])) begin
        held <= 1'b1;
      end else if (table_write && !busy && !window_refused) begin
        held <= 1'b0;
      end
      dropped <= drop || (dropped && !(status_write && write_data[8]));
      refused <= refuse || (refused && !(status_write && write_data[2]));
      window_refused <= window_refused_set || (window_refused && !(status_write && write_data[3]));
    end
  end

  assign status = {dropped, fail, window_refused, refused, done, busy};
  assign table_state = held;

  // Bits 7:4 and 1 of a write clear no flag.
  logic unused_write_data;
  assign unused_write_data = ^{write_data[7:4], write_data[1]};

endmodule
