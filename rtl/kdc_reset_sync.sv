// -----------------------------------------------------------------------------
// kdc_reset_sync.sv  reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module kdc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [3:0] stage;

  // These are the only flops of the design with an asynchronous reset.
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 4'b0000;
    else
      stage <= {stage[2:0], 1'b1};
  end

  // test bypass
  assign rst_n_out = test_mode ? rst_n_in : stage[3];

endmodule
