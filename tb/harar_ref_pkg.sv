// Reference arithmetic of a partition, written from the specification.
package harar_ref_pkg;

  // SIZES
  localparam int LAGS = 12;                  // harar_part default
  localparam int SLOTS = 24;
  localparam int PARTS = 4;
  localparam int HISTORY = 20;
  localparam int EARLY = LAGS / 2 - 1;
  localparam int PROMPT = LAGS / 2;
  localparam int LATE = LAGS / 2 + 1;
  localparam int NOISE = 0;

  // SLOT MODES AND COMMANDS
  localparam int IDLE = 0;
  localparam int CLOSED = 1;
  localparam int BLEND = 2;
  localparam int OPEN = 3;

  localparam int CMD_START_CLOSED = 0;
  localparam int CMD_START_OPEN = 1;
  localparam int CMD_HANDOVER = 2;
  localparam int CMD_STOP = 3;

  localparam logic [26:0] L2C_TAPS = 27'h494953C;

  // CODE STATE
  typedef struct packed {
    logic [53:0] generator;                  // state word 8s+2
    logic        half;
    logic [6:0]  period;
    logic [13:0] chip;
    logic [31:0] fraction;
  } code_state_t;

  typedef struct packed {
    logic [26:0] cm_init;
    logic [26:0] cl_init;
    logic        l2c;
    logic [2:0]  spacing;                    // 1 to 4
  } code_settings_t;

  function automatic code_settings_t decode_settings(logic [63:0] word);
    code_settings_t settings;
    settings.cm_init = word[26:0];
    settings.cl_init = word[53:27];
    settings.l2c = word[54];
    settings.spacing = 3'(word[56:55]) + 3'd1;
    return settings;
  endfunction

  function automatic logic [63:0] code_word(code_state_t code);
    return {10'd0, code.half, code.period, code.chip, code.fraction};
  endfunction

  function automatic code_state_t code_from_words(logic [63:0] phase_word, logic [63:0] generator_word);
    code_state_t code;
    code.fraction = phase_word[31:0];
    code.chip = phase_word[45:32];
    code.period = phase_word[52:46];
    code.half = phase_word[53];
    code.generator = generator_word[53:0];
    return code;
  endfunction

  function automatic logic [26:0] l2c_step(logic [26:0] register);
    return {1'b0, register[26:1]} ^ (register[0] ? L2C_TAPS : 27'd0);
  endfunction

  function automatic logic code_chip(code_state_t code, code_settings_t settings);
    if (settings.l2c) begin
      return code.half ? code.generator[27] : code.generator[0];
    end
    return code.generator[9] ^ code.generator[19];
  endfunction

  function automatic code_state_t code_advance(code_state_t code, code_settings_t settings);
    code_state_t next = code;
    logic [9:0] g1;
    logic [9:0] g2;
    logic [26:0] cm;
    logic [26:0] cl;

    if (!settings.l2c) begin
      g1 = code.generator[9:0];
      g2 = code.generator[19:10];
      g1 = {g1[8:0], g1[2] ^ g1[9]};
      g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      next.generator[19:0] = {g2, g1};
      if (code.chip == 14'd1022) begin
        next.chip = 14'd0;
        next.period = (code.period == 7'd19) ? 7'd0 : code.period + 7'd1;
      end else begin
        next.chip = code.chip + 14'd1;
      end
      return next;
    end

    if (!code.half) begin
      next.half = 1'b1;
      return next;
    end

    // CM and CL step together on the return to half 0
    next.half = 1'b0;
    cm = l2c_step(code.generator[26:0]);
    cl = l2c_step(code.generator[53:27]);
    if (code.chip == 14'd10229) begin
      next.chip = 14'd0;
      cm = settings.cm_init;
      if (code.period == 7'd74) begin
        next.period = 7'd0;
        cl = settings.cl_init;
      end else begin
        next.period = code.period + 7'd1;
      end
    end else begin
      next.chip = code.chip + 14'd1;
    end
    next.generator = {cl, cm};
    return next;
  endfunction

  // CARRIER TABLE
  function automatic int carrier_cos(logic [2:0] index);
    int table_cos[8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return table_cos[index];
  endfunction

  function automatic int carrier_sin(logic [2:0] index);
    int table_sin[8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return table_sin[index];
  endfunction

  // SATURATION
  function automatic logic signed [15:0] sat16(longint value);
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return 16'sh8000;
    return 16'(value);
  endfunction

  function automatic logic signed [31:0] sat32(longint value);
    if (value > 64'sh7FFF_FFFF) return 32'sh7FFF_FFFF;
    if (value < -64'sh8000_0000) return 32'sh8000_0000;
    return 32'(value);
  endfunction

  function automatic longint envelope(logic [63:0] sum);
    longint sum_i = longint'(signed'(sum[31:0]));
    longint sum_q = longint'(signed'(sum[63:32]));
    return (sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q);
  endfunction

  function automatic logic [63:0] add_sums(logic [63:0] a, logic [63:0] b);
    return {a[63:32] + b[63:32], a[31:0] + b[31:0]};
  endfunction

  // LOOP ENGINE
  typedef struct {
    logic [63:0] early;
    logic [63:0] prompt;
    logic [63:0] late;
    logic [63:0] noise;
  } closing_t;

  typedef struct {
    logic signed [15:0] k1;
    logic signed [15:0] k2;
    logic signed [15:0] k3;
    logic signed [15:0] kf1;
    logic signed [15:0] kf2;
    logic signed [15:0] kd1;
    logic signed [15:0] kd2;
    logic [4:0]         disc_shift;
    logic [15:0]        lock_min;
  } gains_t;

  typedef struct {
    int          mode;
    int          command;                     // 0 none, 2 hand over, 3 stop
    int          lock_count;
    logic        locked;
    logic [63:0] loop_word;                   // 8s+5
    logic [63:0] delay_word;                  // 8s+6
    logic [63:0] applied_word;                // 8s+4
  } loop_state_t;

  typedef struct {
    loop_state_t next;
    logic        final_record;
    logic [15:0] blend;
    logic        model_used;                  // the applied rate depends on word 8s+7
  } loop_result_t;

  function automatic logic [31:0] blend_rate(logic [31:0] loop_rate, logic [31:0] model_rate,
                                             logic [15:0] fraction, logic is_signed);
    longint difference;
    longint product;
    if (is_signed) begin
      difference = longint'(signed'(model_rate)) - longint'(signed'(loop_rate));
    end else begin
      difference = longint'({32'd0, model_rate}) - longint'({32'd0, loop_rate});
    end
    product = longint'(sat32(difference)) * longint'({48'd0, fraction});
    return loop_rate + 32'(product >>> 16);
  endfunction

  function automatic logic [31:0] product(logic signed [15:0] gain, logic signed [15:0] error);
    return 32'(longint'(gain) * longint'(error));
  endfunction

  function automatic loop_result_t loop_step(loop_state_t state, closing_t sums, gains_t gains,
                                             logic [63:0] model_word, logic [63:0] handover_word,
                                             logic [23:0] epoch);
    loop_result_t result;
    loop_state_t next = state;
    logic signed [15:0] ips;
    logic signed [15:0] qps;
    logic signed [15:0] ep;
    logic signed [15:0] ef;
    logic signed [15:0] ed;
    logic signed [7:0] previous_i;
    logic signed [7:0] previous_q;
    longint cross_product;
    longint dot_product;
    longint abs_i;
    longint abs_q;
    logic pass;
    logic lost;
    logic [31:0] rate_step;
    logic [31:0] frequency;
    logic [31:0] delay;
    logic [31:0] loop_carrier;
    logic [31:0] loop_code;
    logic [15:0] blend;
    logic [16:0] blend_sum;
    int rate_mode;
    int shift = int'(gains.disc_shift);

    // Discriminators
    ips = sat16(longint'(signed'(sums.prompt[31:0])) >>> shift);
    qps = sat16(longint'(signed'(sums.prompt[63:32])) >>> shift);
    ep = (ips >= 0) ? qps : sat16(-longint'(qps));
    previous_i = signed'(state.delay_word[55:48]);
    previous_q = signed'(state.delay_word[63:56]);
    cross_product = longint'(previous_i) * longint'(qps) - longint'(previous_q) * longint'(ips);
    dot_product = longint'(previous_i) * longint'(ips) + longint'(previous_q) * longint'(qps);
    ef = sat16(((dot_product >= 0) ? cross_product : -cross_product) >>> 7);
    ed = sat16((envelope(sums.early) - envelope(sums.late)) >>> shift);

    // Lock monitor
    abs_i = (ips < 0) ? -longint'(ips) : longint'(ips);
    abs_q = (qps < 0) ? -longint'(qps) : longint'(qps);
    pass = (abs_i >= 2 * abs_q) && (envelope(sums.prompt) >= 2 * envelope(sums.noise))
        && (abs_i >= longint'({48'd0, gains.lock_min}));
    lost = 1'b0;
    if (pass) begin
      next.lock_count = (state.lock_count == 15) ? 15 : state.lock_count + 1;
    end else begin
      next.lock_count = (state.lock_count < 3) ? 0 : state.lock_count - 3;
    end
    if (next.lock_count == 15) begin
      next.locked = 1'b1;
    end
    if (state.locked && next.lock_count == 0) begin
      next.locked = 1'b0;
      lost = 1'b1;
    end

    // Carrier and delay loops
    rate_step = state.loop_word[63:32];
    frequency = state.loop_word[31:0];
    delay = state.delay_word[31:0];
    rate_step = rate_step + product(gains.k3, ep) + product(gains.kf2, ef);
    frequency = frequency + rate_step + product(gains.k2, ep) + product(gains.kf1, ef);
    loop_carrier = frequency + product(gains.k1, ep);
    delay = delay + product(gains.kd2, ed);
    loop_code = delay + product(gains.kd1, ed);
    if (state.mode == CLOSED || state.mode == BLEND) begin
      next.loop_word = {rate_step, frequency};
      next.delay_word[31:0] = delay;
      next.delay_word[55:48] = ips[15:8];
      next.delay_word[63:56] = qps[15:8];
    end

    // Mode change
    // A stop leaves the blend fraction as it is and applies the rate of the mode before the close.
    blend = state.delay_word[47:32];
    rate_mode = state.mode;
    result.final_record = 1'b0;
    if (state.command == CMD_STOP) begin
      result.final_record = 1'b1;
      next.mode = IDLE;
    end else if (state.mode == CLOSED && (state.command == CMD_HANDOVER
               || (handover_word[24] && handover_word[23:0] == epoch) || lost)) begin
      next.mode = BLEND;
      rate_mode = BLEND;
      blend = 16'd0;
    end else if (state.mode == BLEND) begin
      blend_sum = {1'b0, blend} + {1'b0, handover_word[40:25]};
      if (blend_sum[16]) begin
        blend = 16'hFFFF;
        next.mode = OPEN;
        rate_mode = OPEN;
      end else begin
        blend = blend_sum[15:0];
      end
    end
    next.command = 0;
    next.delay_word[47:32] = blend;

    // Applied rates
    if (rate_mode == CLOSED) begin
      next.applied_word = {loop_code, loop_carrier};
    end else if (rate_mode == BLEND) begin
      next.applied_word = {blend_rate(loop_code, model_word[63:32], blend, 1'b0),
                           blend_rate(loop_carrier, model_word[31:0], blend, 1'b1)};
    end else if (rate_mode == OPEN) begin
      next.applied_word = model_word;
    end

    result.next = next;
    result.blend = blend;
    result.model_used = rate_mode == OPEN || (rate_mode == BLEND && blend != 16'd0);
    return result;
  endfunction

endpackage
