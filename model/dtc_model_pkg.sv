package dtc_model_pkg;

  // SIZES
  localparam int PHI_BITS = 16;
  localparam int LANES = 16;
  localparam int PART_LANES = 4;
  localparam int PARTITIONS = 4;
  localparam int OUTPUTS = 8;
  localparam int ENTRIES = 32;
  localparam int FIFO_DEPTH = 64;
  localparam int STAGES = 6;             // lane registers between slice and head queue
  localparam int SATURATE = 127;
  localparam bit [63:0] MASK_FIELD = 64'h7F8;

  localparam int ITEM_NONE = 0;
  localparam int ITEM_STUB = 1;
  localparam int ITEM_TOKEN = 2;

  // FIELDS AND ARITHMETIC
  typedef struct {
    bit valid;
    bit last;
    int bx;
    int module_index;
    int strip;
    int column;
    int bend;
  } beat_t;

  typedef struct {
    int phi;
    int r;
    int z;
  } coord_t;

  function automatic int sign_extend(bit [31:0] value, int width);
    bit [31:0] fill;
    fill = '1;
    fill = fill << width;
    if (value[width-1])
      return int'(value | fill);
    return int'(value & ~fill);
  endfunction

  function automatic int phi_field(bit [15:0] value, int phi_bits);
    return int'(value >> (16 - phi_bits));
  endfunction

  function automatic beat_t decode_beat(bit [63:0] data, bit last);
    beat_t beat;
    beat.valid = data[63];
    beat.last = last;
    beat.bx = int'(data[62:55]);
    beat.module_index = int'(data[54:50]);
    beat.strip = int'(data[49:39]);
    beat.column = int'(data[38:34]);
    beat.bend = int'(data[33:30]);
    return beat;
  endfunction

  function automatic bit [63:0] encode_beat(bit valid, int bx, int module_index, int strip, int column, int bend);
    bit [63:0] data;
    data = '0;
    data[63] = valid;
    data[62:55] = bx[7:0];
    data[54:50] = module_index[4:0];
    data[49:39] = strip[10:0];
    data[38:34] = column[4:0];
    data[33:30] = bend[3:0];
    return data;
  endfunction

  function automatic bit [45:0] table_value(int phi_offset, int pitch, int radius, int z, bit endcap);
    bit [45:0] entry;
    entry = '0;
    entry[15:0] = phi_offset[15:0];
    entry[25:16] = pitch[9:0];
    entry[34:26] = radius[8:0];
    entry[43:35] = z[8:0];
    entry[44] = endcap;
    return entry;
  endfunction

  // Integer conversion exactly as specified, valid for any PHI_BITS up to 16.
  function automatic coord_t convert(bit [45:0] entry, int strip, int column, int phi_bits);
    coord_t coord;
    int offset;
    int pitch;
    int delta;
    int r_table;
    int z_table;
    offset = phi_field(entry[15:0], phi_bits);
    pitch = int'(entry[25:16]);
    delta = (strip - 1024) * pitch;
    coord.phi = (offset + (delta >>> (22 - phi_bits))) & ((1 << phi_bits) - 1);
    r_table = int'(entry[34:26]);
    z_table = sign_extend(32'(entry[43:35]), 9);
    if (entry[44]) begin
      coord.r = r_table + column;
      coord.z = z_table;
    end
    else begin
      coord.r = r_table;
      coord.z = z_table + column;
    end
    return coord;
  endfunction

  function automatic bit [63:0] stub_word(int bx, int lane, coord_t coord, int bend, bit [7:0] mask, int phi_bits);
    bit [63:0] word;
    bit [15:0] phi;
    phi = 16'(coord.phi << (16 - phi_bits));
    word = '0;
    word[62:55] = bx[7:0];
    word[54:51] = lane[3:0];
    word[50:35] = phi;
    word[34:25] = coord.r[9:0];
    word[24:15] = coord.z[9:0];
    word[14:11] = bend[3:0];
    word[10:3] = mask;
    return word;
  endfunction

  function automatic bit [63:0] trailer_word(int bx, int count);
    bit [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62:55] = bx[7:0];
    word[15:0] = count[15:0];
    return word;
  endfunction

  function automatic bit [63:0] marker_word(int bx);
    bit [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62:55] = bx[7:0];
    return word;
  endfunction

  function automatic int ones(bit [7:0] mask);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      total += int'(mask[bit_index]);
    return total;
  endfunction

  function automatic int saturate(int value);
    return (value > SATURATE) ? SATURATE : value;
  endfunction

  // SETTINGS
  class dtc_settings;
    bit [45:0] table_entry [LANES][ENTRIES];
    bit [15:0] phi_min [OUTPUTS];
    bit [15:0] phi_max [OUTPUTS];
    bit [9:0] z_min [OUTPUTS];
    bit [9:0] z_max [OUTPUTS];
    bit [9:0] r_ref;
    bit [7:0] k;
    bit [15:0] enable;

    function new();
      clear_registers();
      for (int lane = 0; lane < LANES; lane++)
        for (int entry = 0; entry < ENTRIES; entry++)
          table_entry[lane][entry] = '0;
    endfunction

    // Tables survive the configuration reset.
    function void clear_registers();
      for (int region = 0; region < OUTPUTS; region++) begin
        phi_min[region] = '0;
        phi_max[region] = '0;
        z_min[region] = '0;
        z_max[region] = '0;
      end
      r_ref = '0;
      k = '0;
      enable = '0;
    endfunction

    function dtc_settings copy();
      dtc_settings other;
      other = new();
      other.table_entry = table_entry;
      other.phi_min = phi_min;
      other.phi_max = phi_max;
      other.z_min = z_min;
      other.z_max = z_max;
      other.r_ref = r_ref;
      other.k = k;
      other.enable = enable;
      return other;
    endfunction

    // Curvature allowance of a stub at radius r
    function int allowance(int r, int phi_bits);
      int distance;
      distance = r - int'(r_ref);
      if (distance < 0)
        distance = -distance;
      return ((int'(k) * distance) >> 2) >> (16 - phi_bits);
    endfunction

    function bit [7:0] match(coord_t coord, int phi_bits);
      bit [7:0] mask;
      int allow;
      allow = allowance(coord.r, phi_bits);
      mask = '0;
      for (int region = 0; region < OUTPUTS; region++) begin
        if (coord.phi + allow >= phi_field(phi_min[region], phi_bits)
            && coord.phi <= phi_field(phi_max[region], phi_bits) + allow
            && coord.z >= sign_extend(32'(z_min[region]), 10)
            && coord.z <= sign_extend(32'(z_max[region]), 10))
          mask[region] = 1'b1;
      end
      return mask;
    endfunction

    function bit [63:0] word_of(int lane, beat_t beat, int phi_bits);
      coord_t coord;
      coord = convert(table_entry[lane][beat.module_index], beat.strip, beat.column, phi_bits);
      return stub_word(beat.bx, lane, coord, beat.bend, match(coord, phi_bits), phi_bits);
    endfunction

    // Register file view, byte address on the AXI4-Lite port.
    function bit [31:0] read_register(bit [15:0] address);
      bit [15:0] word_address;
      int region;
      word_address = {address[15:2], 2'b00};
      if (word_address >= 16'h1000 && word_address < 16'h1080) begin
        region = int'(word_address[6:4]);
        case (word_address[3:2])
          2'd0: return 32'(phi_min[region]);
          2'd1: return 32'(phi_max[region]);
          2'd2: return 32'(z_min[region]);
          default: return 32'(z_max[region]);
        endcase
      end
      if (word_address == 16'h1080)
        return 32'(r_ref);
      if (word_address == 16'h1084)
        return 32'(k);
      if (word_address == 16'h1088)
        return 32'(enable);
      return '0;
    endfunction

    // Window and setting writes; table words and status go through their own paths.
    function void write_register(bit [15:0] address, bit [31:0] data);
      bit [15:0] word_address;
      int region;
      word_address = {address[15:2], 2'b00};
      if (word_address >= 16'h1000 && word_address < 16'h1080) begin
        region = int'(word_address[6:4]);
        case (word_address[3:2])
          2'd0: phi_min[region] = data[15:0];
          2'd1: phi_max[region] = data[15:0];
          2'd2: z_min[region] = data[9:0];
          default: z_max[region] = data[9:0];
        endcase
      end
      if (word_address == 16'h1080)
        r_ref = data[9:0];
      if (word_address == 16'h1084)
        k = data[7:0];
      if (word_address == 16'h1088)
        enable = data[15:0];
    endfunction
  endclass

  // PARTITION MODEL
  typedef struct {
    int kind;
    beat_t beat;
    bit [45:0] entry;
    bit [63:0] word;
    bit [7:0] mask;
  } item_t;

  // Cycle model of one dtc_part, stepped once per clk cycle with the port inputs.
  class dtc_part_model;
    int phi_bits;
    dtc_settings settings;

    beat_t slice [PART_LANES][$];
    bit stub_released [PART_LANES];
    item_t stage [PART_LANES][STAGES];
    item_t head [PART_LANES][$];
    int pointer;
    bit [63:0] fifo [OUTPUTS][$];

    // registered outputs, as seen in the current cycle
    bit [3:0] trace_grant;
    bit [7:0] xfer_push;
    bit [7:0] xfer_mark;
    bit [63:0] return_word [4];
    bit return_valid [4];
    bit [31:0] reg_rdata;
    bit reg_rdata_known;

    bit [63:0] return_next [4];
    bit return_next_valid [4];

    // lane status
    int count [PART_LANES];
    int last_count [PART_LANES];
    int last_bx [PART_LANES];
    int unmatched [PART_LANES];
    bit bx_error;

    // counters for the bench's report
    int stub_grants;
    int markers;
    int discards;
    int full_cycles;
    int contention_cycles;
    string fault;
    bit follow_handshakes;               // tvalid carries the handshakes seen at the ports

    function new(int phi_bits_value = PHI_BITS);
      phi_bits = phi_bits_value;
      settings = new();
      follow_handshakes = 1'b0;
      reset_core();
      stub_grants = 0;
      markers = 0;
      discards = 0;
      full_cycles = 0;
      contention_cycles = 0;
      fault = "";
    endfunction

    function void reset_core();
      item_t empty_item;
      empty_item.kind = ITEM_NONE;
      for (int lane = 0; lane < PART_LANES; lane++) begin
        slice[lane].delete();
        head[lane].delete();
        stub_released[lane] = 1'b0;
        for (int index = 0; index < STAGES; index++)
          stage[lane][index] = empty_item;
        count[lane] = 0;
        last_count[lane] = 0;
        last_bx[lane] = 0;
        unmatched[lane] = 0;
      end
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        fifo[output_index].delete();
      for (int bus = 0; bus < 4; bus++) begin
        return_valid[bus] = 1'b0;
        return_next_valid[bus] = 1'b0;
        return_word[bus] = '0;
        return_next[bus] = '0;
      end
      pointer = 0;
      bx_error = 1'b0;
      trace_grant = '0;
      xfer_push = '0;
      xfer_mark = '0;
      reg_rdata_known = 1'b0;
    endfunction

    function bit [3:0] in_tready(bit rst_n, bit cfg_rst_n);
      bit [3:0] ready;
      for (int lane = 0; lane < PART_LANES; lane++)
        ready[lane] = (slice[lane].size() < 2) && settings.enable[lane] && rst_n && cfg_rst_n;
      return ready;
    endfunction

    function bit [31:0] status_word(int lane);
      bit [31:0] word;
      word = '0;
      word[6:0] = count[lane][6:0];
      word[14:8] = last_count[lane][6:0];
      word[23:16] = last_bx[lane][7:0];
      word[24] = bx_error;
      word[31:25] = unmatched[lane][6:0];
      return word;
    endfunction

    function int occupancy(int output_index);
      return fifo[output_index].size();
    endfunction

    // A word seen after the FIFO was popped: it and every older word have left.
    function void popped_through(int output_index, bit [63:0] word);
      int position;
      position = -1;
      for (int index = fifo[output_index].size() - 1; index >= 0; index--)
        if (fifo[output_index][index] == word)
          position = index;
      for (int index = 0; index <= position; index++)
        void'(fifo[output_index].pop_front());
    endfunction

    function bit pipeline_empty();
      bit empty;
      empty = 1'b1;
      for (int lane = 0; lane < PART_LANES; lane++) begin
        if (slice[lane].size() != 0)
          empty = 1'b0;
        for (int index = 0; index < STAGES; index++)
          if (stage[lane][index].kind != ITEM_NONE)
            empty = 1'b0;
      end
      return empty;
    endfunction

    function bit idle();
      bit empty;
      empty = pipeline_empty();
      for (int lane = 0; lane < PART_LANES; lane++)
        if (head[lane].size() != 0)
          empty = 1'b0;
      return empty;
    endfunction

    // Configuration bus write, applied at the end of the cycle.
    function void register_write(bit [9:0] address, bit [45:0] data);
      case (address[9:8])
        2'd0: settings.table_entry[address[6:5]][address[4:0]] = data;
        2'd1: begin
          case (address[1:0])
            2'd0: settings.phi_min[address[4:2]] = data[15:0];
            2'd1: settings.phi_max[address[4:2]] = data[15:0];
            2'd2: settings.z_min[address[4:2]] = data[9:0];
            default: settings.z_max[address[4:2]] = data[9:0];
          endcase
        end
        2'd2: begin
          case (address[1:0])
            2'd0: settings.r_ref = data[9:0];
            2'd1: settings.k = data[7:0];
            2'd2: settings.enable[3:0] = data[3:0];
            default: ;
          endcase
        end
        default: if (data[0]) bx_error = 1'b0;
      endcase
    endfunction

    function item_t release_item(int lane);
      item_t item;
      beat_t beat;
      item.kind = ITEM_NONE;
      beat = slice[lane][0];
      item.beat = beat;
      if (beat.valid && !stub_released[lane]) begin
        item.kind = ITEM_STUB;
        item.entry = settings.table_entry[lane][beat.module_index];
        if (beat.last)
          stub_released[lane] = 1'b1;
        else
          void'(slice[lane].pop_front());
      end
      else begin
        if (beat.last)
          item.kind = ITEM_TOKEN;
        stub_released[lane] = 1'b0;
        void'(slice[lane].pop_front());
      end
      return item;
    endfunction

    function item_t finish_item(int lane, item_t item);
      coord_t coord;
      if (item.kind == ITEM_STUB) begin
        coord = convert(item.entry, item.beat.strip, item.beat.column, phi_bits);
        item.mask = settings.match(coord, phi_bits);
        item.word = stub_word(item.beat.bx, lane, coord, item.beat.bend, item.mask, phi_bits);
      end
      return item;
    endfunction

    // One clk cycle: the arguments are the port inputs during the cycle.
    function void step(bit rst_n, bit cfg_rst_n, bit [3:0] tvalid, bit [3:0] tlast, bit [255:0] tdata,
                       bit [7:0] pop, bit reg_wr, bit [9:0] reg_addr, bit [45:0] reg_wdata, bit [1:0] reg_rsel);
      bit [3:0] ready;
      bit [3:0] grants;
      bit [7:0] pushes;
      bit [7:0] marks;
      bit [7:0] full;
      bit [7:0] taken;
      int head_size [PART_LANES];
      item_t front [PART_LANES];
      bit marker;
      int marker_bx;
      int first_lane;
      int lane;
      bit [31:0] status_before;
      bit error_set;

      status_before = status_word(reg_rsel);
      error_set = 1'b0;

      // CORE RESET
      if (!rst_n) begin
        if (reg_wr)
          register_write(reg_addr, reg_wdata);
        if (!cfg_rst_n)
          settings.clear_registers();
        reset_core();
        return;
      end

      ready = in_tready(rst_n, cfg_rst_n);
      for (int index = 0; index < PART_LANES; index++) begin
        head_size[index] = head[index].size();
        front[index].kind = ITEM_NONE;
        if (head_size[index] > 0)
          front[index] = head[index][0];
      end
      full = '0;
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        full[output_index] = (fifo[output_index].size() >= FIFO_DEPTH);
      if (full != 0)
        full_cycles++;

      // RETURN BUSES
      for (int bus = 0; bus < 4; bus++) begin
        return_word[bus] = return_next[bus];
        return_valid[bus] = return_next_valid[bus];
        return_next_valid[bus] = 1'b0;
      end
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (pop[output_index]) begin
          if (fifo[output_index].size() == 0) begin
            fault = $sformatf("pop of empty FIFO %0d", output_index);
          end
          else begin
            if (return_next_valid[output_index/2])
              fault = $sformatf("two pops on return bus %0d", output_index/2);
            return_next[output_index/2] = fifo[output_index].pop_front();
            return_next_valid[output_index/2] = 1'b1;
          end
        end
      end

      // DISCARD OF UNMATCHED STUBS
      for (int index = 0; index < PART_LANES; index++) begin
        if (front[index].kind == ITEM_STUB && front[index].mask == 0) begin
          void'(head[index].pop_front());
          count[index] = saturate(count[index] + 1);
          unmatched[index] = saturate(unmatched[index] + 1);
          discards++;
        end
      end

      // MARKER
      grants = '0;
      pushes = '0;
      marks = '0;
      marker = (settings.enable[3:0] != 0) && (full == 0);
      for (int index = 0; index < PART_LANES; index++)
        if (settings.enable[index] && front[index].kind != ITEM_TOKEN)
          marker = 1'b0;
      if (marker) begin
        marker_bx = -1;
        for (int index = 0; index < PART_LANES; index++) begin
          if (settings.enable[index]) begin
            if (marker_bx < 0)
              marker_bx = front[index].beat.bx;
            else if (front[index].beat.bx != marker_bx)
              error_set = 1'b1;
            void'(head[index].pop_front());
            last_count[index] = count[index];
            last_bx[index] = front[index].beat.bx;
            count[index] = 0;
          end
        end
        for (int output_index = 0; output_index < OUTPUTS; output_index++)
          fifo[output_index].push_back(marker_word(marker_bx));
        pushes = '1;
        marks = '1;
        markers++;
      end

      // STUB GRANTS
      else begin
        taken = '0;
        first_lane = -1;
        for (int step_index = 0; step_index < PART_LANES; step_index++) begin
          lane = (pointer + step_index) % PART_LANES;
          if (front[lane].kind == ITEM_STUB && front[lane].mask != 0) begin
            if ((front[lane].mask & full) == 0 && (front[lane].mask & taken) == 0) begin
              grants[lane] = 1'b1;
              taken |= front[lane].mask;
              if (first_lane < 0)
                first_lane = lane;
              for (int output_index = 0; output_index < OUTPUTS; output_index++)
                if (front[lane].mask[output_index])
                  fifo[output_index].push_back(front[lane].word);
              void'(head[lane].pop_front());
              count[lane] = saturate(count[lane] + 1);
              stub_grants++;
            end
            else begin
              contention_cycles++;
            end
          end
        end
        if (first_lane >= 0)
          pointer = (first_lane + 1) % PART_LANES;
        pushes = taken;
      end

      // LANE PIPELINES
      for (int index = 0; index < PART_LANES; index++) begin
        if (head_size[index] < 2) begin
          if (stage[index][STAGES-1].kind != ITEM_NONE)
            head[index].push_back(finish_item(index, stage[index][STAGES-1]));
          for (int stage_index = STAGES - 1; stage_index > 0; stage_index--)
            stage[index][stage_index] = stage[index][stage_index-1];
          stage[index][0].kind = ITEM_NONE;
          if (slice[index].size() > 0)
            stage[index][0] = release_item(index);
        end
      end

      // INPUT SLICES
      for (int index = 0; index < PART_LANES; index++)
        if (tvalid[index] && (ready[index] || follow_handshakes))
          slice[index].push_back(decode_beat(tdata[64*index +: 64], tlast[index]));

      // CONFIGURATION
      // A bx_error set and cleared in one cycle stays set.
      if (reg_wr)
        register_write(reg_addr, reg_wdata);
      if (error_set)
        bx_error = 1'b1;
      if (!cfg_rst_n)
        settings.clear_registers();

      // OUTPUT REGISTERS
      trace_grant = grants;
      xfer_push = pushes;
      xfer_mark = marks;
      // reg_rdata shows the status of the cycle in which reg_rsel was applied, before that cycle's
      // updates (Interface of tocantins-dtc, Configuration bus).
      reg_rdata = status_before;
      reg_rdata_known = 1'b1;
    endfunction
  endclass

  // TOP STREAM MODEL
  class dtc_record;
    bit is_token;
    int lane;
    beat_t beat;
    int accept_cycle;
    bit [63:0] variant [$];              // possible output words, mask in bits 10:3
    bit any_mask;                        // inside the block at a configuration reset

    function bit certain_unmatched();
      bit empty;
      empty = 1'b1;
      for (int index = 0; index < variant.size(); index++)
        if (variant[index][10:3] != 0)
          empty = 1'b0;
      return empty;
    endfunction

    function bit has_variant(bit [63:0] word);
      bit found;
      found = 1'b0;
      for (int index = 0; index < variant.size(); index++)
        if (variant[index] == word)
          found = 1'b1;
      return found;
    endfunction
  endclass

  class dtc_crossing;
    int bx;
    dtc_record stub [$];
  endclass

  // One crossing as received on one output.
  class dtc_output_crossing;
    bit [63:0] word [$];
    bit [63:0] trailer;
  endclass

  // Predicts every output stream: crossing order, the stub words of each crossing and its trailer.
  class dtc_stream_model;
    int phi_bits;
    dtc_settings settings;
    dtc_settings next_settings;          // set while a change is in flight
    bit next_any_mask;
    dtc_record lane_items [LANES][$];
    dtc_crossing closed [PARTITIONS][$];
    dtc_crossing expected [$];

    int last_count [LANES];
    int last_bx [LANES];
    int unmatched_closed [LANES];
    bit bx_error [PARTITIONS];

    int crossings_checked;
    int stubs_checked;
    int copies_checked;

    function new(int phi_bits_value = PHI_BITS);
      phi_bits = phi_bits_value;
      settings = new();
      next_settings = null;
      next_any_mask = 1'b0;
      crossings_checked = 0;
      stubs_checked = 0;
      copies_checked = 0;
      reset_core();
    endfunction

    function void reset_core();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_items[lane].delete();
        last_count[lane] = 0;
        last_bx[lane] = 0;
        unmatched_closed[lane] = 0;
      end
      for (int part = 0; part < PARTITIONS; part++) begin
        closed[part].delete();
        bx_error[part] = 1'b0;
      end
      expected.delete();
    endfunction

    function void add_variants(dtc_record record, dtc_settings other);
      bit [63:0] word;
      word = other.word_of(record.lane, record.beat, phi_bits);
      if (!record.has_variant(word))
        record.variant.push_back(word);
    endfunction

    // A stub that spans two changes can mix the values of both, so its mask is left open.
    function void widen(dtc_record record, dtc_settings other, bit any_mask);
      add_variants(record, other);
      if (any_mask || record.variant.size() > 2)
        record.any_mask = 1'b1;
    endfunction

    // A setting is about to change: every stub accepted before may see the old or the new value.
    // At a configuration reset the specification says only that stubs inside are delivered, so
    // their mask is left open as well.
    function void begin_change(dtc_settings other, bit any_mask = 1'b0);
      dtc_record record;
      dtc_crossing crossing;
      next_settings = other;
      next_any_mask = any_mask;
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < lane_items[lane].size(); index++) begin
          record = lane_items[lane][index];
          if (!record.is_token)
            widen(record, other, any_mask);
        end
      for (int part = 0; part < PARTITIONS; part++)
        for (int index = 0; index < closed[part].size(); index++) begin
          crossing = closed[part][index];
          for (int stub_index = 0; stub_index < crossing.stub.size(); stub_index++)
            widen(crossing.stub[stub_index], other, any_mask);
        end
      for (int index = 0; index < expected.size(); index++) begin
        crossing = expected[index];
        for (int stub_index = 0; stub_index < crossing.stub.size(); stub_index++)
          widen(crossing.stub[stub_index], other, any_mask);
      end
    endfunction

    function void end_change();
      if (next_settings != null)
        settings = next_settings;
      next_settings = null;
      for (int part = 0; part < PARTITIONS; part++)
        close_partition(part);
      merge();
    endfunction

    function void accept(int lane, bit [63:0] data, bit last, int cycle);
      dtc_record record;
      beat_t beat;
      beat = decode_beat(data, last);
      if (beat.valid) begin
        record = new();
        record.is_token = 1'b0;
        record.lane = lane;
        record.beat = beat;
        record.accept_cycle = cycle;
        record.variant.push_back(settings.word_of(lane, beat, phi_bits));
        record.any_mask = 1'b0;
        if (next_settings != null)
          widen(record, next_settings, next_any_mask);
        lane_items[lane].push_back(record);
      end
      if (beat.last) begin
        record = new();
        record.is_token = 1'b1;
        record.lane = lane;
        record.beat = beat;
        record.accept_cycle = cycle;
        lane_items[lane].push_back(record);
        close_partition(lane / PART_LANES);
        merge();
      end
    endfunction

    function bit has_token(int lane);
      bit found;
      found = 1'b0;
      for (int index = 0; index < lane_items[lane].size(); index++)
        if (lane_items[lane][index].is_token)
          found = 1'b1;
      return found;
    endfunction

    // A partition closes a crossing once every enabled lane holds its token.
    function void close_partition(int part);
      bit [3:0] enabled;
      bit ready;
      dtc_crossing crossing;
      dtc_record record;
      int stubs;
      int discarded;
      enabled = settings.enable[4*part +: 4];
      while (1) begin
        if (enabled == 0)
          return;
        ready = 1'b1;
        for (int index = 0; index < PART_LANES; index++)
          if (enabled[index] && !has_token(4*part + index))
            ready = 1'b0;
        if (!ready)
          return;
        crossing = new();
        crossing.bx = -1;
        for (int index = 0; index < PART_LANES; index++) begin
          if (enabled[index]) begin
            stubs = 0;
            discarded = 0;
            record = lane_items[4*part + index].pop_front();
            while (!record.is_token) begin
              crossing.stub.push_back(record);
              stubs++;
              if (record.certain_unmatched())
                discarded++;
              record = lane_items[4*part + index].pop_front();
            end
            if (crossing.bx < 0)
              crossing.bx = record.beat.bx;
            else if (crossing.bx != record.beat.bx)
              bx_error[part] = 1'b1;
            last_count[4*part + index] = saturate(stubs);
            last_bx[4*part + index] = record.beat.bx;
            unmatched_closed[4*part + index] = saturate(unmatched_closed[4*part + index] + discarded);
          end
        end
        closed[part].push_back(crossing);
      end
    endfunction

    // The outputs wait for every partition that has an enabled lane; the lowest gives the trailer's bx.
    function void merge();
      dtc_crossing crossing;
      dtc_crossing part_crossing;
      bit ready;
      bit [3:0] active;
      while (1) begin
        for (int part = 0; part < PARTITIONS; part++)
          active[part] = (settings.enable[4*part +: 4] != 0);
        if (active == 0)
          return;
        ready = 1'b1;
        for (int part = 0; part < PARTITIONS; part++)
          if (active[part] && closed[part].size() == 0)
            ready = 1'b0;
        if (!ready)
          return;
        crossing = new();
        crossing.bx = -1;
        for (int part = 0; part < PARTITIONS; part++) begin
          if (!active[part])
            continue;
          part_crossing = closed[part].pop_front();
          if (crossing.bx < 0)
            crossing.bx = part_crossing.bx;
          for (int index = 0; index < part_crossing.stub.size(); index++)
            crossing.stub.push_back(part_crossing.stub[index]);
        end
        expected.push_back(crossing);
      end
    endfunction

    // Stubs of the lane's open crossing, or only those that no setting lets match.
    function int open_stubs(int lane, bit unmatched_only);
      int total;
      bit open;
      dtc_record record;
      total = 0;
      open = 1'b1;
      for (int index = 0; index < lane_items[lane].size(); index++) begin
        record = lane_items[lane][index];
        if (record.is_token)
          open = 1'b0;
        else if (open && (!unmatched_only || record.certain_unmatched()))
          total++;
      end
      return total;
    endfunction

    // Status as read when nothing is held back in the lane.
    function bit [31:0] status_word(int lane);
      bit [31:0] word;
      int stubs;
      int discarded;
      stubs = saturate(open_stubs(lane, 1'b0));
      discarded = saturate(unmatched_closed[lane] + open_stubs(lane, 1'b1));
      word = '0;
      word[6:0] = stubs[6:0];
      word[14:8] = last_count[lane][6:0];
      word[23:16] = last_bx[lane][7:0];
      word[24] = bx_error[lane / PART_LANES];
      word[31:25] = discarded[6:0];
      return word;
    endfunction

    function void clear_bx_error(int part);
      bx_error[part] = 1'b0;
    endfunction

    function int open_items();
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++)
        total += lane_items[lane].size();
      for (int part = 0; part < PARTITIONS; part++)
        total += closed[part].size();
      return total;
    endfunction

    function int find_word(bit [63:0] words [$], bit [63:0] word);
      int position;
      position = -1;
      for (int index = words.size() - 1; index >= 0; index--)
        if (words[index] == word)
          position = index;
      return position;
    endfunction

    // Compares one crossing of all eight outputs as sets; returns the number of faults.
    function int check(bit [63:0] observed [OUTPUTS][$], bit [63:0] trailer [OUTPUTS], output string report);
      dtc_crossing crossing;
      bit [63:0] rest [OUTPUTS][$];
      bit [63:0] word;
      bit found;
      bit fits;
      int faults;
      int position;
      dtc_record record;
      dtc_record open_stub [$];

      report = "";
      faults = 0;
      if (expected.size() == 0) begin
        report = " output crossing with no crossing closed at the inputs";
        return 1;
      end
      crossing = expected.pop_front();
      crossings_checked++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        rest[output_index] = observed[output_index];
        if (trailer[output_index] != trailer_word(crossing.bx, observed[output_index].size())) begin
          faults++;
          report = {report, $sformatf(" output %0d trailer %h, expected bx %0d count %0d;", output_index,
                                      trailer[output_index], crossing.bx, observed[output_index].size())};
        end
      end

      // stubs with a single possible word first
      for (int index = 0; index < crossing.stub.size(); index++) begin
        record = crossing.stub[index];
        if (record.variant.size() != 1) begin
          open_stub.push_back(record);
          continue;
        end
        word = record.variant[0];
        if (word[10:3] != 0)
          stubs_checked++;
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
          if (!word[3 + output_index])
            continue;
          position = find_word(rest[output_index], word);
          if (position >= 0) begin
            rest[output_index].delete(position);
            copies_checked++;
          end
          else begin
            faults++;
            report = {report, $sformatf(" output %0d misses stub %h;", output_index, word)};
          end
        end
      end

      // stubs that may have seen either value of a setting: one variant, taken on all of its outputs
      for (int index = 0; index < open_stub.size(); index++) begin
        record = open_stub[index];
        found = 1'b0;
        for (int choice = 0; choice < record.variant.size(); choice++) begin
          word = record.variant[choice];
          if (found || word[10:3] == 0)
            continue;
          fits = 1'b1;
          for (int output_index = 0; output_index < OUTPUTS; output_index++)
            if (word[3 + output_index] && find_word(rest[output_index], word) < 0)
              fits = 1'b0;
          if (fits) begin
            found = 1'b1;
            for (int output_index = 0; output_index < OUTPUTS; output_index++)
              if (word[3 + output_index])
                rest[output_index].delete(find_word(rest[output_index], word));
          end
        end
        if (!found && record.any_mask) begin
          word = '0;
          for (int output_index = 0; output_index < OUTPUTS && word == 0; output_index++)
            for (int index = 0; index < rest[output_index].size(); index++)
              if (word == 0 && (rest[output_index][index] & ~MASK_FIELD) == (record.variant[0] & ~MASK_FIELD))
                word = rest[output_index][index];
          if (word != 0) begin
            found = 1'b1;
            for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
              if (!word[3 + output_index])
                continue;
              position = find_word(rest[output_index], word);
              if (position >= 0) begin
                rest[output_index].delete(position);
              end
              else begin
                faults++;
                report = {report, $sformatf(" output %0d misses stub %h;", output_index, word)};
              end
            end
          end
          else begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fits = 1'b0;
          for (int choice = 0; choice < record.variant.size(); choice++)
            if (record.variant[choice][10:3] == 0)
              fits = 1'b1;
          if (!fits) begin
            faults++;
            report = {report, $sformatf(" lane %0d stub %h of cycle %0d found on no output in any variant;",
                                        record.lane, record.variant[0], record.accept_cycle)};
          end
        end
      end

      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        for (int index = 0; index < rest[output_index].size(); index++) begin
          faults++;
          report = {report, $sformatf(" output %0d unexpected word %h;", output_index, rest[output_index][index])};
        end
      end
      return faults;
    endfunction
  endclass

endpackage
