=========
signoff-3
=========

``make signoff`` from a clean checkout of commit 2815fd3 (the RTL with the
H2N delivery's write-queue condition and the N2H store assertions), started
at 16:32 UTC. Synthesis, layout and the project's checks with their bad
cases took 28 minutes. The routed DEF is byte-identical to that of a ``make
gds`` of the same RTL in the working build, and synthesis gave the same
netlist with and without the new assertions.

The sign-off runs started at 17:00 (``ir=func``) and 17:17 (``ir=shift``,
after the first run's drc group) and were stopped at 17:57, because both
had already failed in four groups for one cause::

  FAIL  design       13 of 14 items passed
          fail bench/inside: 21 places where the bench reaches inside the design: tb/acton_mce_tb.sv:379 dut.u_store_h2n, ...
  ERROR gatesim      0 of 2 items passed
          error synth/build: the bench does not build: %Error: tb/acton_mce_tb.sv:379:22: Can't find definition of 'u_store_h2n' ...
  ERROR mutants      0 of 1 items passed
  ERROR power        0 of 1 items passed   (ir=func; the activity bench did not build)
  ERROR ir           0 of 1 items passed   (ir=func)

The ``held_delivery`` test's watch read signals inside the design from the
testbench. ``make bench`` builds the RTL, where those names exist, so it
passed, but the sign-off command forbids such references and builds its
gate-level, mutant and activity benches against netlists that lack them.
Commit 0de4888 moves the watch into a module that ``make bench`` binds into
the design and the sign-off bench leaves out.

Every other group that finished passed in both runs: lock, rebuilt, size,
structure, bench (20 of 20), equiv, coverage, grid, lvs, drc, rtl,
crossings, macros, placement, electrical, parasitics, slack (36 of 36) and
corners. The shift run's power and IR drop stood on their pending rows. The
routing, exceptions, clocks, constrained and sdc audits had not finished.

Clock arrival on this layout (``make check-clock-tree``, SS, late arrival):
``clk`` mean 354.9 ps, skew 46.2 ps (groups 32.0, 41.6, 44.2 and 36.2 ps),
``hclk`` 1.3 ps, shift clocks 32.0, 124.0, 44.2 and 36.2 ps. At FF ``clk``
skew is 38.3 ps. The SLVT share is 1.24% synthesized and 2.99% routed, the
utilization over the L 51.9%, and the 32 chains hold 695 to 696 flops.

The memory watch recorded swap for the first time. With the second run
started after the first run's drc group, the machine's swap in use peaked at
14.7 GB and the first run had 14.0 GB of its memory swapped out at 1,634 s;
resident peaks were 33.4 GB (``ir=func``, 591 s) and 34.9 GB (``ir=shift``,
531 s).
