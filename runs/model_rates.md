# Model truncation and seed-finding rates

We ran the bit-exact model on 100,000 generated events at each of the three
occupancies, with the default tables, twelve engines and all six links
released. The truncation and efficiency figures below were made at the commit
that moved the per-pair cut values along with their pairs, after the barrel
seeding pairs were spread over both mergers' engine groups (99d293d), with:

```
make -C model
build/model/l1tt_rates --events 100000 --seed 1
```

The queue-depth sweep, the bend-window comparison and the cut study further
down were made at commit d6cf665, with the earlier engine order (all six barrel
pairs on merger 0). Copies and pairs do not depend on which engine number a
pair has, so those figures still hold. The merger figures of that run are
given as the "before" column below.

The tool checks the bookkeeping of every event (copies sent against copies
accepted and truncated, seeds against the merger counts, frame CRC and seed
count) and stops on a mismatch. It was seen to stop at event 7 on a copy of the
model in which a full queue dropped a copy without counting it.

## Truncation at queue depth 8

Fractions are of the items reaching each stage. The last column is the share
of events in which either output frame carries the flag.

| Stage | Nominal (4.00 stubs/link) | High (9.63) | Full (15.00) | Events flagged, full |
|---|---|---|---|---|
| Copies | 0 of 5,531,168 | 0 of 13,257,002 | 0 of 20,119,580 | 0 |
| Pairs left in the hit mask | 0 of 1,410,703 | 0 of 4,771,050 | 0 of 8,066,458 | 0 |
| Outer copies untested | 0 of 2,511,724 | 0 of 6,052,642 | 0 of 9,508,483 | 0 |
| Seeds over 11 per engine | 0 | 13 (0.0007%) | 138 (0.0062%) | 0.071% |
| Seeds left by the mergers | 2.46% | 13.4% | 20.4% | 49.9% |

Seeds left by each merger, now and with the earlier engine order:

| Merger | Nominal | Nominal, before | Full | Full, before |
|---|---|---|---|---|
| 0 | 2.68% (4.17 seeds per event) | 11.5% (5.46) | 21.7% (11.46) | 36.3% (14.50) |
| 1 | 2.22% (3.95) | 2.78% (2.66) | 19.0% (10.77) | 14.0% (7.73) |

An output frame holds 11 seeds, and at full occupancy the twelve engines find
about 22 seeds per event, so about a fifth of them cannot leave whatever the
order. Spreading the barrel pairs cuts the loss at nominal occupancy from
8.65% to 2.46%.

## Seed-finding efficiency

A pair counts when a generated track above 2 GeV has kept stubs in both layers
of an engine. The pair is found when that engine's output frame holds a seed
with the same inner and outer link and slot. The columns give the share that
passes the cuts alone, that reaches the engine's seed buffer, and that leaves
in the output frame. A track counts as seeded when any of its pairs is.

| Occupancy | Pairs | Cuts | Seed buffer | Output frame | Tracks | Track seeded, buffer | Track seeded, output |
|---|---|---|---|---|---|---|---|
| Nominal | 750,209 | 99.99% | 99.20% | 96.86% | 135,063 | 99.97% | 99.83% |
| High | 1,679,269 | 99.99% | 99.19% | 86.31% | 333,686 | 99.95% | 97.99% |
| Full | 1,860,558 | 99.99% | 99.20% | 78.88% | 337,039 | 99.96% | 97.53% |

With the earlier order the output column read 90.6%, 76.6% and 70.0%, and a
track was seeded at the output in 99.23%, 96.0% and 95.8% of cases. A first
run after the reorder had left the cut values with their engine numbers, so
two disk pairs ran with barrel cuts and passed only 96.5% of their true pairs.
The cut values now follow the pair.

