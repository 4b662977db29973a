// Signed 18 x 18 multiplier in three pipeline stages: operands, Booth rows with a carry-save tree, final add.
module loop_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [17:0] operand_a,
  input  logic signed [17:0] operand_b,
  output logic signed [35:0] product
);

  logic               valid_1;
  logic               valid_2;
  logic signed [17:0] a_1;
  logic signed [17:0] b_1;
  logic        [35:0] sum_2;
  logic        [35:0] carry_2;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
    end
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (issue) begin
      a_1 <= operand_a;
      b_1 <= operand_b;
    end
  end

  // BOOTH ROWS
  // Radix-4 digits of b select 0, a or 2a, inverted for a negative digit.
  // The +1 that completes each negation goes into a separate word.
  logic [35:0] row [9];
  logic [35:0] negation;
  logic [18:0] b_extended;

  assign b_extended = {b_1, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_row
    logic        [2:0]  digit;
    logic               single;
    logic               double;
    logic signed [35:0] magnitude;

    assign digit = b_extended[2 * i +: 3];
    assign single = digit[0] ^ digit[1];
    assign double = (digit == 3'b011) || (digit == 3'b100);
    assign magnitude = single ? 36'(a_1) : double ? (36'(a_1) <<< 1) : 36'sd0;
    assign row[i] = (digit[2] ? ~magnitude : magnitude) << (2 * i);
    assign negation[2 * i] = digit[2];
    assign negation[2 * i + 1] = 1'b0;
  end

  assign negation[35:18] = '0;

  // CARRY-SAVE TREE
  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [34:0] majority;
    majority = (x[34:0] & y[34:0]) | (x[34:0] & z[34:0]) | (y[34:0] & z[34:0]);
    return {majority, 1'b0, x ^ y ^ z};
  endfunction

  logic [71:0] level_1a;
  logic [71:0] level_1b;
  logic [71:0] level_1c;
  logic [71:0] level_2a;
  logic [71:0] level_2b;
  logic [71:0] level_3;
  logic [71:0] level_4;
  logic [71:0] level_5;

  assign level_1a = compress(row[0], row[1], row[2]);
  assign level_1b = compress(row[3], row[4], row[5]);
  assign level_1c = compress(row[6], row[7], row[8]);
  assign level_2a = compress(level_1a[35:0], level_1a[71:36], level_1b[35:0]);
  assign level_2b = compress(level_1b[71:36], level_1c[35:0], level_1c[71:36]);
  assign level_3 = compress(level_2a[35:0], level_2a[71:36], level_2b[35:0]);
  assign level_4 = compress(level_3[35:0], level_3[71:36], level_2b[71:36]);
  assign level_5 = compress(level_4[35:0], level_4[71:36], negation);

  always_ff @(posedge clk) begin
    if (valid_1) begin
      sum_2 <= level_5[35:0];
      carry_2 <= level_5[71:36];
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    if (valid_2) begin
      product <= sum_2 + carry_2;
    end
  end

endmodule
