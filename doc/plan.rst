=======================
ACTON-MCE specification
=======================

ACTON-MCE is the coherent message channel engine of the DPU. It moves fixed
64-byte messages between host cores, on the far side of the coherent link, and
the NIC cores. Every message sits in a line slot that the engine owns on the
link, and a message is handed over when ownership of that line moves, never by
a flag write. The DPU has two engines, one per link. The block is built flat
as one level, ``acton_mce``, on ASAP7 at 1.0 GHz, which is the flit rate of a
x16 link at 32 GT/s (64 bytes per ns).

Two directions run side by side. H2N carries messages from host producers to
the NIC, and N2H carries messages from the NIC to host consumers. Each
direction has 256 slots, 64 channels and its own slot store, slot table and
channel table. The ownership tracker is shared by both directions. The ports,
encodings and registers that you see from outside are specified in
*ACTON-MCE interface*.


Design
======

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 38

   * - Unit
     - Module
     - Instances
     - Contents
   * - Link port
     - ``acton_link_port``
     - ``u_link``
     - Input and output registers of the six link channels, credit counters
       and credit return, response queue, transmit data buffer
   * - NIC port
     - ``acton_nic_port``
     - ``u_nic``
     - Valid/ready message port each way with registered outputs and skid
       buffers, N2H credit register
   * - Slot store
     - ``acton_slot_store``
     - ``u_store_h2n``, ``u_store_n2h``
     - Four 256x128 data macros and one 256x64 check-bit macro, SEC-DED encode
       and decode, write queue, ECC injection
   * - Ownership tracker
     - ``acton_tracker``
     - ``u_tracker``
     - ``TRACKER_ENTRIES`` entries, snoop pipeline, request issue and retry
       order, N2H read-out queue
   * - Slot table
     - ``acton_slot_table``
     - ``u_slots_h2n``, ``u_slots_n2h``
     - Slot state, ring-end marks and the N2H channel map in registers,
       request scheduler, the 256x34 slot record macro
   * - Credit and pointer logic
     - ``acton_channels``
     - ``u_chan_h2n``, ``u_chan_n2h``
     - 64 channels with pointers and ready bits in registers, the 64x28
       channel table, channel configuration, H2N delivery, N2H intake and
       release
   * - AHB registers
     - ``acton_regs``
     - ``u_regs``
     - AHB-Lite subordinate on ``hclk`` (``acton_regs_fabric``), register
       file on ``clk`` (``acton_regs_core``) and the crossing between them

Kit cells are reached only through wrappers: ``acton_sram_256x128``,
``acton_sram_256x64``, ``acton_sram_256x34``, ``acton_sram_64x28``,
``acton_clock_gate`` (the kit ICG with a test enable) and ``acton_sync`` (a
two-stage synchronizer with synchronous reset). Each record and channel table
macro has its own instance of the port controller ``acton_sram_port``. Every
module stands in a file of its own under ``rtl/``.

Data flow
---------

An H2N message enters on the west edge as a 512-bit data beat on
``lnk_rx_dat``. It is encoded and written into the H2N slot store, read again
when its turn comes, decoded and sent out on ``nic_tx`` at the south edge. An
N2H message enters on ``nic_rx`` at the south edge, is encoded and written
into the N2H slot store, and is read and decoded when a consumer takes the
line, then leaves on ``lnk_tx_dat`` at the west edge. The control traffic that
moves the ownership of each line (snoops, requests and responses) runs through
the tracker and the slot tables, which sit between the two banks.

Slot ``s`` of direction ``d`` is the line at ``WINDOW_BASE[d] + s``. The
window base is a 34-bit line address aligned to 256 lines, and you set it over
AHB. A channel's ring is a contiguous run of slots of its direction that never
wraps past slot 255.


Hand-off protocol
=================

The engine is a caching agent on the link, and the host is the home for every
slot line. It asks for ownership with ``RdOwn`` (with data) or ``ItoM``
(without data), and it gives up a clean line with ``Evict``. The home takes a
line from it with ``SnpInv``, which the engine answers ``RspI`` (line given
up, no data) or ``RspIFwdM`` (line given up with data). For ``RspIFwdM`` one
data beat with the snoop's tag goes on ``lnk_tx_dat``, before or after the
response, because each channel waits only for its own credits. The home
answers a request with ``GO`` (ownership granted, with one data beat of the
same tag for ``RdOwn``) or ``Retry`` (issue it again). The encodings are given
in *ACTON-MCE interface*, section Link messages.

The engine relies on the following rules of the link and the home:

* The response to a request for a line is delivered no later than any later
  request for that line, in the same cycle at the latest.
* ``GO`` comes in the same cycle as its data beat or before it, never after
  it.
* The home serves the requests for one line in the order in which they reach
  it.
* The home sends no response for a line while a snoop of that line waits for
  the engine's answer.

H2N operation
-------------

When you enable an H2N channel, the engine takes ownership of every slot line
of its ring with ``RdOwn`` and discards the data, so each slot becomes armed
(owned, clean and empty). When every slot of the ring has been armed, the
channel's armed bit is set in the channel table, in ``ARMED_LO`` or
``ARMED_HI``, and in ``IRQ_STATUS`` bit 0. Producers must not write the ring
before this, because a write to a slot that is still arming is taken as
arming data and lost.

A producer that writes a slot needs ownership of its line, so the home sends
the engine a ``SnpInv``. The engine answers ``RspI`` and issues ``RdOwn`` for
the same line. The home serves that request once the producer's store is done,
and ``GO`` with the data completes the hand-off. The line is written into the
slot store, and the slot becomes full. Every channel compares its ``head`` with
the completed slot, so the tracker needs no channel number, and the channel
delivers full slots to the NIC in ring order. After delivery the slot is armed
again, because the engine still owns the line.

The engine takes every ``SnpInv`` of an ``ARMED`` line as a producer write and
delivers the line as a new message, so the host must never snoop an H2N slot
line for any other reason, a read of the line included.

A ``SnpInv`` to a full slot is an overrun. The engine sees one only while it
holds the line with a message in the slot, that is when a snoop finds the slot
``FULL`` or ``FULL_P``, or when a snoop held in a hand-off entry (``GO``
received, data not yet) is answered after the data is written. The overrun is answered ``RspI``,
counted in ``ERR_OVERRUN`` and sets ``IRQ_STATUS`` bit 2, and it is not a
protocol error. The slot becomes ``OVER`` or ``OVER_P``. The stored message is
still delivered in its turn, and its slot record carries the overrun flag.
After the delivery the engine takes the line again with ``RdOwn``, and the
newest content of the line is delivered in the ring's next turn as a message
of its own, whose record has no overrun flag. A further snoop while the slot is
``OVER`` is answered ``RspI`` and not counted, because the host keeps only the
newest content of the line. The channel therefore never waits on a line that
the engine does not own.

The channel's own overrun count in the channel table follows ``ERR_OVERRUN``
within about 70 cycles, because the channel unit first scans the table for the
enabled ring that holds the slot. Four overruns, the one being scanned
included, can wait for that scan, and one that finds four waiting is counted
in ``ERR_OVERRUN`` only.

A producer write while the slot is ``FILL_NEED``, or ``FILLING`` with its entry
still waiting for ``GO``, meets a line that the host holds. It is not an
overrun, because the hand-off ``RdOwn`` collects the newest content. The host
must therefore serve the requests for one line in the order in which they
reach it, so that a later producer write never passes the engine's hand-off
``RdOwn``. Producer flow control is end to end between host software and the
NIC cores, and the engine only detects and reports overruns.

When you disable an H2N channel, the engine gives up every armed line of the
ring with ``Evict``, and the slots return to idle. Stop the producers and let
the ring's messages be delivered before you disable it.

N2H operation
-------------

A NIC message for channel ``c`` is written into the slot at the channel's
tail, and the engine issues ``ItoM`` for its line. ``GO`` publishes the slot.
A consumer that reads the line takes ownership, so the engine receives
``SnpInv``. It answers ``RspIFwdM``, and the slot becomes ``READING``. The
line is then read into the transmit data buffer, which keeps it until a link
data credit lets it leave with the snoop's tag. The slot is freed only once its
line is in that buffer, and its NIC credit is returned only after that, so a
new message can never overwrite a line that has not been read out.

