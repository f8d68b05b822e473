=========
release-5
=========

``make release SIGNOFF_SECOND_AFTER=drc SIGNOFF_FIRST_JOBS=10
SIGNOFF_SECOND_JOBS=10 SIGNOFF_MEMORY_GB=100`` on the build of run record-1
(release 1.3), started at 15:57 UTC while run signoff-7 was in its timing
audits, niced and with its processes the first that the kernel would end on
a memory shortage. The layout stages were up to date by content, so the
target went straight to ``flow/signoff_runs.sh`` with the release bars. It
added 28 GB of swap beside the 25 GB of run signoff-7, and a further 10 GB
swap file was added by hand at 16:38 while the runs overlapped and removed at
the end. It started ``ir=func`` at 15:57 and ``ir=shift`` at 16:23, once the
first had passed its drc group, on 10 cores each. At the lowest 24 GB of
disk stayed free, and at most 52.4 GB of swap was in use. The sign-off
command reads ``runs/signoff.csv`` when its record group runs, at the end of
a run: run signoff-7 had written the record by 18:17, it was committed as 4dc4638,
and the release runs compared their figures with it at 18:57 and 19:14.

The run took 3 hours 17 minutes (``time``: real 197m12s; run times 10,800 s
and 10,257 s, peaks 27.6 and 26.5 GB), and both variants exited 0.

Verdicts
========

::

  ir=func: SIGNOFF PASS acton_mce-func: 30 passed; not applicable: frozen, antenna, levels, faults
  ir=shift: SIGNOFF PASS acton_mce-shift: 30 passed; not applicable: frozen, antenna, levels, faults
  exit status: ir=func 0, ir=shift 0
  signed off: every variant passed
  PASS  record       18 of 18 items passed, 0 s

Release 1.3 is signed off with the release bars in both IR-drop variants.
The record group passed all 18 figures, the count of excepted endpoints
(135,890) and of timed endpoints (117,579) among them.

Figures
=======

Every figure equals that of runs release-4 and signoff-7: setup +38.7 ps at
SS, hold +8.3 ps at FF, power 71.15 mW in func and 18.21 mW in shift, IR
drop at TT 1.39% and 1.05% in func and 0.26% and 0.28% in shift, mutants 28
of 30 (1 set aside) and 16 of 20 (1 proved equivalent) with survivors 3, 10,
96, 97, 98 and 104, lines 98.7% and branches 96.7%, 198 of 69,751 RTL-check
points on random cycles, throughput 18.76 and 17.80 bytes/ns, snoop latency
5 cycles.

``make view-reports VIEW_SIGNOFF_DIR=build/release`` wrote the four reports
from these runs, byte-identical to those of run release-4. ``make
check-sram-power SRAM_POWER_RUN=build/release/acton_mce-func`` found all 14
SRAMs within 5% of their required full-rate power in func, with the table
of run signoff-7: -3.5% at the H2N channel table SRAM and +3.2% at the N2H
one, the other twelve within 1%.
