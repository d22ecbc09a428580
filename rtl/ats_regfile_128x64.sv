// Two-port 128x64 register file wrapper.
// A write and a read of the same address in one cycle return the new word: the
// macro itself returns the old one, so the wrapper forwards the write data.
module ats_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        forward;
  logic [63:0] forward_data;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // write-to-read forwarding
  always_ff @(posedge clk) begin
    forward <= read_enable & write_enable & (read_address == write_address);
    forward_data <= write_data;
  end

  assign read_data = forward ? forward_data : macro_data;

endmodule
