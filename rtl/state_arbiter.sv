// Fixed-priority access to the single port of the state memory.
module state_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,             // MBIST run: only the lane is served
  input  logic        block_men,        // functional A_MEN must stay low
  input  logic        bist_en,          // capture the SRAM output for the MBIST engine

  // LANE
  input  logic        lane_req,
  input  logic        lane_write,
  input  logic [7:0]  lane_addr,
  input  logic [63:0] lane_wdata,
  output logic        lane_rvalid,

  // LOOP ENGINE
  input  logic        loop_req,
  input  logic        loop_write,
  input  logic [7:0]  loop_addr,
  input  logic [63:0] loop_wdata,
  output logic        loop_grant,
  output logic        loop_rvalid,

  // MODEL PORT
  input  logic        model_req,
  input  logic [7:0]  model_addr,
  input  logic [63:0] model_wdata,
  output logic        model_grant,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  input  logic [1:0]  reg_halves,       // halves written: bit 1 for 63:32, bit 0 for 31:0
  output logic        reg_grant,
  output logic        reg_rvalid,

  output logic [63:0] rdata,

  // SRAM PINS
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  output logic [63:0] mem_mask,
  input  logic [63:0] mem_dout
);

  typedef enum logic [1:0] {
    LANE,
    LOOP,
    MODEL,
    REGISTER
  } owner_t;

  logic        any_grant;
  logic        grant_write;
  logic [7:0]  grant_addr;
  logic [63:0] grant_wdata;
  logic [1:0]  grant_halves;
  logic [1:0]  mask_halves;
  owner_t      grant_owner;
  logic        men_q;
  logic        read_1;
  logic        read_2;
  owner_t      owner_1;
  owner_t      owner_2;

  // GRANT
  assign loop_grant = loop_req && !lane_req && !hold;
  assign model_grant = model_req && !lane_req && !loop_req && !hold;
  assign reg_grant = reg_req && !lane_req && !loop_req && !model_req && !hold;
  assign any_grant = lane_req || loop_grant || model_grant || reg_grant;

  always_comb begin
    grant_owner = REGISTER;
    grant_write = reg_write;
    grant_addr = reg_addr;
    grant_wdata = reg_wdata;
    grant_halves = reg_halves;
    if (lane_req) begin
      grant_owner = LANE;
      grant_write = lane_write;
      grant_addr = lane_addr;
      grant_wdata = lane_wdata;
      grant_halves = 2'b11;
    end else if (loop_req) begin
      grant_owner = LOOP;
      grant_write = loop_write;
      grant_addr = loop_addr;
      grant_wdata = loop_wdata;
      grant_halves = 2'b11;
    end else if (model_req) begin
      grant_owner = MODEL;
      grant_write = 1'b1;
      grant_addr = model_addr;
      grant_wdata = model_wdata;
      grant_halves = 2'b11;
    end
  end

  // SRAM INPUT REGISTERS
  // Address, data and mask load only on a granted access, so the SRAM
  // inputs hold still while the memory is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      men_q <= any_grant;
      mem_wen <= any_grant && grant_write;
      mem_ren <= any_grant && !grant_write;
    end
  end

  always_ff @(posedge clk) begin
    if (any_grant) begin
      mem_addr <= grant_addr;
      mem_din <= grant_wdata;
      mask_halves <= grant_halves;
    end
  end

  assign mem_men = men_q && !block_men;
  assign mem_mask = {{32{mask_halves[1]}}, {32{mask_halves[0]}}};

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      owner_1 <= LANE;
      owner_2 <= LANE;
      lane_rvalid <= 1'b0;
      loop_rvalid <= 1'b0;
      reg_rvalid <= 1'b0;
    end else begin
      read_1 <= any_grant && !grant_write;
      read_2 <= read_1;
      owner_1 <= grant_owner;
      owner_2 <= owner_1;
      lane_rvalid <= read_2 && owner_2 == LANE;
      loop_rvalid <= read_2 && owner_2 == LOOP;
      reg_rvalid <= read_2 && owner_2 == REGISTER;
    end
  end

  // SRAM OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (read_2 || bist_en) begin
      rdata <= mem_dout;
    end
  end

endmodule
