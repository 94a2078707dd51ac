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

**The RTL holds the repairs of eight defects found on the hand-off build**, each with a check of the project's
testbench that fails on the RTL before it:

* A lane moved to the other encoder port no longer loses the beats that the old port had accepted: a map change
  waits until the old port holds no beat for the lane (top `xbar`).
* A fit whose least-squares values saturate ends with error 4 and keeps the tables and the weights, and the
  lambda shift is limited to 7 to 12, where P stays inside its format (top `fit_overflow`, fitter unit bench).
* An ALIGN on the last symbol of a word no longer inserts an underflow symbol (lane `align_phase`).
* A re-alignment with a new SKEW no longer sets slip (lane `skew_max`).
* The skew FIFO's slip window is [SKEW + 3, SKEW + 10] with SKEW at most 243, so no level in it lets the read meet
  the write of its word (lane `skew_max`, `dac_phase`). The read starts two samples earlier, and the lane's latency
  is 23 cycles.
* FIT_STATUS busy falls in the cycle in which the result rises (top `registers`).
* The evaluator takes u = 2^17 for index 0 at INDEX_SHIFT 27 (top `evaluator`).
* An `fb_rst_n` that falls after `core_clk` has taken the capture's acknowledge, but before `u_fbcap` takes the
  write of address 255, ends the capture with error 1 and keeps the old tables and weights: the feedback side
  raises the acknowledge at the macro's write of that address (top `capture_resets`).

The scan chains of each lane reach `scan_out` through an AND with `scan_en`, so the scan outputs stay low in
functional mode. The top testbench prints `fit_cycles` over a whole fit with its table update: 231 cycles per
captured sample (59,128 cycles), against the statement of work's 256.

**The fit keeps the feedback ADC's sampling phase out of the carrier at the DAC instants.** The fitter searches
the feedback's delay to 1/256 sample by a least-squares fit with two regressors, on window sums made exactly from
whole-lag sums, interpolates the predistorter's output to it by an 8-tap Farrow interpolator, and reports the
fraction in FIT_STATUS bits 25:16. It pays for the search with a table update on its two complex multipliers
(1,053 cycles in place of about 11,300). It matches its reference model bit for bit (fitter unit testbench, 13
cases with stalls and capture errors). Its deepest paths have register stages or shallower steps: the delay
search's squarers, objective and vertex division, the reciprocal's denominator, the table words, and the
multipliers' pre-adds and final add (`runs/fitter_stages.rst`). Each of the fitter's operand selects is one
register, so that synthesis merges none and the netlist keeps every register of the RTL
(`runs/select_registers.rst`). In the closed loop of `frac_delay` (`tests/fit_phase/run.sh`, four phases, commit
e3a7764) two fits give:

| feedback sampled after the DAC sample | 0 | 0.25 | 0.5 | 0.7 |
|---|---|---|---|---|
| carrier error at the DAC instants, before / after (dB) | -26.1 / -45.4 | -26.1 / -42.4 | -26.0 / -41.1 | -26.2 / -40.6 |
| error after a three-tap linear filter, DAC instants (dB) | -34.9 / -45.7 | -34.9 / -44.2 | -34.7 / -44.5 | -35.3 / -44.2 |
| carrier error at the feedback sampling instants (dB) | -26.1 / -45.3 | -25.6 / -34.0 | -25.6 / -31.4 | -26.2 / -32.9 |

Two misses remain: the limit of -41 dB at 0.7 of a sample by 0.4 dB (-40.6 dB, where the search is 2/256 to 3/256
early), and the checks at the feedback sampling instants (10 dB of improvement, within 6 dB of the whole-sample
phase) between a quarter and 0.7 of a sample, where a predistorter at two samples per symbol does not set the
amplifier's input. A model study of the loop (`model/fine_delay_study.py`, `runs/fine_delay_study.rst`) puts that
floor at -31.2 dB at half a sample and -33.4 dB at 0.7 even with the exact delay. The sign-off bench runs
`frac_delay` at the whole-sample phase alone, with one fit at half a sample that checks the reported fraction.

