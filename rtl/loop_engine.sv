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

  always_ff @(posedge clk) begin
    if (state == WAIT && held) begin
      slot <= held_slot;
      epoch <= held_epoch;
      carrier_phase <= held_carrier_phase;
      code_phase <= held_code_phase;
      prompt <= {held_prompt_q, held_prompt_i};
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

  // SHARED ADDER AND SHIFTER
  // Every sum of the job goes through one 35-bit adder, one step at a time.
  logic signed [34:0] alu_a;
  logic signed [34:0] alu_b;
  logic signed [34:0] b_source;
  logic               alu_invert;
  logic signed [34:0] alu_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic        [35:0] alu_wide;           // bit 0 only carries in
  // verilator lint_on UNUSEDSIGNAL
  logic signed [34:0] shift_in;
  logic signed [34:0] shift_out;
  logic signed [34:0] accumulator;
  logic signed [34:0] term_in;
  logic               term_double;
  logic               term_subtract;
  logic signed [35:0] product;

  // The carry enters below bit 0, so the sum takes a single adder.
  assign alu_wide = {alu_a, 1'b1} + {alu_b, alu_invert};
  assign alu_sum = alu_wide[35:1];
  assign shift_out = shift_in >>> disc_shift;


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

  // OPERAND SELECTION
  // Every subtraction inverts the b operand and carries in a one.
  always_comb begin
    alu_a = accumulator;
    b_source = 35'(product);
    alu_invert = 1'b0;
    term_in = 35'(signed'(held_early_i));
    term_double = 1'b0;
    term_subtract = 1'b0;
    shift_in = 35'(signed'(held_prompt_i));
    if (state == DERIVE) begin
      case (step[2:0])
        3'd0: alu_a = 35'sd0;
        3'd1: begin
          term_in = 35'(signed'(held_early_q));
          shift_in = 35'(signed'(held_prompt_q));
        end
        3'd2: begin
          term_in = 35'(signed'(held_late_i));
          term_subtract = 1'b1;
        end
        3'd3: begin
          term_in = 35'(signed'(held_late_q));
          term_subtract = 1'b1;
        end
        3'd4: begin
          alu_a = 35'sd0;
          term_in = 35'(signed'(held_prompt_i));
          shift_in = accumulator;
        end
        3'd5: term_in = 35'(signed'(held_prompt_q));
        3'd6: begin
          term_in = 35'(signed'(held_noise_i));
          term_double = 1'b1;
          term_subtract = 1'b1;
        end
        default: begin
          term_in = 35'(signed'(held_noise_q));
          term_double = 1'b1;
          term_subtract = 1'b1;
        end
      endcase
      // An envelope term is |x| or 2|x|, added or subtracted, formed as
      // (x ^ invert) + invert with the sign of x deciding the inversion.
      b_source = term_double ? (term_in <<< 1) : term_in;
      alu_invert = term_in[34] ^ term_subtract;
    end else begin
      case (step)
        5'd3,
        5'd5,
        5'd10,
        5'd12: alu_a = 35'sd0;
        5'd6: alu_invert = 1'b1;
        5'd7: begin
          alu_a = dot_negative ? 35'sd0 : accumulator;
          b_source = dot_negative ? accumulator : 35'sd0;
          alu_invert = dot_negative;
        end
        5'd8,
        5'd13: alu_a = 35'(rate_step);
        5'd9,
        5'd14: alu_a = 35'(frequency);
        5'd11: alu_a = 35'(delay);
        5'd15: begin
          alu_a = 35'(frequency);
          b_source = 35'(rate_step);
        end
        5'd16: begin
          alu_a = 35'(carrier_loop);
          b_source = 35'(frequency);
        end
        5'd17: begin
          alu_a = 35'(signed'(model[31:0]));
          b_source = 35'(signed'(carrier_loop));
          alu_invert = 1'b1;
        end
        5'd18: begin
          alu_a = 35'(code_loop);
          b_source = 35'(delay);
        end
        5'd20: begin
          alu_a = {3'd0, model[63:32]};
          b_source = {3'd0, code_loop};
          alu_invert = 1'b1;
        end
        5'd21: begin
          alu_a = 35'(carrier_loop);
          b_source = 35'(product >>> 16);
        end
        5'd24: begin
          alu_a = 35'(code_loop);
          b_source = 35'(product >>> 16);
        end
        5'd22: begin
          alu_a = (rate_mode == OPEN) ? 35'(model[31:0]) : 35'(carrier_loop);
          b_source = (rate_mode == OPEN) ? 35'sd0 : 35'(product);
        end
        5'd25: begin
          alu_a = (rate_mode == OPEN) ? 35'(model[63:32]) : 35'(code_loop);
          b_source = (rate_mode == OPEN) ? 35'sd0 : 35'(product);
        end
        default: ;
      endcase
    end
  end

  assign alu_b = b_source ^ {35{alu_invert}};

  // DERIVE STEPS
  always_ff @(posedge clk) begin
    if (state == DERIVE) begin
      case (step[2:0])
        3'd0: prompt_i_scaled <= saturate16(shift_out);
        3'd1: prompt_q_scaled <= saturate16(shift_out);
        3'd4: delay_error <= saturate16(shift_out);
        3'd5: begin
          phase_error <= prompt_i_scaled[15] ? saturate16(35'(negated_q)) : prompt_q_scaled;
          lock_ratio <= {1'b0, magnitude16(prompt_i_scaled)} >= {magnitude16(prompt_q_scaled), 1'b0};
          lock_level <= magnitude16(prompt_i_scaled) >= {1'b0, lock_min};
        end
        default: ;
      endcase
    end
    if (state == READ && step == 5'd0) begin
      lock_envelope <= !accumulator[34];
    end
  end

  // LOOP STEPS
  // Products return three cycles after issue, so each sum below takes the
  // product issued three steps earlier.
  always_ff @(posedge clk) begin
    if (mem_rvalid && reads_returned[1:0] == 2'd0) begin
      rate_step <= mem_rdata[63:32];
      frequency <= mem_rdata[31:0];
    end
    if (mem_rvalid && reads_returned[1:0] == 2'd1) begin
      delay <= mem_rdata[31:0];
    end
    if (state == DERIVE) begin
      accumulator <= alu_sum;
    end
    if (state == MATH) begin
      case (step)
        5'd3,
        5'd4,
        5'd6,
        5'd17,
        5'd20: accumulator <= (step == 5'd17 || step == 5'd20) ? saturate32(alu_sum) : alu_sum;
        5'd5: begin
          dot_negative <= accumulator[34];
          accumulator <= alu_sum;
        end
        5'd7: frequency_error <= saturate16(alu_sum >>> 7);
        5'd8,
        5'd13: rate_step <= alu_sum[31:0];
        5'd9,
        5'd14,
        5'd15: frequency <= alu_sum[31:0];
        5'd10,
        5'd16,
        5'd21,
        5'd22: carrier_loop <= alu_sum[31:0];
        5'd11: delay <= alu_sum[31:0];
        5'd12,
        5'd18,
        5'd24,
        5'd25: code_loop <= alu_sum[31:0];
        default: ;
      endcase
    end
  end

  // MULTIPLIER SCHEDULE
  logic               issue;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;

  always_comb begin
    issue = state == MATH;
    operand_a = 18'(prompt_i_scaled);
    operand_b = 18'(previous_i);
    case (step)
      5'd0: ;
      5'd1: begin
        operand_a = 18'(prompt_q_scaled);
        operand_b = 18'(previous_q);
      end
      5'd2: begin
        operand_a = 18'(prompt_q_scaled);
        operand_b = 18'(previous_i);
      end
      5'd3: operand_b = 18'(previous_q);
      5'd5: begin
        operand_a = 18'($signed(gain_k3));
        operand_b = 18'(phase_error);
      end
      5'd6: begin
        operand_a = 18'($signed(gain_k2));
        operand_b = 18'(phase_error);
      end
      5'd7: begin
        operand_a = 18'($signed(gain_k1));
        operand_b = 18'(phase_error);
      end
      5'd8: begin
        operand_a = 18'($signed(gain_kd2));
        operand_b = 18'(delay_error);
      end
      5'd9: begin
        operand_a = 18'($signed(gain_kd1));
        operand_b = 18'(delay_error);
      end
      5'd10: begin
        operand_a = 18'($signed(gain_kf2));
        operand_b = 18'(frequency_error);
      end
      5'd11: begin
        operand_a = 18'($signed(gain_kf1));
        operand_b = 18'(frequency_error);
      end
      // Blend: the 32-bit difference is taken as a signed high half and an
      // unsigned low half, each times the 16-bit weight.
      5'd18,
      5'd21: begin
        operand_a = {2'b00, accumulator[15:0]};
        operand_b = $signed(blend_weight);
      end
      5'd19,
      5'd22: begin
        operand_a = 18'($signed(accumulator[31:16]));
        operand_b = $signed(blend_weight);
      end
      default: issue = 1'b0;
    endcase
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
  logic [1:0]  status_mode;
  logic [1:0]  status_command;
  logic [3:0]  status_lock_count;
  logic        status_locked;
  logic [4:0]  status_history;
  logic        status_gap;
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

  assign status_mode = status_word[1:0];
  assign status_command = status_word[4:3];
  assign status_lock_count = status_word[8:5];
  assign status_locked = status_word[9];
  assign status_history = status_word[14:10];
  assign status_gap = status_word[15];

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

  assign status_claim = state == DECIDE;
  assign closing = state == MATH || state == WRITE;
  assign status_slot = slot;
  assign status_write = state == DECIDE && status_mode != IDLE;
  assign write_mode = mode_next;
  assign write_lock_count = count_next;
  assign write_locked = locked_next;
  assign write_history = history_next;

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
      record_gap <= status_gap;
      record_locked <= locked_next;
      record_first <= status_first;
      record_history <= status_history;
      blend <= blend_next;
      blend_weight <= (rate_next == BLEND) ? {2'b00, blend_next} : 18'd0;
      writes_needed <= (status_mode == OPEN) ? 2'd1 : 2'd3;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      step <= 5'd0;
      writes_issued <= 2'd0;
    end else begin
      case (state)
        WAIT: begin
          step <= 5'd0;
          writes_issued <= 2'd0;
          if (held) begin
            state <= DERIVE;
          end
        end
        DERIVE: begin
          step <= step + 5'd1;
          if (step == 5'd7) begin
            state <= READ;
            step <= 5'd0;
          end
        end
        READ: begin
          step <= 5'd1;
          if (reads_returned == 3'd4) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          step <= 5'd0;
          if (status_mode == IDLE) begin
            state <= WAIT;
          end else begin
            state <= MATH;
          end
        end
        MATH: begin
          step <= step + 5'd1;
          if (step == 5'd25) begin
            state <= WRITE;
            step <= 5'd0;
          end
        end
        WRITE: begin
          if (mem_req && mem_grant) begin
            writes_issued <= writes_issued + 2'd1;
          end
          if (writes_issued == writes_needed || (writes_issued + 2'd1 == writes_needed && mem_grant)) begin
            state <= RECORD;
          end
        end
        default: begin
          step <= step + 5'd1;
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

  assign busy = state != WAIT || held;

endmodule
