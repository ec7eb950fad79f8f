Floorplan
=========

This is the floorplan that ``make pnr`` applies on the LFE5U-85F, CABGA554.
Coordinates are nextpnr's tile coordinates: columns x = 0 to 126 from left to
right and rows y = 0 to 95 from top to bottom. The device has three rows of
DSP tiles (y = 10, 34 and 58, 52 MULT18 each) and four rows of EBR tiles
(y = 22, 46, 70 and 82, 52 DP16KD each).

What is bound
-------------

``flow/floorplan.py`` runs as nextpnr's pre-place script. It binds the hard
blocks below to their sites before placement, with the strength of a user
constraint, so the placer keeps them and places the logic around them. Of
the logic only the small pin-clocked domains are bound, cell by cell: the
three divider-phase flops and everything clocked by a forwarded receive
clock or by the 120 MHz transmit clock. The rest of the logic (LUTs,
flip-flops, LUT RAM) is not constrained, because region constraints stalled
or failed both legalisers of nextpnr 0.11 at this fill (``runs/pnr_full.md``,
second round).

* **Seed engines.** The engines are shared out in index order over the DSP
  rows, as evenly as the count allows, so that twelve engines put four in each
  row: engines 0 to 3 in y = 10, 4 to 7 in y = 34 and 8 to 11 in y = 58. This
  follows the broadcast tree, whose second stage *p* serves the neighbouring
  engines 2\ *p* and 2\ *p* + 1 (``rtl/top/l1tt_bcast.sv``), and the table
  write bus, which has one register per row. Each engine takes an equal share of
  its row from left to right. Its eight multipliers lie next to each other in
  the middle of the share, those of calculator 0 first. Its ten block RAMs go
  to the sites of the next EBR row below its DSP row (22, 46, 70) nearest the
  middle of its share, calculator 0's on the left and calculator 1's on the
  right. Four engines of ten block RAMs take 40 of the 52 sites of a row.
* **Receive links and taggers.** The ring of each link and the two tables of
  its tagger go to the free EBR sites nearest the mean position of the link's
  four pins (``rx_clk[k]`` and ``rx_data[3k]`` to ``rx_data[3k+2]``). With
  the netlist of 6a5328b that put the rings of links 0 to 2 at x = 4 to 6
  and those of links 3 to 5 at x = 118 to 120, and the tables of taggers 1
  and 4, which come after the edge sites are taken, at x = 31 to 33 and 91
  to 93.
* **Mergers.** The frame buffer of merger *m* goes to the free EBR sites
  nearest its transmit data pins (``tx_data[4m]`` to ``tx_data[4m+3]``),
  with the netlist of 6a5328b at x = 111 to 118 in row 82. The script finds
  these pins through the IOLOGIC that the column register of link *m* drives,
  so it works on the packed design and on the ``tx_ooc`` harness alike. The
  forwarded clock pins are left out because synthesis merges the clock
  enable flops of the two links.
* **Divider-phase flops.** ``u_tx.phase_square`` (falling core edge) goes to
  slice A of the free logic tile nearest the middle of the eight transmit
  data pins, the sampler ``u_tx.u_phase.phase_sample`` to the tile below and
  ``u_tx.phase_even``, which feeds the toggle, to the tile on the left. Each
  takes a tile of its own because their three clocks are not legal together
  in one tile.
* **Receive and transmit domains.** Every flip-flop clocked by the
  forwarded clock of receive link *k* or by the transmit clock ``tx_sclk``
  is bound to a logic site before placement, with the LUT that the packer
  paired with it, the LUTs whose every load is in the domain and the LUT RAM
  written on that clock. That takes in the IDDR capture registers, the
  packing register and the write side of each link's FIFO into the core,
  the receive and transmit reset synchronizers (``u_resets``), the phase
  check and both transmit links. A flop that an IOLOGIC feeds, or that feeds
  one, goes to the free site nearest that IOLOGIC: ``capture_bits`` next to
  the IDDR of its pair, ``column_q`` next to the ODDR of its pair and the
  receive reset at the middle of the three IDDR resets it drives. The rest of
  a receive domain goes to the free sites nearest the mean of its three data
  pins, the cells of transmit link *m* to those nearest its four data pins
  and the phase check and transmit reset to those nearest all eight. With
  the netlist of 34a8c44 that bound 484 flops, 253 LUTs and 36 LUT RAMs: 47
  flops and six LUT RAMs of each receive link and 202 flops of the transmit
  side, every one within 6 tiles of its anchor. The packer puts the
  core-clock flop that registers each RAM LUT's output (the FIFO's read
  word, 144 flops in all) into the LUT RAM cluster, so those go with it. The
  rest of the links' core-side logic is left to the placer. One core-clock
  flop goes with the transmit side too: ``u_resets.tx_request_core``, the copy
  of the host's transmit reset request that the synchronizer samples, since
  from the host the request took 4.27 to 4.62 ns, over the 3.92 ns budget of
  the core to tx crossing, on three seeds of the 598e64d release run.
