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

  localparam int BLOCKS = 4;

  logic [63:0] accumulator;
  logic [31:0] rate;
  logic [31:0] low_next;
  logic [31:0] high_next;

  // PHASE ADD
  // The lower half is a carry-select adder of four 8-bit blocks. The upper
  // half only moves by -1, 0 or +1, so both neighbors are formed beside the
  // lower add and its carry selects one. The keep attributes hold the block
  // sums and carries, because logic synthesis otherwise maps the lower half
  // as one ripple chain.
  (* keep *) logic [7:0]        sum_zero [1:BLOCKS-1];   // block sum, carry in 0
  (* keep *) logic [7:0]        sum_one [1:BLOCKS-1];    // block sum, carry in 1
  (* keep *) logic [BLOCKS-1:1] carry_zero;              // block carry out, carry in 0
  (* keep *) logic [BLOCKS-1:1] carry_one;               // block carry out, carry in 1
  (* keep *) logic [BLOCKS:1]   carry;                   // carry into the block above
  logic [31:0]                  high_up;
  logic [31:0]                  high_down;

  assign {carry[1], low_next[7:0]} = {1'b0, accumulator[7:0]} + {1'b0, rate[7:0]};

  for (genvar k = 1; k < BLOCKS; k++) begin : g_block
    assign {carry_zero[k], sum_zero[k]} = {1'b0, accumulator[8 * k +: 8]} + {1'b0, rate[8 * k +: 8]};
    assign {carry_one[k], sum_one[k]} = {1'b0, accumulator[8 * k +: 8]} + {1'b0, rate[8 * k +: 8]} + 9'd1;
    assign carry[k + 1] = carry_zero[k] | (carry_one[k] & carry[k]);
    assign low_next[8 * k +: 8] = carry[k] ? sum_one[k] : sum_zero[k];
  end

  assign high_up   = accumulator[63:32] + 32'd1;
  assign high_down = accumulator[63:32] - 32'd1;

  always_comb begin
    if (carry[BLOCKS] == rate[31]) begin
      high_next = accumulator[63:32];
    end else if (carry[BLOCKS]) begin
      high_next = high_up;
    end else begin
      high_next = high_down;
    end
  end

  // PHASE ACCUMULATOR
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      rate        <= '0;
    end else if (load) begin
      accumulator <= load_phase;
      rate        <= load_rate;
    end else if (advance) begin
      accumulator <= {high_next, low_next};
    end
  end

  // The lower half of the phase output is a second copy of the
  // accumulator's, so the table, the write-back and the capture at the mark
  // load the copy and leave the add with short nets. The keep attributes
  // stop synthesis from merging the two.
  logic [31:0] low_copy;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_copy <= '0;
    end else if (load) begin
      low_copy <= load_phase[31:0];
    end else if (advance) begin
      low_copy <= low_next;
    end
  end

  assign phase = {accumulator[63:32], low_copy};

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
