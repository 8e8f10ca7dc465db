// Grants pulls from the four partitions to the two outputs that share a return bus.
module dtc_pull_arbiter (
  input        clk,
  input        core_reset_n,
  input  [7:0] available,
  input  [7:0] known_stub,
  input  [7:0] known_marker,
  input  [7:0] queue_release_read,
  input  [7:0] queue_release_marker,
  input  [7:0] end_release_trailer,
  input  [7:0] end_release_stub,
  output [7:0] stub_grant,
  output [7:0] marker_grant
);

  // Bit 4*i+p of every vector is output i of the pair and partition p.
  localparam [5:0] QUEUE_DEPTH = 6'd32;
  localparam [2:0] END_DEPTH = 3'd4;

  // CREDITS
  // A word of unknown kind takes a queue slot and a crossing end until it
  // returns. A stub that comes back hands its crossing end on to this cycle's
  // decision, so one partition can keep a queue filling at one word per cycle.
  reg [5:0] queue_credit [0:7];
  reg [2:0] end_credit [0:7];

  // Releases from the merges are registered first, because they come from
  // the end of the read decision.
  reg [7:0] read_released;
  reg [7:0] trailer_released;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      read_released <= 8'd0;
      trailer_released <= 8'd0;
    end else begin
      read_released <= queue_release_read;
      trailer_released <= end_release_trailer;
    end
  end

  wire [7:0] queue_open;
  wire [7:0] end_open;
  wire [7:0] end_taken = (stub_grant & ~known_stub) | marker_grant;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_credit
      assign queue_open[slot] = queue_credit[slot] != 6'd0;
      assign end_open[slot] = (end_credit[slot] != 3'd0) | end_release_stub[slot];

      // The grant arrives late in the cycle, so it only picks between two
      // sums formed beforehand.
      wire [5:0] queue_returned = queue_credit[slot] + {5'd0, read_released[slot]} + {5'd0, queue_release_marker[slot]};
      wire [2:0] end_returned = end_credit[slot] + {2'd0, trailer_released[slot]} + {2'd0, end_release_stub[slot]};

      always @(posedge clk) begin
        if (!core_reset_n) begin
          queue_credit[slot] <= QUEUE_DEPTH;
          end_credit[slot] <= END_DEPTH;
        end else begin
          queue_credit[slot] <= stub_grant[slot] ? queue_returned - 6'd1 : queue_returned;
          end_credit[slot] <= end_taken[slot] ? end_returned - 3'd1 : end_returned;
        end
      end
    end
  endgenerate

  // REQUESTS
  wire [7:0] stub_request = available & ~known_marker & queue_open & (known_stub | end_open);
  wire [7:0] marker_request = available & known_marker & end_open;

  // STUBS
  // Each output picks a partition on its own. When both pick the same one,
  // the favoured output keeps it and the other takes its next choice. The
  // pair swaps favour every cycle, and each partition's bus carries one word
  // per cycle.
  reg       favoured;
  reg [1:0] turn_0;
  reg [1:0] turn_1;

  wire [3:0] choice_0;
  wire [3:0] choice_1;
  wire [3:0] next_choice_0;
  wire [3:0] next_choice_1;

  dtc_rotating_priority u_choice_0 (
    .request (stub_request[3:0]),
    .start   (turn_0),
    .grant   (choice_0)
  );

  dtc_rotating_priority u_choice_1 (
    .request (stub_request[7:4]),
    .start   (turn_1),
    .grant   (choice_1)
  );

  dtc_rotating_priority u_next_choice_0 (
    .request (stub_request[3:0] & ~choice_0),
    .start   (turn_0),
    .grant   (next_choice_0)
  );

  dtc_rotating_priority u_next_choice_1 (
    .request (stub_request[7:4] & ~choice_1),
    .start   (turn_1),
    .grant   (next_choice_1)
  );

  wire       conflict = |(choice_0 & choice_1);
  wire [3:0] stub_0 = (conflict & favoured) ? next_choice_0 : choice_0;
  wire [3:0] stub_1 = (conflict & ~favoured) ? next_choice_1 : choice_1;

  assign stub_grant = {stub_1, stub_0};

  // MARKERS
  // Markers need no queue slot, so they take every bus that no stub uses.
  wire [3:0] bus_free = ~(stub_0 | stub_1);
  wire [3:0] marker_0 = marker_request[3:0] & bus_free & ~(marker_request[7:4] & {4{favoured}});
  wire [3:0] marker_1 = marker_request[7:4] & bus_free & ~(marker_request[3:0] & {4{~favoured}});

  assign marker_grant = {marker_1, marker_0};

  // TURNS
  wire [1:0] next_turn_0 = {stub_grant[2] | stub_grant[3], stub_grant[1] | stub_grant[3]} + 2'd1;
  wire [1:0] next_turn_1 = {stub_grant[6] | stub_grant[7], stub_grant[5] | stub_grant[7]} + 2'd1;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      favoured <= 1'b0;
      turn_0 <= 2'd0;
      turn_1 <= 2'd0;
    end else begin
      favoured <= ~favoured;
      if (|stub_grant[3:0]) begin
        turn_0 <= next_turn_0;
      end
      if (|stub_grant[7:4]) begin
        turn_1 <= next_turn_1;
      end
    end
  end

endmodule
