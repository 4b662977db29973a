// Slot service at the top for the SRAM enable check.
module sram_enable_top (
  input logic        clk_core,
  input logic [95:0] top_active,             // the top's copy of trk_active
  input logic [95:0] partition_live,
  input logic [95:0] partition_served,
  input logic [3:0]  partition_drained,
  input logic [3:0]  history_idle,
  input logic        model_idle,
  input logic        coefficient_request,
  input logic [9:0]  coefficient_address,
  input logic        coefficient_done,

  // COEFFICIENT MEMORY
  input logic        coef_clk,
  input logic        coef_men,
  input logic        coef_bist_en,
  input logic        coef_bist_men,
  input logic [8:0]  coef_addr,

  // HISTORY MEMORIES
  input logic [3:0]  history_clk,
  input logic [3:0]  history_men,
  input logic [3:0]  history_bist_en,
  input logic [3:0]  history_bist_men,
  input logic [35:0] history_addr
);

  // SLOT SERVICE
  // The top sees trk_active two registers after the partition, so a slot
  // is live in either view. The coefficient memory serves it until the
  // model engine has been idle for three cycles. A history memory serves
  // it while its partition still serves it (the final record is sent after
  // the slot is IDLE) and until the history unit has been idle for three
  // cycles, which includes reading out a pending block.
  logic [95:0] live;
  logic [95:0] coef_served;
  logic [95:0] coef_served_last = '0;
  logic [1:0]  model_idle_last = '0;
  logic        coef_drained;
  logic [95:0] history_served;
  logic [95:0] history_served_last = '0;
  logic [3:0]  history_quiet;
  logic [3:0]  history_quiet_1 = '0;
  logic [3:0]  history_quiet_2 = '0;
  logic [3:0]  history_drained;

  assign live = top_active | partition_live;
  assign coef_drained = model_idle && model_idle_last == 2'b11;
  assign coef_served = live | (coef_served_last & {96{!coef_drained}});
  assign history_quiet = partition_drained & history_idle;
  assign history_drained = history_quiet & history_quiet_1 & history_quiet_2;

  for (genvar p = 0; p < 4; p++) begin : g_history_service
    assign history_served[24*p +: 24] = live[24*p +: 24] | partition_served[24*p +: 24]
                                      | (history_served_last[24*p +: 24] & {24{!history_drained[p]}});
  end

  always @(posedge clk_core) begin
    coef_served_last <= coef_served;
    model_idle_last <= {model_idle_last[0], model_idle};
    history_served_last <= history_served;
    history_quiet_1 <= history_quiet;
    history_quiet_2 <= history_quiet_1;
  end

  // RING ACCESSES
  logic coef_open = 1'b0;

  always @(posedge clk_core) begin
    if (coefficient_request) begin
      coef_open <= 1'b1;
    end else if (coefficient_done) begin
      coef_open <= 1'b0;
    end
  end

  // MONITORS
  sram_enable_monitor #(
    .KIND     (2),
    .SLOTS    (96),
    .ADDR_BITS(9)
  ) u_coef (
    .clk          (coef_clk),
    .men          (coef_men),
    .bist_en      (coef_bist_en),
    .bist_men     (coef_bist_men),
    .addr         (coef_addr),
    .live         (live),
    .served       (coef_served),
    .register_open(coef_open),
    .register_word(coefficient_address[9:1])
  );

  for (genvar p = 0; p < 4; p++) begin : g_hist
    sram_enable_monitor #(
      .KIND     (3),
      .SLOTS    (24),
      .ADDR_BITS(9)
    ) u_hist (
      .clk          (history_clk[p]),
      .men          (history_men[p]),
      .bist_en      (history_bist_en[p]),
      .bist_men     (history_bist_men[p]),
      .addr         (history_addr[9*p +: 9]),
      .live         (live[24*p +: 24]),
      .served       (history_served[24*p +: 24]),
      .register_open(1'b0),
      .register_word(9'd0)
    );
  end

endmodule
