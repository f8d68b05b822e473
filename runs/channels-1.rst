==========
channels-1
==========

Four functional defects of the channel unit and the link port, reproduced at
the ports of release 1.2 (RTL of commit f0fa0eb), and their mends in commits
df22cfd and 20da639. Each defect has a bench test written by
``tests/gen_cases.py`` (commit 196366b). ``tests/run_bench.sh`` ran every
test in Verilator with assertions, once with the RTL of release 1.2 in a
scratch copy of the tree and once with the RTL of commit 20da639. The host
model of the bench was then replaced by one that takes a ``RspIFwdM`` data
beat before or after its response and fails a request credit that returns
before its snoop was answered, and all 17 tests ran again on both RTLs
(section Host model that takes the beat first).

Causes and mends
================

- **N2H release.** The channel pick of the credit release was
  ``rotate_pick(pending, 64'd0)``, so the lowest pending channel always won,
  and a busy channel set its pending bit again with every release. The pick
  now starts above the channel picked last. The arming walk's pick had the
  same zero mask and is round robin too.
- **H2N delivery.** After a pick from the masked copy of the ready bits, the
  upper copy's prefix is all ones, and the next mask was the OR of both
  prefixes, so the next pick was the lowest ready channel. The next mask is
  now the prefix within the copy that gave the pick.
- **H2N head recheck.** After a wrap the new head slot is looked up on the
  port that the configuration walk takes first. A recheck held there set the
  ready bit late, after the channel had already delivered the slot, and the
  slot went out a second time with the poison of ``FILLING``. The result is
  now dropped once the channel has been picked or configured since the wrap,
  and no ring wraps while a recheck is held by the walk, so a second wrap
  cannot overwrite it.
- **RspIFwdM credit.** The link port freed the request credit of a
  ``RspIFwdM`` snoop on its data beat alone. A balance of forwarding
  responses and beats that have left now frees one credit for each matched
  pair.

Tests
=====

The ``forward_credit_stall`` row gives the runs with the present host model
(section Host model that takes the beat first).

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Test
     - What it drives and checks
     - Release 1.2
     - Commit 20da639
   * - ``n2h_lone_release``
     - N2H channels 3 and 5 stream with a 20-cycle home while one message goes
       on channel 9. Its credit must return within 200 cycles while both
       streams run.
     - FAIL: ``channel 9 returned 0 N2H credits, expected 1``
     - PASS
   * - ``n2h_spread_workload``
     - The workload with its N2H streams over 16 channels of 5 slots. N2H
       must reach 16 bytes/ns.
     - FAIL: 13.62 bytes/ns
     - PASS: 16.53 bytes/ns (H2N 18.75)
   * - ``h2n_round_robin``
     - Five full H2N rings of 16 slots, the NIC taking a message every cycle
       and each slot written again as its message leaves. Every slot must be
       requested again within 320 cycles, in three rounds with three home
       delays.
     - FAIL: 90 errors, such as ``no request for slot 50 since the mark``
     - PASS
   * - ``config_during_delivery``
     - H2N channel 1 delivers from a ring of two slots while H2N channel 17 is
       enabled and disabled 40 times. Every message must leave once, in ring
       order and without poison, and the ring must drain.
     - FAIL: ``channel 1 message poison 1``, then messages out of order
     - PASS
   * - ``forward_credit_stall``
     - Response credits withheld and used up by snoops outside both windows
       while data credits flow, then 16 published slots snooped one every
       two cycles, so the data beats leave ahead of their responses.
     - FAIL: ``request credit returned before its snoop was answered: 9
       returned, 8 snoops answered`` at 930.5 ns, then the response queue
       assertion
     - PASS

The twelve earlier tests pass on both. ``n2h_spread_workload`` holds its
figure to 16 bytes/ns in ``tests/run_bench.sh``, because the bench only
prints figures, and the floor failed the test on the RTL of release 1.2.

``make proof-link-credit`` also proves the credit rule for the link port and
refutes the release 1.2 credit return in two bad cases (the credit rule at
step 11, the response queue assertion at step 15).

Host model that takes the beat first
====================================

With the first host model, ``forward_credit_stall`` failed on both RTLs:
that model failed every ``RspIFwdM`` data beat that arrived ahead of its
response (``data beat tag 8 follows no RspIFwdM``), and its only credit check,
more than eight credits held, could not see an early credit. The present
host model takes the beat before or after the response, counts the snoops
answered (response taken and, for ``RspIFwdM``, beat taken too), and fails a
request credit that makes the credits returned since reset more than the
eight initial ones plus the snoops answered.

``tests/run_bench.sh`` ran with that host model and the same 17 scripts, on
the RTL of release 1.2 in a scratch copy of the tree and on the RTL of
release 1.3 (log excerpts):

.. code-block:: text

  RTL of release 1.2 (commit f0fa0eb)        12 passed, 5 failed
  forward_credit_stall   BENCH FAIL (no verdict)    0.1 s
                 ERROR 930.500 ns: request credit returned before its snoop was answered: 9 returned, 8 snoops answered
                 [944000] %Error: acton_link_port.sv:357: Assertion failed in acton_mce_tb.dut.u_link: 'assert' failed.

  RTL of release 1.3 (commit 20da639)        17 passed, 0 failed
  forward_credit_stall   BENCH PASS      0.1 s

The other four channel tests fail on release 1.2 with the errors in the
table above, and the twelve earlier tests pass on both RTLs with the figures
of the first runs (workload 18.76 and 17.80 bytes/ns on release 1.3, 18.76
and 17.77 on release 1.2; snoop latency 5 cycles).

Cycle comparison
================

``tests/cycle_equal/run.sh b894c05`` compares every port of the twelve
earlier tests with release 1.1 at every change. On the RTL of commit
20da639, ``workload`` and ``rings`` differ (10 of 12 equal), first at
``nic_rx_credit_channel`` and ``nic_tx_channel``. With the three picks set
back to those of release 1.2 (``tests/cycle_equal/release_1_2_picks.patch``)
all 12 are equal, so only the picks change these runs. On commit df22cfd,
with the picks set back, ``workload`` still differed at ``nic_tx_valid``
from 5,200 ns, because every wrap then waited for a pending recheck, even with
no configuration running. Commit 20da639 holds a wrap only while the walk
holds the recheck. ``make check-cycle-equal`` now applies the picks patch.