The loss before the seed buffer is mostly the bend window of plus or minus one
code. A separate count over the same nominal events, with a short program
that is not kept, found 5,911 of 750,209 true pairs outside the bend window and
none outside the region mask. A window of plus or minus two keeps 99.99% of the
pairs in the buffer but adds 21% more pair tests and 3% more seeds, mostly
fakes, which cost more at the merger than they gain. The comparison below was
run on 20,000 events (seed 1, commit d6cf665) with the window constant changed
in a local copy of the model:

| Bend window | Nominal, track seeded at output | High | Full |
|---|---|---|---|
| plus or minus 1 (default) | 99.17% | 96.00% | 95.82% |
| plus or minus 2 | 99.15% | 95.75% | 95.53% |

## Queue depth

Copies truncated in the crossbar ports against queue depth (percent of copies,
then percent of events with the copy flag set):

| Depth | Nominal | High | Full |
|---|---|---|---|
| 2 | 0.0278%, 0.61% | 0.168%, 8.3% | 0.313%, 22.5% |
| 4 | 0, 0 | 0.0001%, 0.007% | 0.0012%, 0.099% |
| 6 | 0, 0 | 0, 0 | 0.00002% (4 copies), 0.002% |
| 8 | 0, 0 | 0, 0 | 0, 0 |

The burst cases of the same tool send 15 L1 stubs on each of *k* links, so
every copy goes to the inner port of engine 0:

| Links | Copies | Accepted, depth 8 | Truncated, depth 8 | Truncated, depth 7 |
|---|---|---|---|---|
| 1 | 15 | 15 | 0 | 0 |
| 2 | 30 | 30 | 0 | 2 |
| 3 | 45 | 31 | 14 | 14 |
| 6 | 90 | 31 | 59 | 59 |

A depth of 8 gives no copy truncation at any occupancy in these runs, and 6
would already lose only a few copies per million at full occupancy. The reason
is the generator's link rule, which puts a layer's stubs on two links only
(layer group and phi half). Two queues that receive a copy in every step while
the port takes one reach exactly 8 entries, so 8 is the smallest depth that
never truncates two full links into one port, and the burst case shows a
depth of 7 losing two copies there. With three or more links feeding one port
at full rate the store takes only 31 copies per window, so no depth helps. We
therefore keep 8 as long as the concentrators keep each layer on at most two
links. If a layer is spread over three or more links, copies will be lost at
the store window whatever the depth, and the depth must be set again from a run
with that link rule.

The losses that matter are at the mergers, as the tables above show.

## Shared port queues

A port with one queue for each pair of taggers would halve the broadcast and
the queue LUT RAM (`runs/pnr_full.md`, eighth round). In that schedule taggers
2q and 2q+1 take turns on one bus, so the copy of slot *s* reaches the ports in
step 2s-2 from an even link and in step 2s-1 from an odd link, and queue q of
every port takes both. The model has it as `port_queues = 3` (`--port-queues 3`
of `l1tt_rates`). Since 1fd389e it is the built design and the model's
default, and `--port-queues 6` gives the earlier six queues. With the commit
that added the option, before it was built:

```
build/model/l1tt_rates --events 100000 --seed 1 --port-queues 3 --queue-depth D
```

| Queues a port, depth | Copies truncated, full (15.00) | Pairs, full | Seeds over 11, full | Seeds left by the mergers, full |
|---|---|---|---|---|
| 6, 8 (built until 1fd389e) | 0 of 20,119,580 | 0 of 8,066,458 | 138 | 453,361 (20.40%) |
| 3, 14 | 0 | 0 | 138 | 453,361 |
| 3, 8 | 0 | 0 | 138 | 453,361 |
| 3, 6 | 0 | 0 | 138 | 453,361 |
| 3, 4 | 0 | 0 | 138 | 453,361 |

