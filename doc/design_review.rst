=======================
ACTON-MCE design review
=======================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each fault below was shown with a failing
case, and the plan was fixed before the RTL was written. R1 to R17 come from
the first pass. D1 to D6 come from a second pass over the same plan and were
settled in the specification. B1 was found later by a testbench probe of the
RTL and changed the link port's credit rule. C1 and C2 were found after the
first full sign-off, C1 in the clock tree report of run full-2 and C2 by a
proof of the N2H read-out. C3 was found by a directed test written from a
reading of the H2N delivery, and the same reading of the N2H read-out found
no such case there. No target was relaxed.

The fifth column names the testbench run, protocol model or sign-off check
that covers each row, and *ACTON-MCE specification* gives the rules that the
fixes introduced. The status is that of the covering runs on the RTL of
commit d5028f6. On it all twelve testbench runs of commit 8d63779 pass
(``make bench``, with assertions and the delivery watch on), and all 23 runs of
``make model`` pass on the models of commit 08dab0c, each run of an earlier
rule finding its counterexample. The layout was checked by the full sign-off
runs of run signoff-5 (``make signoff`` from a clean checkout of commit
b894c05) and again with the release bars by run release-2 on the same build.
All four runs passed, both IR-drop variants included (see the README).

F1 to F5 were found in release 1.2 after its sign-off, each as a failure at
the ports under legal traffic, and release 1.3 mends them. Their status is
that of the RTL of commit 20da639 and the build of run record-1, signed off
by runs signoff-7 and release-5 on that build, both IR-drop variants
included.

G1 to G5 come from a review of the plan's clock gating for release 1.2,
made before its RTL from the requirements and the plan alone, by working
ordinary operation, resets, mode changes and the budgets through it. Their
status is that of the RTL of commit f0fa0eb and the build of run signoff-6
(commit 2576019); run release-3 ran the same build again with the release
bars, the same mutant draw included, and both variants passed with the same
figures. The bench of release 1.1 is locked and unchanged, and
every port of the gated RTL equals that of release 1.1 at every edge of all
12 bench runs (``make check-cycle-equal``).

Two mutants of the sign-off command survive every run: the lost resets of
``record_issued`` in the H2N slot table and of ``skid_valid`` in the NIC
port. The last sections of ``test=core_reset`` aim a one-edge core reset at
each while it holds 1, and neither catches them (run mutants-2).
``make proof-record-reset`` and ``make proof-skid-reset`` prove that no
sequence at the ports tells either from the RTL, the NIC data compared only
while ``nic_tx_valid`` is high, because the reset synchronizer gives the core a
second reset edge whenever both its stages sample ``rst_n`` low, as they do
for every pulse of at least two ``clk`` periods. Both stay listed as
survivors.

