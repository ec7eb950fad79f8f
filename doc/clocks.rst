Clock and reset plan
====================

Clocks
------

============= ========== =============================== =================================================
Clock         Frequency  Source                          Contents
============= ========== =============================== =================================================
``ref``       40 MHz     ``ref_clk`` pin, PLL input      input of the core PLL only
``core``      80 MHz     core PLL CLKOS                  all event processing, register bus, counters
``bx``        40 MHz     core PLL CLKOS2                 one toggle that marks the reference edges
``tx_eclk``   240 MHz    core PLL CLKOP, ECLKSYNCB       ODDRX2F of both output links
``tx``        120 MHz    CLKDIVF (DIV 2.0) of tx_eclk    transmit gearbox, frame buffer read
``rx0..rx5``  240 MHz    forwarded clock pins (PCLKT)    DELAYF, IDDRX1F, word packing, FIFO write
``hram``      100 MHz    HyperRAM PLL CLKOP, from core   HyperRAM pin drive
``hram90``    100 MHz    HyperRAM PLL CLKOS, 90 degrees  HyperRAM CK and CK#
``rwds``      100 MHz    HyperRAM RWDS pin (PCLKT0_0),   read capture flip-flops and strobe FIFO write
                         bursts only
============= ========== =============================== =================================================

The core PLL runs its VCO at 480 MHz: CLKI_DIV 1, feedback from CLKOP with
CLKFB_DIV 6, CLKOP_DIV 2 (240 MHz), CLKOS_DIV 6 (80 MHz) and CLKOS2_DIV 12
(40 MHz). Each CPHASE is its DIV less one, which puts every output edge on a
reference edge where their periods meet. The core clock and
the transmit edge clock come from one VCO, so their edges keep a fixed relation
and the core period is exactly three edge-clock periods. The HyperRAM PLL takes
the core clock with CLKI_DIV 4 and CLKFB_DIV 5, feedback from CLKOP and
CLKOP_DIV 6, which puts its VCO at 600 MHz, clear of the 400 MHz minimum.
The HyperRAM PLL must sit at EHXPLL_UL (X1/Y4), next to bank 0. nextpnr
ignores an LPF ``LOCATE COMP`` on the PLL and picks EHXPLL_UR, but a ``BEL``
attribute of ``"X1/Y4/EHXPLL_UL"`` on the instance binds it
(``runs/hram_clocking.md``).

HyperRAM clocks
~~~~~~~~~~~~~~~

``hram`` and ``hram90`` come from the HyperRAM PLL and reach their DCCs by
dedicated wires. RWDS enters on PCLKT0_0, whose pad reaches the primary clock
tree by its own path (``JPADDI``, ``JINCK``, ``G_JPCLKT00``, 0.25 ns routed to
the DCC). A DELAYG output has no such path. Through a DELAYG the strobe went
through fabric wires into a CIB clock entry (1.06 ns routed), which would
change with every placement, and nextpnr lost its 100 MHz constraint there. So
the strobe has no delay element, and the DQ inputs pass a DELAYF each.