Consumers may free slots out of ring order. A per-channel release pointer
advances over contiguous free slots and returns one credit on
``nic_rx_credit_valid`` for each slot that it passes, so the NIC never writes a
slot whose message has not been read out. The NIC receives the ring's size in
credits when you enable the channel.

Tracker entries
---------------

Every request that the engine issues holds one tracker entry from allocation
until its ``GO`` (and data, for ``RdOwn``) has been applied. The entry holds
the line address, slot, kind (arming ``RdOwn``, hand-off ``RdOwn``, ``ItoM``
or ``Evict``), its state, whether it was retried, and at most one held snoop
with its tag. An age matrix orders the entries. The request's tag on the link
is the entry's index.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry state
     - Meaning
   * - Free
     - Not in use
   * - Ready
     - Waiting to be issued on ``lnk_tx_req``
   * - Back-off
     - Retried, waiting 16 cycles before it is ready again
   * - Waiting for ``GO``
     - Issued
   * - Waiting for data
     - ``GO`` of a ``RdOwn`` received, data not yet

Up to two entries are allocated a cycle. The snoop decision takes the lowest
free entry for a hand-off ``RdOwn``. A second allocation takes the highest free
entry and serves, in this order, an N2H message at intake and the two slot
schedulers, which take turns when both are waiting. The last free entry goes to
the second allocation only when no H2N snoop is at its decision, so a decision
never loses an entry to an allocation of the same cycle. An entry that a snoop
has matched is free for neither allocation until that snoop is decided. When
both allocations happen in one cycle, the decision's entry is the older.

Ready entries are issued oldest first, one a cycle. The tracker picks an entry
into the request stage only in a cycle in which the link port holds a transmit
request credit. While the credits are out nothing is picked, so a retried entry
that becomes ready meanwhile waits behind at most the one request already in
the stage, and retried entries keep their age order. A new entry is left out of
the pick for the cycle after its allocation, while its fields and age are
written. A ``Retry`` sends the entry to back-off for 16 cycles, after which it
is ready again with its age kept. The retried request therefore reaches the
host at least 16 cycles after the engine sampled the ``Retry``.

A full tracker never blocks a snoop, and every snoop is answered at the normal
latency. A request that finds no free entry is recorded in the slot state as a
``*_NEED`` state and issued later:

* ``FILL_NEED``, when a snoop to an ``ARMED`` slot finds no free entry, and
  when an ``OVER`` slot has been delivered,
* ``ARM_NEED``, which an enable writes into every slot of the ring, and
  ``EVICT_NEED``, which a disable writes into every ``ARMED`` slot,
* ``PUB_NEED``, when an N2H message is taken while no entry is free.

Each slot table has a scheduler that looks for slots in a ``*_NEED`` state,
taking the lowest such slot of each group of sixteen and the groups in turn,
and offers one at a time to the second allocation. When it is granted an
entry, the slot moves to ``ARMING``, ``FILLING``, ``EVICTING`` or
``PUBLISHING``, and the request is issued like any other.

No per-channel limit on requests in flight is built. A snoop must always be
answered, so such a limit could only delay arming and re-arming, and the
tracker size derived below covers the full-rate case.

H2N slot states
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - State
     - Code
     - Meaning
   * - ``IDLE``
     - 0
     - No channel, line not owned
   * - ``ARM_NEED``
     - 1
     - Arming ``RdOwn`` needed, waiting for a tracker entry
   * - ``ARMING``
     - 2
     - Arming ``RdOwn`` outstanding, its data will be discarded
   * - ``ARMED``
     - 3
     - Line owned clean, slot empty
   * - ``FILL_NEED``
     - 4
     - Hand-off ``RdOwn`` needed, waiting for a tracker entry
   * - ``FILLING``
     - 5
     - Hand-off ``RdOwn`` outstanding
   * - ``EVICT_NEED``
     - 6
     - Channel disabled, ``Evict`` needed, waiting for a tracker entry
   * - ``EVICTING``
     - 7
     - ``Evict`` outstanding
   * - ``FULL``, ``FULL_P``
     - 8, 9
     - Message stored and line owned (``FULL_P``: the link marked it poisoned)
   * - ``OVER``, ``OVER_P``
     - 10, 11
     - Message stored, line lost by an overrun, ``RdOwn`` after delivery

The table below gives the outcome of every event in every state. A state with
an outstanding request is split by the state of its tracker entry: waiting for
``GO``, ``GO`` received and waiting for data, or ``GO`` received with a snoop
held. ``GO`` and data in the same cycle act as ``GO`` followed by the data.

A response or data beat reaches a slot only through a tracker entry that
expects it. One whose tag matches no such entry is a protocol error. It is
dropped and counted in ``ERR_PROTOCOL``, it sets ``IRQ_STATUS`` bit 1, and its
credit is still returned. The table marks these cells *error*. A snoop marked
*error* is counted the same way and is answered ``RspI``. A cell marked
*none* cannot occur.

.. list-table:: H2N slot, every state against every event
   :header-rows: 1
   :widths: 16 20 12 20 12 10 10

   * - State
     - ``SnpInv``
     - ``GO``
     - Data beat
     - ``Retry``
     - Entry granted
     - Delivery to NIC
   * - ``IDLE``
     - ``RspI``
     - error
     - error
     - error
     - none
     - none
   * - ``ARM_NEED``
     - ``RspI``
     - error
     - error
     - error
     - ``RdOwn``, ``ARMING``
     - none
   * - ``ARMING``, waiting for ``GO``
     - ``RspI``, entry unchanged
     - entry waits for data
     - error
     - back-off, reissue
     - none
     - none
   * - ``ARMING``, ``GO`` received
     - held in the entry
     - error
     - data discarded, ``ARMED``
     - error
     - none
     - none
   * - ``ARMING``, snoop held
     - error, ``RspI``
     - error
     - data discarded, held snoop answered ``RspI``, the entry is reused for
       a hand-off ``RdOwn``, ``FILLING``
     - error
     - none
     - none
   * - ``ARMED``
     - ``RspI``, ``RdOwn`` and ``FILLING``, or ``FILL_NEED`` if no entry is
       free
     - error
     - error
     - error
     - none
     - none
   * - ``FILL_NEED``
     - ``RspI``
     - error
     - error
     - error
     - ``RdOwn``, ``FILLING``
     - none
   * - ``FILLING``, waiting for ``GO``
     - ``RspI``, entry unchanged
     - entry waits for data
     - error
     - back-off, reissue
     - none
     - none
   * - ``FILLING``, ``GO`` received
     - held in the entry
     - error
     - data written, ``FULL`` or ``FULL_P``
     - error
     - none
     - none
   * - ``FILLING``, snoop held
     - error, ``RspI``
     - error
     - data written, held snoop answered ``RspI`` as an overrun, ``OVER`` or
       ``OVER_P``
     - error
     - none
     - none
   * - ``FULL``, ``FULL_P``
     - overrun, ``RspI``, ``OVER`` or ``OVER_P``
     - error
     - error
     - error
     - none
     - message sent, ``ARMED``
   * - ``OVER``, ``OVER_P``
     - ``RspI``, no second count
     - error
     - error
     - error
     - none
     - message sent, ``FILL_NEED``
   * - ``EVICT_NEED``
     - ``RspI``
     - error
     - error
     - error
     - ``Evict``, ``EVICTING``
     - none
   * - ``EVICTING``
     - ``RspI``, entry unchanged
     - ``IDLE``
     - error
     - back-off, reissue
     - none
     - none

A snoop to ``ARMING``, ``FILLING`` or ``EVICTING`` while the entry waits for
``GO`` is answered ``RspI`` without changing the entry, because the home has
ordered the snoop ahead of the request. An entry that is ready but not yet
issued, or in back-off after a ``Retry``, counts as waiting for ``GO``. A snoop
to ``EVICT_NEED`` or ``EVICTING`` gives the line away, and the ``Evict`` still
follows, so the host must answer an ``Evict`` with ``GO`` whether or not the
engine still owns the line. A ``FULL_P`` or ``OVER_P`` message is sent with
``nic_tx_poison`` high, and so is a message whose read found an uncorrectable
ECC error.

