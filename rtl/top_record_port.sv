// Top-side register of one partition's trk_ port, with the word index of each record.
module top_record_port (
  input  logic        clk_core,
  input  logic        rst_n,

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

  always_ff @(posedge clk_core or negedge rst_n) begin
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

  always_ff @(posedge clk_core) begin
    if (trk_valid) begin
      record_data <= trk_data;
    end
  end

endmodule