The nominal and high occupancies gave the same figures as the six-queue
ports in every row of the summary (no copy truncated, 13 seeds over 11 at high
occupancy). The burst cases into port 0 of engine 0 accept 15, 30 and then 31
copies for one to six links with either schedule at depth 8. Four entries
were enough here only because the generator's link rule feeds every port from
one tagger pair, so a shared queue gets at most one copy a step and the port
takes one a step. A port fed by two or three pairs serves each queue only every
second or third step, and the next section gives what that costs. The order in
which a port stores its copies does change, so frames differ event by event
even where the totals agree. The option was seen to refuse `--port-queues 5`
with status 2. The model's crossbar tests check the shared schedule copy by
copy (pair in one queue, round robin over three, overflow at depths 8 and 4,
slot 15 of an odd link, copies left at the window end).

## Shared port queues with a phi link map

The requirements do not say which layers arrive on which link, and the host
can rewrite the tables for any rule, so we also ran the model with a second
link rule.
With `--link-map phi` of `l1tt_rates`, link *l* carries every layer of one
sixth of the sector in phi (a stub with phi code *p* goes to link
floor(6*p*/4096), so link 0 takes codes 0 to 682 and link 5 takes 3414 to
4095), and its noise stubs are drawn over all eleven layers and the
same phi range. The noise count and the full-occupancy fill of each link are
those of the default rule, so full occupancy is still exactly 15 stubs a link.
Tables, port masks and engines are the default ones, so every port now gets
copies from links of all three tagger pairs. The default rule (`layers`) and
its output are unchanged. The default run at seed 1 was compared byte for byte
with the tool built before the option, and so were the frame files of
`l1tt_frames` for 2,000 events at nominal and full occupancy. The option was
seen to refuse `--link-map sixths` with status 2.

Each case ran on its own core, 100,000 events, seed 1, queue depth 8, at
commit 2b6c6ec (about 5 to 15 s a run):

```
build/model/l1tt_rates --events 100000 --seed 1 --queue-depth 8 \
    --port-queues 6|3 --link-map layers|phi --occupancy nominal|high|full
```

| Occupancy | Queues a port | Link map | Copies truncated | Pairs truncated | Seeds over 11 | Seeds left by the mergers | Tracks seeded at output |
|---|---|---|---|---|---|---|---|
| Nominal | 6 | layers | 0 of 5,531,168 | 0 of 1,410,703 | 0 | 19,962 (2.46%) | 99.83% |
| Nominal | 3 | layers | 0 of 5,531,168 | 0 of 1,410,703 | 0 | 19,962 (2.46%) | 99.83% |
| Nominal | 6 | phi | 0 of 5,456,561 | 0 of 1,378,946 | 0 | 18,417 (2.29%) | 99.84% |
| Nominal | 3 | phi | 0 of 5,456,561 | 0 of 1,378,946 | 0 | 18,417 (2.29%) | 99.84% |
| High | 6 | layers | 0 of 13,257,002 | 0 of 4,771,050 | 13 | 253,671 (13.35%) | 97.99% |
| High | 3 | layers | 0 of 13,257,002 | 0 of 4,771,050 | 13 | 253,671 (13.35%) | 98.00% |
| High | 6 | phi | 0 of 13,102,171 | 0 of 4,630,776 | 19 | 235,565 (12.64%) | 98.06% |
| High | 3 | phi | 30 (0.0002%, 0.011% of events) | 0 of 4,630,749 | 19 | 235,552 (12.64%) | 98.07% |
| Full | 6 | layers | 0 of 20,119,580 | 0 of 8,066,458 | 138 | 453,361 (20.40%) | 97.53% |
| Full | 3 | layers | 0 of 20,119,580 | 0 of 8,066,458 | 138 | 453,361 (20.40%) | 97.53% |
| Full | 6 | phi | 0 of 20,214,566 | 0 of 8,036,151 | 192 | 448,809 (20.22%) | 97.56% |
| Full | 3 | phi | 5,714 (0.0283%, 2.28% of events) | 0 of 8,031,728 | 191 | 448,030 (20.19%) | 97.56% |

The last column is the share of tracks above 2 GeV with stubs in both layers of
some engine that leave with a seed from at least one of their pairs. The two
link rules give different events from the same seed, so figures compare
across the queue schedules, not across the maps.

