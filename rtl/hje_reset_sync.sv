// Reset synchronizer: asserts at once, releases on the second edge of its own clock
module hje_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_reset_n
);

  logic first_stage;
  logic second_stage;

  // These two are the only registers with an asynchronous reset, and they are kept out of scan.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // test mode bypass
  assign synced_reset_n = test_mode ? reset_n : second_stage;

endmodule
