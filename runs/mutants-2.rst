=========
mutants-2
=========

The lost resets of ``u_nic.skid_valid`` (mutant 9 of the draw over all
modules) and ``u_slots_h2n.record_issued`` (mutant 96 of the control draw)
survived every sign-off run from signoff-2 to release-1. The bench gained two
tests that aim a one-edge core reset at each register in mid-traffic:
``skid_reset`` resets the core while the NIC holds off a full output register
and skid, and ``record_reset`` while overrun deliveries read their records
(*Testbench*, Resets of one edge). A throw-away probe of the RTL, outside the
committed bench, showed both registers at 1 at the reset edge in these tests
(``skid_valid`` with ``nic_tx_valid`` high and ``nic_tx_ready`` low at
offsets 3 to 7, ``record_issued`` at offsets 0, 3 and 6).

With the bench of commit e4bb15c, ``signoff run signoff/acton_mce.toml --only
bench,coverage,mutants -j 4`` took 11 minutes 24 seconds, and ``--only
gatesim -j 4`` on the release-1 database 559 s::

  PASS  bench        22 of 22 items passed, 128 s
  PASS  coverage     3 of 3 items passed, 139 s
  PASS  mutants      2 of 2 items passed, 682 s
  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  note: survivor 9 (all): rtl/acton_nic_port.sv:82: ... in the logic of u_nic.skid_valid
  note: survivor 96 (control): rtl/acton_slot_table.sv:458: ... in the logic of u_slots_h2n.record_issued
  PASS  gatesim      28 of 28 items passed, 559 s

The separate runs made 14 bench runs, and the sign-off command's design group
allows at most 12: a dry run of ``make ci`` on commit 3864961 failed it
(``fail bench/runs: 14 runs (at most 12)``). Commit 8d63779 therefore runs both sequences as the last
sections of ``core_reset``, each after a core reset and a fresh set-up. The
probe showed both registers at 1 at reset edges in the new ``core_reset``
too. With that bench, ``signoff run signoff/acton_mce.toml --only
lock,design,bench,coverage,mutants,gatesim -j 6`` passed every group::

  PASS  design       14 of 14 items passed, 59 s
  PASS  bench        20 of 20 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 118 s
  PASS  gatesim      24 of 24 items passed, 492 s
  PASS  mutants      2 of 2 items passed, 805 s
  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Both mutants still survive, and a copy of the RTL with each loss alone passes
the new sections. The reset synchronizer gives the core a second reset edge,
and at that edge both registers reload from state that the first edge has
reset. A copy in which ``record_loaded`` keeps no reset as well, and one in
which ``nic_tx_valid`` keeps no reset as well, each fail ``core_reset``, so
the sections see a loss that reaches the ports.

The mutants stay listed as survivors. ``make proof-skid-reset`` and ``make
proof-record-reset`` prove that no sequence at the ports tells either from
the RTL, with the NIC data compared only while ``nic_tx_valid`` is high, as
the interface defines it (``tests/formal/README.rst``). Run from commit
3864961 on a loaded machine, with their bad cases, they took 11 minutes 27
seconds together, and each bad case was refuted.
