// The register file's crossing with a second APB side that takes the busy flag of a mutant register file, compared from both resets.
module crossing_miter #(
  parameter int CLK_EDGES_MIN = 2,    // clk edges per pclk period, 0 for no bound
  parameter int CLK_EDGES_MAX = 4,    // 0 for no bound
  parameter int ADDRESS_BITS = 8,
  parameter int READ_CYCLES = 1,
  parameter bit HOST_WAIT_RULE = 1    // two-cycle SRAMs: a host access waits at most two cycles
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

  // ORIGINAL CROSSING
  logic             original_request;
  logic             original_acknowledge;
  logic             original_busy;
  logic [15:2]      original_held_address;
  logic [31:0]      original_held_write_data;
  logic             original_held_write;
  logic [31:0]      original_core_read_data;
  logic [31:0]      original_apb_prdata;
  logic             original_apb_pready;
  logic             original_apb_pslverr;
  logic             original_register_valid;
  logic [71:0]      original_register_payload;
  logic [3:0]       original_player_clear;
  logic             original_unknown_clear;
  logic [3:0]       original_sram_valid;
  logic             original_sram_write;
  logic [ADDRESS_BITS-1:0] original_sram_address;
  logic [63:0]      original_sram_data;
  logic [3:0]       original_sram_granted;
  logic [3:0][63:0] original_sram_read_data;
  logic [3:0]       original_dac_enable;
  logic             original_offset_binary;

  apb_regs #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) original_apb (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .scan_en         (1'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (original_apb_prdata),
    .apb_pready      (original_apb_pready),
    .apb_pslverr     (original_apb_pslverr),
    .core_reset_n    (core_rst_n),
    .request         (original_request),
    .acknowledge     (original_acknowledge),
    .core_busy       (original_busy),
    .held_address    (original_held_address),
    .held_write_data (original_held_write_data),
    .held_write      (original_held_write),
    .core_read_data  (original_core_read_data)
  );

  core_regs #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) original_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .request          (original_request),
    .acknowledge      (original_acknowledge),
    .busy             (original_busy),
    .held_address     (original_held_address),
    .held_write_data  (original_held_write_data),
    .held_write       (original_held_write),
    .read_data        (original_core_read_data),
    .register_valid   (original_register_valid),
    .register_payload (original_register_payload),
    .register_taken   (register_taken),
    .tile_status      (tile_status),
    .player_overrun   (player_overrun),
    .player_clear     (original_player_clear),
    .unknown_count    (unknown_count),
    .unknown_clear    (original_unknown_clear),
    .time_count       (time_count),
    .sram_valid       (original_sram_valid),
    .sram_write       (original_sram_write),
    .sram_address     (original_sram_address),
    .sram_data        (original_sram_data),
    .sram_granted     (original_sram_granted),
    .sram_read_data   (original_sram_read_data),
    .dac_enable       (original_dac_enable),
    .offset_binary    (original_offset_binary),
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

  // MUTANT ENDS
  // The mutant register file runs on the original crossing's request and
  // held access, and a second APB side takes its busy flag. The acknowledge
  // and read data come from the original register file, and the SRAM grants
  // and words from its wrappers, which proof busy_cleared_in_wait_core (or
  // d512_busy_cleared_in_wait_core) shows equal to the mutant's in every
  // cycle.
  // While the second APB side keeps every output of the first, the two
  // mutant ends therefore see exactly what they would see joined together.
  logic             mutant_request;
  logic             mutant_busy;
  logic [15:2]      mutant_held_address;
  logic [31:0]      mutant_held_write_data;
  logic             mutant_held_write;
  logic [31:0]      mutant_apb_prdata;
  logic             mutant_apb_pready;
  logic             mutant_apb_pslverr;

  apb_regs #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) mutant_apb (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .scan_en         (1'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (mutant_apb_prdata),
    .apb_pready      (mutant_apb_pready),
    .apb_pslverr     (mutant_apb_pslverr),
    .core_reset_n    (core_rst_n),
    .request         (mutant_request),
    .acknowledge     (original_acknowledge),
    .core_busy       (mutant_busy),
    .held_address    (mutant_held_address),
    .held_write_data (mutant_held_write_data),
    .held_write      (mutant_held_write),
    .core_read_data  (original_core_read_data)
  );

  core_regs_mutant #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .READ_CYCLES  (READ_CYCLES)
  ) mutant_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .request          (original_request),
    .acknowledge      (),
    .busy             (mutant_busy),
    .held_address     (original_held_address),
    .held_write_data  (original_held_write_data),
    .held_write       (original_held_write),
    .read_data        (),
    .register_valid   (),
    .register_payload (),
    .register_taken   (register_taken),
    .tile_status      (tile_status),
    .player_overrun   (player_overrun),
    .player_clear     (),
    .unknown_count    (unknown_count),
    .unknown_clear    (),
    .time_count       (time_count),
    .sram_valid       (),
    .sram_write       (),
    .sram_address     (),
    .sram_data        (),
    .sram_granted     (original_sram_granted),
    .sram_read_data   (original_sram_read_data),
    .dac_enable       (),
    .offset_binary    (),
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
  // The players of the one-cycle SRAMs never read in two cycles in a row.
  // At the two-cycle SRAMs the original register file's access waits at
  // most two cycles, as make formal-two-cycle-read shows.
  for (genvar index = 0; index < 4; index++) begin : g_sram
    if (READ_CYCLES == 1) begin : g_wrapper
      sram_wrapper original_sram (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (original_sram_valid[index]),
        .host_write     (original_sram_write),
        .host_address   (original_sram_address),
        .host_data      (original_sram_data),
        .host_granted   (original_sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (original_sram_read_data[index])
      );

      assign original_sram.u_memory.A_DOUT = memory_data[index];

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
      sram_wrapper_512 original_sram (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .player_read    (player_read[index]),
        .player_address (player_address[index]),
        .host_valid     (original_sram_valid[index]),
        .host_write     (original_sram_write),
        .host_address   (original_sram_address),
        .host_data      (original_sram_data),
        .host_granted   (original_sram_granted[index]),
        .host_reading   (),
        .bist_enable    (1'b0),
        .bist_valid     (1'b0),
        .bist_write     (1'b0),
        .bist_address   ('0),
        .bist_data      ('0),
        .bist_mask      ('0),
        .read_data      (original_sram_read_data[index])
      );

      assign original_sram.u_memory.A_DOUT = memory_data[index];

      logic wait_kept;

      host_wait_rule u_host_wait_rule (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .host_valid   (original_sram_valid[index]),
        .host_granted (original_sram_granted[index]),
        .kept         (wait_kept)
      );

      always_comb begin
        if (HOST_WAIT_RULE) begin
          assume (wait_kept);
        end
      end
    end
  end

  // CLOCKS AND RESETS
  // The rules of the crossing proof: at least CLK_EDGES_MIN and at most
  // CLK_EDGES_MAX clk edges between two pclk edges, a bound of 0 leaving
  // that side free, each reset at the ports for its minimum length, and
  // both asserted at the start with both domains in reset.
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

  // The held access has no reset and starts equal at both APB sides.
  always_comb begin
    if (first_step) begin
      assume (!clk && !pclk && !rst_n && !presetn);
      assume (!u_core_reset.first_stage && !u_core_reset.second_stage);
      assume (!u_apb_reset.first_stage && !u_apb_reset.second_stage && !u_apb_reset.g_third.third_stage);
      assume (mutant_apb.held_address == original_apb.held_address);
      assume (mutant_apb.held_write_data == original_apb.held_write_data);
      assume (mutant_apb.held_write == original_apb.held_write);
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

  // OUTPUTS
  // Every output of the APB side, towards the port and the register file,
  // in every step.
  always_comb begin
    output_apb_prdata: assert (mutant_apb_prdata == original_apb_prdata);
    output_apb_pready: assert (mutant_apb_pready == original_apb_pready);
    output_apb_pslverr: assert (mutant_apb_pslverr == original_apb_pslverr);
    output_request: assert (mutant_request == original_request);
    output_held_address: assert (mutant_held_address == original_held_address);
    output_held_write_data: assert (mutant_held_write_data == original_held_write_data);
    output_held_write: assert (mutant_held_write == original_held_write);
  end

endmodule
