# Erubescite-DPD

Erubescite-DPD is the four-lane downlink modulator with digital predistortion of a high-rate Earth-observation
modulator ASIC, built in IHP SG13G2 at 135 MHz. Two AXI4-Stream encoder ports feed four carrier lanes through a
per-beat crossbar. Each lane maps QPSK to 16APSK symbols, shapes them with a polyphase root-raised-cosine filter
at two samples per symbol, predistorts them through two 256-entry gain tables and aligns them into the DAC
clock. A shared recursive least-squares fitter captures one lane's feedback, fits a ten-term memory polynomial
and writes the lane's tables. One lane partition (`dpd_lane`, three SRAMs) is hardened once and placed four
times under the top (`dpd_top`, four SRAMs of its own).

<img src="runs/dpd_top_units.png" width="640" alt="Top placement: four lanes along the south edge, the top's SRAMs along the north edge, and the top's cells coloured by unit">

The picture is the placed top of commit 0d20667: the four lanes (dark) along the south edge, the four top SRAMs
(grey) along the north edge, and the top's cells, with the fitter's units in colour (`scripts/unit_map.py`).

## Status

**Release 1.0 is not signed off.** Neither level has SIGNOFF PASS.

* The lane, built by `make` on commit 0d20667, ends its whole `signoff` run SIGNOFF OPEN: 28 checks pass,
  DRC, LVS, bench, mutants, coverage, gate-level simulation, equivalence, crossings, electrical and clocks among
  them, and one row is open, the `dac_valid` output setup at slow (-0.053 ns), whose path carries 0.81 ns of delay
  cell that its shift-mode hold needs (`runs/lane_closure.rst`).