With the phi map the shared queues lose copies where the six-queue ports lose
none, 0.03% of the copies at full occupancy but in 2.3% of the events, which
all go out with the copy flag set. The same run at depth 12 and 16 truncates
the same 5,714 copies, so the loss comes from the late arrivals at the window
end, not from the queue depth, and a deeper queue will not buy it back. The
seeds hardly notice it. The share of true pairs that reaches a seed buffer
drops from 99.19% to 99.14% at full occupancy, and the track rate at the
output is the same to the second decimal, because a track has several pairs
and the mergers drop about a fifth of the seeds in any case.

The phi map also changes the generator's own losses. A track leaves most of
its stubs on one link, so links fill more unevenly, and at high occupancy the
generator drops 150,293 of 2,377,988 track stubs over 15 a link (6.3%),
against 129,970 (5.5%) with the layer map. That loss is ahead of the board and
the same for both schedules. Note also that the six-queue ports at depth 8
lose no copy with the phi map, although every layer now arrives on all six
links, so the warning in the queue-depth section (copies lost whatever the
depth once a layer is spread over three or more links) holds for the burst
cases, not for these occupancies. Which ports the truncated copies came from was not
looked at, because the tool prints no per-port counts.

## Cut study

The curvature and z0 cuts of the default tables were set near the largest
values in this table and rounded up. The 100,000-event run finds a few larger
values for D1D2 and L1D1, which is the 0.01% to 0.05% cut loss of that run.

```
true pairs, pT > 2 GeV, |z0| <= 15 cm, cuts open (engine numbers of the earlier order)
engine  pairs  |rinv| 99% 99.5% max   |z0| 99% 99.5% max   tanl 0.25% 0.5% 99.5% 99.75%
 0 L1L2 112927        1417  1423  1433         13    14    17       -148 -148    403    413
 4 L5L6  59062        1457  1472  1489         14    15    20       -148 -141    147    147
 6 D1D2  46370        1477  1512  1760         26    32    45        177  177    800    800
 9 D4D5  28993        1472  1504  1654         30    34    48        298  298    746    746
10 L1D1  47094        1435  1456  1760         19    19    45        146  149    704    725
```

## Thirteenth engine

The thirteen-engine build adds engine 12 on a layer pair of its own, with
ports 24 and 25, and merger 1 then takes engines 6 to 12 with its pointer at
E mod 7 and still sends at most 11 seeds a frame. We chose the pair from a
loss study of the twelve engines, tried the five most promising pairs as
engine 12, and kept D3D5. Every one of the five loses tracks at the output.
Since 3784ee4 the tools run thirteen engines by default, so the commands of
the sections above need `--engines 12` to give their figures again.

### Where the twelve engines lose tracks

With `--loss-study 1`, `l1tt_rates` follows every generated track above
2 GeV. For a track in the efficiency sample that leaves with no seed, it
names the furthest stage that any of its pairs reached. A track with no engine
pair is counted apart, with the layer pairs it does have stubs in. The study
stops the run if a seed in a buffer fails its own copy, window or cut test,
and it was seen to stop at event 1 on copies of the tool with the window's
bend test or the copy lookup broken. At 32d38dc, 100,000 events at each
occupancy, seed 1:

```
build/model/l1tt_rates --events 100000 --seed 1 --occupancy nominal|high|full --loss-study 1
```

| Tracks above 2 GeV | Nominal | High | Full |
|---|---|---|---|
| All | 150,305 | 375,248 | 375,337 |
| Seeded at the output | 134,831 (89.70%) | 327,009 (87.14%) | 328,701 (87.57%) |
| No engine pair | 15,242 | 41,562 | 38,298 |
| of these, no stub | 10,243 | 26,276 | 25,460 |
| of these, stubs in one layer | 4,991 | 13,813 | 12,753 |
| Best pair outside the pair window | 38 | 153 | 118 |
| Best pair fails the cuts | 2 | 3 | 4 |
| Best seed dropped at the merger | 192 | 6,521 | 8,216 |

