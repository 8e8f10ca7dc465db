// Output queue memory of the register-file derivative, 128 words of 64 bits in two 64x64 banks.
module dtc_queue_ram (
  input         clk,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data
);

  // BANK SELECT
  // Words 0 to 63 lie in bank 0 and 64 to 127 in bank 1. The bank of the last read is registered with it, so the
  // read data select settles at the clock edge and the data path sees only the 2:1 mux.
  wire read_bank = read_address[6];
  wire write_bank = write_address[6];
  reg  read_bank_q;

  always @(posedge clk) begin
    if (read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  // BANKS
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;

  fakeregfile_64x64 u_bank0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~read_bank),
    .wen_in    (write_enable & ~write_bank),
    .raddr_in  (read_address[5:0]),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (bank0_data)
  );

  fakeregfile_64x64 u_bank1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & read_bank),
    .wen_in    (write_enable & write_bank),
    .raddr_in  (read_address[5:0]),
    .waddr_in  (write_address[5:0]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (bank1_data)
  );

  // READ DATA
  assign read_data = read_bank_q ? bank1_data : bank0_data;

endmodule