### Layout and sign-off

**Lane.** Built by `make lane` in a build folder that started empty, on the RTL of dce03e5 (the lane's RTL is that
of 6cc9880). Whole sign-off run with `--record` at dce03e5: **SIGNOFF PASS dpd_lane, 29 passed** (not applicable:
frozen, rebuilt, levels, faults, record). Setup +0.049 ns at slow, hold +0.038 ns at fast, clock slew 145 ps, IR
drop 0.20% (VDD) and 0.18% (VSS), 67.57 mW at typical; DRC with the kit's extra rules, LVS, routing, antennas,
equivalence, rtl, crossings, coverage (100% of lines and branches), mutants (28 of 30, 19 of 20) and the gate-level
runs (22 of 22) pass (`runs/lane_signoff_dce03e5.txt`). Its figures equal those of `runs/signoff.csv`, since the
lane's flow repeats byte for byte.

**Top.** The layout of the present RTL (dce03e5) was being built by `make top` on that lane when this was
written, and was in its ECO rounds, so no sign-off run of it has been made and **the top is not signed off on the
present RTL**. Its routing stage reads -0.747 ns of setup at slow, against -0.665 ns for the build of 3c07f8b at
the same stage: the divider and the fitter's sequencer were placed 1.8 mm apart (`runs/select_registers.rst`), so
it may not close by the flow as it stands. `signoff run --only rtl` on its floorplan
database passes the registers (12,018 of 12,019 next states proved equal to the RTL, the last over 20,000 random
cycles) and every other item (`runs/select_registers.rst`).

The top layout before it, the build of 3c07f8b (RTL of 284bc88: every repair above, with the select registers
held twice), passed slack (42 of 42), electrical, routing, LVS, equivalence, crossings, bench, coverage, mutants
and the gate-level runs (24 of 24) in its whole run at 3c07f8b, and failed `rtl` on 128 bits of the fitter's
operand registers, which the select mend removes. That build was lost with the machine that held it; the figures
of its run are the top's rows of `runs/signoff.csv` (`runs/fitter_stages.rst`).

**The last top layout that passed sign-off is the build of d122124** (whole run at 25ea20a: **SIGNOFF PASS
dpd_top, 30 passed**; release run at 26ca7c8: 31 passed). It lacks the fine delay and the fitter's register
stages (commits a181c90 to 284bc88), the capture-reset repair (74bcc16) and the select mend (dce03e5). The top
rows of the table below give its figures where no later run has them.

Release 1.0 (commit f388377) and the hand-off build of commit f5985ca passed every sign-off and own check, on the
RTL before these repairs. Their records stay in `runs/release.rst`, `runs/top_lane_taps.rst` and
`runs/handoff_signoff.txt`.

Known weaknesses, each with its figure:

* The fine delay above: the -41 dB miss at 0.7 of a sample and the feedback-instant floor. The top synthesizes to
  166,544 cells (77,481 without buffers, 11,214 flops) at dce03e5, against 131,691 cells for the RTL of d122124.
* The lane's timing views are written with `scan_en` free, so that the top times `scan_out` in shift. In func the
  views then carry the scan arcs too, which only add paths to the top's functional timing.
* The DAC outputs' window between setup at slow in func and hold in shift is narrow: on the build of d122124 the tightest
  ports keep +0.026 ns of setup and +0.011 ns of hold at fast (`runs/taps_two_pass.rst`). Any change to the lane's
  views or the top's clock tree needs the lane-tap stage again.
