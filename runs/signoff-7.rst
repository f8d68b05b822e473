=========
signoff-7
=========

``make -j3 signoff SIGNOFF_SECOND_AFTER=size SIGNOFF_FIRST_JOBS=10
SIGNOFF_SECOND_JOBS=10`` on the build of run record-1 (commit b496ac9,
release 1.3: the RTL of commit 20da639 and the layout of commit fc644b4),
started at 15:00 UTC. Every layout stage was up to date by content, so the
target rebuilt nothing. It ran the project's checks with their bad cases (the
cycle comparison against release 1.1 with the picks of release 1.2 put back:
12 of 12 bench runs equal at every port), the five proofs (readout, delivery
reset, record reset, skid reset, link credit) and the recipe's status check,
all of which passed. ``flow/signoff_runs.sh`` then added 25 GB of swap and
started ``ir=func`` at 15:08 and ``ir=shift`` at 15:09, on 10 cores each,
with ``--record``. From 15:57 run release-5 shared the machine.

Both runs passed, in 3 hours 17 minutes for the whole target (``time``: real
197m13s; run times 10,922 s and 11,252 s, peaks 28.5 and 26.1 GB), and ``make
check-sram-power`` then found all 14 SRAMs within 5% of their required
power::

  ir=func: SIGNOFF PASS acton_mce-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
  ir=shift: SIGNOFF PASS acton_mce-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
  exit status: ir=func 0, ir=shift 0
  signed off: every variant passed
  sram power: 14 of 14 SRAMs within 5% of their required power

The runs wrote 16 figures each to ``runs/signoff.csv`` (commit 4dc4638).
Two changed against the record that run record-1 had left: the count of
excepted endpoints, 135,890 against the 135,086 of release 1.2, and the count
of timed endpoints, 117,579 against 116,923. The other 14 figures were
written again with the values of run record-1.

Figures
=======

Every figure that run release-4 gave came out again: setup +38.7 ps at SS,
hold +8.3 ps at FF, power 71.15 mW in func and 18.21 mW in shift, static IR
drop at TT 1.39% (VDD, 9.73 mV at
``u_store_h2n.u_check_sram.u_gate.u_icg``) and 1.05% (VSS) in func, 0.26%
and 0.28% in shift, port-register skew at SS 11.8 ps for ``clk``, 8.0 ps for
``hclk`` and 145.4 ps for ``shift_clk1``, throughput 18.76 and 17.80
bytes/ns, snoop latency 5 cycles. The mutant survivors are those of run
release-4 (3 and 10 over all modules, 96, 97, 98 and 104 in control logic),
and 198 of 69,751 RTL-check points rest on random cycles, as there.
In ``make check-sram-power`` the largest gaps lie at the channel table
SRAMs, -3.5% at ``u_chan_h2n.u_table.u_macro`` and +3.2% at
``u_chan_n2h.u_table.u_macro``; the other twelve lie within 1%.
