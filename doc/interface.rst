===================
ACTON-MCE interface
===================

``acton_mce`` has four interfaces: the coherent link on the west edge, the
message port to the NIC cluster on the south edge, an AHB-Lite subordinate on
the fabric clock and the clock, reset and scan ports on the north edge. Every
output comes straight from a flop. Every input is registered at the port with
no logic ahead of the flop, except ``nic_tx_ready`` and the AHB address-phase
inputs, which reach their flops through a little logic. A valid/ready transfer
takes place when both are high at a rising edge. The behaviour behind the ports
is specified in *ACTON-MCE specification*.

The top has one parameter, ``TRACKER_ENTRIES`` (16 to 48, default 40), which
sets the number of tracker entries and so the range of request tags.


Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. The core enters reset at the first ``clk``
       edge that samples ``rst_n`` low, and leaves it through a two-stage
       synchronizer two edges after ``rst_n`` rises. Hold ``rst_n`` low for
       at least two ``clk`` periods with ``clk`` running, because a shorter
       pulse can reset the core only in part.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous
   * - ``shift_clk0`` to ``shift_clk3``
     - in
     - 1 each
     -
     - Scan shift clocks of the four groups, connected by the scan stage
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 selects the shift clocks, connected by the scan stage
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable, also the test enable of every clock gate, and holds
       every macro's chip enable low
   * - ``scan_in``
     - in
     - 32
     - ``shift_clkN``
     - Chain inputs, connected by the scan stage
   * - ``scan_out``
     - out
     - 32
     - ``shift_clkN``
     - Chain outputs, tied low in the RTL

Link receive
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_rx_req_valid``
     - in
     - 1
     - ``clk``
     - Request from the host (``SnpInv``)
   * - ``lnk_rx_req_opcode``
     - in
     - 2
     - ``clk``
     - Request code
   * - ``lnk_rx_req_addr``
     - in
     - 34
     - ``clk``
     - Line address
   * - ``lnk_rx_req_tag``
     - in
     - 8
     - ``clk``
     - Host tag, echoed in the response and its data
   * - ``lnk_rx_rsp_valid``
     - in
     - 1
     - ``clk``
     - Response from the host (``GO``, ``Retry``)
   * - ``lnk_rx_rsp_opcode``
     - in
     - 2
     - ``clk``
     - Response code
   * - ``lnk_rx_rsp_tag``
     - in
     - 8
     - ``clk``
     - Engine tag of the request answered
   * - ``lnk_rx_dat_valid``
     - in
     - 1
     - ``clk``
     - Data beat of a ``RdOwn``
   * - ``lnk_rx_dat_tag``
     - in
     - 8
     - ``clk``
     - Engine tag of the request
   * - ``lnk_rx_dat_data``
     - in
     - 512
     - ``clk``
     - Line
   * - ``lnk_rx_dat_poison``
     - in
     - 1
     - ``clk``
     - Line is poisoned
   * - ``lnk_rx_req_credit``
     - out
     - 1
     - ``clk``
     - One request credit returned
   * - ``lnk_rx_rsp_credit``
     - out
     - 1
     - ``clk``
     - One response credit returned
   * - ``lnk_rx_dat_credit``
     - out
     - 1
     - ``clk``
     - One data credit returned

Link transmit
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk_tx_req_valid``
     - out
     - 1
     - ``clk``
     - Request from the engine (``RdOwn``, ``ItoM``, ``Evict``)
   * - ``lnk_tx_req_opcode``
     - out
     - 2
     - ``clk``
     - Request code
   * - ``lnk_tx_req_addr``
     - out
     - 34
     - ``clk``
     - Line address
   * - ``lnk_tx_req_tag``
     - out
     - 8
     - ``clk``
     - Engine tag, the tracker entry index (0 to ``TRACKER_ENTRIES`` - 1)
   * - ``lnk_tx_rsp_valid``
     - out
     - 1
     - ``clk``
     - Snoop response (``RspI``, ``RspIFwdM``)
   * - ``lnk_tx_rsp_opcode``
     - out
     - 2
     - ``clk``
     - Response code
   * - ``lnk_tx_rsp_tag``
     - out
     - 8
     - ``clk``
     - Tag of the snoop answered
   * - ``lnk_tx_dat_valid``
     - out
     - 1
     - ``clk``
     - Data beat of an ``RspIFwdM``
   * - ``lnk_tx_dat_tag``
     - out
     - 8
     - ``clk``
     - Tag of the snoop
   * - ``lnk_tx_dat_data``
     - out
     - 512
     - ``clk``
     - Line
   * - ``lnk_tx_dat_poison``
     - out
     - 1
     - ``clk``
     - The read of the line found an uncorrectable ECC error
   * - ``lnk_tx_req_credit``
     - in
     - 1
     - ``clk``
     - One transmit request credit returned by the partner
   * - ``lnk_tx_rsp_credit``
     - in
     - 1
     - ``clk``
     - One transmit response credit
   * - ``lnk_tx_dat_credit``
     - in
     - 1
     - ``clk``
     - One transmit data credit

