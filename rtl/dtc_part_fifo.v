// One partition FIFO: write stage, memory, occupancy, full flag and read pointer.
module dtc_part_fifo #(
  parameter PHI_BITS = 16
) (
  input                         clk,
  input                         rst_n,
  input                         scan_en,
  input                         write,          // a word is granted into this FIFO
  input                         marker,
  input  [3:0]                  select,         // granted lane
  input  [4*(42+PHI_BITS)-1:0]  lane_payload,
  input  [7:0]                  marker_bx,
  input                         pop,
  output reg                    push,
  output reg                    mark,
  output reg                    full,
  output [63:0]                 read_data
);

  localparam PAYLOAD = 42 + PHI_BITS;
  localparam PAD = 16 - PHI_BITS;

  reg [PAYLOAD-1:0] stage;
  reg [6:0]         occupancy;      // counts the word in the write stage
  reg [5:0]         write_pointer;
  reg [5:0]         read_pointer;

  integer lane;

  // WORD SELECT
  reg [PAYLOAD-1:0] selected;

  always @* begin
    selected = {{8{marker}} & marker_bx, {(PAYLOAD-8){1'b0}}};
    for (lane = 0; lane < 4; lane = lane + 1) begin
      selected = selected | ({PAYLOAD{select[lane]}} & lane_payload[PAYLOAD*lane +: PAYLOAD]);
    end
  end

  // WRITE STAGE
  wire stage_clk;

  dtc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage <= selected;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      mark <= 1'b0;
      write_pointer <= 6'd0;
    end else begin
      push <= write;
      mark <= marker;
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  // MEMORY WORD
  wire [7:0]          stage_bx = stage[PAYLOAD-1 -: 8];
  wire [1:0]          stage_lane = stage[PAYLOAD-9 -: 2];
  wire [PHI_BITS-1:0] stage_phi = stage[32 +: PHI_BITS];
  wire [31:0]         stage_tail = stage[31:0];
  wire [63:0]         word = {mark, stage_bx, 2'b00, stage_lane, stage_phi, {PAD{1'b0}}, stage_tail, 3'b000};

  // MEMORY
  dtc_fifo_ram u_memory (
    .clk           (clk),
    .read_enable   (pop),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (word)
  );

  // READ POINTER
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // OCCUPANCY AND FULL FLAG
  // The grant arrives late in the cycle, so both counter moves and the
  // full test are prepared from flops and the grant only selects.
  wire [6:0] occupancy_up = occupancy + 7'd1;
  wire [6:0] occupancy_down = occupancy - 7'd1;
  wire       one_short = (occupancy == 7'd63);

  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 7'd0;
      full <= 1'b0;
    end else if (write & ~pop) begin
      occupancy <= occupancy_up;
      full <= one_short;
    end else if (pop & ~write) begin
      occupancy <= occupancy_down;
      full <= 1'b0;
    end
  end

endmodule
