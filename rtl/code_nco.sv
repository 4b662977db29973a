// Code NCO with chip and period counts driving the C/A and L2C generators.
module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        advance,
  input  logic [53:0] load_phase,       // state word 1 layout
  input  logic [53:0] load_generator,   // state word 2 layout
  input  logic [31:0] load_rate,
  input  logic [26:0] load_cm_initial,
  input  logic [26:0] load_cl_initial,
  input  logic        load_l2c,
  output logic        chip,
  output logic [53:0] phase,
  output logic [53:0] generator
);

  localparam logic [13:0] CA_LAST_CHIP   = 14'd1022;
  localparam logic [6:0]  CA_LAST_PERIOD = 7'd19;
  localparam logic [13:0] CM_LAST_CHIP   = 14'd10229;
  localparam logic [6:0]  CL_LAST_PERIOD = 7'd74;

  logic [31:0] fraction;
  logic [13:0] chip_count;
  logic [6:0]  period_count;
  logic        half;
  logic [31:0] rate;
  logic [26:0] cm_initial;
  logic [26:0] cl_initial;
  logic        l2c;

  logic [31:0] fraction_next;
  logic        carry;
  logic        ca_chip;
  logic [9:0]  g1_next;
  logic [9:0]  g2_next;
  logic        l2c_chip;
  logic        cm_reload;
  logic        cl_reload;
  logic [26:0] cm_next;
  logic [26:0] cl_next;
  logic        ca_last_chip;
  logic        ca_last_period;

  assign {carry, fraction_next} = {1'b0, fraction} + {1'b0, rate};

  // GENERATORS
  ca_code u_ca_code (
    .g1     (generator[9:0]),
    .g2     (generator[19:10]),
    .chip   (ca_chip),
    .g1_next(g1_next),
    .g2_next(g2_next)
  );

  assign cm_reload = chip_count == CM_LAST_CHIP;
  assign cl_reload = cm_reload && period_count == CL_LAST_PERIOD;

  l2c_code u_l2c_code (
    .cm        (generator[26:0]),
    .cl        (generator[53:27]),
    .half      (half),
    .cm_reload (cm_reload),
    .cl_reload (cl_reload),
    .cm_initial(cm_initial),
    .cl_initial(cl_initial),
    .chip      (l2c_chip),
    .cm_next   (cm_next),
    .cl_next   (cl_next)
  );

  assign chip = l2c ? l2c_chip : ca_chip;

  assign ca_last_chip   = chip_count == CA_LAST_CHIP;
  assign ca_last_period = period_count == CA_LAST_PERIOD;

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate       <= '0;
      cm_initial <= '0;
      cl_initial <= '0;
      l2c        <= 1'b0;
    end else if (load) begin
      rate       <= load_rate;
      cm_initial <= load_cm_initial;
      cl_initial <= load_cl_initial;
      l2c        <= load_l2c;
    end
  end

  // FRACTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else if (load) begin
      fraction <= load_phase[31:0];
    end else if (advance) begin
      fraction <= fraction_next;
    end
  end

  // CHIP ADVANCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count   <= '0;
      period_count <= '0;
      half         <= 1'b0;
      generator    <= '0;
    end else if (load) begin
      chip_count   <= load_phase[45:32];
      period_count <= load_phase[52:46];
      half         <= load_phase[53];
      generator    <= load_generator;
    end else if (advance && carry) begin
      if (!l2c) begin
        generator[19:0] <= {g2_next, g1_next};
        chip_count      <= ca_last_chip ? 14'd0 : chip_count + 14'd1;
        if (ca_last_chip) begin
          period_count <= ca_last_period ? 7'd0 : period_count + 7'd1;
        end
      end else if (!half) begin
        half <= 1'b1;
      end else begin
        half       <= 1'b0;
        generator  <= {cl_next, cm_next};
        chip_count <= cm_reload ? 14'd0 : chip_count + 14'd1;
        if (cm_reload) begin
          period_count <= cl_reload ? 7'd0 : period_count + 7'd1;
        end
      end
    end
  end

  assign phase = {half, period_count, chip_count, fraction};

endmodule
