======
full-1
======

The first routed layout of commit a00eac7, built with
``make gds final-picture THREADS=8`` from an empty build folder (about 23
minutes with synthesis), and the first full sign-off run of ``ir=func`` on it
(``signoff run signoff/acton_mce.toml -D ir=func -j 4``, 102 minutes).

Layout
======

Slack from the flow's own reports, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - clock tree
     - 26.7
     - 10.0
     - 604.0
     - 9.8
   * - global route
     - 38.5
     - 10.1
     - 585.2
     - 10.1
   * - final, extracted
     - 48.4
     - 9.2
     - 580.5
     - 9.2

Global routing ended with no overflow (its last iterations left 2 tracks
on 2 edges before the final pass cleared them), detailed routing with 0
violations, and antenna checking with 0 violations.

Sign-off
========

19 groups passed, among them slack (36 of 36), corners, parasitics, drc, lvs,
routing, macros, grid, equiv, crossings, coverage and bench. The run failed
for these reasons:

.. list-table::
   :header-rows: 1

   * - Group
     - Report
     - Fix
   * - gatesim, power, ir
     - ``ERROR 0.500 ns: scan_out is 7a1431bd`` on the final netlist
     - The bench held ``scan_out`` low, which only the RTL does. It no longer
       judges ``scan_out``; the scan shift simulation checks the chains.
   * - structure
     - 9 unread inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``,
       ``ahb_htrans[0]``)
     - Listed under ``[[allow]]`` with the reason.
   * - electrical
     - ``shift_clk0``, ``shift_clk1`` and ``shift_clk2`` meet logic with no
       buffer
     - The clock stage buffers every clock port that still drives a
       multiplexer.
   * - clocks, sdc, constrained, exceptions
     - ``openroad had not finished after 60 minutes`` in the slow-corner
       audit, which had reached about 1,600 of the 2,300 ports
     - ``patience = 2`` in the configuration.
   * - rebuilt
     - ``there is no file build/pnr/power_sources.toml``
     - ``make signoff`` builds it.
   * - record
     - ``runs/signoff.csv has no row for acton_mce-func``
     - The final runs are made with ``--record``.
