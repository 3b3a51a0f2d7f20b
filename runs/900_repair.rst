Speed grade layout of the repaired RTL
======================================

The speed grade's layout was built again from the RTL that holds the three
repairs of the release 2.2 candidate, with ``make 900-views`` at commit
903b2d4 and the settings of release 2.0's repair margins. The views and the
picture of that layout were committed at 7584021. Its LEF equals release
2.0's, as before. Two whole sign-off runs followed, each ``make 900-signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone with an empty HOME
and build folder.

Run rel900
----------

Run rel900, at commit 7584021, gave ``SIGNOFF FAIL fqs_900``: 29 checks
passed and the goals failed. Besides the two goals of design review row F1,
which signoff/pending lists, hold at FF missed its goal of +5 ps on an
enqueue input::

    fail hold_slack_ns: 0.004964 (at least 0.005)

The flow's last stage had read that port, ``enq_hdr[347]``, at +8.89 ps.
Sign-off reads the enqueue ports' hold about 4 ps under the flow on this
layout, so the repair margin of 8.5 ps at FF no longer left the goal. Setup at SS read +41.5 ps
against the goal of +30 ps.

Fix
---

Hold repair at FF aims at 10 ps for the speed grade (``ECO_HOLD_MARGIN`` in
``V900_SETTINGS``), committed at 5edc6d2 with views rebuilt by ``make
900-views``. Only the FF stage and what follows it changed. The flow then
read the worst port at +10.34 ps, with 400 hold cells against the limit of
415 and setup at SS unchanged at +23.8 ps in the flow's last stage.

Run rel900b
-----------

Run rel900b, at commit 5edc6d2, shared the machine with a mutant run of the
derivative and a flow run. It gave ``SIGNOFF FAIL fqs_900 (not signed off):
29 passed; failed: goals``, and every check other than ``goals`` passed,
the timing audit behind ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` included (53 minutes). The goals that failed::

    fail control_mutants_percent: 95 (at least 100)
    fail bench_eviction_pct: 50.52 (at least 100) [open: as for fqs (design review, F1) ...]
    fail bench_dropped_arrivals: 6239 (at most 0) [open: as for fqs (design review, F1) ...]

Control mutant 102 survived because its proof stopped at its limit of 20 s
of CPU time with an empty log. The proof had settled it in 16 s in run
mut23-900 and within the limit in run rel900, on the same RTL. The goal row
went back into signoff/pending with a reason that starts with ``tool:``.
All nine own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel900 (hold margin 8.5 ps)
     - rel900b (hold margin 10 ps)
   * - setup at SS, every mode but shift
     - +41.5 ps
     - +41.5 ps (``u_evict`` row 11 into ``u_copy_deq`` ``raddr_in[5]``)
   * - hold at FF
     - +4.96 ps (``enq_hdr[347]``), goal missed
     - +6.13 ps (``u_pool.write_hdr[136]`` into a header bank's
       ``wd_in[8]``), worst port ``enq_hdr[445]`` +6.7 ps
   * - hold cells
     - 347
     - 400 (limit 415)
   * - power at the virus
     - 69.82 mW
     - 69.83 mW
   * - static IR drop, VDD and VSS
     - 0.74%, 0.90%
     - 0.736% (5.15 mV), 0.898% (6.29 mV)
   * - wire length
     - 530,430 um
     - 530,488 um
   * - control mutants
     - 20 of 20
     - 19 of 20, proof stopped at its CPU limit

Run rel900c
-----------

Run rel900c, the same command at commit 04d2600 beside the derivative's
timing audit, built the same final DEF (06896c63...) with views equal to
views/900 and gave ``SIGNOFF OPEN fqs_900 (not signed off): 29 passed;
open: goals``, with only the two goals of row F1 open. Its proof settled
control mutant 102 (30 of 30 and 20 of 20 control), and the goals check
noted that nothing failed under the pending row of that goal, so the row
was taken out of signoff/pending again. Every figure that it recorded in
runs/signoff.csv equals rel900b's. All nine own checks passed.

Not checked
-----------

The time that the proof of control mutant 102 takes was not measured; it
settles within the limit in some runs and not in others, so the control
mutant goal can fail in a run on a loaded machine. Hold at FF keeps +6.13 ps
inside the block, 1.13 ps above the goal, and the chip's flat timing may
read a few ps less.

Continuous integration
----------------------

Run ci25, ``.ci/run`` in a fresh clone of commit a1cf432 with an empty HOME
and a bare environment, passed 30 steps of 30 in 23 minutes.
