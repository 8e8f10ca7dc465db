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

  wire [7:0] queue_open;
  wire [7:0] end_open;
  wire [7:0] end_taken = (stub_grant & ~known_stub) | marker_grant;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_credit
      assign queue_open[slot] = queue_credit[slot] != 6'd0;
      assign end_open[slot] = (end_credit[slot] != 3'd0) | end_release_stub[slot];

      always @(posedge clk) begin
        if (!core_reset_n) begin
          queue_credit[slot] <= QUEUE_DEPTH;
          end_credit[slot] <= END_DEPTH;
        end else begin
          queue_credit[slot] <= queue_credit[slot] - {5'd0, stub_grant[slot]} + {5'd0, queue_release_read[slot]} + {5'd0, queue_release_marker[slot]};
          end_credit[slot] <= end_credit[slot] - {2'd0, end_taken[slot]} + {2'd0, end_release_trailer[slot]} + {2'd0, end_release_stub[slot]};
        end
      end
    end
  endgenerate

  // REQUESTS
  wire [7:0] stub_request = available & ~known_marker & queue_open & (known_stub | end_open);
  wire [7:0] marker_request = available & known_marker & end_open;

  // STUBS
  // The favoured output picks first and the pair swaps every cycle. Each
  // partition's bus carries one word per cycle.
  reg       favoured;
  reg [1:0] turn_0;
  reg [1:0] turn_1;

  wire [3:0] first_request = favoured ? stub_request[7:4] : stub_request[3:0];
  wire [3:0] second_request = favoured ? stub_request[3:0] : stub_request[7:4];
  wire [1:0] first_turn = favoured ? turn_1 : turn_0;
  wire [1:0] second_turn = favoured ? turn_0 : turn_1;
  wire [3:0] first_stub;
  wire [3:0] second_stub;

  dtc_rotating_priority u_first_priority (
    .request (first_request),
    .start   (first_turn),
    .grant   (first_stub)
  );

  dtc_rotating_priority u_second_priority (
    .request (second_request & ~first_stub),
    .start   (second_turn),
    .grant   (second_stub)
  );

  // MARKERS
  // Markers need no queue slot, so they take every bus that no stub uses.
  wire [3:0] bus_taken = first_stub | second_stub;
  wire [3:0] first_marker_request = favoured ? marker_request[7:4] : marker_request[3:0];
  wire [3:0] second_marker_request = favoured ? marker_request[3:0] : marker_request[7:4];
  wire [3:0] first_marker = first_marker_request & ~bus_taken;
  wire [3:0] second_marker = second_marker_request & ~bus_taken & ~first_marker;

  assign stub_grant = favoured ? {first_stub, second_stub} : {second_stub, first_stub};
  assign marker_grant = favoured ? {first_marker, second_marker} : {second_marker, first_marker};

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
