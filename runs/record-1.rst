========
record-1
========

The layout of release 1.3 (the RTL of commits df22cfd and 20da639), the
project's checks and proofs on it, and the sign-off figures that
``runs/signoff.csv`` records for the release runs to compare with. A shift
power run of release 1.2, rebuilt from commit 2576019, gives the SRAM power
before the change.

Layout
======

``make gds build/pnr/power_sources.toml`` from an empty build folder on the
RTL of commit df22cfd reached the GDS in 12 minutes 58 seconds. After commit
20da639 the same command stopped in the scan stitch::

  [ERROR FLW-0813] scan stitch: synchronizer stage u_reset_sync.stage$_DFF_P_ feeds 0 flops of its own synchronizer, not one

Placement had put four inverters between the AND of ``rst_n`` and the reset
synchronizer's second stage, so that stage lay six cells behind the first
stage's output, and the stitch searched six cells deep. Commit 0ba4d81 lets it
search 16 deep, and the flow went on from the scan stitch to the GDS in 11
minutes 27 seconds. The first global routes left 1,876 edges short of tracks,
the extra iterations cleared them all, and detailed routing ended with 0
violations.

.. list-table::
   :header-rows: 1

   * - Figure, from the flow's reports
     - Release 1.2 (signoff-6)
     - Release 1.3
   * - Setup at SS and hold at FF, func, final stage
     - +35.6 ps, +6.6 ps
     - +38.2 ps, +9.7 ps
   * - Worst enable slack at SS, placement, global route, final
     - +166.0, +70.5, +95.5 ps
     - +223.8, +87.2, +126.8 ps
   * - Flops, register gates
     - 22,255, 166 over 14,406 flops
     - 22,389, 166 over 14,470 flops
   * - Placed cells, taps and fill aside (``make check-vt``)
     - 133,092
     - 138,422
   * - Hold buffers
     - 7,330
     - 10,229
   * - Scan chains
     - 32 of 695 to 696
     - 32 of 696 to 703

The 2,899 added hold buffers come from the layout, not from the new logic
(about 1,200 synthesized cells and 134 flops). A throw-away script that
followed each hold buffer to the register or port it feeds counted the largest
changes on the output ports (487 to 2,223 buffers, counted with the buffers
whose chain ends elsewhere than at a register) and at the link port's
registers (1,104 to 1,783). ``make check-clock-tree`` gives ``clk`` a skew of
140.4 ps at SS with every SRAM pin included, with the N2H check SRAM clocked
earliest (257.9 ps) and an N2H data SRAM latest (398.3 ps), because the
flow's leaf search still hangs some SRAM clock gates above the register
leaves.

Checks and proofs
=================

``make -j3 checks checks-bad check-floorplan check-floorplan-bad proof-readout
proof-skid-reset proof-record-reset check-signoff-status`` passed in 7
minutes 45 seconds, every bad case rejected. The cycle comparison applied
the picks of release 1.2 (12 of 12 runs equal to release 1.1), the Vt mix
gave 2.10% SLVT synthesized and 4.08% routed, and the floorplan check
51.7% utilization over the L. ``make proof-link-credit
proof-link-credit-bad`` passed separately, its two bad cases refuted.

Record
======

``signoff run signoff/acton_mce.toml -D ir=VARIANT --record --only
bench,size,placement,routing,power,slack -j 8`` (func in the repository,
shift on 7 cores in a second clone of the same commit, commit f99b667, both
on the same build) renewed twelve figures of each variant in 36 minutes. The
shift rows were copied from the second clone's record into
``runs/signoff.csv``. A first attempt that also named the ``constrained`` and
``exceptions`` groups was stopped after 41 minutes, because they wait on the
port-by-port timing audit, which takes hours in shift, so the endpoint and
exception counts keep the values of release 1.2. The record group compares
the excepted endpoint count exactly, and run release-4 failed on it.