* `flow/eco.tcl`, `flow/dpd_lane/closure.tcl`, `flow/final.tcl` and `flow/views.tcl` extract two or three corners
  in one session with `adjust_rc` after each extraction, which scales by the ratio to the factor before it. Their
  fast SPEFs hold 0.786 of the nominal capacitance, where 0.88 is meant, and the views' typical SPEFs, from which
  the typical timing models are written, 0.893 where 1.0 is meant; slow is right, and so are the views' fast SPEFs.
  So the ECO and closure rounds judge hold at fast on too little capacitance, and the lane's typical model is a
  little fast. Sign-off extracts on its own and is not affected. The lane-tap stage now scales each corner by the
  SPEF's `C_UNIT`; the others were left, since changing them rebuilds both levels (`runs/taps_two_pass.rst`).
* The lane routes only with 65 cells moved east of its macro column after the tree, and global routing keeps
  less reserve in the strip round the column's east end. Those moves cost the lane 0.9 ns of `core_clk` skew at
  routing, which its ECO rounds brought to 0.51 ns (`runs/repair_layout.rst`). Its closure round then leaves the
  clock tree as it is and buffers only the 19 clock pins over 0.20 ns at slow.
* Top mutant 11 and lane mutant 98 (97 in the present draw) are caught only by a unit testbench, and top 102 (103)
  only by a proof, which the sign-off mutants check does not run; five more survivors cannot be caught at the ports
  (`runs/mutants.rst`).
* FIT_STATUS busy at the end of a good fit is caught only by chance in the `registers` and `evaluator` polls (about
  one fit in 20); the end of a failed fit is swept cycle by cycle.
* The top testbench's twelve runs take 59 s in the sign-off check's own count (`signoff run --only bench` at
  dce03e5, with a lane layout and the top's synthesis on the same machine), against the 40 s that keeps the
  gate-level and mutant runs short. The fine delay's longer fits add to the `fit`, `frac_delay` and
  `fit_overflow` runs; before it the runs took 34.2 s at 88ad7cd. No run on an idle machine has been made.
* The lane's own estimate of wire capacitance is still the platform's (`runs/rc_correlation.rst`).
* The lane's DAC budget (4.3 ns against its pin) is looser than the 4.85 ns that the top's taps leave it (review
  K1); the top's sign-off times the DAC pins through the lane's model.
* The top's tree stage is not always byte for byte repeatable (`runs/flow_scripts.rst`), and the top's synthesis
  does not repeat byte for byte. The lane's flow repeats byte for byte.
* The lane's timing views carry no on-chip derate, and the top's derates do not reach a check arc of the model.
  Read flat, paths from the top's register-bus stage into a lane fail setup by up to 0.207 ns at slow, with 0.3 ns
  of derate on the lane's 4.6 ns inside (a hold delay cell and two `sg13g2_buf_1` fanout buffers behind
  `lrb_wdata`), which the top's sign-off through the view does not count (`runs/taps_two_pass.rst`).
* The flat check's shift-mode budgets count from `at_mean_arrival scan_clk`, one register clock pin nearest the
  mean over all corners, and a small change to one lane's tree can move that reference by 0.06 ns at fast
  (`runs/top_lane_taps.rst`).

