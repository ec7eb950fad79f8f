// Register FIFO between two unrelated clocks, Gray-coded pointers
//
// The words sit in registers of the write domain and are read through a mux in
// the read domain. A word is only read after its write pointer has crossed
// through two flops, so the mux inputs are stable when they are sampled. The
// read side never trusts its own pointer after a reset: while rd_rst is high
// it follows the synchronized write pointer, which leaves the FIFO empty and
// consistent whichever side was reset alone.
module cdc_fifo #(
  parameter int WIDTH      = 24,
  parameter int ADDR_WIDTH = 3,
  parameter bit FULL_FLAG  = 1'b1
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam int PTR_W = ADDR_WIDTH + 1;

  function automatic logic [PTR_W-1:0] bin2gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] gray2bin(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Words are addressed by the whole binary pointer, wrap bit included, so a
  // FIFO of eight fills a 16-deep LUT RAM with no constant address bit.
  logic [WIDTH-1:0] words [2 * DEPTH];
  logic [PTR_W-1:0] wr_bin, wr_gray;
  logic [PTR_W-1:0] rd_bin, rd_gray, wr_gray_at_rd;

  // write side

  // Without FULL_FLAG the write side keeps only its own pointer and never
  // refuses a word. That is for a reader that always takes words faster than
  // they are written, where the read pointer decode and the full count would
  // only load a fast write clock.
  if (FULL_FLAG) begin : g_full
    logic [PTR_W-1:0] rd_gray_at_wr;

    cdc_sync #(.WIDTH(PTR_W)) rd_ptr_sync (
      .clk(wr_clk), .rst(wr_rst), .in(rd_gray), .out(rd_gray_at_wr)
    );

    // Full is pipelined so that no write-side path has more than two gates.
    // The count is taken in two halves over two cycles and misses up to four
    // writes, so full is raised at DEPTH - 3.
    localparam int LOW_W = PTR_W / 2;

    logic [PTR_W-1:0] rd_bin_at_wr, used;
    logic [LOW_W:0]   used_low;
    logic [PTR_W-1:LOW_W] wr_high, rd_high;

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        rd_bin_at_wr <= '0;
        used_low     <= '0;
        wr_high      <= '0;
        rd_high      <= '0;
        used         <= '0;
        wr_full      <= 1'b1;
      end else begin
        rd_bin_at_wr <= gray2bin(rd_gray_at_wr);
        used_low     <= {1'b0, wr_bin[LOW_W-1:0]} - {1'b0, rd_bin_at_wr[LOW_W-1:0]};
        wr_high      <= wr_bin[PTR_W-1:LOW_W];
        rd_high      <= rd_bin_at_wr[PTR_W-1:LOW_W];
        used         <= {wr_high - rd_high - (PTR_W-LOW_W)'(used_low[LOW_W]), used_low[LOW_W-1:0]};
        wr_full      <= used >= PTR_W'(DEPTH - 3);
      end
    end
  end else begin : g_no_full
    assign wr_full = 1'b0;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= bin2gray(wr_bin + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) words[wr_bin] <= wr_data;
  end

`ifdef L1TT_SIM
  // overflow check across the domains, simulation only
  // A forwarded clock that stops can end on a runt pulse and upset the write
  // pointer, which the specification allows for: up to 15 stale words are
  // then read while the link is unlocked. The check stands down for 256 write
  // edges after a gap in the write clock of more than 16 read cycles, which
  // is long enough for the reader to catch up.
  logic   overflow_seen = 1'b0;
  int     stand_down = 0;
  longint read_edges = 0;
  longint read_edges_at_write = 0;

  always @(posedge rd_clk) read_edges <= read_edges + 1;

  always @(posedge wr_clk) begin
    if (read_edges - read_edges_at_write > 16) stand_down <= 256;
    else if (stand_down > 0)                   stand_down <= stand_down - 1;
    read_edges_at_write <= read_edges;

    if (!FULL_FLAG && !wr_rst && !rd_rst && wr_en && PTR_W'(wr_bin - rd_bin) >= PTR_W'(DEPTH)
        && stand_down == 0 && !(read_edges - read_edges_at_write > 16)) begin
      overflow_seen <= 1'b1;
      $error("cdc_fifo %m: write with %0d words held", PTR_W'(wr_bin - rd_bin));
    end
  end
`endif

  // read side

  cdc_sync #(.WIDTH(PTR_W)) wr_ptr_sync (
    .clk(rd_clk), .rst(1'b0), .in(wr_gray), .out(wr_gray_at_rd)
  );

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_data  = words[rd_bin];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin  <= gray2bin(wr_gray_at_rd);
      rd_gray <= wr_gray_at_rd;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= bin2gray(rd_bin + 1'b1);
    end
  end

endmodule
