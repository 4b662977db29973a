// Top-side register of one partition's trk_ port, with the word index of each record.
module top_record_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  // PARTITION
  input  logic        trk_valid,
  input  logic [63:0] trk_data,
  input  logic [23:0] trk_active,

  // RECORD WORDS
  output logic        record_valid,
  output logic [1:0]  record_index,        // 0 header, 1 carrier, 2 code, 3 prompt
  output logic [63:0] record_data,
  output logic [23:0] slot_active,
  output logic        partition_idle       // slot_active is 0
);

  // PORT CLOCK
  // The port is clocked only while a record passes or the active slots change,
  // because the partition's active set is copied here in every cycle otherwise.
  logic port_clk;

  clock_gate u_clock_gate (
    .clk        (clk_core),
    .enable     (trk_valid || record_valid || trk_active != slot_active),
    .test_enable(test_mode),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_index <= '0;
      slot_active <= '0;
      partition_idle <= 1'b1;
    end else begin
      record_valid <= trk_valid;
      slot_active <= trk_active;
      partition_idle <= trk_active == 24'd0;
      if (trk_valid) begin
        record_index <= record_valid ? record_index + 2'd1 : 2'd0;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (trk_valid) begin
      record_data <= trk_data;
    end
  end

endmodule
