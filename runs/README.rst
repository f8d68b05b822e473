====
Runs
====

Each run below decided something. Its record gives the cause, the fix and a
few report lines. The sign-off command keeps its own figures in
``signoff.csv``, which ``signoff run --record`` writes.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Run
     - Commit
     - What it decided
     - Record
   * - trial-synthesis
     - 8e00beb
     - 112,108 cells with 38 tracker entries, so the entry count stays at
       its lower bound
     - `trial-synthesis.rst <trial-synthesis.rst>`_
   * - full-1
     - a00eac7
     - First routed layout and first full sign-off of ``ir=func``: the
       bench's scan-out check, the AHB inputs, the shift clock ports and
       the audit's time-out failed it
     - `full-1.rst <full-1.rst>`_
   * - mutants-1
     - a00eac7
     - 20 of 30 and 10 of 20 mutants caught, under both bars; the bench
       gained the tracker run and reset, ring and Retry steps
     - `mutants-1.rst <mutants-1.rst>`_
   * - readout-1
     - 1dc7b3b
     - The N2H read-out took a line every second cycle and overflowed in
       bursts; after the fix 38 entries gave 15.99 bytes/ns N2H, so the
       tracker has 40
     - `readout-1.rst <readout-1.rst>`_
   * - full-2
     - 29b41de
     - Routed layout of the frozen RTL with no overflow, router violation or
       antenna violation; every sign-off group that finished passed, and
       the four audit groups did not finish
     - `full-2.rst <full-2.rst>`_
   * - signoff-1
     - 94a9c9d, c1b0445
     - Full sign-off of the full-2 layout in both variants. The shift-mode
       timing audit needs about two and a half hours, so the configuration
       takes ``patience = 4``
     - `signoff-1.rst <signoff-1.rst>`_
   * - full-3
     - 5459767, 9fd9d83
     - The SRAM clock gate hung beside a group root came from leaves listed
       after other gates were hung; with the fix ``clk`` skew at SS fell
       from 100.8 to 41.4 ps on the full-2 netlist. The ECO stage found
       nothing to repair
     - `full-3.rst <full-3.rst>`_
   * - full-4
     - 9b45ac0
     - Routed layout of the RTL without the read-out's spare register,
       with no overflow or router violation, func setup +40.4 ps at SS and
       hold +9.7 ps at FF in the flow; a trial with raised targets showed the
       ECO stage repairing 478 endpoints
     - `full-4.rst <full-4.rst>`_
   * - signoff-2
     - 22a3048
     - ``make signoff`` from a clean checkout in 4 hours 38 minutes:
       SIGNOFF PASS for ``ir=func``; ``ir=shift`` failed only in power and IR
       drop, because the sign-off command refuses the limits' zero SRAM
       power in shift
     - `signoff-2.rst <signoff-2.rst>`_
   * - shift-power-1
     - 2b55888
     - The shift power and IR-drop groups run again on the signoff-2
       layout: the command still refuses the zero SRAM power in shift.
       Its power step summed 21.43 mW before it stopped
     - `shift-power-1.rst <shift-power-1.rst>`_
   * - signoff-3
     - 2815fd3
     - ``make signoff`` with the H2N delivery fix, stopped after 57 minutes:
       the testbench reached inside the design, which sign-off forbids, so
       design, gate-level simulation, mutants, power and IR drop failed;
       every other finished group passed
     - `signoff-3.rst <signoff-3.rst>`_
   * - signoff-4
     - 0de4888
     - ``make signoff`` from a clean checkout in 3 hours 58 minutes:
       SIGNOFF PASS for ``ir=func``; ``ir=shift`` open only in power and IR
       drop, on their pending rows (the command refuses the zero SRAM power)
     - `signoff-4.rst <signoff-4.rst>`_
   * - release-1
     - 9942744
     - ``make release`` from a clean checkout in 3 hours 34 minutes, release
       1.0: SIGNOFF PASS for ``ir=func`` with the release bars; ``ir=shift``
       fails them only in power and IR drop, on their pending rows (the
       command still refuses the zero SRAM power); views rebuilt on its
       database
     - `release-1.rst <release-1.rst>`_
   * - shift-ir-1
     - 212718b
     - The shift power and IR-drop groups on the release-1 layout with the
       new shift limits: both pass, 0.40% on VDD and VSS at 21.06 mW, of
       which the SRAMs' own Liberty power is 5.55 mW
     - `shift-ir-1.rst <shift-ir-1.rst>`_
   * - mutants-2
     - e4bb15c, 8d63779
     - One-edge core resets aimed at ``skid_valid`` and ``record_issued``,
       first as two runs (14, more than the 12 allowed), then inside
       ``core_reset``; both mutants still survive (29 of 30, 19 of 20), and
       two proofs show that no port sequence tells either from the RTL
     - `mutants-2.rst <mutants-2.rst>`_
   * - signoff-5
     - b894c05
     - ``make signoff`` from a clean checkout in 4 hours 4 minutes, ending
       without an error: SIGNOFF PASS for both ``ir=func`` and ``ir=shift``,
       shift IR drop 0.40% on each rail, ``check-sram-power`` reached and
       passed
     - `signoff-5.rst <signoff-5.rst>`_
   * - release-2
     - b894c05
     - ``make release`` on the build of signoff-5 in 3 hours 36 minutes,
       release 1.1: SIGNOFF PASS for both variants with the release bars,
       nothing open; views and all four reports rebuilt on its database
     - `release-2.rst <release-2.rst>`_
   * - gating-1
     - b894c05, 1ec19f7, ed0452b, f0fa0eb
     - Load rates of release 1.1, and three layout trials of the clock
       gates: all units gated gave 67.59 mW but 135,553 cells, so the NIC
       port stays ungated; the RTL of release 1.2 gave 70.05 mW and 133,092
       cells
     - `gating-1.rst <gating-1.rst>`_
   * - signoff-6
     - 2576019
     - ``make signoff`` of release 1.2: SIGNOFF PASS for both variants at
       70.05 mW in func, after the first runs stopped on a full disk and were
       started again on the same build
     - `signoff-6.rst <signoff-6.rst>`_
   * - release-3
     - 2576019
     - ``make release`` on the build of signoff-6 in 2 hours 49 minutes,
       release 1.2: SIGNOFF PASS for both variants with the release bars,
       nothing open, every figure equal to signoff-6; the four view reports
       written from its runs
     - `release-3.rst <release-3.rst>`_
   * - channels-1
     - 20da639, 196366b
     - Four functional defects of release 1.2 shown by new bench tests that
       fail on its RTL and pass on the mended RTL, ``forward_credit_stall``
       once the host model took a data beat ahead of its response; only the
       three channel picks change the ports of the earlier tests
     - `channels-1.rst <channels-1.rst>`_
   * - record-1
     - 20da639, 0ba4d81, f99b667
     - Layout of release 1.3 after the scan stitch searched deeper for the
       reset synchronizer's second stage; every check and proof passed, and
       twelve figures of each variant were recorded (power 71.15 mW in func,
       18.21 mW in shift, the SRAMs 1.82 mW of it, against 5.55 mW before)
     - `record-1.rst <record-1.rst>`_
   * - release-4
     - fc644b4
     - ``make release`` on the build of record-1 in 3 hours 13 minutes,
       release 1.3: every group passed in both variants but ``record``,
       which compares the excepted endpoint count exactly and found the
       count of release 1.2 there, so release 1.3 is not signed off
     - `release-4.rst <release-4.rst>`_
   * - signoff-7
     - b496ac9, 4dc4638
     - ``make signoff`` of release 1.3 on the build of record-1: every check
       and proof passed, SIGNOFF PASS for both variants, and every figure
       recorded, the endpoint counts of release 1.3 among them (135,890
       excepted, 117,579 timed)
     - `signoff-7.rst <signoff-7.rst>`_
   * - release-5
     - 4dc4638
     - ``make release`` on the build of record-1 in 3 hours 17 minutes,
       overlapping run signoff-7: release 1.3 signed off, SIGNOFF PASS for
       both variants with the release bars, nothing open, every figure equal
       to signoff-7
     - `release-5.rst <release-5.rst>`_
