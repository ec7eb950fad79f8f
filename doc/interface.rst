Interface
=========

This is what can be seen at the pins and through the registers. Package pins
and banks are in :doc:`pins`.

Top-level ports
---------------

A differential port is named by its true (P) side. The complement pin is
implied by the I/O standard.

================= ===== ============ ========= ============================================
Port              Width I/O standard Direction Clock and use
================= ===== ============ ========= ============================================
``ref_clk``       1     LVDS         in        40 MHz reference, core PLL input
``rx_clk``        6     LVDS         in        forwarded clock of each input link, 240 MHz
``rx_data``       18    LVDS         in        pair *p* of link *n* is bit ``3n+p``, 480 Mb/s
``tx_clk``        2     LVDS         out       forwarded clock of each output link, 240 MHz
``tx_data``       8     LVDS         out       pair *p* of link *m* is bit ``4m+p``, 480 Mb/s
``hram_ck``       1     LVCMOS18     out       HyperRAM CK, 100 MHz
``hram_ck_n``     1     LVCMOS18     out       HyperRAM CK#
``hram_cs_n``     1     LVCMOS18     out       HyperRAM CS#
``hram_reset_n``  1     LVCMOS18     out       HyperRAM RESET#
``hram_rwds``     1     LVCMOS18     inout     HyperRAM RWDS
``hram_dq``       8     LVCMOS18     inout     HyperRAM DQ
``spi_sck``       1     LVCMOS33     in        host SPI clock, mode 0, up to 10 MHz
``spi_cs_n``      1     LVCMOS33     in        host SPI select
``spi_mosi``      1     LVCMOS33     in        host SPI data in
``spi_miso``      1     LVCMOS33     out       host SPI data out, high impedance while ``spi_cs_n`` is high
``irq_n``         1     LVCMOS33     out       interrupt, open drain, low while a link enabled in IRQ_MASK has a status other than 00
``reset_n``       1     LVCMOS33     in        board reset, asynchronous, active low
``status_led``    8     LVCMOS33     out       bits 5:0 link locked, 6 timeline set, 7 core PLL locked
================= ===== ============ ========= ============================================

RWDS has a pull-down (``PULLMODE=DOWN``), so that it rests low between the
bursts in which the memory drives it.

SPI host port
-------------

The host port is an SPI target in mode 0 (SCK idles low, data sampled on the
rising edge), most significant bit first, oversampled in the core. A transfer
starts when ``spi_cs_n`` falls. MISO changes after each falling SCK edge as the
core sees it, within 40 ns (two synchronizer flops and the output flop at
80 MHz). A mode 0 host samples on the next rising edge, 50 ns after the falling
one at 10 MHz, so the bit has been stable for at least 10 ns less the pad and
board delays. That margin is why SCK is limited to 10 MHz.

=========== ========================================================================
Transfer    Bits on MOSI, then on MISO
=========== ========================================================================
write       command ``0x02``, address (24), data (32), then 8 SCK with the status on MISO
spy write   a write to 0x300000 to 0x3FFFFF: command ``0x02``, address (24), data (32),
            16 turnaround SCK with MISO low, then 8 SCK with the status on MISO
read        command ``0x0B``, address (24), 16 dummy SCK, then data (32) and status (8) on MISO
=========== ========================================================================

Addresses are byte addresses of 32-bit registers (the two low bits are zero).
The write takes effect when its last data bit has been sampled. The read is
taken when the last address bit has been sampled, and the 16 dummy cycles
(1.6 us at 10 MHz) give every unit time to answer. A transfer cut short by
``spi_cs_n`` rising does nothing.

====== ===================================================================
Status Meaning
====== ===================================================================
0x00   done
0x01   refused, the unit is in reset
0x02   refused, busy (the table commit is busy, or a spy window read while the spy is not stopped)
0x03   no register at that address (reads return 0)
0x04   unknown command
====== ===================================================================

