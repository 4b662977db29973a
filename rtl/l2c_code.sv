// L2C CM and CL generators in modular form: chip and one-step advance.
module l2c_code (
  input  logic [26:0] cm,
  input  logic [26:0] cl,
  input  logic        half,
  input  logic        cm_reload,
  input  logic        cl_reload,
  input  logic [26:0] cm_initial,
  input  logic [26:0] cl_initial,
  output logic        chip,
  output logic [26:0] cm_next,
  output logic [26:0] cl_next
);

  localparam logic [26:0] TAPS = 27'h494953C;

  logic [26:0] cm_step;
  logic [26:0] cl_step;

  assign chip = half ? cl[0] : cm[0];

  assign cm_step = {1'b0, cm[26:1]} ^ (cm[0] ? TAPS : 27'd0);
  assign cl_step = {1'b0, cl[26:1]} ^ (cl[0] ? TAPS : 27'd0);

  assign cm_next = cm_reload ? cm_initial : cm_step;
  assign cl_next = cl_reload ? cl_initial : cl_step;

endmodule
