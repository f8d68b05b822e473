======
full-2
======

The layout of the frozen RTL, built with ``make gds final-picture views
THREADS=8`` from an empty build folder (about 13 minutes with synthesis). Its
inputs are those of commit 29b41de. The project's checks ran with ``make
checks checks-bad``, and the full sign-off runs with ``signoff run
signoff/acton_mce.toml -D ir=func --record -j 4`` and ``-D ir=shift --record
-j 3``, side by side.

Layout
======

Synthesis counted 114,762 cells, 22,280 of them registers. The routed DEF
holds 137,871 standard cells, 8,552 taps, 779,176 fill cells and the 14
SRAMs.

Slack from the flow's own reports, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - clock tree
     - 31.2
     - 9.8
     - 616.4
     - 9.8
   * - global route
     - 33.0
     - 10.1
     - 649.2
     - 10.1
   * - final, extracted
     - 35.8
     - 9.5
     - 639.4
     - 9.5

No stage had negative slack, so TNS was 0 in every mode and corner. Global
routing ended with no overflow (total usage 21.9%), detailed routing with 0
violations, and the routed wires with 0 antenna violations. Within 30 um of
the notch's inside corner, where the four 512-bit paths meet, M2 was the
busiest layer at 34.1% of its capacity.

Outline
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die bounding box
     - 280.0 x 280.0 um (78,400 um2), notch from (140.0, 140.0) to the
       north-east corner
   * - L-shaped core
     - 57,896 um2
   * - Counted at the floorplan: cells, taps and SRAMs
     - 16,377 + 249 + 13,566 = 30,192 um2, 52.1% of the L
   * - Counted on the routed DEF: cells, taps and SRAMs
     - 19,961 + 249 + 13,566 = 33,777 um2, 58.3% of the L

Fill cells are not counted. Taps, the tree, hold buffers and repair added
3,584 um2 of standard cells after the floorplan.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Vt mix
     - SLVT 2.04% of the synthesized cells, 4.27% of the routed ones
   * - Scan shift through every chain of the routed netlist
     - PASS, 1,070,072 checks over 24 patterns; the swapped case is
       rejected
   * - Chains
     - 32, of 696 to 697 flops
   * - Four-state reset, RTL and routed netlist
     - PASS, no control output unknown after reset
   * - Floorplan, pins, macros and layers on the routed DEF
     - PASS

Latest arrival of the rising edge at register and SRAM clock pins, from the
clock port, in ps (``build/checks/clock_tree/``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Clock
     - Sinks
     - Mean
     - Max
     - Skew
   * - slow
     - func
     - clk
     - 22,203
     - 323.6
     - 340.9
     - 100.8
   * - slow
     - func
     - hclk
     - 91
     - 186.6
     - 189.0
     - 3.4
   * - slow
     - shift
     - shift_clk0 to 3
     - 5,571 to 5,575
     - 267.8 to 322.9
     - 279.4 to 344.4
     - 24.7 to 133.0
   * - fast
     - func
     - clk
     - 22,203
     - 205.1
     - 217.8
     - 75.0
   * - fast
     - func
     - hclk
     - 91
     - 118.4
     - 121.3
     - 10.4

The skew of ``clk`` lies in the group of ``shift_clk0`` (100.8 ps at the
slow corner, earliest pin 240.1 ps). The other three groups stay within 37
ps. Which pins arrive early in that group was not looked into in this run.

Sign-off
========

Two full runs side by side ran out of memory: the ``ir=func`` run was
killed by the system 36 minutes in, and a second try was stopped at 5
minutes. The ``ir=func`` variant differs from ``ir=shift`` only in its power
workload and macro power, so its power and IR groups were run alone
(``-D ir=func --only power,ir -j 2``). The ``ir=shift`` run passed every group
that it finished:

.. list-table::
   :header-rows: 1

   * - Group
     - ``ir=shift`` full run
     - ``ir=func``, power and IR only
   * - lock, size, design, structure, rebuilt
     - pass
     - not run
   * - bench, coverage, gatesim (22 of 22), mutants, equiv, rtl, crossings
     - pass
     - not run
   * - placement, grid, macros, routing, lvs, drc
     - pass
     - not run
   * - parasitics, corners, slack (36 of 36), electrical (13 of 13)
     - pass
     - not run
   * - power
     - pass, 21.2 mW of cells and Liberty SRAM power on ``test=shift`` at TT,
       from ``power/instances.tsv``
     - pass, 106.4 mW on ``test=workload`` at TT, the limits' 41.2 mW of SRAM
       power included
   * - ir
     - pass, 0.44% on VDD and on VSS
     - pass, 1.80% on VDD (12.6 mV), 1.50% on VSS (10.5 mV), limit 2.4%
   * - clocks, sdc, constrained, exceptions
     - not finished: the slow-corner audit of func had reached the
       ``lnk_rx`` ports after 40 minutes, and that of shift had not started
       when the run was stopped at hand-in
     - not run
   * - record
     - not reached
     - not run

Worst slack that the sign-off timing found, in ns, with extracted wires and
5% derates (``timing/MODE/CORNER/``):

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

No endpoint failed, so TNS is 0 in both modes at every corner. DRC judged
157 of the die's 784 windows and found no marker outside the 14 rules that
stock blocks break too. LVS traced the GDS's metal and vias to the cells'
pins, with the SRAMs as their LEF pins.

Liberty power of each SRAM at the workloads (``power/instances.tsv``), which
sign-off adds to the limits' macro power:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - func, mW each
     - shift, mW each
   * - fakeram_256x128
     - 8
     - 1.274
     - 0.396
   * - fakeram_256x64
     - 2
     - 1.264
     - 0.396
   * - fakeram7_256x34
     - 2
     - 1.242
     - 0.397
   * - fakeram7_64x28
     - 2
     - 0.270
     - 0.397

Together they take 15.75 mW in func and 5.55 mW in shift. For the total
power of each SRAM to equal the required figure, the limits' macro power
would be that figure less these values (for example 4.0 - 1.274 = 2.726 mW
for a fakeram_256x128 in func). The limits still hold the required figures,
so the func power figure and both drops above count the SRAMs' Liberty
power on top of the required figures.
