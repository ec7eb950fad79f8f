// Smoke test of l1tt_top on the ECP5 models: input links, SPI, output frames
`timescale 1ps/1ps
module tb_top_smoke;
  import l1tt_pkg::*;

  parameter int ENGINES = 13;
  parameter int EVENTS  = 40;      // event periods after the timeline is set
  parameter int FRAME_DELAY_PS = 39583;

  // planted fault for the check of the checks: 1 expects a wrong ID, 2 forces
  // an unknown on the status LEDs during the four-state check
  int fault;

  logic        ref_clk = 1'b0;
  logic [5:0]  rx_clk = '0;
  logic [17:0] rx_data = '0;
  logic [1:0]  tx_clk;
  logic [7:0]  tx_data;
  logic        hram_ck, hram_ck_n, hram_cs_n, hram_reset_n;
  wire         hram_rwds;
  wire  [7:0]  hram_dq;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;
  logic        reset_n = 1'b0;
  logic [7:0]  status_led;

  pullup (irq_n);

  l1tt_top #(.ENGINES(ENGINES)) dut (.*);

  always #12500 ref_clk = !ref_clk;

  int errors = 0;
  int slips = 0;
  always @(posedge dut.u_core.clk) if (dut.tx_align) slips++;

  // input links: frames of 16 slots, three 12-bit words a slot, pair p carries
  // word bits 11-4p down to 8-4p, the forwarded clock edges in the bit centres
  // a frame is 576 bits, slot 0 at the top
  function automatic logic [9:0] crc10(input logic [575:0] frame);
    logic [9:0] crc;
    crc = 10'h3FF;
    for (int i = 575; i >= 0; i--)
      if (i < 540 || i >= 550) crc = {crc[8:0], 1'b0} ^ ((crc[9] ^ frame[i]) ? 10'h233 : 10'h0);
    return crc;
  endfunction

  function automatic logic [35:0] stub_of(input int link, input int ev, input int slot);
    logic [3:0] layer;
    layer = 4'((link * 2 + slot + ev) % 11);
    return {layer, 12'(ev * 97 + slot * 311 + link * 53), 7'(25 + 13 * (layer % 6)),
            9'(ev * 5 + slot), 4'(slot % 7)};
  endfunction

  for (genvar n = 0; n < 6; n++) begin : g_source
    initial begin
      logic [575:0] frame;
      int ev;
      int count;
      // each link at its own phase against the reference
      #(64'd3_000_000 + 64'(n) * 64'd100_000);
      ev = 100;
      forever begin
        count = 4;
        frame = '0;
        for (int s = 1; s <= count; s++) frame[575 - 36*s -: 36] = stub_of(n, ev, s);
        frame[575 -: 36] = {SYNC, 2'b00, 12'(ev), 4'(count), 10'd0};
        frame[549:540] = crc10(frame);
        for (int s = 0; s < 16; s++)
          for (int w = 0; w < 3; w++) begin
            logic [11:0] word;
            word = frame[575 - 36*s - 12*w -: 12];
            for (int b = 0; b < 4; b++) begin
              for (int p = 0; p < 3; p++) rx_data[3*n + p] = word[11 - 4*p - b];
              // 2083, 2083 and 2084 ps, so three bits are exactly 6.25 ns
              #1041 rx_clk[n] = !rx_clk[n];
              #(((w * 4 + b) % 3 == 2) ? 1043 : 1042);
            end
          end
        ev = (ev + 1) % 4096;
      end
    end
  end

  // SPI host, mode 0 at 10 MHz
  task automatic spi_transfer(input logic [7:0] command, input logic [23:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output logic [7:0] status);
    logic [63:0] out_bits;
    logic [39:0] in_bits;
    int total;
    in_bits = '0;
    total = command == 8'h0B ? 32 + 16 + 40 : 64 + 8;
    out_bits = {command, address, data};
    spi_cs_n = 1'b0;
    #50000;
    for (int i = 0; i < total; i++) begin
      spi_mosi = i < 64 ? out_bits[63 - i] : 1'b0;
      #50000 spi_sck = 1'b1;
      if (command == 8'h0B && i >= 48) in_bits = {in_bits[38:0], spi_miso};
      if (command == 8'h02 && i >= 64) in_bits = {in_bits[38:0], spi_miso};
      #50000 spi_sck = 1'b0;
    end
    #50000 spi_cs_n = 1'b1;
    #200000;
    read_data = command == 8'h0B ? in_bits[39:8] : 32'd0;
    status = in_bits[7:0];
  endtask

  task automatic reg_write(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [7:0] status;
    spi_transfer(8'h02, address, data, unused, status);
    if (status !== 8'h00) begin
      $display("%t write %h: status %h", $realtime, address, status);
      errors++;
    end
  endtask

  task automatic reg_read(input logic [23:0] address, output logic [31:0] data);
    logic [7:0] status;
    spi_transfer(8'h0B, address, 32'd0, data, status);
    if (status !== 8'h00) begin
      $display("%t read %h: status %h", $realtime, address, status);
      errors++;
    end
  endtask

  // output links
  function automatic logic [15:0] crc16(input logic [767:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 767; i >= 0; i--) begin
      if (i >= 704 && i < 720) continue;
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  realtime phase0_time [4096];
  always @(posedge dut.u_core.clk)
    if (!dut.u_core.rst && dut.u_core.tl_phase == 5'd31)
      phase0_time[12'(dut.u_core.tl_event + 1)] = $realtime;

  logic checking = 1'b0;
  int data_frames [2];
  int idle_frames [2];
  int seeds [2];
  int bad_status [2];

  for (genvar m = 0; m < 2; m++) begin : g_rx
    logic [767:0] shift;
    logic         locked = 1'b0;
    int           edges = 0;
    realtime      first_edge [192];
    logic [15:0]  last_event = 16'hFFFF;

    always @(tx_clk[m]) if ($realtime > 0) begin
      for (int k = 0; k < 191; k++) first_edge[k] = first_edge[k + 1];
      first_edge[191] = $realtime;
      shift = {shift[763:0], tx_data[4*m +: 4]};
      edges++;
      if (!locked || edges == 192) check_frame();
    end

    task automatic check_frame();
      logic [767:0] frame;
      int ev;
      realtime delay;
      for (int n = 0; n < 192; n++)
        for (int p = 0; p < 4; p++) frame[767 - (16*(n/4) + 4*p + n%4)] = shift[767 - 4*n - 3 + p];
      if (frame[767:760] !== SYNC || frame[719:704] !== crc16(frame)) begin
        if (locked && checking) begin
          $display("%t link %0d: frame lost", $realtime, m);
          errors++;
        end
        locked = 1'b0;
        edges = 0;
        return;
      end
      locked = 1'b1;
      edges = 0;
      ev = int'(frame[757:746]);
      if (!checking) return;
      delay = first_edge[0] - 1042 - phase0_time[12'(ev + 4)];
      if (delay < FRAME_DELAY_PS - 100 || delay > FRAME_DELAY_PS + 100) begin
        $display("%t link %0d event %0d: frame starts %0t ps after (E+4, 0)", $realtime, m, ev, delay);
        errors++;
      end
      if (last_event != 16'hFFFF && 12'(last_event + 1) != 12'(ev)) begin
        $display("%t link %0d: event %0d follows %0d", $realtime, m, ev, last_event);
        errors++;
      end
      last_event = 16'(ev);
      if (frame[759:758] == 2'b00) begin
        data_frames[m]++;
        seeds[m] += int'(frame[745:742]);
        if (frame[741:730] != 12'd0) bad_status[m]++;
      end else if (frame[759:758] == 2'b11) idle_frames[m]++;
    endtask
  end

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    data_frames = '{0, 0};
    idle_frames = '{0, 0};
    seeds = '{0, 0};
    bad_status = '{0, 0};
    #200000 reset_n = 1'b1;
    wait (!dut.u_core.rst);
    #1000000;

    // no unknown control output once the core is out of reset
    if (fault == 2) force dut.status_led = 8'bx;
    #1;
    begin
      logic [22:0] outputs;
      outputs = {tx_clk, tx_data, status_led, irq_n, hram_ck, hram_ck_n, hram_cs_n, hram_reset_n};
      if ((^outputs) === 1'bx) begin
        $display("unknown output after reset: %b", outputs);
        errors++;
      end
    end
    if (fault == 2) release dut.status_led;

    reg_read(24'h000000, value);
    if (value !== (fault == 1 ? 32'h4C315455 : 32'h4C315454)) begin
      $display("ID reads %h", value);
      errors++;
    end

    // let the links lock, then set the timeline
    #(64'd6_000_000);
    reg_read(24'h00000C, value);
    $display("%t STATUS %h", $realtime, value);
    if (!value[6] || !value[7]) begin
      $display("core PLL locked %b, tx divider phase found %b", value[6], value[7]);
      errors++;
    end
    reg_write(24'h000008, 32'h1);
    #(64'd4_000_000);
    reg_read(24'h00000C, value);
    $display("%t STATUS %h after the timeline set", $realtime, value);
    if (!value[3]) begin
      $display("timeline not set");
      errors++;
    end

    // frames after the pipeline has filled
    #(64'd2_000_000);
    checking = 1'b1;
    #(64'd400_000 * EVENTS);
    checking = 1'b0;

    $display("link 0: %0d data frames (%0d seeds), %0d idle; link 1: %0d data frames (%0d seeds), %0d idle",
             data_frames[0], seeds[0], idle_frames[0], data_frames[1], seeds[1], idle_frames[1]);
    if (data_frames[0] < EVENTS - 2 || data_frames[1] < EVENTS - 2) begin
      $display("too few data frames");
      errors++;
    end
    if (bad_status[0] + bad_status[1] != 0) begin
      $display("%0d data frames with a link status other than locked", bad_status[0] + bad_status[1]);
      errors++;
    end
    if (irq_n !== 1'b1) begin
      $display("irq_n asserted with every link locked");
      errors++;
    end
    if (status_led !== 8'hFF) begin
      $display("status_led %b", status_led);
      errors++;
    end
    $display("ALIGNWD pulses: %0d", slips);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
