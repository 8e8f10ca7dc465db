package dtc_traffic_pkg;
  import dtc_model_pkg::*;

  // Workload: four phi sectors, one per nonant half, overlapping by 512 steps of the 14-bit phi, and
  // two disjoint r-z halves, so that the two outputs of one return bus never share a stub.
  localparam int LAYOUT_WORKLOAD = 0;
  // Strips: eight regions side by side in phi with 256 steps of overlap, one entry per region and
  // per adjacent pair, an eight-way entry far from r_ref and an entry below every z window.
  localparam int LAYOUT_STRIPS = 1;

  localparam int MODULE_EIGHT_WAY = 15;
  localparam int MODULE_UNMATCHED = 16;
  localparam int MODULE_FIRST_PAIR = 8;

  class dtc_traffic;
    bit [63:0] lane_data [LANES][$];
    bit lane_last [LANES][$];
    int next_bx;
    int layout;

    function new();
      next_bx = 0;
      layout = LAYOUT_WORKLOAD;
    endfunction

    function bit [45:0] layout_entry(int lane, int entry);
      int category;
      int half;
      int kind;
      int phi;
      int jitter;
      jitter = ((lane * 37 + entry * 11) % 200) - 100;
      if (layout == LAYOUT_WORKLOAD) begin
        category = entry % 14;
        half = category / 7;
        kind = category % 7;
        phi = (kind < 4) ? kind * 4096 + 2048 + jitter : (kind - 3) * 4096 + jitter;
        if (entry < 14)
          return table_value(phi << 2, 64, 290 + entry % 20, half ? 100 : -200, 1'b0);
        return table_value(phi << 2, 64, 285, half ? 100 : -200, 1'b1);
      end
      category = entry % 17;
      if (category < 8)
        phi = category * 2048 + 1024 + jitter;
      else if (category < 15)
        phi = (category - 7) * 2048 + jitter / 2;
      else
        phi = 8192 + jitter;
      if (category == MODULE_EIGHT_WAY)
        return table_value(phi << 2, 32, 0, 0, 1'b0);
      if (category == MODULE_UNMATCHED)
        return table_value(phi << 2, 32, 400, -250, 1'b0);
      return table_value(phi << 2, (entry < 17) ? 64 : 32, 400, 10 + entry, 1'b0);
    endfunction

    // Both halves of each table entry for the lanes in 'lanes'.
    function void table_writes(bit [15:0] lanes, ref bit [15:0] address [$], ref bit [31:0] value [$],
                               input dtc_settings settings);
      bit [45:0] entry_value;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane])
          continue;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          entry_value = layout_entry(lane, entry);
          address.push_back(16'(256*lane + 8*entry));
          value.push_back(entry_value[31:0]);
          address.push_back(16'(256*lane + 8*entry + 4));
          value.push_back(32'(entry_value[45:32]));
          settings.table_entry[lane][entry] = entry_value;
        end
      end
    endfunction

    function void window_writes(ref bit [15:0] address [$], ref bit [31:0] value [$]);
      int low;
      int high;
      for (int region = 0; region < OUTPUTS; region++) begin
        if (layout == LAYOUT_WORKLOAD) begin
          low = (region / 2) * 4096 - 512;
          high = (region / 2 + 1) * 4096 + 511;
        end
        else begin
          low = region * 2048 - 256;
          high = (region + 1) * 2048 + 255;
        end
        if (low < 0)
          low = 0;
        if (high > 16383)
          high = 16383;
        address.push_back(16'(16'h1000 + 16*region));
        value.push_back(32'(low << 2));
        address.push_back(16'(16'h1004 + 16*region));
        value.push_back(32'(high << 2));
        address.push_back(16'(16'h1008 + 16*region));
        address.push_back(16'(16'h100C + 16*region));
        if (layout == LAYOUT_WORKLOAD) begin
          value.push_back((region % 2) ? 32'h0 : 32'h200);
          value.push_back((region % 2) ? 32'h1FF : 32'h3FF);
        end
        else begin
          value.push_back(32'(-200 & 10'h3FF));
          value.push_back(32'(400));
        end
      end
      address.push_back(16'h1080);
      value.push_back((layout == LAYOUT_WORKLOAD) ? 32'd300 : 32'd400);
      address.push_back(16'h1084);
      value.push_back((layout == LAYOUT_WORKLOAD) ? 32'd8 : 32'd255);
    endfunction

    // Workload modules: per half, 48 stubs give 36 single copies and 12 pairs across a sector border,
    // 1.25 copies per stub with 15 copies on every output.
    function int workload_module();
      int pick;
      int kind;
      pick = int'($urandom_range(47));
      if (pick < 11)
        kind = 0;
      else if (pick < 18)
        kind = 1;
      else if (pick < 25)
        kind = 2;
      else if (pick < 36)
        kind = 3;
      else
        kind = 4 + (pick - 36) / 4;
      return 7 * int'($urandom_range(1)) + kind + 14 * int'($urandom_range(1));
    endfunction

    function int random_module();
      return (layout == LAYOUT_WORKLOAD) ? workload_module() : int'($urandom_range(31));
    endfunction

    function bit [63:0] stub_beat(int bx, int module_index);
      return encode_beat(1'b1, bx, module_index, 960 + int'($urandom_range(127)), int'($urandom_range(31)),
                         int'($urandom_range(15)));
    endfunction

    function bit [63:0] empty_beat(int bx);
      return encode_beat(1'b0, bx, 0, 0, 0, 0);
    endfunction

    function void push_beat(int lane, bit [63:0] data, bit last);
      lane_data[lane].push_back(data);
      lane_last[lane].push_back(last);
    endfunction

    // One crossing closed by every lane in 'lanes', with between low and high stubs on those in
    // 'stub_lanes'; 'shifted' gives one lane the next crossing number.
    function void queue_crossing(bit [15:0] lanes, int low, int high, int shifted = -1, int module_index = -1,
                                 bit [15:0] stub_lanes = 16'hFFFF);
      int stubs;
      int bx;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane])
          continue;
        bx = (lane == shifted) ? (next_bx + 1) % 256 : next_bx;
        stubs = stub_lanes[lane] ? int'($urandom_range(high, low)) : 0;
        for (int index = 0; index < stubs; index++)
          push_beat(lane, stub_beat(bx, (module_index < 0) ? random_module() : module_index),
                    (index == stubs - 1) && (high > 8 || $urandom_range(1)));
        if (stubs == 0 || !lane_last[lane][lane_last[lane].size() - 1])
          push_beat(lane, empty_beat(bx), 1'b1);
      end
      next_bx = (next_bx + 1) % 256;
    endfunction

    function int queued();
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++)
        total += lane_data[lane].size();
      return total;
    endfunction

    function void clear();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[lane].delete();
        lane_last[lane].delete();
      end
    endfunction
  endclass

  // Window edges: random windows, r_ref and k, with tables whose stubs fall on every region's edges in every
  // lane. Entry 4*region + side serves one edge of its region (side 0 phi_min, 1 phi_max, 2 z_min, 3 z_max),
  // with three stubs one step below, on and one step above it; the phi edges are widened by the allowance
  // of the entry's radius. Pitch 64 makes one strip one phi step.
  localparam int EDGE_SIDES = 4;
  localparam int EDGE_STEPS = 3;
  localparam int EDGE_ALLOW = 30000;     // largest allowance, so that both widened edges stay in range
  localparam int CENTRE_STRIP = 1024;

  class dtc_edge_plan;
    dtc_settings settings;
    int column [LANES][ENTRIES];         // column of the middle stub

    function new();
      settings = new();
    endfunction

    function int clamp(int value, int low, int high);
      return (value < low) ? low : ((value > high) ? high : value);
    endfunction

    function int with_parity(int value, int parity, int low, int high);
      value = (value & ~1) | parity;
      if (value < low)
        value += 2;
      if (value > high)
        value -= 2;
      return value;
    endfunction

    // Rounds cycle through a large k, a small k with r_ref far out, and any k.
    function void choose(int round);
      int reach;
      int radius [LANES][ENTRIES];
      int margin;
      int low;
      int high;
      int held;
      int region;
      int side;
      int allow;
      int target;
      int z_table;
      int offset;
      case (round % 3)
        0: settings.k = 8'($urandom_range(255, 128));
        1: settings.k = 8'($urandom_range(127, 1));
        default: settings.k = 8'($urandom_range(255));
      endcase
      reach = (settings.k == 0) ? 1023 : (4 * EDGE_ALLOW - 1) / int'(settings.k);
      reach = clamp(reach, 0, 1023);
      if (round % 3 == 1)
        settings.r_ref = 10'($urandom_range(clamp(511 + reach, 600, 1023), 600));
      else
        settings.r_ref = 10'($urandom_range(clamp(511 + reach, 0, 1023)));

      margin = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int entry = 0; entry < ENTRIES; entry++) begin
          radius[lane][entry] = int'($urandom_range(clamp(int'(settings.r_ref) + reach, 0, 511),
                                                    clamp(int'(settings.r_ref) - reach, 0, 511)));
          allow = settings.allowance(radius[lane][entry], PHI_BITS);
          if (allow + 1 > margin)
            margin = allow + 1;
        end

      // both parities of every edge over two rounds
      for (region = 0; region < OUTPUTS; region++) begin
        low = int'($urandom_range(65535 - margin, margin));
        high = int'($urandom_range(65535 - margin, margin));
        if (low > high) begin
          held = low;
          low = high;
          high = held;
        end
        low = with_parity(low, (round + region) % 2, margin, 65535 - margin);
        high = with_parity(high, (round + region + 1) % 2, margin, 65535 - margin);
        if (high < low)
          high = low;
        settings.phi_min[region] = 16'(low);
        settings.phi_max[region] = 16'(high);
        low = int'($urandom_range(455)) - 255;
        high = low + int'($urandom_range(280 - low));
        settings.z_min[region] = 10'(low);
        settings.z_max[region] = 10'(high);
      end

      for (int lane = 0; lane < LANES; lane++)
        for (int entry = 0; entry < ENTRIES; entry++) begin
          region = entry / EDGE_SIDES;
          side = entry % EDGE_SIDES;
          allow = settings.allowance(radius[lane][entry], PHI_BITS);
          if (side < 2) begin
            // z anywhere inside the region's window
            offset = (side == 0) ? int'(settings.phi_min[region]) - allow : int'(settings.phi_max[region]) + allow;
            low = clamp(sign_extend(32'(settings.z_min[region]), 10), -256, 286);
            high = clamp(sign_extend(32'(settings.z_max[region]), 10), -256, 286);
            target = low + int'($urandom_range(high - low));
            z_table = clamp(target, -256, 255);
          end
          else begin
            // phi anywhere inside the region's window
            offset = int'($urandom_range(settings.phi_max[region], settings.phi_min[region]));
            target = sign_extend(32'((side == 2) ? settings.z_min[region] : settings.z_max[region]), 10);
            z_table = clamp(target - 1, -256, 255);
          end
          column[lane][entry] = target - z_table;
          settings.table_entry[lane][entry] = table_value(offset, 64, radius[lane][entry], z_table, 1'b0);
        end
    endfunction

    // Stub 'step' (0 to 2) of an entry, below, on or above its edge.
    function bit [63:0] stub_beat(int lane, int entry, int step, int bx);
      if (entry % EDGE_SIDES < 2)
        return encode_beat(1'b1, bx, entry, CENTRE_STRIP + step - 1, column[lane][entry], int'($urandom_range(15)));
      return encode_beat(1'b1, bx, entry, CENTRE_STRIP, column[lane][entry] + step - 1, int'($urandom_range(15)));
    endfunction
  endclass

endpackage
