// Module table memory of one lane, 32 entries of 46 bits.
module dtc_table_ram (
  input         clk,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