NIC port
--------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``nic_tx_valid``
     - out
     - 1
     - ``clk``
     - H2N message valid
   * - ``nic_tx_ready``
     - in
     - 1
     - ``clk``
     - NIC takes the message
   * - ``nic_tx_channel``
     - out
     - 6
     - ``clk``
     - H2N channel of the message
   * - ``nic_tx_data``
     - out
     - 512
     - ``clk``
     - Message
   * - ``nic_tx_poison``
     - out
     - 1
     - ``clk``
     - Message is poisoned (by the link or by an uncorrectable ECC error)
   * - ``nic_rx_valid``
     - in
     - 1
     - ``clk``
     - N2H message valid
   * - ``nic_rx_ready``
     - out
     - 1
     - ``clk``
     - Engine takes the message
   * - ``nic_rx_channel``
     - in
     - 6
     - ``clk``
     - N2H channel of the message
   * - ``nic_rx_data``
     - in
     - 512
     - ``clk``
     - Message
   * - ``nic_rx_credit_valid``
     - out
     - 1
     - ``clk``
     - One N2H credit returned
   * - ``nic_rx_credit_channel``
     - out
     - 6
     - ``clk``
     - Channel of the returned credit

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Subordinate select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only 2 (32 bits) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - Ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - Ignored
   * - ``ahb_hmastlock``
     - in
     - 1
     - ``hclk``
     - Ignored
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Previous transfer has ended
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - Level interrupt


Link messages
=============

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Channel
     - Code
     - Message
   * - ``lnk_rx_req``
     - 0
     - ``SnpInv``, give up the line. Codes 1 to 3 are protocol errors and are
       answered ``RspI``.
   * - ``lnk_rx_rsp``
     - 0
     - ``GO``, ownership granted. For a ``RdOwn`` one data beat with the same
       tag comes in the same cycle or later.
   * - ``lnk_rx_rsp``
     - 1
     - ``Retry``, request refused and no data will come. Codes 2 and 3 are
       protocol errors and are dropped.
   * - ``lnk_tx_req``
     - 0
     - ``RdOwn``, ownership with data
   * - ``lnk_tx_req``
     - 1
     - ``ItoM``, ownership without data
   * - ``lnk_tx_req``
     - 2
     - ``Evict``, give up a clean line, answered ``GO`` without data
   * - ``lnk_tx_rsp``
     - 0
     - ``RspI``, line given up, no data
   * - ``lnk_tx_rsp``
     - 1
     - ``RspIFwdM``, line given up, one data beat with the snoop's tag goes
       on ``lnk_tx_dat``, before or after the response, because each channel
       waits only for its own credits

The engine never sends ``lnk_tx_req`` code 3 or ``lnk_tx_rsp`` codes 2 and 3.
``GO`` must come in the same cycle as its data beat or before it, never after
it. The host must deliver the response to a request no later than any later
request for the same line, and it must serve the requests for one line in the
order in which they reach it. It must send no response for a line while a
snoop of that line waits for the engine's answer. It must answer an ``Evict``
with ``GO`` even when it has already taken the line back with a snoop.

The engine orders the responses by the edge at which it samples them. A
``GO`` or ``Retry`` sampled at the same edge as a snoop of the same line, or
earlier, is ordered before the snoop, and one sampled at a later edge is
ordered after it. A data beat belongs to its ``GO``, so data that completes an
entry whose ``GO`` came before the snoop is applied ahead of the snoop.

