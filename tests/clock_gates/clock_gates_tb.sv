// Clock gate check of the top RTL in idle and around single port accesses.
`timescale 1ns/1ps

module clock_gates_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 8.51;
  localparam real SAMP_PERIOD = 244.37;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 1000.0;     // minimum length of every reset
  localparam int  EPOCH_CYCLES = 7600;       // ticks must be at least 7,400 cycles apart

  logic clk_core = 1'b0;
  logic clk_samp = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #37.31;
    forever #(SAMP_PERIOD / 2.0) clk_samp = ~clk_samp;
  end

  initial begin
    #13.93;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // DEVICE
  logic        rst_core_n = 1'b1;
  logic        rst_samp_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [31:0] samp_data = 32'h1357_9BDF;
  logic        epoch_tick = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  wire  [63:0] obs_data;
  wire         obs_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [19:0] scan_out;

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
    .obs_ready     (1'b1),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .epoch_tick    (epoch_tick),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  always @(negedge clk_samp) begin
    samp_data <= {samp_data[30:0], samp_data[31] ^ samp_data[21] ^ samp_data[1] ^ samp_data[0]};
  end

  // GATES CLOSED IN IDLE
  // Every name is a clock_gate instance, and a name that does not exist stops
  // the build. A gate on the clock of another gate passes an edge only when
  // both are open, so it is judged with its parent (-1 for a gate on clk_core).
  localparam int IDLE_GATES = 32;
  localparam int ENGINE_GATE = 30;
  localparam int TICK_WINDOW = 6;

  wire [IDLE_GATES-1:0] idle_enable;
  string idle_name [IDLE_GATES];
  int    idle_parent [IDLE_GATES];

`define IDLE_GATE(index, path, parent) \
  assign idle_enable[index] = dut.path.enable; \
  initial idle_name[index] = `"path`"; \
  initial idle_parent[index] = parent;

`define PARTITION_GATES(index, part) \
  `IDLE_GATE(index, part.u_clocking.u_root_gate, -1) \
  `IDLE_GATE(index + 1, part.u_clocking.u_loop_gate, index) \
  `IDLE_GATE(index + 2, part.u_lane.u_lane_gate, index) \
  `IDLE_GATE(index + 3, part.u_lane.u_nco_gate, index) \
  `IDLE_GATE(index + 4, part.u_lane.u_lag_update.u_lag_gate, index)

  `PARTITION_GATES(0, u_part0)
  `PARTITION_GATES(5, u_part1)
  `PARTITION_GATES(10, u_part2)
  `PARTITION_GATES(15, u_part3)
  `IDLE_GATE(20, u_framer.u_unit_clock_gate, -1)
  `IDLE_GATE(21, u_framer.u_fifo_clock_gate, 20)
  `IDLE_GATE(22, g_history[0].u_history_unit.u_clock_gate, -1)
  `IDLE_GATE(23, g_history[1].u_history_unit.u_clock_gate, -1)
  `IDLE_GATE(24, g_history[2].u_history_unit.u_clock_gate, -1)
  `IDLE_GATE(25, g_history[3].u_history_unit.u_clock_gate, -1)
  `IDLE_GATE(26, g_history[0].u_record_port.u_clock_gate, -1)
  `IDLE_GATE(27, g_history[1].u_record_port.u_clock_gate, -1)
  `IDLE_GATE(28, g_history[2].u_record_port.u_clock_gate, -1)
  `IDLE_GATE(29, g_history[3].u_record_port.u_clock_gate, -1)
  `IDLE_GATE(30, u_model_engine.u_clock_gate, -1)
  `IDLE_GATE(31, u_top_mbist.u_clock_gate, -1)

  // PORT GATES
  // Closed in idle as well, and judged in every cycle by their own rules.
  wire [3:0] register_enable;
  wire [3:0] model_enable;
  string register_name [4];
  string model_name [4];

