=========
signoff-5
=========

``make signoff`` from a clean checkout of commit b894c05 (the RTL of commit
d5028f6, the shift limits that give no SRAM power, and the recipe's fixed
verdict test) into an empty build folder, started at 07:44 UTC. It built
synthesis and every layout stage to GDS in 15 minutes, ran the project's
checks with their bad cases, the read-out proof and ``make
check-signoff-status`` (14 minutes), and then the sign-off runs of
``ir=func`` (from 08:14) and ``ir=shift`` (from 08:33, once the first had
passed its drc group) on 12 cores each. The final DEF and the synthesized
netlist are byte-identical to those of run release-1. The whole target took
4 hours 4 minutes (``time``: real 244m1s) and ended without an error::

  ir=func: SIGNOFF PASS acton_mce-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
  ir=shift: SIGNOFF PASS acton_mce-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
  exit status: ir=func 0, ir=shift 0
  signed off: every variant passed
  sram power: 14 of 14 SRAMs within 5% of their required power

Both variants pass with nothing open, and ``signoff/pending`` is empty. The
record group has nothing to judge without the release bars: the runs wrote
their figures to ``runs/signoff.csv`` with ``--record``, where the shift
power (21.06 mW) is the one new row. ``make check-sram-power`` ran after the
runs, which the recipe had never reached before, and found every SRAM within
3.4% of its required power in func.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +51.2 ps
     - +184.1 ps
     - +243.5 ps
   * - Setup slack, shift
     - +752.1 ps
     - +909.1 ps
     - +933.3 ps
   * - Hold slack, func and shift
     - +24.2 ps
     - +16.1 ps
     - +9.3 ps

TNS is zero in every mode and corner, because no endpoint has negative slack.
Both runs report the same slack, since each times both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir=func``
     - ``ir=shift``
   * - Power at TT
     - 89.82 mW
     - 21.06 mW
   * - SRAM power counted
     - 41.29 mW (Liberty and the added macro power)
     - 5.55 mW (Liberty alone)
   * - IR drop, VDD
     - 1.62%, 11.4 mV at ``clkbuf_6_0__f_scan_clk_group3``
     - 0.40%, 2.82 mV at ``u_chan_h2n.u_table.u_macro``
   * - IR drop, VSS
     - 1.39%, 9.75 mV at ``clkbuf_6_6__f_scan_clk_group3``
     - 0.40%, 2.80 mV at ``u_chan_h2n.u_table.u_macro``

In shift each SRAM counts at its own Liberty power at the shift workload,
0.396 to 0.397 mW for each of the four sizes, against the 0.05 mW that the
requirements give it, so the shift drop is an upper bound. The other groups
gave the figures of run release-1: router violations 0, DRC 0 judged markers
on 157 of the 784 windows (107,695 markers in the 13 rules that stock blocks
break, not judged), LVS 7 of 7 with 0 of 136,436 nets open, gate-level
simulation 24 of 24, bench 20 of 20 items, equivalence 6 of 6, mutants 29 of
30 and 19 of 20 (survivors 9 and 96, the lost resets of ``skid_valid`` and
``record_issued``), coverage 98.5% of lines and 96.8% of branches, goals 4 of
4 (18.76 and 17.77 bytes/ns, 5 cycles, 78,400 um2).

The project's checks gave the figures of run release-1: ``clk`` skew 46.2 ps
at SS and 38.3 ps at FF, SLVT 1.24% and 2.99%, utilization 51.9%, 32 chains
of 695 to 696 flops shifted with 24 patterns, and every bad case rejected.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - ``ir=func``
     - ``ir=shift``
   * - whole run, resident
     - 35,593 MB at 1,063 s
     - 34,365 MB at 1,295 s
   * - run's own process
     - 24,561 MB
     - 22,367 MB
   * - its memory swapped out, at most
     - 25,600 MB
     - 23,596 MB
   * - machine's swap in use, at most
     - 70,946 MB
     - 70,989 MB
   * - run time
     - 11,730 s
     - 11,638 s

The recipe added 25 GB of swap (``SIGNOFF_MEMORY_GB=72``). From 08:57 the two
runs of release-2 shared the machine, with 44 GB more swap from that recipe
and 8 GB added outside it, so the machine's swap in use reached 71 GB of the
77 GB. The four single-threaded timing audits at SS took most of each run,
and each run took about 1,100 s longer than in release-1 with four runs
sharing 15 cores.
