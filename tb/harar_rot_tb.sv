// Self-checking top-level testbench of Harar-ROT with a reference written from the specification.
`timescale 1ns/1ps

module harar_rot_tb;
  import harar_ref_pkg::*;

  typedef class bench_methods;

  // CLOCKS AND PORTS
  real core_period = 8.51;
  localparam real SAMP_PERIOD = 244.37;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_MIN = 1000.0;

  logic        clk_core = 1'b0;
  logic        clk_samp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_samp_n;
  logic        rst_ring_n;
  logic [31:0] samp_data;
  logic [63:0] obs_data;
  logic        obs_valid;
  logic        obs_ready = 1'b1;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        epoch_tick;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;

  // Bench methods write these copies and trigger drive_update. A write from a class method does not
  // wake continuous assignments in Verilator, so a module process copies them to the ports.
  logic       drive_rst_core_n = 1'b1;
  logic       drive_rst_samp_n = 1'b1;
  logic       drive_rst_ring_n = 1'b1;
  logic [7:0] drive_ring_in_data = 8'd0;
  logic       drive_ring_in_valid = 1'b0;
  logic       drive_epoch_tick = 1'b0;
  event       drive_update;

  initial begin
    rst_core_n = 1'b1;
    rst_samp_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_in_data = 8'd0;
    ring_in_valid = 1'b0;
    epoch_tick = 1'b0;
  end

  always @(drive_update) begin
    rst_core_n = drive_rst_core_n;
    rst_samp_n = drive_rst_samp_n;
    rst_ring_n = drive_rst_ring_n;
    ring_in_data = drive_ring_in_data;
    ring_in_valid = drive_ring_in_valid;
    epoch_tick = drive_epoch_tick;
  end

  harar_rot dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_samp      (clk_samp),
    .rst_samp_n    (rst_samp_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .samp_data     (samp_data),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .obs_ready     (obs_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .epoch_tick    (epoch_tick),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // The three clocks start at unrelated phases so that no edges coincide.
  initial begin
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #37.31;
    forever #(SAMP_PERIOD / 2.0) clk_samp = ~clk_samp;
  end

  initial begin
    #13.93;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // RESULTS
  string test_name = "workload";
  int    errors = 0;
  int    quiet_errors = 0;                  // errors counted but not printed
  int    checks = 0;
  bit    judging = 1'b0;                    // outputs are judged once the first reset has acted

  // SIGNAL GENERATOR
  // Every stream carries one code at a known carrier and code rate, quantized with LFSR noise. The
  // generator runs on every clk_samp edge from time zero, so resets never move it.
  localparam int SIGNAL_COS[16] = '{4, 3, 2, 1, -1, -2, -3, -4, -4, -3, -2, -1, 1, 2, 3, 4};
  localparam int SIGNAL_SIN[16] = '{1, 2, 3, 4, 4, 3, 2, 1, -1, -2, -3, -4, -4, -3, -2, -1};

  logic [31:0]    signal_phase[4];
  logic [31:0]    signal_rate[4];
  logic [31:0]    signal_code_rate[4];
  code_state_t    signal_code[4];
  code_settings_t signal_settings[4];
  logic [15:0]    noise_lfsr[4];
  longint         signal_edge = 0;            // edge whose sample the generator makes next

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      signal_phase[stream] = 32'h1357_9BDF * (stream + 1);
      signal_rate[stream] = 32'd1_180_000 + 32'd263_001 * stream;
      signal_code_rate[stream] = 32'h4000_0000 + 32'd1_200 * stream;
      signal_settings[stream] = '0;
      signal_settings[stream].spacing = 3'd1;
      signal_settings[stream].l2c = stream[0];
      signal_code[stream] = '0;
      noise_lfsr[stream] = 16'hACE1 + 16'(stream * 7919);
    end
    signal_code[0].generator[19:0] = {10'h2E6, 10'h3FF};
    signal_code[2].generator[19:0] = {10'h1A3, 10'h3FF};
    signal_settings[1].cm_init = 27'h51E_ACF3;
    signal_settings[1].cl_init = 27'h2B4_0C51;
    signal_settings[3].cm_init = 27'h7F1_3A09;
    signal_settings[3].cl_init = 27'h0C3_77E4;
    signal_code[1].generator = {signal_settings[1].cl_init, signal_settings[1].cm_init};
    signal_code[3].generator = {signal_settings[3].cl_init, signal_settings[3].cm_init};
    signal_code[1].chip = 14'd4000;
    signal_code[3].chip = 14'd9000;
    samp_data = bench.signal_word();
  end

  always @(negedge clk_samp) begin
    samp_data <= bench.signal_word();
  end

  // REFERENCE STATE
  // Bench copy of every memory word, with a flag for words whose content is known.
  logic [63:0] state_memory[PARTS][256];
  bit          state_known[PARTS][256];
  logic [63:0] lag_memory[PARTS][SLOTS * LAGS];
  bit          lag_known[PARTS][SLOTS * LAGS];
  logic [63:0] coef_memory[480];
  bit          coef_known[480];
  logic [63:0] history_memory[PARTS][SLOTS][HISTORY];

  int          slot_mode[PARTS][SLOTS];
  bit          slot_start_pending[PARTS][SLOTS];
  int          slot_start_mode[PARTS][SLOTS];
  int          slot_command[PARTS][SLOTS];
  int          slot_lock_count[PARTS][SLOTS];
  bit          slot_locked[PARTS][SLOTS];
  int          slot_history_index[PARTS][SLOTS];
  bit          slot_gap[PARTS][SLOTS];
  bit          slot_first[PARTS][SLOTS];
  int          slot_records[PARTS][SLOTS];

  gains_t      gains[PARTS];
  logic [23:0] epoch_number = 24'd0;
  longint      blocks_done = 0;
  longint      ticks_seen = 0;
  int          slot_cycles_expected = 0;
  int          block_cycles_expected = 0;

  // EXPECTED RECORDS
  typedef struct {
    int          words;
    logic [63:0] word[21];
    int          slot;
    realtime     made;
    bit          gap_free;                    // a sample gap met the close, so either gap bit is taken
  } record_t;

  record_t expected_epoch[PARTS][$];
  record_t expected_history[PARTS][$];
  int      received_epoch[PARTS];
  int      received_history[PARTS];
  int      missed_epoch[PARTS];
  int      missed_history = 0;
  bit      drops_allowed = 1'b0;
  bit      losses_expected = 1'b0;
  longint  words_received = 0;
  longint  records_received = 0;               // over the whole run, across core resets
  realtime last_word_time = 0.0;

  // SHIFT VARIANTS
  // A DISC_SHIFT write that meets a close may be taken by it or not, so the reference computes the close
  // both ways and the run keeps the one that the partition shows.
  bit          shift_open[PARTS];
  gains_t      shift_gains[PARTS];
  loop_state_t shift_variant[PARTS][SLOTS];
  bit          shift_variant_made[PARTS][SLOTS];

  // FILL SIDE
  // Bench mirror of the FIFO write side's reset synchronizer and of the partitions' banks.
  localparam int WRITE_SYNC_STAGES = 3;

  int          write_sync = 0;                // stages of the write-side synchronizer released
  longint      samp_edges = 0;
  longint      delivered = 0;                 // samples taken by the FIFO since time zero
  logic [31:0] bank[64];
  int          bank_fill = 0;
  int          bank_mark = -1;
  logic [23:0] bank_epoch;
  bit          moved_mark = 1'b0;
  logic [23:0] moved_epoch;
  bit          mark_pending = 1'b0;
  longint      last_mark_index = -100000;
  realtime     last_block_time = 0.0;
  realtime     last_marked_block_time = 0.0;
  int          last_mark_position = 0;           // sample of the last marked bank that carried the mark
  realtime     last_start_block_time = 0.0;   // bank that served the latest slot start
  realtime     last_edge_time = 0.0;
  int          last_block_load = 0;              // most slots one partition processed in the last block
  bit          writer_active = 1'b0;

  always @(posedge clk_samp) begin
    bit take;
    take = (write_sync >= WRITE_SYNC_STAGES) && rst_samp_n && rst_core_n;
    if (rst_samp_n && rst_core_n) begin
      if (write_sync < WRITE_SYNC_STAGES) write_sync++;
    end else begin
      write_sync = 0;
    end
    samp_edges++;
    last_edge_time = $realtime;
    writer_active = take;
    if (take) begin
      bench.fill_sample(samp_data);
      bench.tick_decision();
    end
  end

  always @(negedge rst_samp_n or negedge rst_core_n) begin
    write_sync = 0;
  end

  // EPOCH TICKS
  // A tick is placed about 140 ns after the edge that wrote the sample before the wanted mark, well
  // after that sample was read and before the next one is written, so the marked sample is known.
  bit     ticks_enabled = 1'b0;
  int     mark_gap = 300;                     // samples from mark to mark when no target is queued
  int     mark_targets[$];                    // wanted bank index of the coming marks
  int     mark_min_gap;
  bit     tick_in_flight = 1'b0;
  longint core_cycles = 0;
  longint last_tick_cycle = -100000;
  realtime last_tick_time = -1.0e9;

  realtime core_edge_time = 0.0;              // time of the last rising edge of clk_core

  always @(posedge clk_core) begin
    core_cycles++;
    core_edge_time = $realtime;
  end

  // OBSERVATION MONITOR
  logic [63:0] obs_words[$];
  int          obs_expected_words = 0;
  int          stall_percent = 0;
  int          history_stall = 0;         // cycles of obs_ready low after a history block's third word
  int          stall_left = 0;
  bit          hold_stall = 1'b0;
  bit          held_valid = 1'b0;
  logic [63:0] held_data;
  bit          obs_ever_valid = 1'b0;

  always @(negedge clk_core) begin
    bit ready;
    watch_obs_headers();
    if (judging) begin
      if (!rst_core_n && obs_valid !== 1'b0) begin
        bench.fail("obs_valid is not 0 while rst_core_n is asserted");
      end
      if (held_valid && rst_core_n) begin
        bench.check(obs_valid === 1'b1 && obs_data === held_data, "obs_data or obs_valid changed while stalled");
      end
      ready = !hold_stall && stall_left == 0 && (stall_percent == 0 || $urandom_range(99) >= stall_percent);
      if (stall_left > 0) stall_left--;
      obs_ready <= ready;
      held_valid = (obs_valid === 1'b1) && !ready && rst_core_n;
      held_data = obs_data;
      if (obs_valid === 1'b1 && rst_core_n) begin
        obs_ever_valid = 1'b1;
      end
      if (obs_valid === 1'b1 && ready && rst_core_n) begin
        bench.take_obs_word(obs_data);

        // The framer reads a history block ahead into its four-word block buffer, which fills while the
        // block stalls at obs_
        if (history_stall > 0 && obs_words.size() == 3 && obs_words[0][63:60] == 4'd2) begin
          stall_left = history_stall;
        end
      end
    end
  end

  // RECORD TIMING AT OBS_
  // A header that reaches obs_ after QUIET_CYCLES cycles of obs_valid low has found the framer empty, so it
  // left trk_ a fixed number of cycles earlier. Two such headers of one partition are as far apart at obs_
  // as they were at trk_.
  localparam int RECORD_SPACING = 68;
  localparam int QUIET_CYCLES = 16;
  localparam int ARRIVAL_DELAY = 5;               // core edges from the clk_samp edge that writes a bank's last sample
  localparam int REQUEST_DELAY = 3;               // core edges from taking a ring request to its cfg_req
  localparam int GAP_DELAY = 3;                   // core edges from a sample reset to the partitions' smp_gap
  localparam int MARK_DELAY = 17;                 // arrival to sample 0 of the first slot
  localparam int SHIFT_FIRST = 28;                // DISC_SHIFT sweep, core cycles from the mark sample at sample 0
  localparam int SHIFT_LAST = 40;
  localparam int GAP_FIRST = 38;                  // sample gaps, core cycles from the arrival
  localparam int GAP_LAST = 42;
  localparam int LANE_HEADER = 82;                // arrival to a final header at obs_, first estimate
  localparam int LANE_FIRST = -9;                 // lane word writes, core cycles from that header
  localparam int LANE_LAST = -3;
  localparam int LANE_ROUNDS = 28;

  int          obs_quiet = 0;                 // cycles since obs_valid was last high
  longint      clear_header_cycle[PARTS];     // last epoch header of each partition, -1 unless it found the framer empty
  logic [63:0] clear_header_word[PARTS];
  longint      slot_header_cycle[PARTS][SLOTS];   // last epoch header of each slot at obs_
  logic [63:0] slot_header_word[PARTS][SLOTS];
  int          spacing_least = 1000000;
  int          spacing_pairs = 0;
  int          spacing_misses[PARTS];
  longint      arrival_next = -1;
  longint      arrival_cycle = 0;             // when the last sample of the last marked bank reached the partitions
  realtime     arrival_time = 0.0;

  initial begin
    for (int part = 0; part < PARTS; part++) begin
      clear_header_cycle[part] = -1;
      for (int slot = 0; slot < SLOTS; slot++) slot_header_cycle[part][slot] = -100000;
    end
  end

  // Called by the observation monitor before it takes the cycle's word
  task automatic watch_obs_headers();
    if (!rst_core_n) begin
      for (int part = 0; part < PARTS; part++) clear_header_cycle[part] = -1;
      obs_quiet = 0;
    end else begin
      // First cycle of an epoch header on obs_
      if (obs_valid === 1'b1 && !held_valid && obs_words.size() == 0 && obs_data[63:60] == 4'd1) begin
        int part = int'(obs_data[59:58]);
        int slot = int'(obs_data[4:0]);
        bit clear = obs_quiet >= QUIET_CYCLES;
        slot_header_cycle[part][slot] = core_cycles;
        slot_header_word[part][slot] = obs_data;
        if (clear && clear_header_cycle[part] >= 0 && judging) begin
          int spacing = int'(core_cycles - clear_header_cycle[part]);
          spacing_pairs++;
          if (spacing < spacing_least) spacing_least = spacing;
          if (spacing < RECORD_SPACING) begin
            // Only the first miss of each partition is printed, so that the run's other failures show.
            spacing_misses[part]++;
            if (spacing_misses[part] == 1) begin
              bench.fail($sformatf("partition %0d record %h left trk_ %0d cycles after record %h", part, obs_data,
                                   spacing, clear_header_word[part]));
            end else begin
              errors++;
              quiet_errors++;
            end
          end
        end
        clear_header_cycle[part] = clear ? core_cycles : -1;
        clear_header_word[part] = obs_data;
      end
      obs_quiet = (obs_valid === 1'b1) ? 0 : obs_quiet + 1;
    end
  endtask

  // Arrival of the last sample of a marked bank
  always @(negedge clk_core) begin
    if (arrival_next >= 0 && core_cycles == arrival_next) begin
      arrival_next = -1;
      arrival_cycle = core_cycles;
      arrival_time = $realtime;
    end
  end

  // RING HOST
  typedef logic [0:7][7:0] frame_t;          // byte 0 first

  frame_t      ring_frames[$];
  realtime     ring_first_byte[256];          // when the first byte of the last response with each tag was seen
  realtime     ring_partial_start;
  logic [7:0]  ring_partial[$];
  logic [7:0]  ring_tag = 8'd0;
  bit          ring_locked = 1'b0;
  int          ring_lost = 0;                 // accesses whose response never came
  localparam int OK = 0;
  localparam int REFUSED = 1;
  localparam int CORE_RESET = 2;
  localparam int BUSY = 3;
  localparam int LOST = 4;

  always @(negedge clk_ring) begin
    if (judging && rst_ring_n) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_partial.size() == 0) ring_partial_start = $realtime;
        ring_partial.push_back(ring_out_data);
        if (ring_partial.size() == 8) begin
          frame_t frame;
          for (int index = 0; index < 8; index++) frame[index] = ring_partial[index];
          ring_frames.push_back(frame);
          ring_first_byte[frame[7]] = ring_partial_start;
          ring_partial.delete();
        end
      end else if (ring_partial.size() != 0) begin
        bench.fail($sformatf("ring_out frame broken after %0d bytes", ring_partial.size()));
        ring_partial.delete();
      end
    end else begin
      ring_partial.delete();
    end
  end

  realtime     ring_fall_time = 0.0;          // time of the last falling edge of clk_ring
  realtime     ring_request_delay = 500.0;    // first byte of a request to its cfg_req at the partition

  always @(negedge clk_ring) begin
    ring_fall_time = $realtime;
  end

  // One request of a chain sent back to back
  typedef struct {
    bit          write;
    bit          memory;                      // a state memory word, else a gain register
    int          part;
    logic [15:0] address;
    logic [31:0] data;
  } chain_access_t;

  // ADDRESSES
  localparam int SLOT_CMD = 12'h800;
  localparam int ACTIVE = 12'h801;
  localparam int EPOCH = 12'h802;
  localparam int BLOCK = 12'h803;
  localparam int PART_MBIST = 12'h804;
  localparam int SLOT_CYCLES = 12'h805;
  localparam int BLOCK_CYCLES = 12'h806;
  localparam int GAINS = 12'h810;
  localparam int DISC_SHIFT = 12'h817;
  localparam int LOCK_MIN = 12'h818;
  localparam int SLOT_STATUS = 12'h840;
  localparam logic [15:0] TOP_ID = 16'h4000;
  localparam logic [15:0] TOP_TICKS = 16'h4001;
  localparam logic [15:0] TOP_MBIST = 16'h4002;
  localparam logic [15:0] RECORD_DROPS_01 = 16'h4010;
  localparam logic [15:0] RECORD_DROPS_23 = 16'h4011;
  localparam logic [15:0] HISTORY_DROPS = 16'h4012;
  localparam logic [15:0] WORDS_SENT = 16'h4013;

  // SLOT SETUP
  typedef struct {
    logic [63:0] carrier_phase;
    code_state_t code;
    logic [63:0] replica;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [31:0] frequency;
    logic [31:0] frequency_rate;
    logic [31:0] delay;
    logic [15:0] blend;
    logic [7:0]  previous_i;
    logic [7:0]  previous_q;
    logic [63:0] model_word;
    logic [63:0] settings;
    logic [63:0] handover;
    logic [63:0] coef[5];
  } slot_setup_t;

  // SPARE COEFFICIENT WORDS
  logic [31:0] spare_coef[64];                // halves of words 480 to 511, which no slot uses
  bit          spare_known[64];
  int          spare_writes = 0;

  // MEMORY BIST
  logic [15:0] mbist_levels[$];               // levels of the runs in progress, in start order
  realtime     mbist_early[$];                // earliest and latest time of each start
  realtime     mbist_late[$];

  // RESETS
  realtime     last_core_reset_time = 0.0;
  logic [31:0] sweep_value = 32'h0100_0000;   // values written by the reset sweeps
  int          release_ok = 0;

  // START-UP STATE
  initial begin
    for (int part = 0; part < PARTS; part++) begin
      for (int word = 0; word < 256; word++) begin
        state_memory[part][word] = 64'd0;
        state_known[part][word] = 1'b0;
      end
      for (int word = 0; word < SLOTS * LAGS; word++) begin
        lag_memory[part][word] = 64'd0;
        lag_known[part][word] = 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_mode[part][slot] = IDLE;
        slot_records[part][slot] = 0;
      end
      bench.reset_gains(part);
      received_epoch[part] = 0;
      received_history[part] = 0;
      missed_epoch[part] = 0;
    end
    for (int word = 0; word < 480; word++) begin
      coef_memory[word] = 64'd0;
      coef_known[word] = 1'b0;
    end
    for (int half = 0; half < 64; half++) spare_known[half] = 1'b0;
    mark_min_gap = 0;
  end

  // RUN SELECTION
  initial begin
    realtime limit = 20.0e6;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    mark_min_gap = int'($ceil(7420.0 * core_period / SAMP_PERIOD)) + 1;
    fork
      begin
        #(limit);
        bench.fail($sformatf("watchdog: run %s still going at %t", test_name, $realtime));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    bench.run_selected();
  end

  // BENCH METHODS
  // Class methods are compiled once, where module tasks would be expanded at every call.
  class bench_methods;
    // PORT DRIVERS
    task automatic set_rst_core_n(logic level);
      drive_rst_core_n = level;
      ->drive_update;
    endtask

    task automatic set_rst_samp_n(logic level);
      drive_rst_samp_n = level;
      ->drive_update;
    endtask

    task automatic set_rst_ring_n(logic level);
      drive_rst_ring_n = level;
      ->drive_update;
    endtask

    task automatic set_ring_in_valid(logic level);
      drive_ring_in_valid = level;
      ->drive_update;
    endtask

    task automatic set_ring_in_data(logic [7:0] value);
      drive_ring_in_data = value;
      ->drive_update;
    endtask

    task automatic set_epoch_tick(logic level);
      drive_epoch_tick = level;
      ->drive_update;
    endtask


    // RESULTS
    task automatic fail(string message);
      errors++;
      if (errors - quiet_errors <= 40) begin
        $display("BENCH FAIL %t: %s", $realtime, message);
      end
      if (errors == 200) begin
        $display("BENCH FAIL: too many errors, stopping");
        $finish;
      end
    endtask

    task automatic check(bit condition, string message);
      checks++;
      if (!condition) begin
        fail(message);
      end
    endtask

    // SIGNAL GENERATOR
    function automatic int noise_value(int stream);
      logic [15:0] lfsr = noise_lfsr[stream];
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      noise_lfsr[stream] = lfsr;
      return int'(lfsr[2:0] % 5) - 2;
    endfunction

    function automatic logic [7:0] signal_next(int stream);
      int sample_i;
      int sample_q;
      int sign;
      logic [3:0] index = signal_phase[stream][31:28];
      logic [32:0] fraction;

      sign = code_chip(signal_code[stream], signal_settings[stream]) ? -1 : 1;
      sample_i = sign * SIGNAL_COS[index] + noise_value(stream);
      sample_q = sign * SIGNAL_SIN[index] + noise_value(stream);
      signal_phase[stream] += signal_rate[stream];
      fraction = {1'b0, signal_code[stream].fraction} + {1'b0, signal_code_rate[stream]};
      signal_code[stream].fraction = fraction[31:0];
      if (fraction[32]) begin
        signal_code[stream] = code_advance(signal_code[stream], signal_settings[stream]);
      end
      return {4'(sample_i), 4'(sample_q)};
    endfunction

    function automatic logic [31:0] signal_word();
      logic [31:0] word;
      for (int stream = 0; stream < 4; stream++) begin
        word[8 * stream +: 8] = signal_next(stream);
      end
      signal_edge++;
      return word;
    endfunction

    // Code and carrier of a stream at a later edge, for slots that track the signal.
    function automatic code_state_t signal_code_at(int stream, longint target_edge);
      code_state_t code = signal_code[stream];
      logic [32:0] fraction;
      for (longint step = signal_edge; step < target_edge; step++) begin
        fraction = {1'b0, code.fraction} + {1'b0, signal_code_rate[stream]};
        code.fraction = fraction[31:0];
        if (fraction[32]) begin
          code = code_advance(code, signal_settings[stream]);
        end
      end
      return code;
    endfunction

    function automatic logic [31:0] signal_phase_at(int stream, longint target_edge);
      return signal_phase[stream] + 32'(target_edge - signal_edge) * signal_rate[stream];
    endfunction

    // REFERENCE STATE
    function automatic bit slot_active(int part, int slot);
      return slot_mode[part][slot] != IDLE || slot_start_pending[part][slot];
    endfunction

    function automatic int active_count(int part);
      int count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        count += (slot_mode[part][slot] != IDLE || slot_start_pending[part][slot]) ? 1 : 0;
      end
      return count;
    endfunction

    function automatic int busiest_partition_load();
      int most = 0;
      for (int part = 0; part < PARTS; part++) begin
        if (active_count(part) > most) most = active_count(part);
      end
      return most;
    endfunction

    function automatic void reset_gains(int part);
      gains[part] = '{default: '0};
      gains[part].disc_shift = 5'd8;
      gains[part].lock_min = 16'd64;
    endfunction

    // EXPECTED RECORDS
    function automatic logic [63:0] record_header(int part, int slot, int mode, bit final_record,
                                                  bit gap, bit locked, bit first, int index,
                                                  logic [23:0] epoch, logic [15:0] blend);
      return {8'd0, blend, epoch, 5'(index), first, locked, gap, final_record, 2'(mode), 5'(slot)};
    endfunction

    // BLOCK PROCESSING
    // One slot's block through the NCOs and correlator, then the lag update and loop engine.
    task automatic slot_block(int part, int slot, logic [31:0] samples[64], int mark,
                              logic [23:0] mark_epoch, bit started);
      logic [63:0] carrier;
      code_state_t code;
      code_settings_t settings;
      logic [63:0] replica;
      logic [63:0] rates;
      logic signed [31:0] sum_i[LAGS];
      logic signed [31:0] sum_q[LAGS];
      logic [63:0] epoch_dump[LAGS];
      logic [63:0] mark_carrier;
      logic [63:0] mark_code;
      logic [32:0] fraction;
      closing_t closing;
      loop_state_t state;
      loop_result_t result;
      record_t record;
      int base = 8 * slot;
      bit known;

      known = state_known[part][base] && state_known[part][base + 1] && state_known[part][base + 2]
           && state_known[part][base + 3] && state_known[part][base + 4]
           && state_known[part][192 + slot];
      if (!known) begin
        fail($sformatf("bench: partition %0d slot %0d runs with unknown state words", part, slot));
      end
      carrier = state_memory[part][base];
      code = code_from_words(state_memory[part][base + 1], state_memory[part][base + 2]);
      replica = state_memory[part][base + 3];
      rates = state_memory[part][base + 4];
      settings = decode_settings(state_memory[part][192 + slot]);
      mark_carrier = carrier;
      mark_code = code_word(code);
      for (int lag = 0; lag < LAGS; lag++) begin
        sum_i[lag] = 0;
        sum_q[lag] = 0;
        epoch_dump[lag] = 64'd0;
      end

      // Sample loop
      for (int n = 0; n < 64; n++) begin
        int sample_i;
        int sample_q;
        int base_i;
        int base_q;
        logic [7:0] sample;
        if (n == mark) begin
          for (int lag = 0; lag < LAGS; lag++) begin
            epoch_dump[lag] = {sum_q[lag], sum_i[lag]};
            sum_i[lag] = 0;
            sum_q[lag] = 0;
          end
          mark_carrier = carrier;
          mark_code = code_word(code);
        end
        sample = samples[n][8 * part +: 8];
        sample_i = int'(signed'(sample[7:4]));
        sample_q = int'(signed'(sample[3:0]));
        base_i = sample_i * carrier_cos(carrier[31:29]) + sample_q * carrier_sin(carrier[31:29]);
        base_q = sample_q * carrier_cos(carrier[31:29]) - sample_i * carrier_sin(carrier[31:29]);
        replica = {replica[62:0], code_chip(code, settings)};
        for (int lag = 0; lag < LAGS; lag++) begin
          if (replica[lag * int'(settings.spacing)]) begin
            sum_i[lag] -= base_i;
            sum_q[lag] -= base_q;
          end else begin
            sum_i[lag] += base_i;
            sum_q[lag] += base_q;
          end
        end
        carrier = carrier + {{32{rates[31]}}, rates[31:0]};
        fraction = {1'b0, code.fraction} + {1'b0, rates[63:32]};
        code.fraction = fraction[31:0];
        if (fraction[32]) begin
          code = code_advance(code, settings);
        end
      end

      // Lane write-back
      state_memory[part][base] = carrier;
      state_memory[part][base + 1] = code_word(code);
      state_memory[part][base + 2] = {10'd0, code.generator};
      state_memory[part][base + 3] = replica;

      if (mark < 0) begin
        for (int lag = 0; lag < LAGS; lag++) begin
          lag_memory[part][slot * LAGS + lag] = add_sums(lag_memory[part][slot * LAGS + lag],
                                                         {sum_q[lag], sum_i[lag]});
        end
        return;
      end

      // Epoch close
      if (!started) begin
        if (!(state_known[part][base + 5] && state_known[part][base + 6] && state_known[part][216 + slot])) begin
          fail($sformatf("bench: partition %0d slot %0d closes with unknown loop words", part, slot));
        end
        for (int lag = 0; lag < LAGS; lag++) begin
          if (!lag_known[part][slot * LAGS + lag]) begin
            fail($sformatf("bench: partition %0d slot %0d closes with unknown lag sums", part, slot));
          end
        end
        closing.early = add_sums(lag_memory[part][slot * LAGS + EARLY], epoch_dump[EARLY]);
        closing.prompt = add_sums(lag_memory[part][slot * LAGS + PROMPT], epoch_dump[PROMPT]);
        closing.late = add_sums(lag_memory[part][slot * LAGS + LATE], epoch_dump[LATE]);
        closing.noise = add_sums(lag_memory[part][slot * LAGS + NOISE], epoch_dump[NOISE]);
        state.mode = slot_mode[part][slot];
        state.command = slot_command[part][slot];
        state.lock_count = slot_lock_count[part][slot];
        state.locked = slot_locked[part][slot];
        state.loop_word = state_memory[part][base + 5];
        state.delay_word = state_memory[part][base + 6];
        state.applied_word = state_memory[part][base + 4];
        result = loop_step(state, closing, gains[part], state_memory[part][base + 7],
                           state_memory[part][216 + slot], mark_epoch);

        if (shift_open[part]) begin
          loop_result_t other = loop_step(state, closing, shift_gains[part], state_memory[part][base + 7],
                                          state_memory[part][216 + slot], mark_epoch);
          shift_variant[part][slot] = other.next;
          shift_variant_made[part][slot] = 1'b1;
          if (other.next.mode != result.next.mode || other.next.locked != result.next.locked
              || other.final_record != result.final_record || other.blend != result.blend) begin
            fail($sformatf("bench: partition %0d slot %0d, the two shifts give different records", part, slot));
          end
        end
        if (!state_known[part][base + 7] && result.model_used) begin
          fail($sformatf("bench: partition %0d slot %0d uses unknown model rates", part, slot));
        end
        record.words = 4;
        record.slot = slot;
        record.word[0] = record_header(part, slot, result.next.mode, result.final_record,
                                       slot_gap[part][slot], result.next.locked, slot_first[part][slot],
                                       slot_history_index[part][slot], mark_epoch, result.blend);
        record.word[1] = mark_carrier;
        record.word[2] = mark_code;
        record.word[3] = closing.prompt;
        emit_record(part, slot, record);

        slot_mode[part][slot] = result.next.mode;
        slot_command[part][slot] = 0;
        slot_lock_count[part][slot] = result.next.lock_count;
        slot_locked[part][slot] = result.next.locked;
        slot_gap[part][slot] = 1'b0;
        slot_first[part][slot] = 1'b0;
        state_memory[part][base + 4] = result.next.applied_word;
        state_memory[part][base + 5] = result.next.loop_word;
        state_memory[part][base + 6] = result.next.delay_word;
      end
      // Opening sums of the new epoch
      for (int lag = 0; lag < LAGS; lag++) begin
        lag_memory[part][slot * LAGS + lag] = {sum_q[lag], sum_i[lag]};
        lag_known[part][slot * LAGS + lag] = 1'b1;
      end
    endtask

    // A record goes to the epoch queue and its prompt to the history.
    task automatic emit_record(int part, int slot, record_t record);
      record_t epoch_record;
      record_t block;
      int index = slot_history_index[part][slot];

      epoch_record.words = 3;
      epoch_record.slot = slot;
      epoch_record.gap_free = 1'b0;
      epoch_record.made = $realtime;
      epoch_record.word[0] = record.word[0] | {4'd1, 2'(part), 58'd0};
      epoch_record.word[1] = record.word[1];
      epoch_record.word[2] = record.word[2];
      expected_epoch[part].push_back(epoch_record);
      slot_records[part][slot]++;

      history_memory[part][slot][index] = record.word[3];
      if (index == HISTORY - 1) begin
        block.words = 21;
        block.slot = slot;
        block.gap_free = 1'b0;
        block.made = $realtime;
        block.word[0] = record.word[0] | {4'd2, 2'(part), 58'd0};
        for (int entry = 0; entry < HISTORY; entry++) begin
          block.word[entry + 1] = history_memory[part][slot][entry];
        end
        expected_history[part].push_back(block);
      end
      slot_history_index[part][slot] = (index + 1) % HISTORY;
    endtask

    // One complete bank in every partition.
    task automatic partition_block(int part, logic [31:0] samples[64], int mark, logic [23:0] mark_epoch);
      bit started[SLOTS];
      int processed = 0;

      for (int slot = 0; slot < SLOTS; slot++) begin
        started[slot] = 1'b0;
        if (mark >= 0 && slot_start_pending[part][slot]) begin
          slot_start_pending[part][slot] = 1'b0;
          slot_mode[part][slot] = slot_start_mode[part][slot];
          slot_lock_count[part][slot] = 0;
          slot_locked[part][slot] = 1'b0;
          slot_history_index[part][slot] = 0;
          slot_first[part][slot] = 1'b1;
          slot_command[part][slot] = 0;
          started[slot] = 1'b1;
          last_start_block_time = $realtime;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_mode[part][slot] != IDLE) begin
          slot_block(part, slot, samples, mark, mark_epoch, started[slot]);
          processed++;
        end
      end
      if (processed > last_block_load) last_block_load = processed;
      if (processed > 0) begin
        if (processed > 1) begin
          slot_cycles_expected = 68;
        end
        if (8 + 68 * processed + 4 > block_cycles_expected) begin
          block_cycles_expected = 8 + 68 * processed + 4;
        end
      end
    endtask

    // MODEL ENGINE
    task automatic model_update();
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int part = 0; part < PARTS; part++) begin
          int global = 24 * part + slot;
          if (!slot_active(part, slot)) continue;
          if (!(coef_known[5 * global] && coef_known[5 * global + 1] && coef_known[5 * global + 2]
                && coef_known[5 * global + 3] && coef_known[5 * global + 4])) begin
            state_known[part][8 * slot + 7] = 1'b0;
            continue;
          end
          coef_memory[5 * global] = coef_memory[5 * global] + coef_memory[5 * global + 1];
          coef_memory[5 * global + 1] = coef_memory[5 * global + 1] + coef_memory[5 * global + 2];
          coef_memory[5 * global + 3] = coef_memory[5 * global + 3] + coef_memory[5 * global + 4];
          state_memory[part][8 * slot + 7] = {coef_memory[5 * global + 3][63:32],
                                              coef_memory[5 * global][63:32]};
          state_known[part][8 * slot + 7] = 1'b1;
        end
      end
    endtask

    // FILL SIDE
    task automatic complete_block();
      int mark = bank_mark;
      logic [23:0] mark_epoch = bank_epoch;
      if (mark < 0 && moved_mark) begin
        mark = 0;
        mark_epoch = moved_epoch;
        moved_mark = 1'b0;
      end else if (mark >= 0 && moved_mark) begin
        fail("bench: a moved epoch mark meets a new mark in one bank");
        moved_mark = 1'b0;
      end
      last_block_load = 0;
      for (int part = 0; part < PARTS; part++) begin
        partition_block(part, bank, mark, mark_epoch);
      end
      blocks_done++;
      last_block_time = $realtime;
      if (mark >= 0) begin
        last_marked_block_time = $realtime;
        last_mark_position = mark;
        arrival_next = core_cycles + ARRIVAL_DELAY;
      end
      bank_fill = 0;
      bank_mark = -1;
    endtask

    task automatic fill_sample(logic [31:0] word);
      if (mark_pending) begin
        mark_pending = 1'b0;
        epoch_number = epoch_number + 24'd1;
        bank_mark = bank_fill;
        bank_epoch = epoch_number;
        last_mark_index = delivered;
      end
      bank[bank_fill] = word;
      bank_fill++;
      delivered++;
      if (bank_fill == 64) begin
        complete_block();
      end
    endtask

    // A sample gap drops the bank being filled. A mark in it moves to the next complete bank.
    task automatic sample_gap();
      if (bank_mark >= 0) begin
        moved_mark = 1'b1;
        moved_epoch = bank_epoch;
      end
      bank_fill = 0;
      bank_mark = -1;
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_mode[part][slot] != IDLE) begin
            slot_gap[part][slot] = 1'b1;
          end
        end
      end
    endtask

    // EPOCH TICKS
    function automatic longint next_mark_index();
      longint earliest = last_mark_index + mark_min_gap;
      longint bank_start = delivered - bank_fill;
      longint candidate;
      if (mark_targets.size() == 0) begin
        return (last_mark_index + mark_gap > earliest) ? last_mark_index + mark_gap : earliest;
      end
      candidate = bank_start + mark_targets[0];
      while (candidate < earliest || candidate < delivered) begin
        candidate += 64;
      end
      return candidate;
    endfunction

    function automatic realtime next_tick_time();
      return last_edge_time + real'(next_mark_index() - delivered) * SAMP_PERIOD - 100.0;
    endfunction

    task automatic tick_decision();
      if (!ticks_enabled || tick_in_flight || mark_pending) return;
      if (mark_targets.size() == 0 ? delivered < next_mark_index() : delivered != next_mark_index()) return;
      if (mark_targets.size() > 0) begin
        void'(mark_targets.pop_front());
      end
      tick_in_flight = 1'b1;
      fork
        fire_tick();
      join_none
    endtask

    task automatic fire_tick();
      #140.0;
      @(negedge clk_core);
      if (rst_core_n && ticks_enabled) begin
        if (core_cycles - last_tick_cycle < 7400) begin
          fail("bench: epoch ticks closer than 7,400 cycles");
        end
        set_epoch_tick(1'b1);
        last_tick_cycle = core_cycles;
        last_tick_time = $realtime;
        ticks_seen++;
        mark_pending = 1'b1;
        model_update();
        @(negedge clk_core);
        set_epoch_tick(1'b0);
      end
      tick_in_flight = 1'b0;
    endtask

    // TIMING WINDOWS
    // Cycles the lane, lag update and loop engine need after a bank completes, with some margin.
    function automatic realtime busy_time();
      int load = busiest_partition_load();
      if (last_block_load > load) load = last_block_load;
      return real'(8 + 68 * load + 4 + 160) * core_period + 200.0;
    endfunction

    function automatic realtime next_block_time();
      return last_edge_time + real'(64 - bank_fill) * SAMP_PERIOD;
    endfunction

    // Reads of words that the lane or lag update change: away from any block processing.
    task automatic wait_quiet();
      forever begin
        realtime now = $realtime;
        if (writer_active && now - last_block_time >= busy_time() && next_block_time() - now >= 2500.0
            && (now - last_tick_time >= 8000.0) && next_tick_time() - now >= 1500.0) begin
          return;
        end
        #97.0;
      end
    endtask

    // Commands and register writes: after the last marked block is processed, well before the next tick.
    task automatic wait_command_window(realtime room = 5000.0);
      forever begin
        realtime now = $realtime;
        if (last_marked_block_time >= last_tick_time && now - last_marked_block_time >= busy_time() + 1000.0
            && next_tick_time() - now >= room && now - last_tick_time >= 9000.0) begin
          return;
        end
        #97.0;
      end
    endtask

    task automatic wait_marks(int count);
      repeat (count) begin
        realtime seen = last_marked_block_time;
        while (last_marked_block_time == seen) #200.0;
      end
    endtask

    task automatic wait_blocks(int count);
      longint target = blocks_done + count;
      while (blocks_done < target) #200.0;
    endtask

    // OBSERVATION MONITOR
    task automatic take_obs_word(logic [63:0] word);
      words_received++;
      last_word_time = $realtime;
      if (obs_words.size() == 0) begin
        if (word[63:60] == 4'd1) begin
          obs_expected_words = 3;
        end else if (word[63:60] == 4'd2) begin
          obs_expected_words = 21;
        end else begin
          fail($sformatf("observation word %h starts no record", word));
          return;
        end
      end
      obs_words.push_back(word);
      if (obs_words.size() == obs_expected_words) begin
        check_record();
        obs_words.delete();
      end
    endtask

    function automatic string record_text(record_t record);
      string text = "";
      for (int index = 0; index < record.words && index < 4; index++) begin
        text = {text, $sformatf(" %h", record.word[index])};
      end
      return text;
    endfunction

    function automatic bit same_record(record_t want, record_t got);
      if (want.words != got.words) return 1'b0;
      for (int index = 0; index < got.words; index++) begin
        logic [63:0] mask = (index == 0 && want.gap_free) ? ~64'h100 : ~64'd0;
        if ((want.word[index] & mask) !== (got.word[index] & mask)) return 1'b0;
      end
      return 1'b1;
    endfunction

    task automatic check_record();
      int part = int'(obs_words[0][59:58]);
      bit history = obs_words[0][63:60] == 4'd2;
      record_t got;
      record_t want;
      bit found = 1'b0;
      int skipped = 0;

      got.words = obs_words.size();
      for (int index = 0; index < got.words; index++) begin
        got.word[index] = obs_words[index];
      end
      checks++;
      forever begin
        if (history ? expected_history[part].size() == 0 : expected_epoch[part].size() == 0) break;
        want = history ? expected_history[part].pop_front() : expected_epoch[part].pop_front();
        if (same_record(want, got)) begin
          found = 1'b1;
          break;
        end
        if (!drops_allowed) begin
          fail($sformatf("partition %0d %0s record mismatch\n  got %s\n  want%s", part,
                         history ? "history" : "epoch", record_text(got), record_text(want)));
          for (int index = 0; index < got.words; index++) begin
            if (got.word[index] !== want.word[index]) begin
              $display("    word %0d got %h want %h", index, got.word[index], want.word[index]);
            end
          end
          return;
        end
        skipped++;
      end
      if (!found) begin
        fail($sformatf("partition %0d unexpected %0s record%0s", part, history ? "history" : "epoch",
                       record_text(got)));
        return;
      end
      records_received++;
      if (history) begin
        received_history[part]++;
        missed_history += skipped;
      end else begin
        received_epoch[part]++;
        missed_epoch[part] += skipped;
      end
    endtask

    // RING HOST
    task automatic ring_send(frame_t frame);
      for (int index = 0; index < 8; index++) begin
        @(negedge clk_ring);
        set_ring_in_valid(1'b1);
        set_ring_in_data(frame[index]);
      end
      @(negedge clk_ring);
      set_ring_in_valid(1'b0);
      set_ring_in_data(8'd0);
    endtask

    function automatic frame_t make_frame(int hop, int operation, int status, logic [15:0] address,
                                          logic [31:0] data, logic [7:0] tag);
      frame_t frame;
      frame[0] = {2'(status), 2'(operation), 4'(hop)};
      frame[1] = address[15:8];
      frame[2] = address[7:0];
      frame[3] = data[31:24];
      frame[4] = data[23:16];
      frame[5] = data[15:8];
      frame[6] = data[7:0];
      frame[7] = tag;
      return frame;
    endfunction

    task automatic ring_wait_response(logic [7:0] tag, realtime limit, output bit got, output frame_t frame,
                                      input bit response = 1'b1);
      realtime start = $realtime;
      got = 1'b0;
      while ($realtime - start < limit) begin
        @(posedge clk_ring);
        if (ring_frames.size() != 0) begin
          frame = ring_frames.pop_front();
          got = 1'b1;
          if (response && (frame[7] != tag || frame[0][3:0] != 4'd0)) begin
            fail($sformatf("ring response %h does not match tag %h", frame, tag));
          end
          return;
        end
      end
    endtask

    task automatic ring_lock();
      while (ring_locked) @(negedge clk_ring);
      ring_locked = 1'b1;
    endtask

    // One access from request to response, with status LOST when no response comes.
    task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data,
                               output int status, output logic [31:0] read_data);
      frame_t frame;
      frame_t response;
      bit got;
      logic [7:0] tag;

      ring_lock();
      ring_tag = ring_tag + 8'd1;
      tag = ring_tag;
      frame = make_frame(0, write ? 1 : 0, 0, address, data, tag);
      ring_send(frame);
      ring_wait_response(tag, 40000.0, got, response);
      ring_locked = 1'b0;
      if (!got) begin
        status = LOST;
        read_data = 32'd0;
        ring_lost++;
        return;
      end
      status = int'(response[0][7:6]);
      read_data = {response[3], response[4], response[5], response[6]};
      check(response[0][5:4] == (write ? 2'd3 : 2'd2) && {response[1], response[2]} == address,
            $sformatf("ring response %h to access of %h", response, address));
      if (write && status == OK) begin
        check(read_data == data, $sformatf("write response data %h for %h", read_data, data));
      end
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] data, int expect_status = OK);
      int status;
      logic [31:0] read_data;
      ring_access(1'b1, address, data, status, read_data);
      check(status == expect_status, $sformatf("write %h = %h status %0d, expected %0d", address, data,
                                              status, expect_status));
    endtask

    task automatic reg_read(logic [15:0] address, output logic [31:0] data, input int expect_status = OK);
      int status;
      ring_access(1'b0, address, 32'd0, status, data);
      check(status == expect_status, $sformatf("read %h status %0d, expected %0d", address, status,
                                              expect_status));
    endtask

    task automatic reg_expect(logic [15:0] address, logic [31:0] want, string what);
      logic [31:0] data;
      reg_read(address, data);
      check(data == want, $sformatf("%s: read %h, expected %h", what, data, want));
    endtask

    // ADDRESSES
    function automatic logic [15:0] part_address(int part, int offset);
      return {4'(part), 12'(offset)};
    endfunction

    function automatic logic [15:0] state_address(int part, int word, int half);
      return {4'(part), 3'b000, 8'(word), 1'(half)};
    endfunction

    function automatic logic [15:0] lag_address(int part, int word, int half);
      return {4'(part), 2'b01, 9'(word), 1'(half)};
    endfunction

    function automatic logic [15:0] coef_address(int word, int half);
      return {4'd5, 2'b00, 9'(word), 1'(half)};
    endfunction

    // MEMORY AND SLOT ACCESS
    // A half that the bench knows to hold the value already is not written again.
    task automatic write_state(int part, int word, logic [63:0] value, bit force_write = 1'b0);
      for (int half = 0; half < 2; half++) begin
        if (force_write || !state_known[part][word]
            || state_memory[part][word][32 * half +: 32] != value[32 * half +: 32]) begin
          reg_write(state_address(part, word, half), value[32 * half +: 32]);
        end
      end
      state_memory[part][word] = value;
      state_known[part][word] = 1'b1;
    endtask

    task automatic write_coef(int word, logic [63:0] value);
      for (int half = 0; half < 2; half++) begin
        if (!coef_known[word] || coef_memory[word][32 * half +: 32] != value[32 * half +: 32]) begin
          reg_write(coef_address(word, half), value[32 * half +: 32]);
        end
      end
      coef_memory[word] = value;
      coef_known[word] = 1'b1;
    endtask

    task automatic read_state(int part, int word, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(state_address(part, word, 0), low);
      reg_read(state_address(part, word, 1), high);
      value = {high, low};
    endtask

    // The expected value is taken when the read starts, and a block that completes during the read
    // repeats it.
    task automatic check_state_word(int part, int word, string what);
      logic [63:0] value;
      logic [63:0] expected;
      longint blocks;
      for (int attempt = 0; attempt < 4; attempt++) begin
        if (!state_known[part][word]) return;
        blocks = blocks_done;
        expected = state_memory[part][word];
        read_state(part, word, value);
        if (blocks_done != blocks) begin
          wait_quiet();
          continue;
        end
        check(value == expected, $sformatf("partition %0d state word %0d (%s) is %h, expected %h",
                                           part, word, what, value, expected));
        return;
      end
      fail($sformatf("bench: no quiet time to read partition %0d state word %0d", part, word));
    endtask

    // Coefficients change at ticks only, so a read in a command window has one answer.
    task automatic check_coef(int word);
      logic [31:0] low;
      logic [31:0] high;
      wait_command_window();
      reg_read(coef_address(word, 0), low);
      reg_read(coef_address(word, 1), high);
      if (!coef_known[word]) return;
      check({high, low} == coef_memory[word], $sformatf("coefficient word %0d is %h, expected %h", word, {high, low},
                                                       coef_memory[word]));
    endtask

    task automatic check_lag(int part, int slot, int lag);
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] expected;
      longint blocks;
      int word = slot * LAGS + lag;
      for (int attempt = 0; attempt < 4; attempt++) begin
        wait_quiet();
        blocks = blocks_done;
        expected = lag_memory[part][word];
        reg_read(lag_address(part, word, 0), low);
        reg_read(lag_address(part, word, 1), high);
        if (blocks_done != blocks) continue;
        if (!lag_known[part][word]) return;
        check({high, low} == expected, $sformatf("partition %0d slot %0d lag %0d sums %h, expected %h", part, slot,
                                                 lag, {high, low}, expected));
        return;
      end
      fail($sformatf("bench: no quiet time to read partition %0d lag word %0d", part, word));
    endtask

    // Lane words of a slot after a block: only in a quiet window, when no write-back is due.
    task automatic check_lane_words(int part, int slot);
      wait_quiet();
      check_state_word(part, 8 * slot, "carrier phase");
      check_state_word(part, 8 * slot + 1, "code phase");
      check_state_word(part, 8 * slot + 2, "code generator");
      check_state_word(part, 8 * slot + 3, "replica");
    endtask

    task automatic set_gains(int part, gains_t value);
      reg_write(part_address(part, GAINS + 0), 32'(value.k1));
      reg_write(part_address(part, GAINS + 1), 32'(value.k2));
      reg_write(part_address(part, GAINS + 2), 32'(value.k3));
      reg_write(part_address(part, GAINS + 3), 32'(value.kf1));
      reg_write(part_address(part, GAINS + 4), 32'(value.kf2));
      reg_write(part_address(part, GAINS + 5), 32'(value.kd1));
      reg_write(part_address(part, GAINS + 6), 32'(value.kd2));
      reg_write(part_address(part, DISC_SHIFT), 32'(value.disc_shift));
      reg_write(part_address(part, LOCK_MIN), 32'(value.lock_min));
      gains[part] = value;
    endtask

    task automatic check_gains(int part);
      reg_expect(part_address(part, GAINS + 0), 32'(gains[part].k1) & 32'hFFFF, "K1");
      reg_expect(part_address(part, GAINS + 1), 32'(gains[part].k2) & 32'hFFFF, "K2");
      reg_expect(part_address(part, GAINS + 2), 32'(gains[part].k3) & 32'hFFFF, "K3");
      reg_expect(part_address(part, GAINS + 3), 32'(gains[part].kf1) & 32'hFFFF, "KF1");
      reg_expect(part_address(part, GAINS + 4), 32'(gains[part].kf2) & 32'hFFFF, "KF2");
      reg_expect(part_address(part, GAINS + 5), 32'(gains[part].kd1) & 32'hFFFF, "KD1");
      reg_expect(part_address(part, GAINS + 6), 32'(gains[part].kd2) & 32'hFFFF, "KD2");
      reg_expect(part_address(part, DISC_SHIFT), 32'(gains[part].disc_shift), "DISC_SHIFT");
      reg_expect(part_address(part, LOCK_MIN), 32'(gains[part].lock_min), "LOCK_MIN");
    endtask

    // SLOT SETUP
    function automatic logic [63:0] settings_word(bit l2c, int spacing, logic [26:0] cm_init, logic [26:0] cl_init);
      return {7'd0, 2'(spacing - 1), l2c, cl_init, cm_init};
    endfunction

    function automatic logic [63:0] handover_word(bit enable, logic [23:0] epoch, logic [15:0] step);
      return {23'd0, step, enable, epoch};
    endfunction

    // A carrier rate below zero, so the upper half of the phase steps down at every borrow.
    function automatic slot_setup_t falling_carrier(slot_setup_t setup);
      logic [31:0] rate = 32'hF400_0000 + 32'(setup.carrier_rate[15:0]);
      setup.carrier_rate = rate;
      setup.frequency = rate;
      setup.model_word[31:0] = rate - 32'd4_000;
      setup.coef[0][63:32] = rate + 32'd1_000;
      return setup;
    endfunction

    // A slot with its own carrier and code, not tied to the signal.
    function automatic slot_setup_t free_setup(int part, int slot, int seed, int spacing, bit l2c);
      slot_setup_t setup;
      logic [31:0] mix = 32'h9E37_79B9 * (seed + 1) + 32'(part * 977 + slot * 131);
      logic [26:0] cm_init = 27'h12_3456 ^ 27'(mix * 7);
      logic [26:0] cl_init = 27'h7A_BCDE ^ 27'(mix * 13);
      setup.carrier_phase = {mix ^ 32'h5A5A_0F0F, mix * 32'd3};
      setup.code = '0;
      setup.code.fraction = mix * 32'd5;
      if (l2c) begin
        setup.code.generator = {l2c_step(cl_init), l2c_step(l2c_step(cm_init))};
        setup.code.chip = 14'(mix % 10230);
        setup.code.period = 7'(mix % 75);
        setup.code.half = mix[3];
      end else begin
        setup.code.generator = {34'd0, 10'(mix >> 4) | 10'h001, 10'h3FF};
        setup.code.chip = 14'(mix % 1023);
        setup.code.period = 7'(mix % 20);
      end
      setup.replica = {mix, ~mix};
      setup.carrier_rate = signal_rate[part] + 32'(int'(mix[7:0]) - 128) * 32'd97;
      setup.code_rate = signal_code_rate[part] + 32'(mix[11:4]);
      setup.frequency = setup.carrier_rate;
      setup.frequency_rate = 32'(int'(mix[5:0]) - 32);
      setup.delay = setup.code_rate;
      setup.blend = 16'd0;
      setup.previous_i = mix[15:8];
      setup.previous_q = mix[23:16];
      setup.model_word = {setup.code_rate + 32'd333, setup.carrier_rate - 32'd4_000};
      setup.settings = settings_word(l2c, spacing, cm_init, cl_init);
      setup.handover = handover_word(1'b0, 24'd0, 16'h1000);
      setup.coef[0] = {setup.carrier_rate + 32'd1_000, 32'(mix * 11)};
      setup.coef[1] = {32'd7, 32'(mix * 17)};
      setup.coef[2] = {32'd0, 32'(mix[15:0]) << 8};
      setup.coef[3] = {setup.code_rate - 32'd50, 32'(mix * 19)};
      setup.coef[4] = {32'd0, 32'(mix[19:0]) << 6};
      return setup;
    endfunction

    task automatic load_slot(int part, int slot, slot_setup_t setup, bit with_model = 1'b1);
      int global = 24 * part + slot;
      if (slot_active(part, slot)) begin
        fail($sformatf("bench: loading active slot %0d of partition %0d", slot, part));
      end
      write_state(part, 8 * slot, setup.carrier_phase);
      write_state(part, 8 * slot + 1, code_word(setup.code));
      write_state(part, 8 * slot + 2, {10'd0, setup.code.generator});
      write_state(part, 8 * slot + 3, setup.replica);
      write_state(part, 8 * slot + 4, {setup.code_rate, setup.carrier_rate});
      write_state(part, 8 * slot + 5, {setup.frequency_rate, setup.frequency});
      write_state(part, 8 * slot + 6, {setup.previous_q, setup.previous_i, setup.blend, setup.delay});
      write_state(part, 192 + slot, setup.settings);
      write_state(part, 216 + slot, setup.handover);
      if (!with_model) return;
      write_state(part, 8 * slot + 7, setup.model_word);
      for (int word = 0; word < 5; word++) begin
        write_coef(5 * global + word, setup.coef[word]);
      end
    endtask

    task automatic send_command(int part, int slot, int command, int expect_status = OK);
      int status;
      logic [31:0] read_data;
      realtime marked = last_marked_block_time;
      ring_access(1'b1, part_address(part, SLOT_CMD), {25'd0, 2'(command), 5'(slot)}, status, read_data);
      if (last_marked_block_time != marked) begin
        fail("bench: a slot command met a marked block");
      end
      check(status == expect_status, $sformatf("partition %0d slot %0d command %0d status %0d, expected %0d",
                                              part, slot, command, status, expect_status));
      if (status != OK) return;
      case (command)
        CMD_START_CLOSED, CMD_START_OPEN: begin
          slot_start_pending[part][slot] = 1'b1;
          slot_start_mode[part][slot] = (command == CMD_START_OPEN) ? OPEN : CLOSED;
        end
        CMD_HANDOVER: begin
          if (slot_command[part][slot] != CMD_STOP) slot_command[part][slot] = CMD_HANDOVER;
        end
        CMD_STOP: begin
          if (slot_start_pending[part][slot]) begin
            slot_start_pending[part][slot] = 1'b0;
          end else begin
            slot_command[part][slot] = CMD_STOP;
          end
        end
      endcase
    endtask

    task automatic slot_status_check(int part, int slot);
      logic [31:0] status;
      wait_command_window();
      reg_read(part_address(part, SLOT_STATUS + slot), status);
      check(status[1:0] == 2'(slot_mode[part][slot]) && status[2] == slot_start_pending[part][slot]
            && status[4:3] == 2'(slot_command[part][slot]) && status[15] == slot_gap[part][slot]
            && status[14:10] == 5'(slot_history_index[part][slot]) && status[9] == slot_locked[part][slot]
            && status[8:5] == 4'(slot_lock_count[part][slot]) && status[31:16] == 16'd0,
            $sformatf("partition %0d slot %0d status %h: mode %0d start %0d command %0d gap %0d index %0d lock %0d/%0d",
                      part, slot, status, slot_mode[part][slot], slot_start_pending[part][slot], slot_command[part][slot],
                      slot_gap[part][slot], slot_history_index[part][slot], slot_lock_count[part][slot],
                      slot_locked[part][slot]));
    endtask

    task automatic active_check(int part);
      logic [31:0] value;
      logic [23:0] want = 24'd0;
      wait_command_window();
      for (int slot = 0; slot < SLOTS; slot++) want[slot] = slot_active(part, slot);
      reg_read(part_address(part, ACTIVE), value);
      check(value[23:0] == want, $sformatf("partition %0d ACTIVE %h, expected %h", part, value, want));
    endtask

    // RESET EFFECTS
    // Reference effects of each reset, applied when the reset is asserted.
    // A reset outside any block processing leaves the words of active slots consistent.
    task automatic core_reset_effects(bit quiet = 1'b0);
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_mode[part][slot] != IDLE && !quiet) begin
            for (int word = 0; word < 8; word++) state_known[part][8 * slot + word] = 1'b0;
            for (int lag = 0; lag < LAGS; lag++) lag_known[part][slot * LAGS + lag] = 1'b0;
          end
          slot_mode[part][slot] = IDLE;
          slot_start_pending[part][slot] = 1'b0;
          slot_command[part][slot] = 0;
          slot_lock_count[part][slot] = 0;
          slot_locked[part][slot] = 1'b0;
          slot_history_index[part][slot] = 0;
          slot_gap[part][slot] = 1'b0;
          slot_first[part][slot] = 1'b0;
        end
        reset_gains(part);
        if (!drops_allowed && expected_epoch[part].size() != 0) begin
          fail($sformatf("partition %0d: %0d records still expected at a core reset", part,
                         expected_epoch[part].size()));
        end
        expected_epoch[part].delete();
        expected_history[part].delete();
        received_epoch[part] = 0;
        received_history[part] = 0;
        missed_epoch[part] = 0;
      end
      missed_history = 0;
      obs_words.delete();
      words_received = 0;
      epoch_number = 24'd0;
      blocks_done = 0;
      ticks_seen = 0;
      slot_cycles_expected = 0;
      block_cycles_expected = 0;
      bank_fill = 0;
      bank_mark = -1;
      moved_mark = 1'b0;

      // A tick whose mark the reset swallowed still counts for the spacing of the next one
      if (mark_pending) last_mark_index = delivered;
      mark_pending = 1'b0;
    endtask

    task automatic assert_core_reset(bit quiet = 1'b0);
      set_rst_core_n(1'b0);
      last_core_reset_time = $realtime;
      core_reset_effects(quiet);
    endtask

    task automatic assert_samp_reset();
      set_rst_samp_n(1'b0);
      if (rst_core_n) begin
        sample_gap();
      end
    endtask

    // The resets start released for a few clk_samp periods, so that the reset synchronizers fill with
    // ones and the flops behind them see a falling edge. A reset held from time zero leaves those flops
    // unreset in a two-state simulation.
    task automatic power_on_reset(realtime length);
      set_rst_core_n(1'b1);
      set_rst_samp_n(1'b1);
      set_rst_ring_n(1'b1);
      #(3.0 * SAMP_PERIOD);
      set_rst_core_n(1'b0);
      set_rst_samp_n(1'b0);
      set_rst_ring_n(1'b0);
      core_reset_effects();
      #(length);
      set_rst_core_n(1'b1);
      set_rst_samp_n(1'b1);
      set_rst_ring_n(1'b1);
      judging = 1'b1;
      repeat (4) @(negedge clk_ring);
    endtask

    // MEMORY BIST
    // A run takes 10 x 512 + 4 cycles from its start to the done bit at either level. The bench knows when
    // an access acts only to within its two frames, so busy is required before that time and done after
    // it, each with a margin for the port and bridge registers. A changed March element or pass length
    // moves the end by hundreds of cycles.
    localparam int MBIST_CYCLES = 10 * 512 + 4;
    localparam int MBIST_MARGIN = 40;

    // The access acts after the last byte of its request and before the first byte of its response.
    task automatic timed_access(bit write, logic [15:0] address, logic [31:0] data, output int status,
                                output logic [31:0] read_data, output realtime earliest, output realtime latest);
      realtime begin_time = $realtime;
      ring_access(write, address, data, status, read_data);
      earliest = begin_time + 7.0 * RING_PERIOD;
      latest = $realtime - 7.0 * RING_PERIOD;
    endtask

    task automatic mbist_start(logic [15:0] address[$], bit expect_refused = 1'b0);
      realtime earliest;
      realtime latest;
      int      status;
      logic [31:0] value;
      mbist_levels.delete();
      mbist_early.delete();
      mbist_late.delete();
      for (int level = 0; level < address.size(); level++) begin
        timed_access(1'b1, address[level], 32'd1, status, value, earliest, latest);
        check(status == (expect_refused ? REFUSED : OK), $sformatf("MBIST start at %h status %0d", address[level],
                                                                   status));
        if (expect_refused) continue;
        mbist_levels.push_back(address[level]);
        mbist_early.push_back(earliest);
        mbist_late.push_back(latest);
      end
    endtask

    task automatic mbist_finish(logic [31:0] result = 32'd2);
      realtime earliest;
      realtime latest;
      realtime limit;
      bit      finished[$];
      realtime busy_seen[$];                  // earliest time of the last read that found the run busy
      int      left = mbist_levels.size();
      int      status;
      logic [31:0] value;

      // Polls every level in turn from a few hundred cycles before the end
      if (left == 0) return;
      for (int level = 0; level < mbist_levels.size(); level++) begin
        finished.push_back(1'b0);
        busy_seen.push_back(mbist_late[level]);
      end
      if (mbist_early[0] + real'(MBIST_CYCLES - 400) * core_period > $realtime) begin
        #(mbist_early[0] + real'(MBIST_CYCLES - 400) * core_period - $realtime);
      end
      limit = mbist_late[left - 1] + real'(MBIST_CYCLES + 2000) * core_period;
      while (left > 0 && $realtime < limit) begin
        for (int level = 0; level < mbist_levels.size(); level++) begin
          realtime busy_until = mbist_early[level] + real'(MBIST_CYCLES - MBIST_MARGIN) * core_period;
          realtime done_after = mbist_late[level] + real'(MBIST_CYCLES + MBIST_MARGIN) * core_period;
          bit      busy_read;
          if (finished[level]) continue;
          timed_access(1'b0, mbist_levels[level], 32'd0, status, value, earliest, latest);
          check(status == OK, $sformatf("MBIST status read at %h status %0d", mbist_levels[level], status));

          // A failed bit may show while the run is still busy.
          busy_read = value[1:0] == 2'b01 && (value & ~result & ~32'd3) == 32'd0;
          if (latest < busy_until) begin
            check(busy_read, $sformatf("MBIST at %h reads %h at %0.0f cycles, before the run can end",
                                       mbist_levels[level], value, (latest - mbist_early[level]) / core_period));
          end else if (earliest > done_after) begin
            check(value == result, $sformatf("MBIST at %h reads %h at %0.0f cycles, after the run must end with %h",
                                             mbist_levels[level], value, (earliest - mbist_late[level]) / core_period,
                                             result));
          end else begin
            check(busy_read || value == result, $sformatf("MBIST at %h reads %h, expected busy or %h",
                                                          mbist_levels[level], value, result));
          end
          if (value[0] == 1'b1) begin
            busy_seen[level] = earliest;
          end else begin
            $display("MBIST at %h: done between %0.0f and %0.0f cycles after the start, reads %h", mbist_levels[level],
                     (busy_seen[level] - mbist_late[level]) / core_period, (latest - mbist_early[level]) / core_period,
                     value);
            finished[level] = 1'b1;
            left--;
          end
        end
      end
      check(left == 0, $sformatf("%0d MBIST runs still busy %0d cycles after their start", left,
                                 MBIST_CYCLES + 2000));
    endtask

    task automatic mbist_all(bit expect_refused = 1'b0);
      logic [15:0] address[$];
      address.push_back(TOP_MBIST);
      for (int part = 0; part < PARTS; part++) address.push_back(part_address(part, PART_MBIST));
      mbist_start(address, expect_refused);
      if (expect_refused) return;
      mbist_finish();
      mbist_clear_top();
      for (int part = 0; part < PARTS; part++) mbist_clear_partition(part);
    endtask

    // Words at address 0, at every single-bit address and at the last address hold data before a run and
    // zeros after it, so an engine address bit that sticks leaves data behind.
    function automatic int probe_word(int index, int last);
      if (index == 0) return 0;
      if ((1 << (index - 1)) >= last) return last;
      return 1 << (index - 1);
    endfunction

    task automatic mbist_fill_partition(int part);
      for (int index = 0; index <= 9; index++) begin
        int word = probe_word(index, 239);
        if (word < 192 && slot_active(part, word / 8)) continue;
        write_state(part, word, {32'h0F1E_2D3C ^ 32'(word), 32'hA5A5_0000 | 32'(word)});
      end
    endtask

    task automatic mbist_zero_partition(int part);
      for (int index = 0; index <= 9; index++) begin
        int word = probe_word(index, 239);
        reg_expect(state_address(part, word, index % 2), 32'd0,
                   $sformatf("partition %0d state word %0d after MBIST", part, word));
      end
      for (int index = 0; index <= 10; index++) begin
        int word = probe_word(index, SLOTS * LAGS - 1);
        reg_expect(lag_address(part, word, index % 2), 32'd0,
                   $sformatf("partition %0d lag word %0d after MBIST", part, word));
      end
    endtask

    task automatic mbist_fill_top();
      for (int index = 0; index <= 10; index++) begin
        int word = probe_word(index, 511);
        logic [63:0] value = {32'h3C00_0000 | 32'(word << 1), 32'h3C00_0000 | 32'(word)};
        for (int half = 0; half < 2; half++) reg_write(coef_address(word, half), value[32 * half +: 32]);
        if (word < 480) begin
          coef_memory[word] = value;
          coef_known[word] = 1'b1;
        end
      end
    endtask

    task automatic mbist_zero_top();
      for (int index = 0; index <= 10; index++) begin
        int word = probe_word(index, 511);
        reg_expect(coef_address(word, index % 2), 32'd0, $sformatf("coefficient word %0d after MBIST", word));
      end
    endtask

    // After a run every tested memory holds zeros.
    task automatic mbist_clear_partition(int part);
      for (int word = 0; word < 256; word++) begin
        state_memory[part][word] = 64'd0;
        state_known[part][word] = 1'b1;
      end
      for (int word = 0; word < SLOTS * LAGS; word++) begin
        lag_memory[part][word] = 64'd0;
        lag_known[part][word] = 1'b1;
      end
    endtask

    task automatic mbist_clear_top();
      for (int word = 0; word < 480; word++) begin
        coef_memory[word] = 64'd0;
        coef_known[word] = 1'b1;
      end
    endtask

    // Records made before the end of a stall were sent or dropped by now. Those still expected were lost.
    task automatic settle_drops(realtime stall_end);
      for (int part = 0; part < PARTS; part++) begin
        while (expected_epoch[part].size() != 0 && expected_epoch[part][0].made < stall_end) begin
          void'(expected_epoch[part].pop_front());
          missed_epoch[part]++;
        end
        while (expected_history[part].size() != 0 && expected_history[part][0].made < stall_end) begin
          void'(expected_history[part].pop_front());
          missed_history++;
        end
      end
      drops_allowed = 1'b0;
    endtask

    // RUN END
    task automatic drain_and_finish(bit figures = 1'b0);
      logic [31:0] value;
      int pending = 0;
      realtime start = $realtime;

      // Let every expected record leave the framer
      forever begin
        pending = 0;
        for (int part = 0; part < PARTS; part++) begin
          pending += expected_epoch[part].size() + expected_history[part].size();
        end
        if (pending == 0 || $realtime - start > 200000.0) break;
        if (drops_allowed && $realtime - last_word_time > 30000.0) break;
        #1000.0;
      end
      #5000.0;

      // Records still expected after a stall were dropped
      if (drops_allowed) begin
        for (int part = 0; part < PARTS; part++) begin
          missed_epoch[part] += expected_epoch[part].size();
          missed_history += expected_history[part].size();
          expected_epoch[part].delete();
          expected_history[part].delete();
        end
      end
      if (losses_expected) begin
        check(missed_history > 0 && missed_epoch[0] > 0, "bench: the stall lost nothing");
      end
      for (int part = 0; part < PARTS; part++) begin
        if (!drops_allowed) begin
          check(expected_epoch[part].size() == 0, $sformatf("partition %0d: %0d epoch records never arrived",
                                                           part, expected_epoch[part].size()));
          check(expected_history[part].size() == 0, $sformatf("partition %0d: %0d history blocks never arrived",
                                                             part, expected_history[part].size()));
        end
      end

      // Drop counters against what was lost
      reg_read(RECORD_DROPS_01, value);
      check(value[15:0] == 16'(missed_epoch[0]) && value[31:16] == 16'(missed_epoch[1]),
            $sformatf("RECORD_DROPS partitions 0 and 1 %h, lost %0d and %0d", value, missed_epoch[0],
                      missed_epoch[1]));
      reg_read(RECORD_DROPS_23, value);
      check(value[15:0] == 16'(missed_epoch[2]) && value[31:16] == 16'(missed_epoch[3]),
            $sformatf("RECORD_DROPS partitions 2 and 3 %h, lost %0d and %0d", value, missed_epoch[2],
                      missed_epoch[3]));
      reg_read(HISTORY_DROPS, value);
      check(value == 32'(missed_history), $sformatf("HISTORY_DROPS %0d, lost %0d", value, missed_history));
      reg_read(WORDS_SENT, value);
      check(value == 32'(words_received), $sformatf("WORDS_SENT %0d, received %0d", value, words_received));
      reg_read(TOP_TICKS, value);
      check(value == 32'(ticks_seen), $sformatf("TICKS %0d, issued %0d", value, ticks_seen));

      if (figures) begin
        int slot_most = 0;
        int block_most = 0;
        for (int part = 0; part < PARTS; part++) begin
          reg_read(part_address(part, SLOT_CYCLES), value);
          if (int'(value) > slot_most) slot_most = int'(value);
          check(value == 32'(slot_cycles_expected), $sformatf("partition %0d SLOT_CYCLES %0d, expected %0d",
                                                            part, value, slot_cycles_expected));
          reg_read(part_address(part, BLOCK_CYCLES), value);
          if (int'(value) > block_most) block_most = int'(value);
          check(value == 32'(block_cycles_expected), $sformatf("partition %0d BLOCK_CYCLES %0d, expected %0d",
                                                             part, value, block_cycles_expected));
        end
        $display("FIGURE slot_cycles %0d", slot_most);
        $display("FIGURE block_cycles %0d", block_most);
      end

      for (int part = 0; part < PARTS; part++) begin
        if (spacing_misses[part] != 0) begin
          $display("partition %0d: %0d records closer than %0d cycles", part, spacing_misses[part], RECORD_SPACING);
        end
      end
      $display("least record spacing %0d cycles over %0d pairs of headers that found the framer empty", spacing_least,
               spacing_pairs);
      $display("run %s: %0d checks, %0d errors, %0d records received, %t", test_name, checks, errors,
               records_received, $realtime);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    endtask

    // ACCESSES WHILE BUSY
    // Register-owned words never change while their slots run, so a read that waits behind the lane and
    // the loop engine at the state memory still has exactly one answer.
    task automatic check_settings_read(int part, int word, int half);
      logic [31:0] value;
      if (!state_known[part][word]) return;
      reg_read(state_address(part, word, half), value);
      check(value == state_memory[part][word][32 * half +: 32],
            $sformatf("partition %0d state word %0d half %0d read while busy: %h, expected %h", part, word, half,
                      value, state_memory[part][word][32 * half +: 32]));
    endtask

    // Patterns that set and clear every bit position across successive writes.
    function automatic logic [31:0] spare_pattern(int number);
      logic [31:0] ones = 32'hFFFF_FFFF >> (number % 32);
      return number[0] ? ~ones : ones ^ (32'h9E37_79B9 * 32'(number + 1));
    endfunction

    task automatic write_spare(int half, logic [31:0] value);
      reg_write(coef_address(480 + half / 2, half % 2), value);
      spare_coef[half] = value;
      spare_known[half] = 1'b1;
      spare_writes++;
    endtask

    task automatic check_spare(int half);
      if (!spare_known[half]) return;
      reg_expect(coef_address(480 + half / 2, half % 2), spare_coef[half],
                 $sformatf("spare coefficient word %0d half %0d", 480 + half / 2, half % 2));
    endtask

    // Until a number of marks: three spare coefficient writes right after every tick, which the model
    // engine queues behind its pass, and reads of settings words in between, which meet the blocks.
    task automatic busy_traffic(int marks);
      realtime mark_time = last_marked_block_time;
      longint  tick_count = ticks_seen;
      int      seen = 0;
      int      reads = 0;
      int      first;
      while (seen < marks) begin
        if (ticks_seen != tick_count) begin
          tick_count = ticks_seen;
          first = spare_writes % 64;
          for (int index = 0; index < 3; index++) write_spare((first + index) % 64, spare_pattern(spare_writes));
          for (int index = 0; index < 3; index++) check_spare((first + index) % 64);
        end else begin
          check_settings_read(reads % PARTS, 192 + (reads * 7) % 48, (reads / PARTS) % 2);
          reads++;
          #(real'($urandom_range(0, 40)) * 10.0);
        end
        if (last_marked_block_time != mark_time) begin
          seen++;
          mark_time = last_marked_block_time;
        end
      end
      $display("busy traffic: %0d settings reads, %0d spare coefficient writes", reads, spare_writes);
    endtask

    // POWER WINDOW
    // The sign-off power check averages each power run from the time printed here, so that the resets,
    // MBIST and the slot loads stay out of the figures. The partitions start this bank's block a few core
    // cycles later, once its last sample has crossed the FIFO.
    task automatic power_window(realtime start);
      $display("FIGURE power_from_ns %0d", longint'(start));
    endtask

    function automatic bit start_pending();
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_start_pending[part][slot]) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Pending starts are served together at the next marked bank, which then runs every slot of the run.
    task automatic window_after_starts();
      while (start_pending()) wait_marks(1);
      power_window(last_start_block_time);
    endtask

    // RUNS
    // Common start: every reset together, then ticks every mark_gap samples.
    task automatic start_run(int gap, realtime reset_length = 1200.0);
      power_on_reset(reset_length);
      mark_gap = gap;
      wait (writer_active);
      last_mark_index = delivered;
      ticks_enabled = 1'b1;
      reg_expect(TOP_ID, 32'h4852_4F54, "ID");
    endtask

    // Each start waits for a command window, so that no start meets the head of a marked block.
    task automatic start_slots(int part[$], int slot[$], int command[$]);
      for (int index = 0; index < part.size(); index++) begin
        wait_command_window();
        send_command(part[index], slot[index], command[index]);
      end
    endtask

    // Stops every active slot and waits for the final records.
    task automatic stop_all();
      wait_command_window();
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_active(part, slot)) send_command(part, slot, CMD_STOP);
        end
      end
      wait_marks(1);
      wait_command_window();
      for (int part = 0; part < PARTS; part++) active_check(part);
    endtask

    function automatic gains_t loop_gains(int variant);
      gains_t value;
      value.k1 = 16'sd180 + 16'(variant * 40);
      value.k2 = 16'sd24 + 16'(variant * 3);
      value.k3 = 16'sd2;
      value.kf1 = 16'sd11 - 16'(variant);
      value.kf2 = 16'sd1;
      value.kd1 = 16'sd90 + 16'(variant * 7);
      value.kd2 = 16'sd5;
      value.disc_shift = 5'(3 + variant);
      value.lock_min = 16'd40;
      return value;
    endfunction

    // WORKLOAD
    // Every slot OPEN. The memories are cleared by MBIST first, so only the halves that differ from
    // zero are written.
    function automatic slot_setup_t workload_setup(int part, int slot);
      slot_setup_t setup;
      logic [31:0] mix = 32'h9E37_79B9 * (24 * part + slot + 1);
      bit l2c = part[0];
      setup = '{default: '0};
      setup.carrier_phase = {mix, 32'd0};
      setup.code.chip = l2c ? 14'(mix % 10230) : 14'(mix % 1023);
      setup.code.period = l2c ? 7'(mix % 75) : 7'(mix % 20);
      if (l2c) begin
        setup.code.generator = {27'(mix * 3) | 27'd1, 27'(mix * 5) | 27'd1};
        setup.settings = settings_word(1'b1, 1 + slot % 4, 27'(mix * 5) | 27'd1, 27'(mix * 3) | 27'd1);
      end else begin
        setup.code.generator = {34'd0, 10'(mix >> 7) | 10'd1, 10'h3FF};
        setup.settings = settings_word(1'b0, 1 + slot % 4, 27'd0, 27'd0);
      end
      setup.carrier_rate = signal_rate[part] + 32'(slot * 3001);
      setup.code_rate = signal_code_rate[part] + 32'(slot * 64);
      setup.blend = 16'hFFFF;
      setup.coef[0] = {setup.carrier_rate + 32'(slot * 17), 32'd0};
      setup.coef[1] = {32'(slot + 1), 32'(mix) & 32'h00FF_FFFF};
      setup.coef[3] = {setup.code_rate - 32'(slot), 32'd0};
      setup.coef[4] = {32'(part + 1), 32'(mix) & 32'h0000_FFFF};
      return setup;
    endfunction

    task automatic run_workload();
      int parts[$];
      int slots[$];
      int commands[$];
      start_run(280);
      mbist_all();
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          load_slot(part, slot, workload_setup(part, slot));
          parts.push_back(part);
          slots.push_back(slot);
          commands.push_back(CMD_START_OPEN);
        end
      end

      // A long epoch holds all 96 starts
      wait_marks(1);
      mark_gap = 640;
      start_slots(parts, slots, commands);
      for (int part = 0; part < PARTS; part++) active_check(part);
      mark_gap = 280;
      window_after_starts();
      wait_marks(1);
      for (int part = 0; part < PARTS; part++) slot_status_check(part, 23 - 7 * part);

      // Twenty closes complete every slot's history block in one epoch
      busy_traffic(20);
      wait_command_window();
      for (int part = 0; part < PARTS; part++) begin
        check(received_history[part] == 24, $sformatf("partition %0d: %0d history blocks after 20 closes",
                                                      part, received_history[part]));
      end
      drain_and_finish(1'b1);
    endtask

    // SLOTS
    task automatic run_slots();
      slot_setup_t setup;
      longint start_edge;
      start_run(290);
      stall_percent = 20;
      for (int part = 0; part < PARTS; part++) begin
        set_gains(part, loop_gains(part));
        check_gains(part);
      end

      // One active slot per partition, partition 0 slot 5 on the signal of its stream
      wait_marks(1);
      mark_gap = 900;
      wait_command_window();
      start_edge = next_start_edge();
      load_slot(0, 5, tracking_setup(0, 5, 1, start_edge));
      setup = free_setup(1, 0, 2, 2, 1'b1);
      setup.code.chip = 14'd10226;
      setup.code.period = 7'd74;
      setup.code.half = 1'b0;
      load_slot(1, 0, setup);
      setup = free_setup(2, 23, 3, 3, 1'b0);
      setup.code.chip = 14'd1010;
      setup.code.period = 7'd19;
      load_slot(2, 23, setup);
      setup = falling_carrier(free_setup(3, 12, 4, 4, 1'b1));
      setup.code.chip = 14'd10180;
      setup.code.period = 7'd8;
      load_slot(3, 12, setup);
      start_slots('{0, 1, 2, 3}, '{5, 0, 23, 12}, '{CMD_START_CLOSED, CMD_START_OPEN, CMD_START_CLOSED,
                                                   CMD_START_CLOSED});
      check_start_in_time(start_edge);
      wait_marks(1);
      mark_gap = 290;
      for (int part = 0; part < PARTS; part++) active_check(part);
      wait_blocks(1);
      check_lag(0, 5, PROMPT);
      check_lag(1, 0, NOISE);
      wait_marks(3);
      check_lane_words(0, 5);
      check_state_word(0, 8 * 5 + 4, "applied rates");
      check_state_word(0, 8 * 5 + 5, "carrier loop");
      check_state_word(0, 8 * 5 + 6, "delay and blend");
      check_state_word(1, 8 * 0 + 7, "model rates");
      check_state_word(1, 8 * 0 + 4, "applied rates");
      check_coef(5 * 24 + 0);
      check_coef(5 * 24 + 1);
      check_coef(5 * 24 + 3);
      check_coef(5 * 77 + 2);
      slot_status_check(1, 0);
      check_lag(0, 5, EARLY);
      check_lag(0, 5, LAGS - 1);
      check_lag(3, 12, LATE);
      slot_status_check(0, 5);

      // Two active slots per partition, the new ones with falling carrier phases and period counts that
      // step within the run
      setup = falling_carrier(free_setup(0, 6, 5, 2, 1'b0));
      setup.code.chip = 14'd1000;
      setup.code.period = 7'd3;
      load_slot(0, 6, setup);
      setup = falling_carrier(free_setup(1, 23, 6, 1, 1'b0));
      setup.code.chip = 14'd1005;
      setup.code.period = 7'd0;
      load_slot(1, 23, setup);
      setup = falling_carrier(free_setup(2, 0, 7, 1, 1'b1));
      setup.code.chip = 14'd10200;
      setup.code.period = 7'd2;
      load_slot(2, 0, setup);
      setup = falling_carrier(free_setup(3, 13, 8, 4, 1'b0));
      setup.code.chip = 14'd1015;
      setup.code.period = 7'd11;
      load_slot(3, 13, setup);

      // An L2C chip count loaded above the CM period runs on past 10,237 without a reload. The third slot
      // of partition 3 also has the model engine return to that partition after 11 cycles.
      setup = free_setup(3, 14, 10, 2, 1'b1);
      setup.code.chip = 14'd10232;
      setup.code.period = 7'd74;
      setup.code.half = 1'b1;
      load_slot(3, 14, setup);
      start_slots('{0, 1, 2, 3, 3}, '{6, 23, 0, 13, 14}, '{CMD_START_OPEN, CMD_START_CLOSED, CMD_START_CLOSED,
                                                         CMD_START_OPEN, CMD_START_OPEN});
      wait_marks(2);
      check_lag(0, 6, PROMPT);
      check_lag(0, 5, PROMPT);
      check_lag(2, 0, 3);
      check_lane_words(1, 23);
      wait_marks(2);
      check_lag(1, 23, LAGS - 1);
      check_lag(2, 23, 0);
      for (int part = 0; part < PARTS; part++) active_check(part);

      // Final state of every slot once stopped, with every lag of one slot per partition
      stop_all();
      for (int lag = 0; lag < LAGS; lag++) begin
        check_lag(0, 5, lag);
        check_lag(0, 6, lag);
        check_lag(1, 0, lag);
        check_lag(2, 23, lag);
        check_lag(3, 12, lag);
      end
      check_lane_words(0, 5);
      check_lane_words(0, 6);
      check_lane_words(1, 0);
      check_lane_words(2, 23);
      check_lane_words(3, 13);
      check_lane_words(3, 14);
      drain_and_finish();
    endtask

    // IDLE
    task automatic run_idle();
      logic [31:0] value;
      start_run(270);

      // The ring frames and chains come first, so that the idle epochs after them carry no traffic beyond
      // the checks of each epoch. The chains write state words, which would raise memory enables there.
      ring_node_checks();
      ring_chain_checks();

      for (int epoch = 0; epoch < 6; epoch++) begin
        wait_marks(1);
        if (epoch == 0) power_window(last_marked_block_time);
        wait_quiet();
        for (int part = 0; part < PARTS; part++) begin
          reg_expect(part_address(part, EPOCH), 32'(epoch_number), "EPOCH");
          reg_expect(part_address(part, BLOCK), 32'(blocks_done), "BLOCK");
        end
        reg_expect(TOP_TICKS, 32'(ticks_seen), "TICKS");
        active_check(epoch % 4);
      end
      for (int slot = 0; slot < SLOTS; slot += 7) slot_status_check(slot % 4, slot);
      check(!obs_ever_valid, "obs_valid rose with no active slot");
      drain_and_finish();
    endtask

    // Sample 0 of the block that will hold the next mark, as a clk_samp edge number.
    function automatic longint next_start_edge();
      longint mark = next_mark_index();
      longint bank_start = delivered - bank_fill;
      longint block_start = bank_start + ((mark - bank_start) / 64) * 64;
      return samp_edges + block_start - delivered;
    endfunction

    // A slot whose code and carrier match the signal of its stream from a given block on.
    function automatic slot_setup_t tracking_setup(int part, int slot, int spacing, longint start_edge);
      slot_setup_t setup = free_setup(part, slot, 9, spacing, part[0]);
      setup.settings = settings_word(part[0], spacing, signal_settings[part].cm_init, signal_settings[part].cl_init);
      setup.code = signal_code_at(part, start_edge + PROMPT * spacing);
      setup.carrier_phase = {32'd77 + 32'(slot), signal_phase_at(part, start_edge)};
      setup.carrier_rate = signal_rate[part];
      setup.code_rate = signal_code_rate[part];
      setup.frequency = signal_rate[part];
      setup.frequency_rate = 32'd0;
      setup.delay = signal_code_rate[part];
      setup.previous_i = 8'd0;
      setup.previous_q = 8'd0;
      setup.replica = 64'd0;
      setup.coef[0] = {signal_rate[part] + 32'd20_000, 32'd0};
      setup.coef[1] = {32'd3, 32'h8000_0000};
      setup.coef[2] = 64'd0;
      setup.coef[3] = {signal_code_rate[part] + 32'd900, 32'd0};
      setup.coef[4] = {32'd1, 32'd0};
      setup.model_word = {signal_code_rate[part], signal_rate[part]};
      return setup;
    endfunction

    // Checks that a start sent after next_start_edge() was still served in that block.
    task automatic check_start_in_time(longint start_edge);
      check(samp_edges < start_edge + 64, "bench: a start reached the lane after its block");
    endtask

    // PARTIAL
    task automatic run_partial();
      int parts[$];
      int slots[$];
      int commands[$];
      start_run(280);
      for (int part = 0; part < PARTS; part++) begin
        set_gains(part, loop_gains(part));
        for (int index = 0; index < 8; index++) begin
          slot_setup_t setup = free_setup(part, 3 * index, index, 1 + index % 4, part[0]);
          load_slot(part, 3 * index, setup, 1'b0);
          parts.push_back(part);
          slots.push_back(3 * index);
          commands.push_back(CMD_START_CLOSED);
        end
      end
      start_slots(parts, slots, commands);
      window_after_starts();
      wait_marks(6);
      for (int part = 0; part < PARTS; part++) slot_status_check(part, 21);
      check_lag(0, 9, PROMPT);
      drain_and_finish();
    endtask

    // HANDOVER
    // Partition 0 slot 4 locks, then loses lock at the close of its scheduled handover epoch.
    task automatic run_handover();
      longint start_edge;
      slot_setup_t setup;
      gains_t value;
      logic [23:0] loss_epoch;
      start_run(265);
      history_stall = 8;
      value = '{default: '0};
      value.disc_shift = 5'd2;
      value.lock_min = 16'd64;
      set_gains(0, value);
      set_gains(1, loop_gains(0));
      set_gains(2, loop_gains(1));

      // A long epoch leaves time to load the slots before their start block
      wait_marks(1);
      mark_gap = 1300;
      wait_command_window();
      start_edge = next_start_edge();
      setup = tracking_setup(0, 4, 1, start_edge);
      setup.handover = handover_word(1'b0, 24'd0, 16'h3000);
      load_slot(0, 4, setup);
      setup = tracking_setup(0, 9, 2, start_edge);
      setup.handover = handover_word(1'b0, 24'd0, 16'h5000);
      load_slot(0, 9, setup);
      setup = tracking_setup(1, 0, 1, start_edge);
      load_slot(1, 0, setup);
      setup = tracking_setup(2, 4, 3, start_edge);
      setup.handover = handover_word(1'b1, epoch_number + 24'd4, 16'h2000);
      load_slot(2, 4, setup);
      setup = tracking_setup(3, 23, 1, start_edge);
      setup.blend = 16'hFFFF;
      load_slot(3, 23, setup);
      start_slots('{0, 0, 1, 2, 3}, '{4, 9, 0, 4, 23}, '{CMD_START_CLOSED, CMD_START_CLOSED, CMD_START_CLOSED,
                                                        CMD_START_CLOSED, CMD_START_OPEN});
      check_start_in_time(start_edge);
      wait_marks(1);
      mark_gap = 265;

      // Hand over now on the L2C slot
      wait_marks(2);
      wait_command_window();
      send_command(1, 0, CMD_HANDOVER);
      send_command(3, 23, CMD_HANDOVER, REFUSED);

      // Lock needs 15 passing closes
      wait_marks(14);
      wait_command_window();
      check(slot_locked[0][4] && slot_locked[0][9], "bench: partition 0 slots 4 and 9 did not lock");
      slot_status_check(0, 4);
      slot_status_check(2, 4);

      // Five failing closes lose lock at the close of the scheduled handover
      loss_epoch = epoch_number + 24'd5;
      value.lock_min = 16'hFFFF;
      reg_write(part_address(0, LOCK_MIN), 32'hFFFF);
      gains[0] = value;
      reg_write(state_address(0, 216 + 4, 0), 32'(handover_word(1'b1, loss_epoch, 16'h3000)));
      state_memory[0][216 + 4] = handover_word(1'b1, loss_epoch, 16'h3000);
      wait_marks(4);
      wait_command_window();
      check(slot_mode[0][4] == CLOSED && slot_locked[0][4], "bench: partition 0 slot 4 left CLOSED early");
      slot_status_check(0, 4);
      wait_marks(1);
      wait_command_window();
      check(slot_mode[0][4] == BLEND && slot_mode[0][9] == BLEND && !slot_locked[0][4],
            "bench: partition 0 slots 4 and 9 are not in BLEND after the loss of lock");
      slot_status_check(0, 4);
      slot_status_check(0, 9);
      check_lane_words(0, 4);

      // The blend runs to OPEN without a phase step
      wait_marks(7);
      wait_command_window();
      check(slot_mode[0][4] == OPEN && slot_mode[0][9] == OPEN && slot_mode[2][4] == OPEN,
            "bench: blends did not reach OPEN");
      for (int part = 0; part < PARTS; part++) active_check(part);
      stop_all();
      check_lane_words(0, 4);
      check_state_word(0, 8 * 4 + 4, "applied rates");
      check_state_word(0, 8 * 4 + 6, "delay and blend");
      drain_and_finish();
    endtask

    // STALL
    task automatic run_stall();
      realtime stall_end;
      int parts[$];
      int slots[$];
      int commands[$];
      start_run(270);
      mbist_all();
      for (int slot = 0; slot < SLOTS; slot++) begin
        load_slot(0, slot, workload_setup(0, slot));
        parts.push_back(0);
        slots.push_back(slot);
        commands.push_back(CMD_START_OPEN);
      end
      for (int part = 1; part < PARTS; part++) begin
        for (int slot = 10; slot < 12; slot++) begin
          load_slot(part, slot, workload_setup(part, slot));
          parts.push_back(part);
          slots.push_back(slot);
          commands.push_back(CMD_START_OPEN);
        end
      end
      start_slots(parts, slots, commands);

      // Marks late in their block put the closes of partition 0 inside the model pass, where the lane and
      // the loop engine keep the model port's writes waiting
      mark_targets = '{63, 62, 61, 60, 63, 59, 58, 57, 63, 62, 56, 55, 63, 61, 54, 53, 63, 60, 52, 51};
      busy_traffic(20);

      // obs_ready low from before the twentieth close until after the twenty-second
      wait_command_window();
      drops_allowed = 1'b1;
      hold_stall = 1'b1;
      wait_marks(3);
      wait_command_window();
      hold_stall = 1'b0;
      stall_end = $realtime;
      wait_marks(2);
      settle_drops(stall_end);
      stop_all();
      losses_expected = 1'b1;
      drain_and_finish();
    endtask

    // STOP
    task automatic run_stop();
      slot_setup_t setup;
      start_run(270);
      for (int part = 0; part < PARTS; part++) set_gains(part, loop_gains(part));
      load_slot(0, 0, free_setup(0, 0, 1, 1, 1'b0));
      setup = free_setup(0, 1, 2, 2, 1'b0);
      setup.handover = handover_word(1'b0, 24'd0, 16'h0800);
      load_slot(0, 1, setup);
      load_slot(0, 2, free_setup(0, 2, 3, 3, 1'b0));
      load_slot(1, 5, free_setup(1, 5, 4, 1, 1'b1));
      load_slot(2, 7, free_setup(2, 7, 5, 4, 1'b0));
      load_slot(3, 11, free_setup(3, 11, 6, 2, 1'b1));
      start_slots('{0, 0, 0, 1, 2, 3}, '{0, 1, 2, 5, 7, 11}, '{CMD_START_CLOSED, CMD_START_CLOSED, CMD_START_OPEN,
                                                             CMD_START_OPEN, CMD_START_CLOSED, CMD_START_CLOSED});
      wait_marks(2);

      // Refused commands and writes
      wait_command_window();
      send_command(0, 2, CMD_HANDOVER, REFUSED);
      send_command(0, 0, CMD_START_CLOSED, REFUSED);
      send_command(0, 20, CMD_STOP, REFUSED);
      send_command(0, 20, CMD_HANDOVER, REFUSED);
      reg_write(state_address(0, 8 * 0 + 4, 0), 32'h1234, REFUSED);
      reg_write(state_address(0, 8 * 2 + 7, 1), 32'h1234, REFUSED);
      reg_write(state_address(0, 245, 0), 32'h1234, REFUSED);
      reg_expect(state_address(0, 245, 1), 32'd0, "unused state word");
      send_command(0, 1, CMD_HANDOVER);
      wait_marks(3);

      // A start withdrawn at once
      wait_command_window();
      load_slot(0, 3, free_setup(0, 3, 7, 1, 1'b0));
      send_command(0, 3, CMD_START_CLOSED);
      active_check(0);
      reg_write(state_address(0, 8 * 3, 0), 32'h1234, REFUSED);
      send_command(0, 3, CMD_STOP);
      active_check(0);
      slot_status_check(0, 3);

      // Stops from CLOSED, BLEND and OPEN
      check(slot_mode[0][1] == BLEND, "bench: partition 0 slot 1 is not in BLEND");
      send_command(0, 0, CMD_STOP);
      send_command(0, 1, CMD_STOP);
      send_command(0, 2, CMD_STOP);
      send_command(1, 5, CMD_STOP);
      send_command(2, 7, CMD_HANDOVER);
      send_command(2, 7, CMD_STOP);
      send_command(2, 7, CMD_HANDOVER);
      send_command(3, 11, CMD_HANDOVER);
      send_command(3, 11, CMD_STOP);
      send_command(3, 11, CMD_HANDOVER);
      slot_status_check(2, 7);
      slot_status_check(3, 11);
      wait_marks(1);
      wait_command_window();
      for (int part = 0; part < PARTS; part++) active_check(part);
      for (int slot = 0; slot < 4; slot++) slot_status_check(0, slot);

      // Nothing more from the stopped slots
      wait_marks(2);
      wait_command_window();
      for (int slot = 0; slot < 3; slot++) begin
        check_lane_words(0, slot);
        check_state_word(0, 8 * slot + 4, "applied rates");
        check_state_word(0, 8 * slot + 5, "carrier loop");
        check_state_word(0, 8 * slot + 6, "delay and blend");
      end
      check_lane_words(3, 11);
      for (int lag = 0; lag < LAGS; lag += 3) check_lag(0, 1, lag);

      // A stopped slot starts again from new words
      load_slot(0, 1, free_setup(0, 1, 8, 1, 1'b1));
      send_command(0, 1, CMD_START_OPEN);
      wait_marks(3);
      stop_all();
      drain_and_finish();
    endtask

    // EPOCHS
    // Marks at chosen samples of their block, with adjacent slots so that consecutive slot blocks split.
    task automatic run_epochs();
      slot_setup_t setup;
      start_run(300);
      stall_percent = 20;
      for (int part = 0; part < PARTS; part++) set_gains(part, loop_gains(3 - part));
      load_slot(0, 0, free_setup(0, 0, 11, 1, 1'b0));
      setup = free_setup(0, 1, 12, 4, 1'b1);
      setup.code.chip = 14'd10190;
      setup.code.period = 7'd9;
      load_slot(0, 1, setup);
      load_slot(0, 2, free_setup(0, 2, 13, 2, 1'b0));
      load_slot(0, 23, free_setup(0, 23, 14, 3, 1'b0));
      load_slot(1, 0, free_setup(1, 0, 15, 1, 1'b1));
      load_slot(1, 1, free_setup(1, 1, 16, 2, 1'b1));
      load_slot(1, 2, free_setup(1, 2, 20, 3, 1'b1));
      load_slot(2, 10, free_setup(2, 10, 17, 3, 1'b0));
      load_slot(2, 11, free_setup(2, 11, 21, 1, 1'b0));
      load_slot(2, 12, free_setup(2, 12, 22, 2, 1'b1));
      load_slot(3, 21, free_setup(3, 21, 23, 2, 1'b0));
      setup = free_setup(3, 22, 18, 4, 1'b1);
      setup.code.chip = 14'd16379;
      setup.code.half = 1'b1;
      load_slot(3, 22, setup);
      load_slot(3, 23, free_setup(3, 23, 19, 1, 1'b0));
      mark_targets = '{5, 0, 1, 15, 16, 63, 62, 31, 0, 63, 1, 16};
      start_slots('{0, 0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3}, '{0, 1, 2, 23, 0, 1, 2, 10, 11, 12, 21, 22, 23},
                  '{CMD_START_CLOSED, CMD_START_CLOSED, CMD_START_OPEN, CMD_START_CLOSED, CMD_START_CLOSED,
                    CMD_START_OPEN, CMD_START_CLOSED, CMD_START_CLOSED, CMD_START_OPEN, CMD_START_CLOSED,
                    CMD_START_OPEN, CMD_START_CLOSED, CMD_START_OPEN});
      for (int index = 0; index < 6; index++) begin
        wait_marks(2);
        check_lag(0, index % 3, (index * 5) % LAGS);
        check_lag(3, 22 + index % 2, PROMPT);
      end

      // Stops at marks on samples 63 and then 62, while a later slot of each partition still runs. The
      // end-of-block job of a stopping slot then waits for its epoch job, 7 or 6 cycles, and its opening
      // sums stay in the lag memory.
      wait_marks(1);
      wait_command_window();
      mark_targets = '{63, 62};
      start_slots('{0, 1, 2, 3}, '{0, 0, 10, 21}, '{CMD_STOP, CMD_STOP, CMD_STOP, CMD_STOP});
      wait_marks(1);
      stop_all();
      for (int lag = 0; lag < LAGS; lag++) begin
        check_lag(0, 0, lag);
        check_lag(0, 1, lag);
        check_lag(1, 0, lag);
        check_lag(1, 1, lag);
        check_lag(2, 10, lag);
        check_lag(2, 11, lag);
        check_lag(3, 21, lag);
        check_lag(3, 22, lag);
      end
      drain_and_finish();
    endtask

    // WAKE
    // An idle partition keeps counting, then starts a slot with a scheduled handover.
    task automatic run_wake();
      slot_setup_t setup;
      longint start_edge;
      logic [23:0] handover_epoch;
      start_run(270);
      for (int epoch = 0; epoch < 4; epoch++) begin
        wait_marks(1);
        wait_quiet();
        for (int part = 0; part < PARTS; part++) begin
          reg_expect(part_address(part, EPOCH), 32'(epoch_number), "EPOCH while idle");
          reg_expect(part_address(part, BLOCK), 32'(blocks_done), "BLOCK while idle");
        end
      end
      set_gains(0, loop_gains(2));
      wait_marks(1);
      mark_gap = 900;
      wait_command_window();
      start_edge = next_start_edge();
      handover_epoch = epoch_number + 24'd3;
      setup = tracking_setup(0, 9, 1, start_edge);
      setup.handover = handover_word(1'b1, handover_epoch, 16'h4000);
      load_slot(0, 9, setup);
      setup = free_setup(2, 0, 21, 2, 1'b0);
      setup.handover = handover_word(1'b1, handover_epoch, 16'h4000);
      load_slot(2, 0, setup);

      // A second slot in partition 2 has the model engine return to it after 11 cycles
      load_slot(2, 1, free_setup(2, 1, 22, 3, 1'b1));
      start_slots('{0, 2, 2}, '{9, 0, 1}, '{CMD_START_CLOSED, CMD_START_CLOSED, CMD_START_OPEN});
      check_start_in_time(start_edge);

      // Opening sums of the first block
      wait_marks(1);
      mark_gap = 270;
      for (int lag = 0; lag < LAGS; lag += 2) check_lag(0, 9, lag);
      check_lane_words(0, 9);
      wait_marks(2);
      wait_command_window();
      check(slot_mode[0][9] == BLEND && slot_mode[2][0] == BLEND, "bench: scheduled handover did not happen");
      slot_status_check(0, 9);
      wait_marks(4);
      stop_all();
      drain_and_finish();
    endtask

    // MBIST
    task automatic run_mbist();
      logic [31:0] value;
      logic [63:0] word;
      int parts[$];
      int slots[$];
      int commands[$];
      start_run(270);

      // The top refuses a start while any one partition has a start pending. Each start is withdrawn at
      // once, well before the next mark could serve it.
      for (int part = 0; part < PARTS; part++) begin
        wait_command_window(15000.0);
        send_command(part, 9 + part, CMD_START_OPEN);
        reg_write(TOP_MBIST, 32'd1, REFUSED);
        send_command(part, 9 + part, CMD_STOP);
      end

      // Refused while a start waits for its mark, and while the slot is active
      load_slot(0, 2, free_setup(0, 2, 1, 1, 1'b0));
      wait_command_window();
      send_command(0, 2, CMD_START_CLOSED);
      reg_write(part_address(0, PART_MBIST), 32'd1, REFUSED);
      reg_write(TOP_MBIST, 32'd1, REFUSED);
      wait_marks(1);
      wait_command_window();
      reg_write(part_address(0, PART_MBIST), 32'd1, REFUSED);
      reg_write(TOP_MBIST, 32'd1, REFUSED);

      // A partition with every slot idle may run on its own
      mbist_fill_partition(1);
      mbist_start('{part_address(1, PART_MBIST)});
      reg_read(part_address(1, PART_MBIST), value);
      check(value == 32'd1, $sformatf("partition 1 MBIST not busy: %h", value));
      reg_write(state_address(1, 192, 0), 32'h55, REFUSED);
      reg_read(lag_address(1, 7, 1), value, REFUSED);
      send_command(1, 4, CMD_START_OPEN, REFUSED);
      mbist_finish();
      mbist_clear_partition(1);
      mbist_zero_partition(1);
      stop_all();

      // Each other level alone, after slot 2 of partition 0 has left its words
      mbist_fill_top();
      mbist_start('{TOP_MBIST});
      mbist_finish();
      mbist_clear_top();
      mbist_zero_top();
      for (int part = 0; part < PARTS; part++) begin
        if (part == 1) continue;
        mbist_fill_partition(part);
        mbist_start('{part_address(part, PART_MBIST)});
        mbist_finish();
        mbist_clear_partition(part);
        mbist_zero_partition(part);
      end

      // Every memory of the chip
      mbist_all();
      reg_read(part_address(3, PART_MBIST), value);
      reg_expect(state_address(2, 8 * 5 + 3, 1), 32'd0, "state word after MBIST");
      reg_expect(lag_address(3, 100, 0), 32'd0, "lag word after MBIST");
      reg_expect(coef_address(77, 1), 32'd0, "coefficient after MBIST");

      // A stuck bit in each memory in turn
      mbist_faults();

      // Slots run again from new words. Partition 1 holds three, so the model engine returns to it after
      // 11 cycles.
      load_slot(0, 2, free_setup(0, 2, 5, 2, 1'b1));
      load_slot(1, 4, free_setup(1, 4, 6, 1, 1'b0));
      load_slot(1, 5, free_setup(1, 5, 8, 2, 1'b1));
      load_slot(1, 6, free_setup(1, 6, 9, 4, 1'b0));
      load_slot(3, 20, free_setup(3, 20, 7, 3, 1'b1));
      start_slots('{0, 1, 1, 1, 3}, '{2, 4, 5, 6, 20}, '{CMD_START_CLOSED, CMD_START_OPEN, CMD_START_OPEN,
                                                        CMD_START_CLOSED, CMD_START_CLOSED});
      wait_marks(4);
      check_lag(0, 2, PROMPT);
      stop_all();

      // Every slot of the chip starts and stops once, from the zeros that MBIST left or the words above,
      // so a fault in the commands of a single slot gives a missing final record. The commands take two
      // epochs of 400 samples.
      wait_marks(1);
      mark_gap = 400;
      parts.delete();
      slots.delete();
      commands.delete();
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          parts.push_back(part);
          slots.push_back(slot);
          commands.push_back(slot[0] ? CMD_START_CLOSED : CMD_START_OPEN);
        end
      end
      start_slots(parts, slots, commands);
      wait_marks(2);
      for (int index = 0; index < commands.size(); index++) commands[index] = CMD_STOP;
      start_slots(parts, slots, commands);
      wait_marks(1);
      for (int part = 0; part < PARTS; part++) active_check(part);
      drain_and_finish();
    endtask

    // MEMORY FAULTS
    // Each memory in turn holds one stuck bit at one word through an MBIST run of its level, which must
    // name that memory alone, and the next run of the level, with the fault removed, must pass. The
    // words and bits reach both ends of the address range and of the word.
    task automatic mbist_faults();
      int     fault_word[13] = '{0, 511, 256, 170, 341, 255, 0, 0, 511, 128, 287, 85, 170};
      int     fault_bit[13] = '{0, 63, 31, 32, 1, 62, 7, 56, 15, 48, 23, 40, 9};
      string  memory[13];
      int     model[13];
      logic [15:0] level[13];
      int     flag[13];
      logic [31:0] result;
      memory_fault_pkg::remove();

      // Memories by instance name, with the top MBIST bit or the partition MBIST bit that names each
      memory[0] = "u_coef.u_macro";
      for (int index = 0; index < 5; index++) begin
        if (index > 0) memory[index] = $sformatf("u_hist%0d.u_macro", index - 1);
        level[index] = TOP_MBIST;
        flag[index] = 2 + index;
      end
      for (int part = 0; part < PARTS; part++) begin
        for (int lag = 0; lag < 2; lag++) begin
          int    index = 5 + 2 * part + lag;
          string kind = lag ? "lag" : "state";
          memory[index] = $sformatf("u_part%0d.u_%s_mem.u_macro", part, kind);
          level[index] = part_address(part, PART_MBIST);
          flag[index] = 2 + lag;
        end
      end

      // A memory whose model the bench cannot find is never faulted, and the run fails.
      for (int index = 0; index < 13; index++) begin
        model[index] = memory_fault_pkg::find(memory[index]);
        check(model[index] >= 0, $sformatf("%s cannot be faulted: %0s memory model named so", memory[index],
                                           model[index] == -1 ? "no" : "more than one"));
      end
      $display("memory models: %0d", memory_fault_pkg::names.size());

      for (int index = 0; index < 13; index++) begin
        bit stuck = index[0];
        if (model[index] < 0) continue;
        for (int part = 0; part < PARTS; part++) reg_expect(part_address(part, ACTIVE), 32'd0, "ACTIVE before MBIST");

        // Faulty run
        memory_fault_pkg::place(model[index], fault_word[index], fault_bit[index], stuck);
        $display("fault in %s: word %0d bit %0d stuck at %0d", memory_fault_pkg::names[model[index]],
                 fault_word[index], fault_bit[index], stuck);
        result = 32'd2 | (32'd1 << flag[index]);
        mbist_start('{level[index]});
        mbist_finish(result);
        check(memory_fault_pkg::hits == 5, $sformatf("%s: the faulty word was read %0d times, the March reads it 5",
                                                     memory[index], memory_fault_pkg::hits));

        // Clean run
        memory_fault_pkg::remove();
        mbist_start('{level[index]});
        mbist_finish();
      end

      mbist_clear_top();
      for (int part = 0; part < PARTS; part++) mbist_clear_partition(part);
    endtask

    // RING NODE
    // Frames that the node forwards, drops or answers with an error.
    task automatic ring_node_checks();
      frame_t frame;
      frame_t response;
      bit got;
      logic [31:0] value;

      reg_read(16'h4005, value, REFUSED);
      reg_write(16'h6010, 32'd1, REFUSED);
      reg_read(16'hF000, value, REFUSED);
      reg_read(part_address(2, 12'h900), value, REFUSED);
      reg_write(part_address(1, EPOCH), 32'd5, REFUSED);
      reg_write(TOP_ID, 32'd5, REFUSED);

      // A request for a later node leaves with its hop count decreased
      ring_lock();
      frame = make_frame(3, 1, 0, 16'h0810, 32'hDEAD_BEEF, 8'hA5);
      ring_send(frame);
      ring_wait_response(8'hA5, 2000.0, got, response, 1'b0);
      frame[0][3:0] = 4'd2;
      check(got && response == frame, $sformatf("forwarded request %h", response));

      // A response from upstream leaves unchanged
      frame = make_frame(0, 2, 1, 16'h1234, 32'h0BAD_F00D, 8'h5A);
      ring_send(frame);
      ring_wait_response(8'h5A, 2000.0, got, response, 1'b0);
      check(got && response == frame, $sformatf("forwarded response %h", response));

      // A broken frame is dropped
      for (int index = 0; index < 5; index++) begin
        @(negedge clk_ring);
        set_ring_in_valid(1'b1);
        set_ring_in_data(make_frame(0, 1, 0, part_address(0, GAINS), 32'h7777, 8'h11)[index]);
      end
      @(negedge clk_ring);
      set_ring_in_valid(1'b0);
      repeat (40) @(negedge clk_ring);
      check(ring_frames.size() == 0, "a broken frame was answered");
      ring_frames.delete();
      ring_locked = 1'b0;
      reg_expect(part_address(0, GAINS), 32'(gains[0].k1) & 32'hFFFF, "K1 after a broken frame");

      // Two requests with no gap: the second is performed or answered BUSY
      ring_lock();
      fork
        begin
          ring_send(make_frame(0, 0, 0, TOP_ID, 32'd0, 8'hC1));
        end
        begin
          repeat (8) @(negedge clk_ring);
          ring_send(make_frame(0, 1, 0, part_address(2, GAINS + 6), 32'h0000_0123, 8'hC2));
        end
      join
      repeat (60) @(negedge clk_ring);
      check(ring_frames.size() == 2, $sformatf("%0d responses to two requests", ring_frames.size()));
      while (ring_frames.size() != 0) begin
        response = ring_frames.pop_front();
        if (response[7] == 8'hC1) begin
          check(response[0][7:6] == 2'd0 && {response[3], response[4], response[5], response[6]} == 32'h4852_4F54,
                $sformatf("first of two requests: %h", response));
        end else if (response[7] == 8'hC2) begin
          if (response[0][7:6] == 2'd0) gains[2].kd2 = 16'sh0123;
          else check(response[0][7:6] == 2'd3, $sformatf("second of two requests: %h", response));
        end else begin
          fail($sformatf("response %h to no request", response));
        end
      end
      ring_locked = 1'b0;
      reg_expect(part_address(2, GAINS + 6), 32'(gains[2].kd2) & 32'hFFFF, "KD2 after two requests");
    endtask

    // RING CHAIN
    // Each request's last byte is sent in the ring cycle in which the response to the request before it
    // is due to start leaving, the earliest at which the node must take it. The time comes from the
    // latency of the same kind of access. A request whose last byte still comes before that response
    // may be answered BUSY.
    function automatic int chain_kind(chain_access_t access);
      return 2 * int'(access.memory) + int'(access.write);
    endfunction

    task automatic ring_chain(chain_access_t chain[$], int latency[4], output int status[$],
                              output logic [31:0] read_data[$], output int offset[$], output int measured[$]);
      realtime last_byte[$];
      logic [7:0] tags[$];
      frame_t  response;
      realtime start;
      int      left = chain.size();

      ring_lock();
      ring_frames.delete();
      for (int index = 0; index < chain.size(); index++) begin
        if (index > 0) begin
          realtime first = last_byte[index - 1] + real'(latency[chain_kind(chain[index - 1])] - 7) * RING_PERIOD;
          while ($realtime < first - RING_PERIOD - 1.0) @(negedge clk_ring);
        end
        ring_tag = ring_tag + 8'd1;
        tags.push_back(ring_tag);
        ring_send(make_frame(0, chain[index].write ? 1 : 0, 0, chain[index].address, chain[index].data, ring_tag));
        last_byte.push_back($realtime - RING_PERIOD);
        status.push_back(LOST);
        read_data.push_back(32'd0);
      end

      // Responses in any order, matched by tag
      start = $realtime;
      while (left > 0 && $realtime - start < 40000.0) begin
        @(posedge clk_ring);
        while (ring_frames.size() != 0) begin
          int found = -1;
          response = ring_frames.pop_front();
          for (int index = 0; index < chain.size(); index++) begin
            if (tags[index] == response[7] && status[index] == LOST) found = index;
          end
          if (found < 0) begin
            fail($sformatf("ring chain: response %h to no request", response));
            continue;
          end
          status[found] = int'(response[0][7:6]);
          read_data[found] = {response[3], response[4], response[5], response[6]};
          check(response[0][3:0] == 4'd0 && response[0][5:4] == (chain[found].write ? 2'd3 : 2'd2)
                && {response[1], response[2]} == chain[found].address,
                $sformatf("ring chain: response %h to access of %h", response, chain[found].address));
          left--;
        end
      end
      ring_locked = 1'b0;

      for (int index = 0; index < chain.size(); index++) begin
        measured.push_back(int'((ring_first_byte[tags[index]] - last_byte[index]) / RING_PERIOD));
        offset.push_back(index == 0 ? 99 : int'((last_byte[index] - ring_first_byte[tags[index - 1]]) / RING_PERIOD));
        if (status[index] == LOST) begin
          fail($sformatf("ring chain: no response to access %0d of %h", index, chain[index].address));
        end else if (offset[index] >= 0) begin
          check(status[index] == OK, $sformatf("ring chain: access %0d of %h, %0d ring cycles after the response before it, status %0d",
                                               index, chain[index].address, offset[index], status[index]));
        end else begin
          check(status[index] == OK || status[index] == BUSY,
                $sformatf("ring chain: access %0d of %h status %0d", index, chain[index].address, status[index]));
        end
        if (chain[index].write && status[index] != LOST) begin
          check(read_data[index] == chain[index].data, $sformatf("ring chain: write of %h answered with data %h",
                                                                 chain[index].address, read_data[index]));
        end
      end
    endtask

    function automatic logic [31:0] gain_value(int part, int index);
      case (index)
        0: return 32'(gains[part].k1) & 32'hFFFF;
        1: return 32'(gains[part].k2) & 32'hFFFF;
        2: return 32'(gains[part].k3) & 32'hFFFF;
        3: return 32'(gains[part].kf1) & 32'hFFFF;
        4: return 32'(gains[part].kf2) & 32'hFFFF;
        5: return 32'(gains[part].kd1) & 32'hFFFF;
        default: return 32'(gains[part].kd2) & 32'hFFFF;
      endcase
    endfunction

    function automatic void set_gain_value(int part, int index, logic [15:0] value);
      case (index)
        0: gains[part].k1 = signed'(value);
        1: gains[part].k2 = signed'(value);
        2: gains[part].k3 = signed'(value);
        3: gains[part].kf1 = signed'(value);
        4: gains[part].kf2 = signed'(value);
        5: gains[part].kd1 = signed'(value);
        default: gains[part].kd2 = signed'(value);
      endcase
    endfunction

    function automatic string chain_text(int offset[$], int status[$]);
      string text = "";
      for (int index = 1; index < offset.size(); index++) begin
        text = {text, $sformatf(" %0d", offset[index]), status[index] == OK ? "" : $sformatf("(status %0d)", status[index])};
      end
      return text;
    endfunction

    // Writes, then reads of the same words, to every partition, with each partition taking two requests in
    // a row and the requests changing between the west (0, 1) and east (2, 3) ends of the band. Gains and
    // state words alternate, and each kind's latency is measured first from single accesses.
    task automatic ring_chain_checks();
      int            order[12] = '{0, 0, 2, 2, 1, 1, 3, 3, 0, 3, 1, 2};
      int            latency[4] = '{40, 40, 40, 40};
      chain_access_t chain[$];
      chain_access_t access;
      logic [31:0]   expected[12];
      bit            performed[12];
      int            status[$];
      logic [31:0]   data[$];
      int            offset[$];
      int            measured[$];
      int            tight[PARTS][2];

      // Latency of each kind, one access at a time
      for (int kind = 0; kind < 4; kind++) begin
        access.write = kind[0];
        access.memory = kind[1];
        access.part = 0;
        access.address = access.memory ? state_address(0, 199, 0) : part_address(0, GAINS + 6);
        access.data = access.memory ? 32'h0000_0C0C : gain_value(0, 6);
        chain.push_back(access);
      end
      ring_chain(chain, latency, status, data, offset, measured);
      for (int kind = 0; kind < 4; kind++) latency[kind] = measured[kind];
      $display("ring chain: latencies of a gain read, gain write, memory read and memory write: %0d %0d %0d %0d ring cycles",
               latency[0], latency[1], latency[2], latency[3]);

      // Writes, then reads
      for (int pass = 0; pass < 2; pass++) begin
        chain.delete();
        status.delete();
        data.delete();
        offset.delete();
        measured.delete();
        for (int index = 0; index < 12; index++) begin
          access.write = pass == 0;
          access.memory = index[0];
          access.part = order[index];
          access.address = access.memory ? state_address(access.part, 200 + index, 0)
                                         : part_address(access.part, GAINS + index % 7);
          access.data = access.memory ? 32'hC3A5_0000 | 32'(index << 8) | 32'(access.part)
                                      : 32'h0000_0111 * 32'(index + 1) + 32'(access.part);
          if (!access.write) access.data = 32'd0;
          chain.push_back(access);
          if (pass == 0) begin
            expected[index] = access.memory ? access.data : gain_value(access.part, index % 7);
            performed[index] = 1'b0;
          end
        end
        ring_chain(chain, latency, status, data, offset, measured);
        for (int index = 0; index < 12; index++) begin
          if (pass == 0 && status[index] == OK) begin
            performed[index] = 1'b1;
            expected[index] = chain[index].memory ? chain[index].data : chain[index].data & 32'hFFFF;
            if (!chain[index].memory) set_gain_value(chain[index].part, index % 7, chain[index].data[15:0]);
          end
          if (pass == 1 && status[index] == OK && (performed[index] || !chain[index].memory)) begin
            check(data[index] == expected[index], $sformatf("ring chain: read of %h gave %h, expected %h",
                                                            chain[index].address, data[index], expected[index]));
          end
          if (index > 0 && status[index] == OK && offset[index] >= -1 && offset[index] <= 1) begin
            tight[chain[index].part][pass]++;
          end
        end
        $display("ring chain %0s: last byte after the response before it (ring cycles)%0s",
                 pass == 0 ? "writes" : "reads", chain_text(offset, status));
      end
      for (int part = 0; part < PARTS; part++) begin
        check(tight[part][0] > 0 && tight[part][1] > 0,
              $sformatf("ring chain: partition %0d took no write or no read within a ring cycle of the response before", part));
      end
    endtask

    // RESETS
    // Ring reset at each ring cycle of an access: the write is performed at most once and the next
    // access gets its own answer. The partitions take the positions in turn.
    task automatic ring_reset_sweep();
      logic [15:0] address;
      logic [31:0] old_words[PARTS];
      logic [31:0] old_word;
      logic [31:0] new_word;
      frame_t response;
      bit got;
      int part;
      int answered = 0;
      int performed = 0;
      for (part = 0; part < PARTS; part++) reg_read(state_address(part, 192 + 5, 0), old_words[part]);
      for (int cycles = 0; cycles < 30; cycles++) begin
        part = cycles % PARTS;
        address = state_address(part, 192 + 5, 0);
        old_word = old_words[part];
        sweep_value++;
        ring_lock();
        ring_frames.delete();
        fork
          ring_send(make_frame(0, 1, 0, address, sweep_value, 8'hE0 + 8'(cycles % 16)));
          begin
            repeat (cycles + 1) @(negedge clk_ring);
            #3.1;
            set_rst_ring_n(1'b0);
          end
        join
        #(RESET_MIN);
        @(negedge clk_ring);
        #7.3;
        set_rst_ring_n(1'b1);
        got = ring_frames.size() != 0;
        if (got) response = ring_frames.pop_front();
        ring_frames.delete();
        ring_locked = 1'b0;
        repeat (3) @(negedge clk_ring);
        reg_read(address, new_word);
        if (got) begin
          check(response[0][7:6] == 2'd0 && new_word == sweep_value,
                $sformatf("ring reset after %0d cycles: answered %h, word %h", cycles, response, new_word));
        end else begin
          check(new_word == sweep_value || new_word == old_word,
                $sformatf("ring reset after %0d cycles: word %h, neither %h nor %h", cycles, new_word, old_word,
                          sweep_value));
        end
        answered += got;
        performed += (new_word == sweep_value);
        old_words[part] = new_word;
        state_memory[part][192 + 5][31:0] = new_word;
      end
      $display("ring reset sweep: 30 positions, %0d answered, %0d writes performed", answered, performed);
      address = state_address(2, 192 + 5, 0);
      reg_write(address, 32'h0000_5A5A);
      reg_expect(address, 32'h0000_5A5A, "write after the ring reset sweep");
      state_memory[2][192 + 5][31:0] = 32'h0000_5A5A;
    endtask

    // Core reset at each core cycle of a pending ring write. A register that the reset clears must read
    // its reset value after, so a write replayed after the reset is caught. A memory word that the
    // reset keeps must hold the new value whenever the write was answered OK. Each partition takes two
    // positions in turn, a gain and a memory word.
    task automatic core_reset_sweep();
      frame_t response;
      bit got;
      logic [31:0] value;
      logic [31:0] old_word;
      logic [15:0] address;
      bit memory;
      int answered_ok = 0;
      for (int cycles = 0; cycles < 48; cycles++) begin
        int part = (cycles / 2) % PARTS;
        memory = cycles[0];
        address = memory ? state_address(part, 200 + cycles % 24, 1) : part_address(part, GAINS + 1);
        if (memory) state_known[part][200 + cycles % 24] = 1'b0;
        sweep_value++;
        old_word = 32'd0;
        if (memory) reg_read(address, old_word);
        ring_lock();
        ring_frames.delete();
        ring_send(make_frame(0, 1, 0, address, sweep_value, 8'h90 + 8'(cycles)));
        repeat (cycles) @(negedge clk_core);
        #1.7;
        assert_core_reset();
        ring_wait_response(8'h90 + 8'(cycles), 3000.0, got, response);
        check(got && (response[0][7:6] == 2'd0 || response[0][7:6] == 2'd2),
              $sformatf("core reset after %0d cycles: response %h", cycles, response));
        ring_locked = 1'b0;
        answered_ok += (got && response[0][7:6] == 2'd0);
        if ($realtime - last_core_reset_time < RESET_MIN) #(RESET_MIN - ($realtime - last_core_reset_time));
        release_core_reset();
        if (memory) begin
          reg_read(address, value);
          if (got && response[0][7:6] == 2'd0) begin
            check(value == sweep_value, $sformatf("core reset after %0d cycles: answered OK, word %h", cycles, value));
          end else begin
            check(value == sweep_value || value == old_word,
                  $sformatf("core reset after %0d cycles: word %h, neither %h nor %h", cycles, value, old_word,
                            sweep_value));
          end
        end else begin
          reg_expect(address, 32'd0, $sformatf("K2 after a core reset %0d cycles into its write", cycles));
        end
      end
      $display("core reset sweep: 48 positions, %0d answered OK, the rest CORE_RESET", answered_ok);
    endtask

    task automatic release_core_reset();
      set_rst_core_n(1'b1);
      // The ring side learns of the release through its own synchronizer.
      repeat (4) @(negedge clk_ring);
    endtask

    // An access whose request reaches the bridge around the release of the core reset, to each partition
    // in turn.
    task automatic core_release_access(int offset);
      frame_t response;
      bit got;
      int part = offset % PARTS;
      logic [31:0] value = 32'h0000_0040 + 32'(offset);
      ring_lock();
      ring_frames.delete();
      assert_core_reset();
      #(RESET_MIN);
      fork
        ring_send(make_frame(0, 1, 0, part_address(part, GAINS), value, 8'h70 + 8'(offset)));
        begin
          #(real'(offset) * 20.0 + 183.0);
          set_rst_core_n(1'b1);
        end
      join
      ring_wait_response(8'h70 + 8'(offset), 3000.0, got, response);
      ring_locked = 1'b0;
      check(got && (response[0][7:6] == 2'd0 || response[0][7:6] == 2'd2),
            $sformatf("access at the core release %0d: %h", offset, response));
      release_ok += (got && response[0][7:6] == 2'd0);
      repeat (4) @(negedge clk_ring);
      reg_expect(part_address(part, GAINS), (got && response[0][7:6] == 2'd0) ? value : 32'd0,
                 $sformatf("partition %0d K1 after an access at the core release %0d", part, offset));
      if (got && response[0][7:6] == 2'd0) gains[part].k1 = signed'(value[15:0]);
    endtask

    // A request that starts 0 to 4 ring cycles after the ring reset is answered whole or not at all. It
    // writes the settings word of slot 20, which no slot of this run uses, and the 20 offsets give every
    // partition every start.
    task automatic ring_release_access(int offset);
      frame_t response;
      bit got;
      int part = offset % PARTS;
      logic [15:0] address = state_address(part, 192 + 20, 0);
      logic [31:0] value = 32'h0000_0300 + 32'(offset);
      logic [31:0] old_word;
      reg_read(address, old_word);
      ring_lock();
      ring_frames.delete();
      @(negedge clk_ring);
      set_rst_ring_n(1'b0);
      #(RESET_MIN);
      @(negedge clk_ring);
      #5.0;
      set_rst_ring_n(1'b1);
      repeat (offset % 5) @(negedge clk_ring);
      ring_send(make_frame(0, 1, 0, address, value, 8'h60 + 8'(offset)));
      ring_wait_response(8'h60 + 8'(offset), 2000.0, got, response);
      ring_locked = 1'b0;
      if (offset % 5 >= 3) check(got, $sformatf("no answer to a request %0d ring cycles after the ring reset", offset % 5));
      $display("request %0d ring cycles after the ring reset, partition %0d: %0s", offset % 5, part,
               got ? "answered" : "ignored");
      if (got) check(response[0][7:6] == 2'd0, $sformatf("request after the ring reset: %h", response));
      reg_expect(address, got ? value : old_word,
                 $sformatf("partition %0d settings word after a request %0d ring cycles after the ring reset", part,
                           offset % 5));
    endtask

    // A train of eight frames for later nodes, sent with no idle cycle, runs through a ring reset whose
    // release falls at a given ring cycle of the train. Frame A is the hop-5 write 15 10 10 08 10 77 77 77
    // and frame B the hop-7 read 07 4F 00 ... with tag 99, so bytes 2 to 7 of A and 0 and 1 of B would
    // make a hop-0 write of K1 in partition 0. Every frame that leaves the node must be a sent frame with
    // its hop count decreased, nothing may be performed, and after an idle cycle the node frames again.
    task automatic ring_reset_train(int release_cycle);
      frame_t train[8];
      frame_t response;
      frame_t forwarded;
      int next_sent = 0;
      int unsent = 0;
      int passed = 0;
      bit got;
      logic [31:0] value;
      train[0] = '{8'h15, 8'h10, 8'h10, 8'h08, 8'h10, 8'h77, 8'h77, 8'h77};
      train[1] = '{8'h07, 8'h4F, 8'h00, 8'h12, 8'h34, 8'h56, 8'h78, 8'h99};
      for (int index = 2; index < 8; index++) begin
        train[index] = make_frame($urandom_range(1, 15), $urandom_range(0, 1), 0, 16'($urandom()), $urandom(),
                                  8'($urandom()));
      end
      ring_lock();
      ring_frames.delete();
      @(negedge clk_ring);
      set_rst_ring_n(1'b0);
      #(RESET_MIN);
      fork
        begin
          for (int index = 0; index < 64; index++) begin
            @(negedge clk_ring);
            set_ring_in_valid(1'b1);
            set_ring_in_data(train[index / 8][index % 8]);
          end
          @(negedge clk_ring);
          set_ring_in_valid(1'b0);
          set_ring_in_data(8'd0);
        end
        begin
          repeat (release_cycle + 1) @(negedge clk_ring);
          #5.0;
          set_rst_ring_n(1'b1);
        end
      join
      repeat (40) @(negedge clk_ring);

      // Forwarded frames are sent ones, in order
      while (ring_frames.size() != 0) begin
        bit found = 1'b0;
        response = ring_frames.pop_front();
        for (int index = next_sent; index < 8 && !found; index++) begin
          forwarded = train[index];
          forwarded[0][3:0] = forwarded[0][3:0] - 4'd1;
          if (response == forwarded) begin
            found = 1'b1;
            next_sent = index + 1;
          end
        end
        if (found) begin
          passed++;
        end else begin
          unsent++;
          fail($sformatf("ring reset released at byte %0d of a train: frame %h left the node but was not sent",
                         release_cycle, response));
        end
      end
      ring_locked = 1'b0;
      $display("ring reset released at byte %0d of a train: %0d sent frames forwarded, %0d frames not sent",
               release_cycle, passed, unsent);
      reg_read(part_address(0, GAINS), value);
      check(value == gain_value(0, 0), $sformatf("K1 after a ring reset released at byte %0d of a train: read %h, expected %h",
                                                 release_cycle, value, gain_value(0, 0)));
      gains[0].k1 = signed'(value[15:0]);

      // Framing again after an idle cycle
      ring_lock();
      forwarded = make_frame(2, 0, 0, 16'h2345, 32'h0C0F_FEE0, 8'hB7);
      ring_send(forwarded);
      ring_wait_response(8'hB7, 2000.0, got, response, 1'b0);
      forwarded[0][3:0] = 4'd1;
      check(got && response == forwarded, $sformatf("frame after a ring reset inside a train: %h", response));
      ring_frames.delete();
      ring_locked = 1'b0;
    endtask

    // Waits for a clk_samp edge that wrote a sample which neither completes its bank nor carries a mark.
    task automatic wait_plain_edge();
      forever begin
        @(posedge clk_samp);
        #0.2;
        if (writer_active && bank_fill != 0 && bank_fill < 60 && bank_mark < 0 && !mark_pending
            && $realtime - last_block_time >= busy_time() && next_tick_time() - $realtime >= 14000.0
            && $realtime - last_tick_time >= 20000.0) begin
          return;
        end
      end
    endtask

    task automatic run_resets();
      slot_setup_t setup;
      logic [31:0] value;
      // All three resets together at their minimum length
      start_run(262, RESET_MIN);
      set_gains(0, loop_gains(1));
      load_slot(0, 3, free_setup(0, 3, 1, 1, 1'b0));
      load_slot(1, 7, free_setup(1, 7, 2, 2, 1'b1));
      load_slot(2, 0, free_setup(2, 0, 3, 3, 1'b0));
      start_slots('{0, 1, 2}, '{3, 7, 0}, '{CMD_START_CLOSED, CMD_START_OPEN, CMD_START_CLOSED});
      wait_marks(2);

      // rst_samp_n alone at each core cycle of a sample's transfer through the FIFO. A write to each
      // partition in turn, to the settings word of slot 21, which no slot uses, reaches the core side
      // around the release, with the first samples after it.
      for (int cycles = 0; cycles < 10; cycles++) begin
        wait_plain_edge();
        #(real'(cycles) * core_period + 1.1);
        assert_samp_reset();
        fork
          begin
            #(RESET_MIN);
            set_rst_samp_n(1'b1);
          end
          begin
            #(RESET_MIN - 9.0 * RING_PERIOD + real'(cycles) * 17.0);
            reg_write(state_address(cycles % PARTS, 192 + 21, 1), 32'h0000_0A00 + 32'(cycles));
          end
        join
        reg_expect(state_address(cycles % PARTS, 192 + 21, 1), 32'h0000_0A00 + 32'(cycles),
                   "settings word written at the end of a sample reset");
        if (cycles == 0) slot_status_check(0, 3);
        if (cycles % 3 == 2) wait_marks(1);
      end

      // A dropped bank that held a mark still closes its epoch once
      wait_marks(1);
      wait_command_window();
      while (!mark_pending) #100.0;
      while (bank_mark < 0) #100.0;
      @(negedge clk_samp);
      assert_samp_reset();
      #(RESET_MIN);
      set_rst_samp_n(1'b1);
      wait_marks(2);
      wait_quiet();
      reg_expect(part_address(0, EPOCH), 32'(epoch_number), "EPOCH after a dropped marked bank");
      slot_status_check(0, 3);

      // rst_ring_n alone over a ring write, and requests right after its release
      ring_reset_sweep();
      for (int offset = 0; offset < 20; offset++) ring_release_access(offset);
      for (int cycle = 0; cycle < 12; cycle++) ring_reset_train(cycle);

      // rst_core_n alone in mid-traffic: slots, a record that obs_ready holds and a ring write in flight.
      // The reset falls just after a clock edge, so obs_valid must be low before the next edge.
      hold_stall = 1'b1;
      drops_allowed = 1'b1;
      wait_marks(1);
      for (int cycles = 0; cycles < 2000 && obs_valid !== 1'b1; cycles++) @(negedge clk_core);
      check(obs_valid === 1'b1, "bench: no record waiting at the core reset");
      fork
        begin
          int status;
          logic [31:0] read_data;
          ring_access(1'b1, state_address(0, 192 + 9, 0), 32'h0000_0999, status, read_data);
          check(status == CORE_RESET || status == OK, $sformatf("write pending at a core reset: status %0d", status));
        end
        begin
          #300.0;
          @(posedge clk_core);
          #1.0;
          assert_core_reset();
        end
      join
      hold_stall = 1'b0;
      reg_read(TOP_ID, value, CORE_RESET);
      reg_read(part_address(0, ACTIVE), value, CORE_RESET);
      #(RESET_MIN - 600.0);
      release_core_reset();
      drops_allowed = 1'b0;
      for (int part = 0; part < PARTS; part++) begin
        active_check(part);
        reg_expect(part_address(part, EPOCH), 32'd0, "EPOCH after a core reset");
        check_gains(part);
      end
      reg_expect(TOP_TICKS, 32'd0, "TICKS after a core reset");
      reg_expect(RECORD_DROPS_01, 32'd0, "RECORD_DROPS after a core reset");
      reg_expect(WORDS_SENT, 32'd0, "WORDS_SENT after a core reset");
      state_known[0][192 + 9] = 1'b0;

      // rst_core_n alone at each core cycle of a pending ring write, and accesses at its release
      core_reset_sweep();
      release_ok = 0;
      for (int offset = 0; offset < 16; offset++) core_release_access(offset);
      $display("accesses at the core release: 16 positions, %0d answered OK", release_ok);

      // rst_core_n alone at each core cycle of a sample's transfer, each followed by a slot whose first
      // record checks the first samples after the release
      mark_gap = 262;
      load_slot(0, 3, free_setup(0, 3, 4, 2, 1'b0));
      for (int cycles = 0; cycles < 8; cycles++) begin
        wait_plain_edge();
        while (next_tick_time() - $realtime > 16000.0) wait_plain_edge();
        #(real'(cycles) * core_period + 1.1);
        assert_core_reset(1'b1);
        #(RESET_MIN);
        release_core_reset();
        send_command(0, 3, (cycles % 2) ? CMD_START_OPEN : CMD_START_CLOSED);
        wait_marks(2);
        check(slot_records[0][3] > 0, "bench: no record after a core reset");
        wait_command_window();
      end
      stop_all();
      drain_and_finish();
    endtask

    // CLOSES
    // Requests and sample gaps placed at chosen core cycles around an epoch close. They are timed from the
    // clk_samp edge that writes a marked bank's last sample, the ring edge that takes a request's last
    // byte, the assertion of a sample reset and the record headers at obs_.
    longint  request_cycle[PARTS];            // predicted cycle of each timed write at its partition's cfg_req
    realtime request_time[PARTS];
    longint  gap_cycle;                       // predicted cycle of the last sample reset's smp_gap

    // The bridge raises a request at the fourth ring edge after the frame's last byte, and the core side
    // takes it at the first core edge after that.
    // The same rule ahead of time, for a first byte at a falling edge of clk_ring
    function automatic longint request_cycle_for(realtime first);
      realtime taken = first + RING_PERIOD / 2.0 + 11.0 * RING_PERIOD;
      return core_cycles + longint'($floor((taken - core_edge_time) / core_period)) + 1 + REQUEST_DELAY;
    endfunction

    // The falling edge of clk_ring within three ring periods of the aim whose request lands on an offset of
    // first to last from base that is neither reached nor chosen, else the one nearest the target.
    function automatic realtime launch_for(realtime aim, longint base, int target, int first, int last,
                                           bit covered[int], int chosen[$]);
      realtime nearest = ring_fall_time + RING_PERIOD * $floor((aim - ring_fall_time) / RING_PERIOD + 0.5);
      realtime best = nearest;
      int      best_miss = 1000;
      for (int step = -3; step <= 3; step++) begin
        realtime candidate = nearest + real'(step) * RING_PERIOD;
        int      reach = int'(request_cycle_for(candidate) - base);
        bit      free = reach >= first && reach <= last && !covered.exists(reach);
        int      miss;
        foreach (chosen[index]) free &= chosen[index] != reach;
        miss = free ? 0 : (reach > target ? reach - target : target - reach) + 1;
        if (candidate - 20.0 > $realtime && miss < best_miss) begin
          best_miss = miss;
          best = candidate;
        end
      end
      return best;
    endfunction

    task automatic predict_request(int index);
      @(negedge clk_ring);
      repeat (12) @(posedge clk_ring);
      @(posedge clk_core);
      @(negedge clk_core);
      repeat (REQUEST_DELAY) @(negedge clk_core);
      request_cycle[index] = core_cycles;
      request_time[index] = $realtime;
    endtask

    // The last sample of the next marked bank at the partitions, as a core cycle and the time of its
    // falling edge.
    task automatic marked_bank_arrival(output longint cycle, output realtime at);
      longint previous = arrival_cycle;
      while (arrival_cycle == previous) begin
        @(negedge clk_core);
        #0.1;
      end
      cycle = arrival_cycle;
      at = arrival_time;
    endtask

    // Ring writes whose first bytes go at the falling edge of clk_ring nearest to each launch time, answered
    // by tag. The launches must leave each request's last byte after the response before it has started.
    task automatic timed_writes(logic [15:0] address[$], logic [31:0] data[$], realtime launch[$],
                                output int status[$], output realtime sent[$]);
      logic [7:0] tags[$];
      frame_t response;
      realtime start;
      int left = address.size();
      ring_lock();
      ring_frames.delete();
      for (int index = 0; index < address.size(); index++) begin
        realtime first = ring_fall_time + RING_PERIOD * $floor((launch[index] - ring_fall_time) / RING_PERIOD + 0.5);
        if (first - 10.0 > $realtime) #(first - 10.0 - $realtime);
        ring_tag = ring_tag + 8'd1;
        tags.push_back(ring_tag);
        status.push_back(LOST);
        sent.push_back(first);
        fork
          automatic int write_index = index;
          predict_request(write_index);
        join_none
        ring_send(make_frame(0, 1, 0, address[index], data[index], ring_tag));
      end
      start = $realtime;
      while (left > 0 && $realtime - start < 20000.0) begin
        @(posedge clk_ring);
        while (ring_frames.size() != 0) begin
          int found = -1;
          response = ring_frames.pop_front();
          for (int index = 0; index < address.size(); index++) begin
            if (tags[index] == response[7] && status[index] == LOST) found = index;
          end
          if (found < 0) begin
            fail($sformatf("timed write: response %h to no request", response));
            continue;
          end
          status[found] = int'(response[0][7:6]);
          check(response[0][3:0] == 4'd0 && response[0][5:4] == 2'd3 && {response[1], response[2]} == address[found]
                && {response[3], response[4], response[5], response[6]} == data[found],
                $sformatf("timed write: response %h to the write of %h", response, address[found]));
          left--;
        end
      end
      ring_locked = 1'b0;
      for (int index = 0; index < address.size(); index++) begin
        check(status[index] == OK || status[index] == REFUSED,
              $sformatf("timed write of %h: status %0d", address[index], status[index]));
      end
    endtask

    // Offsets in core cycles from the arrival of a marked bank's last sample, in the target slot's own
    // slot time.
    function automatic int slot_offset(int part, longint cycle, longint arrival);
      return int'(cycle - arrival) - RECORD_SPACING * 2 * part;
    endfunction

    // The first uncovered offset of a sweep that no partition has chosen yet in this epoch.
    function automatic int next_target(bit covered[int], int first, int last, int chosen[$]);
      for (int offset = first; offset <= last; offset++) begin
        bit taken = covered.exists(offset);
        foreach (chosen[index]) taken |= chosen[index] == offset;
        if (!taken) return offset;
      end
      return first + $urandom_range(0, last - first);
    endfunction

    function automatic string covered_text(bit covered[int], int first, int last);
      string text = "";
      for (int offset = first; offset <= last; offset++) text = {text, covered.exists(offset) ? "x" : "."};
      return text;
    endfunction

    // A DISC_SHIFT write to every partition, each timed to meet the close of its target slot at a chosen
    // offset from the mark sample. Each close must show one shift in every word that it writes, the old
    // or the new.
    task automatic shift_sweep(int first, int last, int epochs);
      bit          covered[int];
      logic [63:0] shift_words[PARTS][3];
      int          shift_offset[PARTS];
      int          split = 0;
      int          taken_old = 0;
      int          taken_new = 0;
      for (int epoch = 0; epoch < epochs && covered.size() < last - first + 1; epoch++) begin
        longint      arrival;
        realtime     arrival_time;
        logic [15:0] address[$];
        logic [31:0] data[$];
        realtime     launch[$];
        int          status[$];
        realtime     sent[$];
        int          chosen[$];
        int          mark;

        // A sample reset at a varying sample moves the bank boundaries against clk_ring, so that the writes
        // reach every cycle of the sweep.
        repeat ($urandom_range(1, 8)) wait_plain_edge();
        #1.1;
        assert_samp_reset();
        #(RESET_MIN);
        set_rst_samp_n(1'b1);

        wait_command_window();
        for (int part = 1; part < PARTS; part++) begin
          shift_gains[part] = gains[part];
          shift_gains[part].disc_shift = (gains[part].disc_shift == 5'd2) ? 5'd9 : 5'd2;
          shift_open[part] = 1'b1;
          shift_variant_made[part][2 * part] = 1'b0;
        end
        marked_bank_arrival(arrival, arrival_time);
        mark = last_mark_position;
        for (int part = 1; part < PARTS; part++) begin
          int      target = next_target(covered, first, last, chosen);
          longint  base = arrival + RECORD_SPACING * 2 * part + MARK_DELAY + mark;
          realtime aim = arrival_time + real'(RECORD_SPACING * 2 * part + MARK_DELAY + mark + target) * core_period
                         - ring_request_delay;
          realtime edge_time = launch_for(aim, base, target, first, last, covered, chosen);
          chosen.push_back(int'(request_cycle_for(edge_time) - base));
          address.push_back(part_address(part, DISC_SHIFT));
          data.push_back(32'(shift_gains[part].disc_shift));
          launch.push_back(edge_time);
        end
        timed_writes(address, data, launch, status, sent);
        for (int part = 1; part < PARTS; part++) shift_open[part] = 1'b0;

        // The applied rates show which shift each close took. They are read as soon as its record has left,
        // so that the reference follows them before the slot's next block.
        for (int part = 1; part < PARTS; part++) begin
          int slot = 2 * part;
          int base = 8 * slot;
          int offset = slot_offset(part, request_cycle[part - 1], arrival) - MARK_DELAY - mark;
          logic [63:0] applied;
          logic [63:0] old_words[3];
          bit old_shift;
          bit new_shift;
          ring_request_delay = request_time[part - 1] - sent[part - 1];
          if (offset >= first && offset <= last) covered[offset] = 1'b1;
          check(shift_variant_made[part][slot], $sformatf("bench: partition %0d slot %0d did not close", part, slot));
          while (slot_header_cycle[part][slot] < arrival) @(negedge clk_core);
          read_state(part, base + 4, applied);
          old_shift = applied == state_memory[part][base + 4];
          new_shift = applied == shift_variant[part][slot].applied_word;
          for (int word = 0; word < 3; word++) old_words[word] = state_memory[part][base + 4 + word];
          shift_words[part][0] = shift_variant[part][slot].applied_word;
          shift_words[part][1] = shift_variant[part][slot].loop_word;
          shift_words[part][2] = shift_variant[part][slot].delay_word;
          taken_old += old_shift;
          if (new_shift && !old_shift) begin
            taken_new++;
            slot_lock_count[part][slot] = shift_variant[part][slot].lock_count;
            slot_locked[part][slot] = shift_variant[part][slot].locked;
            for (int word = 0; word < 3; word++) state_memory[part][base + 4 + word] = shift_words[part][word];
          end else if (!old_shift) begin
            state_memory[part][base + 4] = applied;
          end
          check(old_shift || new_shift,
                $sformatf("partition %0d slot %0d: DISC_SHIFT %0d to %0d written %0d cycles after the mark sample splits the close: applied rates %h, %h with shift %0d, %h with shift %0d",
                          part, slot, gains[part].disc_shift, shift_gains[part].disc_shift, offset, applied,
                          old_words[0], gains[part].disc_shift, shift_words[part][0], shift_gains[part].disc_shift));
          split += !(old_shift || new_shift);
          shift_offset[part] = offset;
          $display("DISC_SHIFT to partition %0d: aimed at %0d, reached %0d, shift %0s", part, chosen[part - 1], offset,
                   new_shift && !old_shift ? "new" : "old");
          if (status[part - 1] == OK) gains[part] = shift_gains[part];
        end
        check(last_block_time == last_marked_block_time, "bench: a block completed before the shifts were read");

        // Every word of the close with the same shift
        wait_command_window();
        for (int part = 1; part < PARTS; part++) begin
          int base = 16 * part;
          for (int word = 1; word < 3; word++) begin
            logic [63:0] value;
            read_state(part, base + 4 + word, value);
            check(value == state_memory[part][base + 4 + word],
                  $sformatf("partition %0d slot %0d: DISC_SHIFT written %0d cycles after the mark sample splits the close: word 8s+%0d is %h, expected %h with the shift of the applied rates",
                            part, 2 * part, shift_offset[part], 4 + word, value, state_memory[part][base + 4 + word]));
            state_memory[part][base + 4 + word] = value;
          end
        end
      end
      $display("DISC_SHIFT sweep: offsets %0d to %0d from the mark sample %s, %0d closes took the old shift, %0d the new, %0d split",
               first, last, covered_text(covered, first, last), taken_old, taken_new, split);
      check(covered.size() == last - first + 1, "bench: the DISC_SHIFT sweep left offsets unreached");
    endtask

    // Writes of a lane word of slot 0 timed around its final record, then read back once the lane is done.
    // A write answered OK must stand, so the lane's write-back of the last block may not overwrite it. The
    // partitions take turns, so that at each mark one slot makes its final record, alone at obs_, while the
    // next partition's start is served. The offsets count from the final header at obs_, and the sweep
    // ends with slot 0 of partition 0 running.
    task automatic lane_word_sweep(int first, int last, int rounds);
      bit      covered[int];
      longint  arrival;
      realtime arrival_time;
      int      header_offset = LANE_HEADER;
      int      round = 0;
      string   text = "";
      load_slot(0, 0, free_setup(0, 0, 40, 1, 1'b0), 1'b0);
      wait_command_window();
      send_command(0, 0, CMD_START_CLOSED);
      wait_marks(1);

      while (round < rounds && (covered.size() < last - first + 1 || round % PARTS != 0)) begin
        int          part = round % PARTS;
        int          next = (round + 1) % PARTS;
        int          word = round % 4;
        int          half = (round / 4) % 2;
        int          target = first;
        int          offset;
        logic [15:0] address[$];
        logic [31:0] data[$];
        realtime     launch[$];
        int          status[$];
        realtime     sent[$];
        int          none[$];
        while (covered.exists(target) && target < last) target++;

        // A sample reset at a varying sample moves the bank boundaries against clk_ring
        repeat ($urandom_range(1, 8)) wait_plain_edge();
        #1.1;
        assert_samp_reset();
        #(RESET_MIN);
        set_rst_samp_n(1'b1);

        wait_command_window();
        send_command(part, 0, CMD_STOP);
        load_slot(next, 0, free_setup(next, 0, 41 + round, 1 + round % 4, next[0]), 1'b0);
        wait_command_window();
        send_command(next, 0, CMD_START_CLOSED);
        marked_bank_arrival(arrival, arrival_time);

        launch.push_back(launch_for(arrival_time + real'(header_offset + target) * core_period - ring_request_delay,
                                    arrival + header_offset, target, first, last, covered, none));
        address.push_back(state_address(part, word, half));
        data.push_back($urandom());
        timed_writes(address, data, launch, status, sent);

        // The reference takes an accepted write over the write-back of the final block
        wait_command_window();
        check(slot_header_word[part][0][7] && slot_header_cycle[part][0] > arrival
              && clear_header_cycle[part] == slot_header_cycle[part][0],
              $sformatf("bench: no final record of partition %0d slot 0 through an empty framer", part));
        header_offset = int'(slot_header_cycle[part][0] - arrival);
        offset = int'(request_cycle[0] - slot_header_cycle[part][0]);
        if (offset >= first && offset <= last) covered[offset] = 1'b1;
        ring_request_delay = request_time[0] - sent[0];
        if (status[0] == OK) state_memory[part][word][32 * half +: 32] = data[0];
        check_state_word(part, word, $sformatf("lane word written %0d cycles after the final header at obs_", offset));
        text = {text, $sformatf(" %0d%0s", offset, status[0] == OK ? "" : "(refused)")};
        round++;
      end
      $display("lane word writes, cycles from the final header at obs_ (%0d from the arrival):%0s", header_offset, text);
      check(covered.size() == last - first + 1, "bench: the lane word sweep left offsets unreached");
    endtask

    // A sample gap at a chosen cycle of partition 0 slot 0's final close, through a sample reset. A flag
    // that the slot still holds when it goes IDLE stays pending (SLOT_STATUS bit 15) and must be reported
    // by the first record after the next start.
    task automatic gap_sweep(int first, int last, int epochs);
      bit      covered[int];
      int      gap_delay = 3;
      bit      pending = 1'b0;
      int      kept = 0;
      for (int epoch = 0; epoch < epochs && covered.size() < last - first + 1; epoch += 2) begin
        longint  arrival;
        realtime arrival_time;
        int      target = first;
        int      offset;
        int      mark;
        logic [31:0] status;
        while (covered.exists(target)) target++;

        wait_command_window();
        send_command(0, 0, CMD_STOP);
        marked_bank_arrival(arrival, arrival_time);
        mark = last_mark_position;
        repeat (target + mark - gap_delay) @(negedge clk_core);
        #1.0;
        gap_cycle = core_cycles + GAP_DELAY;
        assert_samp_reset();
        for (int index = expected_epoch[0].size() - 1; index >= 0; index--) begin
          if (expected_epoch[0][index].slot == 0) begin
            expected_epoch[0][index].gap_free = 1'b1;
            break;
          end
        end
        #(RESET_MIN);
        set_rst_samp_n(1'b1);
        offset = int'(gap_cycle - arrival) - mark;
        gap_delay += offset - target;
        if (offset >= first && offset <= last) covered[offset] = 1'b1;

        // The first record of this run reports a flag left pending by the last one
        check(!pending || slot_header_word[0][0][8],
              $sformatf("partition 0 slot 0: first record %h after a start with the gap flag pending", slot_header_word[0][0]));
        wait_command_window();
        reg_read(part_address(0, SLOT_STATUS), status);
        pending = status[15];
        kept += pending;
        slot_gap[0][0] = pending;
        $display("sample gap %0d cycles after the last sample of the bank (mark at %0d): final record %h, SLOT_STATUS %h",
                 offset, mark, slot_header_word[0][0], status);

        // A start keeps the flag
        send_command(0, 0, CMD_START_CLOSED);
        wait_marks(1);
        slot_status_check(0, 0);
      end
      $display("sample gap sweep: offsets %0d to %0d %s, flag kept pending %0d times", first, last,
               covered_text(covered, first, last), kept);
      check(covered.size() == last - first + 1, "bench: the sample gap sweep left offsets unreached");
    endtask

    task automatic run_closes();
      gains_t value;
      longint arrival;
      realtime arrival_time;
      int parts[$];
      int slots[$];
      int commands[$];
      int pairs;
      start_run(320);
      for (int part = 0; part < PARTS; part++) begin
        value = loop_gains(part);
        value.disc_shift = 5'd2;
        value.lock_min = 16'hFFFF;
        set_gains(part, value);
      end

      // Record spacing of partition 2 alone, an OPEN close after a CLOSED one, marks late in the block
      load_slot(2, 0, free_setup(2, 0, 30, 1, 1'b0), 1'b0);
      load_slot(2, 1, free_setup(2, 1, 31, 2, 1'b0), 1'b1);
      mark_targets = '{60, 60, 60, 60};
      pairs = spacing_pairs;
      start_slots('{2, 2}, '{0, 1}, '{CMD_START_CLOSED, CMD_START_OPEN});
      wait_marks(4);
      check(spacing_pairs - pairs >= 3, $sformatf("bench: %0d record pairs of partition 2 reached obs_ through an empty framer, 3 expected",
                                                  spacing_pairs - pairs));
      mark_targets.delete();
      stop_all();

      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot <= 2 * part; slot++) begin
          bit open = (slot != 2 * part) && ((slot + part) % 2 == 1);
          load_slot(part, slot, free_setup(part, slot, 30 + slot, 1 + slot % 4, part[0]), open);
          parts.push_back(part);
          slots.push_back(slot);
          commands.push_back(open ? CMD_START_OPEN : CMD_START_CLOSED);
        end
      end

      // Marks late in the block, where an OPEN close follows a CLOSED one in partition 1
      mark_targets = '{60, 60, 60};
      start_slots(parts, slots, commands);
      wait_marks(3);

      // DISC_SHIFT at the closes
      mark_targets.delete();
      repeat (17) mark_targets.push_back(0);
      shift_sweep(SHIFT_FIRST, SHIFT_LAST, 16);

      // Lane words after the final records, marks at sample 0
      stop_all();
      repeat (LANE_ROUNDS + 1) mark_targets.push_back(0);
      lane_word_sweep(LANE_FIRST, LANE_LAST, LANE_ROUNDS);

      // Sample gaps at the final close of partition 0 slot 0, the only active slot
      mark_targets.delete();
      mark_gap = 260;
      wait_marks(1);
      gap_sweep(GAP_FIRST, GAP_LAST, 16);
      stop_all();
      drain_and_finish();
    endtask

    task automatic run_selected();
      case (test_name)
        "workload": run_workload();
        "slots": run_slots();
        "idle": run_idle();
        "partial": run_partial();
        "handover": run_handover();
        "stall": run_stall();
        "stop": run_stop();
        "resets": run_resets();
        "epochs": run_epochs();
        "wake": run_wake();
        "mbist": run_mbist();
        "closes": run_closes();
        default: begin
          fail($sformatf("unknown run %s", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

  endclass

  bench_methods bench = new;
endmodule
