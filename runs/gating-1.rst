========
gating-1
========

Load rates of release 1.1 and three layout trials of the clock gates of
release 1.2. Each trial was ``make gds THREADS=4`` from an empty build folder,
then ``signoff run signoff/acton_mce.toml --only power -j 4`` for the power
at TT in func on the sign-off workload (13 minutes each).

Load rates
==========

``tests/activity/run.sh b894c05`` synthesizes release 1.1 for its register
record, runs ``test=workload`` (21,107 ns) with a value-change dump of the
design and counts, for every register and array entry, the edges after
which it changed. ``load_rates.tsv`` holds the result for all 431 banks and
22,255 flops. *ACTON-MCE specification*, Clock gating, lists the banks that decided
the gates. The 512-bit pipeline registers change after 20% of the cycles,
the slot-store and link buffer entries after 10 to 32%, and the tracker's
entry fields, the slot state, the channel map and the channel pointers
after under 3% each.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - Trial 1
     - Trial 2
     - Trial 3
   * - Commit of the RTL
     - 1ec19f7
     - ed0452b
     - f0fa0eb
   * - Units gated
     - slot stores, link port, slot tables, channel units, core registers
     - trial 1, NIC port and tracker
     - trial 1 and tracker
   * - Register gates, flops behind them
     - 142, 12,470
     - 186, 16,480
     - 166, 14,406
   * - Power at TT, func
     - 73.00 mW
     - 67.59 mW
     - 70.05 mW
   * - Flops, clock tree (with gates)
     - 15.00 mW, 7.62 mW
     - 10.90 mW, 6.29 mW
     - 13.00 mW, 6.82 mW
   * - Placed cells, taps and fill aside
     - 133,533
     - 135,553
     - 133,092
   * - Hold buffers, clock buffers
     - 9,698, 1,148
     - 10,439, 1,295
     - 7,330, 1,134
   * - Worst enable slack at SS, placement, global route, routing
     - +223.4, +132.7, +146.9 ps
     - +209.2, +82.2, +104.8 ps
     - +166.0, +70.5, +95.5 ps
   * - Setup at SS, hold at FF, func, extracted in the flow
     - +33.8 ps, +9.4 ps
     - +44.9 ps, +8.7 ps
     - +35.6 ps, +6.6 ps

Release 1.1 had 133,955 placed cells, 6,485 hold buffers and 484 clock
buffers (run release-2). Trial 2 met the power target by the widest margin
but broke the cell target. Counting each hold buffer by the register it
feeds showed where the extra buffers went::

  hold buffers by endpoint   trial 1   trial 2
  u_nic.rx_data_q              2,618     4,074
  u_link.dat_data              1,601     1,608

Gating the NIC's transmit, skid and receive banks moved the NIC's port
registers apart in clock arrival. At SS the input register ``rx_data_q``
was clocked at 393 to 411 ps, against 369 to 402 ps for the transmit
registers, so the ``nic_rx_data`` inputs, whose budgets count from the mean
arrival at the port registers, needed 1,456 more hold buffers. Trial 3 keeps
the tracker's gates, whose enables are the registered allocation selects,
and takes the NIC's gates out again, which leaves the NIC port of release 1.1
and its skid proof unchanged. It meets both targets and is the RTL of release
1.2.

Not done here: the NIC banks under gates that keep their clock arrival at
the port registers', which would need the tree builder to balance them
against ``rx_data_q``.
