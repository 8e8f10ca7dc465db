// Pulls the partition FIFOs of one output pair over their return buses and hands the words to the two merges.
module dtc_transport #(
  parameter PHI_BITS = 16
) (
  input              clk,
  input              core_reset_n,
  input              scan_en,
  input      [15:0]  lane_enable,
  input      [7:0]   xfer_push,
  input      [7:0]   xfer_mark,
  output reg [7:0]   xfer_pop,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [255:0] return_bus,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [7:0]   queue_release,
  input      [7:0]   end_release,
  output     [1:0]   stub_valid,
  output     [127:0] stub_word,
  output     [3:0]   stub_partition,
  output     [7:0]   crossing_end,
  output reg [31:0]  returned_bx,
  output reg [3:0]   partition_active
);

  // Bit 4*i+p of every 8-bit vector is output 2j+i of the pair and partition p.
  // Return bus p is bus j of partition p.
  localparam PAD = 16 - PHI_BITS;

  // PUSHES
  reg [7:0] push_seen;
  reg [7:0] mark_seen;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      push_seen <= 8'd0;
      mark_seen <= 8'd0;
    end else begin
      push_seen <= xfer_push;
      mark_seen <= xfer_mark;
    end
  end

  // FIFO COUNTS
  // The count holds the words pushed and not yet popped. The kind of the
  // oldest word is known when it was pushed into an empty FIFO.
  reg [6:0] count [0:7];
  reg [7:0] head_known;
  reg [7:0] head_marker;

  wire [7:0] count_zero;
  wire [7:0] count_one;
  wire [7:0] stub_grant;
  wire [7:0] marker_grant;
  wire [7:0] grant = stub_grant | marker_grant;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_count
      assign count_zero[slot] = count[slot] == 7'd0;
      assign count_one[slot] = count[slot] == 7'd1;

      // The grant arrives late in the cycle, so it only picks between two
      // states formed beforehand. A pushed word becomes the oldest when it
      // finds the FIFO empty once the pop is counted.
      wire [6:0] count_after_push = count[slot] + {6'd0, push_seen[slot]};
      wire [6:0] count_after_pop = push_seen[slot] ? count[slot] : count[slot] - 7'd1;
      wire       known_after_pop = push_seen[slot] & count_one[slot];
      wire       known_after_push = (push_seen[slot] & count_zero[slot]) | head_known[slot];
      wire       marker_after_push = (push_seen[slot] & count_zero[slot]) ? mark_seen[slot] : head_marker[slot];

      always @(posedge clk) begin
        if (!core_reset_n) begin
          count[slot] <= 7'd0;
          head_known[slot] <= 1'b0;
          head_marker[slot] <= 1'b0;
        end else begin
          count[slot] <= grant[slot] ? count_after_pop : count_after_push;
          head_known[slot] <= grant[slot] ? known_after_pop : known_after_push;
          head_marker[slot] <= grant[slot] ? mark_seen[slot] : marker_after_push;
        end
      end
    end
  endgenerate

  wire [7:0] available = push_seen | ~count_zero;
  wire [7:0] known_stub = (count_zero & push_seen & ~mark_seen) | (~count_zero & head_known & ~head_marker);
  wire [7:0] known_marker = (count_zero & push_seen & mark_seen) | (~count_zero & head_known & head_marker);

  // ARBITER
  wire [7:0] queue_release_marker;
  wire [7:0] end_release_stub;

  dtc_pull_arbiter u_arbiter (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .available            (available),
    .known_stub           (known_stub),
    .known_marker         (known_marker),
    .queue_release_read   (queue_release),
    .queue_release_marker (queue_release_marker),
    .end_release_trailer  (end_release),
    .end_release_stub     (end_release_stub),
    .stub_grant           (stub_grant),
    .marker_grant         (marker_grant)
  );

  // PULL RULES
  // Each partition's return bus carries one word a cycle, and only words
  // whose push was seen are pulled.
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_bus_rules
      one_pull_per_bus : assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) grant[slot] |-> !grant[4+slot]);
    end
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_pull_rules
      pull_has_word : assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) grant[slot] |-> available[slot]);
    end
  endgenerate

  // POP AND RETURN TAGS
  // A word popped in cycle t is on its bus in cycle t+2, so each tag waits in
  // the pop register and two more stages.
  reg [7:0] stub_pull_0;
  reg [7:0] stub_pull_1;
  reg [7:0] stub_pull_2;
  reg [7:0] unknown_0;
  reg [7:0] unknown_1;
  reg [7:0] unknown_2;
  reg [7:0] marker_pull_0;
  reg [7:0] marker_pull_1;
  reg [7:0] marker_pull_2;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      xfer_pop <= 8'd0;
      stub_pull_0 <= 8'd0;
      stub_pull_1 <= 8'd0;
      stub_pull_2 <= 8'd0;
      marker_pull_0 <= 8'd0;
      marker_pull_1 <= 8'd0;
      marker_pull_2 <= 8'd0;
    end else begin
      xfer_pop <= grant;
      stub_pull_0 <= stub_grant;
      stub_pull_1 <= stub_pull_0;
      stub_pull_2 <= stub_pull_1;
      marker_pull_0 <= marker_grant;
      marker_pull_1 <= marker_pull_0;
      marker_pull_2 <= marker_pull_1;
    end
  end

  always @(posedge clk) begin
    unknown_0 <= stub_grant & ~known_stub;
    unknown_1 <= unknown_0;
    unknown_2 <= unknown_1;
  end

  // RETURN REGISTERS
  reg [7:0] stub_select;
  reg [1:0] stub_unknown;
  reg [7:0] marker_return;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      stub_select <= 8'd0;
      marker_return <= 8'd0;
    end else begin
      stub_select <= stub_pull_2;
      marker_return <= marker_pull_2;
    end
  end

  always @(posedge clk) begin
    stub_unknown[0] <= |(stub_pull_2[3:0] & unknown_2[3:0]);
    stub_unknown[1] <= |(stub_pull_2[7:4] & unknown_2[7:4]);
  end

  // Each bus's crossing number is sampled beside the return registers, so a
  // returned marker's number comes with its crossing end.
  always @(posedge clk) begin
    returned_bx <= {return_bus[64*3+55 +: 8], return_bus[64*2+55 +: 8], return_bus[64+55 +: 8], return_bus[55 +: 8]};
  end

  wire [58-PAD:0] packed_bus [0:3];

  genvar partition;
  generate
    for (partition = 0; partition < 4; partition = partition + 1) begin : g_bus
      assign packed_bus[partition] = {return_bus[64*partition+55 +: 9], return_bus[64*partition+35+PAD +: 18-PAD], return_bus[64*partition+3 +: 32]};
    end
  endgenerate

  genvar output_index;
  generate
    for (output_index = 0; output_index < 2; output_index = output_index + 1) begin : g_output
      wire [3:0] select = stub_pull_2[4*output_index +: 4];
      wire [1:0] select_index = {select[2] | select[3], select[1] | select[3]};

      // The partition leaves bits 54:53 at zero for the top to fill in. Bits
      // 2:0 and the phi bits below PHI_BITS are zero in every word and are
      // not stored.
      wire [58-PAD:0] selected = ({(59-PAD){select[0]}} & packed_bus[0])
                               | ({(59-PAD){select[1]}} & packed_bus[1])
                               | ({(59-PAD){select[2]}} & packed_bus[2])
                               | ({(59-PAD){select[3]}} & packed_bus[3]);
      wire            word_clk;
      reg [60-PAD:0]  stored;

      dtc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (|select),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        stored <= {selected[58-PAD:50-PAD], select_index, selected[49-PAD:0]};
      end

      wire [63:0] word = {stored[60-PAD:32], {(35+PAD){1'b0}}} | {29'd0, stored[31:0], 3'd0};

      wire [3:0] returned = stub_select[4*output_index +: 4];
      wire       returned_any = |returned;
      wire       returned_marker = returned_any & word[63];

      assign stub_valid[output_index] = returned_any & ~word[63];
      assign stub_word[64*output_index +: 64] = word;
      assign stub_partition[2*output_index +: 2] = word[54:53];
      assign crossing_end[4*output_index +: 4] = marker_return[4*output_index +: 4] | ({4{returned_marker}} & returned);
      assign queue_release_marker[4*output_index +: 4] = {4{returned_marker}} & returned;
      assign end_release_stub[4*output_index +: 4] = {4{stub_valid[output_index] & stub_unknown[output_index]}} & returned;
    end
  endgenerate

  // PARTITION ACTIVITY
  // A crossing waits for every partition with an enabled lane.
  always @(posedge clk) begin
    partition_active <= {|lane_enable[15:12], |lane_enable[11:8], |lane_enable[7:4], |lane_enable[3:0]};
  end

endmodule
