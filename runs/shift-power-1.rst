=============
shift-power-1
=============

``signoff run signoff/acton_mce.toml -D ir=shift --only power,ir -j 4`` on the
routed layout of run signoff-2 (inputs of commit 22a3048, same sign-off
command version 1.6d), to try the two pending shift items again. It took
12 minutes and failed as before::

  ERROR power        0 of 1 items passed, 700 s
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
  ERROR ir           0 of 1 items passed, 700 s
  SIGNOFF FAIL acton_mce-shift (not signed off): 0 passed; failed: power, ir; not run: ...

The command still refuses the shift limits' SRAM power of zero, so both
items stay in ``signoff/pending`` with their ``tool:`` reasons. Before it
stopped, its power step had written the power of each instance for the shift
workload on this layout. Summed from that table, the block draws 21.43 mW in
shift, of which the 14 SRAMs draw 5.55 mW (their own Liberty power, 0.40 mW
each, with nothing added). That is 2% below the 21.9 mW of the signoff-1
stand-in, whose 0.44% drop on each rail therefore still bounds this layout if
the grid and the distribution of the power are unchanged. No IR-drop analysis
was run on this layout in shift.