The RTL of release 1.2 changes the draw, and three more control mutants
survive it (runs signoff-6 and release-3), each listed with its place because the locked
bench cannot take a better test in this release: 96, ``|go_done`` inverted
in the tracker's ``evict_completes`` (``rtl/acton_tracker.sv`` line 359);
98, the channel map's write select of N2H slot 97 stuck at 1
(``rtl/acton_slot_table.sv`` line 428), which lets a configuration write to
another slot of the same gate overwrite that slot's channel; and 104,
``queue_addr[1] == read_addr`` stuck at 0 in the N2H table port's bypass
(``rtl/acton_sram_port.sv`` line 103). Mutant 103, the reset term of a link
data-buffer gate's enable stuck at 1, is proved equivalent by the sign-off
command, because that gate keeps its hold multiplexers (G3).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 18 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Channel pointers kept in a single-port macro are read in one cycle and
       written two later, so an event on another channel steals the port and
       a tail update is lost.
     - serious
     - Pointers and ready bits in registers. The 64x28 holds only ring base,
       size and status. Reads go first, writes queue with a same-address
       bypass.
     - pipeline model, ``test=workload``
     - passes
   * - R2
     - Snoop decision, response completion and NIC handshake share one
       slot-state write a cycle, and a lost FULL write stops delivery.
     - serious
     - One write port per source and a fixed order when two meet on one slot.
     - pipeline model, ``test=workload``, ``test=races``
     - passes
   * - R3
     - ``GO`` for an ``ItoM`` and a consumer's snoop in one cycle are applied
       in the wrong order, so the engine and the consumer both own the line.
     - serious
     - Alignment register ahead of the tracker match. The snoop path is five
       edges, within six.
     - message model, pipeline model, ``test=races`` with ``GO`` and snoop
       at the same edge and one or two apart
     - passes
   * - R4
     - A credit returned for each freed N2H slot lets the NIC overwrite an
       older slot that is still unread.
     - serious
     - A release pointer returns credits in ring order over contiguous free
       slots.
     - ``test=rings`` with out-of-order consumer reads
     - passes
   * - R5
     - A ``GO`` with data for an H2N slot cannot find its channel.
     - serious
     - Each channel compares its ``head`` with every completed slot, so the
       completion needs no channel. N2H records take the channel from a
       per-slot map in registers.
     - ``test=rings`` with unequal ring sizes, ``test=workload``
     - passes
   * - R6
     - 34 tracker entries sized from a 66-cycle life give 15.5 B/ns, below 16.
     - serious
     - Entry life counted from allocation to reuse (about 70 cycles), at
       least 38 entries, the measured throughput decides.
     - ``test=workload`` throughput figures against the goals
     - passes, 18.54 B/ns H2N and 16.20 B/ns N2H
   * - R7
     - After an overrun the slot is re-armed without its line, so no snoop
       ever comes and the channel stops.
     - serious
     - Overrun counted and marked, the line retaken with ``RdOwn`` after the
       stored message is delivered.
     - ``test=overrun``, message model
     - passes
   * - R8
     - An AHB read of a core register during a long core reset holds
       ``hreadyout`` low for the whole reset.
     - serious
     - A core-ready level synchronized into ``hclk``, ERROR at once while it
       is low.
     - ``test=core_reset``
     - passes
   * - R9
     - After a short fabric reset a stale acknowledge ends the next read with
       the previous register's data.
     - serious
     - The fabric side leaves reset waiting for the acknowledge to be low.
     - ``test=fabric_reset``
     - passes
   * - R10
     - A producer that writes while its channel is still arming loses the
       message as arming data, and the ring waits forever.
     - serious
     - A per-channel armed bit and interrupt, and producers start after it.
     - ``test=overrun`` enabling a channel in mid-traffic
     - passes
   * - R11
     - ``scan_en`` timed against ``shift_clk0`` reaches group 1 flops that
       capture 2.5 ns later, about -2.7 ns of setup slack.
     - serious
     - ``scan_en`` constrained against each group's own clock, cross-clock
       paths through it cut with a written reason.
     - sign-off timing in shift at SS and FF
     - passes (slack in shift, run full-2)
   * - R12
     - Sign-off adds the required macro power to the Liberty power of a free
       running macro clock, 19 to 38 mW too much.
     - serious
     - Each wrapper gates its macro's clock with the chip enable. The limits'
       figures become the required power less the Liberty power at RTL
       freeze.
     - sign-off power and IR drop, both modes
     - open: power and IR pass in both modes, but the limits still hold the
       required totals; the Liberty power is 15.75 mW in func and 5.55 mW in
       shift (run full-2)
   * - R13
     - Macro clock pins on no group multiplexer are unclocked in shift.
     - minor
     - Each macro joins the shift group of its region.
     - sign-off timing in shift
     - passes (slack in shift, run full-2)
   * - R14
     - Transmit credits returned while the engine's reset synchronizer
       settles are lost.
     - minor
     - The partner returns transmit credits only after the engine's first
       receive credit.
     - ``test=core_reset``
     - passes
   * - R15
     - N2H credits of published messages are never returned after a core
       reset, and the ring runs out of credits.
     - minor
     - The NIC clears its N2H credits on ``rst_n``, and an enable grants the
       ring size.
     - ``test=core_reset``
     - passes
   * - R16
     - The ceiling of twice the planned cells lets synthesis grow to three
       times the estimate unnoticed.
     - minor
     - None. Synthesis settings alone move the count by half, so the ceiling
       stays. Trial synthesis then put the block at about 113,000 cells, 2.3
       times the estimate, so the planned count was corrected to about
       130,000 placed cells. The synthesized count stays within the 150,000
       that sign-off accepts.
     - placed-cell figure in every run record
     - 114,762 synthesized, 137,871 placed (run full-2)
   * - R17
     - The macros have only a typical view, so sign-off derates the 218 ps
       read to 240 ps.
     - minor
     - The budget uses 240 ps and macro timing figures are estimates.
     - sign-off timing
     - passes (slack, run full-2)
   * - D1
     - A snoop matched against an entry whose data completes before the
       decision is held in a released entry and never answered. A delivery
       between match and decision leaves an overrun without its ``RdOwn``.
     - serious
     - Data completions, H2N deliveries and the previous decision applied at
       E2 and E3 are forwarded into the decision, and grants and
       configuration writes wait for it. A ``GO`` or ``Retry`` sampled after
       the snoop is not forwarded. A matched entry stays allocated until the
       decision.
     - pipeline model and its case 1 runs, ``test=races`` with data, ``GO``
       and a delivery between match and decision
     - passes
   * - D2
     - A snoop that finds the tracker full either waits, which deadlocks a
       producer whose stores complete in order, or is answered and loses its
       ``RdOwn``.
     - serious
     - The snoop is always answered, the need is recorded as ``FILL_NEED``
       and the scheduler issues it when an entry frees.
     - both models and their case 2 runs, ``test=races`` with the tracker
       full
     - passes
   * - D3
     - An N2H slot freed at the snoop decision while its data waits for a
       link data credit is refilled by the NIC, and the new message is sent
       for the old snoop.
     - serious
     - The slot stays ``READING`` until its line is in the transmit data
       buffer, and only then is it freed and its credit returned.
     - both models and their case 3 runs, ``test=rings`` with a long
       data-credit stall
     - passes
   * - D4
     - A burst of NIC deliveries and link data beats overflows the two-entry
       write queue of a slot store, and a message is lost.
     - serious
     - A write that finds the queue full takes the port and stalls the read.
     - pipeline model and its case 4 run, ``test=rings`` with bursts after
       ``nic_tx_ready`` was held low
     - passes
   * - D5
     - After a core reset a ``GO`` and data for an old request complete a new
       request that reuses its tag.
     - serious
     - None in the engine, which cannot tell old tags from new. The
       specification makes it a rule of the host, which on ``rst_n``
       discards the engine's outstanding requests and takes back its lines
       before link traffic restarts.
     - message model and its case 5 run, ``test=core_reset`` with requests
       held at the home across the reset
     - passes
   * - D6
     - A separate 50 um bump grid for each rail assumes twice the bumps that
       the required pitch allows, so IR drop is judged on the wrong grid.
     - serious
     - VDD and VSS alternate on one shared 50 um checkerboard grid, and the
       M8 and M9 mesh and the sign-off feed points follow it. The current
       floorplan has 27 bumps (13 VDD, 14 VSS) and 216 M9 feed points.
     - sign-off IR drop in function and shift
     - passes (IR drop func 1.62% and shift 0.40%, run signoff-5)
   * - B1
     - Snoops that read published N2H lines back to back overflow the
       16-entry read-out queue with every data credit at hand, because
       ``RspIFwdM`` leaves in every cycle and the transmit data buffer passes
       four lines in about seven. The last lines are answered without data.
     - serious
     - The read-out takes a line in every cycle, and a snoop answered
       ``RspIFwdM`` keeps its request credit until its line has left, so at
       most eight lines are in the read-out.
     - ``test=tracker``, read-out burst over a 40-slot ring
     - passes
   * - C1
     - The clock of ``u_store_h2n.g_data_macro[3]`` arrives 76 ps before the
       next sink of its group and up to 101 ps before its registers, because
       its clock gate was hung next to the group root.
     - minor
     - The clock stage lists each group's leaves before it hangs any SRAM
       clock gate, so that every gate of a group hangs at the same depth.
     - ``make check-clock-tree``, sign-off clocks and slack (runs full-3
       and full-4)
     - passed in release 1.1 (``clk`` skew at SS 41.4 ps on the full-2
       netlist, 60.0 ps in full-4, 46.2 ps in release 1.1); open again in
       release 1.2, where the leaf search stops at the register clock gates
       and the N2H store's SRAMs are clocked up to 148 ps early (``clk`` skew
       at SS 170.2 ps, run signoff-6), with timing met
   * - C2
     - The spare read register of the N2H read-out can never be loaded: the
       store holds a read back only after reads that leave no transmit buffer
       room for another pop, since it is written at most every other cycle.
       Its 25 registers serve no function.
     - minor
     - The spare is removed. The pop still ignores the store's ready, and an
       assertion checks that a pop never meets a held read.
     - ``make proof-readout`` (unbounded proof, and the refutation with
       back-to-back writes), ``make bench`` with assertions on, sign-off
       equivalence and mutants
     - passes
   * - C3
     - An H2N delivery commits at its record read, and its store read can
       then wait behind the write queue for as long as hand-off beats arrive
       on consecutive cycles. A host that answers the slot's next ``RdOwn``
       at once has the new line written first, and the NIC receives a later
       message in place of the delivered one.
     - major
     - A delivery goes only while the store's write queue is not full, so
       its store read is taken in the next cycle, before the slot state
       changes. An assertion checks that the read is never held. Two more
       assertions check that N2H store writes are spaced and never meet the
       slot under read, which the read-out's proof assumes.
     - ``test=held_delivery`` (fails on the RTL before the fix), every
       bench run with assertions on, sign-off equivalence and mutants
     - passes (bench, models, and sign-off equivalence and mutants in run
       signoff-5)
   * - G1
     - One gate over H2N slots 0 to 7 (32 flops of slot state) with the
       hold multiplexers removed: the snoop decision writes slot 3, the gate
       opens, and slots 0 to 7 all load slot 3's new state. The next
       ``SnpInv`` to armed slot 5 is answered as if the slot were full.
     - serious
     - Two kinds of group. Hold multiplexers are removed only where every
       flop under the gate loads on every enabled edge (the slot stores'
       entries, capture and response registers). Slot state, ring ends,
       the channel map, the channel pointers and the tracker's entry fields
       are gated by the OR of their write selects, and every entry keeps
       its hold multiplexer.
     - ``test=workload``, ``test=races``, ``test=rings`` and every other
       bench run; ``make check-cycle-equal`` (every port of the 12 bench
       runs equal to release 1.1 at every edge); mutants
     - passes: bench 12 of 12 and cycle comparison 12 of 12 on commit 2576019, sign-off bench and mutants in run signoff-6
   * - G2
     - Every enable ORed with the core's synchronized reset reaches the
       ``hclk`` banks: a new unsynchronized crossing, and a fabric reset alone
       leaves ``hrdata`` with its last value.
     - serious
     - Each enable takes the reset of its own domain and no signal of the
       other. Every gated bank of release 1.2 is a ``clk`` bank, so every
       enable takes the core reset, and no fabric bank is gated.
     - sign-off crossings (three, as in release 1.1); ``test=fabric_reset``,
       ``test=core_reset``; ``make check-reset-rtl check-reset-netlist``
     - passes: crossings 10 of 10 (the same three) in run signoff-6; bench; ``make check-reset-rtl check-reset-netlist``
   * - G3
     - A gated configuration register without hold multiplexers, enable
       stuck at one: the next write to another register overwrites it, which
       the plan had said no output would show.
     - minor
     - Only gates that keep their hold multiplexers have invisible
       stuck-at-one enables. The configuration registers keep theirs. Where
       the hold multiplexers are removed, the bench must catch both stuck
       values, and a survivor there is listed.
     - mutants with the locked bench
     - mutants 29 of 30 and 16 of 20 in run signoff-6; mutant 103 proved equivalent, survivor 98 listed above
   * - G4
     - Tracker entries gated by "entry busy or being allocated": 35 of 40
       entries are busy at full rate, so each gate seldom closes.
     - minor
     - Only the line address and slot, which are written at allocation, are
       gated, two entries a gate, by ``aged_low`` and ``aged_high``, the
       registered one-hot selects of the allocation write. State, held snoop
       and the age matrix stay enable flops.
     - power report by unit before and after (run gating-1, trial 3)
     - tracker flops 4.65 mW in release 1.1, 2.61 mW in trial 3 (run gating-1)
   * - G5
     - Rewriting the NIC transmit skid as a load-in-place buffer puts a 2:1
       multiplexer between the entries and ``nic_tx_data``.
     - minor
     - No buffer was rewritten, and no NIC bank is gated in release 1.2.
       Every port keeps its own register at the edge. Entry 0 of the link's
       transmit data buffer, which drives ``lnk_tx_dat_data``, is gated and
       drives the pins directly.
     - port budget timing and port-register skew (sign-off clocks group);
       ``make check-floorplan``
     - passes: port-register skew 20.3 ps at SS, port budgets met (run signoff-6)
   * - F1
     - The N2H credit release picks the lowest pending channel, and a busy
       channel sets its pending bit again with each release, so higher
       channels get no credit while lower ones run. Over 16 channels N2H
       fell to 13.6 bytes/ns.
     - major
     - The release pick and the arming walk's pick start above the channel
       picked last.
     - ``n2h_lone_release``, ``n2h_spread_workload`` (both fail on release
       1.2)
     - passes (16.53 bytes/ns over 16 channels, run channels-1)
   * - F2
     - A ``RspIFwdM`` snoop's request credit returns on its data beat alone.
       With response credits withheld, a partner that snoops with each
       returned credit overflows the response queue, and responses are lost.
     - major
     - The credit returns once both the response and the beat have left,
       matched by count.
     - ``forward_credit_stall`` (fails on release 1.2); ``make
       proof-link-credit`` (the release 1.2 credit return refuted)
     - passes and proved (run channels-1)
   * - F3
     - After an H2N pick from the masked copy of the ready bits, the next
       mask is all ones, so the round robin becomes a fixed priority. One of
       five full rings got no delivery.
     - major
     - The next mask is the prefix within the copy that gave the pick.
     - ``h2n_round_robin`` (fails on release 1.2)
     - passes (run channels-1)
   * - F4
     - A head recheck after a wrap, held while a configuration walk has the
       slot lookup port, sets the ready bit after the channel has delivered
       the slot, which then leaves a second time with poison. A second wrap
       could overwrite a held recheck.
     - major
     - The recheck is dropped once its channel has been picked or
       configured since the wrap, and no ring wraps while the walk holds it.
     - ``config_during_delivery`` (fails on release 1.2)
     - passes (run channels-1)
   * - F5
     - Every SRAM clock gate takes ``scan_en`` as its test enable, so every
       macro clock toggles on its group's shift clock, 0.27 mW a macro.
     - minor
     - The macro gates have a low test enable and take the chip enable with
       ``scan_en`` masked.
     - sign-off power in shift, by macro
     - 0.129 to 0.131 mW a macro, of which 0.1289 mW is Liberty leakage
       (run record-1)