`define PORT_GATES(p) \
  assign register_enable[p] = dut.u_register_bus.g_port[p].u_port_gate.enable; \
  assign model_enable[p] = dut.u_model_engine.g_model_port[p].u_model_gate.enable; \
  initial register_name[p] = `"u_register_bus.g_port[p].u_port_gate`"; \
  initial model_name[p] = `"u_model_engine.g_model_port[p].u_model_gate`";

  `PORT_GATES(0)
  `PORT_GATES(1)
  `PORT_GATES(2)
  `PORT_GATES(3)

  // SAMPLE FILL GATES
  // Open only in the cycle after smp_valid or smp_gap, which the partition registers at its port.
  wire [3:0] fill_enable;
  string fill_name [4];

`define FILL_GATE(p, part) \
  assign fill_enable[p] = dut.part.u_lane.u_sample_buffer.u_fill_gate.enable; \
  initial fill_name[p] = `"part.u_lane.u_sample_buffer.u_fill_gate`";

  `FILL_GATE(0, u_part0)
  `FILL_GATE(1, u_part1)
  `FILL_GATE(2, u_part2)
  `FILL_GATE(3, u_part3)

  // PORT SIGNALS
  // The register bus state PARTITION is encoded as 1.
  localparam logic [1:0] BUS_PARTITION = 2'd1;

  wire       bus_request = dut.u_bridge_core_side.bus_request;
  wire [3:0] bus_target = dut.u_bridge_core_side.bus_address[15:12];
  wire [1:0] bus_state = dut.u_register_bus.state;
  wire [1:0] bus_partition = dut.u_register_bus.partition;
  wire [3:0] cfg_ack = dut.cfg_ack;
  wire [3:0] mdl_valid = dut.mdl_valid;
  wire [3:0] mdl_ready = dut.mdl_ready;
  wire [3:0] sample_port = dut.smp_valid | dut.smp_gap;

  // MONITOR
  // Enables are sampled at the falling edge, where they hold the value that the
  // gate's latch passes to the next rising edge. The harness changes its inputs
  // only just after a rising edge.
  localparam int IDLE = 0;
  localparam int ACCESSES = 1;

  bit checking = 1'b0;
  int phase = IDLE;
  int failures = 0;
  int idle_open [IDLE_GATES];
  int idle_passed [IDLE_GATES];
  int engine_tick_open = 0;
  int last_tick = -1000;
  int register_open [2][4];
  int register_wrong [4];
  int model_open [2][4];
  int model_wrong [4];
  int fill_open [4];
  int fill_wrong [4];
  int transfers [4];
  int cycles [2];
  bit [3:0] ack_last = '0;
  bit [3:0] sample_last = '0;
  bit [3:0] model_enable_last = '0;
  bit [3:0] mdl_valid_last = '0;

  function automatic void report(string message);
    failures++;
    if (failures <= 30) $display("CLOCK GATES %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    for (int index = 0; index < IDLE_GATES; index++) begin
      idle_open[index] = 0;
      idle_passed[index] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      register_open[0][p] = 0;
      register_open[1][p] = 0;
      model_open[0][p] = 0;
      model_open[1][p] = 0;
      register_wrong[p] = 0;
      model_wrong[p] = 0;
      fill_open[p] = 0;
      fill_wrong[p] = 0;
      transfers[p] = 0;
    end
    cycles[0] = 0;
    cycles[1] = 0;
  end

  always @(negedge clk_core) begin
    if (checking) begin
      cycles[phase]++;

      // Idle gates. The model engine runs the pass of every tick, which with no
      // slot active costs one cycle per partition, so it may open in the few
      // cycles after a tick.
      if (epoch_tick) last_tick = cycles[phase];
      if (phase == IDLE) begin
        for (int index = 0; index < IDLE_GATES; index++) begin
          bit edge_passes;
          bit after_tick;
          edge_passes = idle_enable[index] && (idle_parent[index] < 0 || idle_enable[idle_parent[index]]);
          after_tick = cycles[phase] > last_tick && cycles[phase] - last_tick <= TICK_WINDOW;
          if (idle_enable[index]) idle_open[index]++;
          if (index == ENGINE_GATE && edge_passes && after_tick) engine_tick_open++;
          if (edge_passes && !(index == ENGINE_GATE && after_tick)) begin
            if (idle_passed[index] == 0) report($sformatf("%s open in idle", idle_name[index]));
            idle_passed[index]++;
          end
        end
      end

      for (int p = 0; p < 4; p++) begin
        bit request;
        bit waiting;
        bit model_due;

        // Register path: the cycle of a bus request to p, the wait for p's answer, cfg_ack and the edge after
        request = bus_request && bus_target == 4'(p);
        waiting = bus_state == BUS_PARTITION && bus_partition == 2'(p);
        if (register_enable[p]) register_open[phase][p]++;
        if (register_enable[p] != (request || waiting || cfg_ack[p] || ack_last[p])) begin
          if (register_wrong[p] == 0) begin
            report($sformatf("%s %0s (request %0d, waiting %0d, cfg_ack %0d, cfg_ack before %0d)", register_name[p],
                             register_enable[p] ? "open" : "closed", request, waiting, cfg_ack[p], ack_last[p]));
          end
          register_wrong[p]++;
        end
        ack_last[p] = cfg_ack[p];

        // Model path, judged a cycle late: a load shows as mdl_valid rising at the next edge
        model_due = mdl_valid_last[p] || mdl_valid[p];
        if (model_enable_last[p] != model_due) begin
          if (model_wrong[p] == 0) begin
            report($sformatf("%s %0s in the cycle before (mdl_valid %0d then %0d)", model_name[p],
                             model_enable_last[p] ? "open" : "closed", mdl_valid_last[p], mdl_valid[p]));
          end
          model_wrong[p]++;
        end
        if (model_enable[p]) model_open[phase][p]++;
        if (mdl_valid[p] && mdl_ready[p]) transfers[p]++;
        model_enable_last[p] = model_enable[p];
        mdl_valid_last[p] = mdl_valid[p];

        // Sample fill
        if (fill_enable[p]) fill_open[p]++;
        if (fill_enable[p] && !sample_last[p]) begin
          if (fill_wrong[p] == 0) report($sformatf("%s open with no sample", fill_name[p]));
          fill_wrong[p]++;
        end
        sample_last[p] = sample_port[p];
      end
    end
  end

  // RING HOST
  logic [7:0] response [$];
  logic [7:0] ring_tag = 8'd0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) response.push_back(ring_out_data);
  end

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    logic [7:0] frame [8];
    realtime start;
    ring_tag++;
    frame = '{{2'd0, 1'b0, write, 4'd0}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
              data[7:0], ring_tag};
    response.delete();
    for (int index = 0; index < 8; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    start = $realtime;
    while (response.size() < 8 && $realtime - start < 20000.0) @(negedge clk_ring);
    read_data = 32'd0;
    if (response.size() < 8) begin
      report($sformatf("no response to the access of %h", address));
      return;
    end
    read_data = {response[3], response[4], response[5], response[6]};
    if (response[0][7:6] != 2'd0 || response[7] != ring_tag || {response[1], response[2]} != address) begin
      report($sformatf("access of %h answered with status %0d, address %h, tag %h", address, response[0][7:6],
                       {response[1], response[2]}, response[7]));
    end
  endtask

  task automatic ring_expect(logic [15:0] address, logic [31:0] want);
    logic [31:0] value;
    ring_access(1'b0, address, 32'd0, value);
    if (value != want) report($sformatf("read of %h gave %h, expected %h", address, value, want));
  endtask

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #1.0;
  endtask

  task automatic tick();
    @(posedge clk_core);
    #1.0;
    epoch_tick = 1'b1;
    @(posedge clk_core);
    #1.0;
    epoch_tick = 1'b0;
  endtask

  // The resets start released for a few clk_samp periods, so that the flops
  // behind the reset synchronizers see a falling edge.
  initial begin
    logic [31:0] value;

    #(3.0 * SAMP_PERIOD);
    rst_core_n = 1'b0;
    rst_samp_n = 1'b0;
    rst_ring_n = 1'b0;
    #100.0;
    checking = 1'b1;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_samp_n = 1'b1;
    rst_ring_n = 1'b1;

    // One idle epoch with a sample reset and a ring reset alone inside it, then a core reset alone
    core_cycles(300);
    tick();
    core_cycles(2000);
    rst_samp_n = 1'b0;
    #(RESET_LENGTH);
    rst_samp_n = 1'b1;
    core_cycles(2000);
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    rst_ring_n = 1'b1;
    core_cycles(EPOCH_CYCLES - 4000 - 2 * int'(RESET_LENGTH / CORE_PERIOD));
    tick();
    core_cycles(500);
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    core_cycles(1000);

    // One register access to each partition, then the top and the coefficients
    phase = ACCESSES;
    for (int p = 0; p < 4; p++) ring_access(1'b1, {4'(p), 12'h810}, 32'h0100 + 32'(p), value);
    for (int p = 0; p < 4; p++) ring_expect({4'(p), 12'h810}, 32'h0100 + 32'(p));
    ring_expect(16'h4000, 32'h4852_4F54);
    ring_access(1'b1, 16'h5000, 32'h0000_1234, value);

    // One model transfer: a start pending in slot 3 of partition 1 takes rates at the next tick
    ring_access(1'b1, 16'h1800, 32'h0000_0023, value);
    core_cycles(EPOCH_CYCLES);
    tick();
    core_cycles(200);
    ring_access(1'b1, 16'h1800, 32'h0000_0063, value);
    core_cycles(200);
    checking = 1'b0;
    summary();
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("CLOCK GATES FAIL: watchdog");
    $finish;
  end

  // RESULT
  task automatic summary();
    $display("idle phase: %0d cycles", cycles[IDLE]);
    for (int index = 0; index < IDLE_GATES; index++) begin
      $display("  %-48s enable high %0d, edges passed %0d", idle_name[index], idle_open[index],
               idle_passed[index]);
    end
    $display("  %-48s edges passed within %0d cycles of a tick %0d", idle_name[ENGINE_GATE], TICK_WINDOW,
             engine_tick_open);
    for (int p = 0; p < 4; p++) begin
      $display("  %-48s enable high %0d", register_name[p], register_open[IDLE][p]);
      $display("  %-48s enable high %0d", model_name[p], model_open[IDLE][p]);
    end
    $display("access phase: %0d cycles", cycles[ACCESSES]);
    for (int p = 0; p < 4; p++) begin
      $display("  %-48s open %0d, %0d cycles against the rule", register_name[p], register_open[ACCESSES][p],
               register_wrong[p]);
      if (register_open[ACCESSES][p] == 0) report($sformatf("%s never opened", register_name[p]));
    end
    for (int p = 0; p < 4; p++) begin
      $display("  %-48s open %0d, %0d cycles against the rule, %0d transfers", model_name[p], model_open[ACCESSES][p],
               model_wrong[p], transfers[p]);
    end
    if (transfers[0] != 0 || transfers[1] != 1 || transfers[2] != 0 || transfers[3] != 0) begin
      report("partition 1 alone must take exactly one model transfer");
    end
    $display("sample fill gates, both phases:");
    for (int p = 0; p < 4; p++) begin
      $display("  %-48s open %0d, %0d with no sample", fill_name[p], fill_open[p], fill_wrong[p]);
      if (fill_open[p] == 0) report($sformatf("%s never opened", fill_name[p]));
    end
    $display("CLOCK GATES %0s: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
  endtask

endmodule
