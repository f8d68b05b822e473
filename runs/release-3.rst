=========
release-3
=========

``make release SIGNOFF_SECOND_AFTER=size SIGNOFF_FIRST_JOBS=10
SIGNOFF_SECOND_JOBS=10`` in the build folder of run signoff-6 (clean checkout
of commit 2576019, release 1.2), started at 21:28 UTC with nothing else
running on the machine. The layout stages were up to date by content, so the
target went straight to ``flow/signoff_runs.sh`` with the release bars: it
added 25 GB of swap to the machine's 47 GB (72 GB of memory and swap, the
recipe's default), started ``ir=func`` at 21:28 and ``ir=shift`` at 21:29,
once the first run had passed its size group, on 10 cores each. These are the
settings with which the second attempt of signoff-6 passed. The run took
2 hours 49 minutes (``time``: real 168m40s) and ended without an error. The
swap file was removed at its end. Release 1.2 is this run with signoff-6.

Verdicts
========

::

  ir=func: SIGNOFF PASS acton_mce-func: 30 passed; not applicable: frozen, antenna, levels, faults
  ir=shift: SIGNOFF PASS acton_mce-shift: 30 passed; not applicable: frozen, antenna, levels, faults
  exit status: ir=func 0, ir=shift 0
  signed off: every variant passed

Both variants pass the release bars with nothing open, and ``signoff/pending``
is empty. The lock group compared the bench and the twelve run scripts with
the locked copy and passed. The goals and the record are judged only here:

.. list-table::
   :header-rows: 1

   * - Group
     - Item
     - Result in both runs
   * - goals
     - ``bench_h2n_bytes_per_ns``
     - 18.76 (at least 16)
   * - goals
     - ``bench_n2h_bytes_per_ns``
     - 17.77 (at least 16)
   * - goals
     - ``bench_max_snoop_latency_cycles``
     - 5 (at most 6)
   * - goals
     - ``die_area_um2``
     - 78,400 (at most 78,400)
   * - record
     - 16 figures each
     - every one equal to the value that run signoff-6 wrote to
       ``runs/signoff.csv`` (power 70.048 mW in func, 21.157 mW in shift;
       setup +41.4 ps, hold +7.1 ps, 110,350 synthesized cells), and the
       items ``listed`` and ``measured`` passed: 18 of 18 items

Figures
=======

Every figure that both runs report equals that of run signoff-6, since the
database, the bench and the settings are the same. Setup slack at SS, TT and
FF is +41.4, +173.5 and +233.9 ps in func and +678.8, +877.7 and +933.0 ps in
shift; hold slack at SS, TT and FF is +26.6, +17.0 and +7.1 ps in func and
+26.6, +17.0 and +9.6 ps in shift. TNS is zero in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir=func``
     - ``ir=shift``
   * - Power at TT
     - 70.05 mW
     - 21.16 mW
   * - SRAM power counted
     - 41.10 mW (58.7%)
     - 5.55 mW (26.2%)
   * - IR drop, VDD
     - 1.23% (8.64 mV)
     - 0.40% (2.81 mV)
   * - IR drop, VSS
     - 1.04% (7.26 mV)
     - 0.40% (2.78 mV)
   * - DRC
     - 0 judged markers, 157 of 784 windows
     - 0 judged markers, 157 of 784 windows
   * - LVS
     - 7 of 7
     - 7 of 7
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The mutant draw is that of run signoff-6, with the same survivors (listed in
the README and in *ACTON-MCE design review*).

Against release 1.1 (run release-2): power in func 70.05 mW against
89.82 mW, setup at SS in func +41.4 ps against +51.2 ps, hold at FF +7.1 ps
against +9.3 ps, IR drop in func 1.23% and 1.04% against 1.62% and 1.39%,
mutants of the control set 16 of 20 against 19 of 20; the goals are the same.
Run signoff-6 gives the full table of both releases.

Hand-off views
==============

The views of release 1.2 had been built by ``make views views-bad`` on the
same final database in run signoff-6, and every check and bad case had
passed. ``make view-reports VIEW_SIGNOFF_DIR=build/release`` then wrote the
four reports from this run's outputs in under a second:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - Size
   * - ``acton_mce-func_ir.rpt``, ``acton_mce-shift_ir.rpt``
     - 1,452 and 1,450 bytes
   * - ``acton_mce-func_hold.rpt``, ``acton_mce-shift_hold.rpt``
     - 23,664 and 23,666 bytes

Excerpt of ``acton_mce-func_ir.rpt``::

  net     drop %  limit %  drop mV  worst instance                                x um      y um
  VDD     1.2337      2.4     8.64  clkbuf_5_8__f_scan_clk_group0               118.26    159.57
  VSS     1.0379      2.4     7.26  clkbuf_leaf_38_scan_clk_group3             209.952      4.32
  total 70.05 mW, of which SRAMs 41.10 mW (58.7%)

Excerpt of ``acton_mce-func_hold.rpt``::

  item                     slack ns  worst path
  hold/func/SS             0.026614  u_tracker.queue_head[3]$_DFFE_PP_/QN to u_tracker.queue_head[1]$_DFFE_PP_/SI
  output_hold/func/SS       0.11914  u_nic.nic_rx_credit_channel[4]$_DFF_P_/QN to nic_rx_credit_channel[4]
  hold/func/FF             0.007107  lnk_rx_dat_data[107] to u_link.dat_data[107]$_DFF_P_/D
  output_hold/func/FF      0.055867  u_nic.nic_rx_credit_channel[4]$_DFF_P_/QN to nic_rx_credit_channel[4]

The layout picture drawn in run signoff-6 from the same database is the
committed ``doc/layout.png``, byte for byte.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - ``ir=func``
     - ``ir=shift``
   * - whole run, resident
     - 26,575 MB at 542 s
     - 27,070 MB at 884 s
   * - run's own process
     - 15,378 MB
     - 15,008 MB
   * - its memory swapped out, at most
     - 4,543 MB
     - 5,072 MB
   * - machine's swap in use, at most
     - 10,675 MB
     - 10,692 MB
   * - run time
     - 10,018 s
     - 10,018 s

In the three readings of ``free`` taken during the run, 8 to 11 GB of
memory stayed available, and ``df`` showed at least 65 GB of the disk free.
The runs' memory samples are in ``build/release/acton_mce-*.memory.csv``.
