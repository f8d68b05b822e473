=========
release-2
=========

``make release SIGNOFF_MEMORY_GB=116`` in the build folder of run signoff-5
(clean checkout of commit b894c05), started at 08:56 UTC while the two runs
of signoff-5 were in their timing audits, so that all four runs fitted in one
working day. The layout stages were up to date by content, so the target went
straight to ``signoff run signoff/acton_mce.toml --release`` for ``ir=func``
(from 08:57) and ``ir=shift`` (from 09:21, once the first had passed its drc
group) on 12 cores each. It took 3 hours 36 minutes (``time``: real 215m49s)
and ended without an error. Release 1.1 is this run with signoff-5.

Verdicts
========

::

  ir=func: SIGNOFF PASS acton_mce-func: 30 passed; not applicable: frozen, antenna, levels, faults
  ir=shift: SIGNOFF PASS acton_mce-shift: 30 passed; not applicable: frozen, antenna, levels, faults
  exit status: ir=func 0, ir=shift 0
  signed off: every variant passed

Both variants pass the release bars with nothing open. Their goals (18.76 and
17.77 bytes/ns against 16, snoop latency 5 cycles against 6, die area 78,400
um2 against 78,400) and their record (18 of 18 figures in each, within 2% of
``runs/signoff.csv`` as run signoff-5 wrote it) are judged only here.

Figures
=======

Every figure equals that of run signoff-5. Setup slack at SS, TT and FF is
+51.2, +184.1 and +243.5 ps in func and +752.1, +909.1 and +933.3 ps in shift,
hold slack +24.2, +16.1 and +9.3 ps in both modes, and TNS is zero in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir=func``
     - ``ir=shift``
   * - Power at TT
     - 89.82 mW
     - 21.06 mW
   * - SRAM power counted
     - 41.29 mW (46.0%)
     - 5.55 mW (26.3%)
   * - IR drop, VDD
     - 1.62% (11.4 mV)
     - 0.40% (2.82 mV)
   * - IR drop, VSS
     - 1.39% (9.75 mV)
     - 0.40% (2.80 mV)
   * - DRC
     - 0 judged markers, 157 of 784 windows
     - 0 judged markers, 157 of 784 windows
   * - LVS
     - 7 of 7
     - 7 of 7
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The mutant survivors are 9 and 96 in both runs, the lost resets of
``skid_valid`` and ``record_issued`` (run mutants-2).

Hand-off views
==============

``make views views-bad`` on the same database took 5 minutes 56 seconds,
beside the runs, and every check and bad case passed (2,379 signal pins on
their edges, 13 VDD and 14 VSS bumps fed, each mode's SDC read alone at both
corners with no endpoint left unconstrained). Every view has the size of the
release-1 view. ``make view-reports VIEW_SIGNOFF_DIR=build/release`` wrote
all four reports, the shift IR report for the first time:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - Size
   * - ``acton_mce-func_ir.rpt``, ``acton_mce-shift_ir.rpt``
     - 1,453 and 1,450 bytes
   * - ``acton_mce-func_hold.rpt``, ``acton_mce-shift_hold.rpt``
     - 22,846 and 22,848 bytes

Excerpt of ``acton_mce-shift_ir.rpt``::

  net     drop %  limit %  drop mV  worst instance                                x um      y um
  VDD    0.40357      2.4     2.82  u_chan_h2n.u_table.u_macro                 104.077     89.28
  VSS    0.40057      2.4      2.8  u_chan_h2n.u_table.u_macro                 104.077    88.896
  total 21.06 mW, of which SRAMs 5.55 mW (26.3%)

``make final-picture`` on this build drew the same bytes as
``doc/layout.png``.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - ``ir=func``
     - ``ir=shift``
   * - whole run, resident
     - 32,280 MB at 703 s
     - 30,506 MB at 1,098 s
   * - run's own process
     - 20,390 MB
     - 20,721 MB
   * - its memory swapped out, at most
     - 20,910 MB
     - 12,226 MB
   * - machine's swap in use, at most
     - 71,001 MB
     - 70,936 MB
   * - run time
     - 11,607 s
     - 11,454 s

The recipe added 44 GB of swap to the 72 GB of memory and swap that
signoff-5 had, and 8 GB more was added outside the recipe while the four runs
overlapped. The machine's swap in use peaked at 71 GB of 77 GB, and memory
available fell below 1 GB in some one-minute samples, but no run failed or
was killed.
