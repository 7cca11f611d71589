module reset_sync (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic                 rst_n_out
);

  logic stage;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      release_n <= stage;
    end
  end

  // scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n : release_n;

endmodule
