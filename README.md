# Erubescite-DPD

Erubescite-DPD is the four-lane downlink modulator with digital predistortion of a high-rate Earth-observation
modulator ASIC, built in IHP SG13G2 at 135 MHz. Two AXI4-Stream encoder ports feed four carrier lanes through a
per-beat crossbar. Each lane maps QPSK to 16APSK symbols, shapes them with a polyphase root-raised-cosine filter
at two samples per symbol, predistorts them through two 256-entry gain tables and aligns them into the DAC
clock. A shared recursive least-squares fitter captures one lane's feedback, fits a ten-term memory polynomial
and writes the lane's tables. One lane partition (`dpd_lane`, three SRAMs) is hardened once and placed four
times under the top (`dpd_top`, four SRAMs of its own).

<img src="runs/dpd_lane_routed.png" width="220" alt="Routed lane partition"> <img src="runs/dpd_top_routed.png" width="480" alt="Routed top with its four lanes">

Both levels were built by `make` from an empty folder on the current RTL. The lane routes clean in its 1,109.76
by 1,330.56 um outline; its whole `signoff` run passes 27 checks, setup among them, and leaves three listed misses
open (`runs/lane_rebuild.rst`, the same figures again in `runs/top_routed.rst`). The top, flow of commit 11e2b2e,
routes with 0 router markers and 0 antenna violations in a 4,570 by 1,988.28 um die (`runs/top_routed.rst`, the
right-hand picture); its whole `signoff` run passes lock, bench, coverage, mutants, LVS, the kit's DRC deck,
placement, routing, power and IR drop, runs every gate-level simulation clean (the check failed only on a pending
row that nothing failed any more, since removed), and fails slack (setup -1.320 ns at slow), electrical,
clocks (shift-mode port skew), size and crossings. Equivalence and RTL comparison failed there on the lanes' scan
inputs and pass in a run of their own once those inputs are held in functional mode (commit 2ee2443). The
crossing miss, a scan segment that ended on a synchronizer's first stage, has a fix in the flow (commit 8c7e360)
that a top built on the committed flow (commit e541e0a) passes; that top reads setup -1.304 ns and has had
every check but DRC, bench, coverage and mutants (`runs/top_routed.rst`). **The design is not signed off.**
Neither level has a `signoff` run with SIGNOFF PASS; what is open is listed below and in `signoff/pending`.

