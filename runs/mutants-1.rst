=========
mutants-1
=========

``signoff run signoff/acton_mce.toml --only mutants -j 4`` on commit a00eac7
(19 minutes)::

    fail all: 66.667 % (at least 85), 20 of 30 caught
    fail control: 50 % (at least 70), 10 of 20 caught

Most survivors lay in the tracker (age order of ready and hit entries, the
upper address compare, Retry and held snoops) and in resets of busy state.
The bench gained ``test=tracker``, which fills every entry with link request
credit withheld and checks that requests leave in age order, takes each
entry after every other one, holds snoops on many entries at once and
retries half of the N2H requests in two passes. ``test=rings`` gained an
armed walk and a wrap of all 64 N2H rings with channels enabled in traffic,
and ``test=core_reset`` a one-edge reset with the NIC output stalled. Every
new check was seen to fail on a mutant or on a copy of the RTL with the age
order reversed.

With those runs on the same RTL::

    all: 29 of 30 caught
    control: 18 of 20 caught

Three survivors are lost resets of ``skid_valid``, ``record_issued`` and the
write queue's ``queue_valid``. The reset synchronizer holds the core in reset
for two edges, and each of these registers reloads from state that is
already reset in the second, so no input shows them. They stay listed here as
a weakness of the bench's reach, not as caught.
