=========
release-4
=========

``make release SIGNOFF_SECOND_AFTER=size SIGNOFF_FIRST_JOBS=10
SIGNOFF_SECOND_JOBS=10`` on the build of run record-1 (commit fc644b4,
release 1.3), started at 11:12 UTC. The layout stages were up to date by
content, so the target went straight to ``flow/signoff_runs.sh`` with the
release bars. It added 25 GB of swap, started ``ir=func`` at 11:12 and
``ir=shift`` at 11:13, on 10 cores each. Hand-off views were built beside it
(``make views views-bad``, niced, 38 minutes) and a CI dry run in its last
hour. The run took 3 hours 13 minutes (``time``: real 192m54s) and ended with
exit status 1 for both variants. The swap file was removed at its end.

Verdicts
========

::

  ir=func: SIGNOFF FAIL acton_mce-func (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
  ir=shift: SIGNOFF FAIL acton_mce-shift (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 1.3589e+05, recorded as 1.3509e+05 (within 0.02)

Every group but ``record`` passed in both variants, ``goals`` included
(18.76 and 17.80 bytes/ns, snoop latency 5 cycles, 78,400 um2). The record
group compares the count of excepted endpoints exactly, not within 2%, and
run record-1 had left that count at the value of release 1.2, because the
``exceptions`` group waits on the port-by-port timing audit, which took 2
hours 15 minutes in shift here. The design added 804 excepted endpoints
(135,890 against 135,086). The other 15 figures lay within their bounds,
the timed endpoints among them (117,579 against 116,923, within 2,340).
Release 1.3 is therefore not signed off. The record is renewed by a whole
``make signoff``, whose runs write every figure with ``--record``, and then
``make release`` runs again.

Figures
=======

The slack, power and other figures of the record runs came out again
unchanged (setup +38.7 ps at SS, hold +8.3 ps at FF in shift and +9.3 ps in
func, 71.15 mW in func, 18.21 mW in shift).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-6, release-3)
     - Release 1.3 (release-4)
   * - IR drop at TT, func, VDD and VSS
     - 1.23%, 1.04%
     - 1.39% (9.73 mV at ``u_store_h2n.u_check_sram.u_gate.u_icg``),
       1.05% (7.36 mV at ``clkbuf_3_0__f_scan_clk_group3``)
   * - IR drop at TT, shift, VDD and VSS
     - 0.40%, 0.40%
     - 0.26% (1.83 mV at (15.3, 77.0) um), 0.28% (1.93 mV at (215.2, 10.3)
       um)
   * - Port-register skew at SS, ``clk``, ``hclk``, shift clocks
     - 20.3, 7.9, 115.6 ps
     - 11.8, 8.0, 145.4 ps (``shift_clk1``)
   * - Mean arrival at the port registers, ``clk`` at SS and FF
     - 356.2, 223.9 ps
     - 350.6, 221.0 ps
   * - Mean arrival at the port registers, ``hclk`` at SS and FF
     - 211.5, 137.7 ps
     - 165.9, 100.5 ps
   * - Worst output hold slack, func at FF
     - +55.9 ps, ``nic_rx_credit_channel[4]``
     - +50.3 ps, ``lnk_tx_req_addr[30]``
   * - Lines and branches covered
     - 98.7%, 96.7%
     - 98.7%, 96.7%
   * - Mutants caught, all and control
     - 29 of 30, 16 of 20
     - 28 of 30 (1 set aside), 16 of 20 (1 proved equivalent)
   * - RTL check points on random cycles
     - 167 of 69,349
     - 198 of 69,751 (56 in the H2N and 142 in the N2H store's response
       registers)
   * - Router violations, DRC, LVS, equivalence, gate-level simulation,
       crossings
     - 0, 0 judged markers, 7 of 7, 6 of 6, 24 of 24, 10 of 10
     - 0, 0 judged markers on 157 of 784 windows, 7 of 7, 6 of 6, 24 of 24,
       10 of 10

The survivors of the mutant draw are 3 and 10 over all modules and 96, 97,
98 and 104 in control logic. Mutant 3 is new: the index of the queued write
address inverted in the N2H table port's drain (``rtl/acton_sram_port.sv``
line 56). A throw-away copy of the RTL with that change in every SRAM port
failed the bench tests ``overrun``, ``core_reset``, ``fabric_reset`` and
``config_during_delivery``, so the locked bench misses the mutant only where
it is confined to the N2H table port.

``make view-reports VIEW_SIGNOFF_DIR=build/release`` wrote the four reports
from these runs; their pass lines are those of the ``ir`` and ``slack``
groups, which passed.

``make check-sram-power SRAM_POWER_RUN=build/release/acton_mce-func`` found
all 14 SRAMs within 5% of their required full-rate power in func. The
largest gap among the twelve SRAMs of 256 words was -0.9%, at the N2H check
SRAM; the table of run release-5, on the same build with the same total
power, has its largest gaps at the two channel table SRAMs (-3.5% and
+3.2%).

Not done
========

``make signoff`` was not run as a whole for release 1.3 (run record-1 ran its
parts), so no record of the endpoint and exception counts was written.