A snoop address hits direction ``d`` when ``addr[33:8]`` equals
``WINDOW_BASE[d][33:8]``, and the slot is ``addr[7:0]``. Every snoop receives
exactly one response. One that hits neither window is answered ``RspI``.


Link credits
============

Each of the six link channels uses credits. A credit is one cycle of the
credit signal high, and a sender may send one message per credit held. The
engine holds no transmit credits after reset.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Receive channel
     - Initial credits
     - Returned
   * - ``lnk_rx_req``
     - 8
     - The cycle after the snoop's response leaves on ``lnk_tx_rsp``, and
       for ``RspIFwdM`` after its data beat has left too
   * - ``lnk_rx_rsp``
     - 8
     - The cycle after the response is taken
   * - ``lnk_rx_dat``
     - 4
     - The cycle after the beat is taken

A credit is in its output register one edge after its cause: at E1 for a
response or data beat that the port samples at E0, and one edge after the
snoop's response (or beat) is in its output register. Credits that fall due
in one cycle return one a cycle.

After ``rst_n`` is released and the 64-cycle sweep is done, the engine
returns its initial credits one a cycle on each channel. The link partner
must return transmit credits only after it has seen the engine's first
receive credit, because the engine ignores transmit credits and every link
input until then. It counts up to 63 transmit credits a channel. A credit for
a dropped message (a protocol error) is still returned.

A request leaves on ``lnk_tx_req`` only while a transmit request credit is
held, a snoop response on ``lnk_tx_rsp`` only while a response credit is
held, and a data beat on ``lnk_tx_dat`` only while a data credit is held.
A transmit credit that the port samples at E0 is held from E1, so the message
that it allows can be in the output register at E2.
Snoop responses never hold up the snoop pipeline, because the engine has room
for as many waiting responses as it gives request credits. Waiting responses
leave in the order of their decisions. The data beats of ``RspIFwdM``
responses leave in the order in which their slots are read, which is the
order of the responses.

A partner that sends snoops as fast as its credits allow never has more than
eight responses or eight lines waiting, because a snoop answered ``RspIFwdM``
keeps its request credit until both its response and its data beat have left.


NIC port rules
==============

Once ``nic_tx_valid`` is high it stays high, with ``nic_tx_channel``,
``nic_tx_data`` and ``nic_tx_poison`` held, until the NIC takes the message.
H2N messages of one channel leave in ring order, and channels that are ready
at the same time are served in round-robin order. A message leaves its slot,
which is then armed again, when its delivery takes the slot record read, a few
cycles before the line reaches ``nic_tx``. The port's output register and skid
buffer can hold two such messages before the ``nic_tx`` handshake, so a
producer write to a slot whose message waits there is not an overrun.

The NIC may raise ``nic_rx_valid`` for a channel only while it holds a credit
for it, and uses one credit per message. ``nic_rx_ready`` is a register, and
the NIC must hold the message while valid is high and ready is low. Behind
the port a two-entry buffer feeds the intake, which takes one message at most
every two cycles, so ready can be low for a few cycles after a transfer.

The engine returns one credit a cycle at most on ``nic_rx_credit_valid``.
When you enable an N2H channel, the engine returns credits for the channel's
whole ring before the configuration write completes, and then one for each
slot that its release pointer passes, in ring order. The NIC must clear its
N2H credits on ``rst_n``, stop sending on a channel before you disable it and
discard that channel's credits.

A message for a disabled channel, or one that finds no free slot at its
channel's tail, is taken, dropped and counted as a protocol error.


Registers
=========

Registers are 32 bits wide and accessed only with 32-bit transfers at aligned
addresses. A NONSEQ or SEQ transfer starts an access, and IDLE and BUSY are
ignored. Any other size, an unaligned address or an unmapped offset gets the
two-cycle ERROR response. Writes to read-only registers are ignored and end
OKAY. The two fabric registers answer without wait states. A core register
access crosses into the core domain and back, and ``ahb_hreadyout`` is low
until it ends. That takes several ``hclk`` cycles (about six to ten,
depending on the phase of the two clocks and on the previous access), and
the number is not fixed. A ``CHAN_CONFIG`` write that enables or disables
a ring takes longer, up to about a thousand ``clk`` cycles for a ring of 256
slots. While ``STATUS.core_ready`` is 0 (the core in reset or sweeping its
channel tables), a core register access gets ERROR without reaching the
core. ``ahb_hrdata`` keeps its last read value after a write or an
ERROR.

