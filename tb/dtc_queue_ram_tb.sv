`timescale 1ns/1ps
module dtc_queue_ram_tb;

  // CLOCK
  localparam real PERIOD = 1.176;
  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // DUT
  logic read_enable = 1'b0;
  logic [6:0] read_address = '0;
  wire [63:0] read_data;
  logic write_enable = 1'b0;
  logic [6:0] write_address = '0;
  logic [63:0] write_data = '0;

  dtc_queue_ram dut (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // REFERENCE MODEL
  logic [63:0] model_words [0:127];
  bit written [0:127];
  logic [63:0] expected_data;
  bit expected_known = 1'b0;         // the last read took a written word
  logic [63:0] held_data;            // read_data at the last check
  bit held_valid = 1'b0;
  bit pop_check = 1'b0;
  logic [63:0] pop_word;
  string case_name = "start";
  longint unsigned cycle = 0;
  int unsigned checked_reads = 0;

  // CASE COUNTERS
  int unsigned reads_63_64 = 0;
  int unsigned reads_64_63 = 0;
  int unsigned reads_127_0 = 0;
  int unsigned writes_63_64 = 0;
  int unsigned writes_64_63 = 0;
  int unsigned writes_127_0 = 0;
  int unsigned same_word = 0;
  int unsigned same_bank = 0;
  int unsigned other_bank = 0;
  int unsigned held_cycles = 0;
  int unsigned held_over_write = 0;

  // The monitor samples the ports at the rising edge and checks read_data three quarters of a period later. The
  // driver has changed every input by then, so read data that follows a live input is caught.
  always @(posedge clk) begin
    bit edge_read;
    bit edge_write;
    bit edge_pop;
    logic [6:0] edge_read_address;
    logic [6:0] edge_write_address;
    logic [63:0] edge_pop_word;
    logic [6:0] last_read_address;
    logic [6:0] last_write_address;
    bit last_read;
    bit last_write;

    cycle++;
    edge_read = read_enable;
    edge_write = write_enable;
    edge_read_address = read_address;
    edge_write_address = write_address;
    edge_pop = pop_check;
    edge_pop_word = pop_word;
    if ($isunknown({read_enable, write_enable}) || (read_enable && $isunknown(read_address))
        || (write_enable && $isunknown({write_address, write_data})))
      $fatal(1, "QUEUE RAM FAIL %s: cycle %0d: the bench drove an unknown input", case_name, cycle);

    // Reads take the word before this edge's write.
    if (edge_read) begin
      expected_data = model_words[edge_read_address];
      expected_known = written[edge_read_address];
    end
    if (edge_write) begin
      model_words[edge_write_address] = write_data;
      written[edge_write_address] = 1'b1;
    end

    // Case counters
    if (edge_read && last_read) begin
      if (last_read_address == 7'd63 && edge_read_address == 7'd64) reads_63_64++;
      if (last_read_address == 7'd64 && edge_read_address == 7'd63) reads_64_63++;
      if (last_read_address == 7'd127 && edge_read_address == 7'd0) reads_127_0++;
    end
    if (edge_write && last_write) begin
      if (last_write_address == 7'd63 && edge_write_address == 7'd64) writes_63_64++;
      if (last_write_address == 7'd64 && edge_write_address == 7'd63) writes_64_63++;
      if (last_write_address == 7'd127 && edge_write_address == 7'd0) writes_127_0++;
    end
    if (edge_read && edge_write) begin
      if (edge_read_address == edge_write_address) same_word++;
      else if (edge_read_address[6] == edge_write_address[6]) same_bank++;
      else other_bank++;
    end
    if (!edge_read && expected_known) begin
      held_cycles++;
      if (edge_write && edge_write_address == last_read_address) held_over_write++;
    end
    last_read = edge_read;
    last_write = edge_write;
    if (edge_read) last_read_address = edge_read_address;
    if (edge_write) last_write_address = edge_write_address;

    #(PERIOD * 0.75);

    // Check
    if (expected_known) begin
      if ($isunknown(read_data))
        $fatal(1, "QUEUE RAM FAIL %s: cycle %0d: read_data is %h after a read of a written word (address %0d)",
               case_name, cycle, read_data, last_read_address);
      if (read_data !== expected_data)
        $fatal(1, "QUEUE RAM FAIL %s: cycle %0d: read_data %h, expected %h (address %0d, %s)", case_name, cycle,
               read_data, expected_data, last_read_address, edge_read ? "read at this edge" : "held");
    end else if (!edge_read && held_valid && read_data !== held_data) begin
      $fatal(1, "QUEUE RAM FAIL %s: cycle %0d: read_data changed from %h to %h with read_enable low", case_name,
             cycle, held_data, read_data);
    end
    if (edge_pop && read_data !== edge_pop_word)
      $fatal(1, "QUEUE RAM FAIL %s: cycle %0d: popped %h from address %0d, the queue holds %h", case_name, cycle,
             read_data, edge_read_address, edge_pop_word);
    if (edge_read && expected_known) checked_reads++;
    held_data = read_data;
    held_valid = 1'b1;
  end

  // DRIVER
  // Inputs change a quarter period after the rising edge. Addresses and data of an idle port are random.
  longint unsigned serial = 0;
  longint unsigned salt = 0;

  // Words are a serial number through a bijective mix, so no two words of a run are equal and every bit toggles.
  function automatic logic [63:0] fresh_word();
    logic [63:0] mixed;

    serial++;
    mixed = (serial ^ salt) * 64'h9e3779b97f4a7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [6:0] any_address();
    return 7'($urandom);
  endfunction

  task automatic step(bit do_read, logic [6:0] read_at, bit do_write, logic [6:0] write_at, logic [63:0] word,
                      bit check_pop = 1'b0, logic [63:0] popped = 'x);
    read_enable = do_read;
    read_address = read_at;
    write_enable = do_write;
    write_address = write_at;
    write_data = word;
    pop_check = check_pop;
    pop_word = popped;
    @(posedge clk);
    #(PERIOD / 4.0);
    pop_check = 1'b0;
  endtask

  task automatic idle(int cycles = 1);
    repeat (cycles) step(1'b0, any_address(), 1'b0, any_address(), fresh_word());
  endtask

  task automatic write_word(logic [6:0] address);
    step(1'b0, any_address(), 1'b1, address, fresh_word());
  endtask

  task automatic read_word(logic [6:0] address);
    step(1'b1, address, 1'b0, any_address(), fresh_word());
  endtask

  task automatic read_write(logic [6:0] read_at, logic [6:0] write_at);
    step(1'b1, read_at, 1'b1, write_at, fresh_word());
  endtask

  // QUEUE POINTERS
  // Four partitions of 32 words addressed as {partition, slot}, with pointers of 6 bits that carry a wrap bit.
  logic [5:0] write_pointer [0:3];
  logic [5:0] read_pointer [0:3];
  logic [63:0] pending [4][$];

  function automatic int occupancy(int partition);
    logic [5:0] words = write_pointer[partition] - read_pointer[partition];
    return int'(words);
  endfunction

  task automatic reset_pointers();
    for (int partition = 0; partition < 4; partition++) begin
      write_pointer[partition] = '0;
      read_pointer[partition] = '0;
      pending[partition].delete();
    end
  endtask

  // A push into a full segment is allowed only with a pop of the same segment in the cycle, so both meet at one
  // word and the pop must get the old word.
  task automatic queue_step(bit push, int push_partition, bit pop, int pop_partition);
    logic [6:0] write_at = any_address();
    logic [6:0] read_at = any_address();
    logic [63:0] word = fresh_word();
    logic [63:0] popped = 'x;

    if (pop) begin
      if (occupancy(pop_partition) == 0)
        $fatal(1, "QUEUE RAM FAIL %s: the bench popped the empty partition %0d", case_name, pop_partition);
      read_at = {2'(pop_partition), read_pointer[pop_partition][4:0]};
      popped = pending[pop_partition].pop_front();
      read_pointer[pop_partition]++;
    end
    if (push) begin
      if (occupancy(push_partition) >= 32)
        $fatal(1, "QUEUE RAM FAIL %s: the bench pushed into the full partition %0d", case_name, push_partition);
      write_at = {2'(push_partition), write_pointer[push_partition][4:0]};
      pending[push_partition].push_back(word);
      write_pointer[push_partition]++;
    end
    step(pop, read_at, push, write_at, word, pop, popped);
  endtask

  task automatic push(int partition);
    queue_step(1'b1, partition, 1'b0, 0);
  endtask

  task automatic pop(int partition);
    queue_step(1'b0, 0, 1'b1, partition);
  endtask

  task automatic expect_occupancy(int partition, int words);
    if (occupancy(partition) != words || pending[partition].size() != words)
      $fatal(1, "QUEUE RAM FAIL %s: partition %0d holds %0d words, expected %0d", case_name, partition,
             occupancy(partition), words);
  endtask

  // CASES
  task automatic bank_boundary();
    case_name = "bank boundary";
    write_word(7'd63);
    write_word(7'd64);
    read_word(7'd63);
    read_word(7'd64);
    read_word(7'd63);
    write_word(7'd64);
    write_word(7'd63);
    read_word(7'd64);
    read_word(7'd63);
    read_word(7'd64);
    read_write(7'd63, 7'd64);
    read_write(7'd64, 7'd63);
    read_write(7'd63, 7'd64);
    read_word(7'd64);
    read_word(7'd63);
    idle(2);
  endtask

  task automatic address_wrap();
    case_name = "wrap";
    write_word(7'd127);
    write_word(7'd0);
    read_word(7'd127);
    read_word(7'd0);
    read_word(7'd127);
    write_word(7'd0);
    write_word(7'd127);
    read_word(7'd0);
    read_word(7'd127);
    read_word(7'd0);
    idle(2);
  endtask

  // Every word is written first, so that each pair has a known old word in both banks. The pairs take the same
  // offset in both banks as well as different ones.
  task automatic fill_all();
    case_name = "fill";
    for (int address = 0; address < 128; address++)
      write_word(7'(address));
  endtask

  task automatic other_bank_same_cycle();
    logic [6:0] offset;

    case_name = "different banks in one cycle";
    for (int pair = 0; pair < 32; pair++) begin
      offset = pair < 4 ? 7'(pair * 21) : 7'($urandom_range(0, 63));
      read_write(offset, {1'b1, offset[5:0]});
      read_word({1'b1, offset[5:0]});
      read_write({1'b1, offset[5:0]}, offset);
      read_word(offset);
      read_write(offset, 7'($urandom_range(64, 127)));
      read_write(7'($urandom_range(64, 127)), 7'($urandom_range(0, 63)));
    end
    read_write(7'd63, 7'd64);
    read_write(7'd64, 7'd63);
    read_write(7'd127, 7'd0);
    read_write(7'd0, 7'd127);
    idle(2);
  endtask

  task automatic same_bank_same_cycle();
    logic [6:0] address;
    logic [6:0] other;

    case_name = "same bank in one cycle";
    for (int index = 0; index < 40; index++) begin
      case (index)
        0: address = 7'd0;
        1: address = 7'd63;
        2: address = 7'd64;
        3: address = 7'd127;
        default: address = any_address();
      endcase
      read_write(address, address);
      read_word(address);
      read_write(address, address);
      read_write(address, address);
      read_word(address);
      other = {address[6], 6'(address[5:0] + $urandom_range(1, 63))};
      read_write(address, other);
      read_write(other, address);
      read_word(address);
      read_word(other);
    end
    idle(2);
  endtask

  // After each read the read address runs over both banks, the word's own offset in the other bank among them,
  // while the word itself and its twin are rewritten.
  task automatic read_data_holds();
    logic [6:0] address;
    logic [6:0] twin;

    case_name = "read_data holds";
    for (int index = 0; index < 24; index++) begin
      address = index < 4 ? 7'(index * 43) : any_address();
      twin = address ^ 7'h40;
      read_word(address);
      step(1'b0, twin, 1'b1, address, fresh_word());
      step(1'b0, address, 1'b1, twin, fresh_word());
      step(1'b0, twin, 1'b0, address, fresh_word());
      step(1'b0, any_address(), 1'b1, address, fresh_word());
      repeat (4) step(1'b0, any_address(), 1'b1, any_address(), fresh_word());
      read_word(address);
      step(1'b0, twin, 1'b0, any_address(), fresh_word());
      read_word(twin);
      step(1'b0, address, 1'b1, twin, fresh_word());
      idle(2);
    end
  endtask

  task automatic segment_full_empty();
    case_name = "segment full and empty";
    reset_pointers();
    for (int partition = 0; partition < 4; partition++) begin
      // From slot 0
      repeat (32) push(partition);
      expect_occupancy(partition, 32);
      repeat (32) pop(partition);
      expect_occupancy(partition, 0);

      // From slot 20, so the segment wraps from slot 31 to 0
      repeat (20) begin
        push(partition);
        pop(partition);
      end
      repeat (32) push(partition);
      expect_occupancy(partition, 32);
      repeat (3) queue_step(1'b1, partition, 1'b1, partition);
      expect_occupancy(partition, 32);
      repeat (31) queue_step(1'b0, 0, 1'b1, partition);
      queue_step(1'b1, partition, 1'b1, partition);
      expect_occupancy(partition, 1);
      pop(partition);
      expect_occupancy(partition, 0);
      idle();
    end
  endtask

  task automatic all_full_empty();
    case_name = "all words full and empty";
    reset_pointers();
    for (int slot = 0; slot < 32; slot++)
      for (int partition = 0; partition < 4; partition++)
        push(partition);
    for (int partition = 0; partition < 4; partition++)
      expect_occupancy(partition, 32);
    for (int slot = 0; slot < 32; slot++)
      for (int partition = 3; partition >= 0; partition--)
        pop(partition);
    for (int partition = 0; partition < 4; partition++)
      expect_occupancy(partition, 0);

    // Refill, then keep every partition at 31 or 32 words with a push and a pop of two partitions in each cycle
    for (int slot = 0; slot < 32; slot++)
      for (int partition = 0; partition < 4; partition++)
        push(partition);
    for (int partition = 0; partition < 4; partition++)
      pop(partition);
    for (int round = 0; round < 96; round++) begin
      int from = round % 4;
      int to = (from + 1 + round / 4 % 3) % 4;
      queue_step(1'b1, to, 1'b1, from);
      queue_step(1'b1, from, 1'b1, to);
    end
    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0)
      for (int partition = 0; partition < 4; partition++)
        if (occupancy(partition) > 0)
          pop(partition);
    idle();
  endtask

  // Traffic in the way of the queue's user. The core reset clears the pointers with at least four words in every
  // partition, and the words after it carry new serial numbers, so a stale word cannot match.
  task automatic queue_traffic(int cycles, int reset_every);
    int push_partition;
    int pop_partition;
    bit push_now;
    bit pop_now;

    for (int index = 0; index < cycles; index++) begin
      if (reset_every > 0 && index % reset_every == reset_every - 1) begin
        for (int partition = 0; partition < 4; partition++)
          while (occupancy(partition) < 4)
            push(partition);
        reset_pointers();
        idle(8);
      end
      push_partition = $urandom_range(0, 3);
      pop_partition = $urandom_range(0, 3);
      push_now = $urandom_range(0, 99) < 60 && occupancy(push_partition) < 32;
      pop_now = $urandom_range(0, 99) < 50 && occupancy(pop_partition) > 0;
      queue_step(push_now, push_partition, pop_now, pop_partition);
    end
  endtask

  task automatic reset_mid_traffic();
    case_name = "reset in mid-traffic";
    reset_pointers();
    for (int partition = 0; partition < 4; partition++)
      repeat (10 + 4 * partition) push(partition);
    for (int partition = 0; partition < 4; partition++)
      repeat (3) pop(partition);

    // Reset, then every partition reads its new words as soon as they are written
    reset_pointers();
    idle(8);
    for (int slot = 0; slot < 20; slot++)
      for (int partition = 0; partition < 4; partition++) begin
        push(partition);
        pop(partition);
      end

    // Reset while pushes and pops run, then random traffic with a reset every 200 cycles
    repeat (12) for (int partition = 0; partition < 4; partition++) push(partition);
    reset_pointers();
    idle(8);
    queue_traffic(2000, 200);
  endtask

  // Addresses favour the bank edges, the address of the other port and its twin in the other bank.
  function automatic logic [6:0] random_address(logic [6:0] other);
    int choice = $urandom_range(0, 99);
    logic [6:0] edges [8] = '{7'd0, 7'd1, 7'd62, 7'd63, 7'd64, 7'd65, 7'd126, 7'd127};

    if (choice < 50) return any_address();
    if (choice < 75) return edges[$urandom_range(0, 7)];
    if (choice < 88) return other;
    return other ^ 7'h40;
  endfunction

  task automatic random_run(int cycles);
    logic [6:0] read_at;
    logic [6:0] write_at;

    case_name = "random";
    for (int index = 0; index < cycles; index++) begin
      write_at = random_address(read_address);
      read_at = random_address(write_at);
      step($urandom_range(0, 99) < 60, read_at, $urandom_range(0, 99) < 60, write_at, fresh_word());
    end
  endtask

  // RUN
  task automatic require(string name, int unsigned count);
    if (count == 0)
      $fatal(1, "QUEUE RAM FAIL case not reached: %s", name);
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    salt = {32'($urandom), 32'($urandom)};
    reset_pointers();
    idle(4);

    // Reads of words never written are not checked for a value, only for holding.
    case_name = "unwritten";
    repeat (8) read_word(any_address());
    idle(2);

    bank_boundary();
    address_wrap();
    fill_all();
    other_bank_same_cycle();
    same_bank_same_cycle();
    read_data_holds();
    segment_full_empty();
    all_full_empty();
    reset_mid_traffic();
    random_run(20000);

    // The random run has overwritten the queue's words, so the pointers start again from a reset.
    case_name = "random queue traffic";
    reset_pointers();
    idle(8);
    queue_traffic(8000, 0);
    idle(2);

    require("reads of words 63 then 64", reads_63_64);
    require("reads of words 64 then 63", reads_64_63);
    require("reads of words 127 then 0", reads_127_0);
    require("writes of words 63 then 64", writes_63_64);
    require("writes of words 64 then 63", writes_64_63);
    require("writes of words 127 then 0", writes_127_0);
    require("read and write of one word in one cycle", same_word);
    require("read and write of one bank in one cycle", same_bank);
    require("read and write of both banks in one cycle", other_bank);
    require("read_data held", held_cycles);
    require("read_data held across a write of its word", held_over_write);
    $display("queue ram: %0d cycles, %0d reads checked, %0d same-word, %0d same-bank, %0d other-bank cycles, %0d held",
             cycle, checked_reads, same_word, same_bank, other_bank, held_cycles);
    $display("QUEUE RAM PASS");
    $finish;
  end

endmodule
