# Erubescite-DPD

Erubescite-DPD is the four-lane downlink modulator with digital predistortion of a high-rate Earth-observation
modulator ASIC, built in IHP SG13G2 at 135 MHz. Two AXI4-Stream encoder ports feed four carrier lanes through a
per-beat crossbar. Each lane maps QPSK to 16APSK symbols, shapes them with a polyphase root-raised-cosine filter
at two samples per symbol, predistorts them through two 256-entry gain tables and aligns them into the DAC
clock. A shared recursive least-squares fitter captures one lane's feedback, fits a ten-term memory polynomial
and writes the lane's tables. One lane partition (`dpd_lane`, three SRAMs) is hardened once and placed four
times under the top (`dpd_top`, four SRAMs of its own).

<img src="runs/dpd_top_units.png" width="640" alt="Top placement: four lanes along the south edge, the top's SRAMs along the north edge, and the top's cells coloured by unit">

The picture is the placed top of commit 810b976 (`scripts/unit_map.py`): the four lanes (dark) along the south
edge, the four top SRAMs (grey) along the north edge, and the top's cells, with the fitter's named units in
colour and the rest of its gates grey.

## Status

**Release 1.0 is not signed off.** The lane passes the release bars (`signoff run --release` at commit 2cb7d4e,
on a build in the working tree, not from a clean checkout), and the top has one open row.

* The lane, built by `make` at commit 7a3a8c8, passes its whole `signoff` run (SIGNOFF PASS, 29 checks, recorded
  in `runs/signoff.csv`) and the `--release` run (SIGNOFF PASS, 30 checks) at commit 2cb7d4e. Setup +0.052 ns,
  hold +0.003 ns, 65.07 mW (`runs/lane_closure.rst`, run 5). Every own check passes on it.
* The top, built by `make` at commit 810b976 on that lane, routes with 0 overflow and 0 router markers in a 4,570
  by 1,995.84 um die, and its whole `signoff` run (commit 7c5e454) ends SIGNOFF OPEN: 29 checks pass, the kit's DRC (862 rules, 0 markers) and LVS among them. One row is open: setup at slow in func,
  -0.030 ns on `u_fitter.recip_msb[0]` alone (2 endpoints, 0.056 ns in all), after three ECO rounds took the top
  from -0.309 ns (`runs/top_signoff.rst`). Release 1.0 of the top waits on it.
* Own checks on the top: the flat timing shows the same -0.030 ns and meets hold in both modes at every corner;
  the clock-tree check fails on `core_clk` skew over top and lanes, 0.626 ns against 0.6, because the routed
  H-tree brings the lanes' `core_clk` pins in 0.14 ns apart. Four-state, scan shift and the hold report pass.
* No `make signoff` from a clean checkout was run; both levels were built by `make` in a working tree whose
  stamps follow content.

Known weaknesses, each with its figure:

* The top testbench's `frac_delay` run passes at 0.90 dB of ripple against its 1.0 dB bar.
* Top mutant 11 and lane mutant 98 are caught only by a unit testbench, and top 102 only by a proof, which the
  sign-off mutants check does not run; five more survivors cannot be caught at the ports (`runs/mutants.rst`).
* The lane's own estimate of wire capacitance is still the platform's (`runs/rc_correlation.rst`).
* The lane's DAC budget (4.3 ns against its pin) is looser than the 4.85 ns that the top's taps now leave it
  (review K1); the top's sign-off times the DAC pins through the lane's model.
* A fourth ECO round on the top stopped in `repair_timing` with RSZ-0074 (a global route that reached 1 of 4
  pins), so three rounds are the top's chain.