N2H slot states
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - State
     - Code
     - Meaning
   * - ``FREE``
     - 0
     - No message, line not owned
   * - ``PUB_NEED``
     - 1
     - Message written, ``ItoM`` needed, waiting for a tracker entry
   * - ``PUBLISHING``
     - 2
     - ``ItoM`` outstanding
   * - ``PUBLISHED``
     - 3
     - Line owned modified, message readable by a consumer
   * - ``READING``
     - 4
     - Snoop answered ``RspIFwdM``, line not yet read into the transmit data
       buffer

An ``ItoM`` never receives data, so every data beat for an N2H entry is an
error, and an N2H entry never holds a snoop.

.. list-table:: N2H slot, every state against every event
   :header-rows: 1
   :widths: 16 18 14 14 12 14 12

   * - State
     - ``SnpInv``
     - ``GO``
     - ``Retry``
     - Entry granted
     - NIC message at the tail
     - Line read into the buffer
   * - ``FREE``
     - ``RspI``
     - error
     - error
     - none
     - written, ``PUBLISHING``, or ``PUB_NEED`` if no entry is free
     - none
   * - ``PUB_NEED``
     - ``RspI``
     - error
     - error
     - ``ItoM``, ``PUBLISHING``
     - none
     - none
   * - ``PUBLISHING``
     - ``RspI``, entry unchanged
     - ``PUBLISHED``
     - back-off, reissue
     - none
     - none
     - none
   * - ``PUBLISHED``
     - ``RspIFwdM``, ``READING``
     - error
     - error
     - none
     - none
     - none
   * - ``READING``
     - ``RspI``
     - error
     - error
     - none
     - none
     - ``FREE``

A NIC message for a disabled channel, or for a channel whose ring is full, is
a protocol error. The port takes it, and it is dropped and counted.

Channel configuration
---------------------

You configure a channel by naming it in ``CHAN_SELECT`` and writing
``CHAN_CONFIG``. The write completes on AHB once the channel unit has checked
it and, for an enable or a disable, has visited every slot of the ring. It is
refused with an AHB ERROR, and nothing changes, in the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Write
     - Effect
     - Refused when
   * - Enable, H2N
     - Ring-end mark written for every slot, every slot ``ARM_NEED``,
       ``head`` at the ring base, overrun count and armed bit cleared
     - The channel is already enabled, the ring passes slot 255, it overlaps
       an enabled ring of the direction, or a slot of it is not ``IDLE``
   * - Enable, N2H
     - Channel map and ring-end mark written, ``tail`` and release pointer at
       the ring base, then the ring's size in credits returned to the NIC
       before the write completes
     - As for H2N, with ``FREE`` for ``IDLE``
   * - Disable, H2N
     - Every ``ARMED`` slot of the enabled ring ``EVICT_NEED``, base and size
       of the write stored with the enable and armed bits clear, overrun
       count kept
     - A slot of the enabled ring is neither ``ARMED`` nor ``IDLE``
   * - Disable, N2H
     - Base and size of the write stored with the enable bit clear
     - A slot of the enabled ring is not ``FREE``
   * - Disable of a disabled channel
     - Base and size stored, nothing else
     - Never

The channel unit checks every slot of the ring first and changes the slots in
a second pass. A slot that a snoop takes between the two passes keeps the
state that the snoop gave it. Such a slot of a disabled H2N ring completes its
hand-off and then stays ``FULL``, and no enable can use it again until a core
reset. The NIC must stop sending on an N2H channel before you disable it, and
it must discard the channel's credits, because the next enable grants the
ring size again.

The armed bit is set by a walk that visits the ring's slots in order and
waits at each one until it has left ``ARM_NEED`` and ``ARMING``. The walk
serves one channel at a time, in round-robin order from the channel above
the one served last.

Protocol errors
---------------

Every protocol error increments ``ERR_PROTOCOL`` (16 bits, saturating) and
sets ``IRQ_STATUS`` bit 1. Several errors in one cycle are all counted.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Error
     - Defined response
   * - Request opcode 1, 2 or 3 on ``lnk_rx_req``
     - Answered ``RspI``, no state change
   * - A second snoop to an entry that already holds one
     - Answered ``RspI``, the held snoop is kept
   * - Response opcode 2 or 3 on ``lnk_rx_rsp``
     - Dropped, credit returned
   * - ``GO``, ``Retry`` or data beat whose tag matches no entry that expects
       it
     - Dropped, credit returned
   * - Data beat for a hand-off ``RdOwn`` whose ``GO`` has not come
     - Credit returned, and the slot stays ``FILLING``. The line is already
       written into the slot store, where the beat that completes the
       hand-off overwrites it.
   * - NIC message for a disabled channel or a full ring
     - Taken and dropped
   * - ``RspIFwdM`` decided while 16 earlier ones still wait for their slot
       read
     - Answered ``RspIFwdM``, but no data follows and the slot stays
       ``READING``

The last row cannot be reached while the partner keeps to its request
credits. A snoop answered ``RspIFwdM`` holds its request credit until its
data beat has left, so at most eight lines are in the read-out, against a
queue of 16. Before this rule a burst of 37 snoops overflowed the queue with
every data credit at hand, because the transmit data buffer passes four lines
in about seven cycles (run readout-1).

A snoop that hits neither window is answered ``RspI`` and is not an error. If
both windows are set to one base, a snoop is taken as H2N.


Pipelines
=========

Edges are counted from the edge that samples an event at the port (E0). Every
input is registered at the port and every output comes from a register.

Snoop pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Work
   * - E0
     - ``lnk_rx_req`` into the input register. Responses and data beats are
       sampled by their own input registers at the same edge.
   * - E1
     - Alignment register, window decode, and the compare of the line's upper
       26 bits with every entry, registered. Responses and data sampled at E0
       are applied to the tracker and slot state at this edge.
   * - E2
     - Tracker match (the compare of the 8 slot bits and a pick of the oldest
       hit) and the slot-state select, registered
   * - E3
     - Decision, tracker and slot-state update, entry allocation, response
       registered
   * - E4
     - ``lnk_tx_rsp`` output register, or the response queue when no
       transmit response credit is held

The link delivers the response to a request for a line no later than any
later request for that line. A ``GO`` or ``Retry`` sampled at the snoop's edge
or earlier is therefore ordered ahead of the snoop, and one sampled at any
later edge is ordered after it and does not change the snoop's answer. The
alignment register makes exactly the responses of the first kind visible to
the match, which registers the entry and slot state as they stand after E1.

The decision at E3 starts from that snapshot and forwards the updates applied
at E2 and E3 that belong ahead of the snoop:

* data that completes the slot's entry. The data belongs to a ``GO`` that
  came before the snoop, so the snoop is answered from the slot's new state
  instead of being held.
* an H2N delivery of the slot
* the previous snoop's decision on the same slot

A ``GO`` or ``Retry`` applied at E2 or E3 is not forwarded. Where the snapshot
shows the entry waiting for ``GO`` (ready, in back-off or issued), the
decision writes neither the slot state nor the entry, so the response stands
and the slot takes its state from it. An N2H intake into the slot or the
read-out of its line between match and decision needs no forwarding, because
the answer is ``RspI`` on both sides of it. A scheduler grant or configuration
write to the slot waits while a snoop to that slot is between alignment and
decision.

An entry that the match found stays allocated until that snoop's decision at
E3, even when its data completes it at E2 or E3. A snoop whose entry completes
between match and decision is therefore decided from the completed slot and is
never held in a finished entry.

A new entry takes part in the match only from the third edge after its
allocation, because its line is written one edge after the allocation and the
upper-line compare is registered. Meanwhile its slot answers for it. The
decision that allocated it has written ``FILLING``, and a slot granted by the
scheduler is still in its ``*_NEED`` state or already in the new one. Either
way a snoop is answered ``RspI`` without change, which is what the entry would
give, because its request cannot have reached the host yet.

A held snoop's ``RspI`` enters the link port's second response input at the
edge at which its data is written, and it leaves on ``lnk_tx_rsp`` one edge
later. When it meets a decision's response, the decision's response leaves
first.

