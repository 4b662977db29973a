// Replica shift register, lag accumulators and the epoch and end-of-block dump sets.
module correlator #(
  parameter int LAGS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // REPLICA
  input  logic                   load,
  input  logic [63:0]            load_replica,
  input  logic [1:0]             load_spacing,
  input  logic                   issue,
  input  logic                   chip,
  output logic [63:0]            replica,

  // MIXING STAGE INPUTS
  input  logic                   valid_s1,
  input  logic                   first_s1,
  input  logic                   mark_s1,
  input  logic                   last_s1,
  input  logic [7:0]             sample_s1,
  input  logic signed [2:0]      cos_s1,
  input  logic signed [2:0]      sin_s1,

  // DUMP SETS
  output logic [LAGS-1:0][11:0]  end_dump_i,
  output logic [LAGS-1:0][11:0]  end_dump_q,
  output logic [3:0][11:0]       epoch_dump_i,   // noise, early, prompt, late
  output logic [3:0][11:0]       epoch_dump_q
);

  localparam int GROUPS = (LAGS + 3) / 4;

  function automatic int epoch_lag(input int index);
    case (index)
      0:       epoch_lag = 0;
      1:       epoch_lag = LAGS / 2 - 1;
      2:       epoch_lag = LAGS / 2;
      default: epoch_lag = LAGS / 2 + 1;
    endcase
  endfunction

  function automatic int tap_index(input int lag, input int spacing);
    tap_index = lag * spacing > 63 ? 63 : lag * spacing;
  endfunction

  // REPLICA SHIFT REGISTER
  logic [1:0] spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica <= '0;
      spacing <= '0;
    end else if (load) begin
      replica <= load_replica;
      spacing <= load_spacing;
    end else if (issue) begin
      replica <= {replica[62:0], chip};
    end
  end

  // MIXING AND TAPS
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic signed [5:0] mix_i;
  logic signed [5:0] mix_q;
  logic [LAGS-1:0]   taps;

  assign sample_i = sample_s1[7:4];
  assign sample_q = sample_s1[3:0];

  assign mix_i = 6'(sample_i) * 6'(cos_s1) + 6'(sample_q) * 6'(sin_s1);
  assign mix_q = 6'(sample_q) * 6'(cos_s1) - 6'(sample_i) * 6'(sin_s1);

  for (genvar k = 0; k < LAGS; k++) begin : gen_tap
    always_comb begin
      case (spacing)
        2'd0:    taps[k] = replica[tap_index(k, 1)];
        2'd1:    taps[k] = replica[tap_index(k, 2)];
        2'd2:    taps[k] = replica[tap_index(k, 3)];
        default: taps[k] = replica[tap_index(k, 4)];
      endcase
    end
  end

  logic signed [5:0] mix_i_s2;
  logic signed [5:0] mix_q_s2;
  logic signed [5:0] negated_i_s2;
  logic signed [5:0] negated_q_s2;
  logic [LAGS-1:0]   taps_s2;

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      mix_i_s2     <= mix_i;
      mix_q_s2     <= mix_q;
      negated_i_s2 <= -mix_i;
      negated_q_s2 <= -mix_q;
      taps_s2      <= taps;
    end
  end

  // ACCUMULATOR CONTROL
  // Each group of four lags has its own copy of the control flops to bound
  // their fan-out, and the keep attribute stops synthesis from merging them.
  logic [GROUPS-1:0] valid_s2;
  logic [GROUPS-1:0] clear_s2;
  logic [GROUPS-1:0] mark_s2;
  logic [GROUPS-1:0] last_s2;
  logic              mark_first_s2;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_s2[g] <= 1'b0;
        clear_s2[g] <= 1'b0;
        mark_s2[g]  <= 1'b0;
        last_s2[g]  <= 1'b0;
      end else begin
        valid_s2[g] <= valid_s1;
        clear_s2[g] <= first_s1 | mark_s1;
        mark_s2[g]  <= mark_s1;
        last_s2[g]  <= last_s1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_first_s2 <= 1'b0;
    end else begin
      mark_first_s2 <= mark_s1 & first_s1;
    end
  end

  // ACCUMULATORS
  logic signed [11:0] acc_i [LAGS];
  logic signed [11:0] acc_q [LAGS];

  for (genvar k = 0; k < LAGS; k++) begin : gen_lag
    logic signed [5:0]  product_i;
    logic signed [5:0]  product_q;
    logic signed [11:0] sum_i;
    logic signed [11:0] sum_q;

    assign product_i = taps_s2[k] ? negated_i_s2 : mix_i_s2;
    assign product_q = taps_s2[k] ? negated_q_s2 : mix_q_s2;

    assign sum_i = (clear_s2[k / 4] ? 12'sd0 : acc_i[k]) + 12'(product_i);
    assign sum_q = (clear_s2[k / 4] ? 12'sd0 : acc_q[k]) + 12'(product_q);

    always_ff @(posedge clk) begin
      if (valid_s2[k / 4]) begin
        acc_i[k] <= sum_i;
        acc_q[k] <= sum_q;
      end
    end

    always_ff @(posedge clk) begin
      if (last_s2[k / 4]) begin
        end_dump_i[k] <= sum_i;
        end_dump_q[k] <= sum_q;
      end
    end
  end

  // EPOCH DUMP
  // Only the noise, early, prompt and late lags are kept at a mark, because
  // the closing sums of the other lags are never used.
  for (genvar j = 0; j < 4; j++) begin : gen_epoch
    always_ff @(posedge clk) begin
      if (mark_s2[epoch_lag(j) / 4]) begin
        epoch_dump_i[j] <= mark_first_s2 ? 12'd0 : acc_i[epoch_lag(j)];
        epoch_dump_q[j] <= mark_first_s2 ? 12'd0 : acc_q[epoch_lag(j)];
      end
    end
  end

endmodule
