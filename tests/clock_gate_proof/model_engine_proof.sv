// Proof harness around the pair of model engines that the proof script builds.
module model_engine_proof;

  typedef struct packed {
    logic         memory_test;
    logic         epoch_tick;
    logic [95:0]  slot_active;
    logic         access_request;
    logic         access_write;
    logic [9:0]   access_address;
    logic [31:0]  access_wdata;
    logic [3:0]   mdl_ready;
    logic [63:0]  sram_dout;
  } stimulus_t;

  // CLOCK
  // The formal global clock toggles clk_core, so one core cycle is two steps.
  logic clk_core = 1'b0;

  always @($global_clock) begin
    clk_core <= !clk_core;
  end

  // INPUTS
  // The engine's inputs come from clk_core registers and the memory, so they
  // change only in the step of a rising edge. The reset is free in every step
  // and is asserted in the first.
  (* anyseq *) logic      rst_n;
  (* anyseq *) stimulus_t stimulus;
  stimulus_t              stimulus_before;

  always @($global_clock) begin
    stimulus_before <= stimulus;
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end else if (!clk_core) begin
      assume (stimulus == stimulus_before);
    end
  end

  // PAIR
  // The gated copy (gold_ outputs) has test_mode at 0 and the open copy at 1.
  // Each cmp_ output is 1 while the two copies agree on that port or register.
  // The port reset copies follow rst_n, as the top's copies of one reset do.
  logic [13:0] outputs_equal;
  logic        mismatch;
  logic [3:0]  mdl_valid;
  logic [3:0]  model_held;

  model_engine_pair u_pair (
    .in_clk_core         (clk_core),
    .in_rst_n            (rst_n),
    .in_port_reset_n     ({4{rst_n}}),
    .in_memory_test      (stimulus.memory_test),
    .in_epoch_tick       (stimulus.epoch_tick),
    .in_slot_active      (stimulus.slot_active),
    .in_access_request   (stimulus.access_request),
    .in_access_write     (stimulus.access_write),
    .in_access_address   (stimulus.access_address),
    .in_access_wdata     (stimulus.access_wdata),
    .in_mdl_ready        (stimulus.mdl_ready),
    .in_sram_dout        (stimulus.sram_dout),
    .cmp_access_done     (outputs_equal[0]),
    .cmp_access_rdata    (outputs_equal[1]),
    .cmp_idle            (outputs_equal[2]),
    .cmp_mdl_valid       (outputs_equal[3]),
    .cmp_mdl_slot        (outputs_equal[4]),
    .cmp_mdl_carrier_rate(outputs_equal[5]),
    .cmp_mdl_code_rate   (outputs_equal[6]),
    .cmp_sram_men        (outputs_equal[7]),
    .cmp_sram_wen        (outputs_equal[8]),
    .cmp_sram_ren        (outputs_equal[9]),
    .cmp_sram_addr       (outputs_equal[10]),
    .cmp_sram_din        (outputs_equal[11]),
    .cmp_sram_mask       (outputs_equal[12]),
    .cmp_read_word       (outputs_equal[13]),
    .trigger             (mismatch),
    .gold_mdl_valid      (mdl_valid),
    .gold_model_held     (model_held)
  );

  // CHECK
  // Both copies power up alike, so registers without a reset start equal. The
  // first assertion is the claim. The second also holds every register of the
  // two copies equal, which keeps each step of the proof local to one cycle.
  always @* begin
    if ($initstate) begin
      assume (!mismatch);
    end
    outputs_agree: assert (&outputs_equal);
    registers_agree: assert (!mismatch);
  end

  // The model-path enable takes model_held as its copy of mdl_valid. Without
  // this assertion the induction starts from states in which the two differ,
  // which no run from reset reaches.
  always @* begin
    held_is_valid: assert (model_held == mdl_valid);
  end

  // TRAFFIC
  // The cover task shows that the assumptions allow rates to reach a partition
  // through the gated copy, and again after a reset that cut a pass short.
  logic rates_sent = 1'b0;
  logic reset_after_rates = 1'b0;
  logic rates_after_reset = 1'b0;

  always @($global_clock) begin
    rates_sent <= rates_sent || mdl_valid != '0;
    reset_after_rates <= reset_after_rates || (rates_sent && !rst_n);
    rates_after_reset <= rates_after_reset || (reset_after_rates && rst_n && mdl_valid != '0);
  end

  always @* begin
    if (rst_n && mdl_valid == '0) begin
      rates_taken: cover (rates_sent && !reset_after_rates);
      rates_taken_after_reset: cover (rates_after_reset);
    end
  end

endmodule