Register stages
---------------

Several paths carry a register stage to meet the 1.0 GHz clock at SS. None of
them lengthens the snoop path, whose five edges are listed above, because the
tracker compare fills the alignment cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Stage
     - Register
     - Effect
   * - Tracker compare
     - The upper 26 bits of the snooped line are compared with every entry
       at E1.
     - The match at E2 compares only the slot bits.
   * - Tracker new-entry fields
     - Line, slot, kind and age of a new entry are written one edge after its
       allocation.
     - The entry is left out of the match for two cycles and out of the issue
       pick for one.
   * - Slot-table writes
     - An H2N delivery and an N2H intake reach the slot-state registers one
       edge after the channel unit decides them. The slot record is written
       one edge after the completion. Scheduler grants and configuration
       writes pass through one holding register a direction.
     - The decision forwards the delivery. The holding register waits while
       a snoop to its slot is between alignment and decision.
   * - Channel-table updates
     - The sweep, configuration, armed bit and overrun count reach the
       macro port one edge after they are decided. An enabled channel's
       pointers are set in the same cycle as its entry is written.
     - A read taken in that cycle sees the write through the port's bypass.
   * - Store read
     - The H2N delivery and the N2H read-out present their slot store read
       from a register, one cycle after the record read.
     - The delivery commits at the record read and goes only while the
       store's write queue is not full, so its store read is never held. The
       read-out frees its slot only after the line is in the transmit data
       buffer.
   * - NIC offer
     - The NIC port offers a buffered N2H message from registered copies of
       its buffer state.
     - None beyond the intake's rate of one message every two cycles.

Slot-state write ports
----------------------

Each source updates the slot-state registers through a write port of its own,
so no update is lost when several meet. When two sources update one slot in
one cycle, they apply in this order:

1. Response and data completion (``GO``, data written, held snoop answered)
2. NIC delivery (H2N) or NIC intake (N2H)
3. The snoop decision

The decision has seen the data completions and the NIC event through
forwarding, and it writes nothing where the entry waits for ``GO``, so its
state is final when it writes. A completion and a NIC event never meet on one
slot, because a completion needs an outstanding request and a NIC event a
full or free slot. The ``GO`` of an ``Evict`` and the read-out of an N2H line
write states that no other source writes in the same cycle. The scheduler
grant and the configuration walk share the holding register, and each applies
only while the slot is still in the state that it expects, so it can never
undo a traffic update.

Response path
-------------

A response or data beat sampled at E0 is matched by tag and applied at E1.
For a hand-off ``RdOwn`` the data is encoded and enters the slot store's write
queue at E1, the slot becomes ``FULL`` at E1, and the slot record enters its
port one edge later. A read of the slot in the same cycle or later returns the
new line through the write-queue bypass. The entry is free for reuse from E1.

Request issue
-------------

The oldest ready entry is loaded into the request stage register in a cycle in
which the link port holds a transmit request credit. The stage moves to the
``lnk_tx_req`` output register at the next edge at which a credit is held, and
while no credit is held no entry is picked. One request leaves a cycle at
most. An entry allocated at E3 is picked at E5 at the earliest, and its
request is in the output register at E6.

H2N delivery
------------

A channel's ready bit is set when the slot at its ``head`` becomes ``FULL``,
``FULL_P``, ``OVER`` or ``OVER_P``. A round-robin pick over the ready bits,
from the channel above the one picked last, chooses a channel, and the next
stage registers its ``head`` slot number. The
delivery goes ahead once the record port takes a read, the NIC port has room
for the line beyond the reads already in flight and the slot store's write
queue is not full. It reads the slot record at once and the slot store one
cycle later from a register. The delivery commits when the record read is
taken: ``head`` advances at the next edge and the slot state changes one edge
after that. With at most one write queued in the delivery cycle, the store
takes the read in the next cycle, before the slot state changes, so the read
returns the delivered line. Without that condition the read could wait for as
long as hand-off beats arrive on consecutive cycles, and a host that answers
the slot's next ``RdOwn`` at once would have the new line written first. At the last
slot of the ring ``head`` is reloaded from the ring base in the channel table.
The line is captured beside the macro pins, decoded, and leaves on ``nic_tx``
four edges after the store took the read.

N2H intake and release
----------------------

The NIC port offers the oldest buffered message, and the intake takes one at
most every two cycles. It looks up the channel's ``tail`` and checks the
enable bit and the ring-full flag, then takes the message, writes it into the
slot store and allocates an entry for its ``ItoM`` if one is free. The slot
state follows one edge later and ``tail`` advances. At the last slot of the
ring ``tail`` is reloaded from the ring base in the channel table, and the
intake waits for that read.

When a read-out frees the slot at a channel's release pointer, the release
logic checks that slot, advances the pointer by one and returns one credit on
``nic_rx_credit_valid``, then checks the next slot, until it finds a slot that
is not free or reaches ``tail``. One channel is served at a time, in
round-robin order from the channel above the one served last. The release
logic takes the ring's fill in the cycle in which it looks up the slot,
because a ``tail`` that moves later can only cover slots whose credits are
still out. A release that wraps waits while the channel's intake is busy. The
NIC receives the credit for a freed slot only after the pointer has passed it,
so a message sent with that credit always finds the slot free.

N2H read-out
------------

Each ``RspIFwdM`` decision enters a 16-entry read-out queue, in the order of
the decisions. The oldest entry is taken once the record port takes a read and
the transmit data buffer has room for its line beyond the reads already in
flight. Its record is read at once and the slot store one cycle later from a
register. The pop does not wait for the store to take that register's read,
because a held read and a pop never meet: the store is written at most every
other cycle, so it holds a read back only after reads that leave no buffer
room for another pop. A proof of the read-out with the slot store and the
link port shows this (``make proof-readout``), and an assertion in the RTL
checks it in every run of ``make bench``, which builds the testbench with
assertions on. The line enters the transmit data buffer four edges after the store
took the read, and the slot becomes ``FREE`` one edge after that. Only then
can the release pointer pass the slot and return its NIC credit. The buffer
keeps the line until a transmit data credit lets it leave on ``lnk_tx_dat``.


Tables and macro ports
======================

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Table
     - Where
     - Written
     - Read
   * - Slot state, 4 bits an H2N slot, 3 bits an N2H slot
     - Registers in ``acton_slot_table``
     - Through the write ports above
     - By the snoop pipeline at E2, by delivery, release, configuration and
       the scheduler
   * - Ring-end mark, 1 bit a slot
     - Registers in ``acton_slot_table``
     - When a ring is enabled or disabled
     - By delivery, intake and release, to know when a pointer wraps
   * - Channel map, 6 bits an N2H slot
     - Registers in ``acton_slot_table``
     - When a ring is enabled or disabled
     - Into the N2H slot record
   * - Slot record, 34 bits
     - ``acton_sram_256x34`` per direction
     - Once a message, at hand-off or publication
     - Once a message, at delivery or read-out
   * - Channel pointers, ready bits, ring-full flags
     - Registers in ``acton_channels``
     - Every message
     - Every message
   * - Channel table, 28 bits
     - ``acton_sram_64x28`` per direction
     - Sweep, configuration, armed bit, overrun count
     - Configuration, arming walk, overrun search, and once a ring turn to
       reload a pointer
   * - Tracker entry
     - Registers in ``acton_tracker``
     - Allocation, response and snoop
     - A compare of every entry with each snoop, split over E1 and E2

Whatever changes with every message (slot state, pointers, ready bits) is
held in registers, because a read-modify-write of a macro on each message
would take the whole port. The ring-end mark in each slot lets a pointer
advance without reading the ring size from the channel table.

Port rule
---------

Every macro is single-port and does one read or one write a cycle, with the
read data one cycle after the address edge. The read data is captured in a
register beside the macro, so a read of the slot record or the channel table
returns two cycles after it is taken, and a slot store read, decoded in the
next cycle, three. Reads take the port ahead of writes. A write waits in a
two-entry queue, and a read of an address that is in the queue returns the
queued data, the newest entry winning. Such a read still takes the port. A
write presented in the same cycle as a read of its address counts as older than
the read. When the queue is full and another write arrives, the oldest queued
write takes the port and the read waits, signalled by its ready low. This is
the only stall in the table pipelines, and the pipeline model checks the
protocol with this rule and the bypass and no other stall or bypass.

