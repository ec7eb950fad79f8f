// Self-check of the ECP5 primitive models
`timescale 1ps/1ps
module tb_ecp5_prims;

  integer errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // PLL: 40 MHz in, 80 MHz, 240 MHz and 240 MHz at 90 degrees out
  reg ref_clk;
  initial begin
    ref_clk = 1'b0;
    forever #12500 ref_clk = ~ref_clk;
  end

  wire core_clk, eclk, eclk90, pll_lock;
  wire [3:0] unused;
  reg pll_rst;
  initial pll_rst = 1'b0;
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(9), .CLKOS_DIV(3), .CLKOS2_DIV(3),
    .CLKOP_CPHASE(8), .CLKOS_CPHASE(8), .CLKOS2_CPHASE(8), .CLKOS2_FPHASE(6),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(ref_clk), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(core_clk), .CLKOS(eclk), .CLKOS2(eclk90), .CLKOS3(unused[0]), .LOCK(pll_lock),
    .INTLOCK(unused[1]), .REFCLK(unused[2]), .CLKINTFB(unused[3])
  );

  // divider in both start phases
  reg align = 1'b0;
  reg div_rst = 1'b1;
  wire eclk_sync, sclk_a, sclk_b;
  ECLKSYNCB sync (.ECLKI(eclk), .STOP(1'b0), .ECLKO(eclk_sync));
  CLKDIVF #(.DIV("2.0"), .START_PHASE(0)) div_a (.CLKI(eclk_sync), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk_a));
  CLKDIVF #(.DIV("2.0"), .START_PHASE(1)) div_b (.CLKI(eclk_sync), .RST(div_rst), .ALIGNWD(align), .CDIVX(sclk_b));

  // serializer into deserializer
  reg [3:0] word = 4'd0;
  wire serial, serial_delayed;
  ODDRX2F oddr (.SCLK(sclk_a), .ECLK(eclk_sync), .RST(div_rst), .D3(word[3]), .D2(word[2]),
                .D1(word[1]), .D0(word[0]), .Q(serial));
  DELAYG #(.DEL_VALUE(42)) delay (.A(serial), .Z(serial_delayed));
  wire q0, q1;
  IDDRX1F iddr (.D(serial_delayed), .SCLK(eclk90), .RST(1'b0), .Q0(q0), .Q1(q1));

  reg sdr_clk = 1'b0;
  reg [1:0] pair = 2'b00;
  wire sdr_q;
  ODDRX1F oddr1 (.SCLK(sdr_clk), .RST(1'b0), .D0(pair[0]), .D1(pair[1]), .Q(sdr_q));

  reg move = 1'b0, loadn = 1'b1, direction = 1'b0;
  reg [23:0] pattern = 24'b0101_1011_0010_0111_0100_1101;
  reg probe = 1'b0;
  wire probe_delayed, cflag;
  DELAYF #(.DEL_VALUE(2)) delayf (.A(probe), .LOADN(loadn), .MOVE(move), .DIRECTION(direction),
                                  .Z(probe_delayed), .CFLAG(cflag));

  realtime t_ref, t_op, t_os, t_os2, t_prev_os;
  realtime t_a, t_b;

  function automatic bit near(input realtime a, input realtime b, input realtime tol);
    near = (a - b <= tol) && (b - a <= tol);
  endfunction

  initial begin
    // PLL frequency and phase
    wait (pll_lock);
    @(posedge ref_clk) t_ref = $realtime;
    @(posedge core_clk) t_op = $realtime;
    check(near(t_op - t_ref, 0, 1) || near(t_op - t_ref, 12500, 1), $sformatf("CLKOP rising edge on CLKI rising edge, %0t after", t_op - t_ref));
    @(posedge core_clk) check(near($realtime - t_op, 12500, 1), "CLKOP period 12.5 ns");
    @(posedge eclk) t_prev_os = $realtime;
    @(posedge eclk) t_os = $realtime;
    check(near(t_os - t_prev_os, 4166.7, 1), "CLKOS period 4.167 ns");
    @(posedge eclk90) t_os2 = $realtime;
    check(near(t_os2 - t_os, 1041.7, 1), "CLKOS2 90 degrees after CLKOS");

    // divider phases: b starts one CLKI period after a, ALIGNWD slips b once more
    @(negedge eclk_sync) div_rst = 1'b0;
    @(posedge sclk_a) t_a = $realtime;
    @(posedge sclk_b) t_b = $realtime;
    check(near(t_b - t_a, 4166.7, 1), "CLKDIVF START_PHASE 1 one CLKI period later");
    @(negedge eclk_sync) align = 1'b1;
    @(negedge eclk_sync) align = 1'b0;
    repeat (3) @(posedge sclk_b);
    @(posedge sclk_a) t_a = $realtime;
    @(posedge sclk_b) t_b = $realtime;
    check(near(t_b - t_a, 0, 1) || near(t_b - t_a, 8333.3, 1), "ALIGNWD slips CDIVX by one CLKI period");

    // DELAYF taps, no move before the first LOADN
    move = 1'b1; #10 move = 1'b0;
    #1000 probe = 1'b1;
    t_a = $realtime;
    @(posedge probe_delayed) check(near($realtime - t_a, 50, 0), "DELAYF 2 taps of 25 ps, MOVE ignored before LOADN");
    loadn = 1'b0; #10 loadn = 1'b1;
    #10 move = 1'b1; #10 move = 1'b0;
    #1000 probe = 1'b0;
    t_a = $realtime;
    @(negedge probe_delayed) check(near($realtime - t_a, 75, 0), "DELAYF MOVE adds a tap");
    direction = 1'b1;
    repeat (3) begin #10 move = 1'b1; #10 move = 1'b0; end
    #10 check(cflag, "DELAYF CFLAG at zero taps");
    direction = 1'b0;
    #10 move = 1'b1; #10 move = 1'b0;
    #1000 probe = 1'b1;
    t_a = $realtime;
    @(posedge probe_delayed) check(near($realtime - t_a, 0, 0), "DELAYF MOVE ignored while CFLAG is set");

    // a 480 Mb/s pattern through 120 taps, three bits long
    loadn = 1'b0; #10 loadn = 1'b1;
    direction = 1'b0;
    repeat (118) begin #10 move = 1'b1; #10 move = 1'b0; end
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          probe = pattern[i];
          #2083;
        end
      end
      begin
        #(3000 + 1041);
        for (int i = 0; i < 24; i++) begin
          check(probe_delayed == pattern[i], $sformatf("DELAYF 120 taps, bit %0d of a pattern with one-bit pulses", i));
          #2083;
        end
      end
    join

    // ODDRX1F order
    pair = 2'b10;
    #3000 sdr_clk = 1'b1;
    #1000 check(sdr_q == 1'b0, "ODDRX1F D0 while SCLK high");
    #2000 sdr_clk = 1'b0;
    #1000 check(sdr_q == 1'b1, "ODDRX1F D1 while SCLK low");
  end

  // PDPW16KD: a word two read clocks after its address with the output
  // register, one without, and only the enabled bytes written
  reg         ram_clk;
  reg  [35:0] ram_din;
  reg  [8:0]  ram_waddr;
  reg  [8:0]  ram_raddr;
  reg  [3:0]  ram_be;
  reg         ram_we;
  wire [35:0] ram_outreg;
  wire [35:0] ram_noreg;
  initial begin
    ram_clk = 1'b0;
    forever #4000 ram_clk = ~ram_clk;
  end

  for (genvar r = 0; r < 2; r++) begin : g_ram
    wire [35:0] q;
    PDPW16KD #(.REGMODE(r == 0 ? "OUTREG" : "NOREG")) ram (
      .DI35(ram_din[35]), .DI34(ram_din[34]), .DI33(ram_din[33]), .DI32(ram_din[32]),
      .DI31(ram_din[31]), .DI30(ram_din[30]), .DI29(ram_din[29]), .DI28(ram_din[28]),
      .DI27(ram_din[27]), .DI26(ram_din[26]), .DI25(ram_din[25]), .DI24(ram_din[24]),
      .DI23(ram_din[23]), .DI22(ram_din[22]), .DI21(ram_din[21]), .DI20(ram_din[20]),
      .DI19(ram_din[19]), .DI18(ram_din[18]), .DI17(ram_din[17]), .DI16(ram_din[16]),
      .DI15(ram_din[15]), .DI14(ram_din[14]), .DI13(ram_din[13]), .DI12(ram_din[12]),
      .DI11(ram_din[11]), .DI10(ram_din[10]), .DI9(ram_din[9]), .DI8(ram_din[8]),
      .DI7(ram_din[7]), .DI6(ram_din[6]), .DI5(ram_din[5]), .DI4(ram_din[4]),
      .DI3(ram_din[3]), .DI2(ram_din[2]), .DI1(ram_din[1]), .DI0(ram_din[0]),
      .ADW8(ram_waddr[8]), .ADW7(ram_waddr[7]), .ADW6(ram_waddr[6]), .ADW5(ram_waddr[5]),
      .ADW4(ram_waddr[4]), .ADW3(ram_waddr[3]), .ADW2(ram_waddr[2]), .ADW1(ram_waddr[1]),
      .ADW0(ram_waddr[0]),
      .BE3(ram_be[3]), .BE2(ram_be[2]), .BE1(ram_be[1]), .BE0(ram_be[0]),
      .CEW(ram_we), .CLKW(ram_clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(ram_raddr[8]), .ADR12(ram_raddr[7]), .ADR11(ram_raddr[6]), .ADR10(ram_raddr[5]),
      .ADR9(ram_raddr[4]), .ADR8(ram_raddr[3]), .ADR7(ram_raddr[2]), .ADR6(ram_raddr[1]),
      .ADR5(ram_raddr[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
      .CER(1'b1), .OCER(1'b1), .CLKR(ram_clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
      .DO35(q[35]), .DO34(q[34]), .DO33(q[33]), .DO32(q[32]), .DO31(q[31]), .DO30(q[30]),
      .DO29(q[29]), .DO28(q[28]), .DO27(q[27]), .DO26(q[26]), .DO25(q[25]), .DO24(q[24]),
      .DO23(q[23]), .DO22(q[22]), .DO21(q[21]), .DO20(q[20]), .DO19(q[19]), .DO18(q[18]),
      .DO17(q[17]), .DO16(q[16]), .DO15(q[15]), .DO14(q[14]), .DO13(q[13]), .DO12(q[12]),
      .DO11(q[11]), .DO10(q[10]), .DO9(q[9]), .DO8(q[8]), .DO7(q[7]), .DO6(q[6]),
      .DO5(q[5]), .DO4(q[4]), .DO3(q[3]), .DO2(q[2]), .DO1(q[1]), .DO0(q[0])
    );
  end

  assign ram_outreg = g_ram[0].q;
  assign ram_noreg  = g_ram[1].q;

  initial begin
    ram_we = 1'b0;
    ram_be = 4'hF;
    ram_din = 36'd0;
    ram_waddr = 9'd0;
    ram_raddr = 9'd0;
    @(negedge ram_clk);
    ram_we = 1'b1;
    ram_waddr = 9'd5;
    ram_din = 36'h123456789;
    @(negedge ram_clk);
    ram_waddr = 9'd6;
    ram_din = 36'hABCDEF012;
    @(negedge ram_clk);
    ram_be = 4'b0101;
    ram_waddr = 9'd5;
    ram_din = 36'hFFFFFFFFF;
    @(negedge ram_clk);
    ram_we = 1'b0;
    ram_raddr = 9'd6;
    @(negedge ram_clk);
    check(ram_noreg == 36'hABCDEF012, "PDPW16KD NOREG word one read clock after its address");
    check(ram_outreg !== 36'hABCDEF012, "PDPW16KD OUTREG word not yet out after one read clock");
    ram_raddr = 9'd5;
    @(negedge ram_clk);
    check(ram_outreg == 36'hABCDEF012, "PDPW16KD OUTREG word two read clocks after its address");
    check(ram_noreg == {9'h024, 9'h1FF, 9'h0B3, 9'h1FF},
          $sformatf("PDPW16KD bytes 0 and 2 written, 1 and 3 kept, read %h", ram_noreg));
  end

  // ODDRX2F to IDDRX1F: the words 0001, 0000, 1111 give 1000 0000 1111 in
  // time if D0 goes first, and 0001 0000 1111 if D3 did
  integer run_at;
  initial begin
    wait (!div_rst);
    repeat (4) @(posedge sclk_a);
    word = 4'b0001;
    @(posedge sclk_a) word = 4'b0000;
    @(posedge sclk_a) word = 4'b1111;
    @(posedge sclk_a) word = 4'b0000;
  end

  reg [63:0] stream;
  initial stream = 64'd0;
  always @(posedge eclk90) stream <= {stream[61:0], q0, q1};

  initial begin
    wait (!div_rst);
    repeat (12) @(posedge sclk_a);
    run_at = -1;
    for (int i = 0; i < 48; i++)
      if (run_at < 0 && stream[i +: 5] == 5'b01111) run_at = i;
    check(run_at >= 0, $sformatf("ODDRX2F/IDDRX1F word 1111 seen in %b", stream));
    if (run_at >= 0)
      check(stream[run_at + 4 +: 8] == 8'b10000000, "ODDRX2F D0 first in time, IDDRX1F Q0 first");
    #100000;
    if (errors == 0) $display("PASS ecp5_prims");
    else $display("FAIL ecp5_prims: %0d errors", errors);
    $finish;
  end

endmodule
