// Saturating 48-bit event counters with a common snapshot and a pipelined read.
// Every counter adds its increment each cycle and reads as 2^48-1 with its
// sticky overflow flag set once it has passed the top. The snapshot strobe
// copies all of them in one cycle, and reads see only the copies, through a
// three-stage mux (groups of 16, then 4, then 4).
module host_counters #(
  parameter int          COUNTERS     = 256,
  parameter logic [47:0] COUNT_PRESET = '0   // value after reset, for tests near the top only
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [COUNTERS-1:0][7:0]    increment,
  input  logic                        snapshot,
  input  logic [$clog2(COUNTERS)-1:0] read_index,
  input  logic                        read_high,
  output logic [31:0]                 read_data
);

  localparam int GROUP    = 16;
  localparam int GROUPS   = (COUNTERS + GROUP - 1) / GROUP;
  localparam int PADDED   = GROUPS * GROUP;
  localparam int QUARTERS = (GROUPS + 3) / 4;
  localparam int GROUP_W  = $clog2(QUARTERS * 4);

  // input stage
  // Increments and the snapshot strobe take one register here, so the
  // increments can come from anywhere on the die. Delaying both alike keeps
  // the snapshot on the value before its own cycle's increment. Reset is not
  // delayed, since it would put a flop in front of some 28,000 loads, so the
  // increment register is cleared with the counter instead.
  logic counter_snapshot;

  always_ff @(posedge clk) counter_snapshot <= snapshot && !rst;

  // held copies, {overflow, value}
  logic [PADDED-1:0][48:0] held;

  for (genvar k = 0; k < PADDED; k++) begin : g_counter
    if (k < COUNTERS) begin : g_live
      logic [7:0]  step;
      logic [47:0] value;
      logic        overflow;
      logic [48:0] sum;
      logic [48:0] copy;

      assign sum = {1'b0, value} + {41'h0, step};

      always_ff @(posedge clk) begin
        if (rst) begin
          step     <= '0;
          value    <= COUNT_PRESET;
          overflow <= 1'b0;
          copy     <= '0;
        end else begin
          step  <= increment[k];
          value <= sum[47:0];
          if (sum[48]) overflow <= 1'b1;
          if (counter_snapshot) copy <= {overflow, value};
        end
      end

      assign held[k] = copy;
    end else begin : g_pad
      assign held[k] = '0;
    end
  end

  // read pipeline
  logic [3:0]                   low_index;
  logic [GROUP_W-1:0]           group_index, group_index_1, group_index_2;
  logic                         high_1, high_2, high_3;
  logic [QUARTERS*4-1:0][48:0]  group_value;
  logic [QUARTERS-1:0][48:0]    quarter_value;
  logic [48:0]                  chosen;
  logic [47:0]                  shown;

  // The value runs on past an overflow. The read shows 2^48-1 while the flag
  // is set, which keeps a 48-bit saturation mux out of every counter.
  assign chosen = quarter_value[group_index_2 >> 2];
  assign shown  = chosen[47:0] | {48{chosen[48]}};

  always_ff @(posedge clk) begin
    low_index   <= read_index[3:0];
    group_index <= GROUP_W'(read_index >> 4);
    high_1      <= read_high;

    for (int g = 0; g < QUARTERS * 4; g++)
      group_value[g] <= g < GROUPS ? held[g * GROUP + int'(low_index)] : '0;
    group_index_1 <= group_index;
    high_2        <= high_1;

    for (int q = 0; q < QUARTERS; q++) quarter_value[q] <= group_value[q * 4 + int'(group_index_1[1:0])];
    group_index_2 <= group_index_1;
    high_3        <= high_2;

    read_data <= high_3 ? {chosen[48], 15'h0, shown[47:32]} : shown[31:0];
  end

endmodule
