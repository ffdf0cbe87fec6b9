// Shifts a pattern through every scan chain of a final netlist and sees it at scan_out after the chain's length.
`timescale 1ns / 1ps

`ifndef TOP_MODULE
`define TOP_MODULE bicske_dds
`endif

module scan_shift_tb;

  // DESIGN
  // TILE_LEVEL selects the tile; a top is the default, bicske_dds unless
  // TOP_MODULE names another. Chain c shifts on the clock of its domain, and
  // both clocks run at the shift period.
`ifdef TILE_LEVEL
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 5;
`endif
  localparam real PERIOD = 40.0;
  localparam int CHECKED_BITS = 256;

  logic               clk = 1'b0;
  logic               pclk = 1'b0;
  logic               scan_en = 1'b1;
  logic               scan_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = 'x;
  logic [CHAINS-1:0]  scan_out;

`ifdef TILE_LEVEL
  dds_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .position  (2'd0),
    .chain_in  (130'd0),
    .chain_out (),
    .dac_data  (),
    .status    (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `TOP_MODULE dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .link_valid  (1'b0),
    .link_data   (128'd0),
    .link_ready  (),
    .dac_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // PATTERN
  // One 32-bit LFSR for each chain, each from its own seed.
  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int lengths [CHAINS];
  int longest = 0;
  logic [31:0] state [CHAINS];
  logic history [CHAINS][$];
  int compared [CHAINS];
  int mismatches = 0;

  // SHIFT
  // The bit driven before edge k is in the chain's first flop after that
  // edge and at scan_out after edge k + length - 1, where it is compared
  // in the low phase of the clock.
  initial begin
    string name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
    end

    for (int edge_count = 0; edge_count < longest + CHECKED_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain] && compared[chain] < CHECKED_BITS) begin
          if (scan_out[chain] !== history[chain][edge_count - lengths[chain]]) begin
            mismatches++;
            if (mismatches <= 20) begin
              $error("chain %0d: scan_out is %b after %0d edges, expected %b", chain,
                     scan_out[chain], edge_count, history[chain][edge_count - lengths[chain]]);
            end
          end
          compared[chain]++;
        end
        state[chain] = advance(state[chain]);
        scan_in[chain] = state[chain][0];
        history[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared", chain, lengths[chain], compared[chain]);
      if (compared[chain] != CHECKED_BITS) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan shift: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
