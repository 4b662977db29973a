// Binds the SRAM enable check to the partitions and the top.
module sram_enable_bind;

  bind harar_part sram_enable_partition #(
    .LAGS(LAGS)
  ) u_sram_enable (
    .clk_core      (clk_core),
    .slot_active   (slot_active),
    .start_pending (start_pending),
    .lane_busy     (lane_busy),
    .loop_busy     (loop_busy),
    .model_pending (model_pending),
    .mdl_valid     (mdl_valid),
    .trk_valid     (trk_valid),
    .cfg_req_q     (cfg_req_q),
    .cfg_addr_q    (cfg_addr_q),
    .cfg_ack       (cfg_ack),
    .state_clk     (u_state_mem.clk),
    .state_men     (u_state_mem.men),
    .state_bist_en (u_state_mem.bist_en),
    .state_bist_men(u_state_mem.bist_men),
    .state_addr    (u_state_mem.addr),
    .lag_clk       (u_lag_mem.clk),
    .lag_men       (u_lag_mem.men),
    .lag_bist_en   (u_lag_mem.bist_en),
    .lag_bist_men  (u_lag_mem.bist_men),
    .lag_addr      (u_lag_mem.addr)
  );

  bind harar_rot sram_enable_top u_sram_enable (
    .clk_core           (clk_core),
    .top_active         (slot_active),
    .partition_live     ({u_part3.u_sram_enable.live, u_part2.u_sram_enable.live,
                          u_part1.u_sram_enable.live, u_part0.u_sram_enable.live}),
    .partition_served   ({u_part3.u_sram_enable.served, u_part2.u_sram_enable.served,
                          u_part1.u_sram_enable.served, u_part0.u_sram_enable.served}),
    .partition_drained  ({u_part3.u_sram_enable.drained, u_part2.u_sram_enable.drained,
                          u_part1.u_sram_enable.drained, u_part0.u_sram_enable.drained}),
    .history_idle       (history_idle),
    .model_idle         (model_idle),
    .coefficient_request(coefficient_request),
    .coefficient_address(coefficient_address),
    .coefficient_done   (coefficient_done),
    .coef_clk           (u_coef.clk),
    .coef_men           (u_coef.men),
    .coef_bist_en       (u_coef.bist_en),
    .coef_bist_men      (u_coef.bist_men),
    .coef_addr          (u_coef.addr),
    .history_clk        ({u_hist3.clk, u_hist2.clk, u_hist1.clk, u_hist0.clk}),
    .history_men        ({u_hist3.men, u_hist2.men, u_hist1.men, u_hist0.men}),
    .history_bist_en    ({u_hist3.bist_en, u_hist2.bist_en, u_hist1.bist_en, u_hist0.bist_en}),
    .history_bist_men   ({u_hist3.bist_men, u_hist2.bist_men, u_hist1.bist_men, u_hist0.bist_men}),
    .history_addr       ({u_hist3.addr, u_hist2.addr, u_hist1.addr, u_hist0.addr})
  );

endmodule