A stalled read is presented again in the next cycle, and it waits only while a
write meets a full queue in every cycle. N2H writes come at most every other
cycle. H2N writes come every cycle only during a burst of hand-off data beats,
which holds at most one beat for each hand-off ``RdOwn`` in flight.

The stall is needed because the port load is an average. A burst of eight
H2N deliveries (the NIC holding ``nic_tx_ready`` low until eight slots are
full) can meet four data beats arriving on consecutive cycles, and without the
stall the third write would find the queue full.


Sizes and margins
=================

Throughput and tracker size
---------------------------

Full rate is 16 bytes/ns each way, one 64-byte message every four cycles each
way, or 0.5 messages a cycle over both directions. Every message holds one
tracker entry for one ownership round trip. The testbench's host model answers
a request 64 cycles after it leaves ``lnk_tx_req``. The entry is allocated at
E3, and its request reaches the ``lnk_tx_req`` output register at E6, or about
one cycle later on average, because the request channel is shared. Its
response is sampled at E0 of its own path and frees the entry at E1. An entry
therefore lives about 70 cycles, and full rate needs 0.5 x 70 = 35 entries.
``Retry`` and bursts need about 10% more, so ``TRACKER_ENTRIES`` must be at
least 38. The parameter may range from 16 to 48, and the throughput that the
workload measures decides the count. The workload offers 18.75 bytes/ns each
way. With 38 entries and the read-out of commit 0057a75, which took a line
from its queue only every second cycle, it measured 18.54 bytes/ns H2N and
16.20 N2H. Once the read-out could take a line in every cycle, N2H fell to
15.99 with 38 entries, under the 16 bytes/ns goal, and rose to 17.64 with 40
(run readout-1). ``TRACKER_ENTRIES`` is therefore 40.

Among the values of at least 38, the one nearest the planned size of 50,000
placed cells was to be taken. Trial synthesis put the block at about 113,000
cells with 38 entries, of which an entry takes about 650, and even 16 entries
would leave about 99,000. The slot tables and slot stores hold about two
thirds of the logic. So no count comes near 50,000, the workload sets it, and
the planned size is corrected to about 130,000 placed cells (the synthesized
count and about 15% for hold buffers, the clock tree and repair). The size
check of the limits allows 1.5 times their 100,000 cells in the synthesized
netlist.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - ``TRACKER_ENTRIES``
     - 40
   * - Synthesized cells with 38 entries (commit 8e00beb)
     - 112,108
   * - Synthesized cells with 40 entries (commit 1dc7b3b)
     - 114,537
   * - H2N throughput, bytes/ns (``test=workload``, commit e94fd7f)
     - 18.76
   * - N2H throughput, bytes/ns (``test=workload``, commit e94fd7f)
     - 17.77

Snoop latency
-------------

The snoop latency is the edge at which the host samples ``lnk_tx_rsp_valid``
less the edge at which the engine sampled ``lnk_rx_req_valid``. The response
is in the output register at E4, so the host samples it at E5 and the latency
is five cycles without contention. Every snoop that is not held is answered in
exactly five cycles while a transmit response credit is held and no earlier
response waits. The limit is six, so one edge is spare. The tracker can
therefore sit in the elbow, near the middle of the west edge, without a
repeater register. The 34-bit compare is split over the alignment and match
cycles, which is safe because an entry's line changes only when the entry is
allocated. The upper 26 bits are compared during alignment, and the slot bits
and the pick of the oldest hit in the match cycle. A new entry is left out of
both cycles until its line is written, and its slot state answers for it, as
described under Snoop pipeline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Longest snoop latency without contention, cycles (``test=latency``,
       commit 9af10cc)
     - 5

Link credits and queues
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Receive channel
     - Credits
     - Reason
   * - ``lnk_rx_req``
     - 8
     - A credit returns the cycle after the snoop's response leaves (for
       ``RspIFwdM`` after its data beat too), about six cycles after the
       snoop. 0.5 snoops a cycle need about four, and
       eight leave room for held snoops and a burst.
   * - ``lnk_rx_rsp``
     - 8
     - A credit returns the cycle after the response is taken. Eight cover a
       partner credit loop of up to 16 cycles at 0.5 responses a cycle.
   * - ``lnk_rx_dat``
     - 4
     - A credit returns the cycle after the beat is taken. Four cover a loop
       of up to 16 cycles at 0.25 beats a cycle.

The response queue behind the response output register holds ten entries.
Every snoop holds a request credit until its response leaves the port, held
snoops included, so at most eight responses can wait and the queue never
fills. A snoop answered ``RspIFwdM`` keeps its credit until its data beat has
left too, so at most eight lines are in the read-out at once. Snoop responses
therefore never stall the snoop pipeline. The transmit
data buffer holds four lines, enough for 0.25 ``RspIFwdM`` lines a cycle over a
credit loop of up to 16 cycles. The engine counts up to 63 transmit credits a
channel.

Macro port budgets
------------------

Each macro is held to at most two port accesses per message of its direction.
At 0.25 messages a cycle this is at most 50% of the port at full rate.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Macro
     - Accesses per message
     - Port load at full rate
   * - Slot store (each of five)
     - One write at hand-off or intake, one read at delivery or read-out
     - 50%
   * - Slot record 256x34
     - One write at hand-off or publication, one read at delivery or
       read-out
     - 50%
   * - Channel table 64x28
     - One read a ring turn for each pointer, and up to 64 reads and a write
       for an overrun
     - 50% for rings of one slot, at most 12.5% for rings of four slots or
       more, without overruns

ECC timing
----------

Each 64-bit word carries a (72,64) Hsiao SEC-DED code, and the eight check
bytes of a line are stored in the 256x64 macro. The macro has only a typical
view, so its 218 ps clock-to-output is derated by 10% to 240 ps, and every
macro timing figure is an estimate. At SS a cycle holds about 12 to 15 gate
levels, roughly 65 ps each, so the 240 ps read takes about four levels of the
cycle. The decode needs about ten (five levels of syndrome XOR, three of
syndrome match and one of correction) and does not fit behind the read. The
read data is therefore captured in registers placed beside the macro pins, and
the decode runs in the next cycle. A read accepted at one edge has its
response registered three edges later.

A line read is counted once in ``ECC_CORRECTED`` when at least one word was
corrected and none was uncorrectable. A line with an uncorrectable word sets
``nic_tx_poison`` or ``lnk_tx_dat_poison`` and is counted once in
``ECC_UNCORRECTABLE``. Its uncorrectable words are passed on as they were
stored, and its other words are corrected. A line that arrives poisoned from
the link keeps its poison in the slot state (``FULL_P``, ``OVER_P``).


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Clock
     - Period
     - Uncertainty
     - Use
   * - ``clk``
     - 1.0 ns
     - 30 ps setup, 8 ps hold
     - Core, every unit except ``acton_regs_fabric``
   * - ``hclk``
     - 2.5 ns
     - 75 ps setup, 8 ps hold
     - Fabric, asynchronous to ``clk``
   * - ``shift_clk0`` to ``shift_clk3``
     - 10 ns
     - 30 ps setup, 8 ps hold
     - Scan shift, rising edges at 0, 2.5, 5.0 and 7.5 ns

Four signals cross between ``clk`` and ``hclk``, each through ``acton_sync``:
the register request, its acknowledge, the core-ready level and the interrupt
level. The register index, write data, read data and error flag are held
stable while the request or the acknowledge is high, so they need no
synchronizer. ``rst_n`` enters through a synchronizer of its own.

Every macro wrapper gates the macro's clock with its chip enable, because the
macro's clock pin alone draws 2.7 pJ a cycle in its Liberty model, and from
release 1.2 the wide register banks that hold their value in most cycles are
gated too (next section). ``scan_en`` is the test enable of every register
gate. A macro gate has its test enable low and takes the chip enable with
``scan_en`` masked, so every macro clock stops while scan shifts.

