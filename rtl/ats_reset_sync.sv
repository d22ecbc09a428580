// Reset synchronizer with a registered fan-out, one register per reset branch
module ats_reset_sync #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               async_reset_n,
  output logic [OUTPUTS-1:0] reset_n
);

  logic synced_reset_n;

  ats_sync2 u_sync (
    .clk(clk),
    .async_in(async_reset_n),
    .sync_out(synced_reset_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= {OUTPUTS{synced_reset_n}};
  end

endmodule
