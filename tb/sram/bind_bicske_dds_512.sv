bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_bist_monitor #(.ADDRESS_BITS(9)) u_bist_monitor (
  .clock              (A_CLK),
  .bist_clock         (A_BIST_CLK),
  .bist_enable        (A_BIST_EN),
  .memory_enable      (A_MEN),
  .write_enable       (A_WEN),
  .bist_memory_enable (A_BIST_MEN),
  .bist_write         (A_BIST_WEN),
  .bist_read          (A_BIST_REN),
  .bist_address       (A_BIST_ADDR),
  .bist_data          (A_BIST_DIN),
  .bist_mask          (A_BIST_BM)
);

bind sram_wrapper_512 read_data_probe u_read_data_probe (
  .clk       (clk),
  .read_data (read_data)
);
