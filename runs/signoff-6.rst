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
build and the commit were those of the first attempt. Every group of both runs that had finished by 20:35 passed: 24 in
``ir=func`` and 24 in ``ir=shift``, IR drop, routing and the macros among
them, with only the timing audits left.

Figures
=======

Static IR drop at TT, read from the runs' IR logs:

.. list-table::
   :header-rows: 1

   * - Rail
     - ``ir=func``, release 1.1 (signoff-5)
     - ``ir=func``, release 1.2
     - ``ir=shift``, release 1.2
   * - VDD
     - 1.62%
     - 1.23%
     - 0.40%
   * - VSS
     - 1.39%
     - 1.04%
     - 0.40%

Power at TT is 70.05 mW in func (SRAMs 41.10 mW) and 21.16 mW in shift
(SRAMs 5.55 mW). ``power_by_unit_signoff-6.tsv`` and
``power_by_unit_release-2.tsv`` give the logic power by unit of this run and
of release 1.1.
