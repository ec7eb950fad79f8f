Data formats
============

Every word on the links and inside the pipeline is defined here. Bit 0 is the
least significant bit. Where a word is sent serially, its most significant bit
goes first.

Stub word
---------

A stub is 36 bits. Layers 0 to 5 are the barrel layers L1 to L6 and layers 6 to
10 are the disks D1 to D5. Layer codes 11 to 15 are not used. The tagger looks
them up like a disk layer, with the bin ``r[6:3]``, so a mask written for them
is used, and the default tables give them an empty mask, which drops the stub.

======= ====== ===================================================================
Bits    Field  Meaning
======= ====== ===================================================================
35:32   layer  0 to 10
31:20   phi    unsigned, sector-local, one LSB is (pi/6)/4096 rad
19:13   r      unsigned radius in cm (0 to 127)
12:4    z      signed z in cm (-256 to 255)
3:0     bend   signed bend code (-8 to 7)
======= ====== ===================================================================

The r-or-z bin used by the tagger is ``z[8:5]`` for a barrel stub (16 bins of
32 cm, two's complement) and ``r[6:3]`` for a disk stub (16 bins of 8 cm).

Input frame
-----------

An input frame is one event of 16 slots of 36 bits, one slot per bunch crossing
(BX). Frames follow each other with no gap. Slot 0 is the header and slots 1 to
15 carry stubs. Slots ``1..count`` hold stubs and the slots after them are sent
as zero.

======= ========= ================================================================
Bits    Field     Meaning
======= ========= ================================================================
35:28   sync      ``8'hBC``
27:26   type      00 data, 01 counter test, 10 identity test, 11 idle
25:14   event     12-bit event number, one more than the previous frame's
13:10   count     number of stubs, 0 to 15
9:0     crc       CRC-10 over the frame
======= ========= ================================================================

The CRC is CRC-10 with polynomial ``0x233`` (x^10 + x^9 + x^5 + x^4 + x + 1),
initial value ``0x3FF``, no reflection and no final inversion. It is computed
over 566 bits, MSB first: header bits 35:10, then slot 1 bits 35:0, slot 2 and
so on to slot 15.

Test and idle frames keep the event number sequence, so a link in any frame type
stays aligned.

* Counter test frame: count is 15 and slot *k* holds ``{event, k[3:0]}``
  zero-extended to 36 bits, that is ``event*16 + k``.
* Identity test frame: count is 15 and every slot holds
  ``{20'hA5C3E, 8'h00, source_id[7:0]}``.
* Idle frame: count is 0 and all slots are zero.

Serialization on the input link
-------------------------------

Each slot is sent as three 12-bit words, ``slot[35:24]`` first. Pair *p* (0 to
2) carries bits ``word[11-4p : 8-4p]`` of every word, most significant first, so
one word takes four bit times (8.33 ns at 480 Mb/s) and one slot takes one BX.
The forwarded clock runs at 240 MHz with its edges in the centre of the data
eye, and a new bit starts at every clock edge.

The receiver captures each pair with an IDDRX1F on the forwarded clock. Output
``Q0`` is the bit that was sampled first (on the rising edge) and ``Q1`` the bit
after it. Four capture cycles are packed into one 24-bit FIFO word:

* bits ``[23-6c : 18-6c]`` hold capture cycle *c* (0 to 3, 0 oldest),
* within a capture cycle, bits ``{p0.Q0, p0.Q1, p1.Q0, p1.Q1, p2.Q0, p2.Q1}``
  from the most significant down.

A FIFO word therefore carries eight bits of each pair, in order, with no
relation to the word and slot boundaries. The core finds those boundaries.

Copy word
---------

A copy is what the tagger sends to one crossbar port for one stub. It is 42
bits: the stub less its layer field, plus where the stub came from and its phi
region.

======= ====== =========================================
Bits    Field  Meaning
======= ====== =========================================
41:39   region phi region from the region table
38:36   link   source link 0 to 5
35:32   slot   slot 1 to 15
31:20   phi    as in the stub
19:13   r      as in the stub
12:4    z      as in the stub
3:0     bend   as in the stub
======= ====== =========================================

Seed word
---------

======= ============ ================================================
Bits    Field        Meaning
======= ============ ================================================
63:60   engine       seed engine 0 to 12
59:57   inner_link   link of the inner stub
56:53   inner_slot   slot of the inner stub
52:50   outer_link   link of the outer stub
49:46   outer_slot   slot of the outer stub
45:34   rinv         signed curvature code (see the seed engine)
33:22   phi0         unsigned, same units as the stub phi, modulo 4096
21:12   z0           signed cm
11:0    tanl         signed, one LSB is 1/128
======= ============ ================================================

A valid seed always has a nonzero slot field, so an unused seed slot of an
output frame is sent as zero.

Output frame
------------

An output frame is 12 words of 64 bits: the header and 11 seed slots. Frames
follow each other with no gap, one per event.

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
63:56   sync        ``8'hBC``
55:54   type        00 data, 01 counter test, 10 identity test, 11 idle
53:42   event       event number of the seeds
41:38   count       valid seeds, 0 to 11, in words 1 to count
37:26   status      two-bit status of links 5 (37:36) down to 0 (27:26)
25      trunc_copy  a crossbar port of this merger's engines dropped a copy
24      trunc_pair  an engine of this merger left pairs or outer copies untested
23      trunc_seed  an engine found more seeds than its buffer holds
22      trunc_merge seeds were left in the engine buffers
21      bank        table bank the event was processed with
20:16   zero
15:0    crc         CRC-16 over the frame
======= =========== ==============================================================

The CRC is CRC-16/CCITT (polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection, no final inversion) over 752 bits, MSB first: header bits 63:16 and
then seed words 1 to 11, bits 63:0 each.

* Data frame: as above.
* Idle frame: type 11, the event number of the timeline position it fills,
  count 0, status and flags zero, bank zero, seed words zero.
* Counter test frame: type 01, count 11, word *k* (1 to 11) holds
  ``{(event*16 + k)[31:0], ~(event*16 + k)[31:0]}``, status, flags and bank zero.
* Identity test frame: type 10, count 11, every seed word holds
  ``{16'h1D1D, 8'h00, board_id[7:0], 24'h000000, 7'h00, link}``, where ``link``
  is 0 or 1, status, flags and bank zero.

Serialization on the output link
--------------------------------

The frame is a sequence of 768 bits, word 0 bit 63 first. It is cut into 48
columns of 16 bits, one per 120 MHz transmit cycle. In each column pair *p* (0
to 3) carries column bits ``[15-4p : 12-4p]``, most significant first. The
ODDRX2F inputs ``D0`` to ``D3`` take those four bits in time order. The
forwarded clock is a 240 MHz square wave whose edges fall in the middle of the
bits.

Link status code
----------------

==== ================================================================================
Code Meaning at the release of an event
==== ================================================================================
00   locked, the frame was released (an idle or test frame releases an empty event)
01   acquiring: not locked, or the forwarded clock is not running
10   locked, but the frame for this event failed its CRC or its framing
11   locked, but the frame was missing, late or carried another event number
==== ================================================================================

Table formats
-------------

All tables are written through the register bus, one 32-bit word per entry,
into the shadow bank. Their addresses are in :doc:`interface`.

============== ================================ ============ ==========================================
Table          Index                            Entries      Word
============== ================================ ============ ==========================================
layer pair     ``{layer[3:0], rzbin[3:0]}``     256          port mask, bit 2e inner and 2e+1 outer port of engine e (bits 25:0 used for 13 engines)
region         ``{layer[3:0], phi[11:6]}``      1024         ``[2:0]`` region
pair window    ``{region[2:0], bend[3:0]}``     128          ``[7:0]`` outer region mask, ``[11:8]`` bend low, ``[15:12]`` bend high (signed)
inverse dr     ``dr[6:0]``                      128          ``[17:0]`` unsigned, nominally round(65536/dr)
cuts           0 to 3                           4            rinv_max ``[11:0]``, z0_max ``[9:0]``, tanl_min ``[11:0]`` signed, tanl_max ``[11:0]`` signed
============== ================================ ============ ==========================================

The pair window table is indexed by the inner copy's region and bend. The
inverse dr table is indexed by ``(r_outer - r_inner) mod 128``.

Spy record
----------

A spy record is 320 words of 16 bits (5,120 bits) in the HyperRAM. Record *k*
of a run sits in ring slot ``k mod 8192``, from word address ``512 * slot``,
so a slot is one 1 KiB row of the memory and its last 192 words are not
written. Within a memory word, bits 15:8 are the byte at the even address,
which the memory transfers on the rising CK edge. A ``SPY_WINDOW`` read returns
the word at the window address in bits 31:16 and the next word in bits 15:0.

The record is a string of 5,120 bits. Its first bit is bit 15 of word 0, and
each field below goes into the string most significant bit first:

=========== ========= ====================================================
Words       Bits      Part
=========== ========= ====================================================
0 to 3      64        record header
4 to 219    3,456     input frames of links 0 to 5, 576 bits each
220 to 267  768       output frame 0, as in "Output frame"
268 to 315  768       output frame 1
316 to 319  64        record trailer
=========== ========= ====================================================

So link *n* starts at word ``4 + 36n``, and its slot *s* takes string bits
``64 + 576n + 36s`` to ``64 + 576n + 36s + 35``. For example, slot 1 of link 0
is bits 100 to 135, which is bits 11:0 of word 6, all of word 7 and bits 15:8
of word 8.

Record header
~~~~~~~~~~~~~

======= ============ ================================================================
Bits    Field        Meaning
======= ============ ================================================================
63:56   marker       ``8'hC5``
55:54   cause        00 sampled, 01 stop event, 10 error, 11 not used
53:42   event        event number *E*
41:30   status       two-bit link codes of *E*, link 5 in 41:40 down to link 0 in 31:30
29      bank         table bank of the event
28      idle_0       output link 0 sent an idle frame in place of this frame
27      idle_1       output link 1 sent an idle frame in place of this frame
26      pipe_reset   the pipeline was reset in a cycle from (E, 0) to (E+3, 31)
25      last         last record of the run
24      truncated    a truncation flag is set in either output frame header
23:0    sequence     record number in the run, from 0
======= ============ ================================================================

Input frame in a record
~~~~~~~~~~~~~~~~~~~~~~~

Each link's frame is 16 slots of 36 bits, slot 0 first. Slots 1 to 15 hold the
released stubs as in "Stub word" and are zero after the count, or all zero
when the link's frame was not released. The link's header is not released, so
slot 0 holds a link word written by the spy:

======= ============ ================================================================
Bits    Field        Meaning
======= ============ ================================================================
35:34   status       the link's code for *E*
33:30   count        stubs released, 0 to 15
29:18   event        event number *E*
17:0    zero
======= ============ ================================================================

Record trailer
~~~~~~~~~~~~~~

======= ============ ================================================================
Bits    Field        Meaning
======= ============ ================================================================
63:51   slot         ring slot of the record
50:48   zero
47:32   lap          times the ring has wrapped in this run before this record,
                     saturating at 0xFFFF
31:16   zero
15:0    crc          CRC-16 over words 0 to 318
======= ============ ================================================================

The CRC is CRC-16/CCITT as for the output frame (polynomial ``0x1021``,
initial value ``0xFFFF``, no reflection, no final inversion) over the first
5,104 bits of the record. A slot that was never written, or was cut short by
an ``hram`` reset, fails it.
