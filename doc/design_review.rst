Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Only faults that a case could
show were kept. A second review of the plan added cases R17 to R21. The plan
changed after that (timeline arming, frame start at cycle 128, untested outer
copies, three inner banks, the divider toggle, the HyperRAM strobe rules), and
the changed plan was reviewed the same way, which gave R22 to R40. Rows R41
to R53 cover the spy capture and HyperRAM controller, rows R54 to R61 the
input delay training, rows R62 to R67 the shared port queues and rows R68
to R72 the timeline copies and register trees of release 1.1, and rows R73 to
R79 the thirteenth engine, each reviewed from the specification. Each row gives the failing case, its severity, the
fix and the test or run that covers it. Test names are those of
``tb/run_tests.sh`` and of the model's unit tests. :doc:`test_plan` says which
of them run today.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A Gray pointer bit routed in 18 ns against a 16.7 ns word interval passes,
       because nextpnr does not relate the rx, core, tx and hram clocks and only
       prints a largest delay per pair.
     - serious
     - Budget per crossing in ``constraints/crossings.tsv``, checked against the
       routed log. A crossing over budget, missing from the log or missing from
       the table fails.
     - ``scripts/check_crossings.py`` on every routed run, seen failing on a
       doctored log
   * - R2
     - CLKDIVF starts on either 240 MHz edge, so a tx edge can coincide with the
       core edge that launches the frame start.
     - serious
     - The tx domain checks the divider phase against a core toggle and slips
       it with ALIGNWD.
     - ``tx_phase`` (divider started in both phases)
   * - R3
     - A table swap at one event boundary pairs old port masks with new bend and
       inverse dr tables for the events in flight.
     - serious
     - Every event carries its bank from release. A commit reads busy for four
       event periods.
     - ``commit_full``
   * - R4
     - At full occupancy the engine tables are read on both ports every cycle, so
       a register write would steal a lookup.
     - moderate
     - Every table has a write port of its own.
     - ``table_writes``
   * - R5
     - A 42-bit copy does not fit the 36-bit EBR port, and one read per cycle
       cannot feed a four-test walk.
     - serious
     - Inner copies live in the engine, each outer copy is tested against all
       inner copies at once, two pairs drain per cycle.
     - ``full_occupancy``, model tests
   * - R6
     - Six engines produce up to 12 seeds per cycle and a merger reading one per
       cycle falls behind, so seeds land in other events' frames.
     - serious
     - A per-event buffer of 11 seeds per engine, a per-event merger of 11
       seeds, leftovers counted.
     - ``seed_overflow``, ``full_occupancy``
   * - R7
     - The plan's latency table ended the frame at cycle 144 instead of 128.
     - moderate
     - Schedule rewritten. The frame now starts at cycle 128 and ends at 160 plus
       the serializer delay, 80 BX in all.
     - ``latency`` asserts the offset of every frame
   * - R8
     - A link silent from event 1000 releases its old frames 968 to 999 again
       when the 12-bit event number wraps.
     - serious
     - Valid flags cleared at release and at a new header. Release needs lock.
     - ``silent_link``
   * - R9
     - Moving the read offset from 48 to 44 BX during traffic puts three events
       into a two-event store.
     - serious
     - The offset is taken only by the timeline-set command, which also resets
       the pipeline.
     - ``offset_write``
   * - R10
     - After a pipeline reset the next frames belong to emptied events, and a
       timeline reset with the pipeline is never set again.
     - serious
     - The timeline is outside the pipeline reset. Frames of events released
       before the reset ended are idle.
     - ``pipeline_reset``
   * - R11
     - A link whose clock stops keeps status 00 because its FIFO just runs empty.
     - moderate
     - Header timeout and a clock-activity detector.
     - ``clock_stop``
   * - R12
     - A link in counter test frames sends CRC-good frames that decode as stubs.
     - moderate
     - Only data frames are released.
     - ``test_frames``
   * - R13
     - At 10 MHz SCK only about 3 core cycles remain between address and read
       data.
     - serious
     - 16 dummy SCK cycles before read data.
     - host unit test (SPI reads at 10 MHz), all top-level tests read over SPI
   * - R14
     - No fixed PLL phase can sample HyperRAM read data at 100 MHz (window about
       0 ns with the assumed part figures).
     - serious
     - RWDS clocks the DQ capture, with a strobe-domain FIFO.
     - not built yet (see :doc:`test_plan`)
   * - R15
     - Six 8-deep queues of 43-bit copies per port take about 9,500 LUT sites, so
       the crossbar exceeds its estimate.
     - serious for that line
     - Queue depth from the model's truncation figures, utilization reported as
       measured.
     - model rate report, out-of-context engine run, full-size run
   * - R16
     - A flipped bit in event N's header overwrote the pending good frame N-1.
     - moderate
     - Once locked, frames are written at the expected event number.
     - ``header_error``
   * - R17
     - The divider-phase sample was taken on the toggle's own transition, so the
       chosen phase depended on untimed clock-tree skew.
     - serious
     - The toggle is launched on the falling core edge, which leaves 2.08 ns on
       each side of every sample. The path is budgeted as a crossing.
     - ``tx_phase``, crossing check
   * - R18
     - Output time moved by up to 24 BX depending on which link locked first.
     - serious
     - Per-link arrival offsets are subtracted when the timeline is set, and the
       output stays idle until the host arms the timeline.
     - ``lock_order``, ``reset_pin``
   * - R19
     - 20 outer copies with three hits each need 40 steps, the window has 32,
       and the last four outer copies were lost without being counted.
     - serious
     - Outer copies never read are counted as untested and set the pair
       truncation flag. The limit is stated as 32 steps.
     - model unit test of the finder, ``full_occupancy``
   * - R20
     - With two inner banks, event n+2 overwrote inner copies that the
       calculators of event n still read.
     - serious
     - Three banks of inner copies in LUT RAM.
     - ``full_occupancy`` (heavy pair load against the model)
   * - R21
     - RWDS edges during the command phase and the extra word of the previous
       read enter the strobe FIFO as data.
     - serious
     - Rule in :doc:`spec` "Spy capture and HyperRAM": the strobe FIFO is
       cleared before each read, written only after the latency count, and the
       first word of a burst is dropped.
     - not built yet, in :doc:`test_plan`
   * - R22
     - One bit error anywhere in a frame made the next clean frame disagree with the last good number plus one, so the lock dropped and about seven events were lost.
     - serious
     - The expected event number advances every 16 slots whether the header was good or not.
     - ``header_error``, rx unit bench (CRC, event and sync errors each cost one event)
   * - R23
     - A timeline set could put phase 0 on either core-cycle parity, so the frame-start toggle could launch on an edge that coincides with a tx edge.
     - serious
     - Phase 0 keeps the parity of the reference edges, marked by a 40 MHz PLL output, and a load is rounded to it.
     - ``tx_phase``, ``reset_pin``, ``offset_write``
   * - R24
     - Between a timeline-set command and the load, an event could be released twice, six cycles apart, into overlapping port windows and one frame buffer bank.
     - moderate
     - The pipeline stays in reset until the first phase 0 after the load.
     - ``offset_write``, ``lock_order``
   * - R25
     - One-bit counter increments could not count bulk drops, such as 48 queued copies dropped at window close.
     - moderate
     - Every increment is 8 bits wide.
     - ``full_occupancy`` (all counters equal the model's sums)
   * - R26
     - 155 counters of 48 bits in registers need about 12,000 LUTs against 3,000.
     - moderate
     - Block RAM counters with pre-counters and a sweep. Measured in the full design and listed where still over.
     - host unit bench, full-size run
   * - R27
     - Skew between the core and tx clock trees comes out of the 2.08 ns divider-phase margin, and only the largest delay is checked.
     - moderate
     - Budget written with the skew. Skew is not measured today.
     - listed in the README
   * - R28
     - A stub carrying the sync pattern in every event could hold the framing search, and acquisition had no exit after a false CRC pass.
     - moderate
     - The search tries each bit position in turn and moves on after a bad CRC, and any bad header before lock restarts it.
     - rx unit bench
   * - R29
     - Raw RWDS clocking the IDDRX1F samples on the data transition, and RWDS was missing from the clock and crossing plans.
     - moderate
     - RWDS through a quarter-period DELAYG, added to both plans.
     - not built yet
   * - R30
     - The spec referred to RTL notes that did not exist, so several margins could not be checked.
     - moderate
     - RTL notes section with the cycles as built.
     - review of the spec
   * - R31
     - The stated reason for three inner banks was wrong.
     - minor
     - Reason restated from the cycles as built.
     - ``full_occupancy``
   * - R32
     - A link with no clock keeps its receive domain in reset, so its registers could never be read.
     - minor
     - Link registers are refused only during the 16-cycle core-side reset.
     - ``clock_stop``, ``rx_reset_N``
   * - R33
     - READ_OFFSET had no lower bound.
     - minor
     - Bound stated: read offset less arrival offset at least 18 BX.
     - none
   * - R34
     - The clock-stop status could take about three event periods.
     - minor
     - Detector shortened to 24 cycles, status within 60 cycles.
     - ``clock_stop``
   * - R35
     - The crossing table missed several crossings.
     - minor
     - Table completed, the check fails on a crossing it does not list.
     - crossing check
   * - R36
     - Saturating counters had no way to restart.
     - minor
     - Counter clear command.
     - host unit bench
   * - R37
     - MISO after the falling edge left the host about 6 ns of setup at 10 MHz.
     - minor
     - MISO changes after the rising edge as seen in the core.
     - host unit bench
   * - R38
     - Outcomes were missing for a commit at a flip's own phase 0, a commit during a reset, and several CONTROL bits at once.
     - minor
     - Outcomes added to the interface.
     - ``commit_full``, host unit bench
   * - R39
     - A source that restarts its event numbering never matches again.
     - minor
     - Stated as a limit: it gives status 11 until the next timeline set.
     - none
   * - R40
     - The HyperRAM PLL VCO sat at its 400 MHz minimum, and irq_n had no mask.
     - minor
     - VCO at 600 MHz, IRQ_MASK register.
     - synthesis, host unit bench
   * - R41
     - With ``HRAM_TUNING.previous`` set, each rising RWDS edge samples the byte before its own, so a word is complete only one edge later than the rule assumed. A window read returned {junk, w0} and every record CRC failed at the default tap.
     - serious
     - Rising-edge writes of the falling-edge byte before last and the last rising-edge byte, two writes dropped and four words fetched with ``previous`` set, three and one otherwise. Model-checked over two reads.
     - ``hram_readback``, spy unit bench at tap 127 with ``previous`` and at tap 0 without
   * - R42
     - An hram reset cleared the returned count at the controller only. The core read the jump as completed bursts, credited records never written and let the controller write stale areas again. A core reset did the same from the other side.
     - serious
     - The returned count has no hram reset. The core waits four cycles after the domain leaves ready and takes its counts back to the returned count, the controller ignores the committed count until its start-up has ended, and every core reset also resets the hram domain. Model-checked with an hram reset at any point.
     - ``hram_reset``
   * - R43
     - A window word fetched before a run or a tuning write was returned after it, with the memory contents from before the run.
     - moderate
     - A start, an address write, a tuning write and an hram reset discard the fetched word, and fetches run only while the spy is stopped.
     - ``spy_window_running``, spy unit bench (tuning write then read-back)
   * - R44
     - CS# rose 2.5 ns after the last CK fall of a read, before the memory's last RWDS fall, so RWDS could be released high and float while the capture enable changed.
     - moderate
     - CS# stays low one more cycle after the last read clock, and RWDS has a pull-down.
     - ``hram_readback``
   * - R45
     - The strobe domain released its reset through flip-flops on RWDS, which runs only during reads, so the release could swallow the first write of the first read.
     - moderate
     - The strobe write pointer is cleared asynchronously by the hram reset and has power-up values.
     - spy unit bench (first read after start-up)
   * - R46
     - The claim that some DQ tap always works needs tDSS and tDSH of at most 0.68 ns. A public 100 MHz part gives 0.8 ns, which leaves no good tap for some clock tree delays.
     - moderate
     - None yet. An edge-swap capture option would cover the whole bit and is not built. Listed as a limit.
     - none
   * - R47
     - The header was written and the record committed in the same cycle, so the controller could read the header row before it was written.
     - minor
     - The committed count moves in cycle 132, two cycles after the header row is in the block RAM.
     - ``spy_records``
   * - R48
     - With sampling and ``stop_on_error``, a bad event three events after a sampled one is excluded, and counter 245, which marks a fault, counted it.
     - minor
     - Exclusions are counted in counter 249 and the loss is stated.
     - ``spy_records``
   * - R49
     - The ``last`` flag after a late stop command and the wrap of ``sequence`` were not defined.
     - minor
     - Both defined in the specification.
     - ``spy_records``
   * - R50
     - The outcomes of start and stop in one write, of a stop while stopped and the register values after an hram reset were missing. The tap found at bring-up would be lost at an hram reset.
     - minor
     - Rows added to the interface. The registers stay in the core and the tap is sent again once the memory is configured.
     - ``hram_reset``
   * - R51
     - The CR0 text said legacy wrap off while 0x8FFC sets bit 2, and the merger tap cycles were given as 93 to 106 against 93 to 104.
     - minor
     - Text corrected.
     - none
   * - R52
     - The latency count was taken from the end of the command, one clock later than the HyperRAM model and other controllers count it from the third command clock. Every write would land one word late if the part counts the other way.
     - moderate
     - The first data clock is the eighth after the third command clock, as the model counts it. The count is a controller parameter to be checked against the fitted part's data sheet.
     - spy unit bench against the HyperRAM model
   * - R53
     - Stepping the DQ delays to a new tap was given as at most 128 hram cycles, but each tap needs a MOVE pulse of two cycles, up to 254 cycles for 127 taps.
     - minor
     - Figure corrected to 254 cycles (2.54 us). A window read after a tuning write may be refused with 0x02.
     - spy unit bench (tap 127 to 0)
   * - R54
     - A pair whose eye spans taps 95 to 160 is framed at start tap 112. Its run is steps 8 to 10, cut by the end of the range, and was accepted, so the tap went to 108, 13 taps (0.33 ns) from the eye edge and 0.03 ns after drift. After every lock loss the link framed at 108 again and chose the same tap.
     - serious
     - Every run needs five steps, also at a range end, or the link goes on to the next start tap. After a whole lap of the start list without one, the best run of the lap is accepted and the narrow-eye flag stays set. A framing tap midway between two steps takes the upper one. Not done: a per-pair bit slip and a retrain on a rising CRC error count. The five-step rule already keeps 0.30 ns after drift, CRC errors are counted per link, and a retrain is one register write.
     - ``train_ends``, ``train_narrow``, rx unit bench (narrow eye, and a 45-tap eye taken after a lap with its flag kept). ``tb/unit/rx/eye_runs.py`` for the margin over every offset.
   * - R55
     - Each step was judged on one header. Pair 2 sampled one bit late passes any header whose four known bits and the bit before them are equal (event 0x104), so a step between two eyes could pass and pull the tap 0.19 ns off the centre. One bad header split a run.
     - moderate
     - A step passes only on two headers in a row. Pair 2 one bit off cannot pass two consecutive event numbers, except across 0xFFF to 0x000. A split run is held to the five-step rule like any other. The budget carries the half step that a pass of pair 2 between two eyes can add. Failed steps inside a run are not judged again, since a hole only shortens the run.
     - ``train_skew`` (200 ps of jitter on every pair), rx unit bench (400 ps of random bits in every bit)
   * - R56
     - The documents said that a link whose clock stopped keeps its receive domain in reset, and listed a clock-activity toggle among the crossings. Held like that, the word-based detector would never see the clock come back, and the core's read pointer would face a write pointer cleared to 0.
     - moderate
     - The RTL never held that reset, and the documents now say so. A clock stop resets nothing, the detector counts FIFO words in the core, and the read side of the FIFO follows the synchronized write pointer while either side is in reset. The toggle row was removed from the crossing table.
     - ``clock_stop``, ``rx_reset_N``, ``train_rejoin``, rx unit bench (clock stopped in three phases, rejoin with new skews)
   * - R57
     - The DELAYF controls have three requesters (training, manual taps, link reset) and no stated outcome where they meet. Manual taps written while locked walked 80 taps with frames still released, and LINK_EYES bit 29 was described more narrowly than it was set.
     - moderate
     - Outcomes added to "Where requests meet". Manual taps that differ from the held ones drop the lock first (one lock loss) and hold the framing off until the taps arrive. Manual mode wins over a retrain in the same write. LINK_TRAIN_CTRL keeps its value through a link reset and its retrain bit is sampled during the reset. The LINK_EYES text gives both causes of bit 29 and what clears each field.
     - ``train_retrain``, rx unit bench (manual taps equal to the trained ones keep the lock, a link reset in manual mode)
   * - R58
     - The vendor DELAYF model ignores MOVE while CFLAG is set, so after a manual tap of 127 the tap stays at 127 while LINK_TAPS shows later values. It also applies the DIRECTION of the previous MOVE, so the first move after a change of direction goes the old way.
     - minor
     - A DELAYF at tap 0 or 127 gets a LOADN before it moves. The lag after a change of direction is not corrected, because the silicon's behaviour is not known. It costs two taps (50 ps) per change and is listed as a limit until it is checked on hardware.
     - rx unit bench (manual tap 127 then 40 with the DELAYF model at 40, no MOVE at an end over the whole run)
   * - R59
     - The sweep's turn from 120 to 60 and the move from tap 0 to a centre take 128 and up to 216 cycles when walked, so the stated durations held only with a LOADN that the documents did not mention.
     - minor
     - Both start with a LOADN to 64 (the move to the centres now always does). The specification gives the cycle counts and the rejoin bound of 31 event periods after framing.
     - rx unit bench (DELAYF control rules), ``train_retrain`` (no code 00 within 18 events of a retrain)
   * - R60
     - Pairs of one link skewed by 1.8 ns share no start tap at which all three sample the same bit, so the link never frames and shows the no-frame flag, as a dead pair does.
     - minor
     - None in the training. The skew is beyond the 1.2 ns that the specification allows and the 0.5 ns of the budget. Manual taps now survive a link reset, so the host can run such a link on per-pair taps.
     - none
   * - R61
     - MOVE, LOADN and DIRECTION leave core flip-flops for a primitive without a clock, and the crossing list did not show that their skew was bounded.
     - minor
     - The core to rx *n* rows of ``constraints/crossings.tsv`` name them. Their skew cannot exceed the larger of their delays, which the crossing check holds to 12.5 ns with the rest of that clock pair.
     - ``scripts/check_crossings.py`` on every routed run, receive link out of context (``runs/ooc_rx.md``)
   * - R62
     - With the shared queues the copies of slot 15 arrive in steps 28 and 29, so at most three of them can be taken before the window ends, where six queues left 17 steps. A port fed by links of several tagger pairs then truncates copies that six queues would store: slot 15 of all six links into one port stores 3 of 6, and six links with four stubs each into one port truncated in 18.9% of events in a small simulation of the port rules.
     - serious
     - Not fixed, because it is the cost of the shared broadcast that lets the design route. The specification states the limit. With the default tables every port is fed by one tagger pair and the model truncates nothing. The rates record gives the loss for a mapping in which every link carries every layer.
     - model tests (shared queues: slot 15 of an odd link in step 29, copies left at the window end), ``runs/model_rates.md``
   * - R63
     - If the slot buffer kept entries of an event that was not released, a pipeline reset from phase 20 of event *E* to phase 3 of *E+1* would let the taggers read *E*'s stubs again in *E+1*, and after a timeline set the first event would read slot 15 of the last event before the command. The frames stay idle, but the port, pair and seed counters would count them.
     - moderate
     - Each buffer takes the event's live flag when slot 0 is released, from the record and the pipeline reset of the cycle before, and every pipeline reset clears it. A stub leaves only while the flag is set.
     - ``pipeline_reset`` compares the frames with the model, and ``pipeline_reset_counts`` the port, engine and merger counters after a reset from phase 17 or 20 of *E* to phase 0 or 3 of *E+1*
   * - R64
     - The source of the slot buffer's writes was not stated. Written from the link's release strobe, a link whose core side is reset during its release would leave entries of the previous event, which would then be sent as stubs of this one.
     - serious
     - Entry *s* is written in cycle ``s+3`` from the core timeline in every event, with the link's stub only where the link released one. Simulation builds check that a released stub's slot equals the entry written.
     - ``rx_reset_0`` to ``rx_reset_5`` against the model, the slot-buffer assertion under ``L1TT_SIM``
   * - R65
     - Slot 1 of an even link is written and read in the same cycle. A LUT RAM read then returns the old entry, which is slot 1 of the previous event.
     - minor
     - A bypass passes the release straight to the tagger in that cycle, and the specification says so.
     - every top-level test with data frames against the model
   * - R66
     - The model section said that every stage is emptied at each event boundary, which the slot buffers no longer are.
     - minor
     - Reworded: a slot buffer never reads an entry of another event.
     - none (wording)
   * - R67
     - The specification argued that a shared queue cannot overflow because it receives at most one copy a step. When other queues compete it is served only every second or third step: every slot of all six links into one port overflows queue 2 in step 11.
     - minor
     - The specification gives the case and its counts (31 stored, 59 truncated).
     - model tests (shared queues: depth 8 and depth 4 overflow, six links full)
   * - R68
     - With the units two cycles behind the timeline, the specification still said that a link with offset zero is released 48 BX after its header arrives; the load rule gives 98 cycles, 49 BX.
     - minor
     - Reworded: 49 BX, of 24 BX of spread, 15 BX of frame and 10 BX of lead. A timeline of the two copies simulated with 18 BX of read offset less arrival offset gave a lead of 8 or 9 cycles on both reference parities, so 18 BX is the right minimum.
     - ``latency``, receive-link bench (lead register 34, 3, 4 and 27 BX)
   * - R69
     - The "Where requests meet" row on a timeline set near a merger's ready cycle gave the boundary against the command and four cycles to the earliest phase 0; counted against the set pulse, a pulse at phase 24 or earlier drops the event and the earliest phase 0 after a later one is at phase 30.
     - minor
     - Reworded. The order holds: the increments land two cycles after phase 25, before any snapshot or clear a load can bring.
     - ``merger_counter_order`` (both branches since R70)
   * - R70
     - ``merger_counter_order`` arms at the frame phase less one. With the frame at phase 24 that drops the event, which the test now expects, but the counted branch (a set pulse at phase 25 or later with the load right after) is reached by no test, and the clear run passes without testing anything.
     - minor
     - The test now runs both branches, each with a snapshot and with a clear pending. For the counted branch link 1 lags 15 BX and 3.5 ns, so its frames complete at phase 26 and the pulse comes in the ready cycle. The read offset puts the phase 0 of the load at phase 30. Every run checks the mergers' sent and truncated counts against their engines' seeds, and a clear run checks what the clear dropped and that nothing is counted after it. With 15 BX alone the frames complete at phase 25, so the pulse comes at phase 24, which is run as the last pulse of the uncounted branch.
     - ``merger_counter_order`` (both branches, snapshot and clear, and a pulse at phase 24)
   * - R71
     - With the spy's request registered, an hram reset from the cycle after the request cycle to the cycle the access reaches the spy is refused by the spy: three cycles, where the interface said two.
     - minor
     - Reworded. The 64-cycle acknowledge bound counts from the spy's copy of the request, and the host's check allows 65 cycles after ``ext_req``.
     - none (no test drives an hram reset in those cycles)
   * - R72
     - The specification said that the newest record is held until the next decision; it is held until a decision accepts a capture or finds the run stopped, up to 16 events with sampling alone.
     - minor
     - Reworded.
     - ``spy_last_flag``, ``spy_pipe_reset``
   * - R73
     - With the thirteen-engine build the default, engine 12 had no layer pair: no layer-pair word set bits 24 or 25 and its window, inverse dr and cut tables were zero, so its ports, counters and seed buffer never saw a copy and no comparison with the model reached them. Merger 1's pointer at engine 12 also fell back to engine 6, which then led in 2 of 7 events.
     - serious
     - Engine 12's pair is chosen from the model's track losses and its tables are generated with the others ("Model" in :doc:`spec`, ``runs/model_rates.md``).
     - ``engine12_pair``, ``engine12_tables``, ``engine12_counters``, ``merger_seven``
   * - R74
     - The specification gave the multipliers and block RAMs of the thirteen-engine build but no LUT or COMB figure and no closure, although it is the default image. One engine with its ports adds about 3,400 COMB, about 4 points of fill.
     - serious
     - The fill is stated from the synthesized netlist (run 89: 59,082 LUT4, 63,285 COMB of 83,640, 75%) and closure is listed as open in the README until a full-size run meets every clock.
     - full-size runs of the thirteen-engine netlist (``runs/pnr_full.md``)
   * - R75
     - Five engines in the first DSP row put broadcast stages 2 and 4 and table-write row registers 1 and 2 across two DSP rows (about 90 columns and 24 rows, the span that took 7.7 ns before the stages were built per pair), and left 2 free EBR sites in row 22 for the spy's six by the HyperRAM pins.
     - moderate
     - The floorplan gives an engine beyond the even share to the last rows (4/4/5), so engine 12 joins engines 8 to 11 and every stage and row register serves one row. In run 89 (5/4/4) the broadcast copies took 68% more placed wire than in release 1.1.
     - ``make floorplan``, run 90
   * - R76
     - "Tagger and duplicator" said one copy of the last broadcast stage per engine row, where it is one per pair of engines.
     - minor
     - Reworded.
     - none (wording)
   * - R77
     - :doc:`floorplan` gave 158 block RAMs for the thirteen-engine netlist, leaving out the mergers' four PDPW16KD, and neither figure named its netlist.
     - minor
     - Both documents give 162 (158 DP16KD and 4 PDPW16KD) from the netlist of run 89.
     - none (wording)
   * - R78
     - "Setting ENGINES to 12 gives the image of release 1.1" no longer held, since the seed buffer write and the spy start decode changed after it.
     - minor
     - Reworded. Release 1.1 is the image of its own commit, and ``ENGINES = 12`` builds a twelve-engine design of today's sources.
     - ``make lint`` (both builds), ``tb/unit/top/run.sh`` (twelve-engine smoke)
   * - R79
     - The supported engine counts were neither stated nor checked. The counter map holds 14 engines, and at 15 engine 14's counter slots overlap the mergers'.
     - minor
     - The specification states at most 14, and ``l1tt_core`` stops at elaboration above it.
     - lint with ``-GENGINES=15`` stops on the check
