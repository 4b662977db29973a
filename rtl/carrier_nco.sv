// Carrier phase accumulator with the two-bit sine and cosine table.
module carrier_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic              advance,
  input  logic [63:0]       load_phase,
  input  logic [31:0]       load_rate,
  output logic [63:0]       phase,
  output logic signed [2:0] cos_value,
  output logic signed [2:0] sin_value
);

  logic [31:0] rate;
  logic [31:0] low_next;
  logic        low_carry;
  logic [31:0] high_up;
  logic [31:0] high_down;
  logic [31:0] high_next;

  // PHASE ADD
  // The upper half only moves by -1, 0 or +1, so both neighbors are formed
  // beside the lower add and its carry selects one. This keeps the 64-bit
  // add well inside the period at the slow corner.
  assign {low_carry, low_next} = {1'b0, phase[31:0]} + {1'b0, rate};

  assign high_up   = phase[63:32] + 32'd1;
  assign high_down = phase[63:32] - 32'd1;

  always_comb begin
    if (low_carry == rate[31]) begin
      high_next = phase[63:32];
    end else if (low_carry) begin
      high_next = high_up;
    end else begin
      high_next = high_down;
    end
  end

  // PHASE ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      rate  <= '0;
    end else if (load) begin
      phase <= load_phase;
      rate  <= load_rate;
    end else if (advance) begin
      phase <= {high_next, low_next};
    end
  end

  // TABLE
  always_comb begin
    case (phase[31:29])
      3'd0:    cos_value = 3'sd2;
      3'd1:    cos_value = 3'sd1;
      3'd2:    cos_value = -3'sd1;
      3'd3:    cos_value = -3'sd2;
      3'd4:    cos_value = -3'sd2;
      3'd5:    cos_value = -3'sd1;
      3'd6:    cos_value = 3'sd1;
      default: cos_value = 3'sd2;
    endcase
  end

  always_comb begin
    case (phase[31:29])
      3'd0:    sin_value = 3'sd1;
      3'd1:    sin_value = 3'sd2;
      3'd2:    sin_value = 3'sd2;
      3'd3:    sin_value = 3'sd1;
      3'd4:    sin_value = -3'sd1;
      3'd5:    sin_value = -3'sd2;
      3'd6:    sin_value = -3'sd2;
      default: sin_value = -3'sd1;
    endcase
  end

endmodule
