// Discriminators, carrier and delay loops, lock monitor and blend, once per slot and epoch.
module loop_engine (
  input  logic        clk,
  input  logic        rst_n,

  // CLOSING SUMS
  input  logic        job_valid,
  input  logic [4:0]  job_slot,
  input  logic [23:0] job_epoch,
  input  logic [31:0] job_early_i,
  input  logic [31:0] job_early_q,
  input  logic [31:0] job_prompt_i,
  input  logic [31:0] job_prompt_q,
  input  logic [31:0] job_late_i,
  input  logic [31:0] job_late_q,
  input  logic [31:0] job_noise_i,
  input  logic [31:0] job_noise_q,
  input  logic [63:0] job_carrier_phase,
  input  logic [63:0] job_code_phase,
  output logic        busy,

  // SETTINGS
  input  logic [15:0] gain_k1,
  input  logic [15:0] gain_k2,
  input  logic [15:0] gain_k3,
  input  logic [15:0] gain_kf1,
  input  logic [15:0] gain_kf2,
  input  logic [15:0] gain_kd1,
  input  logic [15:0] gain_kd2,
  input  logic [4:0]  disc_shift,
  input  logic [15:0] lock_min,

  // SLOT STATUS
  output logic        status_claim,      // status_word shows this slot
  output logic        status_claim_next, // status_claim in the next cycle
  output logic [4:0]  status_slot,
  output logic        closing,           // words of status_slot not yet written
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] status_word,       // SLOT_STATUS layout, start pending unused
  // verilator lint_on UNUSEDSIGNAL
  input  logic        status_first,
  output logic        status_write,
  output logic [1:0]  write_mode,
  output logic [3:0]  write_lock_count,
  output logic        write_locked,
  output logic [4:0]  write_history,

  // STATE MEMORY
  output logic        mem_req,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_grant,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,

  // RECORD
  output logic        record_valid,
  output logic [63:0] record_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CLOSED = 2'd1;
  localparam logic [1:0] BLEND = 2'd2;
  localparam logic [1:0] OPEN = 2'd3;
  localparam logic [1:0] HAND_OVER = 2'd2;
  localparam logic [1:0] STOP = 2'd3;

  typedef enum logic [2:0] {
    WAIT,
    DERIVE,
    READ,
    CLAIM,
    DECIDE,
    MATH,
    WRITE,
    RECORD
  } state_t;

  state_t     state;
  logic [4:0] step;

  // HELD JOB
  // A second job can arrive while one runs, so the lane's sums wait here
  // until the envelopes have been taken from them.
  logic        held;
  logic        release_job;
  logic [4:0]  held_slot;
  logic [23:0] held_epoch;
  logic [31:0] held_early_i;
  logic [31:0] held_early_q;
  logic [31:0] held_prompt_i;
  logic [31:0] held_prompt_q;
  logic [31:0] held_late_i;
  logic [31:0] held_late_q;
  logic [31:0] held_noise_i;
  logic [31:0] held_noise_q;
  logic [63:0] held_carrier_phase;
  logic [63:0] held_code_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (job_valid) begin
      held <= 1'b1;
    end else if (release_job) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      held_slot <= job_slot;
      held_epoch <= job_epoch;
      held_early_i <= job_early_i;
      held_early_q <= job_early_q;
      held_prompt_i <= job_prompt_i;
      held_prompt_q <= job_prompt_q;
      held_late_i <= job_late_i;
      held_late_q <= job_late_q;
      held_noise_i <= job_noise_i;
      held_noise_q <= job_noise_q;
      held_carrier_phase <= job_carrier_phase;
      held_code_phase <= job_code_phase;
    end
  end

  // RECORD FIELDS OF THE RUNNING JOB
  logic [4:0]  slot;
  logic [23:0] epoch;
  logic [63:0] carrier_phase;
  logic [63:0] code_phase;
  logic [63:0] prompt;
  logic [4:0]  job_shift;                // DISC_SHIFT of the whole job

  always_ff @(posedge clk) begin
    if (state == WAIT && held) begin
      slot <= held_slot;
      epoch <= held_epoch;
      carrier_phase <= held_carrier_phase;
      code_phase <= held_code_phase;
      prompt <= {held_prompt_q, held_prompt_i};
      job_shift <= disc_shift;
    end
  end

  // STATE WORDS
  // Reads go out in the order 8s+5, 8s+6, 8s+7, 216+s and return in order.
  logic [2:0]         reads_issued;
  logic [2:0]         reads_returned;
  logic [1:0]         writes_issued;
  logic [1:0]         writes_needed;
  logic [31:0]        rate_step;          // frequency rate
  logic [31:0]        frequency;
  logic [31:0]        delay;
  logic [31:0]        carrier_loop;       // K1 term, loop rate, then applied rate
  logic [31:0]        code_loop;          // KD1 term, loop rate, then applied rate
  logic [15:0]        blend_old;
  logic signed [7:0]  previous_i;
  logic signed [7:0]  previous_q;
  logic [63:0]        model;
  logic [40:0]        handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_issued <= 3'd0;
      reads_returned <= 3'd0;
    end else if (state == WAIT) begin
      reads_issued <= 3'd0;
      reads_returned <= 3'd0;
    end else begin
      if (mem_req && !mem_write && mem_grant) begin
        reads_issued <= reads_issued + 3'd1;
      end
      if (mem_rvalid) begin
        reads_returned <= reads_returned + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rvalid && reads_returned[1:0] == 2'd1) begin
      blend_old <= mem_rdata[47:32];
      previous_i <= mem_rdata[55:48];
      previous_q <= mem_rdata[63:56];
    end
    if (mem_rvalid && reads_returned[1:0] == 2'd2) begin
      model <= mem_rdata;
    end
    if (mem_rvalid && reads_returned[1:0] == 2'd3) begin
      handover <= mem_rdata[40:0];
    end
  end

  // SHARED ADDER
  // Every sum of the job goes through one 35-bit adder, one step at a time.
  // Its operand selects and write enables are decoded one step ahead into
  // registers, with a copy of each select for every 7 bits of the datapath.
  localparam int COPIES = 5;

  typedef struct packed {
    logic a_accumulator;
    logic a_rate_step;
    logic a_frequency;
    logic a_delay;
    logic a_carrier;
    logic a_code;
    logic a_model_carrier;
    logic a_model_code;
    logic b_term;
    logic b_product;
    logic b_product_high;
    logic b_rate_step;
    logic b_frequency;
    logic b_delay;
    logic b_carrier;
    logic b_code;
    logic b_accumulator;
    logic invert;
  } select_t;

  typedef struct packed {
    logic accumulator;
    logic dot;
    logic frequency_error;
    logic rate_step;
    logic frequency;
    logic carrier;
    logic delay;
    logic code;
  } write_t;

  select_t            select_next;
  write_t             write_next;
  select_t [COPIES-1:0] select;
  write_t             write_enable;
  logic signed [34:0] alu_a;
  logic signed [34:0] alu_b;
  logic               alu_carry;
  logic signed [34:0] alu_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic        [35:0] alu_wide;           // bit 0 only carries in
  // verilator lint_on UNUSEDSIGNAL
  logic signed [34:0] accumulator;
  logic signed [35:0] product;
  logic signed [34:0] product_high;

  // Envelope term of the next derive step
  logic signed [34:0] term;
  logic               term_invert;
  logic signed [34:0] term_next;
  logic               term_invert_next;

  function automatic logic signed [15:0] saturate16(input logic signed [34:0] value);
    if (value[34:15] != {20{value[34]}}) begin
      return value[34] ? 16'sh8000 : 16'sh7FFF;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [34:0] saturate32(input logic signed [34:0] value);
    if (value[34:31] != {4{value[34]}}) begin
      return value[34] ? -35'sh0_8000_0000 : 35'sh0_7FFF_FFFF;
    end
    return value;
  endfunction

  function automatic logic [16:0] magnitude16(input logic signed [15:0] value);
    return value[15] ? 17'(-17'(value)) : 17'(value);
  endfunction

  // DISCRIMINATOR OUTPUTS
  logic signed [15:0] prompt_i_scaled;        // ips
  logic signed [15:0] prompt_q_scaled;        // qps
  logic signed [15:0] phase_error;            // ep
  logic signed [15:0] delay_error;            // ed
  logic signed [15:0] frequency_error;        // ef
  logic signed [27:0] frequency_cross;        // ef before saturation
  logic signed [31:0] difference;             // model - loop, saturated
  logic               dot_negative;
  logic               lock_ratio;
  logic               lock_level;
  logic               lock_envelope;
  logic [15:0]        blend;
  logic [17:0]        blend_weight;
  logic [1:0]         record_mode;
  logic [1:0]         rate_mode;          // mode whose rate rule applies at this close
  logic signed [16:0] negated_q;

  assign negated_q = -17'(prompt_q_scaled);

  // NEXT STEP DECODE
  // DERIVE and MATH run their steps in a fixed order, so the controls of
  // the step after the current one are known here. MATH step 0 and the
  // other states use no adder. The step after the current one is kept in
  // its own register (step_plus), and the envelope term of the next derive
  // step is picked by a one-hot pointer, so no decode sits in front of the
  // wide selects.
  logic       derive_next;
  logic       math_next;
  logic [4:0] step_plus;
  logic [7:0] derive_pointer;            // envelope term of the next derive step

  always_comb begin
    derive_next = (state == WAIT) || (state == DERIVE && step != 5'd7);
    math_next = state == MATH && step != 5'd25;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derive_pointer <= 8'd1;
    end else if (state == DERIVE || (state == WAIT && held)) begin
      derive_pointer <= derive_pointer << 1;
    end else begin
      derive_pointer <= 8'd1;
    end
  end

  // Every subtraction inverts the b operand and carries in a one. An
  // envelope term is |x| or 2|x|, added or subtracted, formed as
  // (x ^ invert) + invert with the sign of x deciding the inversion.
  always_comb begin
    logic signed [34:0] source;
    logic               double;
    logic               subtract;

    source = ({35{derive_pointer[0]}} & 35'(signed'(held_early_i)))
           | ({35{derive_pointer[1]}} & 35'(signed'(held_early_q)))
           | ({35{derive_pointer[2]}} & 35'(signed'(held_late_i)))
           | ({35{derive_pointer[3]}} & 35'(signed'(held_late_q)))
           | ({35{derive_pointer[4]}} & 35'(signed'(held_prompt_i)))
           | ({35{derive_pointer[5]}} & 35'(signed'(held_prompt_q)))
           | ({35{derive_pointer[6]}} & 35'(signed'(held_noise_i)))
           | ({35{derive_pointer[7]}} & 35'(signed'(held_noise_q)));
    double = derive_pointer[6] | derive_pointer[7];
    subtract = derive_pointer[2] | derive_pointer[3] | double;
    term_next = double ? (source <<< 1) : source;
    term_invert_next = source[34] ^ subtract;
  end

  always_comb begin
    select_next = '0;
    write_next = '0;
    if (derive_next) begin
      select_next.a_accumulator = !(derive_pointer[0] | derive_pointer[4]);
      select_next.b_term = 1'b1;
      write_next.accumulator = 1'b1;
    end else if (math_next) begin
      case (step_plus)
        5'd3: begin
          select_next.b_product = 1'b1;
          write_next.accumulator = 1'b1;
        end
        5'd4: begin
          select_next.a_accumulator = 1'b1;
          select_next.b_product = 1'b1;
          write_next.accumulator = 1'b1;
        end
        5'd5: begin
          select_next.b_product = 1'b1;
          write_next.accumulator = 1'b1;
          write_next.dot = 1'b1;
        end
        5'd6: begin
          select_next.a_accumulator = 1'b1;
          select_next.b_product = 1'b1;
          select_next.invert = 1'b1;
          write_next.accumulator = 1'b1;
        end
        5'd7: begin
          select_next.a_accumulator = !dot_negative;
          select_next.b_accumulator = dot_negative;
          select_next.invert = dot_negative;
          write_next.frequency_error = 1'b1;
        end
        5'd8,
        5'd13: begin
          select_next.a_rate_step = 1'b1;
          select_next.b_product = 1'b1;
          write_next.rate_step = 1'b1;
        end
        5'd9,
        5'd14: begin
          select_next.a_frequency = 1'b1;
          select_next.b_product = 1'b1;
          write_next.frequency = 1'b1;
        end
        5'd10: begin
          select_next.b_product = 1'b1;
          write_next.carrier = 1'b1;
        end
        5'd11: begin
          select_next.a_delay = 1'b1;
          select_next.b_product = 1'b1;
          write_next.delay = 1'b1;
        end
        5'd12: begin
          select_next.b_product = 1'b1;
          write_next.code = 1'b1;
        end
        5'd15: begin
          select_next.a_frequency = 1'b1;
          select_next.b_rate_step = 1'b1;
          write_next.frequency = 1'b1;
        end
        5'd16: begin
          select_next.a_carrier = 1'b1;
          select_next.b_frequency = 1'b1;
          write_next.carrier = 1'b1;
        end
        5'd17: begin
          select_next.a_model_carrier = 1'b1;
          select_next.b_carrier = 1'b1;
          select_next.invert = 1'b1;
          write_next.accumulator = 1'b1;
        end
        5'd18: begin
          select_next.a_code = 1'b1;
          select_next.b_delay = 1'b1;
          write_next.code = 1'b1;
        end
        5'd20: begin
          select_next.a_model_code = 1'b1;
          select_next.b_code = 1'b1;
          select_next.invert = 1'b1;
          write_next.accumulator = 1'b1;
        end
        5'd21: begin
          select_next.a_carrier = 1'b1;
          select_next.b_product_high = 1'b1;
          write_next.carrier = 1'b1;
        end
        5'd22: begin
          select_next.a_model_carrier = rate_mode == OPEN;
          select_next.a_carrier = rate_mode != OPEN;
          select_next.b_product = rate_mode != OPEN;
          write_next.carrier = 1'b1;
        end
        5'd24: begin
          select_next.a_code = 1'b1;
          select_next.b_product_high = 1'b1;
          write_next.code = 1'b1;
        end
        5'd25: begin
          select_next.a_model_code = rate_mode == OPEN;
          select_next.a_code = rate_mode != OPEN;
          select_next.b_product = rate_mode != OPEN;
          write_next.code = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // CONTROL REGISTERS
  // The keep attribute stops synthesis from merging the copies.
  for (genvar c = 0; c < COPIES; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      select[c] <= select_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    term <= term_next;
    term_invert <= term_invert_next;
  end

  // OPERANDS
  // The derive steps carry in the term's own inversion, the others the
  // decoded one.
  assign product_high = 35'(product >>> 16);

  always_comb begin
    for (int i = 0; i < 35; i++) begin
      select_t bit_select;
      logic    a_bit;
      logic    b_bit;

      bit_select = select[i / 7];
      a_bit = (bit_select.a_accumulator & accumulator[i])
            | (bit_select.a_rate_step & (i < 32 ? rate_step[i % 32] : 1'b0))
            | (bit_select.a_frequency & (i < 32 ? frequency[i % 32] : 1'b0))
            | (bit_select.a_delay & (i < 32 ? delay[i % 32] : 1'b0))
            | (bit_select.a_carrier & (i < 32 ? carrier_loop[i % 32] : 1'b0))
            | (bit_select.a_code & (i < 32 ? code_loop[i % 32] : 1'b0))
            | (bit_select.a_model_carrier & model[i < 32 ? i : 31])
            | (bit_select.a_model_code & (i < 32 ? model[32 + i % 32] : 1'b0));
      b_bit = (bit_select.b_term & (term[i] ^ term_invert))
            | (bit_select.b_product & product[i])
            | (bit_select.b_product_high & product_high[i])
            | (bit_select.b_rate_step & (i < 32 ? rate_step[i % 32] : 1'b0))
            | (bit_select.b_frequency & (i < 32 ? frequency[i % 32] : 1'b0))
            | (bit_select.b_delay & (i < 32 ? delay[i % 32] : 1'b0))
            | (bit_select.b_carrier & carrier_loop[i < 32 ? i : 31])
            | (bit_select.b_code & (i < 32 ? code_loop[i % 32] : 1'b0))
            | (bit_select.b_accumulator & accumulator[i]);
      alu_a[i] = a_bit;
      alu_b[i] = b_bit ^ bit_select.invert;
    end
  end

  assign alu_carry = select[0].invert | (select[0].b_term & term_invert);

  // The carry enters below bit 0, so the sum takes a single adder.
  assign alu_wide = {alu_a, 1'b1} + {alu_b, alu_carry};
  assign alu_sum = alu_wide[35:1];

  // SCALING SHIFT
  // The shift by DISC_SHIFT and the saturation take one step each. The
  // shift of step 0, 1 or 4 is scaled in the step after it.
  logic               shift_prompt_i;
  logic               shift_prompt_q;
  logic               shift_envelope;
  logic               scale_prompt_i;
  logic               scale_prompt_q;
  logic               scale_envelope;
  logic signed [34:0] shift_in;
  logic signed [34:0] shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_prompt_i <= 1'b0;
      shift_prompt_q <= 1'b0;
      shift_envelope <= 1'b0;
      scale_prompt_i <= 1'b0;
      scale_prompt_q <= 1'b0;
      scale_envelope <= 1'b0;
    end else begin
      shift_prompt_i <= derive_next && derive_pointer[0];
      shift_prompt_q <= derive_next && derive_pointer[1];
      shift_envelope <= derive_next && derive_pointer[4];
      scale_prompt_i <= shift_prompt_i;
      scale_prompt_q <= shift_prompt_q;
      scale_envelope <= shift_envelope;
    end
  end

  always_comb begin
    shift_in = accumulator;
    if (shift_prompt_i) begin
      shift_in = 35'(signed'(held_prompt_i));
    end else if (shift_prompt_q) begin
      shift_in = 35'(signed'(held_prompt_q));
    end
  end

  always_ff @(posedge clk) begin
    if (shift_prompt_i || shift_prompt_q || shift_envelope) begin
      shifted <= shift_in >>> job_shift;
    end
  end

  // DERIVE STEPS
  always_ff @(posedge clk) begin
    if (scale_prompt_i) begin
      prompt_i_scaled <= saturate16(shifted);
    end
    if (scale_prompt_q) begin
      prompt_q_scaled <= saturate16(shifted);
    end
    if (scale_envelope) begin
      delay_error <= saturate16(shifted);
    end
    if (state == DERIVE && step[2:0] == 3'd5) begin
      phase_error <= prompt_i_scaled[15] ? saturate16(35'(negated_q)) : prompt_q_scaled;
      lock_ratio <= {1'b0, magnitude16(prompt_i_scaled)} >= {magnitude16(prompt_q_scaled), 1'b0};
      lock_level <= magnitude16(prompt_i_scaled) >= {1'b0, lock_min};
    end
    if (state == READ && step == 5'd0) begin
      lock_envelope <= !accumulator[34];
    end
  end

  // LOOP STEPS
  // Products return three cycles after issue, so each sum takes the product
  // issued three steps earlier.
  always_ff @(posedge clk) begin
    if (write_enable.accumulator) begin
      accumulator <= alu_sum;
    end
    if (write_enable.dot) begin
      dot_negative <= accumulator[34];
    end
    if (write_enable.frequency_error) begin
      frequency_cross <= alu_sum[34:7];
    end
    if (mem_rvalid && reads_returned[1:0] == 2'd0) begin
      rate_step <= mem_rdata[63:32];
      frequency <= mem_rdata[31:0];
    end
    if (mem_rvalid && reads_returned[1:0] == 2'd1) begin
      delay <= mem_rdata[31:0];
    end
    if (write_enable.rate_step) begin
      rate_step <= alu_sum[31:0];
    end
    if (write_enable.frequency) begin
      frequency <= alu_sum[31:0];
    end
    if (write_enable.carrier) begin
      carrier_loop <= alu_sum[31:0];
    end
    if (write_enable.delay) begin
      delay <= alu_sum[31:0];
    end
    if (write_enable.code) begin
      code_loop <= alu_sum[31:0];
    end
  end

  // SATURATION AT THE MULTIPLIER
  // The frequency error and the blend difference are saturated where the
  // multiplier takes them, which keeps the saturation off the adder path.
  assign frequency_error = saturate16(35'(frequency_cross));
  assign difference = 32'(saturate32(accumulator));

  // MULTIPLIER SCHEDULE
  // The issue and the operand selects are decoded one step ahead too, from
  // DECIDE for MATH step 0.
  typedef struct packed {
    logic a_prompt_i;
    logic a_prompt_q;
    logic a_k1;
    logic a_k2;
    logic a_k3;
    logic a_kd1;
    logic a_kd2;
    logic a_kf1;
    logic a_kf2;
    logic a_difference_low;
    logic a_difference_high;
    logic b_previous_i;
    logic b_previous_q;
    logic b_phase_error;
    logic b_delay_error;
    logic b_frequency_error;
    logic b_blend_weight;
  } operand_select_t;

  logic               multiply_next;
  logic [4:0]         multiply_step;
  logic               issue_next;
  logic [1:0]         status_mode;
  operand_select_t    operand_next;
  logic               issue;
  operand_select_t    operand_select;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;

  assign multiply_next = (state == DECIDE && status_mode != IDLE) || math_next;
  assign multiply_step = (state == DECIDE) ? 5'd0 : step_plus;

  always_comb begin
    issue_next = multiply_next;
    operand_next = '0;
    case (multiply_step)
      5'd0: begin
        operand_next.a_prompt_i = 1'b1;
        operand_next.b_previous_i = 1'b1;
      end
      5'd1: begin
        operand_next.a_prompt_q = 1'b1;
        operand_next.b_previous_q = 1'b1;
      end
      5'd2: begin
        operand_next.a_prompt_q = 1'b1;
        operand_next.b_previous_i = 1'b1;
      end
      5'd3: begin
        operand_next.a_prompt_i = 1'b1;
        operand_next.b_previous_q = 1'b1;
      end
      5'd5: begin
        operand_next.a_k3 = 1'b1;
        operand_next.b_phase_error = 1'b1;
      end
      5'd6: begin
        operand_next.a_k2 = 1'b1;
        operand_next.b_phase_error = 1'b1;
      end
      5'd7: begin
        operand_next.a_k1 = 1'b1;
        operand_next.b_phase_error = 1'b1;
      end
      5'd8: begin
        operand_next.a_kd2 = 1'b1;
        operand_next.b_delay_error = 1'b1;
      end
      5'd9: begin
        operand_next.a_kd1 = 1'b1;
        operand_next.b_delay_error = 1'b1;
      end
      5'd10: begin
        operand_next.a_kf2 = 1'b1;
        operand_next.b_frequency_error = 1'b1;
      end
      5'd11: begin
        operand_next.a_kf1 = 1'b1;
        operand_next.b_frequency_error = 1'b1;
      end
      // Blend: the 32-bit difference is taken as a signed high half and an
      // unsigned low half, each times the 16-bit weight.
      5'd18,
      5'd21: begin
        operand_next.a_difference_low = 1'b1;
        operand_next.b_blend_weight = 1'b1;
      end
      5'd19,
      5'd22: begin
        operand_next.a_difference_high = 1'b1;
        operand_next.b_blend_weight = 1'b1;
      end
      default: issue_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      operand_select <= '0;
    end else begin
      issue <= issue_next;
      operand_select <= issue_next ? operand_next : '0;
    end
  end

  always_comb begin
    operand_a = ({18{operand_select.a_prompt_i}} & 18'(prompt_i_scaled))
              | ({18{operand_select.a_prompt_q}} & 18'(prompt_q_scaled))
              | ({18{operand_select.a_k1}} & 18'($signed(gain_k1)))
              | ({18{operand_select.a_k2}} & 18'($signed(gain_k2)))
              | ({18{operand_select.a_k3}} & 18'($signed(gain_k3)))
              | ({18{operand_select.a_kd1}} & 18'($signed(gain_kd1)))
              | ({18{operand_select.a_kd2}} & 18'($signed(gain_kd2)))
              | ({18{operand_select.a_kf1}} & 18'($signed(gain_kf1)))
              | ({18{operand_select.a_kf2}} & 18'($signed(gain_kf2)))
              | ({18{operand_select.a_difference_low}} & {2'b00, difference[15:0]})
              | ({18{operand_select.a_difference_high}} & 18'($signed(difference[31:16])));
    operand_b = ({18{operand_select.b_previous_i}} & 18'(previous_i))
              | ({18{operand_select.b_previous_q}} & 18'(previous_q))
              | ({18{operand_select.b_phase_error}} & 18'(phase_error))
              | ({18{operand_select.b_delay_error}} & 18'(delay_error))
              | ({18{operand_select.b_frequency_error}} & 18'(frequency_error))
              | ({18{operand_select.b_blend_weight}} & $signed(blend_weight));
  end

  loop_multiplier u_multiplier (
    .clk      (clk),
    .rst_n    (rst_n),
    .issue    (issue),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .product  (product)
  );

  // MODE DECISION
  // The slot's status is taken into a register in CLAIM, decided on in
  // DECIDE and written back in the first MATH step. The status view stays
  // claimed for all three cycles, so no register command or SLOT_STATUS
  // read comes between.
  logic        first_held;
  logic [1:0]  status_command;
  logic [3:0]  status_lock_count;
  logic        status_locked;
  logic [4:0]  status_history;
  logic        lock_pass;
  logic [3:0]  count_next;
  logic        locked_next;
  logic        lock_lost;
  logic        stopping;
  logic        scheduled;
  logic        to_blend;
  logic [16:0] blend_sum;
  logic [1:0]  mode_next;
  logic [15:0] blend_next;
  logic [4:0]  history_next;

  always_ff @(posedge clk) begin
    if (state == CLAIM) begin
      status_mode <= status_word[1:0];
      status_command <= status_word[4:3];
      status_lock_count <= status_word[8:5];
      status_locked <= status_word[9];
      status_history <= status_word[14:10];
      first_held <= status_first;
    end
  end

  assign lock_pass = lock_ratio && lock_envelope && lock_level;

  always_comb begin
    if (lock_pass) begin
      count_next = (status_lock_count == 4'd15) ? 4'd15 : status_lock_count + 4'd1;
    end else begin
      count_next = (status_lock_count < 4'd3) ? 4'd0 : status_lock_count - 4'd3;
    end
  end

  assign lock_lost = status_locked && count_next == 4'd0;
  assign locked_next = (count_next == 4'd15) || (status_locked && !lock_lost);
  assign stopping = status_command == STOP;
  assign scheduled = handover[24] && handover[23:0] == epoch;
  assign to_blend = status_mode == CLOSED && (status_command == HAND_OVER || scheduled || lock_lost);
  assign blend_sum = {1'b0, blend_old} + {1'b0, handover[40:25]};
  assign history_next = (status_history >= 5'd19) ? 5'd0 : status_history + 5'd1;

  always_comb begin
    mode_next = status_mode;
    blend_next = blend_old;
    if (stopping) begin
      mode_next = IDLE;
    end else if (to_blend) begin
      mode_next = BLEND;
      blend_next = 16'd0;
    end else if (status_mode == BLEND) begin
      if (blend_sum[16]) begin
        mode_next = OPEN;
        blend_next = 16'hFFFF;
      end else begin
        blend_next = blend_sum[15:0];
      end
    end
  end

  assign status_claim = state == CLAIM || state == DECIDE || (state == MATH && step == 5'd0);
  assign status_claim_next = (state == READ && reads_returned == 3'd4) || state == CLAIM || (state == DECIDE && status_mode != IDLE);
  assign closing = state == MATH || state == WRITE;
  assign status_slot = slot;
  assign status_write = state == MATH && step == 5'd0;

  // Header fields and the words to write, fixed at the decision. A stopping
  // slot still writes its words, with the rate rule of the mode it leaves.
  logic [1:0] rate_next;
  logic       record_final;
  logic       record_gap;
  logic       record_locked;
  logic       record_first;
  logic [4:0] record_history;

  assign rate_next = stopping ? status_mode : mode_next;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      record_mode <= mode_next;
      rate_mode <= rate_next;
      record_final <= stopping;
      record_locked <= locked_next;
      record_first <= first_held;
      record_history <= status_history;
      blend <= blend_next;
      blend_weight <= (rate_next == BLEND) ? {2'b00, blend_next} : 18'd0;
      writes_needed <= (status_mode == OPEN) ? 2'd1 : 2'd3;
      write_lock_count <= count_next;
      write_history <= history_next;
    end
    // The gap flag is taken in the cycle that clears it, so a bank dropped
    // during the decision is not lost.
    if (status_write) begin
      record_gap <= status_word[15];
    end
  end

  assign write_mode = record_mode;
  assign write_locked = record_locked;

  // RECORD SPACING
  // A record may start 68 cycles after the previous header at the earliest,
  // because the job length varies with the mode and the memory grants. The
  // engine stays busy while it counts, so its clock keeps running.
  logic [6:0] record_wait;
  logic       record_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_wait <= 7'd0;
      record_due <= 1'b1;
    end else if (state == RECORD && step == 5'd0) begin
      record_wait <= 7'd66;
      record_due <= 1'b0;
    end else if (!record_due) begin
      record_wait <= record_wait - 7'd1;
      record_due <= record_wait == 7'd1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      step <= 5'd0;
      step_plus <= 5'd1;
      writes_issued <= 2'd0;
    end else begin
      case (state)
        WAIT: begin
          step <= 5'd0;
          step_plus <= 5'd1;
          writes_issued <= 2'd0;
          if (held) begin
            state <= DERIVE;
          end
        end
        DERIVE: begin
          step <= step + 5'd1;
          step_plus <= step_plus + 5'd1;
          if (step == 5'd7) begin
            state <= READ;
            step <= 5'd0;
            step_plus <= 5'd1;
          end
        end
        READ: begin
          step <= 5'd1;
          step_plus <= 5'd2;
          if (reads_returned == 3'd4) begin
            state <= CLAIM;
          end
        end
        CLAIM: begin
          state <= DECIDE;
        end
        DECIDE: begin
          step <= 5'd0;
          step_plus <= 5'd1;
          if (status_mode == IDLE) begin
            state <= WAIT;
          end else begin
            state <= MATH;
          end
        end
        MATH: begin
          step <= step + 5'd1;
          step_plus <= step_plus + 5'd1;
          if (step == 5'd25) begin
            state <= WRITE;
            step <= 5'd0;
            step_plus <= 5'd1;
          end
        end
        WRITE: begin
          if (mem_req && mem_grant) begin
            writes_issued <= writes_issued + 2'd1;
          end
          if (record_due && (writes_issued == writes_needed || (writes_issued + 2'd1 == writes_needed && mem_grant))) begin
            state <= RECORD;
          end
        end
        default: begin
          step <= step + 5'd1;
          step_plus <= step_plus + 5'd1;
          if (step == 5'd3) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  assign release_job = state == DERIVE && step == 5'd7;

  // MEMORY REQUESTS
  always_comb begin
    mem_req = 1'b0;
    mem_write = 1'b0;
    mem_addr = {slot, 3'd4};
    mem_wdata = {code_loop, carrier_loop};
    if ((state == DERIVE || state == READ) && reads_issued != 3'd4) begin
      mem_req = 1'b1;
      case (reads_issued[1:0])
        2'd0: mem_addr = {slot, 3'd5};
        2'd1: mem_addr = {slot, 3'd6};
        2'd2: mem_addr = {slot, 3'd7};
        default: mem_addr = 8'd216 + {3'd0, slot};
      endcase
    end else if (state == WRITE && writes_issued != writes_needed) begin
      mem_req = 1'b1;
      mem_write = 1'b1;
      case (writes_issued)
        2'd0: ;
        2'd1: begin
          mem_addr = {slot, 3'd5};
          mem_wdata = {rate_step, frequency};
        end
        default: begin
          mem_addr = {slot, 3'd6};
          mem_wdata = {prompt_q_scaled[15:8], prompt_i_scaled[15:8], blend, delay};
        end
      endcase
    end
  end

  // RECORD OUTPUT
  // The port registers in the partition top take these words.
  assign record_valid = state == RECORD;

  always_comb begin
    case (step[1:0])
      2'd0: record_data = {8'd0, blend, epoch, record_history, record_first, record_locked, record_gap, record_final, record_mode, slot};
      2'd1: record_data = carrier_phase;
      2'd2: record_data = code_phase;
      default: record_data = prompt;
    endcase
  end

  assign busy = state != WAIT || held || !record_due;

endmodule
