// Reset synchronizer: asynchronous assert, synchronous release
module cdc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) chain <= '0;
    else           chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_out_n = chain[STAGES-1];

endmodule