* **Spy.** The six block RAMs of the spy's capture buffer go to the free EBR
  sites nearest the HyperRAM data and RWDS pins, since the buffer is read in
  the ``hram`` domain. Left to the placer they sat in the EBR rows of engines
  10 and 11 and pulled the spy into the most congested part of the die
  (``runs/pnr_full.md``, sixth round).
* The host's four block RAMs and everything else are left to the placer.

``make floorplan`` packs the synthesized design, applies the script and checks
that every engine, link, tagger, merger and spy block RAM and every engine
multiplier is bound to a legal site, with each engine's multipliers in one DSP
row within 40 columns. It also checks that the three divider-phase flops are
bound, that the sampler and ``phase_even`` are next to the toggle and that the
toggle is within 4 tiles of a transmit data pin. For each receive link and the
transmit side it checks that every flop and LUT RAM LUT of the domain is bound
and legal, that a flop and the LUT on its D input share one LC, that every
flop next to an IOLOGIC is within 4 tiles of it and that the rest are within
8 tiles of the middle of the domain's data pins, and that the transmit reset
request's core copy is within 8 tiles of the middle of the transmit pins.
``make selftest`` sees the
check fail with the floorplan switched off, with only the divider-phase flops
left to the placer (``L1TT_TOGGLE_OFF=1``) and with receive link 2 and the
transmit side left to the placer (``L1TT_DOMAINS_OFF=rx2,tx``). On the netlist
of 6a5328b it printed:

.. code-block:: text

   floorplan engine 0: multipliers in row 10, columns 9 to 26; block RAMs in rows 22, columns 8 to 28
   floorplan engine 1: multipliers in row 10, columns 40 to 54; block RAMs in rows 22, columns 37 to 58
   floorplan engine 2: multipliers in row 10, columns 69 to 83; block RAMs in rows 22, columns 64 to 87
   floorplan engine 3: multipliers in row 10, columns 96 to 110; block RAMs in rows 22, columns 96 to 116
   floorplan engine 4: multipliers in row 34, columns 9 to 26; block RAMs in rows 46, columns 8 to 28
   floorplan engine 5: multipliers in row 34, columns 40 to 54; block RAMs in rows 46, columns 37 to 58
   floorplan engine 6: multipliers in row 34, columns 69 to 83; block RAMs in rows 46, columns 64 to 87
   floorplan engine 7: multipliers in row 34, columns 96 to 110; block RAMs in rows 46, columns 96 to 116
   floorplan engine 8: multipliers in row 58, columns 9 to 26; block RAMs in rows 70, columns 8 to 28
   floorplan engine 9: multipliers in row 58, columns 40 to 54; block RAMs in rows 70, columns 37 to 58
   floorplan engine 10: multipliers in row 58, columns 69 to 83; block RAMs in rows 70, columns 64 to 87
   floorplan engine 11: multipliers in row 58, columns 96 to 110; block RAMs in rows 70, columns 96 to 116

The picture of an earlier placement with this floorplan (seed 3, the
placement of run 52), each engine in its own hue, is
``runs/pnr_full_placement.png``.

Where the logic sits
--------------------

``runs/pnr_release_placement.png`` is the placement of the committed seed (3)
in the release run of bc38168, drawn from the dump that
``make pnr`` writes before routing (``scripts/place_dump.py``): each engine
in its own hue, the rest of the design grey, the white rows the DSP and EBR
rows. The table gives the mean tile of each unit's cells and the columns and
rows that hold the middle 80% of them (``scripts/wire_by_unit.py --cells``)
for the committed seed of the release run of 67bc01b. It was not made again
for 598e64d, where the receive and transmit domains are bound by their pins.

==================== ==================== ========== ========
Unit                 Mean x, y            Columns    Rows
==================== ==================== ========== ========
engines 0 to 3       18 to 95, 13 to 15   8 to 113   4 to 28
engines 4 to 7       17 to 93, 45 to 53   7 to 114   33 to 72
engines 8 to 11      20 to 93, 75 to 78   13 to 110  62 to 90
receive links 0 to 2 46 to 48, 20 to 69   2 to 116   9 to 87
receive links 3 to 5 119 to 120, 16 to 64 115 to 124 4 to 86
counter bank         57, 66               6 to 99    29 to 92
host and SPI         103, 36              92 to 118  27 to 43
spy, core side       82, 32               61 to 97   24 to 43
spy, hram side       71, 15               59 to 91   7 to 25
merger 0             64, 32               34 to 103  3 to 78
merger 1             91, 62               74 to 101  35 to 80
transmit links       115, 83              112 to 120 80 to 87
==================== ==================== ========== ========

