Clean sign-off run of release 2.0
=================================

Release 2.0 is the re-spin of runs/respin_2.0.rst, whose record run is
record-2.0. Run release-2.0 is ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of commit 31a82df (which holds that record), placed where
sign-off finds the lock to compare, with an empty build folder and an empty
home folder, at the flow's fixed eight threads. It rebuilt the layout from
synthesis to views, ran the sign-off under the release bars and the
project's own checks, took 40 minutes and ended with exit 0.

The layout it built is the one that record-2.0 judged, byte for byte: the
final DEF and the slow Liberty view have the SHA-256 sums of the workspace
build (19f868a5... and 167cea6a...).

The sign-off compared the lock and agreed with the record::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 583 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=62.816 period_ns=1.205 setup_slack_ns=0.062551 hold_slack_ns=0.006469 ...
   SIGNOFF PASS fqs: 31 passed; not applicable: frozen, antenna, levels

and the own checks passed::

   own checks: PASS, 9 checks
   signoff: SIGNOFF PASS fqs: 31 passed; not applicable: frozen, antenna, levels

The goals are the release's: setup at least +50 ps, hold at least +5 ps,
power at most 63.7 mW, IR drop at most 0.90% on the worst rail, and
coverage at release 1.2's, besides those of the specification's limits.
The own checks hold the hold cells (249 of at most 300), the standard cells
(38,122 of at most 41,577), the spare cells' 30 um rule (28.2 um), the
abstract against release 1.2's, the chains, the scan flush and capture of
the final netlist, the four-state check and the IR drop of each rail (VDD
0.66% of at most 0.77%, VSS 0.77% of at most 0.90%).

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit a8a3f28 with an empty HOME: 17 steps
passed, 0 failed, in about 12 minutes.
