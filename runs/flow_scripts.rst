Shorter ECO and tree scripts, checked against the release build
================================================================

Commits 39ba11c and a9bf2d0 rewrote the two longest flow scripts so that each reads as its stage's steps in order, with
procedures only for work done more than once. No step, order, setting or cell choice changed.

* ``flow/eco.tcl``: 618 to 323 lines. The procedures that the rounds use more than once moved to
  ``flow/eco_procs.tcl`` (203 lines), and the lane's clock balance, which only the lane's rounds run, to
  ``flow/dpd_lane/eco_clock_balance.tcl`` (65 lines), sourced at the same point of the round. The figures and the
  figure file, each used once, are inlined. The driver sizing and the weak-driver step share one procedure
  (``strengthen``), and the two guards of ``repair_design`` around the diode-only fanout nets share another.
* ``flow/dpd_top/clock_tree.tcl``: 522 to 328 lines. Its procedures moved to ``flow/dpd_top/clock_procs.tcl``
  (150 lines). The two copies of the two-pass balance (to the latest group, and to a given target) became one
  procedure, ``balance_groups``, and the two walks down a tree (a group's sinks, and the leaves with room for an
  SRAM clock pin) became one, ``tree_leaves``.
* ``Makefile``: the ECO stamp also hashes ``flow/eco_procs.tcl`` and the level's ``flow/LEVEL/eco_*.tcl``. The
  tree stage's stamp already hashed every ``flow/dpd_top/clock_*.tcl``.

How it was checked
------------------

A clone of commit 4bd9af6 was given a copy of the release build (the build of ``make signoff`` in a clean
checkout of f388377, ``release.rst``), on which every stamp of both levels read the same as its inputs. The new
scripts were then copied in; only the lane's ECO stamp and the top's tree and ECO stamps read different. Each
changed stage ran with the flow's pinned thread counts, and its databases were compared with the release build's
by SHA-256.

* Lane, ``make LEVEL=dpd_lane views``: ECO rounds 1 to 3 (round 3 ends it). ``eco_1.odb``, ``eco_2.odb`` and
  ``eco.odb`` equal the release's. The final and views stages did not rerun, since their stamps hash equal inputs.
* Top, tree stage on the release ``place.odb``, new script, first run: differs in one cell's mirroring
  (``DPL-0020 Mirrored 33739 instances`` against 33740); the balance report is the same.
* Top, same, new script, second run: ``cts.odb`` equal.
* Top, same, script of 4bd9af6, two runs: ``cts.odb`` equal both times.
* Top, ECO rounds 1 to 4 from the release ``route.odb``, new script: rounds 1 to 3 equal; round 4 stopped on a
  missing bracket (below).
* Top, round 4 again with a9bf2d0, from round 3's database: ``eco_4.odb`` equal.

The top's tree stage is therefore not always byte for byte repeatable: one run in four differed, in the same way
as the older script's two runs did on the withdrawn rebuild (``top_round4.rst``, Repeatability of the top's tree
stage). Its balance report and log were the same in every run, the mirroring count aside.

The first top run of round 4 stopped in the weak-driver step (``invalid bareword "isBlock"``): the shortened
macro test had lost a bracket, in a step that only the top's fourth round runs. Commit a9bf2d0 mended it, and round
4 ran again by hand (``ECO_ROUND=4 ECO_STEP=repair``, on the round's own extraction, with ``eco_score`` set back to
round 3's score of -0.3238 that the stopped run had overwritten). It took the same steps as the release's round 4
(three weak drivers buffered at their pins, 14 nets touched) and wrote the same database.

The SPEF files of the ECO's extraction differ from the release's only in their ``*DATE`` line. A GDS written
again (the lane's final stage, rerun by a later change to ``flow/final.tcl``) differs only in the dates of its
library and cell records.

What this gives
---------------

With the new scripts, every stage's database of both levels equals the release build's, so the release build
stands for commit a9bf2d0: on it, every stamp of both levels reads the same as its inputs, and ``make`` has nothing
to rebuild. No new sign-off run was made, since no database or view changed.

``.ci/run`` in a fresh clone of 39ba11c, with an empty HOME, passed 10 of 10 steps in about 18 minutes, beside
the runs above.
