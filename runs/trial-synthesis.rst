===============
trial-synthesis
===============

Synthesis at the slow corner of commit 8e00beb, with ``TRACKER_ENTRIES`` at
its lower bound of 38, made by ``make synth``. The same count came again from
the clean checkout of a00eac7 that ``make ci`` synthesized::

    112108 cells, 22044 of them registers, area 29389.7; the clock of
    1000 ps is missed by 17 ps, by an estimate of the layout

The specification sizes the tracker at 38 entries at least, and the count
nearest 50,000 placed cells was to be chosen. One entry takes about 650 cells
and the slot tables and stores hold about two thirds of the logic, so no
entry count of 38 or more comes near 50,000. The entry count stayed at 38
until the workload asked for more (run readout-1).

The estimate's worst path, from ``ahb_hresetn`` into the interrupt
synchronizer, is a reset path that the layout times with its real wires.
It met timing after placement. No other path was looked at in this run.
