=========
signoff-4
=========

``make signoff`` from a clean checkout of commit 0de4888 (the RTL of commit
d5028f6, with the H2N delivery's write-queue condition, and the testbench
whose delivery watch is bound only by ``make bench``) into an empty build
folder, started at 18:02 UTC. Synthesis, layout and the project's checks with
their bad cases and the read-out proof took 36 minutes, while views of the
same layout were built beside them. The final database is byte-identical to
that of run signoff-3. The ECO stage found nothing to repair. The two sign-off
runs wrote their figures with ``--record``.

Verdicts
========

::

  SIGNOFF PASS acton_mce-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN acton_mce-shift (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

The ``ir=shift`` run failed only in power and IR drop, both on their pending
rows: the sign-off command still refuses the shift limits' SRAM power of
zero. Every other group of both runs passed, lock included (the checkout
stood beside the locked limits). ``make signoff`` therefore ended with an
error after the runs, and ``make check-sram-power`` and ``make
view-reports`` were run by hand afterwards on the same build: all 14 SRAMs
lie within 3.4% of their required power in func, the func IR and hold
reports and the shift hold report were written, and the shift IR report was
not.

Figures
=======

Slack from sign-off, extracted, with the 5% derates, in ns. TNS was 0 in
both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.0512
     - +0.0242
     - +0.1841
     - +0.0161
     - +0.2435
     - +0.0093
   * - shift
     - +0.7521
     - +0.0242
     - +0.9091
     - +0.0161
     - +0.9333
     - +0.0093

The worst setup path at SS runs inside the N2H slot table
(``u_slots_n2h.record_pending_slot[2]`` to the record port's issued data);
at TT and FF it starts at ``nic_tx_ready``. The worst hold path at FF ends
on a scan input of the N2H store's write queue.

Functional power at TT was 89.8 mW, of which the SRAMs count 41.29 mW, and
the static drop 1.62% on VDD (11.4 mV at ``clkbuf_6_0__f_scan_clk_group3``,
151.0, 108.3 um) and 1.39% on VSS, against 2.4%. Port skew at SS was 15.5 ps
for ``clk`` (limit 50 ps), 0.6 ps for ``hclk`` and 97.8 ps at most for the
shift clocks (limit 500 ps). Router violations 0, DRC 0 judged markers (the
deck ran on 157 of 784 windows; 107,695 markers in 13 rules that stock
blocks break too are not judged), LVS 7 of 7, gate-level simulation 24 of
24, bench 20 of 20, equivalence 6 of 6. Mutants 29 of 30 and 19 of 20, with
the same two survivors as in signoff-2 (the lost resets of
``u_nic.skid_valid`` and ``u_slots_h2n.record_issued``), coverage 98.5%
lines and 96.8% branches. Synthesized cells 113,240, placed 133,955,
wire length 1.28 m.

Time and memory
===============

.. list-table::
   :header-rows: 1

   * - Part
     - ``ir=func``
     - ``ir=shift``
   * - whole run, resident
     - 35,645 MB at 693 s
     - 35,919 MB at 844 s
   * - run's own process
     - 22,006 MB
     - 22,047 MB
   * - its memory swapped out, at most
     - 15,707 MB
     - 2,376 MB
   * - machine's swap in use, at most
     - 16,750 MB
     - 16,750 MB
   * - run time
     - 11,250 s
     - 10,576 s

The ``ir=func`` run started at 18:39 on 12 cores and the ``ir=shift`` run at
19:04, once the first had passed its drc group. Both ended in their
single-threaded shift-mode timing audits at SS, which took about 2 hours 15
minutes each while the other run and, at the end, a CI dry run shared the
machine, so the runs took longer than in signoff-2. The whole ``make
signoff`` took 3 hours 58 minutes (``time``: real 238m4s).
