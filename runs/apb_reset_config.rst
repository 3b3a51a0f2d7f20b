Configuration across an APB reset
=================================

The bench checked that ``THRESHOLD`` is kept while ``presetn`` is low and
takes its reset value within 6 ``pclk`` cycles after it rises, but had no
such check of ``QUANTUM`` and no access set up in the first ``pclk`` cycle
after an APB reset, which the requirements ask for after each reset
(doc/interface.rst, Resets). Commit 903b2d4 adds both to the resets run.

``QUANTUM`` shows only in the order of grants. Three subqueues of 64-byte
headers wait under quantum 96, where a visit yields one or two headers,
against one at 64. A second copy of the model runs the same steps on the
other quantum, and the bench fails when the two copies pick the same
subqueues, since the traffic would then not tell the values apart. The
model takes a quantum change with the time by which it must have settled,
as it already did for the threshold, and fails any pick or arrival that
would need the unsettled value, so the bench keeps its traffic out of
that span.

Run bench24 (``make bench`` and its fqs_sq64 and fqs_900 forms at commit
903b2d4) passed 17 of 17 items on each, with the workload figures as
before. The resets run printed::

    grants while presetn is low: picks under quantum 64 differ in 72 steps, the first 3.2 clk cycles after 24130.000 ns
    grants after the bound: picks under quantum 96 differ in 16 steps, the first 4.3 clk cycles after 24400.000 ns
    write of 24 to 008 set up with presetn rising took 5 wait states
    write of 128 to 004 set up with presetn rising took 5 wait states
    write of 16 to 008 set up with presetn rising took 2 wait states

The first form of the check held ``presetn`` low for 40 ``clk`` cycles of
grants. A copy of the APB unit that raises the configuration request while
``presetn`` is low, so that the core takes 64 before ``presetn`` rises,
passed it. The span with grants was lengthened to 160 cycles, and the
bench then fails on that copy 78 ns after the fall.

Run apbcfg (``tests/cases/apb_reset_config/run.sh`` by hand at commit
903b2d4, 7 minutes 46 seconds) ran the bench on each patch of that case.
The resets run alone failed, in the check named, on all eight, and the
other 11 runs passed:

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault or misuse
     - Check that failed
   * - extra_wait_after_reset
     - no access decoded in the first ``pclk`` cycle after ``presetn``
     - write with the core in reset, more than 2 wait states
   * - request_in_reset
     - configuration request raised while ``presetn`` is low
     - grants with ``presetn`` low, order differs from the model
   * - quantum_reset_kept
     - a running core is not sent ``QUANTUM``'s reset value
     - grants after the bound, order differs from the model
   * - early_write_unsent
     - first-cycle write stored but not sent to the core
     - ``THRESHOLD`` write of 24, eviction missing
   * - early_write_lost
     - first-cycle write not stored
     - ``THRESHOLD`` write of 24, eviction missing
   * - quantum_window_grants
     - bench grants inside the 6-``pclk`` span
     - model, pick with the quantum unsettled
   * - threshold_window_arrivals
     - bench arrivals inside the 6-``pclk`` span
     - model, arrival with the threshold unsettled
   * - same_quantum_compared
     - model copy on the same quantum
     - traffic does not tell the quanta apart

A copy whose configuration write loses its update when the reset values
are sent at the same edge failed earlier in the resets run, in a check
that was already there. A copy of the APB unit without the reset of
``QUANTUM`` failed in every run, since the simulator then starts from an
unset quantum, so it says nothing of the new check and is not in the case.

What the checks leave open: a change of quantum shows in the order 3 to 4
``clk`` cycles after the step that takes it, no check sees a change of
either value in the quiet cycles just before ``presetn`` rises, and with the
core running a write after ``presetn`` is held to the bench's general bound
of 14 wait states rather than to its own wait plus two.

Run ci24, ``.ci/run`` in a fresh clone of commit 903b2d4 with an empty HOME
and a bare environment, passed 30 steps of 30 in 26 minutes.
