=========
release-1
=========

``make release`` from a clean checkout of commit 9942744 (the RTL of commit
d5028f6) into an empty build folder, started at 22:49 UTC. It built
synthesis and every layout stage to GDS, the ECO stage included, in 17
minutes, and then ran ``signoff run signoff/acton_mce.toml --release`` for
``ir=func`` and ``ir=shift`` on the final database, the second once the first
had passed its drc group. The final database gives the same figures as that
of run signoff-4 in every item that both runs report. In the same build
folder, ``make views views-bad``, ``make checks checks-bad check-floorplan
check-floorplan-bad proof-readout``, ``make final-picture``, ``make
check-sram-power`` and ``make view-reports`` were run beside and after the
two runs, with ``SRAM_POWER_RUN`` and ``VIEW_SIGNOFF_DIR`` set to the release
runs' folders; every one passed except ``view-reports`` on the shift IR
report, as described below.

Verdicts
========

::

  SIGNOFF PASS acton_mce-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF FAIL acton_mce-shift (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

The ``ir=func`` run passed the release bars with nothing open: its goals
(throughput 18.76 and 17.77 bytes/ns against 16, snoop latency 5 cycles
against 6, die area 78,400 um2 against 78,400) and its record (18 of 18
figures within 2% of ``signoff.csv``, written by run signoff-4) are judged
only here. The ``ir=shift`` run failed only in power and IR
drop, both with the refusal seen before::

  ERROR power        0 of 1 items passed, 1973 s
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero [open: tool: ...]
  ERROR ir           0 of 1 items passed, 1973 s

This run was also the retry of the two ``tool:`` items, with the same
command version 1.6d: they stay in ``signoff/pending``. Without
``--release`` they left the run OPEN (run signoff-4); with the release bars,
where nothing may be open, the same two items make it FAIL. Every other
group passed, goals (4 of 4) and record (17 of 17) included. The release
therefore goes on from this database with the shift power and IR drop open,
and the design is not signed off.

Figures
=======

Every figure of the ``ir=func`` run equals that of run signoff-4: setup slack
at SS, TT and FF +51.2, +184.1 and +243.5 ps in func and +752.1, +909.1 and
+933.3 ps in shift; hold slack +24.2, +16.1 and +9.3 ps in both modes; TNS 0;
89.82 mW at TT, SRAMs 41.29 mW; IR drop 1.62% on VDD (11.4 mV at
``clkbuf_6_0__f_scan_clk_group3``, 151.0, 108.3 um) and 1.39% on VSS;
router violations 0, DRC 0 judged markers, LVS 7 of 7, gate-level simulation
24 of 24, bench 20 of 20, equivalence 6 of 6, mutants 29 of 30 and 19 of 20
(the same two survivors), coverage 98.5% lines and 96.8% branches,
synthesized cells 113,240, placed 133,955, 22,255 flops.

The project's checks on the same database gave the figures of run signoff-3:
``clk`` skew 46.2 ps at SS and 38.3 ps at FF, shift clocks 32.0 to 124.0 ps
at SS, SLVT 1.24% of the synthesized and 2.99% of the routed cells,
utilization 51.9% over the L, 32 chains of 695 to 696 flops shifted with 24
patterns and no error, all 14 SRAMs within 3.4% of their required power, and
the read-out proof passed. The layout picture drawn from this build has the
same pixels as ``doc/layout.png``.

Hand-off views
==============

``make views views-bad`` took 6 minutes 42 seconds, beside the sign-off
runs. Every check and bad case passed: the abstract read back with 2,379
signal pins on their edges and 13 VDD and 14 VSS bumps fed, and each mode's
plain SDC read alone at both corners with no endpoint left unconstrained.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - Size
   * - ``acton_mce.gds``
     - 245,980,058 bytes
   * - ``acton_mce.lef``
     - 387,363 bytes
   * - ``acton_mce_pins.rpt``
     - 701 bytes
   * - ``acton_mce_func_slow.lib``, ``acton_mce_func_fast.lib``
     - 6,127,596 and 6,329,828 bytes
   * - ``acton_mce_shift_slow.lib``, ``acton_mce_shift_fast.lib``
     - 6,217,354 and 6,437,548 bytes
   * - ``acton_mce.v``
     - 18,071,629 bytes
   * - ``acton_mce.spef``
     - 212,068,895 bytes
   * - ``acton_mce_func.sdc``, ``acton_mce_shift.sdc``
     - 1,035,081 and 3,592,933 bytes
   * - ``scan_chains.json``, ``acton_mce_scan.txt``
     - 1,780,318 and 1,073,211 bytes
   * - ``acton_mce-func_ir.rpt``, ``acton_mce-func_hold.rpt``
     - 1,453 and 22,846 bytes
   * - ``acton_mce-shift_hold.rpt``
     - 22,848 bytes
   * - ``acton_mce-shift_ir.rpt``
     - not written

The slow and fast timing views were written in sessions of their own; the
clock-to-output of ``nic_tx_valid`` reads 534 ps in the slow func view and
302 ps in the fast one.

Excerpt of ``acton_mce-func_ir.rpt``::

  net     drop %  limit %  drop mV  worst instance                                x um      y um
  VDD     1.6219      2.4     11.4  clkbuf_6_0__f_scan_clk_group3              151.038    108.27
  VSS     1.3933      2.4     9.75  clkbuf_6_6__f_scan_clk_group3              236.034     72.36
  total 89.82 mW, of which SRAMs 41.29 mW (46.0%)

Excerpt of ``acton_mce-func_hold.rpt``::

  item                     slack ns  worst path
  hold/func/SS             0.024186  u_link.dat_buffer[0][391]$_DFFE_PP_/QN to u_link.dat_buffer[0][263]$_DFFE_PP_/SI
  output_hold/func/SS       0.13186  u_link.lnk_tx_req_opcode[0]$_DFFE_PP_/QN to lnk_tx_req_opcode[0]
  hold/func/FF             0.009317  u_store_n2h.issued_index$_DFFE_PP_/QN to u_store_n2h.entry_line[0][244]$_DFFE_PP_/SI
  output_hold/func/FF      0.062426  u_link.lnk_tx_req_valid$_DFF_P_/QN to lnk_tx_req_valid

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - ``ir=func``
     - ``ir=shift``
   * - whole run, resident
     - 32,887 MB at 592 s
     - 34,143 MB at 432 s
   * - run's own process
     - 22,262 MB
     - 22,239 MB
   * - its memory swapped out, at most
     - 16,988 MB
     - 2,977 MB
   * - machine's swap in use, at most
     - 20,473 MB
     - 20,473 MB
   * - run time
     - 10,617 s
     - 10,425 s

The ``ir=func`` run started at 23:06 on 12 cores and the ``ir=shift`` run at
23:29, once the first had passed its drc group. The recipe added 37 GB of
swap, because the command line asked for 84 GB of memory and swap
(``SIGNOFF_MEMORY_GB=84``) to leave room for the views and checks built
beside the runs. As in run signoff-4, the four single-threaded timing audits
at SS took most of each run. The whole ``make release`` took 3 hours 34
minutes (``time``: real 214m7s) and ended with an error after the runs,
because the ``ir=shift`` verdict is not SIGNOFF PASS.