When several refusals apply, 0x03 takes precedence over 0x01, and 0x01 over
0x02. The spy space is the exception: while STATUS bit 8 is set, every access
from 0x300000 to 0x3FFFFF is refused with 0x01, also at an address with no
register. A refused access writes nothing, and a refused read returns zero. A
CONTROL write that asks for a commit while the commit is busy is refused as a
whole, with its other bits. Busy is taken in the request cycle, as STATUS
shows it. Writes to read-only registers are ignored with
status 0x00. After an unknown command every further MISO byte of the transfer
is 0x04. A write whose transfer is cut short during its status byte has
already taken effect.

The register bus handles one access at a time. We call the core cycle in
which the SPI target puts a request on the bus its request cycle. The host
registers the request together with every unit's reset state of that same
cycle, and the status of a write is decided one core cycle after the request
cycle from those registers. A refusal with 0x01 therefore follows the reset
state of the request cycle, and a reset that starts later does not undo an
accepted write. The write's status is returned two cycles after the request
cycle, and the register, control pulse or table write acts from the third
cycle (a table write reaches the tables two cycles after that, through the
core's register tree). The pipeline units see a CONTROL pipeline reset from
the fourth cycle after the request cycle to the nineteenth, one cycle later
than a commit acts, and the idle-frame rule of the specification counts in
those cycles. The status of a read is decided at the same point, and its data and
status are returned five cycles after the request cycle. STATUS and TIMELINE
show the values of the request cycle.

The status of a write is loaded onto MISO half an SCK period after the request
cycle, which is four core cycles at 10 MHz. An answer in the load cycle itself
is taken directly, so the status is in time down to an SCK high time of three
core cycles (37.5 ns). The read data are loaded 16.5 SCK periods after the
request cycle, 132 core cycles at 10 MHz, against five cycles for the host's
own registers and at most 69 for the spy space.

HyperRAM timing
---------------

The controller drives DQ, CS# and RWDS from ODDRX1F or output flip-flops on
``hram``, and CK and CK# from ODDRX1F on ``hram90``. Every CK edge therefore
comes 2.5 ns (a quarter period) after a DQ change. Read data come back
edge-aligned with RWDS, which is the capture clock (see :doc:`spec`, "Spy
capture and HyperRAM"). Figures marked *assumed* come from the part's public
description or from typical device data and are not measured. Routed figures
come from the test design in ``runs/hram_clocking.md``.

Write path
~~~~~~~~~~

==================================================== ========== ===================
Item                                                 ns         Source
==================================================== ========== ===================
DQ change to CK edge, ideal                          2.5        quarter period
memory setup tIS                                     -1.0       assumed
PLL phase error between CLKOP and CLKOS              -0.1       assumed
clock tree skew between hram and hram90 at the pins  -0.2       assumed
ODDRX1F clock-to-out mismatch                        -0.1       assumed
board skew, CK against DQ                            -0.1       assumed
**setup margin**                                     **1.0**
==================================================== ========== ===================

Hold is the same sum with tIH (1.0 ns, assumed) and gives the same 1.0 ns.
CS# falls one ``hram`` cycle before the first CK rising edge, which gives
12.5 ns against tCSS of 3 ns (assumed).

The HyperRAM model of the testbench checks tCSS, tIS and tIH at its pins, on
the command edges and on every data edge of a write, and a violation fails the
test. The simulated pins have no pad or board delay, so the model sees the
ideal 2.5 ns and 12.5 ns, not the margins left after the items above. No CS#
hold time after the last CK edge is given, so none is checked.

Read path
~~~~~~~~~

The window of one bit at the capture flip-flops is the bit time less every
uncertainty:

==================================================== ========== ===================
Item                                                 ns         Source
==================================================== ========== ===================
bit time at 100 MHz DDR                              5.0
RWDS to DQ skew of the memory, tDSS + tDSH           -1.2       assumed
board skew, DQ against RWDS                          -0.2       assumed
spread of the DQ routes to the capture flip-flops    -0.51      routed, 0.852 to 1.360
input buffer mismatch, DQ pads against PCLKT0_0      -0.2       assumed
clock skew across the 16 capture flip-flops          -0.2       assumed
flip-flop setup and hold                             -0.3       assumed
DELAYF step and drift at the chosen tap              -0.4       assumed
**window**                                           **1.99**
==================================================== ========== ===================

So the sampling point must lie within 0.99 ns of the middle of the bit. The
sampling point is ``s = T_clock + 0.25 - T_dq - D`` after the RWDS edge that
launched the bit, where 0.25 ns is the routed PCLKT0_0 to DCC path, ``T_dq`` the
DQ route (1.1 ns mean), ``D`` the DELAYF delay (0 to 3.175 ns) and ``T_clock``
the primary clock tree from the DCC to the flip-flops. nextpnr 0.11 gives no
delay for global wires, so ``T_clock`` is assumed at 2.0 ns. That gives
``s = 1.15 - D``. The middle of the bit is at ``s = 2.5`` for the bit launched
with the edge and ``s = -2.5`` for the bit before it. The default tap 127
(3.175 ns) with ``previous`` set gives ``s = -2.03``, 0.47 ns from the middle.

Whatever ``T_clock`` turns out to be, the 128 taps span 3.175 ns of the 5 ns
bit period, so some tap is within (5 - 3.175)/2 = 0.91 ns of a bit's middle,
inside the 0.99 ns allowed, with ``previous`` chosen to match. The margin left
in that worst case is only 0.08 ns, which is why the tap is found at bring-up
from record CRCs (:doc:`spec`) and not fixed in the image.

Output link timing
------------------

Each output link sends its four data pairs and its forwarded clock from
ODDRX2F on the same 240 MHz edge clock of bank 3. The clock pair sends a
1010 pattern through a DELAYG of half a bit (1.04 ns), so its edges sit in the
middle of the data bits at the pins. The receiving board samples each pair
on both clock edges. Figures marked *assumed* are typical device and board
values, not measured.

==================================================== ========== ===================
Item                                                 ns         Source
==================================================== ========== ===================
bit time at 480 Mb/s                                 2.083
ODDRX2F clock-to-out spread over the five pairs      -0.20      assumed
edge clock skew across the bank's IOLOGIC            -0.10      assumed
DELAYG setting against half a bit                    -0.10      assumed
transmit jitter, PLL and LVDS driver, peak to peak   -0.20      assumed
board skew, data pair against clock pair             -0.20      assumed
receiver setup and hold                              -0.50      assumed
**window left at the receiver**                      **0.78**
==================================================== ========== ===================

The centred clock edge therefore has 0.39 ns on each side. The two links
share the edge clock but not their forwarded clocks, so the skew between the
links does not enter the budget. nextpnr gives no delay for the IOLOGIC and
DELAYG paths, so none of the figures above is routed.

Reference clock
---------------

``ref_clk`` enters on the dedicated input of the lower-right corner PLL
(LRC_GPLL0T_IN, see :doc:`pins`) and drives only the core PLL. The HyperRAM
PLL takes the 80 MHz core clock.

====================== ============== ============= ================================
PLL                    Input, PFD     VCO           Allowed range
====================== ============== ============= ================================
core (CLKI_DIV 1)      40 MHz, 40 MHz 480 MHz       PFD 3.125 to 400, VCO 400 to 800 MHz, assumed
HyperRAM (CLKI_DIV 4)  80 MHz, 20 MHz 600 MHz       the same
====================== ============== ============= ================================

The reference must hold 40.000 MHz within the PLL's lock range and with a
period jitter below about 0.1 ns peak to peak (assumed), because the core PLL
passes it to every clock of the design. The input is not timed by nextpnr,
and the PLL settings are checked against ``constraints/plls.tsv`` by the pin
check.

Register map
------------

Reset values are those after the reset pin. Access is RO (read only), RW, or W1P
(write one to pulse, reads as zero). Table entries are write only and read as
zero with status 0x00.

Global registers
~~~~~~~~~~~~~~~~

========== ============ ====== ============ =================================================================
Address    Name         Access Reset        Fields
========== ============ ====== ============ =================================================================
0x000000   ID           RO     0x4C315454   "L1TT"
0x000004   CONFIG       RO     see fields   [7:0] engines, [15:8] queue depth, [23:16] links
0x000008   CONTROL      W1P    0            [0] timeline set, [1] pipeline reset, [2] commit, [3] snapshot,
                                            [9:4] rx reset of links 5 to 0, [10] tx reset,
                                            [11] clear all counters, [12] hram reset
0x00000C   STATUS       RO     -            [0] commit busy, [1] active bank, [2] timeline armed,
                                            [3] timeline set, [4] pipeline in reset, [5] tx in reset,
                                            [6] core PLL locked, [7] tx divider phase found,
                                            [8] hram domain in reset or memory not yet configured,
                                            [9] HyperRAM PLL locked,
                                            [27:16] link status codes (link 5 in 27:26)
0x000010   READ_OFFSET  RW     48           [6:0] read offset in BX, used at the next timeline set
0x000014   TIMELINE     RO     -            [11:0] local event, [20:16] phase
0x000018   TX_TYPE      RW     0            [1:0] output link 0 type, [3:2] output link 1 type
                                            (00 data, 01 counter, 10 identity, 11 idle),
                                            [15:8] board id for identity frames
0x00001C   IRQ_MASK     RW     0x3F         [5:0] links whose status drives ``irq_n``
========== ============ ====== ============ =================================================================

Each reset pulse lasts 16 core cycles. The commit, the snapshot and the counter
clear take effect at the next phase 0. Counters never wrap. A clear is the way to
start counting again after one has saturated.

Link registers
~~~~~~~~~~~~~~

Link *n* (0 to 5) has its registers at ``0x000100 + 0x20*n``. They are refused
during the 16-cycle core-side reset of link *n*, and keep their values through
it. A link whose forwarded clock has stopped keeps its registers readable, so
that the fault can be seen.

====== ================ ====== ======= =================================================================
Offset Name             Access Reset   Fields
====== ================ ====== ======= =================================================================
0x00   LINK_STATUS      RO     -       [1:0] status code of the last release, [3:2] last frame type,
                                       [4] locked, [5] clock active, [11:8] bit position,
                                       [23:16] lead in BX at the last release
0x04   ARRIVAL_OFFSET   RW     0       [4:0] fixed lag of the link in BX, 0 to 24
0x08   SOURCE_ID        RW     n       [7:0] expected word of the identity test frame
0x0C   LINK_TAPS        RO     -       [6:0] tap of pair 0, [14:8] tap of pair 1, [22:16] tap of pair 2,
                                       [26:24] training state (0 hunting, 1 sweeping, 2 moving to the
                                       centres, 3 taps set by training or kept from manual mode,
                                       4 manual taps), [31:28] trainings completed, modulo 16. Reads
                                       0x00404040 after a reset of the link, 0x04404040 with
                                       LINK_TRAIN_CTRL bit 24 set
0x10   LINK_EYES        RO     0       [7:0] eye width of pair 0 in taps, [15:8] pair 1, [23:16] pair 2,
                                       [26:24] the eye of pair 2 to 0 reaches the end of the swept range.
                                       Widths and [26:24] are those of the last training that succeeded.
                                       [28] no start tap framed the link in a whole lap of the start list,
                                       cleared by a training that succeeds. [29] a pair's run was shorter
                                       than five steps or its start step failed, cleared by a training
                                       with every run at five steps or more
0x14   LINK_TRAIN_CTRL  RW     0       [6:0] manual tap of pair 0, [14:8] pair 1, [22:16] pair 2,
                                       [24] hold the manual taps and skip training, [25] retrain: a
                                       change from 0 to 1 drops the lock and trains again, also in the
                                       middle of a training. Kept through a reset of the link
====== ================ ====== ======= =================================================================

Taps count in steps of 25 ps (assumed) from 0 to 127, and training moves them
as :doc:`spec` "Input delay training" describes. A manual tap takes two core
cycles a tap to reach, and a walk away from tap 0 or 127 starts with a LOADN to
64.

Spy space
~~~~~~~~~

Addresses 0x300000 to 0x3FFFFF belong to the spy capture and HyperRAM unit.
The host forwards every aligned access in this space that it does not refuse
for reset (see below) to the unit, with the offset in the space, two cycles
after the request cycle, and waits for its answer. The unit answers exactly
once, at most 64 core cycles later, with one of the statuses below, and the
host returns that status and the read data.
An unaligned address is answered 0x03 by the host and never reaches the unit.
Because the answer can come after the usual place of a write's status, every
write in this space has 16 turnaround SCK before its status (see the transfer
table).

====== ===================================================================
Status Meaning in the spy space
====== ===================================================================
0x00   done
0x01   refused, the HyperRAM domain is in reset
0x02   refused, a window read while the spy runs or before its word is fetched
0x03   no register at that offset
====== ===================================================================

Spy registers
~~~~~~~~~~~~~

The spy registers sit at ``0x300000``. Any other address from ``0x300000`` to
``0x3FFFFF`` is answered with status 0x03. Every access in that range is
refused with status 0x01 while STATUS bit 8 is set, that is from an hram reset
until the memory has been configured (about 152 us). The host takes that
refusal from bit 8 in the request cycle, as for the other units, and does not
forward the access. An hram reset that starts from the cycle after the
request cycle to the cycle in which the forwarded access reaches the unit
(three cycles, since the core registers the request on its way) makes the
unit refuse it with 0x01 itself.

========== ================ ====== ======== ===============================================================
Address    Name             Access Reset    Fields
========== ================ ====== ======== ===============================================================
0x300000   SPY_CONTROL      W1P    0        [0] start, [1] stop
0x300004   SPY_CONFIG       RW     0x3F0001 [0] sample, [7:4] residue, [8] stop_on_event, [9] stop_on_error,
                                            [10] wrap, [21:16] error_mask (links 5 to 0)
0x300008   SPY_EVENT        RW     0        [11:0] stop event number
0x30000C   SPY_STATUS       RO     -        [1:0] state (00 stopped, 01 running, 10 draining),
                                            [4:2] stop cause (000 none, 001 command, 010 stop event,
                                            011 error, 100 ring full, 101 hram reset),
                                            [5] ring wrapped, [6] aborted, [7] last stop record skipped,
                                            [12:8] records in the capture buffer
0x300010   SPY_RECORDS      RO     0        [31:0] records written to the HyperRAM in this run, saturating
0x300014   SPY_POINTER      RO     0        [12:0] ring slot of the next record, [31:16] lap, saturating
0x300018   SPY_WINDOW_ADDR  RW     0        [21:1] memory word address of the next window read, bit 0 reads 0
0x30001C   SPY_WINDOW       RO     -        [31:16] word at the window address, [15:0] the next word
0x300020   HRAM_TUNING      RW     0x17F    [6:0] DQ delay tap (25 ps each, assumed), [8] previous
========== ================ ====== ======== ===============================================================

A start or a new configuration acts from the next phase 0. SPY_CONFIG and
SPY_EVENT may be written while the spy runs, and the next decision uses the new
values. A write to HRAM_TUNING steps the DQ delays to the new tap, one tap every
two ``hram`` cycles, so at most 254 cycles. A delay at tap 0 or 127 is first
loaded with tap 64. A window fetch waits for it. SPY_RECORDS,
SPY_POINTER and SPY_STATUS bits 6 to 2 keep their values through an hram reset
and are cleared by a start.

The ``last`` bit of a record header is set on exactly one record of a run
that a stop command, a stop event, an error or a full ring ends: the newest
record accepted before the decision at which the run stopped taking captures.
It is set whenever the stop command came, also after that record's header was
gathered. No other record has it. A run ended by an hram reset has no record
with ``last``, nor does one whose newest record a timeline set abandoned with
no capture accepted after it. While the spy runs, its newest record stays in
the capture buffer (counted in SPY_STATUS bits 12:8) until a decision accepts a capture or finds the run stopped,
so SPY_RECORDS lags the accepted captures by one.

Tables
~~~~~~

Writes go to the shadow bank and are refused with status 0x02 while the commit
is busy, and with status 0x01 while the pipeline is in reset.

================================== =================================================
Address                            Table
================================== =================================================
0x100000 + 0x10000*t + 4*i         layer pair table of tagger *t* (0 to 5), i < 256
0x101000 + 0x10000*t + 4*i         region table of tagger *t*, i < 1024
0x170000 + 4*i, 0x171000 + 4*i     the same tables of all six taggers at once
0x200000 + 0x10000*e + 4*i         pair window table of engine *e*, i < 128
0x201000 + 0x10000*e + 4*i         inverse dr table of engine *e* (both calculators), i < 128
0x202000 + 0x10000*e + 4*i         cut table of engine *e*, i < 4
================================== =================================================

Engine 12's tables are at ``0x2C0000``. A table address of an engine that the
build does not have is answered with status 0x03.

Counters
~~~~~~~~

Counter *k* is read as two words at ``0x010000 + 8*k``: the low 32 bits, then
``[15:0]`` the high 16 bits and ``[31]`` the overflow flag. Reads return the
value latched by the last snapshot.

The snapshot RAM takes the new values over the 260 core cycles after the
snapshot's phase 0. A read request comes at least 40 SCK periods (320 core
cycles at 10 MHz) after the request of the snapshot write, and that phase 0 is
at most 34 cycles after it, so an SPI read always sees the finished snapshot.
The RTL checks this rule in simulation.

============ ============================================================================
k            Counter
============ ============================================================================
0            events: phase-0 cycles while the timeline is set, cleared only by the pin reset and the clear command
1 + 8n       link *n*: frames received with a good CRC, counted at the link
2 + 8n       link *n*: CRC or framing errors, counted at the link
3 + 8n       link *n*: lock losses, counted at the link. A reset of the link does not count
4 + 8n       link *n*: alignment errors (status 11 at a release), counted at the release
5 + 8n       link *n*: test-frame errors, counted at the link
6 + 8n       link *n*: stubs released, counted at the release
7 + 8n       link *n*: events whose data frame was released, also with a count of 0, counted at the release
8 + 8n       reserved, reads zero
64 + 2p      port *p*: copies accepted
65 + 2p      port *p*: copies truncated
128 + 8e     engine *e*: pairs sent to the calculators
129 + 8e     engine *e*: pairs truncated
130 + 8e     engine *e*: outer copies untested
131 + 8e     engine *e*: seeds accepted into the buffer
132 + 8e     engine *e*: seeds truncated
240 + 2m     merger *m*: seeds sent
241 + 2m     merger *m*: seeds truncated
244          spy: records accepted into the capture buffer
245          spy: captures skipped for want of a free record area
246          spy: records abandoned at a timeline load
247          spy: records written to the HyperRAM
248          spy: records lost to an hram reset
249          spy: captures excluded as the third event after an accepted capture
250 to 255   reserved, read zero
============ ============================================================================

Port *p* runs from 0 to 2*engines - 1 and engine *e* from 0 to engines - 1, with the count of CONFIG. With thirteen engines the port counters end at *k* = 115 and the engine
counters at 228. The slots of ports and engines that the build does not have
read zero and take part in every snapshot and clear. Every other slot of the
256 that the table does not list (49 to 63, 120 to 127, the three after each
engine's five, 237 to 239) reads zero with status 0x00.

A counter "at the link" counts when the frame or the lock loss happens at the
link, up to the link's lead before the event's release, and one "at the
release" counts at the event's release. So a snapshot can fall between the
counts of one event, with its frame counted and its release not yet.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================== ================================================================
Case                                        Outcome
=========================================== ================================================================
shadow write and commit in the same cycle   the register bus serializes them in arrival order. A write
                                            before the commit lands in the old shadow bank. A write after it
                                            is refused with 0x02.
commit while the old bank drains            refused with 0x02 while STATUS.commit_busy is set
snapshot and counter increment together     the snapshot takes the value before that cycle's increment
counter clear and increment together        the clear zeroes the value before that cycle's increment, which is
                                            then counted, so counter 0 counts the clear's own phase 0
timeline set near a merger's ready cycle    a merger counts an event's seeds two cycles after its
with a snapshot or clear pending            seeds_ready cycle (phase 25). A timeline-set pulse at phase
                                            24 or earlier puts the pipeline in reset at phase 25 and the
                                            event is not counted. After one at phase 25 or later the
                                            earliest phase 0 that a load can bring comes at phase 30,
                                            since the load reaches the units two cycles after it is made,
                                            so the seeds are always in the snapshot, and cleared by the
                                            clear. The event's frame is then sent idle, because the
                                            pipeline reset came after its ready cycle, but its seeds
                                            stay counted
pipeline reset after a merger's ready       the event's frame is sent idle and its seeds stay counted in 240
cycle                                       to 243, as for the timeline set above. A CONTROL pipeline reset
                                            that the pipeline units see in any cycle from 90 to 127 of the
                                            event does this, and the frame is the idle frame that the merger
                                            writes or, from cycle 106, the idle frame that replaces it
access to a unit in reset                   refused with 0x01, nothing written. The reset state in the
                                            request cycle decides, so an accepted write still acts when
                                            the unit enters reset before the write reaches it.
event released at the commit's phase 0      takes the new bank
commit during a pipeline reset              accepted, the bank flips at the next phase 0
one CONTROL write with several bits         every bit acts. A commit and a pipeline reset or
                                            timeline set in one write flip the bank at the
                                            first phase 0 after the write, during the reset.
                                            A snapshot and a clear in one write act at the same
                                            phase 0, and the snapshot takes the values before the clear
access in the first cycle after a reset     accepted
two resets at once                          each domain follows its own reset, no order between them
spy window read while running or draining   refused with 0x02, zero returned, window address unchanged
spy access while the hram domain is in      refused with 0x01, nothing written, zero returned. This holds
reset or the memory is not yet configured   until STATUS bit 8 clears.
spy access in the first cycle after that    accepted, and the spy is stopped
hram reset during a record burst            CS# rises at once. The slot holds a partial record that fails its
                                            CRC. Buffered records are lost and counted, the spy stops with
                                            cause 101 and SPY_STATUS.aborted set.
spy start while running or draining         ignored, status 0x00
spy start and stop in one SPY_CONTROL write the start acts and the stop is ignored
spy stop while stopped                      ignored, status 0x00
spy registers after an hram reset           kept, the HRAM_TUNING tap is sent to the controller again once the
                                            memory is configured
window read right after an address write    refused with 0x02 if the discarded fetch and the new one take more
                                            than 40 cycles, address unchanged. Over SPI the reads are 7.2 us
                                            apart and this does not happen.
spy stop and a capture decision in the      a stop that reaches the spy before cycle 3 of an event stops
same event                                  before that decision, otherwise after it
spy stop after the header of the final      the final record is written with ``last`` set, after the next
record                                      decision
stop event and error in one event           one record, cause stop event
capture at a full capture buffer or as the  skipped and counted (245 or 249). A stop cause still stops the run
third event after a capture                 and sets SPY_STATUS bit 7.
window address write during a fetch         the fetch is discarded and a new one starts at the new address
window read with no word fetched after      refused with 0x02, address unchanged
40 cycles
pipeline reset during a spy record          the record is completed with pipe_reset set. Each output frame is
                                            the idle frame that its merger wrote, with its sent-idle flag
                                            clear, or, for a reset first seen from cycle 106 of the event, the
                                            whole data frame with its flag set
timeline set during a spy record            the record is abandoned and counted, and the next record takes
                                            its number and ring slot. In the decision cycle no capture is
                                            decided for that event
LINK_TRAIN_CTRL bit 24 set while the link   the sweep or the move to the centres stops, the framing is
trains                                      dropped and the taps walk to the manual values. No training is
                                            counted, and the link hunts at the manual taps.
one write that sets bit 24 and raises bit   manual mode wins. The lock drops (one lock loss), the link hunts
25                                          at the manual taps and skips training.
manual taps written, different from the     the lock and framing drop at once (one lock loss), the taps walk
held ones                                   with the framing held off, and the link hunts at the new taps.
                                            Equal taps change nothing.
rx reset of a link with bit 24 set          the taps go to 64 (LINK_TAPS 0x04404040 in the first cycle
                                            after the reset), then walk to the manual taps in state 4.
                                            LINK_TRAIN_CTRL keeps its value.
rx reset with bit 25 left at 1              no retrain after the reset, the bit is sampled during it
retrain while a retrain or a sweep runs     the training starts again with a hunt at the taps held at that
                                            moment. One training is counted when it completes.
retrain bit raised in manual mode           the lock drops (one lock loss) and the link hunts at the manual
                                            taps
=========================================== ================================================================
