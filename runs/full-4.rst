======
full-4
======

The layout of the RTL without the N2H read-out's spare read register (commit
9b45ac0), with the clock tree fix of run full-3 and the ECO stage, built with
``make gds THREADS=4`` from an empty build folder in 15 minutes. The project's
checks ran with ``make checks checks-bad check-floorplan
check-floorplan-bad``, all passing. Its layout inputs are those of the
commits up to 22a3048, so ``make signoff`` on that commit rebuilds the same
stages (run signoff-2).

Layout
======

Synthesis counted 114,127 cells, 22,255 of them registers (full-2: 114,762
and 22,280), so the removal took 25 registers and about 600 cells. The
routed DEF holds 135,416 standard cells, 8,552 taps, 787,195 fill cells and
the 14 SRAMs. The 32 chains hold 695 to 696 flops, every flop on one, and
the scan shift simulation of the routed netlist passed 1,068,697 checks.
Utilization over the L at floorplan is 52.1%, and SLVT is 1.79% of the
synthesized and 4.52% of the routed cells.

Slack from the flow's own reports, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - clock tree
     - 10.9
     - 10.0
     - 619.0
     - 10.0
   * - global route
     - 37.0
     - 10.1
     - 641.2
     - 10.1
   * - final, extracted
     - 40.4
     - 9.7
     - 615.7
     - 9.7

TNS was 0 in every mode and corner. Global routing ended with no overflow
(22.33% of the resources), detailed routing with 0 violations, and the wires
with 0 antenna violations.

Clock trees
===========

Slow corner, late arrival in ps (``make check-clock-tree``):

.. list-table::
   :header-rows: 1

   * - Mode, clock, scope
     - sinks
     - mean
     - max
     - skew
   * - func ``clk``, all sinks
     - 22,178
     - 355.3
     - 376.2
     - 60.0
   * - func ``clk``, group ``shift_clk0``
     - 5,569
     - 361.5
     - 376.2
     - 40.0
   * - func ``clk``, group ``shift_clk1``
     - 5,474
     - 354.2
     - 359.7
     - 29.7
   * - func ``clk``, group ``shift_clk2``
     - 5,566
     - 359.3
     - 370.8
     - 28.7
   * - func ``clk``, group ``shift_clk3``
     - 5,569
     - 346.2
     - 373.1
     - 57.0
   * - func ``hclk``, all sinks
     - 91
     - 198.5
     - 199.5
     - 1.8
   * - shift ``shift_clk0``
     - 5,569
     - 293.9
     - 308.6
     - 40.0
   * - shift ``shift_clk1``
     - 5,565
     - 311.6
     - 318.8
     - 110.6
   * - shift ``shift_clk2``
     - 5,566
     - 318.3
     - 329.8
     - 28.7
   * - shift ``shift_clk3``
     - 5,569
     - 354.9
     - 381.9
     - 57.0

The earliest ``clk`` sink is ``u_store_n2h.u_check_sram`` at 316.2 ps, 30 ps
ahead of its group's mean, as intended for the SRAMs, whose clocks run up to
35 ps ahead of their registers. The group trees are about 30 ps deeper than
in full-2.

ECO stage
=========

The stage found nothing to repair and kept the routed database. To exercise
its repair path, the same stage was run on a copy of this run's routed
database with its targets raised to 45 ps of setup and 15 ps of hold
(``ECO_SETUP_TARGET=45 ECO_HOLD_TARGET=15``). It sized and buffered, routed
5,648 nets again incrementally with 0 violations, and counted again on the
new extraction, in about three minutes:

::

  ECO: 3075 cells new, resized or moved; 5648 nets to route again
  check                  before    after
  func_slow_setup             1        0
  func_fast_hold            243        0
  shift_fast_hold           234        0
  (every other count 0 before and after)

Slack after that trial was 47.1 ps of setup at SS and 17.1 ps of hold at FF.
The trial's database was not used further.