.. list-table::
   :header-rows: 1
   :widths: 9 19 9 8 13 42

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4D434501
     - Block identifier
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - 0x00000000
     - Bit 0 ``core_ready``
   * - 0x010
     - ``H2N_BASE_LO``
     - core
     - RW
     - 0x00000000
     - ``WINDOW_BASE[31:8]`` in bits 31:8, bits 7:0 read 0
   * - 0x014
     - ``H2N_BASE_HI``
     - core
     - RW
     - 0x00000000
     - ``WINDOW_BASE[33:32]`` in bits 1:0
   * - 0x018
     - ``N2H_BASE_LO``
     - core
     - RW
     - 0x00000000
     - As ``H2N_BASE_LO``
   * - 0x01C
     - ``N2H_BASE_HI``
     - core
     - RW
     - 0x00000000
     - As ``H2N_BASE_HI``
   * - 0x020
     - ``CHAN_SELECT``
     - core
     - RW
     - 0x00000000
     - Bits 5:0 channel, bit 8 direction (0 H2N, 1 N2H)
   * - 0x024
     - ``CHAN_CONFIG``
     - core
     - RW
     - 0x00000000
     - Write: bits 7:0 ring base, 15:8 ring size less one, 16 enable. Read:
       the selected channel table entry
   * - 0x030
     - ``IRQ_STATUS``
     - core
     - W1C
     - 0x00000000
     - Bit 0 armed, 1 protocol error, 2 overrun, 3 ECC corrected, 4 ECC
       uncorrectable
   * - 0x034
     - ``IRQ_ENABLE``
     - core
     - RW
     - 0x00000000
     - Same bits as ``IRQ_STATUS``
   * - 0x038
     - ``ARMED_LO``
     - core
     - W1C
     - 0x00000000
     - H2N channels 31:0 whose ring has become armed, cleared only by
       writing 1. An enable leaves the bit as it was.
   * - 0x03C
     - ``ARMED_HI``
     - core
     - W1C
     - 0x00000000
     - H2N channels 63:32, cleared only by writing 1. An enable leaves the
       bit as it was.
   * - 0x040
     - ``ERR_PROTOCOL``
     - core
     - RO
     - 0x00000000
     - Protocol errors in bits 15:0, saturating
   * - 0x044
     - ``ERR_OVERRUN``
     - core
     - RO
     - 0x00000000
     - Overruns in bits 15:0, saturating
   * - 0x048
     - ``ECC_CORRECTED``
     - core
     - RO
     - 0x00000000
     - Bits 15:0 H2N, 31:16 N2H, saturating
   * - 0x04C
     - ``ECC_UNCORRECTABLE``
     - core
     - RO
     - 0x00000000
     - Bits 15:0 H2N, 31:16 N2H, saturating
   * - 0x050
     - ``ECC_INJECT``
     - core
     - RW
     - 0x00000000
     - Bits 8:0 line bit, 9 double, 10 direction (0 H2N, 1 N2H), 31 armed
   * - 0x060
     - ``RECORD_H2N``
     - core
     - RO
     - 0x00000000
     - Bits 31:0 of the slot record of the last H2N delivery
   * - 0x064
     - ``RECORD_N2H``
     - core
     - RO
     - 0x00000000
     - Bits 31:0 of the slot record of the last N2H line read out for a
       consumer
   * - 0x068
     - ``RECORD_HI``
     - core
     - RO
     - 0x00000000
     - Bits 1:0 H2N record bits 33:32, bits 9:8 N2H record bits 33:32

Unlisted bits read 0 and ignore writes.

Channel configuration
---------------------

