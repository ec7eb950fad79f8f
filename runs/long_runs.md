# Long runs of the top-level testbench

`make long` runs the test `long_rates` of the top-level testbench once per
line of `tests/cases/tb/long.txt`: 100,000 events at nominal, high and full
occupancy, as many as the model's figures in `runs/model_rates.md` were made
from. Every output frame is checked against the model bit for bit, as in the
short tests. The sources send idle frames before and after the counted
events, so the counters hold exactly those events. After the last one the
test takes a snapshot, reads the 112 port, engine and merger counters over
SPI and requires each to equal the model's sum over the same events.
`scripts/long_rates.py` then compares the RTL's truncation rates with the
model's.

The test lives in `tb/release/tb_long.svh`. `tb/tb_tests.svh` includes it and
names it in its test list (two lines), since a test of the top-level
testbench cannot be added from outside that file.

## Run time

The short tests are built at `-O0`, which compiles in under a minute. The long
runs are built at `-O2` into `build/long`, which took 989 s and 1,228 s on
the shared machine. Before the runs we measured 2,000 events at full
occupancy, with the counter reads, at 45 s, which put 100,000 events at
about 35 minutes. The three runs took 1,435 s, 1,539 s and 1,550 s, each on
one core, two of them side by side. The counter reads take about 3 ms of
simulated time, so each line sets `+timeout_us=45000`.

## Results

Run at 59fc877 with the testbench's generator seed 1 (generator seeds 7919,
7920 and 7921 for the three occupancies). All three passed, with every frame
matching and every counter equal to the model's:

```
frames: out0 105052 data 136 idle 0 test, out1 105052 data 136 idle 0 test, 0 mismatches
latency: 200080 frames checked, offset 2972814 to 2972814 ps, frame start toggles checked 210378
```

The table gives the truncated share of the items reaching each stage. The
stream column is the model on the testbench's own generator seed and event
count. The model column is the mean of the model over generator seeds 1 to 5
at 100,000 events, with its standard deviation over those seeds.

| Occupancy | Stage | RTL, truncated of all | RTL | Stream | Model | Spread | Deviations |
|---|---|---|---|---|---|---|---|
| nominal | copies | 0 of 5,532,068 | 0 | 0 | 0 | 0 | 0.0 |
| nominal | pairs | 0 of 1,412,775 | 0 | 0 | 0 | 0 | 0.0 |
| nominal | seeds over 11 per engine | 0 of 813,249 | 0 | 0 | 0.0000% | 0.0001% | 0.4 |
| nominal | seeds left by the mergers | 20,628 of 813,249 | 2.5365% | 2.5149% | 2.4340% | 0.0430% | 2.2 |
| high | copies | 0 of 13,255,824 | 0 | 0 | 0 | 0 | 0.0 |
| high | pairs | 0 of 4,768,453 | 0 | 0 | 0 | 0 | 0.0 |
| high | seeds over 11 per engine | 18 of 1,899,271 | 0.0009% | 0.0009% | 0.0009% | 0.0004% | 0.2 |
| high | seeds left by the mergers | 253,177 of 1,899,253 | 13.3303% | 13.3302% | 13.3110% | 0.0321% | 0.5 |
| full | copies | 0 of 20,117,144 | 0 | 0 | 0 | 0 | 0.0 |
| full | pairs | 0 of 8,065,271 | 0 | 0 | 0 | 0 | 0.0 |
| full | seeds over 11 per engine | 77 of 2,220,677 | 0.0035% | 0.0035% | 0.0044% | 0.0013% | 0.7 |
| full | seeds left by the mergers | 451,133 of 2,220,600 | 20.3158% | 20.3160% | 20.3916% | 0.0769% | 0.9 |

No outer copy went untested in any run. The per-merger figures agree in the
same way (at most 2.2 deviations, `build/long` after a run). The outputs
carried 7.93, 16.46 and 17.69 seeds per event.

Tracks seeded at the output cannot be counted from the RTL, because only the
model's generator knows the tracks. Since every output frame of the runs
matched the model, the model's figure on the same stream applies: 99.81%,
98.03% and 97.56% at nominal, high and full occupancy, against 99.83%,
97.99% and 97.53% in `runs/model_rates.md`.

## Release run

The release run of 67bc01b (`make release`, `runs/release_1.0.md`) ran the
three lines again on the RTL with the spy, the input delay training and the
area work of the seventh round of full-size runs. The -O2 build took 1,175 s
and the runs 1,236 s, 1,450 s and 1,610 s on a machine shared with four
place-and-route runs. All three passed, and every count of the table above
came out the same, with the same frame and latency lines.

