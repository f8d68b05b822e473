=========
signoff-2
=========

``make signoff`` from a clean checkout of commit 22a3048 into an empty build
folder, started at 09:22 UTC and ended after 278 minutes (``time``: real
278m10s). It rebuilt every stage from synthesis (the routed DEF is
byte-identical to that of run full-4), ran the project's checks, their bad
cases and the read-out proof, and then the two full sign-off runs with
``--record``. The ECO stage found nothing to repair. ``make views
views-bad`` and ``make final-picture`` ran afterwards on the same database.

Verdicts
========

::

  SIGNOFF PASS acton_mce-func: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF FAIL acton_mce-shift (not signed off): 26 passed; failed: power, ir; not applicable: ...
  ERROR power        0 of 1 items passed, 1540 s
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The ``ir=shift`` run failed only in power and IR drop. The shift limits give
every SRAM ``macro_mw = 0``, since each SRAM's Liberty power already exceeds
the 0.05 mW allowed, and the sign-off command refuses a figure that is not
above zero. Both items stand in ``signoff/pending`` with a ``tool:`` reason.
The stand-in is the ``ir=shift`` run of signoff-1 on the full-2 layout (0.05 mW
added to each SRAM): 21.9 mW, 0.44% drop on VDD and on VSS. No shift power or
IR run was made on this layout. Every other group of the shift run passed.
``lock`` was not applicable in both runs, because the checkout had no lock to
compare with.

Figures
=======

Slack from sign-off, extracted, with the 5% derates, in ns (identical in both
runs). TNS was 0 in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.0495
     - +0.0246
     - +0.1748
     - +0.0162
     - +0.2257
     - +0.0097
   * - shift
     - +0.6301
     - +0.0246
     - +0.8130
     - +0.0162
     - +0.8647
     - +0.0097

Functional power and IR drop (``make view-reports``): 90.4 mW at TT, of
which the SRAMs count 41.26 mW against the required 41.2 mW, and 1.49% drop on
VDD and 1.21% on VSS, both worst at ``clkbuf_6_0__f_scan_clk_group3``
(151.1, 118.0 um). ``make check-sram-power`` puts all 14 SRAMs within 3.4% of
their required power. Router violations 0, DRC 0 judged markers on 157 of
784 windows (104,773 markers in 14 rules that stock blocks break too are not
judged), LVS 7 of 7. Mutants 29 of 30 and 19 of 20, coverage 98.5% lines and
96.8% branches. Port skew 93.9 ps, the clock skew figure 100.5 ps, both as
sign-off counts them. Placed cells 135,416, synthesized 114,113.

Time and memory
===============

Peak resident memory by tool folder (``checks/run_memory.py``, 10 s
samples), in MB, and run time:

.. list-table::
   :header-rows: 1

   * - Part
     - ``ir=func``
     - ``ir=shift``
   * - whole run
     - 36,118 at 632 s
     - 32,577 at 862 s
   * - run's own process
     - 22,412
     - 22,234
   * - timing
     - 9,700
     - 9,462
   * - routing
     - 9,298
     - 9,549
   * - mutants
     - 7,709
     - 8,148
   * - rtl
     - 5,258
     - 5,167
   * - drc
     - 4,231
     - 3,980
   * - run time
     - 8,635 s
     - 8,213 s

The ``ir=func`` run started at 09:50 on 12 cores, after 30 minutes of layout
and checks. Its routing group passed only at 6,755 s, so the ``ir=shift``
run started at 11:43, the first ended at 12:15, and the second ran alone until 14:01. The recipe added
25 GB of swap. Whether the swap was used was not recorded. The later start
made the whole ``make signoff`` 4 hours 38 minutes, within the five-hour
target, but a start keyed to the first run's drc group (1,268 s) would have
saved about 1.5 hours.