No track lost its last pair to a truncated copy, the pair finder or a full
seed buffer. Almost every track without an engine pair bends out of the sector
in phi before it has stubs in two layers. A short program that is not kept
found this for 10,232 of the 10,243 tracks without a stub and 4,978 of the
4,991 with one at nominal occupancy, so no layer pair can recover them. The
few with stubs in two layers or more mostly lost stubs to the cap of 15 a
link, which is why high occupancy has most of them. Their layer pairs, the
five largest sums over the three occupancies (a track counts once for each
pair it has):

| Pair | Nominal | High | Full |
|---|---|---|---|
| L1L4 | 2 | 310 | 16 |
| L2L4 | 0 | 304 | 13 |
| L4L6 | 0 | 222 | 6 |
| L1D2 | 1 | 187 | 17 |
| D3D5 | 3 | 171 | 17 |

L1D5 (175 in all) and D1D3 (143) come next.

### Five pairs as engine 12

Each candidate went into a local copy of the model at 32d38dc as the
thirteenth entry of `kEngineLayers`. Its cut study (`--cut-study 1 --engines
13`, 100,000 events, seed 1, cuts open) gave its largest `|rinv|` and `|z0|`,
which we rounded up to a multiple of 50 and of 5 cm, but not below the 1,500
and 20 cm of the barrel pairs. The copy was then rebuilt with those cuts and
run with `--engines 13 --loss-study 1` on the same events.

| Engine 12 | Largest \|rinv\|, \|z0\| | Cuts | Seeded at the output, nominal | High | Full | Merger 1 truncation, full |
|---|---|---|---|---|---|---|
| none (twelve engines) | | | 134,831 | 327,009 | 328,701 | 19.02% |
| L1L4 | 1,441, 16 | 1,500, 20 | 134,778 (-53) | 325,753 (-1,256) | 327,195 (-1,506) | 31.58% |
| L2L4 | 1,445, 17 | 1,500, 20 | 134,776 (-55) | 325,887 (-1,122) | 327,258 (-1,443) | 29.58% |
| L4L6 | 1,475, 18 | 1,500, 20 | 134,790 (-41) | 325,781 (-1,228) | 327,330 (-1,371) | 26.76% |
| L1D2 | 1,512, 23 | 1,550, 25 | 134,798 (-33) | 326,013 (-996) | 327,495 (-1,206) | 25.41% |
| D3D5 | 1,527, 30 | 1,550, 30 | 134,819 (-12) | 326,469 (-540) | 328,014 (-687) | 22.26% |

A candidate seeds exactly the tracks of its row in the table before, at most
328 over the three runs, and its own seeds push more of the other engines'
seeds out of merger 1. The loss follows the seeds a pair adds to merger 1, at
nominal occupancy 96,214 for L1L4, 89,892 for L2L4, 62,239 for L4L6, 48,276
for L1D2 and 30,673 for D3D5. Most of them are second seeds of tracks that
have other pairs. D3D5 loses the fewest tracks at all three occupancies, so
engine 12 is D3D5 with `|rinv|` up to 1,550 and `|z0|` up to 30 cm. For scale,
a thirteenth engine with no pair at all, which only moves merger 1's pointer
to E mod 7, seeds 2, 25 and 38 more tracks than twelve engines (32d38dc,
`--engines 13`).

The cut study line of engine 12 at 3784ee4 (`--cut-study 1`, thirteen engines
by default) is the same as in its trial:

```
engine       pairs  |rinv| 99% 99.5% max   |z0| 99% 99.5% max   tanl 0.25% 0.5% 99.5% 99.75%
    12 D3D5  28969        1441  1462  1527         18    20    30        289  298    689    689
```

Its tables are sensible beside the other disk pairs. `pair_reach` gives
tan(lambda) from 2.18 to 10.0 and dr from 7.0 to 32.1 cm, the longest lever arm
of the disk pairs (D4D5 reaches 16.0 cm). The tan(lambda) cut runs from code
270 to 1463 (2.11 to 11.43) and holds the true pairs' 0.25% to 99.75% range of
289 to 689. Over the longer lever arm the pair window opens one region further
than for D4D5 at the largest bends (regions 0 to 3 for bend 7 in region 0).