## Thirteen engines

The release checks of 0137b7f (`runs/release_checks.md`) ran the three long
runs with thirteen engines, 100,000 events each, in 2,544, 2,804 and 3,078 s
after a 253 s build on a shared machine. Every frame matched the model and
every rate was within the model's spread, but the bench summed and compared
the counters of ports 0 to 23 and engines 0 to 11 only, so its seeds row
left engine 12 out (2,220,677 seeds at full occupancy, where the merger rows
count 2,302,300); the merger rows, read from the mergers' own counters,
include it:

| Occupancy | Merger truncation, RTL | Model, seeds 1 to 5 | Link 1, RTL | Tracks seeded (model, stream) |
|---|---|---|---|---|
| nominal | 2.9158% | 2.8270% +- 0.0489% | 3.0839% | 99.79% |
| high | 14.7585% | 14.7473% +- 0.0309% | 15.0492% | 97.80% |
| full | 21.9048% | 21.9837% +- 0.0797% | 22.1949% | 97.34% |

Since 403fa63 the bench takes the engine count from CONFIG and reads every
port's and engine's counters (9 x 13 + 4 = 121 against the model).
`make long` of 4f0dad2 (fresh clone, shared machine) then passed 3 of 3 with
every counter compared: seeds 0 of 843,747, 18 of 1,969,232 and 77 of
2,302,377 over 11 an engine at nominal, high and full occupancy, merger
figures as above, all within the model's spread.

## Release run of bc38168

The third release run of 1.1 (`runs/release_1.1.md`) ran the three lines on
bc38168 (the reset trees, the merger's one-hot select and the HyperRAM
trailer flags of the fourteenth round) on a machine shared with four
place-and-route runs and the coverage step. The runs took 1,891 s, 2,223 s
and 2,417 s, 3,108 s for the step with its build. All three passed; every
count of the table above came out the same (compared line by line with the
release log), with the frame and latency lines of the 006b520 run:

```
frames: out0 105052 data 136 idle 0 test, out1 105052 data 136 idle 0 test, 0 mismatches
latency: 200080 frames checked, offset 2997814 to 2997814 ps, frame start toggles checked 210378
latency: frame end 87.91 BX after the aligned header, limit 128 BX
```

## Run at 006b520

The release run of 598e64d did not finish its long runs, because the `-O2`
build was still compiling after an hour on the shared machine. Two changes
brought the build back: the slow-path code (constructors and the symbol
table) is compiled at `-O0`, and the long-run testbench is built with
`L1TT_LONG`, which leaves only `long_rates` in the test dispatch, so the
evaluation code of the other tests is not compiled. At 006b520 (the timeline
with registered link flags, the pipeline and core reset copies, before the
spy, engine and host register stages) the build took 304 s and the three runs
1,733 s, 1,999 s and 2,241 s, three side by side, on a machine shared with
four other simulation jobs, 46 minutes in all. All three passed, and every
count of the table above came out the same. The frames and the latency:

```
frames: out0 105052 data 136 idle 0 test, out1 105052 data 136 idle 0 test, 0 mismatches
latency: 200080 frames checked, offset 2997814 to 2997814 ps, frame start toggles checked 210378
latency: frame end 87.91 BX after the aligned header, limit 128 BX
```

The frame start is one BX later than at 59fc877, since the units read the
timeline two cycles late.

## First comparison and its fix

The first version of `scripts/long_rates.py` compared each rate with the
model's 100,000 events of generator seed 1 and took a binomial standard
error. It failed on the full run:

```
long_rates: FAIL full seeds: 77 of 2220677 in the RTL, 138 of 2222981 in the model (4.2 standard errors)
```

The model on the testbench's own stream gives 77 of 2,220,684, so the RTL
is right. Seeds over 11 per engine are lost several at a time whenever an
engine overflows, so the binomial error is several times too small, and the
model itself gives 138, 120, 81, 73 and 81 for seeds 1 to 5. The nominal
merger figure was 3.2 binomial errors away for the same reason. The script
now takes the standard deviation of the model over seeds 1 to 5 at the same
event count and allows four of them, widened for the small number of seeds.
It fails on `tests/cases/flow/long_bad`, a result line with counters that
differ and a merger loss four times too high, before every `make long`.

## Not checked

The testbench's stream is offset by a few events against the model's stream
of the same seed, because the generator also runs while the sources send
idle frames, so the stream column is close to the RTL but not equal. Five
seeds give only a rough spread. The thirteenth engine and table writes during
a long run were not part of these runs.