Clock gating
------------

Release 1.1 spent 27.6 mW in flops and 11.3 mW in the clock tree of its
48.5 mW of logic power at TT (run release-2), because 20,145 of its 22,255
flops are enable flops, each a scan flop with a hold multiplexer, clocked in
every cycle. Release 1.2 gates the clock of the banks that load far less than
once a cycle and keeps the cycle behaviour of release 1.1 exactly. Each gate
is an ``acton_clock_gate`` in the RTL over a group of 48 to 119 flops, so that
it is placed with its flops. Two kinds of group are used:

- Kind A, a group whose flops all load on every enabled edge (a slot-store
  entry, capture or response register). Its enable is the load condition,
  and its hold multiplexers are removed.
- Kind B, a group of entries written one at a time, or a group whose exact
  load takes a pin. Its enable is the OR of the entries' write selects or a
  registered superset of the load, and every entry keeps its hold
  multiplexer, because without it one entry's write would load the whole
  group.

Every enable is ORed with the core reset, so that a gated register with a
reset sees its reset edge. All gated banks are clocked by ``clk``, and no
enable takes a signal from the ``hclk`` domain, so the three crossings stay
the only ones. No fabric bank is gated: each is under 32 flops or loads from
the AHB pins. A gate's latch takes its enable at the edge at the gate, which
arrives 40 to 70 ps ahead of the edge at its flops, so every enable comes from
registers through a few gates, and the tracker's match and pick drive none.
A tracker entry's line address and slot are gated by ``aged_low`` and
``aged_high``, the registered one-hot selects of the entry's allocation
write, and its state and held snoop stay ungated. No enable reads a register
without reset.

The load rates below are the share of workload cycles after which a
register changed in release 1.1, a lower bound on its loads, measured by
``tests/activity/run.sh b894c05`` (run gating-1, 21,107 ns). The mean is
over entries, and the last column gives how often any entry changed.

.. list-table::
   :header-rows: 1
   :widths: 25 12 8 14 16 25

   * - Bank
     - Unit
     - Flops
     - Load rate, mean and any
     - Gates (kind)
     - Reason
   * - ``entry_line``, ``entry_slot``
     - each slot store
     - 1,168
     - 0.10, 0.20
     - 10 of 116 to 117 (A)
     - Each entry loads whole on its write
   * - ``capture_line``, ``capture_meta``
     - each slot store
     - 584 and 592
     - 0.20
     - 5 (A)
     - Loads whole on each issued read
   * - ``rd_resp_data`` with its flags
     - each slot store
     - 536 and 544
     - 0.20
     - 5 (A)
     - Loads whole on each captured line
   * - ``dat_buffer``
     - link port
     - 2,084
     - 0.11, 0.37
     - 20 of 101 to 105 (B)
     - Entries shift, and entry 0 drives ``lnk_tx_dat_*``, so a load during
       reset would show at the pins
   * - ``rsp_queue``
     - link port
     - 100
     - 0.00
     - 1 (B)
     - Entries shift
   * - ``stored`` (slot state)
     - each slot table
     - 1,024 and 768
     - 0.003, 0.50
     - 16 of 64 or 48 (B)
     - One slot written at a time, 16 slots a gate
   * - ``channel_map`` with ``ring_end``
     - N2H slot table
     - 1,792
     - 0.000, 0.005
     - 16 of 112 (B)
     - Written one slot at a time by configuration
   * - ``ring_end``
     - H2N slot table
     - 256
     - 0.000
     - 4 of 64 (B)
     - Written one slot at a time by configuration
   * - ``head``, ``tail``, ``release_slot``
     - channel units
     - 512 each
     - 0.003, 0.20
     - 8 of 64 each (B)
     - One channel written at a time, eight channels a gate
   * - ``enabled``, ``arming``
     - channel units
     - 64 each
     - 0.000 to 0.001
     - 1 each (B)
     - Load on configuration and arming
   * - ``entry_addr``, ``entry_slot``
     - tracker
     - 1,680
     - 0.010, 0.41
     - 20 of 84 (B)
     - Written at allocation only, two entries a gate
   * - ``queue_slot``, ``queue_tag``
     - tracker
     - 256
     - 0.013, 0.20
     - 4 of 64 (B)
     - Written at the queue's tail
   * - Configuration and ``armed_channels``
     - core registers
     - 128
     - 0.000 to 0.002
     - 2 (B)
     - Load on register writes and arming
   * - ``older_bit``, ``entry_state``, ``entry_held_tag``
     - tracker
     - 1,260
     - 0.00 to 0.03, up to 0.69
     - none
     - Snoops and responses write them, so a gate would seldom close
   * - ``rx_buffer``, ``skid_message``, ``nic_tx_data``
     - NIC port
     - 2,067
     - 0.00 to 0.20
     - none
     - Gated in trial 2 of run gating-1, where the NIC's port registers
       moved apart in clock arrival, input hold took 1,456 more buffers than
       in trial 1, and the layout had more cells than release 1.1
   * - ``rx_data_q``, ``dat_data``, ``snoop_addr``
     - NIC and link ports
     - 1,058
     - 0.20 to 0.41
     - none
     - Plain flops that take input pins, whose only enable would be a pin
   * - ``ready``, ``pick_channel``, ``pending``, ``full``, ``pick_mask``
     - channel units
     - 320
     - 0.00 to 0.37
     - none
     - Busy, or loaded under the pick
   * - AHB fabric registers
     - fabric registers
     - 91
     - under 0.01
     - none
     - Under 32 flops a register, and their loads follow the AHB pins

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk``, ``hclk``
   * - ``shift``
     - 1
     - free
     - ``shift_clk0`` to ``shift_clk3``

Capture has ``scan_mode`` and ``scan_en`` low and uses the core clock root, so
it is timed in ``func``. The tester changes both only while every clock is
stopped. The corners are SS (0.63 V, 100 C, maximum RC) and FF (minimum RC)
for timing, and TT for power and IR drop.

Scan and shift groups
---------------------

Scan stitches every flop. The scan stage of the flow swaps every flop for a
scan flop after the floorplan, and after global placement it places each
clock unit (a clock-gate branch, an ungated flop or a macro) in one of four
shift groups, inserts the groups' clock multiplexers and stitches the chains
by location. A register gate and its flops form one unit, so a gate never
feeds two groups. The groups are sectors around the notch's inside corner, taken
in order from the west arm through the elbow to the south arm and cut so that
they hold equal flop counts. Each unit's clock is taken through its group's
multiplexer (``clk`` or ``hclk`` when ``scan_mode`` is 0, ``shift_clkN`` when
it is 1). Each shift edge therefore toggles about a quarter of the flops, and
the chip's shift current does not peak on one edge.

Each group holds eight chains, 32 in all, and their lengths must lie within 5%
of each other. A chain never leaves its group and never ends on the first stage
of a synchronizer. The scan chain description lists every chain with its flops
in shift order and their inversions. ``scan_out`` is tied low in the RTL, and
in the stitched netlist it is driven by the last flop of each chain.

Within a group a shift path sees one clock. A path between two groups
launches and captures on edges at least 2.5 ns apart, a quarter period, so its
setup and hold margins are that offset less the skew between the two groups'
trees and the 8 ps of hold uncertainty at FF. ``scan_en`` reaches every group,
so in shift it is constrained against each group's own clock. Between two
different shift clocks its setup is bounded by a whole shift period instead of
the quarter period between their edges, and its hold is not checked, because
the tester changes it only while the clocks are stopped.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Scan flops
     - 22,389 in 32 chains (run record-1)
   * - Longest and shortest chain
     - 703 and 696 flops (run record-1)
   * - Clock units
     - 166 register gate branches, 14 SRAM gates and 7,919 ungated flops
       (run record-1)

Core reset alone
----------------

``rst_n`` may be asserted at any time. The reset synchronizer takes the core
domain into reset at the first ``clk`` edge that samples ``rst_n`` low and
releases it two edges after ``rst_n`` rises. Every register has a synchronous
reset, because the ASAP7 scan flops have no asynchronous one, so ``clk`` must
run during the reset.
The reset clears the tracker, every slot state (``IDLE`` or ``FREE``), every
pointer, queue, counter and core-side register, and then a 64-cycle sweep
writes zero into every channel table entry of both directions.

