// Small FIFO of crossing ends for one partition and output.
module dtc_crossing_ends #(
  parameter WIDTH = 6
) (
  input              clk,
  input              reset_n,
  input              scan_en,
  input              push,
  input  [WIDTH-1:0] push_value,
  input              pop,
  output [WIDTH-1:0] head,
  output             occupied
);

  // Four entries in a ring. Each entry has its own clock gate, because an
  // entry is written once per crossing and held for many cycles.
  reg [1:0] write_index;
  reg [1:0] read_index;
  reg [2:0] count;

  wire full = count[2];
  wire accept = push & ~full;

  // POINTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (accept) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, accept} - {2'd0, pop};
    end
  end

  // ENTRIES
  wire [4*WIDTH-1:0] entries;

  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_entry
      wire entry_clk;

      dtc_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept & (write_index == position)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [WIDTH-1:0] value;

      always @(posedge entry_clk) begin
        value <= push_value;
      end

      assign entries[WIDTH*position +: WIDTH] = value;
    end
  endgenerate

  assign head = entries[WIDTH*read_index +: WIDTH];
  assign occupied = count != 3'd0;

endmodule