``CHAN_CONFIG`` reads and writes the channel that ``CHAN_SELECT`` names. A
read returns the channel table entry, and a write uses bits 16:0 only. After
a core reset every entry reads zero.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``base``
     - First slot of the ring
   * - 15:8
     - ``size_m1``
     - Ring size less one (1 to 256 slots)
   * - 16
     - ``enable``
     - Channel enabled
   * - 17
     - ``armed``
     - Every slot of the H2N ring is armed
   * - 25:18
     - ``overrun_count``
     - Overruns of the H2N channel since it was enabled, saturating at 255.
       The count follows ``ERR_OVERRUN`` within about 70 cycles. An overrun
       that finds four waiting to be added, the one being scanned included,
       is not added.
   * - 27:26
     -
     - Read 0

A write ends once the table entry is written and every slot of the ring has
its new state, and for an N2H enable once the ring's credits have been
returned. An enable gets ERROR, and changes nothing, when the channel is
already enabled, when the ring would pass slot 255, when it overlaps an
enabled ring of the same direction, or when a slot of the ring is still in
use. A disable gets ERROR when an H2N slot of the enabled ring is neither
``ARMED`` nor ``IDLE``, or an N2H slot is not ``FREE``. *ACTON-MCE
specification*, section Channel configuration, gives the effect of each
write.

Interrupt
---------

An event sets its ``IRQ_STATUS`` bit, and you clear it by writing 1. An event
in the cycle of the clear wins. ``ahb_irq`` is the OR over the bits set in
both ``IRQ_STATUS`` and ``IRQ_ENABLE``, registered in ``clk`` and passed into
``hclk`` through a synchronizer, so it follows a change of ``IRQ_STATUS`` or
``IRQ_ENABLE`` at the second ``hclk`` edge after the next ``clk`` edge, or at
the third, depending on the phase of the clocks.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Event
     - Set when
   * - 0
     - Armed
     - An H2N ring becomes armed (its ``ARMED_LO`` or ``ARMED_HI`` bit is
       set with it)
   * - 1
     - Protocol error
     - ``ERR_PROTOCOL`` counts
   * - 2
     - Overrun
     - A snoop finds an H2N slot full (``ERR_OVERRUN`` counts)
   * - 3
     - ECC corrected
     - ``ECC_CORRECTED`` counts in either direction
   * - 4
     - ECC uncorrectable
     - ``ECC_UNCORRECTABLE`` counts in either direction

ECC injection
-------------

Because the testbench cannot reach inside the design, ``ECC_INJECT`` corrupts
a stored line on purpose. Write the bit number, the double flag and the
direction with bit 31 set. The next line written into that direction's slot
store (an H2N hand-off or an N2H message, never arming data) has the chosen
data bit flipped after encoding, and with bit 9 set also bit ``bit ^ 1`` of
the same 64-bit word, which makes the error uncorrectable. Bit 31 clears when
the flip has been applied, and a read returns the fields as written. A write
with bit 31 clear cancels an injection that has not been applied.

Slot record
-----------

Every hand-off (H2N) and publication (N2H) writes a 34-bit record for its
slot. An H2N record takes its channel and its overrun flag when the message
is delivered, and ``RECORD_H2N`` shows it after that delivery.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``sequence``
     - Number of the hand-off or publication in its direction, from 0 after
       a core reset, wrapping. Arming requests are not counted.
   * - 23:16
     - ``tag``
     - Link tag of the request that completed it
   * - 29:24
     - ``channel``
     - Channel of the slot
   * - 30
     -
     - Zero
   * - 31
     - ``retried``
     - The request received at least one ``Retry``
   * - 32
     - ``overrun``
     - A producer overran the slot while this message waited for delivery
       (H2N only)
   * - 33
     - ``poison``
     - The data arrived poisoned on the link (H2N only). An ECC error does
       not set it.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one line, slot,