* The top, built by `make` on commit 0d20667 on that lane, routes with 0 overflow, 0 router markers and 0
  antenna violations in a 4,570 by 1,988.28 um die. It was judged in two `signoff` runs with the DRC deck apart
  for time (`runs/top_closure.rst`): 24 checks pass, among them LVS, gate-level simulation, equivalence, RTL
  comparison, crossings, routing, power, IR drop and, new this pass, size and clocks (the shift-mode port window; the run failed the check only on its pending row, which nothing failed any more and which is now removed).
  Open: setup -0.918 ns at slow in func (the fitter's lag-search compare), output hold in shift on the DAC pins
  (-0.492 ns at slow), capacitance on 6 SRAM output pins (83.56 fF against 64), and `levels`, since the lane is not
  passed. The top's DRC on this database had not finished, so it has no DRC figure and no whole run.

Known weaknesses, each with its figure:

* The top testbench's `frac_delay` run passes at 0.90 dB of ripple against its 1.0 dB bar.
* Top mutants 24 and 103 and lane mutant 98 are caught only by a unit testbench or a proof that the sign-off
  mutants check does not run; five more survivors cannot be caught at the ports (`runs/mutants.rst`).
* The lane's own estimate of wire capacitance is still the platform's (`runs/rc_correlation.rst`).

What is closed and what is open, by item, is in the table below and in `signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lane latency, symbol to DAC port, less the skew | at most 28 core cycles | 21 | lane bench in the lane's whole run, 0d20667, `runs/lane_closure.rst` |
| fitter cycles per fitted sample | at most 256 | 209 | top bench, `build/signoff/top_function`, 0d20667, `runs/top_closure.rst` |
| fit quality, closed loop with amplifier model | below -41 dB after the fit | -43.1 to -43.9 dB | top testbench `fit`, commit 0371ae3 |
| lane mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | lane's whole run, 0d20667, `runs/mutants.rst` |
| top mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (the five survivors cannot be caught at the top's ports, `runs/mutants.rst`) | `build/signoff/top_function`, 0d20667 |
| top testbench time | 40 s | 11.5 s for the ten runs | commit 614aae6, `runs/mutants.rst` |
| coverage, lines and branches | 90% | lane 100% and 100%, top 98.65% and 96.98% | both levels, 0d20667 |
| lane cells | 72,000 | 35,947 synthesized | lane's whole run, 0d20667 |
| top cells of its own | 120,000 | 60,685 | top's run, 0d20667 |
| lane outline | 1,470,000 to 1,476,700 um2 | 1,476,602 um2 (1,109.76 by 1,330.56 um) | lane's whole run, 0d20667 |
| lane utilization with macros and halos | 56% | 58.0%, aspect 1.199 | `make check-utilization`, 0d20667 |
| lane setup and hold, extracted, every corner and mode | 0 ns | setup -0.053 ns on `dac_valid` output at slow (miss); hold +0.017 ns | lane's whole run, 0d20667, `runs/lane_closure.rst` |
| lane port buffers, clock-pin slew, shift-mode output hold | pass | pass (all three closed this pass) | lane's whole run, 0d20667 |
| lane whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, slack open (miss) | `runs/lane_closure.rst`, 0d20667 |
| lane DRC and LVS (kit decks) | no marker, no mismatch | pass, pass | lane's whole run, 0d20667 |
| lane static IR drop, power | at most 1.5% per rail | pass; 65.36 mW at typical | lane's whole run, 0d20667 |
| core_clk in a lane, insertion and skew | 2.7 ns and 0.6 ns | 2.111 ns and 0.439 ns at slow | `make check-clock-tree`, 0d20667 |
| flow's global-route wire estimate against extraction | agree | 0.94 of extraction in the median of 20 long nets, was 0.43 | `scripts/rc_table.py`, `runs/rc_correlation.rst` |
| top setup at slow, extracted | 0 ns | -0.918 ns, 109 endpoints (was -1.320, 345) (miss) | top's run, 0d20667, `runs/top_closure.rst` |
| top hold | 0 ns | met in func; -0.492 ns in shift on the DAC pins (miss) | top's run, 0d20667 |
| top shift-mode port registers within 1.2 ns of the mean | pass | pass (was 3.05 ns) | top's run, 0d20667 |
| top capacitance | Liberty limits | 6 SRAM outputs over, worst 83.56 fF against 64 (miss) | top's run, 0d20667 |
| top routing | 0 overflow, 0 DRC, 0 antenna | 0 overflow, 0 router markers, 0 antenna; LVS pass; kit DRC not finished | top's run, 0d20667 |
| core_clk insertion, pin to lane flop, and skew over top and lanes | 4.6 ns and 0.6 ns | 3.890 ns and 0.527 ns at slow | `make check-clock-tree`, 0d20667 |
| dac_clk skew over lanes and `align_sync` | 0.6 ns | 1.109 ns at slow (miss, set by the insertion plan) | `make check-clock-tree`, 0d20667 |
| top timing read flat | 0 ns | setup -0.918 ns; hold met in func, -0.483 ns in shift on the DAC pins (miss) | `make check-flat-timing`, 0d20667 |
| hold buffers, share of standard-cell area | under 10% per level | lane 1.23% (365 buffers); top 2.85% (2,360 buffers, 1,467 of them on scan paths) | `make check-hold-report`, 0d20667, `runs/hold_report.txt` |
| scan shift through every chain | each chain exactly its length | lane 2 of 2, top 8 of 8 | `make check-scan-shift`, 0d20667 |
| four-state, control outputs after reset | none unknown | none at either level | `make check-fourstate`, 0d20667 |
| CI | pass, near 20 minutes | 10 of 10 steps, 15 minutes, fresh clone | `make ci` at 0d20667 |

Figures at fast_1p32V_m40C rest on the SRAMs' -55 C view and are estimates.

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
and the reference-model tests. It passed in fresh clones at commits 0d20667 and 81af28b (10 steps, 0 failed, about 15 minutes each), as
it had at c657f88, e541e0a and 6b512cd.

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

Hand-off views, built by `make LEVEL=NAME views` from the final database into `build/NAME/views/` (NAME is
`dpd_lane` or `dpd_top`):

| view | file | make target |
|---|---|---|
| layout | `NAME.gds` | `make LEVEL=NAME views` (from `final`) |
| abstract | `NAME.lef` | `make LEVEL=NAME views` |
| timing model per corner, one corner a session | `NAME_slow.lib`, `NAME_typ.lib`, `NAME_fast.lib` | `make LEVEL=NAME views` |
| netlist | `NAME.v` | `make LEVEL=NAME views` |
| parasitics per corner | `NAME_slow.spef`, `NAME_typ.spef`, `NAME_fast.spef` | `make LEVEL=NAME views` |
| constraints as the flow wrote them | `NAME.sdc` | `make LEVEL=NAME views` |
| constraints per mode | `constraints/NAME.func.sdc`, `constraints/NAME.shift.sdc` | in the repository |
| hold report per corner, mode and path class | `build/own_checks/hold/NAME/` | `make check-hold-report` |

The top's scripted ECO stage on its routed database is `make LEVEL=dpd_top eco` (`flow/eco.tcl`, hold and
electrical repair on extracted parasitics per corner). It is not yet part of the top's chain to the views. One
round on the routed top of commit 0d20667 took setup from -0.918 to -0.768 ns, hold from -0.503 to -0.086 ns and
the capacitance misses from 6 to 0 on its own extraction, with no sign-off run on it (`runs/top_closure.rst`).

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