Until the sweep has ended, no link credit is returned and every link input is
ignored, ``nic_rx_ready`` and ``nic_tx_valid`` are low, and an AHB access to a
core register gets an ERROR response. The core-ready level then rises, the
engine returns its initial receive credits one a cycle on each channel, and
``STATUS.core_ready`` reads 1 a few ``hclk`` cycles later.

The engine forgets every line that it owned and every request that it had
issued, and it cannot tell an old tag from a new one. The system must
therefore settle the following on ``rst_n``, before link traffic to the engine
restarts:

* The host discards every request of the engine that is still outstanding, so
  that no ``GO``, ``Retry`` or data beat with an old tag arrives after the
  reset.
* The host takes back ownership of every window line, and it treats every
  snoop that it sent the engine before the reset and has not seen answered as
  answered, because the engine will never answer it.
* The link partner resets its link layer and returns transmit credits only
  after it has seen the engine's first receive credit.
* The NIC cluster clears its N2H credits.

Without the first rule a response to an old request could complete a new
request that reuses its tag, with the wrong line's data. The testbench run
``test=core_reset`` resets the engine in mid-traffic with requests held at the
home, and checks that the host model's reconciliation lets traffic resume.
After the reset you set the windows and enable the channels again, and the H2N
producers wait for the armed bits as after power-up. The fabric side keeps
running through a core reset.

Fabric reset alone
------------------

``ahb_hresetn`` is synchronous to ``hclk`` and resets only
``acton_regs_fabric`` and the interrupt synchronizer. A transfer in progress
is dropped. A core register write whose request the core side has already
seen is applied there, and its acknowledge is discarded. The fabric side
leaves reset waiting until the acknowledge has been low for six ``hclk``
cycles, so a stale acknowledge can never end the next access. The core keeps
running, and its channels, traffic, counters and interrupt status are
unchanged. ``ahb_irq`` is low during the reset and follows the core's status
again two ``hclk`` edges after it.


Floorplan
=========

Outline
-------

The outline is an L. The doorbell block of the NIC cluster takes a notch of a
quarter of the bounding box at its northeast corner. The notch carries a hard
placement blockage, routing obstructions on every layer, no rows and no pins.
Every row at the notch's height ends at its west edge, and so does the row
just below it, whose upper rail would otherwise touch the obstructions.

The outline follows from 52% utilization at RTL freeze, counted over the L
with the macros included. The fourteen macros take 13,566 um².

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Macro
     - Count
     - Size, um
     - Area each, um²
     - Area, um²
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - 1,404
     - 11,236
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.00
     - 702
     - 1,404
   * - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.00
     - 375
     - 750
   * - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.00
     - 88
     - 176

The first estimate of 7,000 um² of standard cells (50,000 cells) would have
given an L of (13,566 + 7,000) / 0.52 = 39,550 um² in a 230 um square.
Trial synthesis gave about 16,200 um² of standard cells instead, so the L
needs (13,566 + 16,200) / 0.52 = 57,200 um², three quarters of a square 276 um
on a side. The floorplan holds a 280 um square with the notch from (140, 140)
um and a core margin of 1.08 um. Its L core is 57,896 um², and the notch
corner is snapped to the row and site grid. The utilization is judged on the
synthesized netlist within 2 points of 52%, and the synthesized area at RTL
freeze decides the final outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard-cell area at RTL freeze
     - 16,377 um² after the scan swap, with 249 um² of taps (run full-2,
       commit e94fd7f)
   * - Utilization over the L at RTL freeze
     - 52.1% (30,192 of 57,896 um²), 58.3% routed (run full-2)
   * - Bounding box at RTL freeze
     - 280.0 x 280.0 um, notch from (140.0, 140.0) um (run full-2)

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West arm, north of the elbow
     - H2N bank, the link receive registers in the strip between the bank and
       the west edge, H2N encode
   * - South arm, east of the elbow
     - N2H bank, the NIC receive registers in the strip below it, N2H encode
   * - Elbow (southwest quarter)
     - Read capture and decode of both banks, link transmit, NIC transmit,
       tracker, slot tables, channel units, and the record and channel table
       macros at the inside corner
   * - North strip of the west arm
     - AHB registers, reset synchronizers, scan and clock entry

Macro placement
---------------

The kit macros have every pin on one vertical edge on M4. They stand upright
in R0 (pins west) or MY (pins east) and are never turned by 90 degrees. In
each bank the four 256x128 macros and the 256x64 macro stand in one row,
orientations alternating R0, MY, R0, MY, R0. Two macros whose backs face
stand 1 um apart, and two pin edges that face share a 12 um channel for the
write drivers, read capture registers and hold buffers. The first R0 macro of
the H2N bank faces the link receive strip at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Bank
     - Lower left corner
     - Extent
   * - H2N, in the west arm
     - (27, 142) um, 2 um above the notch's south edge
     - 109.6 um by 84 um
   * - N2H, in the south arm
     - (153, 54) um, its top 2 um below that edge
     - 109.6 um by 84 um

The slot record and channel table macros stand in R0 in the elbow at the
notch's inside corner. The N2H record stands 2 um below and 2 um west of the
corner, the H2N record 12 um further west, and each channel table 4 um below
its record. Their pins face west, toward the tracker and slot logic, while
the 512-bit buses pass over them on M5 to M7.