address or resource. An edge named below is the edge at which the port
samples the input.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``SnpInv`` and ``GO`` for one line sampled at the same edge, or the
       ``GO`` earlier
     - ``GO`` is applied first and the snoop is decided from the state after
       it. An N2H slot in ``PUBLISHING`` is answered ``RspIFwdM``, and an
       H2N ``RdOwn`` entry holds the snoop until its data arrives.
   * - ``GO`` or ``Retry`` sampled one or more edges after the snoop
     - The snoop is answered from the state before the response (``RspI``
       with the entry unchanged), and the response then applies. An N2H slot
       becomes ``PUBLISHED``, and an H2N hand-off that also gets its data
       becomes ``FULL`` without an overrun. A home that keeps the rules under
       Link messages never sends such a response.
   * - ``GO`` before the snoop, data beat after it
     - If the data is sampled no more than two edges after the snoop, the
       snoop is decided from the completed slot (an overrun for a hand-off,
       a new ``RdOwn`` for an arming entry). Otherwise it is held in the
       entry and answered ``RspI`` one edge after the data is written.
   * - Two snoops to one line on consecutive edges
     - The second is decided from the state that the first left. A second
       snoop to an entry that holds one is a protocol error.
   * - Two sources on one slot in one cycle
     - Completion applies first, NIC delivery or intake second, the snoop
       decision last. Scheduler grants and configuration apply only to a
       slot still in the state that they expect, and they wait while a
       snoop to the slot is between alignment and decision. An ``Evict``
       completion or an N2H read-out never meets another source on its
       slot.
   * - A snoop of a slot whose request was allocated in the two cycles
       before its match
     - Answered ``RspI`` without change, as for an entry waiting for
       ``GO``, because the request has not left the engine yet.
   * - H2N delivery and a snoop on one slot
     - A snoop decided in the cycle of the delivery's slot update, or later,
       sees ``ARMED``. It is answered ``RspI`` with a new ``RdOwn`` and is
       not an overrun. A snoop decided earlier is an overrun.
   * - Held snoop answered in the same cycle as a snoop decision
     - The decision's response goes out first.
   * - A snoop while the tracker is full
     - Answered at the normal latency. The ``RdOwn`` that it needs is
       recorded as ``FILL_NEED`` and issued when an entry frees.
   * - Several tracker entries ready to issue
     - The oldest goes first. An entry is picked only while a transmit
       request credit is held, so a retried entry, which keeps its age,
       waits behind at most the one request already picked.
   * - Two overruns in one cycle (a snoop decision and a held snoop whose
       data is written)
     - Both are counted in ``ERR_OVERRUN``, one a cycle. Each is added to
       its channel's count unless four, the one being scanned included,
       already wait for the table scan.
   * - A read and a queued write on one macro address
     - The read returns the newest queued data, also for a write presented
       in the same cycle as the read.
   * - A read and a write on one macro with the write queue full
     - The oldest queued write takes the port and the read waits a cycle.
   * - AHB access to a core register while ``core_ready`` is 0
     - ERROR without reaching the core. Fabric registers answer normally.
   * - Core reset during a core register access
     - The access ends with ERROR once the fabric side sees ``core_ready``
       fall, unless the core acknowledged it first. A write may have been
       applied before the reset cleared it. ``STATUS.core_ready`` can still
       read 1 for two ``clk`` edges and three ``hclk`` edges after ``rst_n``
       is sampled low.
   * - First AHB access after the core reset ends
     - ERROR until ``STATUS.core_ready`` reads 1, then normal.
   * - Fabric reset during an access
     - The access is dropped. A core register write that the core side has
       already seen is applied there.
   * - First AHB access after the fabric reset ends
     - A fabric register answers at once. A core register access waits until
       the acknowledge has been low for six ``hclk`` cycles, then proceeds.
   * - N2H credit returned and a NIC message on one channel
     - Both take effect, and the order is free. The ring-full check never
       refuses a message sent with a credit already returned, and a credit
       is never returned for a slot that a message is being written to.
   * - Credits of an enable and of releases
     - They share ``nic_rx_credit``, one a cycle, and a release credit goes
       first. Each credit is returned exactly once.
   * - Channel configuration write while traffic runs
     - Other channels are unaffected, though their pointer reloads can wait
       behind the configuration's table accesses. On its own channel the
       write is refused as listed under Channel configuration. A snoop that
       meets a disable is described in *ACTON-MCE specification*, section
       Channel configuration.
   * - ``IRQ_STATUS``, ``ARMED_LO`` or ``ARMED_HI`` cleared in the cycle in
       which an event sets the bit
     - The bit stays set.
   * - Counter read while it counts
     - Either value is returned.
   * - ``ECC_INJECT`` armed while lines are being written
     - The flip applies to the first line written into the chosen direction
       after the register write reaches the slot store. Which line that is,
       is free.
