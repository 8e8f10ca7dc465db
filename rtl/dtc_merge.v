// Merges the stubs of the four partitions for one output in crossing order and appends the trailers.
module dtc_merge (
  input         clk,
  input         core_reset_n,
  input         scan_en,
  input         stub_valid,
  input  [63:0] stub_word,
  input  [1:0]  stub_partition,
  input  [3:0]  crossing_end,
  input  [31:0] returned_bx,
  input  [3:0]  partition_active,
  input  [1:0]  skid_occupancy,
  output [3:0]  queue_release,
  output [3:0]  end_release,
  output        skid_push,
  output [63:0] skid_word,
  output        skid_last
);

  // Each partition owns 32 words of the queue. Pointers carry one wrap bit.
  reg [5:0] write_pointer [0:3];
  reg [5:0] read_pointer [0:3];

  // QUEUE
  wire [5:0]  write_slot = write_pointer[stub_partition];
  wire        reading;
  wire [1:0]  read_partition;
  wire [5:0]  read_slot = read_pointer[read_partition];
  wire [63:0] read_data;

  dtc_queue_ram u_queue (
    .clk           (clk),
    .read_enable   (reading),
    .read_address  ({read_partition, read_slot[4:0]}),
    .read_data     (read_data),
    .write_enable  (stub_valid),
    .write_address ({stub_partition, write_slot[4:0]}),
    .write_data    (stub_word)
  );

  // CROSSING ENDS
  // A partition's crossing end holds the marker's crossing number and the
  // partition's write pointer at the marker, so the stubs below it belong to
  // the crossing that the marker closed.
  wire        trailing;
  wire [3:0]  closed;
  wire [55:0] end_head;

  genvar partition;
  generate
    for (partition = 0; partition < 4; partition = partition + 1) begin : g_partition
      dtc_crossing_ends #(
        .WIDTH (14)
      ) u_ends (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .push       (crossing_end[partition]),
        .push_value ({returned_bx[8*partition +: 8], write_pointer[partition]}),
        .pop        (trailing & closed[partition]),
        .head       (end_head[14*partition +: 14]),
        .occupied   (closed[partition])
      );
    end
  endgenerate

  // At a trailer every partition with an enabled lane holds a crossing end,
  // and the lowest of them gives the crossing number.
  wire [7:0] trailer_bx_head = partition_active[0] ? end_head[6 +: 8]
                             : partition_active[1] ? end_head[20 +: 8]
                             : partition_active[2] ? end_head[34 +: 8]
                             : end_head[48 +: 8];

  // READ DECISION
  // Decided from flops alone. A word in the read stage and the skid entries
  // together never exceed the three skid entries.
  reg        stage_valid;
  reg        stage_trailer;
  reg [1:0]  read_turn;
  reg [15:0] stub_count;

  wire [3:0] available;

  generate
    for (partition = 0; partition < 4; partition = partition + 1) begin : g_available
      wire [5:0] limit = closed[partition] ? end_head[14*partition +: 6] : write_pointer[partition];

      assign available[partition] = read_pointer[partition] != limit;
    end
  endgenerate

  wire [3:0] read_pick;

  dtc_rotating_priority u_read_priority (
    .request (available),
    .start   (read_turn),
    .grant   (read_pick)
  );

  assign read_partition[0] = read_pick[1] | read_pick[3];
  assign read_partition[1] = read_pick[2] | read_pick[3];

  wire room = ({1'b0, skid_occupancy} + {2'b00, stage_valid}) <= 3'd2;
  wire crossing_done = &(closed | ~partition_active) & (|partition_active) & ~(|available);

  assign reading = room & (|available);
  assign trailing = room & crossing_done;

  // POINTERS
  integer index;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      for (index = 0; index < 4; index = index + 1) begin
        write_pointer[index] <= 6'd0;
        read_pointer[index] <= 6'd0;
      end
      read_turn <= 2'd0;
    end else begin
      if (stub_valid) begin
        write_pointer[stub_partition] <= write_slot + 6'd1;
      end
      if (reading) begin
        read_pointer[read_partition] <= read_slot + 6'd1;
        read_turn <= read_partition + 2'd1;
      end
    end
  end

  // COUNT AND READ STAGE
  reg [7:0]  trailer_bx;
  reg [15:0] trailer_count;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      stub_count <= 16'd0;
      stage_valid <= 1'b0;
      stage_trailer <= 1'b0;
    end else begin
      if (reading) begin
        stub_count <= stub_count + 16'd1;
      end else if (trailing) begin
        stub_count <= 16'd0;
      end
      stage_valid <= reading | trailing;
      stage_trailer <= trailing;
    end
  end

  always @(posedge clk) begin
    if (trailing) begin
      trailer_bx <= trailer_bx_head;
      trailer_count <= stub_count;
    end
  end

  // SKID INPUT
  assign skid_push = stage_valid;
  assign skid_word = stage_trailer ? {1'b1, trailer_bx, 39'd0, trailer_count} : read_data;
  assign skid_last = stage_trailer;

  assign queue_release = reading ? read_pick : 4'd0;
  assign end_release = trailing ? closed : 4'd0;

endmodule