What is closed and what is open, by item, is in the table below and in `signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lane latency, symbol to DAC port, less the skew | at most 28 core cycles | 21 | lane's whole run, 2cb7d4e |
| fitter cycles per fitted sample | at most 256 | 209 | top's whole run, 810b976 |
| fit quality, closed loop with amplifier model | below -41 dB after the fit | -43.1 to -43.9 dB | top testbench `fit`, commit 0371ae3 |
| lane mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | lane's whole run, 2cb7d4e, `runs/mutants.rst` |
| top mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | top's whole run, 810b976, `runs/mutants.rst` |
| top testbench time | 40 s | 11.5 s for the ten runs | commit 614aae6, `runs/mutants.rst` |
| coverage, lines and branches | 90% | lane 100% and 100%, top 98.68% and 97.07% | both levels' whole runs |
| lane cells | 72,000 | 35,947 synthesized | lane's whole run, 2cb7d4e |
| top cells of its own | 120,000 | 60,961 (buffers and ties aside); 130,260 synthesized | top's whole run, 810b976 |
| lane outline | 1,470,000 to 1,476,700 um2 | 1,476,602 um2 (1,109.76 by 1,330.56 um) | lane's whole run, 2cb7d4e |
| lane utilization with macros and halos | 56% | 58.0%, aspect 1.199 | `make check-utilization`, 7a3a8c8 |
| lane setup and hold, extracted, every corner and mode | 0 ns | setup +0.052 ns, hold +0.003 ns | lane's whole run, 2cb7d4e, `runs/lane_closure.rst` |
| lane whole sign-off run and release bars | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 checks | 2cb7d4e, `runs/lane_closure.rst` |
| lane DRC and LVS (kit decks) | no marker, no mismatch | pass, pass | lane's whole run, 2cb7d4e |
| lane static IR drop, power | at most 1.5% per rail | pass; 65.07 mW at typical | lane's whole run, 2cb7d4e |
| core_clk in a lane, insertion and skew | 2.7 ns and 0.6 ns | 2.126 ns and 0.453 ns at slow | `make check-clock-tree`, 7a3a8c8 |
| flow's global-route wire estimate against extraction | agree | 0.94 of extraction in the median of 20 long nets, was 0.43 | `scripts/rc_table.py`, `runs/rc_correlation.rst` |
| top setup at slow, extracted | 0 ns | -0.030 ns, 2 endpoints (was -0.918, 109) (miss) | top's whole run, 810b976, `runs/top_signoff.rst` |
| top hold, every corner and mode | 0 ns | met; the DAC pins in shift too (were -0.492 ns) | top's whole run, 810b976 |
| top shift-mode port registers within 1.2 ns of the mean | pass | pass | top's whole run, 810b976 |
| top slew, capacitance, fanout | Liberty limits | pass (capacitance was over on 6 SRAM outputs) | top's whole run, 810b976 |
| top routing | 0 overflow, 0 DRC, 0 antenna | 0 overflow, 0 router markers, antenna pass; LVS pass; kit DRC pass (862 rules) | top's whole run, 810b976 |
| top static IR drop, power | at most 1.5% per rail | pass; 340.5 mW at typical, the lanes' 65.07 mW each included | top's whole run, 810b976 |
| core_clk insertion, pin to lane flop | 4.6 ns | 3.566 ns at slow | `make check-clock-tree`, 810b976 |
| core_clk skew over top and lanes | 0.6 ns | 0.626 ns at slow (miss); across lanes 0.592 ns | `make check-clock-tree`, 810b976 |
| dac_clk skew over lanes and `align_sync` | 0.6 ns | 0.173 ns at slow (was 1.109) | `make check-clock-tree`, 810b976 |
| top timing read flat | 0 ns | setup -0.030 ns (miss); hold met in func and shift | `make check-flat-timing`, 810b976 |
| hold buffers, share of standard-cell area | under 10% per level | lane 1.25% (373 buffers); top 1.84% (1,519 buffers) | `make check-hold-report`, 7a3a8c8 and 810b976 |
| scan shift through every chain | each chain exactly its length | lane 2 of 2, top 8 of 8 | `make check-scan-shift`, 7a3a8c8 and 810b976 |
| four-state, control outputs after reset | none unknown | none at either level | `make check-fourstate`, 7a3a8c8 and 810b976 |
| CI | pass, near 20 minutes | 10 of 10 steps, 28 minutes beside a top run, fresh clone | `make ci` at ba87a9d |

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
and the reference-model tests. It passed in a fresh clone at commit ba87a9d (10 steps, 0 failed, 28 minutes while a top run shared the
machine), as it had at 0d20667 and 81af28b (about 15 minutes each).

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

Both levels close their last misses by a scripted ECO stage on the routed database (`make LEVEL=NAME eco`,
`flow/eco.tcl`), in up to three rounds at the lane and four at the top, each on its own extraction per corner:
port buffers, clock-pin slew, driver sizing, delay cells shortened on setup misses, then repair. At the top the
first round repairs hold and electrical misses only, the second and third setup as well, and the fourth sizes or
buffers weak drivers on setup misses in place of `repair_timing`'s setup repair, which stopped with RSZ-0074 in a
fourth round. The final stage reads the ECO's database.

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
