Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Only faults that a case could
show were kept. A second review of the plan added cases R17 to R21. Each row gives the failing case, its severity, the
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
     - ``lock_order``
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
