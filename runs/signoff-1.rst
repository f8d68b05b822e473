=========
signoff-1
=========

The full sign-off of the full-2 layout in both variants, one run each with
``--record``. The layout inputs are those of commit 29b41de in both runs, and
no stage was rebuilt (``make gds views build/pnr/power_sources.toml`` found
every stage up to date).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
   * - ``ir=func``
     - 94a9c9d
     - ``signoff run signoff/acton_mce.toml -D ir=func --record -j 8``
     - 9,212 s
   * - ``ir=shift``
     - c1b0445
     - ``signoff run signoff/acton_mce.toml -D ir=shift --record -j 8``
     - 10,042 s

The ``ir=shift`` run was started while the ``ir=func`` run was in its timing
audit, with a swap file added to the machine so that the idle parts of the
first run could be paged out. Two runs side by side had run out of memory in
run full-2.

Time-out of the timing audit
============================

Each run audits the routed design's constraints in both timing modes, port
by port at the slow corner, on one thread. In the ``ir=func`` run the
func-mode audit took 75 minutes. The shift-mode audit, in which every
functional port is timed against all four shift clocks, had finished its
first pass over the 2,362 ports after 73 minutes and 1,642 ports of its
second pass when the 120-minute limit of ``patience = 2`` stopped it:

.. code-block:: text

   OPEN  sdc          0 of 1 items passed, 9212 s
           error run: openroad had not finished after 120 minutes (...);
           see .../timing/shift/SS/audit.log

The same error left ``clocks``, ``constrained`` and ``exceptions`` open. The
configuration now sets ``patience = 4`` (commit c1b0445), and the
``ir=shift`` run was started again with it. The audit does not depend on the
``ir`` variable, which selects only the power workload and macro power, so
the ``ir=shift`` run's audit stands for both variants.

The ``ir=func`` run also failed ``record``: its figures were written to
``runs/signoff.csv``, and the pending row for ``record`` then covered
nothing that failed. The row was removed (commit e296161).

The ``ir=shift`` run
====================

With ``patience = 4`` the audits ended. The func-mode audit took about 80
minutes and the shift-mode audit 141 minutes (82 for its first pass), beside the
other checks of the run. Every item of ``clocks``, ``sdc``, ``constrained``
and ``exceptions`` passed, and each group failed only on its pending row,
which the run had read at its start:

.. code-block:: text

   FAIL  clocks       22 of 23 items passed, 10039 s
           fail pending/*: nothing fails under the pending row acton_mce:clocks: remove the row
   port_skew/func/SS/clk     0.020017 ns (at most 0.05), 0 of 2729 port registers over
   port_skew/shift/SS/shift_clk0  0.1113 ns (at most 0.5), 0 of 5570 port registers over
   slew/func/TT              29.903 ps (at most 60), 0 of 22280 pins over
   constrained/endpoints/shift    0 endpoints are unconstrained
   exceptions/paths          0 of 17 exceptions match no path in any mode

The same holds for ``record``, whose row had been taken off the list during
the run. The list is now empty (commit 3aeb776). Apart from the pending rows,
every item of this run passed, but no full run has yet been made with the
empty list, so the design is not signed off.

Results
=======

.. list-table::
   :header-rows: 1

   * - Group
     - ``ir=func``
     - ``ir=shift``
   * - lock, rebuilt, size, structure, design, bench (19 of 19)
     - pass
     - pass
   * - coverage, equiv, crossings, gatesim (22 of 22), rtl, mutants
     - pass
     - pass
   * - placement, grid, macros, routing, lvs (7 of 7), drc (3 of 3)
     - pass
     - pass
   * - parasitics, corners, slack (36 of 36), electrical (13 of 13)
     - pass
     - pass
   * - power, ir
     - pass
     - pass
   * - goals (3 of 3)
     - pass
     - pass
   * - clocks, sdc, constrained, exceptions
     - open, time-out after 120 minutes in the shift-mode audit
     - every item passes, and the pending row of each fails
   * - record
     - fail, pending row with nothing failing under it
     - fail, pending row with nothing failing under it
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL

The mutants group of the ``ir=func`` run ran while the bench changes of
commit be6ff90 were being written in the working tree, so its scores (29 of
30, 19 of 20) belong to neither commit. The ``ir=shift`` run gives the
scores of the committed bench.

Worst slack, in ns, with extracted wires and 5% derates
(``report.json``, figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +0.0485
     - +0.0247
   * - func
     - TT
     - +0.1724
     - +0.0164
   * - func
     - FF
     - +0.2338
     - +0.0093
   * - shift
     - SS
     - +0.6465
     - +0.0247
   * - shift
     - TT
     - +0.7598
     - +0.0164
   * - shift
     - FF
     - +0.8244
     - +0.0093

No endpoint failed, so TNS is 0 in both modes at every corner. The worst
setup path in func runs from ``nic_tx_ready`` into the NIC output register,
and the worst hold path is a scan path into ``u_slots_h2n.group_index``.

.. code-block:: text

   setup/func/SS  0.048468 ns (at least 0), nic_tx_ready to u_nic.nic_tx_data[411]$_DFFE_PP_/D
   hold/func/FF   0.009265 ns (at least 0), u_slots_h2n.request_slot[2]$_DFFE_PP_/QN
                  to u_slots_h2n.group_index[3][0]$_DFF_P_/SI
   drop/VDD       1.803 % (at most 2.4), 12.6 mV at clkbuf_6_9__f_scan_clk_group3 (151.254, 110.97)
   drop/VSS       1.4994 % (at most 2.4), 10.5 mV at clkbuf_6_9__f_scan_clk_group3 (151.254, 111.24)
   routing/rules  0 violations
   drc/deck       ran 258 rules
   lvs/opens      0 of 140352 nets open

Power and IR drop:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir=func``
     - ``ir=shift``
   * - Power at TT
     - 106.4 mW (``test=workload``), of which 56.9 mW SRAMs
     - 21.9 mW (``test=shift``), of which 6.2 mW SRAMs
   * - IR drop, VDD and VSS
     - 1.80%, 1.50%
     - 0.44%, 0.44%

The SRAM figure holds the limits' 41.2 mW of macro power and the SRAMs' own
Liberty power (15.75 mW, run full-2), as the README explains.

DRC ran the deck on 157 of the die's 784 windows and judged no marker. LVS
traced the GDS's metal and vias to the cells' pins, with the SRAMs as their
LEF pins. The sign-off figures of utilization (43.8%) and core area
(77,190 um2) count the rows' bounding box, not the L-shaped core, whose
figures stand in run full-2.
