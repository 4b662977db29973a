// Four-state reset check of the top, in RTL or netlists, from an unknown start state.
`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  // The ring and sample clocks start 0.777 ns late. Samples are taken 2 ns
  // after a core edge (8,510k + 6,255 ps). Their distance from a ring edge
  // (20,000m + 777 ps) is 8 ps modulo 10 and from a sample clock edge
  // (122,185m + 777 ps) 3 ps modulo 5, so no sample shares a time step with
  // an edge, where the order of events would decide the value read.
  localparam real CORE_HALF = 4.255;
  localparam real SAMP_HALF = 122.185;
  localparam real RING_HALF = 20.0;
  localparam real OFFSET = 0.777;
  localparam real RESET_AT = 1.0;
  localparam real RESET_LENGTH = 1000.0;     // minimum length of every reset
  localparam real RUN_AFTER = 6000.0;

  logic clk_core = 1'b0;
  logic clk_samp = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(OFFSET);
    forever #(SAMP_HALF) clk_samp = ~clk_samp;
  end

  initial begin
    #(OFFSET);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // DEVICE
  logic        rst_core_n;
  logic        rst_samp_n;
  logic        rst_ring_n;
  logic [31:0] samp_data = '0;
  logic        epoch_tick = 1'b0;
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
    .ring_in_data  (8'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .epoch_tick    (epoch_tick),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 66;

  wire [CONTROLS-1:0] control;
  string control_name [CONTROLS];

`define CONTROL(index, path) \
  assign control[index] = path; \
  initial control_name[index] = `"path`";

// A netlist names its SRAM instances u_state_mem_macro and so on, because the
// run script renames the flattened, escaped names in its copy of the netlist.
`ifdef PART_NETLIST
  `define PARTITION_SRAM(path, memory) path.memory``_macro
`else
  `define PARTITION_SRAM(path, memory) path.memory.u_macro
`endif
`ifdef TOP_NETLIST
  `define TOP_SRAM(memory) dut.memory``_macro
`else
  `define TOP_SRAM(memory) dut.memory.u_macro
`endif

`define SRAM_CONTROLS(index, path) \
  `CONTROL(index, path.A_MEN) \
  `CONTROL(index + 1, path.A_WEN) \
  `CONTROL(index + 2, path.A_REN) \
  `CONTROL(index + 3, path.A_BIST_EN)

`define PARTITION_CONTROLS(index, path) \
  `CONTROL(index, path.cfg_ack) \
  `CONTROL(index + 1, path.mdl_ready) \
  `CONTROL(index + 2, path.trk_valid) \
  `SRAM_CONTROLS(index + 3, `PARTITION_SRAM(path, u_state_mem)) \
  `SRAM_CONTROLS(index + 7, `PARTITION_SRAM(path, u_lag_mem))

  `CONTROL(0, obs_valid)
  `CONTROL(1, ring_out_valid)
  `PARTITION_CONTROLS(2, dut.u_part0)
  `PARTITION_CONTROLS(13, dut.u_part1)
  `PARTITION_CONTROLS(24, dut.u_part2)
  `PARTITION_CONTROLS(35, dut.u_part3)
  `SRAM_CONTROLS(46, `TOP_SRAM(u_coef))
  `SRAM_CONTROLS(50, `TOP_SRAM(u_hist0))
  `SRAM_CONTROLS(54, `TOP_SRAM(u_hist1))
  `SRAM_CONTROLS(58, `TOP_SRAM(u_hist2))
  `SRAM_CONTROLS(62, `TOP_SRAM(u_hist3))

  // STIMULUS
  // The resets are unknown like every flop until they are asserted, ahead
  // of the first clock edge. A clock edge while a reset is unknown would take
  // the functional branch of every flop and hide a missing reset value.
  initial begin
    rst_core_n = 1'bx;
    rst_samp_n = 1'bx;
    rst_ring_n = 1'bx;
    #(RESET_AT);
    rst_core_n = 1'b0;
    rst_samp_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_samp_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  always @(negedge clk_samp) begin
    samp_data <= samp_data + 32'h1111_1111;
  end

  initial begin
    #(RESET_AT + RESET_LENGTH + 3000.0);
    @(negedge clk_core);
    epoch_tick = 1'b1;
    @(negedge clk_core);
    epoch_tick = 1'b0;
  end

  // CHECK
  // Every control output must be 0 or 1 from 100 ns into the reset to the
  // end. The data outputs are checked only while their valid is 1.
  int unknown_samples [CONTROLS];
  real first_unknown [CONTROLS];
  int samples = 0;
  int data_errors = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
    end
  end

  // The count before the reset shows that the start state is unknown.
  int unknown_before_reset = 0;

  initial begin
    #(RESET_AT / 2);
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_before_reset += $isunknown(control[index]);
    end
  end

  always @(posedge clk_core) begin
    #2.0;
    if ($realtime > RESET_AT + 100.0) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
      if ((obs_valid === 1'b1 && $isunknown(obs_data)) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        data_errors++;
      end
    end
  end

  // RESULT
  initial begin
    int failures;
    int known_after;
    #(RESET_AT + RESET_LENGTH + RUN_AFTER);
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        failures++;
        $display("unknown %s in %0d of %0d samples, first at %0.3f ns", control_name[index],
                 unknown_samples[index], samples, first_unknown[index]);
      end
    end
    known_after = CONTROLS - failures;
    $display("%0d of %0d control outputs unknown before the reset", unknown_before_reset, CONTROLS);
    $display("%0d of %0d control outputs known in %0d samples, %0d samples with unknown valid data",
             known_after, CONTROLS, samples, data_errors);
    if (samples == 0) begin
      $display("RESET X FAIL: no sample taken");
    end else if (failures == 0 && data_errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
