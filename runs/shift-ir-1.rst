==========
shift-ir-1
==========

``signoff run signoff/acton_mce.toml -D ir=shift --only power,ir -j 4`` on the
final database of run release-1 (layout of commit 9942744), with the shift
limits of commit 212718b, which no longer give ``power.macro_mw``. Sign-off
therefore counts each SRAM's own Liberty power at the shift workload and adds
nothing to it. This was the first shift IR-drop analysis of this layout. It
took 30 minutes (power 719 s, IR drop 1,091 s) and both groups passed::

  PASS  power        8 of 8 items passed, 719 s
  PASS  ir           2 of 2 items passed, 1091 s
  drop/VDD  0.40357 % (at most 2.4), 2.82 mV at u_chan_h2n.u_table.u_macro (104.077, 89.28)
  drop/VSS  0.40057 % (at most 2.4), 2.8 mV at u_chan_h2n.u_table.u_macro (104.077, 88.896)
  figures: power_mw=21.06

The power step counted 21.06 mW at TT over the 3,033 ns shift workload, of
which the SRAMs draw 5.55 mW. Summed by macro kind from its instance table:

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - SRAM
     - Count
     - Counted in shift, each
     - Required in shift, each
   * - ``fakeram_256x128``
     - 8
     - 0.396 mW
     - 0.05 mW
   * - ``fakeram_256x64``
     - 2
     - 0.396 mW
     - 0.05 mW
   * - ``fakeram7_256x34``
     - 2
     - 0.396 mW
     - 0.05 mW
   * - ``fakeram7_64x28``
     - 2
     - 0.397 mW
     - 0.05 mW
   * - All 14
     -
     - 5.55 mW
     - 0.70 mW

The analysis counts 4.85 mW more SRAM power than the specification gives,
so its drop is an upper bound for the specified case. The worst point on both
rails lies at the H2N channel table SRAM, near (104, 89) um. The result
replaces the stand-in of run signoff-1 (0.44% on each rail at 21.9 mW on the
full-2 layout).