Each engine fills the band around its DSP row and its share of the next EBR
row, as bound. The links on the right stay within ten columns of their pins,
but the cells of links 0 to 2 spread from their pins at x = 0 to the right
side of the die. Their framing and training logic ends up between the pins
and the timeline, host and spy that it talks to, so their DELAYF controls
cross the die back to the pins: 108 to 122 tiles of half-perimeter for each
of links 0 to 2, against 7 to 22 for links 3 to 5. The counter bank has no
place of its own, since each pre-counter sits by the unit whose increments it
takes. Merger 0 stretches over the first two DSP rows towards its engines.

Why
---

Without it the placer spread each engine's hard blocks over the die (the
multipliers of one engine over 92 columns and two DSP rows), and the nets that
touch an engine's multiplier or block RAM were 28% of the wirelength. Binding
them cut the wirelength of the seed-2 placement from 543,739 to 496,612 and
the router2 overuse after 20 iterations from 10,264 to 7,095 wires. Binding
the link, tagger and merger block RAMs by their pins as well cost 4% of wire
and raised the placer's estimate of the transmit clock from 71 to 126 MHz.
The runs are in ``runs/pnr_full.md``, fifth round.

Left to the placer, the small pin domains were pulled towards the core logic
they talk to on some seeds, and a capture register, a receive reset or the
transmit reset then sat 35 to 67 tiles from its pins (rx0 and rx2 at 224 and
226 MHz on seed 1 of run 78). With the domains bound, seeds 1 and 2 met every
receive clock at 349 MHz or more and the transmit clock at 157 MHz or more,
with no hold violation (``runs/pnr_full.md``, pinned receive and transmit
domains).

Binding single flops
--------------------

Flops pinned with a ``BEL`` attribute made the annealer of nextpnr 0.11 stop on
``slot == nullptr`` (runs 14 to 16 in ``runs/pnr_full.md``). Those flops had a
LUT in front of them, and the packer makes such a pair one cluster whose root
is the LUT. The placer then moved the root and put the flop back at its
relative site, which was taken by the pinned copy. The divider-phase flops are
written so that none has a LUT in front of it (``phase_even`` is the phase bit
one cycle late, which is its inverse), so each packs alone and is bound with
``bindBel`` before placement like the block RAMs. The script stops with an
error if one of them ever comes packed with a LUT. The out-of-context runs of
the transmit side place and route with the three flops bound
(``runs/ooc_tx.md``).

A flop with its LUT can be bound as well, provided the pair is bound whole.
The packer makes the LUT the root of the cluster and the flop its child in the
same LC, one bel up (LUT at bel *z* = 4 *lc*, flop at 4 *lc* + 1), so the
script binds both there and the placer never moves either. The LUT RAM
cluster is bound as the packer lays it out: the four RAM LUTs in LCs 0 to 3,
the two blockers in LCs 4 and 5, the RAMW of slice C and any flop that the
packer added on a RAM LUT's output. A cluster bound in part leaves its other
cells unplaced, and nextpnr's router then stops on ``bel != BelId()`` after a
whole placement, so ``make floorplan`` fails wherever a flop on a bound LUT's
output is not bound with it. A flop fed by a carry
chain cannot be bound without its whole chain, so the script stops with an
error if a domain flop ever comes out of one. The transmit link's column
counter is therefore kept as a 2-bit quarter and the 4-bit word address,
which synthesis maps to LUTs. nextpnr checks every tile after binding (one
clock and one LSR net for its flops, one CE net a slice), and the script
unbinds a rejected site and tries the next one.

Open points
-----------

* Apart from the pin-clocked domains the logic is not floorplanned. The
  core-side logic of the receive links, the taggers and the mergers are
  placed where the placer puts them.
* The binding is made for the whole design only. The ``tx_ooc`` harness
  (``L1TT_FLOORPLAN_SCOPE=transmit``) binds the frame buffers and the
  divider-phase flops as before.
* With thirteen engines the script puts the fifth engine of a row in the last
  DSP row: engines 0 to 3 in y = 10, 4 to 7 in y = 34 and 8 to 12 in y = 58,
  so that each broadcast stage (one per pair of engines, engine 12 alone) and
  each table-write row register (engines 4r to 4r+3, engine 12 alone) serves
  engines of one row. The thirteen-engine netlist uses 162 of the 208 block
  RAMs (158 DP16KD and 4 PDPW16KD, run 89). Run 89 had five engines in the
  first row instead, which took the broadcast copies across two rows and left
  only two free sites in EBR row 22 (``runs/pnr_full.md``).
* The host's block RAMs have no sites of their own. Twelve engines leave 12
  free sites in each of the rows 22, 46 and 70 and the whole of row 82, less
  the 22 block RAMs of the links, taggers and mergers and the spy's six.
* Binding the spy's buffer did not make the whole design route at 83% of the
  COMB sites (runs 61 to 64), and the whole design has not routed at 78%
  either (seventh round and the release run). Holding links 0 to 2 by their
  pins would shorten their nets, but it needs region constraints, which
  failed in nextpnr 0.11 at this fill.