RTL freeze was declared at commit 2ab66a8. The lane's placed standard-cell area then was 459,758 um2
(`runs/lane_routing.rst`), and 56% utilization with macros and halos at an aspect near 1:1.2 gives its outline of
1,109.76 by 1,330.56 um. Since then one RTL change was made, for a failing test: every clock gate is open while
its registers' reset is asserted, because the gate-level simulation from random starts read registers behind
closed gates at their start value; the same commit names one register for the fitter's merged window select
(commit 4f8012d, `runs/reset_gates.rst`). Known candidates for the next change, each from a path report: the fitter's second multiplier, whose operand
registers drive 900 um nets into it (setup at sign-off), and the sample square and the multiplier-to-accumulator
paths of the fitter.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lane latency, symbol to DAC port, less the skew | at most 28 core cycles | 21 | lane testbench `workload`, commit c77f3b9 |
| fitter cycles per fitted sample | at most 256 | 209 | top testbench `workload`, commit 9f88148 |
| fit quality, closed loop with amplifier model | below -41 dB after the fit | -43.1 to -43.9 dB | top testbench `fit`, commit 0371ae3 |
| lane testbench mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff` on the rebuilt lane, `runs/top_routed.rst` |
| top testbench mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | whole `signoff` run on the routed top, `runs/top_routed.rst` |
| coverage, lines and branches | 90% | lane 100% and 100%, top 98.65% and 96.98% | whole `signoff` runs of both levels, `runs/top_routed.rst` |
| lane cells (synthesis) | 36,000 x 1.5 | 35,947 | `signoff` size on the rebuilt lane, commit 32b2b16, `runs/lane_rebuild.rst` |
| top cells of its own (sign-off count, buffers and ties aside) | 32,000 x 1.5 | 60,685 (miss) | whole `signoff` run on the routed top, `runs/top_routed.rst` |
| lane utilization with macros and halos | 56% | 58.0% routed, aspect 1.199 | `make check-utilization` on the rebuilt lane, `runs/lane_rebuild.rst` |
| lane setup at slow_1p08V_125C, placed | within 5% of the period (-0.37 ns) | -0.009 ns | `runs/lane_rebuild.rst` |
| top setup at slow_1p08V_125C, placed | within 5% of the period (-0.37 ns) | -0.019 ns on the routed lane views (flow of commit 11e2b2e); earlier flows -0.414 and -0.944 ns | `runs/top_routed.rst`, `runs/top_rebuild.rst` |
| core_clk insertion, pin to lane flop, and skew over top and lanes | at most 4.6 ns and 0.6 ns | 3.804 ns and 0.549 ns at slow, routed top | `make check-clock-tree`, `runs/top_routed.rst` |
| top routing | 0 overflow, 0 DRC, 0 antenna | 0 overflow, 0 router markers, 0 antenna violations; kit DRC 0 markers, LVS pass | `runs/top_routed.rst` |
| lane setup and hold, extracted, every corner and mode | 0 ns | setup +0.144 ns at slow; output hold in shift -0.060 ns on dac_valid (miss) | `signoff` on the rebuilt lane, commit 32b2b16, `runs/lane_rebuild.rst` |
| lane routing | 0 overflow, 0 DRC, 0 antenna | 0, 0, 0 | `runs/lane_routing.rst` |
| lane whole sign-off run | SIGNOFF PASS | 27 checks pass; slack (dac_valid hold in shift), clocks (one pin at 156.33 ps) and electrical (15 unbuffered ports) stay open (miss) | `runs/lane_rebuild.rst`, `runs/top_routed.rst` |
| top whole sign-off run | SIGNOFF PASS | fails slack (setup -1.320 ns at slow in func, output hold -0.213 ns in shift), electrical (18 pins over capacitance), clocks (shift-mode port skew 3.05 ns against 1.2), size and crossings (miss) | `signoff run signoff/dpd_top.toml`, flow of commit 11e2b2e, `runs/top_routed.rst` |
| top timing read flat, both netlists | 0 ns | setup -1.295 ns at slow in func; hold -0.046 ns in func and -0.770 ns in shift (miss) | `make check-flat-timing`, `runs/top_routed.rst` |
| lane DRC and LVS (kit decks) | no marker, no mismatch | pass, pass | `runs/lane_rebuild.rst` |
| lane static IR drop | at most 1.5% per rail | 0.156% VDD, 0.129% VSS, fed at the lane's TopMetal1 pins | `signoff` on the rebuilt lane, `runs/lane_rebuild.rst` |
| lane power, workload run at typical | none | 64.9 mW | `runs/signoff.csv`, rebuilt lane |
| core_clk insertion in a lane | at most 2.7 ns | 2.137 ns at slow | `make check-clock-tree`, `runs/lane_rebuild.rst` |
| core_clk skew in a lane | at most 0.6 ns | 0.447 ns at slow | `make check-clock-tree`, `runs/lane_rebuild.rst` |
| hold buffers, share of standard-cell area | under 10% per level | lane 1.24%, top 1.19% (969 buffers) | `make check-hold-report`, `runs/lane_rebuild.rst`, `runs/top_routed.rst` |
| scan shift through every chain | every chain exactly its length | lane 2 chains of 1,351; top 8 chains of 2,411 to 2,417 through the top segment and a lane chain (routed top) | `make check-scan-shift`, `runs/top_routed.rst` |
| four-state simulation, control outputs after reset | none unknown | none at either level (both rebuilt) | `make check-fourstate`, `runs/top_routed.rst` |

| register reset values from random starts, RTL | every register at its reset value | 10 of 10 seeds; the old clock gate fails 9 | `tests/random_start/run.sh` in CI, commit 32b2b16, `runs/reset_gates.rst` |

The top's floorplan has 30 um channels and a 45 um strip, for a die of 4,570 by 1,988.28 um against the planned 4,300 by 1,650 um, because the lane and the fitter are larger than planned (`doc/design_review.rst`, C1 and C3). The top has no ECO stage: an ECO round on the routed top of 2ab66a8 made it worse and was not kept (`runs/top_eco.rst`). The flow's final-stage timing report reads no extracted wire at the top (`runs/top_routed.rst`); sign-off's figures are the ones to go by. Figures at fast_1p32V_m40C rest on the SRAMs' -55 C view and are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy and pytest. The kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform files from
`$FLOW_HOME/platforms/ihp-sg13g2` at run time.

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs `signoff run --only lock,design,bench,mutants,coverage`
on both levels, the lane flow through global placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on both levels,
`scripts/check_floorplan.py` on the placed lane with its bad-input test, the register reset values from ten
random starts on the RTL (`tests/random_start/run.sh`) with its bad input (the old clock gate, which must fail),
and the reference-model tests. It passed in a fresh clone at commits c657f88, e541e0a and 6b512cd (10 steps, 0 failed, about
25 minutes each).

Two unit testbenches of the fitter run outside CI, each built with Verilator into `build/fitter/`.
`tests/unit/fitter/run.sh` checks the fitter and the evaluator bit for bit against `model/fitter.py` on the cases of
`tests/cases/fitter`, on a run with lane-bus stalls and on two capture errors. `tests/unit/fitter/cmul_run.sh` checks
`fit_cmul` against full-width products, on three instances with different rounding bits.

## Building

| command | result |
|---|---|
| `make LEVEL=dpd_lane views` | lane synthesis, floorplan, placement, tree, routing, GDS and hand-off views in `build/dpd_lane/` |
| `make LEVEL=dpd_top views` | the same for the top with the lane's views |
| `make lane`, `make top` | both of the above |
| `make signoff` | both levels from a clean checkout, then the sign-off runs and the project's own checks |

Each stage writes a checkpoint database and reruns only when the content of its inputs changes. Make `build/` a
link to a folder outside the checkout before a long run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `lane/`, `top/` |
| `tb/` | the self-checking testbenches of both levels |
| `model/` | bit-exact reference models of the lane and the fitter, with their tests |
| `tests/` | unit tests (`unit/`) and the inputs the project writes (`cases/`) |
| `constraints/` | SDC per level and mode, and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list and the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run records, layout pictures and the table of runs |

## Open items

See `signoff/pending` for the rows that `signoff` reads, and `runs/` for the runs behind them.
