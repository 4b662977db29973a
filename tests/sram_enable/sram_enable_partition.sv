// Slot service of one partition for the SRAM enable check.
module sram_enable_partition #(
  parameter int LAGS = 12
) (
  input  logic        clk_core,
  input  logic [23:0] slot_active,
  input  logic [23:0] start_pending,
  input  logic        lane_busy,
  input  logic        loop_busy,
  input  logic        model_pending,
  input  logic        mdl_valid,
  input  logic        trk_valid,
  input  logic        cfg_req_q,
  input  logic [11:0] cfg_addr_q,
  input  logic        cfg_ack,

  // STATE MEMORY
  input  logic        state_clk,
  input  logic        state_men,
  input  logic        state_bist_en,
  input  logic        state_bist_men,
  input  logic [7:0]  state_addr,

  // LAG MEMORY
  input  logic        lag_clk,
  input  logic        lag_men,
  input  logic        lag_bist_en,
  input  logic        lag_bist_men,
  input  logic [8:0]  lag_addr
);

  // SLOT SERVICE
  // A slot is served while it is live and, after it leaves, until the lane,
  // loop engine, model port and record port have been quiet for three
  // cycles. The memory inputs are registered up to two stages after the
  // unit's request, so one quiet cycle is not enough.
  logic [23:0] live;
  logic [23:0] served;
  logic [23:0] served_last = '0;
  logic        quiet;
  logic [1:0]  quiet_last = '0;
  logic        drained;

  assign live = slot_active | start_pending;
  assign quiet = !lane_busy && !loop_busy && !model_pending && !mdl_valid && !trk_valid;
  assign drained = quiet && quiet_last == 2'b11;
  assign served = live | (served_last & {24{!drained}});

  always @(posedge clk_core) begin
    served_last <= served;
    quiet_last <= {quiet_last[0], quiet};
  end

  // REGISTER ACCESSES
  // An access is open from the registered request to the answer, and
  // covers only the word that it addresses.
  logic state_open = 1'b0;
  logic lag_open = 1'b0;

  always @(posedge clk_core) begin
    if (cfg_req_q) begin
      state_open <= cfg_addr_q[11:9] == 3'd0;
      lag_open <= cfg_addr_q[11:10] == 2'd1;
    end else if (cfg_ack) begin
      state_open <= 1'b0;
      lag_open <= 1'b0;
    end
  end

  // MONITORS
  sram_enable_monitor #(
    .KIND     (0),
    .SLOTS    (24),
    .ADDR_BITS(8)
  ) u_state_mem (
    .clk          (state_clk),
    .men          (state_men),
    .bist_en      (state_bist_en),
    .bist_men     (state_bist_men),
    .addr         (state_addr),
    .live         (live),
    .served       (served),
    .register_open(state_open),
    .register_word(cfg_addr_q[8:1])
  );

  sram_enable_monitor #(
    .KIND     (1),
    .LAGS     (LAGS),
    .SLOTS    (24),
    .ADDR_BITS(9)
  ) u_lag_mem (
    .clk          (lag_clk),
    .men          (lag_men),
    .bist_en      (lag_bist_en),
    .bist_men     (lag_bist_men),
    .addr         (lag_addr),
    .live         (live),
    .served       (served),
    .register_open(lag_open),
    .register_word(cfg_addr_q[9:1])
  );

endmodule