A DQ pin cannot capture with IDDRX1F either. Its IOLOGIC has one clock, which
the ODDRX1F of the write data takes (nextpnr: "IOLOGIC has conflicting clocks
'hram_clk' and 'rwds_clk'"). The read data are therefore captured in fabric
flip-flops beside the pins, one on each RWDS edge. The budget is in
:doc:`interface` "HyperRAM timing".

Receive capture at 240 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give each input link a 120 MHz domain, which is the rate of
its 12-bit words. Capturing with X2 gearing (IDDRX2F) would need an edge clock
and a CLKDIVF for every link, so six receive domains and the transmitter would
need seven CLKDIVF. The device has four, two on each side. With X1 gearing the
IDDRX1F runs on the forwarded 240 MHz clock as its system clock and gives two
bits per pair per cycle. Four cycles make a 24-bit word of eight bits per pair,
which the FIFO takes at 60 MHz, against 80 MHz on the read side. The link
format and its word rate do not change, only the capture clock does. The cost is
that the capture logic must close at 240 MHz, so its registers are kept to the
IDDRX1F outputs, a two-bit shift and the FIFO write.

Input link timing
~~~~~~~~~~~~~~~~~

The source puts the edges of the forwarded clock in the middle of its bits.
In the device the clock goes from its PCLKT pin through the primary clock
network to the IDDRX1F, while each data pair goes through its input buffer and
DELAYF. The core trains the DELAYF of every pair to the middle of its eye (see
:doc:`spec` "Input delay training"), so the budget below only has to show that
a trained tap exists and what margin is left around it.

nextpnr 0.11 treats the global network as ideal and prints no clock arrival
times. The routed log of the full design (seed 3) gives the paths from the
IOLOGIC onwards (RXDATA0 clock to output 0.50 ns) but not the insertion delay,
so that figure is assumed, like every figure marked so below.

=============================================== ================== ==========
Item                                            Value              Source
=============================================== ================== ==========
bit period                                      2.083 ns           480 Mb/s
clock edge at the pins                          middle of the bit  link format
source skew, data pair against clock            +/-0.15 ns         assumed
board skew, data pair against clock             +/-0.10 ns         assumed
data pin to DELAYF input (tap 0)                0.6 ns             assumed
clock pin to IDDRX1F, primary network           3.0 to 4.2 ns      assumed
DELAYF range, 128 taps of 25 ps                 0 to 3.175 ns      assumed
IDDRX1F setup and hold window                   0.25 ns            assumed
clock against data jitter, peak to peak         0.20 ns            assumed
insertion delay drift while locked              0.30 ns            assumed
training step, 12 taps                          0.30 ns            design
=============================================== ================== ==========

At tap 0 the clock edge reaches the sampler 2.4 to 3.6 ns (insertion delay less
the data buffer) after the data that it was centred on. A pair is centred when
its DELAYF adds that amount modulo one bit, 0.32 to 1.52 ns. That spread of
1.2 ns is more than half a bit before the skews are counted, which is why a
fixed tap cannot serve every board and temperature. The DELAYF range of 3.175 ns
is longer than a bit, so a centre always lies within it, and for offsets under
1.09 ns there are two.

The eye at the sampler is the bit less the setup and hold window and the
jitter, 2.083 - 0.25 - 0.20 = 1.63 ns (65 taps). The static skews move each
pair's eye but do not narrow it, since every pair is trained on its own.
Training places the tap within half a step (0.15 ns) of the middle of the
measured eye, which leaves 1.63 / 2 - 0.15 = 0.67 ns on each side. The drift
while locked takes 0.30 ns of it, and 0.37 ns remains. Pair 2 can pass one step
between two eyes, which moves its tap by up to half a step more and leaves
0.52 ns, or 0.22 ns after drift.

The framing search needs a start tap at which all three pairs sample the same
bit. With start taps 16 taps (0.40 ns) apart, the eyes of the pairs must
overlap by 0.40 ns, so the pairs of a link may be skewed by up to
1.63 - 0.40 = 1.23 ns at the sampler. The assumed source and board skews give
at most 0.50 ns between two pairs.

An eye cut by the end of the swept range (tap 0 or 120) gives no middle to aim
at, so its margin comes from the rule that every run has at least five passing
steps. The tap then keeps 2 x 12 = 24 taps (0.60 ns) to the outer passing steps,
which lie inside the eye, and 0.30 ns remains after drift. Where the outer step
on the open side is a pass of pair 2 between two eyes, that side keeps only
12 taps (0.30 ns), and nothing after drift.

A full eye of 65 taps always holds five steps, so a single pair always finds a
run of five at some start tap. Three skewed pairs need it at the same start tap.
``tb/unit/rx/eye_runs.py`` works every offset of the eye over one bit, in
steps of 0.1 tap, with the outer pairs 0 to 0.5 ns apart. With the pairs up to
0.125 ns apart some start tap always gave runs of five steps, and the worst tap
was 0.60 ns from its eye edge. At 0.25 ns apart 44 of the 834 offsets found
none, and at 0.5 ns 144. The link then accepts the best run of the lap (see
:doc:`spec` "No eye"), which was four steps in every case, with the tap at least
0.49 ns from the eye edge before drift, and its narrow-eye flag stays set.

Primary clocks
~~~~~~~~~~~~~~

Every clock above is on a primary clock net. That is thirteen nets (six
receive, core, bx, tx, tx_eclk through the edge clock, hram, hram90 and rwds),
against 16 primary clocks per quadrant. In the test design the three HyperRAM clocks took DCCs at X67/Y0 and
global networks 0 to 2. Two PLLs of four are used, one CLKDIVF of four and one
ECLKSYNCB of eight.

Crossings
---------

No two of these clocks trace back to one net in nextpnr (PLL outputs, CLKDIVF
outputs and pins all stop the trace), so none of the crossings is timed by the
tool. The routed log prints the largest delay for each clock pair, and
``scripts/check_crossings.py`` compares it with the budget in
``constraints/crossings.tsv``. A crossing over its budget, missing from the log
or missing from the table fails the run.

====================== ================================================ ==================================
Crossing               Synchronizer                                     Budget and reason
====================== ================================================ ==================================
rx *n* to core         8-word FIFO, Gray pointers, two flip-flops       16.7 ns, one word period of the
                       on the read side, no full flag                   writer, so a pointer bit is never
                                                                        seen a word late
core to rx *n*         rx reset request, two flip-flops                 12.5 ns, one core period
core to rx *n*         DELAYF MOVE, LOADN and DIRECTION, straight from  12.5 ns, one core period, as
                       core flip-flops, no synchronizer (the delay      DIRECTION is steady for a cycle
                       line has no clock)                               on each side of MOVE
core to tx             frame-start toggle sampled by the tx edge        4.17 ns less clock skew, the
                       4.17 ns after its launch edge                    distance between the two edges
core to tx             divider-phase toggle, launched on the falling    2.08 ns, half an edge-clock period
                       core edge                                        on each side of a sample
core to tx             frame buffer (dual-clock EBR), written at least  12.5 ns, not critical
                       20 core cycles before it is read
tx to core             phase-found status, two flip-flops               12.5 ns
bx to core             reference-edge toggle, falling-edge sample       6.25 ns, toggle edge to sample
core to hram           reset request and idle controls, two flip-flops  10 ns
core to tx             tx reset request, copied by a core flip-flop     8.33 ns, one tx period
                       next to the transmit pins, then two flip-flops
pins to core           ``spi_*`` and ``reset_n``, two flip-flops        not timed, asynchronous inputs
rwds to hram           strobe FIFO, Gray pointers                       10 ns, one RWDS period
hram to rwds           strobe capture enable, ``previous`` and the      10 ns, the enable must settle
                       asynchronous clear of the strobe write pointer,  before the first data edge, which
                       changed only while RWDS is low                   comes at least one CK period later
hram to hram90         CK enable, launched on the falling hram edge     7.5 ns, falling hram edge to the
                                                                        next hram90 edge
core to hram           capture buffer (dual-clock EBR), rows written    12.5 ns, not critical
                       at least 2 core cycles before the commit
core to hram           committed-record count (Gray, 5 bits), two       12.5 ns, one core period
                       flip-flops
hram to core           returned-record count (Gray, 5 bits, launched    10 ns, one hram period
                       from a flip-flop), two flip-flops
core to hram           window and tuning request (Gray count with held  10 ns
                       address, tap and previous, held four core
                       cycles), two flip-flops
hram to core           window answer (Gray count with held tag, words   10 ns
                       and status) and memory ready, two flip-flops
====================== ================================================ ==================================

The divider-phase toggle has 2.08 ns between each sample and each toggle edge
only when the core and tx clock trees arrive together. Skew between them comes
out of that margin on one side. After routing, ``scripts/clock_skew.py`` adds
up the routed delays of the core and tx clock nets from the PLL to the clock
pins of every launching and capturing flop of the two toggles, and
``check_crossings.py --skew`` takes the worst skew off both budgets. Where no
skew file is given, an assumed 1.0 ns stays in the frame-start budget and the
check says so. On a re-route of the seed-3 placement of run 52 the tx tree came
0.25 ns later than the core tree (``runs/release_checks.md``), which is
nextpnr's delay model of the global networks, not a measurement on a device.
The toggle and its sampler are bound to neighbouring logic tiles by the
transmit pins (:doc:`floorplan`). Placed freely they took 1.63 and 3.96 ns in
the two routed full-size runs 52 and 53. Bound, they took 1.06 ns on three
seeds of the transmit side out of context and on seed 3 of the full design
before the spy unit was added (``runs/ooc_tx.md``).

nextpnr reports the DELAYF controls as a core to rx *n* path, because the
DELAYF shares its IOLOGIC with the IDDRX1F. Out of context they came to 4.05 ns.
The pulse rules need the routed skew between DIRECTION or LOADN and MOVE of one
DELAYF to stay under one core period. That skew cannot exceed the larger of the
two delays, and both are among the paths of the core to rx *n* pair, so the
12.5 ns budget of that pair bounds it. The same pair carries the rx reset
request, which is the only other core to rx *n* path, since the FIFO has no
full flag and its read pointer stays in the core. The clock-activity detector
counts FIFO words in the core and crosses nothing.

The frame-start toggle is a path inside related clocks that nextpnr cannot
relate, so its budget stands in for a timing constraint. The testbench asserts
that every frame starts on the same transmit cycle after the core launch edge
(``tx_phase``).

Resets
------

The ``reset_n`` pin resets every domain at once. Each domain releases its own
reset through its own synchronizer (asynchronous assertion, two flip-flops for
release) once the PLL that feeds it is locked. The core releases first, then
the transmit domain a few cycles of its own clock later, and each receive
domain as soon as its forwarded clock runs. The HyperRAM PLL is held in
reset until the core PLL locks, so the HyperRAM domain releases a lock time
of that PLL after the core.

=============== ==================== ================================================
Reset           Domain               Source
=============== ==================== ================================================
core            core                 pin, core PLL lock
pipeline        core                 core reset, CONTROL pipeline reset, timeline set
link *n*        core side of link n  core reset, CONTROL rx reset *n*
rx *n*          rx *n*               pin, CONTROL rx reset *n* (synchronized)
tx              tx, tx_eclk          pin, core PLL lock, CONTROL tx reset
hram            hram, rwds           pin, HyperRAM PLL lock, CONTROL hram reset
                                     (synchronized), and held until the memory is
                                     configured
=============== ==================== ================================================

What a reset of each domain alone does is in :doc:`spec` "Resets".

Inside the core the resets are spread by register copies, so that no single
flop drives loads across the die. The core synchronizer's last stage has
thirteen copies: the core, each merger, the spy, three for the host (its
register bus and counters, its global registers and reset pulses, its SPI
port) and one for each link's host registers. The pipeline reset is a
register of its terms, ``pipe_rst_src``, and one plain register of that for
the core, each link's slot buffer and tagger, the broadcast and each merger,
and nine for each engine slice, one for each of its parts (window delay line
and event numbering, inner port, outer port, store and producer, each half
of the tested bank, pair finder, calculators, seed buffer). The jump hold enters ``pipe_rst_src`` from its next value,
and the CONTROL request from the host's copy of its pulse started a cycle
ahead (``pipe_reset_ahead``), so the copies follow both in the same cycle as
a single register of the terms would; only the core reset reaches them one
cycle later. Checks under ``L1TT_SIM`` hold ``pipe_rst`` to its terms and the
early pulse to the pulse. ``flow/kept_copies.ys`` counts the copies by name
after synthesis.

Every reset register powers up asserted, the synchronizers' stages and the
core's pipeline, link and transmit reset registers with all their copies, so
no unit runs on its power-up state before its first reset. A reset must also
leave nothing of the state before it. The crossbar ports read word 0 of a
queue RAM for every queue that they do not grant, so they write it during
every reset with the broadcast's copy, which the broadcast clears in the
reset. The broadcast's reset register takes the early core reset as well, a
cycle ahead of the other copies, so that its cleared copy reaches the ports
within the two cycles that a short core reset lasts there. A check under
``L1TT_SIM`` holds word 0 at zero outside the reset.

A synchronous reset acts only from the first edge, so that edge still works
on the power-up state of every flop without a power-up value. The tables have
no reset and keep whatever is written into them, so each tagger's and engine
slice's table write strobe (``table_valid``) powers up low. The HyperRAM
domain's ready flag powers up low as well, because the core samples it while
that domain's PLL may not yet run, and so do its pin flops and the pin
controls they take at the first edges, which start as after the hram reset
(CS# high, CK held, RESET# low, DQ and RWDS not driven). The ODDRX1F that
drives CS# has no power-up value in the RTL, so CS# may be low until the
first hram edge, while RESET# is low. The other memories can take a write from
the power-up state in the first cycles, and every one of them is rewritten
in the reset or is read only through a count or flag that the reset clears:
the port queues and engine stores, the slot buffers, the receive rings and
FIFOs, the counter bank, the frame buffers and the spy's capture buffer.
