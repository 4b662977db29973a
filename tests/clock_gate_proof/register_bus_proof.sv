// Proof harness around the pair of register buses that the proof script builds.
module register_bus_proof;

  typedef struct packed {
    logic         bus_request;
    logic         bus_write;
    logic [15:0]  bus_address;
    logic [31:0]  bus_wdata;
    logic [3:0]   cfg_ack;
    logic [3:0]   cfg_err;
    logic [127:0] cfg_rdata;
    logic         register_done;
    logic         register_error;
    logic [31:0]  register_rdata;
    logic         coefficient_done;
    logic [31:0]  coefficient_rdata;
    logic         mbist_busy;
  } stimulus_t;

  // CLOCK
  // The formal global clock toggles clk_core, so one core cycle is two steps.
  logic clk_core = 1'b0;

  always @($global_clock) begin
    clk_core <= !clk_core;
  end

  // INPUTS
  // The bus inputs come from clk_core registers, so they change only in the
  // step of a rising edge. The reset is free in every step and is asserted in
  // the first.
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
  // Driven apart, a reset of rst_n alone would end an access with cfg_req still
  // high in the gated copy.
  logic [14:0] outputs_equal;
  logic        mismatch;
  logic        bus_done;
  logic [1:0]  bus_status;
  logic [3:0]  cfg_req;

  register_bus_pair u_pair (
    .in_clk_core             (clk_core),
    .in_rst_n                (rst_n),
    .in_port_reset_n         ({4{rst_n}}),
    .in_bus_request          (stimulus.bus_request),
    .in_bus_write            (stimulus.bus_write),
    .in_bus_address          (stimulus.bus_address),
    .in_bus_wdata            (stimulus.bus_wdata),
    .in_cfg_ack              (stimulus.cfg_ack),
    .in_cfg_err              (stimulus.cfg_err),
    .in_cfg_rdata            (stimulus.cfg_rdata),
    .in_register_done        (stimulus.register_done),
    .in_register_error       (stimulus.register_error),
    .in_register_rdata       (stimulus.register_rdata),
    .in_coefficient_done     (stimulus.coefficient_done),
    .in_coefficient_rdata    (stimulus.coefficient_rdata),
    .in_mbist_busy           (stimulus.mbist_busy),
    .cmp_bus_done            (outputs_equal[0]),
    .cmp_bus_status          (outputs_equal[1]),
    .cmp_bus_rdata           (outputs_equal[2]),
    .cmp_cfg_req             (outputs_equal[3]),
    .cmp_cfg_write           (outputs_equal[4]),
    .cmp_cfg_addr            (outputs_equal[5]),
    .cmp_cfg_wdata           (outputs_equal[6]),
    .cmp_register_request    (outputs_equal[7]),
    .cmp_register_write      (outputs_equal[8]),
    .cmp_register_address    (outputs_equal[9]),
    .cmp_register_start      (outputs_equal[10]),
    .cmp_coefficient_request (outputs_equal[11]),
    .cmp_coefficient_write   (outputs_equal[12]),
    .cmp_coefficient_address (outputs_equal[13]),
    .cmp_coefficient_wdata   (outputs_equal[14]),
    .trigger                 (mismatch),
    .gold_bus_done           (bus_done),
    .gold_bus_status         (bus_status),
    .gold_cfg_req            (cfg_req)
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

  // TRAFFIC
  // The cover task shows that the assumptions allow a partition access through
  // the gated copy, and another after a reset that cut one short.
  logic request_sent = 1'b0;
  logic access_open = 1'b0;
  logic reset_in_access = 1'b0;
  logic request_after_reset = 1'b0;

  always @($global_clock) begin
    request_sent <= request_sent || cfg_req != '0;
    access_open <= rst_n && (cfg_req != '0 || (access_open && !bus_done));
    reset_in_access <= reset_in_access || (access_open && !rst_n);
    request_after_reset <= request_after_reset || (reset_in_access && cfg_req != '0);
  end

  always @* begin
    if (bus_done && bus_status == 2'd0) begin
      access_done: cover (request_sent);
      access_after_reset: cover (request_after_reset);
    end
  end

endmodule
