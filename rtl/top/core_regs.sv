// Core-side register file: the clock-domain crossing's far end, chain register writes and SRAM windows.
module core_regs #(
  parameter int ADDRESS_BITS = 8,           // words of an SRAM window, 2 ** ADDRESS_BITS
  parameter int READ_CYCLES = 1             // edges from an SRAM read to the load of its data
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request,          // from the APB clock domain
  output logic            acknowledge,
  output logic            busy,             // an access is under way, to the APB clock domain
  input  logic [15:2]     held_address,     // stable while the request is high
  input  logic [31:0]     held_write_data,
  input  logic            held_write,
  output logic [31:0]     read_data,
  output logic            register_valid,
  output logic [71:0]     register_payload,
  input  logic            register_taken,
  input  logic [3:0][3:0] tile_status,
  input  logic [3:0]      player_overrun,
  output logic [3:0]      player_clear,
  input  logic [15:0]     unknown_count,
  output logic            unknown_clear,
  input  logic [63:0]     time_count,
  output logic [3:0]      sram_valid,
  output logic            sram_write,
  output logic [ADDRESS_BITS-1:0] sram_address,
  output logic [63:0]     sram_data,
  input  logic [3:0]      sram_granted,
  input  logic [3:0][63:0] sram_read_data,
  output logic [3:0]      dac_enable,
  output logic            offset_binary,    // DAC_FORMAT bit 0
  output logic            bist_start,       // BIST_CONTROL write with START
  output logic            bist_table_write,
  output logic            bist_status_write,
  output logic            bist_window_refused,
  input  logic            bist_busy,
  input  logic [8:0]      bist_status,
  input  logic            bist_table_state, // HELD
  input  logic [3:0][ADDRESS_BITS-1:0] bist_fail_address,
  input  logic [3:0][63:0] bist_fail_bits
);

  localparam logic [3:0] INDEX_EPOCH_LOW = 4'd0;
  localparam logic [3:0] INDEX_EPOCH_HIGH = 4'd1;
  localparam logic [3:0] INDEX_PLAYER_STATUS = 4'd12;
  localparam logic [3:0] INDEX_UNKNOWN_COUNT = 4'd13;
  localparam logic [3:0] INDEX_TIME_LOW = 4'd14;
  localparam logic [3:0] INDEX_TIME_HIGH = 4'd15;

  localparam logic [15:0] WINDOW_BASE = 16'h8000;
  localparam int WINDOW_BITS = ADDRESS_BITS + 3;   // byte address within a window

  localparam logic [15:2] ADDRESS_DAC_ENABLE = 14'h0050;
  localparam logic [15:2] ADDRESS_DAC_FORMAT = 14'h0051;
  localparam logic [15:2] ADDRESS_BIST_CONTROL = 14'h0052;
  localparam logic [15:2] ADDRESS_BIST_STATUS = 14'h0053;
  localparam logic [15:2] ADDRESS_TABLE_STATE = 14'h0054;

  localparam logic [1:0] TILE_EPOCH = 2'd0;
  localparam logic [1:0] TILE_DELAY = 2'd1;
  localparam logic [1:0] TILE_STATUS_CLEAR = 2'd2;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // DECODE
  logic       sram_window;
  logic [1:0] window_index;
  logic [ADDRESS_BITS-1:0] window_word;
  logic       window_upper;
  logic       register_block;
  logic [3:0] register_index;
  logic       delay_register;
  logic       status_register;
  logic       dac_enable_register;
  logic       dac_format_register;
  logic       bist_control_register;
  logic       bist_status_register;
  logic       table_state_register;
  logic       fail_register;             // BIST_FAIL_ADDRm, BIST_FAIL_BITS_LOm and _HIm
  logic [1:0] fail_index;
  logic [1:0] fail_field;

  assign sram_window = (held_address[15:WINDOW_BITS+2] == WINDOW_BASE[15:WINDOW_BITS+2]);
  assign window_index = held_address[WINDOW_BITS+1:WINDOW_BITS];
  assign window_word = held_address[WINDOW_BITS-1:3];
  assign window_upper = held_address[2];
  assign register_block = (held_address[15:6] == 10'b0000_0001_00);
  assign register_index = held_address[5:2];
  assign delay_register = (register_index[3:2] == 2'b01);
  assign status_register = (register_index[3:2] == 2'b10);
  assign dac_enable_register = (held_address == ADDRESS_DAC_ENABLE);
  assign dac_format_register = (held_address == ADDRESS_DAC_FORMAT);
  assign bist_control_register = (held_address == ADDRESS_BIST_CONTROL);
  assign bist_status_register = (held_address == ADDRESS_BIST_STATUS);
  assign table_state_register = (held_address == ADDRESS_TABLE_STATE);
  assign fail_index = 2'(held_address[7:4] - 4'd6);
  assign fail_field = held_address[3:2];
  assign fail_register = (held_address[15:8] == 8'h01) && (held_address[7:4] >= 4'd6) && (held_address[7:4] <= 4'd9) &&
                         (fail_field != 2'd3);

  // REGISTERS
  logic [31:0]      epoch_low;      // held until EPOCH_HI is written
  logic [31:0]      epoch_high;
  // Each channel's delay runs on a clock gate of its own, which lint takes
  // for one signal on four clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][31:0] link_delay;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0]      time_snapshot;
  logic [31:0]      lower_hold;     // lower half of an SRAM word, shared by the windows
  logic [1:0]       tile_register;
  logic [1:0]       tile_channel;
  logic [3:0]       clear_bits;
  logic [1:0]       sram_select;
  logic             sram_upper;

  // READ MULTIPLEXER
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (dac_enable_register) begin
      register_value = {28'd0, dac_enable};
    end else if (dac_format_register) begin
      register_value = {31'd0, offset_binary};
    end else if (bist_status_register) begin
      register_value = {23'd0, bist_status};
    end else if (table_state_register) begin
      register_value = {31'd0, bist_table_state};
    end else if (fail_register) begin
      case (fail_field)
        2'd0: register_value = 32'(bist_fail_address[fail_index]);
        2'd1: register_value = bist_fail_bits[fail_index][31:0];
        default: register_value = bist_fail_bits[fail_index][63:32];
      endcase
    end else if (register_block) begin
      if (delay_register) begin
        register_value = link_delay[register_index[1:0]];
      end else if (status_register) begin
        register_value = {28'd0, tile_status[register_index[1:0]]};
      end else begin
        case (register_index)
          INDEX_EPOCH_LOW: register_value = epoch_low;
          INDEX_EPOCH_HIGH: register_value = epoch_high;
          INDEX_PLAYER_STATUS: register_value = {28'd0, player_overrun};
          INDEX_UNKNOWN_COUNT: register_value = {16'd0, unknown_count};
          INDEX_TIME_LOW: register_value = time_count[31:0];
          INDEX_TIME_HIGH: register_value = time_snapshot;
          default: register_value = 32'd0;
        endcase
      end
    end
  end

  // ACCESS KINDS
  // The lower half of an SRAM write is only held, so it takes no SRAM cycle.
  // While the self-test runs, a window access reaches no SRAM and ends at
  // once, a read with zero.
  logic window_open;
  logic lower_write;
  logic sram_access;
  logic register_write;
  logic dac_enable_write;
  logic dac_format_write;
  logic block_write;
  logic time_read;

  assign window_open = sram_window && !bist_busy;
  assign lower_write = window_open && held_write && !window_upper;
  assign sram_access = window_open && !(held_write && !window_upper);
  assign register_write = !sram_window && held_write;
  assign dac_enable_write = register_write && dac_enable_register;
  assign dac_format_write = register_write && dac_format_register;
  assign block_write = register_write && register_block;
  assign time_read = !sram_window && !held_write && register_block && (register_index == INDEX_TIME_LOW);

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHAIN,
    STATE_SRAM,
    STATE_WAIT,
    STATE_CAPTURE,
    STATE_DONE
  } state_t;

  state_t state;
  logic   wait_longer;
  logic   read_load;
  logic [31:0] read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      tile_register <= TILE_EPOCH;
      tile_channel <= 2'd0;
      clear_bits <= 4'd0;
      register_valid <= 1'b0;
      player_clear <= 4'd0;
      unknown_clear <= 1'b0;
      sram_valid <= 4'd0;
      dac_enable <= 4'hF;
      offset_binary <= 1'b0;
    end else begin
      player_clear <= 4'd0;
      unknown_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_DONE;
            acknowledge <= 1'b1;
            busy <= 1'b1;
            if (sram_access) begin
              state <= STATE_SRAM;
              acknowledge <= 1'b0;
              sram_valid <= 4'b0001 << window_index;
            end else if (dac_enable_write) begin
              dac_enable <= held_write_data[3:0];
            end else if (dac_format_write) begin
              offset_binary <= held_write_data[0];
            end else if (block_write) begin
              if (register_index == INDEX_EPOCH_HIGH) begin
                tile_register <= TILE_EPOCH;
                register_valid <= 1'b1;
                state <= STATE_CHAIN;
                acknowledge <= 1'b0;
              end else if (delay_register) begin
                tile_register <= TILE_DELAY;
                tile_channel <= register_index[1:0];
                register_valid <= 1'b1;
                state <= STATE_CHAIN;
                acknowledge <= 1'b0;
              end else if (status_register) begin
                clear_bits <= held_write_data[3:0];
                tile_register <= TILE_STATUS_CLEAR;
                tile_channel <= register_index[1:0];
                register_valid <= 1'b1;
                state <= STATE_CHAIN;
                acknowledge <= 1'b0;
              end else if (register_index == INDEX_PLAYER_STATUS) begin
                player_clear <= held_write_data[3:0];
              end else if (register_index == INDEX_UNKNOWN_COUNT) begin
                unknown_clear <= 1'b1;
              end
            end
          end
        end
        STATE_CHAIN: begin
          if (register_taken) begin
            register_valid <= 1'b0;
            acknowledge <= 1'b1;
            state <= STATE_DONE;
          end
        end
        STATE_SRAM: begin
          if ((sram_granted & sram_valid) != 4'd0) begin
            sram_valid <= 4'd0;
            if (sram_write) begin
              acknowledge <= 1'b1;
              state <= STATE_DONE;
            end else begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_WAIT: begin
          if (!wait_longer) begin
            state <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          acknowledge <= 1'b1;
          state <= STATE_DONE;
        end
        STATE_DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          acknowledge <= 1'b0;
          busy <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // TWO-CYCLE READ
  // The SRAM's read data register loads at the second edge after the read,
  // so a read waits one more cycle before the capture.
  if (READ_CYCLES == 1) begin : g_read_wait
    assign wait_longer = 1'b0;
  end else begin : g_read_wait
    logic gap_passed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap_passed <= 1'b0;
      end else begin
        gap_passed <= (state == STATE_WAIT) && !gap_passed;
      end
    end

    assign wait_longer = !gap_passed;
  end

  // READ DATA
  // Held for the APB side, which samples it after the acknowledge has
  // crossed. It needs no reset because it is read only then.
  logic [63:0] window_data;

  assign window_data = sram_read_data[sram_select];
  assign read_load = ((state == STATE_IDLE) && request_seen && !held_write && !window_open) || (state == STATE_CAPTURE);
  assign read_value = (state == STATE_CAPTURE) ? (sram_upper ? window_data[63:32] : window_data[31:0]) : register_value;

  // READ DATA CLOCK
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_value;
  end

  // REGISTER LOADS
  logic       idle_request;
  logic       lower_load;
  logic       sram_load;
  logic       snapshot_load;
  logic       epoch_low_load;
  logic       epoch_high_load;
  logic [3:0] delay_load;

  assign idle_request = (state == STATE_IDLE) && request_seen;
  assign lower_load = idle_request && lower_write;
  assign sram_load = idle_request && sram_access;
  assign snapshot_load = idle_request && time_read;
  assign epoch_low_load = idle_request && block_write && (register_index == INDEX_EPOCH_LOW);
  assign epoch_high_load = idle_request && block_write && (register_index == INDEX_EPOCH_HIGH);

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      delay_load[channel] = idle_request && block_write && delay_register && (register_index[1:0] == 2'(channel));
    end
  end

  // SELF-TEST
  assign bist_start = idle_request && register_write && bist_control_register && held_write_data[0];
  assign bist_table_write = idle_request && register_write && table_state_register;
  assign bist_status_write = idle_request && register_write && bist_status_register;
  assign bist_window_refused = idle_request && sram_window && bist_busy;

  // GATES IN RESET
  // Every gate of a bank with a reset is open while the reset is asserted.
  // The reset synchronizer can power up low, and a gated flop would then see
  // neither a reset edge nor a clock edge and keep its power-up value in
  // simulation.
  logic in_reset;

  assign in_reset = !rst_n;

  // EPOCH CLOCK
  logic epoch_low_clk;
  logic epoch_high_clk;

  clock_gate u_epoch_low_gate (
    .clk         (clk),
    .enable      (epoch_low_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (epoch_low_clk)
  );

  clock_gate u_epoch_high_gate (
    .clk         (clk),
    .enable      (epoch_high_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (epoch_high_clk)
  );

  always_ff @(posedge epoch_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_low <= '0;
    end else begin
      epoch_low <= held_write_data;
    end
  end

  always_ff @(posedge epoch_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_high <= '0;
    end else begin
      epoch_high <= held_write_data;
    end
  end

  // LINK DELAY CLOCK
  for (genvar channel = 0; channel < 4; channel++) begin : g_delay
    logic delay_clk;

    clock_gate u_link_delay_gate (
      .clk         (clk),
      .enable      (delay_load[channel] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_delay[channel] <= '0;
      end else begin
        link_delay[channel] <= held_write_data;
      end
    end
  end

  // TIME SNAPSHOT CLOCK
  logic snapshot_clk;

  clock_gate u_time_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_snapshot <= '0;
    end else begin
      time_snapshot <= time_count[63:32];
    end
  end

  // LOWER HALF CLOCK
  logic lower_clk;

  clock_gate u_lower_hold_gate (
    .clk         (clk),
    .enable      (lower_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_hold <= '0;
    end else begin
      lower_hold <= held_write_data;
    end
  end

  // SRAM ACCESS CLOCK
  logic sram_clk;

  clock_gate u_sram_address_gate (
    .clk         (clk),
    .enable      (sram_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_select <= 2'd0;
      sram_upper <= 1'b0;
    end else begin
      sram_write <= held_write;
      sram_address <= window_word;
      sram_select <= window_index;
      sram_upper <= window_upper;
    end
  end

  // CHAIN REGISTER WRITE
  logic [3:0]  tile_mask;
  logic [63:0] tile_data;

  always_comb begin
    tile_mask = 4'b0001 << tile_channel;
    tile_data = {60'd0, clear_bits};
    case (tile_register)
      TILE_EPOCH: begin
        tile_mask = 4'b1111;
        tile_data = {epoch_high, epoch_low};
      end
      TILE_DELAY: begin
        tile_data = {32'd0, link_delay[tile_channel]};
      end
      default: begin
        tile_data = {60'd0, clear_bits};
      end
    endcase
  end

  assign register_payload = {tile_mask, 2'b00, tile_register, tile_data};

  // SRAM WRITE DATA
  assign sram_data = {held_write_data, lower_hold};

endmodule
