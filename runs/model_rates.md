# Model truncation and seed-finding rates

We ran the bit-exact model on 100,000 generated events at each of the three
occupancies, with the default tables, twelve engines and all six links
released. The run was made at commit d6cf665 with:

```
make -C model
build/model/l1tt_rates --events 100000 --seed 1
build/model/l1tt_rates --events 100000 --seed 1 --queue-depth 2   # and 4, 6
build/model/l1tt_rates --events 100000 --seed 1 --cut-study 1
```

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
| Seeds left by the mergers | 8.65% | 22.7% | 28.6% | 67.6% |

The high occupancy averages 9.63 stubs per link after the generator drops
stubs over 15 on a link (5.5% of track stubs). Most of the seeds left are
those of merger 0, as the split shows:

```
  merger                70272 / 812364          8.6503%    16.8060%     (nominal)
    merger 0            62881 / 546204         11.5124%   5.46 seeds per event
    merger 1             7391 / 266160          2.7769%   2.66 seeds per event
  merger               635038 / 2222843        28.5687%    67.6130%    (full)
    merger 0           526529 / 1449704        36.3198%   14.50 seeds per event
    merger 1           108509 / 773139         14.0349%   7.73 seeds per event
```

## Seed-finding efficiency

A pair counts when a generated track above 2 GeV has kept stubs in both layers
of an engine. The pair is found when that engine's output frame holds a seed
with the same inner and outer link and slot. The columns give the share that
passes the cuts alone, that reaches the engine's seed buffer, and that leaves
in the output frame. A track counts as seeded when any of its pairs is.

| Occupancy | Pairs | Cuts | Seed buffer | Output frame | Tracks | Track seeded, buffer | Track seeded, output |
|---|---|---|---|---|---|---|---|
| Nominal | 750,209 | 99.99% | 99.20% | 90.64% | 135,063 | 99.97% | 99.23% |
| High | 1,679,269 | 99.99% | 99.19% | 76.59% | 333,686 | 99.95% | 96.00% |
| Full | 1,860,558 | 99.99% | 99.20% | 69.95% | 337,039 | 99.96% | 95.80% |

The 0.8% lost before the seed buffer is the bend window of plus or minus one
code. A separate count over the same nominal events, with a short program
that is not kept, found 5,911 of 750,209 true pairs outside the bend window and
none outside the region mask. A window of plus or minus two keeps 99.99% of the
pairs in the buffer but adds 21% more pair tests and 3% more seeds, mostly
fakes, which cost more at the merger than they gain. The comparison below was
run on 20,000 events (seed 1) with the window constant changed in a local copy
of the model:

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

The losses that matter are at the mergers. Merger 0 serves the six barrel
engines, and one barrel track gives up to six seeds (L1L2, L2L3, L3L4, L4L5,
L5L6 and L1L3), so at nominal occupancy 11.5% of its seeds are left and at
full occupancy 36%. Each track still keeps at least one seed in 99.2% of cases
at nominal occupancy and 95.8% at full.

## Cut study

The curvature and z0 cuts of the default tables were set near the largest
values in this table and rounded up. The 100,000-event run finds a few larger
values for engines 6 and 10, which is the 0.01% to 0.05% cut loss.

```
true pairs, pT > 2 GeV, |z0| <= 15 cm, cuts open
engine  pairs  |rinv| 99% 99.5% max   |z0| 99% 99.5% max   tanl 0.25% 0.5% 99.5% 99.75%
     0 112927        1417  1423  1433         13    14    17       -148 -148    403    413
     4  59062        1457  1472  1489         14    15    20       -148 -141    147    147
     6  46370        1477  1512  1760         26    32    45        177  177    800    800
     9  28993        1472  1504  1654         30    34    48        298  298    746    746
    10  47094        1435  1456  1760         19    19    45        146  149    704    725
```

## Not checked

The figures come from the toy generator alone. Its track count (2 per event at
nominal, 5 at high and full), its noise and its link rule are assumptions, and
the copy figures above depend on the link rule. The RTL was not run here. The
generator uses the C library's sin, asin, log and exp, so another C library may
round a stub differently and give slightly different figures for the same
seed.
