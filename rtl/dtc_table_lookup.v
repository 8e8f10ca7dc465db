// Table read and table data stages of one lane.
module dtc_table_lookup #(
  parameter PHI_BITS = 16
) (
  input                     clk,
  input                     rst_n,
  input                     scan_en,
  input                     advance,
  input                     item_stub,
  input                     item_token,
  input      [7:0]          item_bx,
  input      [4:0]          item_module,
  input      [10:0]         item_strip,
  input      [4:0]          item_column,
  input      [3:0]          item_bend,
  input                     table_write,
  input      [4:0]          table_address,
  input      [45:0]         table_data,
  output reg                entry_valid,
  output reg                entry_token,
  output reg [7:0]          entry_bx,
  output reg [10:0]         entry_strip,
  output reg [4:0]          entry_column,
  output reg [3:0]          entry_bend,
  output reg [PHI_BITS-1:0] entry_offset,
  output reg [9:0]          entry_pitch,
  output reg [8:0]          entry_radius,
  output reg [8:0]          entry_z,
  output reg                entry_endcap
);

  reg        read_valid;
  reg        read_token;
  reg [7:0]  read_bx;
  reg [10:0] read_strip;
  reg [4:0]  read_column;
  reg [3:0]  read_bend;

  wire [45:0] table_entry;

  // TABLE MEMORY
  dtc_table_ram u_table (
    .clk           (clk),
    .read_enable   (advance & item_stub),
    .read_address  (item_module),
    .read_data     (table_entry),
    .write_enable  (table_write),
    .write_address (table_address),
    .write_data    (table_data)
  );

  // STAGE CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_token <= 1'b0;
      entry_valid <= 1'b0;
      entry_token <= 1'b0;
    end else if (advance) begin
      read_valid <= item_stub | item_token;
      read_token <= item_token;
      entry_valid <= read_valid;
      entry_token <= read_token;
    end
  end

  // TABLE READ STAGE
  wire read_clk;

  dtc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance & (item_stub | item_token)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_bx <= item_bx;
    read_strip <= item_strip;
    read_column <= item_column;
    read_bend <= item_bend;
  end

  // TABLE DATA STAGE
  wire entry_clk;

  dtc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_bx <= read_bx;
    entry_strip <= read_strip;
    entry_column <= read_column;
    entry_bend <= read_bend;
    entry_offset <= table_entry[15:16-PHI_BITS];
    entry_pitch <= table_entry[25:16];
    entry_radius <= table_entry[34:26];
    entry_z <= table_entry[43:35];
    entry_endcap <= table_entry[44];
  end

endmodule