::

  PASS  size         2 of 2 items passed, 35 s
  PASS  placement    4 of 4 items passed, 77 s
  PASS  bench        20 of 20 items passed, 79 s
  PASS  slack        36 of 36 items passed, 1765 s
  PASS  power        4 of 4 items passed, 1792 s
  PASS  routing      6 of 6 items passed, 2179 s
  N/A   record       12 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-6)
     - Release 1.3
   * - Power at TT, func
     - 70.05 mW
     - 71.15 mW
   * - SRAMs, sequential, clock tree and gates, combinational, func
     - 41.10, 13.00, 6.82, 9.12 mW
     - 41.03, 12.89, 7.65, 9.58 mW
   * - Power at TT, shift
     - 21.16 mW
     - 18.21 mW
   * - SRAM power counted in shift
     - 5.55 mW
     - 1.82 mW
   * - Setup slack at SS, TT, FF, func
     - +41.4, +173.5, +233.9 ps
     - +38.7, +194.9, +248.7 ps
   * - Hold slack at SS, TT, FF, func
     - +26.6, +17.0, +7.1 ps
     - +26.0, +15.8, +9.3 ps
   * - Setup slack at SS, TT, FF, shift
     - +678.8, +877.7, +933.0 ps
     - +639.1, +753.0, +820.1 ps
   * - Hold slack at FF, shift
     - +9.6 ps
     - +8.3 ps, ``scan_in[5]`` to ``release_mask[17]``
   * - Cell area, synthesized cells
     - 19,454 um2, 110,354
     - 20,116 um2, 111,546
   * - Throughput H2N and N2H, snoop latency
     - 18.76, 17.77 bytes/ns, 5 cycles
     - 18.76, 17.80 bytes/ns, 5 cycles

``power_by_unit_record-1.tsv`` gives the logic power by unit. Clock tree
power rose from 6.45 to 7.27 mW, and the logic outside the units (port and
hold buffers) from 2.77 to 3.03 mW. No unit's logic changed by
more than 0.1 mW.

SRAM power in shift
===================

The shift power group was run on release 1.2 too, on a build of commit
2576019 from an empty folder (``-D ir=shift --only power -j 4``), and gave
21.157 mW, the figure of run signoff-6. Sign-off's power table by macro,
in mW at TT over the shift workload:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - SRAM
     - Release 1.2
     - Release 1.3
     - Leakage in both
   * - ``u_chan_h2n.u_table.u_macro``
     - 0.3960
     - 0.1295
     - 0.1289
   * - ``u_chan_n2h.u_table.u_macro``
     - 0.3965
     - 0.1302
     - 0.1289
   * - ``u_slots_h2n.u_record.u_macro``
     - 0.3967
     - 0.1300
     - 0.1289
   * - ``u_slots_n2h.u_record.u_macro``
     - 0.3967
     - 0.1312
     - 0.1289
   * - ``u_store_h2n.g_data_macro[0]`` to ``[3]``
     - 0.3965 to 0.3966
     - 0.1299
     - 0.1289
   * - ``u_store_h2n.u_check_sram.u_macro``
     - 0.3966
     - 0.1299
     - 0.1289
   * - ``u_store_n2h.g_data_macro[0]`` to ``[3]``
     - 0.3966
     - 0.1291
     - 0.1289
   * - ``u_store_n2h.u_check_sram.u_macro``
     - 0.3966
     - 0.1291
     - 0.1289
   * - All 14
     - 5.552
     - 1.816
     - 1.805

In release 1.2 each macro drew 0.267 mW of internal power from its clock,
which toggled on the group's shift clock. In release 1.3 the clock gates stay
shut in shift and each macro's internal power is 0.0002 to 0.0023 mW. What
remains is the leakage that the macros' Liberty models give, 0.1289 mW each,
which already exceeds the 0.05 mW that the requirements give a macro in
shift, so sign-off still adds no macro power in shift and the 14 macros count
1.82 mW against 0.70 mW.
