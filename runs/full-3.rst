======
full-3
======

The clock tree and the stages after it, rebuilt on the placed design of run
full-2 with the tree fix of commit 5459767 and the ECO stage of commit
9fd9d83 (``make gds`` from the stamps of full-2, then ``make
check-clock-tree``).

Cause
=====

In full-2 the clock of ``u_store_h2n.g_data_macro[3]`` arrived at 240.1 ps at
the slow corner, while the next sink of its group arrived at 316.6 ps and its
registers at 320.9 to 340.9 ps. That one pin made the ``clk`` skew 100.8 ps.
The clock stage hangs each SRAM's clock gate two levels above the nearest leaf
of its group's tree. It listed the leaves again for every gate, so a gate hung
before had turned its own tree net into a leaf. The gate of
``g_data_macro[3]`` found the net of ``u_check_sram``'s gate, at depth 3, and
went two levels above it, onto the net right after the group root:

::

  full-2  u_store_h2n.g_data_macro\[3\].u_sram.u_gate.u_icg on clknet_0_scan_clk_group0
  full-3  u_store_h2n.g_data_macro\[3\].u_sram.u_gate.u_icg on clknet_3_1_0_scan_clk_group0

Fix
===

The leaves of each group are now listed once, before any gate is hung, so
every SRAM gate of a group hangs at the same depth. No other gate moved.

Clock trees before and after, slow corner, late arrival in ps
(``build/checks/clock_tree/slow.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode, clock, scope
     - full-2 mean
     - full-2 skew
     - full-3 mean
     - full-3 skew
   * - func ``clk``, all sinks
     - 323.6
     - 100.8
     - 323.0
     - 41.4
   * - func ``clk``, group ``shift_clk0``
     - 329.7
     - 100.8
     - 327.9
     - 33.5
   * - func ``clk``, group ``shift_clk1``
     - 325.2
     - 27.9
     - 326.7
     - 31.2
   * - func ``clk``, group ``shift_clk2``
     - 325.1
     - 24.7
     - 324.1
     - 24.5
   * - func ``clk``, group ``shift_clk3``
     - 314.2
     - 36.2
     - 313.2
     - 35.6
   * - func ``hclk``, all sinks
     - 186.6
     - 3.4
     - 187.0
     - 3.0
   * - shift ``shift_clk0``
     - 267.8
     - 133.0
     - 266.7
     - 131.0
   * - shift ``shift_clk1``
     - 309.4
     - 121.1
     - 310.8
     - 122.5
   * - shift ``shift_clk2``
     - 309.4
     - 24.7
     - 308.1
     - 24.5
   * - shift ``shift_clk3``
     - 322.9
     - 36.2
     - 322.4
     - 35.6

The shift skew of groups 0 and 1 is that of the ``hclk`` registers, which
shift on those groups' clocks through the shorter ``hclk`` tree. It spends
part of the quarter period between shift clocks and of the 10 ns shift
period, and shift hold passed at every corner.

Timing
======

The flow's final timing on the extracted layout, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - full-2
     - 35.8
     - 9.5
     - 639.4
     - 9.5
   * - full-3
     - 45.8
     - 9.8
     - 645.2
     - 9.8

The ECO stage ran for the first time here. It counted nothing to repair and
kept the routed database:

::

  check                  before    after
  func_slow_setup             0        -
  func_slow_hold              0        -
  ...
  fanout                      0        -
  ECO: nothing fails, 9_route is kept unchanged as 9_eco

No sign-off run was made on this layout, because the RTL changed before the
next one (run full-4).