What is closed and what is open, by item, is in the table below and in `signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lane latency, symbol to DAC port, less the skew | at most 28 core cycles | 23 | lane's whole run at dce03e5 |
| fitter cycles per captured sample over a whole fit with its table update | at most 256 | 231 (59,128 cycles) | top testbench `fit`; `signoff run --only bench` at dce03e5 |
| fit quality, closed loop with a band-limited DAC and an amplifier with memory | below -41 dB after the fit | at the DAC instants -45.4, -42.4, -41.1 and -40.6 dB at 0, 0.25, 0.5 and 0.7 of a sample (**miss** at 0.7); at the feedback sampling instants -45.3, -34.0, -31.4 and -32.9 dB (**miss**, floor between DAC samples) | `tests/fit_phase/run.sh`, commit e3a7764 (c109a73 changes only declarations) |
| fit with saturating values | error 4, tables and weights kept, or the least-squares weights | inputs A, B and C pass | top testbench `fit_overflow`, commit c6b4b04 |
| lane mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | lane's whole run at dce03e5 |
| top mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors 17, 91 and 107 not yet examined) | `signoff run --only coverage,mutants` at b878156 |
| top testbench time | 40 s | 59 s for the twelve runs with the fine delay, on a machine loaded by a layout run (**miss** there); 48 s at e180569 and 34.2 s at 88ad7cd, before the fine delay | `signoff run --only bench,coverage,mutants` at 277696c and e180569; whole run at 88ad7cd |
| coverage, lines and branches | 90% | lane 100% and 100%; top 98.62% and 96.77% | lane's whole run at dce03e5; `signoff run --only coverage,mutants` at b878156 |
| lane cells | 72,000 | 37,362 synthesized, 34,699 placed | lane's whole run at dce03e5; placed count at 6cc9880 |
| top cells of its own | 120,000 | 61,692 logic cells (buffers and ties aside); 131,691 synthesized, 81,442 at routing | size check of the top's whole run, commit 49643a5; `build/dpd_top/route.rpt` |
| lane outline | 1,470,000 to 1,476,700 um2 | 1,476,602 um2 (1,109.76 by 1,330.56 um) | lane's whole run at dce03e5 |
| lane utilization with macros and halos | 56% | 58.6%, aspect 1.199 | `make check-utilization`, build of 6cc9880 |
| lane setup and hold, extracted, every corner and mode | 0 ns | setup +0.049 ns, hold +0.038 ns | lane's whole run at dce03e5 |
| lane whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on a lane built from an empty folder | lane's whole run at dce03e5 (`runs/lane_signoff_dce03e5.txt`) |
| lane clock slew | 150 ps | 145.16 ps | lane's whole run at dce03e5 |
| lane DRC and LVS (kit decks) | no marker, no mismatch | pass, pass | lane's whole run at dce03e5 |
| lane static IR drop, power | at most 1.5% per rail | 0.20% (VDD), 0.18% (VSS); 67.57 mW at typical | lane's whole run at dce03e5 |
| core_clk in a lane, insertion and skew | 2.7 ns and 0.6 ns | 2.368 ns and 0.459 ns at slow | `signoff/scripts/clock_tree.py dpd_lane`, build of 6cc9880 |
| top whole sign-off run and release bars | SIGNOFF PASS | present RTL: layout not finished, no run (**open**); build of 3c07f8b: `rtl` failed (**miss**, mended in RTL); build of d122124, without the repairs: whole run SIGNOFF PASS, 30 checks, release run SIGNOFF PASS, 31 checks | top's whole runs at 3c07f8b and 25ea20a, release run at 26ca7c8 |
| top setup at slow, extracted | 0 ns | +0.008 ns; DAC outputs +0.026 ns | top's whole run at 25ea20a, build of d122124 |
| top hold, every corner and mode | 0 ns | +0.011 ns (a DAC output in shift at fast) | top's whole run at 25ea20a, build of d122124 |
| top routing | 0 overflow, 0 DRC, 0 antenna | 0 router violations, antenna pass; LVS and DRC with the kit's extra rules (862 rules, 128 minutes) pass | top's whole run at 25ea20a, build of d122124 |
| top static IR drop, power | at most 1.5% per rail | 0.14% (VDD), 0.13% (VSS); 352.4 mW at typical with the lanes | top's whole run at 25ea20a, build of d122124 |
| core_clk insertion, pin to lane flop | 4.6 ns | 4.012 ns at slow | `make check-clock-tree` at 25ea20a, build of d122124 |
| core_clk skew over top and lanes | 0.6 ns | 0.569 ns at slow; dac_clk 0.555 ns | `make check-clock-tree` at 25ea20a, build of d122124 |
| top timing read flat | 0 ns | setup -0.207 ns at slow on 7 endpoints (**miss**); hold +0.018 ns in shift at fast | `make check-flat-timing` at 25ea20a, build of d122124 |
| hold buffers, share of standard-cell area | under 10% per level | lane 1.15% (323 buffers); top 2.92% (2,535 buffers) | `make check-hold-report` at 25ea20a, build of d122124 |
| scan shift through every chain | each chain exactly its length | lane 2 of 2, top 8 of 8 | `make check-scan-shift` at 25ea20a, build of d122124 |
| four-state, control outputs after reset | none unknown | none at either level | `make check-fourstate` at 25ea20a, build of d122124 |
| CI | pass, near 20 minutes | 10 of 10 steps in about 16 minutes, in a fresh clone with an empty HOME, beside a layout run | `.ci/run` at af193e2 |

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
and the reference-model tests. The steps run in five groups side by side, and their output is printed in order once
all have ended. It passed in a fresh clone with an empty HOME at commit af193e2 (10 steps, 0 failed, about 16 minutes
beside a layout run), at 52279e2 (about 13 minutes beside a layout run), at 38a8dc9 (10 steps, 0 failed, 759 s on an
otherwise idle machine) and at 25ea20a (946 s while the top's sign-off run and the own checks shared the machine),
as it had, one step after another in about 33 minutes, at 752c752, f77afe1, 6c6656f and earlier commits. At 1c7b4b1 it passed 10 of 10 in the
project's checkout in about 22 minutes, and at 026e1ee in a fresh clone with an empty HOME in 849 s, each while
two layout runs shared the machine.

`tests/fit_phase/run.sh` (`make check-fit-phase`, one of the own checks) runs the top testbench's `frac_delay`
at the feedback sampling phases 0, 0.25, 0.5 and 0.7, and fails on this design (`signoff/pending`).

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
fourth round. At the lane a closure round follows (`make LEVEL=dpd_lane closure`, `flow/dpd_lane/closure.tcl`),
on its own extraction: clock-pin buffers where the ECO left registers on long clock nets, weak drivers on setup
misses sized up, setup and hold repair, with no clock branch moved. Each level's final stage reads its closure
database.

At the top, the lane-tap stage follows the ECO (`make LEVEL=dpd_top taps`, `flow/dpd_top/lane_taps.tcl`). It takes out the lanes' `core_clk` tap pads that widen the domain's span,
then sets each lane's `dac_clk` tap padding and each DAC port buffer for the DAC window between setup in func and
hold in shift, sizes weak drivers on setup misses, and reroutes the nets that changed. A second pass extracts the
first pass's routed database and sets the DAC cells again where a port is short, into `build/dpd_top/taps.odb`
(`runs/top_lane_taps.rst`, `runs/closure_layout.rst`, `runs/taps_two_pass.rst`). Up to three closure rounds follow at
the top (`make LEVEL=dpd_top closure`, `flow/dpd_top/closure.tcl`), each on its own extraction, with no clock net
changed, and a round whose input is clean ends them: the buffers that the weak-driver passes stacked in series at one pin are taken out, weak drivers on setup
misses are sized up, and `repair_design` (10% margin on slew and capacitance), setup repair and hold repair
follow. Each round judges the routed wires of the one before (`runs/fitter_stages.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `lane/`, `top/` |
| `tb/` | the self-checking testbenches of both levels |
| `model/` | bit-exact reference models of the lane and the fitter, with their tests |
| `tests/` | unit tests (`unit/`) and the inputs the project writes (`cases/`) |
| `constraints/` | SDC per level and mode, and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the procedures that a stage uses more than once in `*_procs.tcl` |
| `signoff/` | sign-off configuration, locked limits, pending list and the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run records, layout pictures and the table of runs |

## Open items

`signoff/pending` lists the project's own open items: the fractional feedback phases and the flat timing. It
holds no row that `signoff` reads for either level. The top has no sign-off run on the present RTL, and the top's
rows of `runs/signoff.csv` are those of the build of 3c07f8b, so a record check of a new top build compares with
them. The weaknesses above stay listed, and `runs/` holds the runs behind every figure.
