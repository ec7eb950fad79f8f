// Input delay training of one link, in the core clock domain
//
// Once the frame logic has fixed a bit position, we sweep the three DELAYFs
// together over 11 taps and judge each step, pair by pair, on the known header
// bits of two frames in a row. Each pair then goes to the middle of its passing
// run around the tap it was framed at, provided every run has at least five
// steps, and stays there until the link drops its framing. Otherwise, and while
// no frame is found, the pairs step through a list of start taps.
module rx_train #(
  parameter int RESET_TAP = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        clock_active_in,
  input  logic        framed_in,
  input  logic        frame_found_in,
  input  logic        header_seen_in,
  input  logic [2:0]  header_match_in,
  input  logic        frame_end_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] control_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        training,
  output logic        restart,

  output logic [2:0]  delay_move,
  output logic [2:0]  delay_loadn,
  output logic [2:0]  delay_direction,

  output logic [31:0] taps_reg,
  output logic [31:0] eyes_reg
);

  localparam int HUNT_CYCLES = 1024;
  localparam int MIN_STEPS   = 5;
  localparam int LAST_STEP   = 10;
  localparam int LAST_TAP    = 127;

  typedef enum logic [2:0] {
    HUNT   = 3'd0,
    SWEEP  = 3'd1,
    CENTRE = 3'd2,
    DONE   = 3'd3,
    MANUAL = 3'd4
  } train_state_t;

  // Steps are 12 taps apart, swept in the order 72 up to 120, then 60 down to 0
  function automatic logic [3:0] sweep_step(input logic [3:0] position);
    return position < 4'd5 ? position + 4'd6 : 4'd10 - position;
  endfunction

  function automatic logic [6:0] step_tap(input logic [3:0] step);
    return {step, 3'd0} + {1'b0, step, 2'd0};
  endfunction

  // six times a sum of two steps, shifts and an add so that no multiplier is inferred
  function automatic logic [6:0] half_taps(input logic [4:0] steps);
    return {steps, 2'd0} + {1'b0, steps, 1'b0};
  endfunction

  function automatic logic [6:0] start_tap(input logic [2:0] index);
    case (index)
      3'd0: return 7'd64;
      3'd1: return 7'd48;
      3'd2: return 7'd80;
      3'd3: return 7'd32;
      3'd4: return 7'd96;
      3'd5: return 7'd16;
      3'd6: return 7'd112;
      default: return 7'd0;
    endcase
  endfunction

  // The start step is the first whose tap + 6 passes the held tap, so a tap
  // midway between two steps takes the upper one. It is written as a table
  // because compares against constants would each take a carry chain.
  function automatic logic [3:0] start_step(input logic [6:0] held);
    logic [3:0] step;
    step = '0;
    for (int t = 0; t <= LAST_TAP; t++)
      if (held == 7'(t)) step = 4'(t < 6 ? 0 : (t + 6) / 12 > LAST_STEP ? LAST_STEP : (t + 6) / 12);
    return step;
  endfunction

  // The frame logic's outputs are registered first. The controller then runs
  // a cycle behind the link, which the slow sweep does not notice, and its
  // decisions no longer start at the link's slot decode.
  logic       clock_active;
  logic       framed;
  logic       frame_found;
  logic       header_seen;
  logic [2:0] header_match;
  logic       frame_end;

  // The host's control word is registered beside the controller as well.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] control;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    control      <= control_in;
    clock_active <= clock_active_in;
    framed       <= framed_in;
    frame_found  <= frame_found_in;
    header_seen  <= header_seen_in;
    header_match <= header_match_in;
    frame_end    <= frame_end_in;
  end

  train_state_t state;
  logic [6:0]   target [3];
  logic [6:0]   tap [3];
  logic         go;
  logic [2:0]   go_load;

  // tap movers, one per pair, driving the DELAYF inputs straight from flops
  logic [2:0] load_pending;
  logic [2:0] at_end;
  logic [2:0] moving;
  logic       go_last;
  logic       movers_busy;

  // Busy is registered to keep the tap compares off the controller's paths.
  // It shows a move commanded by go two cycles later, hence go_last. Each
  // mover takes go and its target through flops of its own beside its taps,
  // since the controller's target took 4.4 ns to the tap compare (run 88,
  // seed 2), so a move starts a cycle after go and moving covers it from the
  // second cycle on.
  always_ff @(posedge clk) begin
    go_last     <= go;
    movers_busy <= moving != 3'b000 || go || go_last;
  end

  logic [2:0] apart;
  logic [2:0] below;

  for (genvar p = 0; p < 3; p++) begin : g_mover
    logic [6:0] target_near;
    logic       go_near, load_near;

    always_ff @(posedge clk) begin
      target_near <= target[p];
      go_near     <= go && !rst;
      load_near   <= go_load[p];
    end

    // Apart is a plain compare of the two words. Taken from the subtraction
    // that gives the direction, it went through the carry chain and a zero
    // test in front of the mover's decision, ten LUT levels from a tap flop
    // back to the taps (run 101, seed 1).
    assign below[p]  = target_near < tap[p];
    assign apart[p]  = target_near != tap[p];
    assign moving[p] = load_pending[p] || delay_move[p] || apart[p];

    // A DELAYF at tap 0 or 127 is reloaded before it moves, because the
    // vendor model ignores every MOVE once CFLAG is set.
    assign at_end[p] = apart[p] && (tap[p] == 7'd0 || tap[p] == 7'(LAST_TAP));

    always_ff @(posedge clk) begin
      if (rst) begin
        tap[p]             <= 7'(RESET_TAP);
        load_pending[p]    <= 1'b0;
        delay_loadn[p]     <= 1'b0;
        delay_move[p]      <= 1'b0;
        delay_direction[p] <= 1'b0;
      end else begin
        delay_loadn[p] <= 1'b1;
        if (go_near) begin
          load_pending[p] <= load_near;
          delay_move[p]   <= 1'b0;
        end else if (delay_move[p]) begin
          delay_move[p] <= 1'b0;
        end else if (load_pending[p] || at_end[p]) begin
          delay_loadn[p]  <= 1'b0;
          tap[p]          <= 7'(RESET_TAP);
          load_pending[p] <= 1'b0;
        end else if (apart[p]) begin
          // DIRECTION only changes in a cycle after MOVE was low, one cycle
          // ahead of the next MOVE pulse
          if (delay_direction[p] != below[p]) begin
            delay_direction[p] <= below[p];
          end else begin
            delay_move[p] <= 1'b1;
            tap[p]        <= tap[p] + {{6{delay_direction[p]}}, 1'b1};
          end
        end
      end
    end
  end

  // host control, the retrain request on a rising edge of its bit
  logic       manual;
  logic [6:0] manual_tap [3];
  logic       manual_change;
  logic       retrain_last;
  logic       retrain;

  assign manual  = control[24];
  assign retrain = control[25] && !retrain_last;

  for (genvar p = 0; p < 3; p++) begin : g_manual
    assign manual_tap[p] = control[8*p +: 7];
  end

  assign manual_change = manual_tap[0] != tap[0] || manual_tap[1] != tap[1] || manual_tap[2] != tap[2];

  // The bit is sampled in reset as well, so a retrain bit left set by the
  // host before a link reset is not taken for a new request.
  always_ff @(posedge clk) retrain_last <= control[25];

  // controller
  logic [4:0]  judged [3];     // the last five steps judged
  logic [2:0]  first_pass;
  logic [3:0]  position;
  logic        judge;
  logic        second;
  logic        settle;
  logic [6:0]  framing_tap [3];
  logic [3:0]  shortest;
  logic [3:0]  scan_index;
  logic        searching;
  logic        checked;
  logic        too_narrow;
  logic        decided;
  logic [9:0]  hunt_cycles;
  logic [2:0]  next_start;
  logic        advance;
  logic [3:0]  candidate;
  logic [3:0]  lap_top;
  logic [3:0]  min_steps;
  logic [3:0]  lap_best;
  logic        lap_last;
  logic        lap_framed;
  logic        no_frame;
  logic        narrow;
  logic [2:0]  range_end;
  logic [5:0]  eye_width [3];  // in units of four taps
  logic [6:0]  centre [3];
  logic [5:0]  width [3];
  logic [2:0]  reach;
  logic [3:0]  trainings;

  assign lap_top = candidate > lap_best ? candidate : lap_best;

  // Centre search
  //
  // The steps are judged in the order 6 to 10, 5 down to 0, and each pair's
  // run is scanned from step 10 down as soon as the steps are known: steps
  // 10 to 6 after step 10 is judged, the others each after its own judgement.
  // One scanner serves the pairs in turn, their states rotating past it, and
  // the last step is scanned in the first cycles of the centre search.
  logic       scan_request;
  logic [3:0] scan_from;
  logic       scanning;
  logic [1:0] scan_pair;
  logic [3:0] scan_step;
  logic [2:0] scan_bit;
  logic [3:0] ring_first [3];
  logic [3:0] ring_last [3];
  logic [2:0] ring_open;
  logic [2:0] ring_pass;

  logic [3:0] held_step;
  logic       step_pass;
  logic       above;
  logic       at_start;
  logic [3:0] next_first;
  logic [3:0] next_last;
  logic       next_open;
  logic       next_pass;

  always_comb begin
    case (scan_pair)
      2'd0:    begin held_step = start_step(framing_tap[0]); step_pass = judged[0][scan_bit]; end
      2'd1:    begin held_step = start_step(framing_tap[1]); step_pass = judged[1][scan_bit]; end
      default: begin held_step = start_step(framing_tap[2]); step_pass = judged[2][scan_bit]; end
    endcase

    above    = scan_step > held_step;
    at_start = scan_step == held_step;

    // Above the start step every failing step pulls the end of the run down
    // to the step below it. From the start step down the run grows until a
    // step fails.
    next_last  = above && !step_pass ? scan_step - 1'b1 : scan_step == 4'(LAST_STEP) ? 4'(LAST_STEP) : ring_last[0];
    next_pass  = at_start ? step_pass : ring_pass[0];
    next_open  = at_start ? step_pass : ring_open[0] && step_pass && scan_step != 4'(LAST_STEP);
    next_first = at_start || (!above && ring_open[0] && step_pass) ? scan_step : ring_first[0];
  end

  logic [3:0] found_first;
  logic [3:0] found_last;
  logic       found_pass;
  logic [2:0] found_pair;
  logic [3:0] found_steps;

  always_ff @(posedge clk) begin
    found_pair <= '0;

    if (rst || state == HUNT) begin
      scanning  <= 1'b0;
    end else if (scan_request) begin
      scanning  <= 1'b1;
      scan_pair <= '0;
      scan_step <= scan_from;
      scan_bit  <= '0;
    end else if (scanning) begin
      ring_first[0] <= ring_first[1];
      ring_first[1] <= ring_first[2];
      ring_first[2] <= next_first;
      ring_last[0]  <= ring_last[1];
      ring_last[1]  <= ring_last[2];
      ring_last[2]  <= next_last;
      ring_open     <= {next_open, ring_open[2:1]};
      ring_pass     <= {next_pass, ring_pass[2:1]};

      scan_pair <= scan_pair == 2'd2 ? 2'd0 : scan_pair + 1'b1;
      if (scan_pair == 2'd2) begin
        if (scan_step[3] || scan_step == 4'd7) begin
          scan_step <= scan_step - 1'b1;
          scan_bit  <= scan_bit + 1'b1;
        end else begin
          scanning <= 1'b0;
        end
      end

      if (scan_step == 4'd0) begin
        found_first <= next_first;
        found_last  <= next_last;
        found_pass  <= next_pass;
        found_pair  <= 3'(1 << scan_pair);
      end
    end

    // results of one pair, taken over at the decision
    for (int p = 0; p < 3; p++) begin
      if (found_pair[p]) begin
        centre[p] <= half_taps(5'(found_first) + 5'(found_last));
        width[p]  <= {2'b00, found_steps} + {1'b0, found_steps, 1'b0};
        reach[p]  <= found_first == 4'd0 || found_last == 4'(LAST_STEP);
      end
    end
    if (found_pair[0] || (found_pair != 3'b000 && found_steps < shortest)) shortest <= found_steps;
  end

  assign found_steps = found_pass ? found_last - found_first + 1'b1 : 4'd0;

  assign training = state == SWEEP || state == CENTRE;

  always_ff @(posedge clk) begin
    go           <= 1'b0;
    restart      <= 1'b0;
    advance      <= 1'b0;
    scan_request <= 1'b0;

    if (rst) begin
      state       <= HUNT;
      position    <= '0;
      judge       <= 1'b0;
      second      <= 1'b0;
      settle      <= 1'b0;
      searching   <= 1'b0;
      checked     <= 1'b0;
      decided     <= 1'b0;
      scan_index  <= '0;
      go_load     <= '0;
      hunt_cycles <= '0;
      next_start  <= '0;
      min_steps   <= 4'(MIN_STEPS);
      candidate   <= '0;
      lap_best    <= '0;
      lap_last    <= 1'b0;
      lap_framed  <= 1'b0;
      no_frame    <= 1'b0;
      narrow      <= 1'b0;
      range_end   <= '0;
      trainings   <= '0;
      for (int p = 0; p < 3; p++) begin
        target[p]    <= 7'(RESET_TAP);
        eye_width[p] <= '0;
      end
    end else if (manual && state != MANUAL) begin
      state <= MANUAL;
      if (training || manual_change || retrain) restart <= 1'b1;
    end else if (retrain && state != MANUAL) begin
      restart     <= 1'b1;
      state       <= HUNT;
      hunt_cycles <= '0;
      next_start  <= '0;
      min_steps   <= 4'(MIN_STEPS);
      lap_best    <= '0;
      lap_last    <= 1'b0;
      lap_framed  <= 1'b0;
    end else begin
      case (state)
        HUNT: begin
          // Next start tap. A lap of the list without an accepted run lowers
          // the minimum to the best run seen in it, or sets the no-frame flag
          // if no start tap framed at all.
          if (advance && !frame_found) begin
            lap_best    <= lap_top;
            hunt_cycles <= '0;
            next_start  <= next_start + 1'b1;
            for (int p = 0; p < 3; p++) target[p] <= start_tap(next_start);
            go      <= 1'b1;
            go_load <= 3'b111;
            if (next_start == 3'd7) lap_last <= 1'b1;
            if (next_start == 3'd0 && lap_last) begin
              lap_last   <= 1'b0;
              lap_framed <= 1'b0;
              lap_best   <= '0;
              if (!lap_framed) no_frame <= 1'b1;
              min_steps  <= lap_top != 4'd0 ? lap_top : 4'(MIN_STEPS);
            end
          end else if (frame_found) begin
            state       <= SWEEP;
            position    <= '0;
            judge       <= 1'b0;
            second      <= 1'b0;
            hunt_cycles <= '0;
            lap_framed  <= 1'b1;
            for (int p = 0; p < 3; p++) begin
              framing_tap[p] <= tap[p];
              target[p]      <= step_tap(sweep_step('0));
            end
            go      <= 1'b1;
            go_load <= 3'b111;
          end else if (framed) begin
            hunt_cycles <= '0;
          end else if (clock_active) begin
            hunt_cycles <= hunt_cycles + 1'b1;
            if (hunt_cycles == 10'(HUNT_CYCLES - 1)) begin
              advance   <= 1'b1;
              candidate <= '0;
            end
          end
        end

        SWEEP: begin
          if (!framed) begin
            state <= HUNT;
          end else if (header_seen) begin
            judge <= 1'b1;
            if (judge) begin
              second <= !second;
              if (!second) begin
                first_pass <= header_match;
              end else begin
                for (int p = 0; p < 3; p++)
                  judged[p] <= {judged[p][3:0], first_pass[p] && header_match[p]};
                if (position[3] || position[2]) begin
                  scan_request <= 1'b1;
                  scan_from    <= sweep_step(position);
                end
                if (position == 4'(LAST_STEP)) begin
                  state      <= CENTRE;
                  searching  <= 1'b1;
                  checked    <= 1'b0;
                  decided    <= 1'b0;
                  scan_index <= '0;
                  settle     <= 1'b0;
                end else begin
                  position <= position + 1'b1;
                  for (int p = 0; p < 3; p++) target[p] <= step_tap(sweep_step(position + 1'b1));
                  go      <= 1'b1;
                  go_load <= {3{position == 4'd4}};
                end
              end
            end
          end
        end

        CENTRE: begin
          if (!framed) begin
            state <= HUNT;
          end else if (searching) begin
            // The search keeps its 11 cycles, one a step, although the scans
            // of the last step and the pairs' results end in the first four.
            scan_index <= scan_index + 1'b1;
            if (scan_index == 4'(LAST_STEP)) searching <= 1'b0;
          end else if (!checked) begin
            // the eye checks get a cycle of their own, off the decision
            checked    <= 1'b1;
            too_narrow <= shortest < min_steps;
          end else if (!decided) begin
            decided <= 1'b1;
            if (too_narrow) begin
              narrow  <= 1'b1;
              restart <= 1'b1;
              state   <= HUNT;
              advance   <= 1'b1;
              candidate <= shortest;
            end else begin
              // The taps stand at 0 after the sweep, an end of the line, so
              // every pair is reloaded to 64 before it walks to its centre.
              for (int p = 0; p < 3; p++) begin
                target[p]     <= centre[p];
                eye_width[p] <= width[p];
                range_end[p]  <= reach[p];
              end
              go      <= 1'b1;
              go_load <= 3'b111;
            end
          end else if (!movers_busy) begin
            // The first header after the moves may have passed the pins while
            // the taps were moving, so its frame is left out as well.
            if (header_seen) settle <= 1'b1;
            if (settle && frame_end) begin
              state      <= DONE;
              no_frame   <= 1'b0;
              trainings  <= trainings + 1'b1;
              next_start <= '0;
              min_steps  <= 4'(MIN_STEPS);
              lap_best   <= '0;
              lap_last   <= 1'b0;
              lap_framed <= 1'b0;
              // a run accepted below the minimum after a lap keeps its flag
              if (shortest >= 4'(MIN_STEPS)) narrow <= 1'b0;
            end
          end
        end

        DONE: begin
          if (!framed) begin
            state       <= HUNT;
            hunt_cycles <= '0;
            next_start  <= '0;
          end
        end

        default: begin
          if (!manual) begin
            if (framed) state <= DONE;
            else        state <= HUNT;
            hunt_cycles <= '0;
            next_start  <= '0;
          end else begin
            // new manual taps drop the lock, and the framing stays off until
            // the taps have reached them
            for (int p = 0; p < 3; p++) target[p] <= manual_tap[p];
            if (retrain || manual_change || moving != 3'b000) restart <= 1'b1;
          end
        end
      endcase
    end
  end

  assign taps_reg = {trainings, 1'b0, state, 1'b0, tap[2], 1'b0, tap[1], 1'b0, tap[0]};
  assign eyes_reg = {2'b00, narrow, no_frame, 1'b0, range_end[2], range_end[1], range_end[0],
                     eye_width[2], 2'b00, eye_width[1], 2'b00, eye_width[0], 2'b00};

endmodule
