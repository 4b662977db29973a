// One-entry buffer for model rates, written to state word 8s+7.
module model_port (
  input  logic        clk,
  input  logic        rst_n,

  // PORT
  input  logic        mdl_valid,
  input  logic [4:0]  mdl_slot,
  input  logic [31:0] mdl_carrier_rate,
  input  logic [31:0] mdl_code_rate,
  output logic        mdl_ready,

  // STATE MEMORY
  output logic        mem_req,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_grant
);

  logic       take;
  logic       full;
  logic [4:0] slot;

  // The buffer register is the port register: it loads straight from the
  // port in the cycle of the transfer. A slot number above 23 is taken and
  // dropped, because its word address would fall on the code settings.
  assign take = mdl_valid && mdl_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      mdl_ready <= 1'b0;
    end else begin
      if (take) begin
        full <= mdl_slot < 5'd24;
      end else if (mem_grant) begin
        full <= 1'b0;
      end
      mdl_ready <= !take && (!full || mem_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot <= mdl_slot;
      mem_wdata <= {mdl_code_rate, mdl_carrier_rate};
    end
  end

  assign mem_req = full;
  assign mem_addr = {slot, 3'd7};

endmodule
