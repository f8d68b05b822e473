=========
signoff-6
=========

``make -j3 signoff`` from a clean checkout of commit 2576019 (release 1.2:
the clock-gated RTL of commit f0fa0eb) into an empty build folder, started
at 16:36 UTC. It built synthesis and every layout stage to GDS, ran the
project's checks with their bad cases (the new cycle comparison against
release 1.1 among them), the four proofs and the recipe's status check, all
of which passed, and started the sign-off runs at 16:58. The final DEF and
the synthesized netlist are byte-identical to those of run gating-1, trial 3.
An earlier start at 16:33 stopped within three minutes, because the cycle
comparison's bad case still shut a NIC gate, which commit 2576019 no longer
has.

First attempt of the runs
=========================

``make release`` was started on the same build at 17:19, once the first run
had passed its drc group, and added 44 GB of swap beside the recipe's 25 GB.
Together with the four runs' outputs this filled the machine's disk at about
18:05. The ``ir=func`` run then failed in its IR-drop group and the
``ir=shift`` run in another group, both with ``OSError: [Errno 28] No space
left on device``, and the release run's mutant group ended in ERROR. By then
every group of ``ir=func`` except ir, routing and the timing audits had
passed (slack, power, electrical and corners among them), and the runs were
stopped. Both swap files and the partial outputs were removed.

Second attempt
==============

The runs were started again at 18:16 on the same build, with the recipe's
own script and settings (``flow/signoff_runs.sh`` with ``SIGNOFF_RECORD=1``
and 72 GB of memory and swap), except that both variants ran from the start
on 10 cores each (``SIGNOFF_SECOND_AFTER=size``), so that both ended within
the session. The project's checks and proofs were not run again, since the
build and the commit were those of the first attempt. Both runs passed, in 2 hours 46 minutes (``time``: real 166m25s; run times
9,677 s and 9,888 s, peaks 26.9 and 28.0 GB), and ``make check-sram-power``
then found all 14 SRAMs within 5% of their required power::

  SIGNOFF PASS acton_mce-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS acton_mce-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
  exit status: ir=func 0, ir=shift 0
  signed off: every variant passed
  sram power: 14 of 14 SRAMs within 5% of their required power

The lock group compared the bench and the twelve run scripts with the locked
copy and passed. The runs wrote their figures to ``runs/signoff.csv`` with
``--record``. ``make release`` was not run again in this session.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-2)
     - Release 1.2 (signoff-6)
   * - Setup slack at SS, func and shift
     - +51.2 ps, +752.1 ps
     - +41.4 ps, +678.8 ps
   * - Hold slack at SS and FF (func)
     - +24.2 ps, +9.3 ps
     - +26.6 ps, +7.1 ps
   * - Port-register skew at SS, ``clk`` and shift clocks
     - 15.5 ps, 97.8 ps
     - 20.3 ps, 115.6 ps
   * - Placed cells, taps and fill aside
     - 133,955
     - 133,092
   * - Flops, register gates
     - 22,255, none
     - 22,255, 166 over 14,406 flops
   * - Hold buffers, clock buffers
     - 6,485, 484
     - 7,330, 1,134
   * - Utilization over the L at floorplan
     - 51.9%
     - 51.3%
   * - Scan chains
     - 32 of 695 to 696
     - 32 of 695 to 696
   * - Coverage, lines and branches
     - 98.5%, 96.8%
     - 98.7%, 96.7%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 16 of 20

TNS is zero in every mode and corner. Router violations 0, DRC 0 judged
markers, LVS 7 of 7, equivalence 6 of 6, gate-level simulation 24 of 24,
crossings 10 of 10, throughput 18.76 and 17.77 bytes/ns and snoop latency 5
cycles, as in release 1.1.

Static IR drop at TT:

.. list-table::
   :header-rows: 1

   * - Rail
     - ``ir=func``, release 1.1 (signoff-5)
     - ``ir=func``, release 1.2
     - ``ir=shift``, release 1.2
   * - VDD
     - 1.62%
     - 1.23%, 8.64 mV at ``clkbuf_5_8__f_scan_clk_group0``
     - 0.40%, 2.81 mV at ``u_chan_h2n.u_table.u_macro``
   * - VSS
     - 1.39%
     - 1.04%, 7.26 mV at ``clkbuf_leaf_38_scan_clk_group3``
     - 0.40%, 2.78 mV at ``u_chan_h2n.u_table.u_macro``

Power at TT is 70.05 mW in func (SRAMs 41.10 mW) and 21.16 mW in shift
(SRAMs 5.55 mW). ``power_by_unit_signoff-6.tsv`` and
``power_by_unit_release-2.tsv`` give the logic power by unit of this run and
of release 1.1.
