// Partition root clock gate and the loop engine's unit gate.
module part_clocking (
  input  logic clk_core,
  input  logic test_mode,
  input  logic root_enable,
  input  logic loop_enable,
  output logic clk_root,
  output logic clk_loop
);

  clock_gate u_root_gate (
    .clk        (clk_core),
    .enable     (root_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_root)
  );

  clock_gate u_loop_gate (
    .clk        (clk_root),
    .enable     (loop_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_loop)
  );

endmodule
