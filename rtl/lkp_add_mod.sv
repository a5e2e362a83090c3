// Field adder modulo p

module lkp_add_mod (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [32:0] MINUS_MODULUS = 33'h187FFFFFF;

  logic [32:0] plain_sum;
  logic [32:0] save_sum;
  logic [32:0] save_carry;
  logic [32:0] reduced_sum;

  // Add both operands
  assign plain_sum = {1'b0, a} + {1'b0, b};

  // Subtract p alongside through one carry-save level
  assign save_sum = {1'b0, a} ^ {1'b0, b} ^ MINUS_MODULUS;
  assign save_carry = {(a & b) | (a & MINUS_MODULUS[31:0]) | (b & MINUS_MODULUS[31:0]), 1'b0};
  assign reduced_sum = save_sum + save_carry;

  // Keep the reduced sum unless it went negative
  assign sum = reduced_sum[32] ? plain_sum[31:0] : reduced_sum[31:0];

endmodule
