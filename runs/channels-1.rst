==========
channels-1
==========

Four functional defects of the channel unit and the link port, reproduced at
the ports of release 1.2 (RTL of commit f0fa0eb), and their mends in commits
df22cfd and 20da639. Each defect has a bench test written by
``tests/gen_cases.py`` (commit 196366b). ``tests/run_bench.sh`` ran every
test in Verilator with assertions, once with the RTL of release 1.2 in a
scratch copy of the tree and once with the RTL of commit 20da639.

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
       two cycles.
     - FAIL: ``data beat tag 8 follows no RspIFwdM``, then the queue
       assertion
     - FAIL: ``data beat tag 8 follows no RspIFwdM``, then ``traffic did
       not drain``

The twelve earlier tests pass on both. ``n2h_spread_workload`` holds its
figure to 16 bytes/ns in ``tests/run_bench.sh``, because the bench only
prints figures, and the floor failed the test on the RTL of release 1.2.

``forward_credit_stall`` cannot pass on any RTL. The defect shows only when a
beat leaves before its response, which the interface allows, but the host
model rejects a beat that arrives ahead of its ``RspIFwdM`` response. A host
that takes the beat first, and a check that ties each returned request
credit to a snoop whose response and beat have both left, are missing from
the bench. The test stays in ``make bench`` as a failing test.
``make proof-link-credit`` proves the credit rule for the link port instead
and refutes the release 1.2 credit return in two bad cases (the credit rule at
step 11, the response queue assertion at step 15).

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
