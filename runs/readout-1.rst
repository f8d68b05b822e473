=========
readout-1
=========

A scratch bench step published 40 N2H lines on a 40-slot ring and sent 40
``SnpInv`` back to back with 8 link data credits returned at once. On commit
0057a75 the engine answered ``RspIFwdM`` in every cycle but sent data only
in every second one. Five lines (tags 31 to 39, odd) never got their data,
``ERR_PROTOCOL`` read 5 and their slots stayed ``READING``. The specification
lets the read-out queue overflow only when more than 20 lines wait for data
credits.

Cause: the queue popped only when the store read register was empty
(``!read_valid``), so a line left the queue at most every second cycle. Fix
(commit 1dc7b3b): a spare register behind the store read register. The pop
looks only at the spare, so no path runs from the store's ready into the
pop, and a line can leave the queue in every cycle.

The faster read-out moved the share of the tracker between the directions.
``test=workload`` offers 18.75 bytes/ns each way:

.. list-table::
   :header-rows: 1

   * - RTL
     - Entries
     - H2N bytes/ns
     - N2H bytes/ns
   * - before the fix
     - 38
     - 18.54
     - 16.20
   * - with the fix
     - 38
     - 18.74
     - 15.99
   * - with the fix
     - 40
     - 18.77
     - 17.64
   * - with the fix
     - 42
     - 18.75
     - 17.84

The goal is 16 bytes/ns each way and the specification lets the measured
throughput decide the entry count, so ``TRACKER_ENTRIES`` is 40. Synthesis
then counted 114,537 cells (22,280 registers), 2,429 more than with 38.
