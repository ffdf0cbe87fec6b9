// APB3 slave: address decode, the APB clock's own registers and the near end of the core crossing.
module apb_regs #(
  parameter int ADDRESS_BITS = 8,                   // words of an SRAM window, 2 ** ADDRESS_BITS
  parameter logic [31:0] IDENTIFIER = 32'hDD54_0003
) (
  input  logic        pclk,
  input  logic        presetn,          // synchronized
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n,     // synchronized core reset, from the core clock domain
  output logic        request,
  input  logic        acknowledge,      // from the core clock domain
  input  logic        core_busy,        // from the core clock domain
  output logic [15:2] held_address,
  output logic [31:0] held_write_data,
  output logic        held_write,
  input  logic [31:0] core_read_data
);

  localparam logic [15:0] WINDOW_BASE = 16'h8000;
  localparam int WINDOW_BITS = ADDRESS_BITS + 3;   // byte address within a window

  // RAMP_WORDS gives the words of a window. The base map of 256-word
  // windows leaves its address unmapped.
  localparam bit RAMP_WORDS_MAPPED = (ADDRESS_BITS != 8);
  localparam logic [31:0] RAMP_WORDS = 32'd1 << ADDRESS_BITS;

  // SYNCHRONIZERS
  logic core_running;
  logic core_in_reset;
  logic acknowledge_seen;
  logic core_busy_seen;

  // After presetn the core counts as in reset until the synchronizer has
  // seen it running. Taken as running instead, a request raised while the
  // core was still in reset could be answered with an error after the core
  // had already performed it.
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_reset_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // The synchronizer holds a true picture of the core two cycles after
  // presetn; until then a core transfer waits rather than being judged.
  logic [1:0] warm_up;
  logic       core_state_known;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      warm_up <= 2'b00;
    end else begin
      warm_up <= {warm_up[0], 1'b1};
    end
  end

  assign core_state_known = warm_up[1];

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A presetn can leave the core finishing an access that the APB side has
  // forgotten, whose acknowledge would then answer the next transfer. The
  // next request therefore waits until the core is seen idle. The core's busy
  // flag covers its acknowledge, so in normal operation both fall together.
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_busy),
    .q     (core_busy_seen)
  );

  // DECODE
  logic selected;
  logic identifier_register;
  logic status_register;
  logic ramp_words_register;
  logic core_register;
  logic dac_enable_register;
  logic dac_format_register;
  logic bist_register;                  // BIST_CONTROL, BIST_STATUS, TABLE_STATE
  logic fail_register;                  // BIST_FAIL_ADDRm, BIST_FAIL_BITS_LOm and _HIm
  logic sram_window;
  logic core_target;
  logic unmapped;

  assign selected = apb_psel;
  assign identifier_register = (apb_paddr[15:2] == 14'h0000);
  assign status_register = (apb_paddr[15:2] == 14'h0001);
  assign ramp_words_register = RAMP_WORDS_MAPPED && (apb_paddr[15:2] == 14'h0002);
  assign dac_enable_register = (apb_paddr[15:2] == 14'h0050);
  assign dac_format_register = (apb_paddr[15:2] == 14'h0051);
  assign bist_register = (apb_paddr[15:2] == 14'h0052) || (apb_paddr[15:2] == 14'h0053) || (apb_paddr[15:2] == 14'h0054);
  assign fail_register = (apb_paddr[15:8] == 8'h01) && (apb_paddr[7:4] >= 4'd6) && (apb_paddr[7:4] <= 4'd9) &&
                         (apb_paddr[3:2] != 2'd3);
  assign core_register = ((apb_paddr[15:6] == 10'b0000_0001_00) && (apb_paddr[5:2] != 4'd2) && (apb_paddr[5:2] != 4'd3)) ||
                         dac_enable_register || dac_format_register || bist_register || fail_register;
  assign sram_window = (apb_paddr[15:WINDOW_BITS+2] == WINDOW_BASE[15:WINDOW_BITS+2]);
  assign core_target = core_register || sram_window;
  assign unmapped = !identifier_register && !status_register && !ramp_words_register && !core_target;

  // A transfer starts on the select alone, so that one left in its access
  // phase by presetn is still answered. Byte lanes are not decoded.
  logic unused_inputs;
  assign unused_inputs = ^{apb_penable, apb_paddr[1:0]};

  // TRANSFER SEQUENCE
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_IDLE,
    STATE_WAIT_ACKNOWLEDGE,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic   core_idle_seen;
  logic   start_request;
  logic   wait_load;
  logic   local_ready;
  logic [31:0] local_value;

  // A transfer in STATE_WAIT_IDLE is served from its copy of the bus, since
  // a master that presetn resets drops the select and leaves the bus
  // undefined before the request rises.
  assign core_idle_seen = core_state_known && !core_in_reset && !acknowledge_seen && !core_busy_seen;
  assign start_request = core_idle_seen && (((state == STATE_IDLE) && selected && core_target) || (state == STATE_WAIT_IDLE));
  assign wait_load = (state == STATE_IDLE) && selected && core_target && !start_request && !(core_state_known && core_in_reset);

  // APB_STATUS tells the core's reset only once the synchronizer shows it
  assign local_ready = !status_register || core_state_known;

  always_comb begin
    local_value = 32'd0;
    if (identifier_register) begin
      local_value = IDENTIFIER;
    end else if (status_register) begin
      local_value = {31'd0, core_in_reset};
    end else if (ramp_words_register) begin
      local_value = RAMP_WORDS;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (selected) begin
            if (!core_target) begin
              if (local_ready) begin
                state <= STATE_RESPOND;
                apb_pready <= 1'b1;
                apb_pslverr <= unmapped;
              end
            end else if (!core_state_known) begin
              state <= STATE_WAIT_IDLE;
            end else if (core_in_reset) begin
              state <= STATE_RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (start_request) begin
              state <= STATE_WAIT_ACKNOWLEDGE;
              request <= 1'b1;
            end else begin
              state <= STATE_WAIT_IDLE;
            end
          end
        end
        STATE_WAIT_IDLE: begin
          if (core_state_known && core_in_reset) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start_request) begin
            state <= STATE_WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end
        STATE_WAIT_ACKNOWLEDGE: begin
          if (core_in_reset) begin
            state <= STATE_RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= STATE_RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
          end
        end
        STATE_RESPOND: begin
          state <= STATE_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // READ DATA CLOCK
  // Read data are loaded with every response and zero on an error.
  logic        respond_load;
  logic [31:0] respond_value;
  logic        prdata_clk;

  always_comb begin
    respond_load = 1'b0;
    respond_value = 32'd0;
    case (state)
      STATE_IDLE: begin
        if (selected && !core_target) begin
          respond_load = local_ready;
          respond_value = local_value;
        end else if (selected && core_state_known && core_in_reset) begin
          respond_load = 1'b1;
        end
      end
      STATE_WAIT_IDLE: begin
        respond_load = core_state_known && core_in_reset;
      end
      STATE_WAIT_ACKNOWLEDGE: begin
        if (core_in_reset) begin
          respond_load = 1'b1;
        end else if (acknowledge_seen) begin
          respond_load = 1'b1;
          respond_value = held_write ? 32'd0 : core_read_data;
        end
      end
      default: begin
        respond_load = 1'b0;
      end
    endcase
  end

  // The gate is open in reset, because the reset synchronizer can power up
  // low and the read data would then keep their power-up value in
  // simulation.
  clock_gate u_apb_prdata_gate (
    .clk         (pclk),
    .enable      (respond_load || !presetn),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= respond_value;
    end
  end

  // WAITING ACCESS
  logic        waiting_clock;
  logic [15:2] waiting_address;
  logic [31:0] waiting_write_data;
  logic        waiting_write;

  clock_gate u_waiting_gate (
    .clk         (pclk),
    .enable      (wait_load),
    .test_enable (scan_en),
    .gated_clk   (waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_address <= apb_paddr[15:2];
    waiting_write_data <= apb_pwdata;
    waiting_write <= apb_pwrite;
  end

  // HELD ACCESS
  // Address, data and direction have no reset, so that a presetn in the
  // middle of a request cannot change what the core side is reading.
  logic held_clock;

  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (start_request),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (state == STATE_WAIT_IDLE) begin
      held_address <= waiting_address;
      held_write_data <= waiting_write_data;
      held_write <= waiting_write;
    end else begin
      held_address <= apb_paddr[15:2];
      held_write_data <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

endmodule