### Twelve and thirteen engines

At 3784ee4, the same events, one run for each engine count and occupancy:

```
build/model/l1tt_rates --events 100000 --seed 1 --engines 12|13 --occupancy nominal|high|full --loss-study 1
```

The thirteen-engine output is byte for byte that of the D3D5 trial. The
twelve-engine output is that of the tool at 27f6b05 with the per-port line and
the loss study added.

| Occupancy | Engines | Copies truncated, every port (24 and 25 included) | Pairs | Seeds | Merge truncation, link 0 | Merge truncation, link 1 | Tracks seeded at the output |
|---|---|---|---|---|---|---|---|
| Nominal | 12 | 0 of 5,531,168 | 1,410,703 | 812,364 | 11,178 (2.68%) | 8,784 (2.22%) | 134,831 |
| Nominal | 13 | 0 of 5,811,155 | 1,460,977 | 843,037 | 11,178 (2.68%) | 12,882 (3.03%) | 134,819 |
| High | 12 | 0 of 13,257,002 | 4,771,050 | 1,899,851 | 142,220 (14.51%) | 111,451 (12.12%) | 327,009 |
| High | 13 | 0 of 13,933,234 | 4,934,403 | 1,969,789 | 142,220 (14.51%) | 149,063 (15.06%) | 326,469 |
| Full | 12 | 0 of 20,119,580 | 8,066,458 | 2,222,981 | 248,612 (21.69%) | 204,749 (19.02%) | 328,701 |
| Full | 13 | 0 of 21,281,506 | 8,385,920 | 2,304,368 | 248,612 (21.69%) | 257,787 (22.26%) | 328,014 |

Pairs are those the finders found and seeds those that passed the cuts,
before the buffers (13 at high and 138 at full occupancy were over 11 in one
engine, with either engine count). The gain of the thirteenth engine is -12
tracks at nominal (-0.008% of the tracks above 2 GeV), -540 at high (-0.14%)
and -687 at full occupancy (-0.18%). Of the efficiency sample, 99.82%, 97.79%
and 97.32% are seeded at the output, against 99.83%, 98.00% and 97.53%.
Merger 1 sends the extra seeds out of the same 11 slots, so its truncation
grows at every occupancy and merger 0 is unchanged. Events with the merge flag
in either frame rise from 4.57% to 5.04%, 38.56% to 40.94% and 49.91% to
52.07%.

What this leaves unchecked:

* Only five pairs were tried. The cost follows the seeds a pair adds to
  merger 1, so a pair that is rarely hit (L1D5 or D1D5, say) might lose fewer
  tracks than D3D5. None can gain much, because the tracks without a pair are
  almost all out of the sector.
* The rounding rule above gives 18 of the 24 cut values of engines 0 to 11
  from their largest values in the same cut study. It does not give the
  curvature cut of L5L6 (1,550 where the rule gives 1,500), both cuts of D1D2
  (1,750 and 40 under its largest 1,760 and 45) and of L1D1 (1,650 and 35
  under 1,760 and 45), or the z0 cut of L2D1 (30 under 33). Those cuts were
  left as they were.
* The loss study puts a passing pair that is missing from a buffer at the
  buffer when that buffer overflowed in the event and at the pair finder
  otherwise. Neither happened in these runs.
* The RTL was not run with thirteen engines here, and the long-run rate check
  calls `l1tt_rates` without `--engines`, so it now compares against thirteen
  engines.

## Not checked

The figures come from the toy generator alone. Its track count (2 per event at
nominal, 5 at high and full), its noise and its link rule are assumptions, and
the copy figures above depend on the link rule. The RTL was not run here. The
generator uses the C library's sin, asin, log and exp, so another C library may
round a stub differently and give slightly different figures for the same
seed.
