// Both ends of the register file's crossing, on free clocks, from both resets.
module crossing_hold #(
  parameter int QUIET_CYCLES = 6,
  parameter int TAKEN_CYCLES = 6,
  parameter int CLK_EDGES_MIN = 2,    // clk edges per pclk period, 0 for no bound
  parameter int CLK_EDGES_MAX = 3,    // 0 for no bound
  parameter int ADDRESS_BITS = 8,
  parameter int READ_CYCLES = 1,
  parameter bit BUSY_RULE = 0         // 1 checks that the held values keep while the core is busy
) (
  input  logic             clk,
  input  logic             pclk,
  input  logic             formal_step,      // clocks the monitors at every step of the proof
  input  logic             rst_n,
  input  logic             presetn,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [15:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic             register_taken,
  input  logic [3:0][3:0]  tile_status,
  input  logic [3:0]       player_overrun,
  input  logic [15:0]      unknown_count,
  input  logic [63:0]      time_count,
  input  logic [3:0]       player_read,
  input  logic [3:0][ADDRESS_BITS-1:0] player_address,
  input  logic [3:0][63:0] memory_data
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync #(
    .STAGES (3)
  ) u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  // REGISTER FILE
  logic        request;
  logic        acknowledge;
  logic        core_busy;
  logic [15:2] held_address;
  logic [31:0] held_write_data;
  logic        held_write;
  logic [31:0] core_read_data;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        register_valid;
  logic [71:0] register_payload;
  logic [3:0]  player_clear;
  logic        unknown_clear;
  logic [3:0]  sram_valid;
  logic        sram_write;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [63:0] sram_data;
  logic [3:0]  dac_enable;
  logic        offset_binary;
  logic [3:0]  sram_granted;
  logic [3:0][63:0] sram_read_data;

  apb_regs #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_apb_regs (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .scan_en         (1'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset_n    (core_rst_n),
    .request         (request),
    .acknowledge     (acknowledge),
    .core_busy       (core_busy),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .held_write      (held_write),
    .core_read_data  (core_read_data)
  );

  core_regs #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) u_core_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .request          (request),
    .acknowledge      (acknowledge),
    .busy             (core_busy),
    .held_address     (held_address),
    .held_write_data  (held_write_data),
    .held_write       (held_write),
    .read_data        (core_read_data),
    .register_valid   (register_valid),
    .register_payload (register_payload),
    .register_taken   (register_taken),
    .tile_status      (tile_status),
    .player_overrun   (player_overrun),
    .player_clear     (player_clear),
    .unknown_count    (unknown_count),
    .unknown_clear    (unknown_clear),
    .time_count       (time_count),
    .sram_valid       (sram_valid),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_data        (sram_data),
    .sram_granted     (sram_granted),
    .sram_read_data   (sram_read_data),
    .dac_enable       (dac_enable),
    .offset_binary    (offset_binary),
    .bist_start          (),
    .bist_table_write    (),
    .bist_status_write   (),
    .bist_window_refused (),
    .bist_busy           (1'b0),
    .bist_status         (9'd0),
    .bist_table_state    (1'b0),
    .bist_fail_address   ('0),
    .bist_fail_bits      ('0)
  );

  // SRAMS
  // The one-cycle SRAMs take the players' rule, and nothing bounds the
  // players of the two-cycle SRAMs.
  for (genvar index = 0; index < 4; index++) begin : g_sram
    if (READ_CYCLES == 1) begin : g_wrapper
      sram_wrapper u_sram (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (sram_valid[index]),
        .host_write     (sram_write),
        .host_address   (sram_address),
        .host_data      (sram_data),
        .host_granted   (sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (sram_read_data[index])
      );

      assign u_sram.u_memory.A_DOUT = memory_data[index];

      logic read_kept;

      read_rule u_read_rule (
        .clk  (clk),
        .read (player_read[index]),
        .kept (read_kept)
      );

      always_comb begin
        assume (read_kept);
      end
    end else begin : g_wrapper
      sram_wrapper_512 u_sram (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (sram_valid[index]),
        .host_write     (sram_write),
        .host_address   (sram_address),
        .host_data      (sram_data),
        .host_granted   (sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (sram_read_data[index])
      );

      assign u_sram.u_memory.A_DOUT = memory_data[index];
    end
  end

  // REGISTER WRITES
  // With TAKEN_CYCLES above zero a register write waits at most that many
  // cycles in the chain merge. At zero the wait is free.
  logic [3:0] register_wait = 4'd0;

  always_ff @(posedge clk) begin
    if (!register_valid || register_taken) begin
      register_wait <= 4'd0;
    end else if (register_wait < 4'd15) begin
      register_wait <= register_wait + 4'd1;
    end
  end

  always_comb begin
    if ((TAKEN_CYCLES > 0) && (register_wait >= 4'(TAKEN_CYCLES))) begin
      assume (register_taken || !register_valid);
    end
  end

  // CLOCKS AND RESETS
  // Between two pclk edges fall at least CLK_EDGES_MIN and at most
  // CLK_EDGES_MAX clk edges, whatever their phase, an edge together with
  // the later pclk edge counted in. A bound of 0 leaves that side free, and
  // with both at 0 the clocks are unrelated. Each reset at the ports lasts
  // its minimum length, counted in edges of its own clock, and both are
  // asserted at the start with both domains in reset.
  localparam int EDGE_LIMIT = (CLK_EDGES_MAX > CLK_EDGES_MIN) ? CLK_EDGES_MAX : CLK_EDGES_MIN;
  localparam int EDGE_BITS = (EDGE_LIMIT > 1) ? $clog2(EDGE_LIMIT + 1) : 1;

  logic       first_step = 1'b1;
  logic       clk_before = 1'b0;
  logic       pclk_before = 1'b0;
  logic       rst_n_before = 1'b0;
  logic       presetn_before = 1'b0;
  logic [4:0] core_reset_edges = 5'd0;   // while rst_n is low, up to 16
  logic [2:0] apb_reset_edges = 3'd0;    // while presetn is low, up to 4
  logic       clk_rise;
  logic       pclk_rise;

  assign clk_rise = clk && !clk_before;
  assign pclk_rise = pclk && !pclk_before;

  always_ff @(posedge formal_step) begin
    first_step <= 1'b0;
    clk_before <= clk;
    pclk_before <= pclk;
    rst_n_before <= rst_n;
    presetn_before <= presetn;
    if (rst_n) begin
      core_reset_edges <= 5'd0;
    end else if (clk_rise && (core_reset_edges < 5'd16)) begin
      core_reset_edges <= core_reset_edges + 5'd1;
    end
    if (presetn) begin
      apb_reset_edges <= 3'd0;
    end else if (pclk_rise && (apb_reset_edges < 3'd4)) begin
      apb_reset_edges <= apb_reset_edges + 3'd1;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (!clk && !pclk && !rst_n && !presetn);
      assume (!u_core_reset.first_stage && !u_core_reset.second_stage);
      assume (!u_apb_reset.first_stage && !u_apb_reset.second_stage && !u_apb_reset.g_third.third_stage);
    end
    if (rst_n && !rst_n_before) begin
      assume ((core_reset_edges + 5'(clk_rise)) >= 5'd16);
    end
    if (presetn && !presetn_before) begin
      assume ((apb_reset_edges + 3'(pclk_rise)) >= 3'd4);
    end
  end

  // CLOCK RATIO
  if (EDGE_LIMIT > 0) begin : g_ratio
    logic                 pclk_seen = 1'b0;
    logic [EDGE_BITS-1:0] clk_edges = '0;   // since the last pclk edge, up to EDGE_LIMIT

    always_ff @(posedge formal_step) begin
      if (pclk_rise) begin
        pclk_seen <= 1'b1;
        clk_edges <= '0;
      end else if (clk_rise && (clk_edges < EDGE_BITS'(EDGE_LIMIT))) begin
        clk_edges <= clk_edges + 1'b1;
      end
    end

    always_comb begin
      if ((CLK_EDGES_MIN > 0) && pclk_rise && pclk_seen) begin
        assume (((EDGE_BITS + 1)'(clk_edges) + (EDGE_BITS + 1)'(clk_rise)) >= (EDGE_BITS + 1)'(CLK_EDGES_MIN));
      end
      if ((CLK_EDGES_MAX > 0) && clk_rise && !pclk_rise && pclk_seen) begin
        assume (clk_edges < EDGE_BITS'(CLK_EDGES_MAX));
      end
    end
  end

  // HELD VALUES AT THE CORE
  logic held_kept;

  held_rule #(
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_held_rule (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (request),
    .held    ({held_address, held_write_data, held_write}),
    .kept    (held_kept)
  );

  always_comb begin
    held_kept_at_core: assert (held_kept);
  end

  // HELD VALUES WHILE BUSY
  if (BUSY_RULE) begin : g_busy
    logic held_kept_busy;

    busy_rule u_busy_rule (
      .clk  (clk),
      .busy (core_busy),
      .held ({held_address, held_write_data, held_write}),
      .kept (held_kept_busy)
    );

    always_comb begin
      held_kept_while_busy: assert (held_kept_busy);
    end
  end

  // ANSWERS
  // An answer without error is given only to a request that the core has
  // taken up since it rose, so that no access begun before presetn answers
  // one begun after it.
  logic request_before = 1'b0;
  logic request_taken_up = 1'b0;

  always_ff @(posedge formal_step) begin
    request_before <= request;
    if (request && !request_before) begin
      request_taken_up <= 1'b0;
    end else if (clk_rise && core_rst_n && request && u_core_regs.request_seen && (u_core_regs.state == 3'd0)) begin
      request_taken_up <= 1'b1;
    end
  end

  always_comb begin
    if (pclk_rise && apb_rst_n && (u_apb_regs.state == 2'd2) && !u_apb_regs.core_in_reset &&
        u_apb_regs.acknowledge_seen) begin
      answer_after_take_up: assert (request_taken_up);
    end
  end

endmodule
