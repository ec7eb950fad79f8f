`timescale 1ps/1ps

// Self-checking bench of the HyperRAM model with a simple controller-side driver
module tb_hyperram_model #(
  parameter int unsigned SEED = 7
);

  localparam int HALF = 5000;
  localparam int QUARTER = HALF / 2;

  // error kinds of the model
  localparam int CSM = 0;
  localparam int CSHI = 1;
  localparam int EARLY = 2;
  localparam int CK_IN_RESET = 3;
  localparam int CONTENTION = 4;
  localparam int COMMAND = 5;
  localparam int REGISTER = 6;
  localparam int LATENCY = 7;
  localparam int RESET_PULSE = 8;
  localparam int CS_SETUP = 9;
  localparam int DQ_TIMING = 10;
  localparam int RWDS_TIMING = 11;
  localparam int KINDS = 12;

  logic ck = 1'b0;
  logic cs_n = 1'b1;
  logic reset_n = 1'b0;
  wire ck_n = ~ck;
  wire rwds;
  wire [7:0] dq;
  logic [7:0] host_dq = 8'h00;
  logic host_dq_oe = 1'b0;
  logic host_rwds = 1'b0;
  logic host_rwds_oe = 1'b0;

  // +dq_delay and +rwds_delay (ps) make the drive of DQ or RWDS later than
  // the bench sets it, as a board delay would, to show the timing checks fail
  int dq_delay = 0;
  int rwds_delay = 0;
  logic [7:0] pin_dq = 8'h00;
  logic pin_dq_oe = 1'b0;
  logic pin_rwds = 1'b0;
  logic pin_rwds_oe = 1'b0;
  assign dq = pin_dq_oe ? pin_dq : 8'hzz;
  assign rwds = pin_rwds_oe ? pin_rwds : 1'bz;

  task automatic drive_dq_later(input logic [7:0] value, input logic enable);
    #(dq_delay);
    pin_dq = value;
    pin_dq_oe = enable;
  endtask

  task automatic drive_rwds_later(input logic value, input logic enable);
    #(rwds_delay);
    pin_rwds = value;
    pin_rwds_oe = enable;
  endtask

  always @(host_dq or host_dq_oe) begin
    if (dq_delay == 0) begin
      pin_dq = host_dq;
      pin_dq_oe = host_dq_oe;
    end else begin
      fork drive_dq_later(host_dq, host_dq_oe); join_none
    end
  end

  always @(host_rwds or host_rwds_oe) begin
    if (rwds_delay == 0) begin
      pin_rwds = host_rwds;
      pin_rwds_oe = host_rwds_oe;
    end else begin
      fork drive_rwds_later(host_rwds, host_rwds_oe); join_none
    end
  end

  hyperram_model #(.SEED(SEED)) memory (
    .ck(ck), .ck_n(ck_n), .cs_n(cs_n), .reset_n(reset_n), .rwds(rwds), .dq(dq)
  );

  int failures = 0;
  int checks = 0;

  // driver settings, kept as the bench wrote them to CR0
  int latency = 6;
  bit fixed_latency = 1'b1;
  int cs_high_time = 2 * HALF;
  int cs_lead = 3 * QUARTER;     // CS# low to the first CK edge
  int ck_delay = 0;              // +ck_delay, CK later than the data, under a quarter period
  int clash_word = -1;

  bit last_double;
  logic [15:0] write_buffer [512];
  logic [1:0] mask_buffer [512];
  logic [15:0] read_buffer [512];
  int read_count;
  bit capturing = 1'b0;
  logic [7:0] upper_byte;
  int counted [KINDS];

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // read capture, DQ sampled a quarter period after each RWDS edge
  always @(rwds) begin : capture
    logic level;
    level = rwds;
    if (capturing && (level === 1'b0 || level === 1'b1)) begin
      #(QUARTER);
      if (level) begin
        upper_byte = dq;
      end else begin
        if (read_count < 512) read_buffer[read_count] = {upper_byte, dq};
        read_count++;
      end
    end
  end

  task automatic clock_edge();
    #(QUARTER + ck_delay);
    ck = ~ck;
    #(QUARTER - ck_delay);
  endtask

  task automatic select();
    cs_n = 1'b0;
    #(cs_lead - QUARTER);
  endtask

  function automatic logic [47:0] command(input bit read, input bit register_space, input bit linear,
                                          input int unsigned word_address);
    logic [47:0] ca;
    ca = '0;
    ca[47] = read;
    ca[46] = register_space;
    ca[45] = linear;
    ca[44:16] = 29'(word_address >> 3);
    ca[2:0] = word_address[2:0];
    return ca;
  endfunction

  // One access. Writes send write_buffer with mask_buffer (1 masks the byte,
  // bit 1 the upper one), reads fill read_buffer.
  task automatic access(input bit read, input bit register_space, input bit linear,
                        input int unsigned word_address, input int words);
    logic [47:0] ca;
    int data_edge;
    ca = command(read, register_space, linear, word_address);
    read_count = 0;
    select();

    // command-address, centred on the CK edges
    for (int i = 0; i < 6; i++) begin
      host_dq = ca[47 - 8 * i -: 8];
      host_dq_oe = 1'b1;
      clock_edge();
      if (i == 3) last_double = (rwds === 1'b1);
    end

    if (!read && register_space) begin
      host_dq = write_buffer[0][15:8];
      clock_edge();
      host_dq = write_buffer[0][7:0];
      clock_edge();
      host_dq_oe = 1'b0;
    end else begin
      host_dq_oe = 1'b0;
      data_edge = 4 + 2 * latency * ((fixed_latency || last_double) ? 2 : 1);
      for (int e = 6; e < data_edge; e++) begin
        if (!read && e == data_edge - 2) begin
          host_rwds = 1'b0;
          host_rwds_oe = 1'b1;
        end
        clock_edge();
      end

      capturing = read;
      for (int n = 0; n < words; n++) begin
        if (!read) begin
          host_dq = write_buffer[n][15:8];
          host_rwds = mask_buffer[n][1];
          host_dq_oe = 1'b1;
        end else if (n == clash_word) begin
          host_dq = 8'hA5;
          host_dq_oe = 1'b1;
        end
        clock_edge();
        if (!read) begin
          host_dq = write_buffer[n][7:0];
          host_rwds = mask_buffer[n][0];
        end
        clock_edge();
        if (read) host_dq_oe = 1'b0;
      end
      host_dq_oe = 1'b0;
      host_rwds_oe = 1'b0;
      #(2 * HALF);
      capturing = 1'b0;
    end

    cs_n = 1'b1;
    #(cs_high_time);
  endtask

  function automatic logic [15:0] pattern(input int unsigned word_address, input int salt);
    return 16'(word_address * 40503 + salt * 7919);
  endfunction

  function automatic int latency_code(input int clocks);
    case (clocks)
      3: return 4'b1110;
      4: return 4'b1111;
      5: return 4'b0000;
      7: return 4'b0010;
      default: return 4'b0001;
    endcase
  endfunction

  task automatic write_register(input int unsigned register_address, input logic [15:0] value);
    write_buffer[0] = value;
    access(1'b0, 1'b1, 1'b1, register_address, 1);
  endtask

  task automatic read_register(input int unsigned register_address, output logic [15:0] value);
    access(1'b1, 1'b1, 1'b1, register_address, 1);
    value = read_buffer[0];
  endtask

  // CR0 with the bench's own copy of latency and fixed-latency bit
  task automatic set_cr0(input int clocks, input bit fixed, input bit legacy_wrap,
                         input logic [1:0] burst_length);
    logic [15:0] value;
    value = {8'h8F, 4'(latency_code(clocks)), fixed, legacy_wrap, burst_length};
    write_register(32'h800, value);
    latency = clocks;
    fixed_latency = fixed;
  endtask

  task automatic write_linear(input int unsigned word_address, input int words, input int salt);
    for (int n = 0; n < words; n++) begin
      write_buffer[n] = pattern(word_address + n, salt);
      mask_buffer[n] = 2'b00;
    end
    access(1'b0, 1'b0, 1'b1, word_address, words);
    for (int n = 0; n < words; n++)
      check(memory.peek(22'(word_address + n)) == pattern(word_address + n, salt),
            $sformatf("write of %h landed as %h", word_address + n, memory.peek(22'(word_address + n))));
  endtask

  task automatic read_linear(input int unsigned word_address, input int words, input int salt);
    for (int n = 0; n < words; n++) memory.poke(22'(word_address + n), pattern(word_address + n, salt));
    access(1'b1, 1'b0, 1'b1, word_address, words);
    check(read_count == words, $sformatf("%0d words captured for %0d", read_count, words));
    for (int n = 0; n < words && n < read_count; n++)
      check(read_buffer[n] == pattern(word_address + n, salt),
            $sformatf("read of %h gave %h, expected %h", word_address + n, read_buffer[n],
                      pattern(word_address + n, salt)));
  endtask

  task automatic mark();
    for (int k = 0; k < KINDS; k++) counted[k] = memory.errors_of[k];
  endtask

  // exactly one new error of the kind given, or none for kind -1
  task automatic expect_error(input int kind, input string what);
    for (int k = 0; k < KINDS; k++)
      check(memory.errors_of[k] == counted[k] + (k == kind ? 1 : 0),
            $sformatf("%s: model error kind %0d counted %0d times, expected %0d", what, k,
                      memory.errors_of[k] - counted[k], k == kind ? 1 : 0));
    mark();
  endtask

  initial begin : timeout
    #20ms;
    $display("FAIL tb_hyperram_model: time-out");
    $finish;
  end

  initial begin : main
    int dropped;
    int doubles;
    int model_doubles;
    logic [15:0] value;
    int order [12];

    if ($value$plusargs("drop_check=%d", dropped)) begin
      $display("check %0d of the model switched off, the bench must fail", dropped);
      memory.check_enable[dropped] = 1'b0;
    end
    if ($value$plusargs("dq_delay=%d", dq_delay)) $display("DQ %0d ps late, the bench must fail", dq_delay);
    if ($value$plusargs("rwds_delay=%d", rwds_delay)) $display("RWDS %0d ps late, the bench must fail", rwds_delay);
    if ($value$plusargs("ck_delay=%d", ck_delay)) $display("CK %0d ps late, the bench must fail", ck_delay);
    if ($value$plusargs("cs_lead=%d", cs_lead)) $display("CS# %0d ps ahead of CK, the bench must fail", cs_lead);
    mark();

    // power-up, first access counted tVCS
    #(1_000_000);
    reset_n = 1'b1;
    #(99_000_000);
    read_register(0, value);
    expect_error(EARLY, "access at 100 us");
    #(51_000_000);

    // identification and defaults
    read_register(0, value);
    check(value == 16'h0C81, $sformatf("ID0 %h", value));
    check(last_double, "RWDS low during the command in fixed latency");
    read_register(1, value);
    check(value == 16'h0000, $sformatf("ID1 %h", value));
    read_register(32'h800, value);
    check(value == 16'h8F1F, $sformatf("CR0 %h after power-up", value));
    read_register(32'h801, value);
    check(value == 16'hFFC1, $sformatf("CR1 %h after power-up", value));
    expect_error(-1, "register reads");

    // linear bursts
    write_linear(22'h012345, 32, 1);
    read_linear(22'h200000, 32, 2);
    read_linear(22'h3FFFFE, 4, 3);
    expect_error(-1, "linear bursts");

    // byte masks
    for (int n = 0; n < 4; n++) memory.poke(22'h1000 + n, 16'h1111);
    for (int n = 0; n < 4; n++) begin
      write_buffer[n] = 16'hABCD;
      mask_buffer[n] = 2'(n);
    end
    access(1'b0, 1'b0, 1'b1, 22'h1000, 4);
    check(memory.peek(22'h1000) == 16'hABCD, "write with no byte masked");
    check(memory.peek(22'h1001) == 16'hAB11, "write with the lower byte masked");
    check(memory.peek(22'h1002) == 16'h11CD, "write with the upper byte masked");
    check(memory.peek(22'h1003) == 16'h1111, "write with both bytes masked");
    expect_error(-1, "byte masks");

    // latency settings, fixed latency
    for (int clocks = 4; clocks <= 7; clocks++) begin
      set_cr0(clocks, 1'b1, 1'b1, 2'b11);
      read_register(32'h800, value);
      check(value[7:4] == 4'(latency_code(clocks)), $sformatf("CR0 %h for latency %0d", value, clocks));
      write_linear(22'h002000 + 16 * clocks, 8, clocks);
      read_linear(22'h003000 + 16 * clocks, 8, clocks);
      check(last_double, $sformatf("RWDS low during the command, fixed latency %0d", clocks));
    end
    expect_error(-1, "latency 4 to 7");

    // variable latency, forced and random refresh collisions
    set_cr0(6, 1'b0, 1'b1, 2'b11);
    memory.force_refresh(1);
    for (int i = 0; i < 3; i++) begin
      read_linear(22'h004000, 4, i);
      check(last_double, "no double latency with collisions forced");
    end
    memory.force_refresh(2);
    for (int i = 0; i < 3; i++) begin
      write_linear(22'h004100, 4, i);
      check(!last_double, "double latency with collisions off");
    end
    memory.force_refresh(0);
    doubles = 0;
    model_doubles = memory.double_latency_accesses;
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) write_linear(22'h004200 + 4 * i, 4, i);
      else read_linear(22'h004200 + 4 * i, 4, i);
      if (last_double) doubles++;
    end
    model_doubles = memory.double_latency_accesses - model_doubles;
    $display("random refresh collisions: %0d of 40 accesses", doubles);
    check(doubles > 0 && doubles < 40, $sformatf("%0d of 40 accesses with double latency", doubles));
    check(doubles == model_doubles, $sformatf("bench saw %0d collisions, model drew %0d", doubles, model_doubles));
    expect_error(-1, "variable latency");

    // read capture across the CK to RWDS delay range
    memory.set_read_delay(1000);
    read_linear(22'h005000, 64, 1);
    memory.set_read_delay(3250);
    read_linear(22'h005000, 64, 2);
    memory.set_read_delay(5500);
    read_linear(22'h005000, 64, 3);
    memory.set_random_read_delay();
    for (int i = 0; i < 8; i++) read_linear(22'h005100 + 64 * i, 16, i);
    expect_error(-1, "read delays");

    // wrapped bursts of 8 words, legacy then hybrid
    for (int n = 0; n < 16; n++) memory.poke(22'h006000 + n, pattern(22'h006000 + n, 9));
    set_cr0(6, 1'b1, 1'b1, 2'b10);
    access(1'b1, 1'b0, 1'b0, 22'h006005, 12);
    order = '{5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 0};
    for (int n = 0; n < 12; n++)
      check(read_buffer[n] == pattern(22'h006000 + order[n], 9),
            $sformatf("wrapped read word %0d gave %h", n, read_buffer[n]));
    set_cr0(6, 1'b1, 1'b0, 2'b10);
    access(1'b1, 1'b0, 1'b0, 22'h006005, 12);
    order = '{5, 6, 7, 0, 1, 2, 3, 4, 8, 9, 10, 11};
    for (int n = 0; n < 12; n++)
      check(read_buffer[n] == pattern(22'h006000 + order[n], 9),
            $sformatf("hybrid read word %0d gave %h", n, read_buffer[n]));

    // wrapped write in a 16-word group
    set_cr0(6, 1'b1, 1'b1, 2'b11);
    for (int n = 0; n < 4; n++) begin
      write_buffer[n] = 16'hC000 + 16'(n);
      mask_buffer[n] = 2'b00;
    end
    access(1'b0, 1'b0, 1'b0, 22'h00701E, 4);
    check(memory.peek(22'h00701E) == 16'hC000 && memory.peek(22'h00701F) == 16'hC001 &&
          memory.peek(22'h007010) == 16'hC002 && memory.peek(22'h007011) == 16'hC003,
          "wrapped write did not wrap within its 16-word group");
    expect_error(-1, "wrapped bursts");

    // CS# low longer than tCSM: 420 words at 100 MHz
    read_linear(22'h010000, 420, 4);
    expect_error(CSM, "CS# low 4.4 us");

    // CS# high for 3 ns between two reads
    cs_high_time = 3000;
    read_linear(22'h011000, 2, 5);
    cs_high_time = 2 * HALF;
    read_linear(22'h011000, 2, 6);
    expect_error(CSHI, "CS# high 3 ns");

    // command cut after two clocks
    select();
    host_dq_oe = 1'b1;
    for (int i = 0; i < 4; i++) clock_edge();
    host_dq_oe = 1'b0;
    cs_n = 1'b1;
    #(cs_high_time);
    expect_error(COMMAND, "command cut after four edges");
    read_linear(22'h011000, 2, 7);
    expect_error(-1, "read after the cut command");

    // write to a read-only register
    write_register(32'h0, 16'h1234);
    expect_error(REGISTER, "write to ID0");

    // three latency clocks are 30 ns at 100 MHz
    set_cr0(3, 1'b1, 1'b1, 2'b11);
    expect_error(-1, "CR0 write of latency 3");
    read_linear(22'h012000, 2, 8);
    expect_error(LATENCY, "read at latency 3");
    set_cr0(6, 1'b1, 1'b1, 2'b11);

    // the bench drives DQ during the fourth word of a read
    for (int n = 0; n < 8; n++) memory.poke(22'h013000 + n, 16'h0000);
    clash_word = 3;
    access(1'b1, 1'b0, 1'b1, 22'h013000, 8);
    clash_word = -1;
    expect_error(CONTENTION, "DQ driven during a read");

    // reset: registers back to defaults, array kept
    set_cr0(4, 1'b0, 1'b1, 2'b11);
    write_linear(22'h014000, 4, 10);
    reset_n = 1'b0;
    #(300_000);
    reset_n = 1'b1;
    latency = 6;
    fixed_latency = 1'b1;
    #(250_000);
    read_register(32'h800, value);
    check(value == 16'h8F1F, $sformatf("CR0 %h after reset", value));
    read_linear(22'h014000, 4, 10);
    expect_error(-1, "reset of 300 ns");

    // access 50 ns after the end of a reset
    reset_n = 1'b0;
    #(300_000);
    reset_n = 1'b1;
    #(50_000);
    read_register(32'h800, value);
    expect_error(EARLY, "access 50 ns after reset");
    #(300_000);

    // CK running while RESET# is low
    reset_n = 1'b0;
    #(100_000);
    for (int i = 0; i < 8; i++) clock_edge();
    #(200_000);
    reset_n = 1'b1;
    #(250_000);
    expect_error(CK_IN_RESET, "CK during reset");

    // reset pulse of 100 ns
    reset_n = 1'b0;
    #(100_000);
    reset_n = 1'b1;
    #(250_000);
    expect_error(RESET_PULSE, "reset pulse of 100 ns");

    // still good after all of that
    write_linear(22'h015000, 16, 11);
    read_linear(22'h015000, 16, 11);
    expect_error(-1, "final accesses");

    $display("model: %0d accesses, %0d with double latency, %0d errors flagged",
             memory.accesses, memory.double_latency_accesses, memory.errors);
    if (failures == 0)
      $display("PASS tb_hyperram_model (%0d checks)", checks);
    else
      $display("FAIL tb_hyperram_model: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