A 1 um halo surrounds every macro. A 4 um band in front of every pin edge is
held to 50% density, because every input pin needs room for about five hold
buffers at both corners. A 54 um by 60 um region at the notch's inside corner
is held to 35% density, because the four 512-bit paths (link receive to the
H2N bank, NIC receive to the N2H bank, and both banks' reads to the elbow)
meet there. A 512-bit bus needs 25 um of M5 at minimum pitch.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 26 12 16 16

   * - Interface
     - Edge
     - Pins
     - Layer
     - Pitch available
   * - Link receive (``lnk_rx_*``)
     - West, north half
     - 581
     - M4
     - 0.241 um
   * - Link transmit (``lnk_tx_*``)
     - West, south half
     - 581
     - M4
     - 0.241 um
   * - NIC H2N out (``nic_tx_*``)
     - South, west half
     - 521
     - M5
     - 0.269 um
   * - NIC N2H in (``nic_rx_*``)
     - South, east half
     - 527
     - M5
     - 0.266 um
   * - AHB, clocks, reset and scan
     - North, west of the notch
     - 169
     - M5
     - 0.82 um

Each half edge is 140 um long. The densest needs a pin every 0.241 um, one in
five M4 tracks at the 0.048 um pitch. Pins keep 2 um from each corner and stay
off the notch's edges.


Power grid and IR drop
======================

Signals route on M1 to M7, and M8 and M9 carry only power. The bumps stand on
one shared 50 um grid, with VDD and VSS alternating along both axes, as the
requirement's 50 um pitch allows. Each rail's bumps therefore stand 71 um
apart on the diagonal and 100 um apart along a row or column. The grid starts
at (15, 15) um, so its rows and columns lie 25 um either side of the notch's
edges, and a site is kept when its 16 um pad lies inside the core and clear
of the notch. Of the 36 sites of the bounding box, 9 fall on the notch, so
the L has 27 bumps, 13 for VDD and 14 for VSS.

M8 and M9 each carry VDD and VSS straps 1.6 um wide, in pairs on a 10 um
pitch, aligned to the bump grid so that every pad covers two straps of its
own rail on each layer. Straps on M7 (21.6 um pitch), M6 and M5 (5.4 um
pitch) reach the M1 and M2 rails, and the macros' M4 supply pins connect
through M5. The sign-off feed points (``power.sources``) are written from the
bump list of the power grid stage. Each bump is fed at four points, 4 um
apart, on each of the two M9 straps of its own rail under its pad, which gives
216 feed points for the 27 bumps.

The requirement allows 3% static drop per rail at 1.25 times the power of the
full-rate two-way stream, and in shift at 1.25 times the power of shifting
random data through all four groups. Static drop is linear in current, so at
the power that sign-off measures the limit is 3% / 1.25 = 2.4% per rail,
16.8 mV at the TT supply of 0.70 V.

The functional case adds 4, 2.5, 1.5 and 0.6 mW for each 256x128, 256x64,
256x34 and 64x28 macro, 41.2 mW for all fourteen, or 59 mA at 0.70 V, about
4.5 mA a VDD bump before the standard cells. The shift case adds 0.05 mW a
macro. Sign-off adds the limits' figure for each macro to that macro's own
Liberty power at the workload. In the functional case each figure is therefore
the required power less the Liberty share that run full-2 measured (2.726,
1.236, 0.258 and 0.330 mW for the four sizes), so that each macro counts at its
required 4, 2.5, 1.5 or 0.6 mW, within a few percent that follow its own
activity. In shift the macro clock gates stay shut, and the limits give no
figure, because each macro's Liberty leakage alone, 0.129 mW, already exceeds
the 0.05 mW required. Sign-off then counts that Liberty power alone, 0.129 to
0.131 mW for each macro and 1.82 mW for all fourteen, against 0.70 mW
required (run record-1), so the shift analysis counts 1.12 mW more SRAM power
than specified and its drop is an upper bound.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Functional
     - Shift
   * - Total power
     - 71.15 mW (run record-1)
     - 18.21 mW (run record-1)
   * - SRAM power counted
     - 41.03 mW (run record-1)
     - 1.82 mW (run record-1)
   * - Worst static drop, VDD
     - 1.39% (run release-4)
     - 0.26% (run release-4)
   * - Worst static drop, VSS
     - 1.05% (run release-4)
     - 0.28% (run release-4)

Power by group and unit
-----------------------

The clock gates of release 1.2 (Clock gating) took the functional power at TT
from 89.82 mW to 70.05 mW on the same workload, against a target of at most
80.0 mW. Release 1.3 counts 71.15 mW (run record-1), with a larger clock
tree and more hold buffers in its layout. The groups are sign-off's own
figures. Sequential power is that of
the flops, clock power that of the clock tree and its gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.1 (run release-2)
     - Release 1.2 (run signoff-6)
   * - Total
     - 89.82 mW
     - 70.05 mW
   * - SRAMs
     - 41.29 mW
     - 41.10 mW
   * - Sequential
     - 27.64 mW
     - 13.00 mW
   * - Clock tree and gates
     - 11.26 mW
     - 6.82 mW
   * - Combinational
     - 9.63 mW
     - 9.12 mW
   * - Leakage, within the groups above
     - 1.88 mW
     - 1.89 mW

The logic power by unit comes from sign-off's power table of every instance,
summed by ``flow/power_by_unit.py``. Flops and gates carry their unit in
their names, and each unnamed logic cell is given the unit of its nearest
named load. Clock tree buffers are counted apart, and the SRAMs are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Release 1.1 (run release-2)
     - Release 1.2 (run signoff-6)
   * - ``u_store_h2n``
     - 4.20 mW
     - 1.98 mW
   * - ``u_store_n2h``
     - 4.32 mW
     - 2.13 mW
   * - ``u_link``
     - 5.03 mW
     - 2.90 mW
   * - ``u_nic``
     - 4.36 mW
     - 4.23 mW
   * - ``u_tracker``
     - 5.60 mW
     - 3.56 mW
   * - ``u_slots_h2n``
     - 2.45 mW
     - 1.09 mW
   * - ``u_slots_n2h``
     - 3.85 mW
     - 0.90 mW
   * - ``u_chan_h2n``
     - 1.99 mW
     - 1.26 mW
   * - ``u_chan_n2h``
     - 2.49 mW
     - 1.28 mW
   * - ``u_regs``
     - 0.54 mW
     - 0.39 mW
   * - Clock tree buffers
     - 11.17 mW
     - 6.45 mW
   * - Port buffers and unplaced logic
     - 2.52 mW
     - 2.77 mW
   * - All logic
     - 48.52 mW
     - 28.94 mW

The tables themselves are in ``runs/signoff-6/``, and that of release 1.3 is
in ``runs/record-1/``. The NIC port and the
tracker's snoop-written fields stay ungated, and they now take the largest
share of the flops' power.


Timing budgets
==============

Every port is registered at the edge with no logic between the pin and the
flop, with two exceptions. ``nic_tx_ready`` enables the NIC port's output
register and skid buffer directly, which is a gate and a fan-out of about
1,040 flops (520 in each) within the 470 ps left. The AHB address-phase inputs pass through
the register decode before their first flop, because AHB-Lite needs the wait
state in the first data-phase cycle, and the 1.325 ns left covers it. The
budgets are counted from the mean clock arrival at the port registers, so the
clock tree's insertion delay does not take from them.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - Ports
     - Clock
     - External delay
     - Uncertainty
     - Left for the path between pin and flop
   * - ``lnk_*``
     - ``clk``
     - 400 ps
     - 30 ps
     - 570 ps
   * - ``nic_*``
     - ``clk``
     - 500 ps
     - 30 ps
     - 470 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.1 ns
     - 75 ps
     - 1.325 ns
   * - ``scan_*`` in shift
     - each ``shift_clkN``
     - 5 ns
     - 30 ps
     - 4.97 ns

The minimum external delay is zero, so the hold uncertainty of 8 ps and any
skew at the port registers must be covered by the path itself. ``rst_n`` is
bounded to 1 ns into its synchronizer instead of being timed to a clock.

A register gate's enable is captured at the gate's clock pin, ahead of the
edge at its flops by the gate and the subtree below it, so its setup slack is
reported apart from the data paths after placement, global route, routing
and the final stage (``build/pnr/reports/*_clock_gates.rpt``). On the layout
of release 1.3 the worst enable slack at SS is +223.8 ps after placement,
at a slot-state gate of the N2H slot table, and after global route and
routing it is +87.2 ps and +126.8 ps, at an entry gate of the H2N slot store
(run record-1).

The SS timing after placement, with scan flops, clock gates, 5% OCV and
uncertainty, is brought within 5% of the period in the RTL before the first
full pass. The paths to watch are the decode behind the macro read, the
tracker match and pick, the 256:1 slot-state select, and the two 512-bit
crossings of the elbow. At most 28% of cells are SLVT, and LVT is
unrestricted.


Protocol models
===============

Two Murphi models check the protocol, and ``make model`` runs them, each run
limited to five minutes. Both check ownership, data, order and deadlock, and
treat any message that a state does not expect as an error. *Protocol models*
describes them, their properties and the traces of their counterexamples.

The message model follows the messages between the host home, one producer,
one consumer and the engine. Its main run has an H2N ring of two slots, an N2H
ring of one slot and two tracker entries, so three lines share two entries,
and it covers arming, hand-off, one overrun, ``Retry``, the held snoop, channel
disable with ``Evict``, N2H read-out and one core reset. It has one link
request credit, the smallest count at which a forwarding snoop's held credit
and a new request collide, and a snoop answered ``RspIFwdM`` keeps its credit
until its line has left.

The pipeline model follows the RTL cycle by cycle, with the register stages
listed under Register stages: the snoop pipeline and request issue, the
slot-state registers and record ports, both slot stores with their write
queues, the H2N delivery with its write-queue condition, the N2H intake,
read-out and release, and the registers of the NIC and link ports. It holds
only the stalls, forwarding and bypasses stated above. It also checks the
store assertions of the RTL: an H2N delivery's store read is never held, N2H
store writes are spaced, and no N2H slot is written while its read-out's
store read is presented.

Each rule that the reviews added is a constant of the models. A run with the
earlier rule must find the counterexample of that review case, which shows
that the models reach the case and that the rule is what prevents it. The
run ``pipeline-held-delivery-plan`` drops the delivery's write-queue
condition and ends with the NIC receiving a newer message, the case of
``test=held_delivery``.

*Protocol models* lists every run with its size, states, time and result, and
what each model leaves out. The sizes are the smallest at which requests
collide, so the testbench covers what the models leave out, above all more
than one channel a direction, poison and ECC, two overruns back to back, and
the read-out with the RTL's two-entry write queue and four-line transmit
buffer, which ``make proof-readout`` proves.
