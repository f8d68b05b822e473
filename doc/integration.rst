=====================
ACTON-MCE integration
=====================

ACTON-MCE is a flat ASAP7 block of 280 by 280 um with its northeast quarter
notched out. It takes the coherent link on its west edge, the NIC cluster on
its south edge and the AHB fabric, clocks, resets and scan on its north edge.
It holds 14 SRAMs and 22,255 scan flops in 32 chains. The DPU needs two
instances, one per link. This guide tells you what you need to place, power,
time and test them at the chip top. The behaviour behind the ports is given in
*ACTON-MCE specification* and the ports and registers in *ACTON-MCE
interface*.

Release 1.3 (commit 4dc4638, layout of commit fc644b4) mends four defects of the channel unit and the
link port that release 1.2 showed under legal traffic, and it stops every SRAM
clock in scan shift. It keeps the pins, outline and bumps of release 1.2. The
ports behave as in release 1.2, except that channels are served in round-robin
order, that a ring's delivery no longer repeats a slot while a configuration
runs, and that the request credit of a ``RspIFwdM`` snoop waits for its
response as well as its beat. Its layout, checks and recorded figures come
from run record-1. It is signed off in both IR-drop variants with the
release bars by runs signoff-7 (``make signoff``) and release-5 (``make
release``) on the same build. The hand-off views of release 1.3
were built from the same final database. The power, IR-drop, clock and
sign-off figures below are those of release 1.3, and give release 1.2 beside
them where they changed; every table names its run.

Release 1.2 (commit 2576019) was signed off by runs signoff-6 and release-3,
and release 1.1 (commit b894c05) by runs signoff-5 and release-2.


Hand-off views
==============

``make views`` writes every view from the final database into
``build/views/``. ``make view-reports`` adds the IR drop and hold reports,
excerpted from the two sign-off runs, once those runs have finished.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``acton_mce.gds``
     - Routed layout with the cells merged. The SRAMs have no layout in the
       kit and stay empty.
   * - ``acton_mce.lef``
     - Abstract: signal pins on their edges, supply pins on M9 under the
       bumps, obstructions over the L on every layer up to M9
   * - ``acton_mce_pins.rpt``
     - Pin count on each edge, read back from the abstract
   * - ``acton_mce_func_slow.lib``, ``acton_mce_func_fast.lib``
     - Timing views of the functional mode at SS and FF
   * - ``acton_mce_shift_slow.lib``, ``acton_mce_shift_fast.lib``
     - Timing views of scan shift at SS and FF
   * - ``acton_mce.v``, ``acton_mce.spef``
     - Routed netlist and its extracted parasitics
   * - ``acton_mce_func.sdc``, ``acton_mce_shift.sdc``
     - Constraints of each mode in plain SDC
   * - ``scan_chains.json``, ``acton_mce_scan.txt``
     - Scan chains as the flow wrote them, and as text
   * - ``acton_mce-func_ir.rpt``, ``acton_mce-shift_ir.rpt``
     - IR drop of each sign-off run, with the power it counted
   * - ``acton_mce-func_hold.rpt``, ``acton_mce-shift_hold.rpt``
     - Worst hold paths of each sign-off run at SS and FF

Each timing view was written in a session that held its corner alone, from
the mode's constraints without their input driver, so that neither the slow
corner's delays nor the driver's delay enter the fast views. The views leave
out the path exceptions that name ``-to`` or ``-through`` points, such as
the bound on ``scan_out`` in func and the bound on ``scan_en`` between shift
groups, so they are more pessimistic than the block's own constraints there.

The SDC files read without any procedure of the sign-off installation. Each
port delay names its reference register explicitly, and each file has been
read alone on the routed netlist at both corners with no error and no
unconstrained endpoint beyond the unread AHB inputs, the scan inputs held by
``scan_en`` and the asynchronous ``rst_n``.


Outline and notch
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Bounding box
     - (0, 0) to (280.0, 280.0) um
   * - Notch
     - (140.022, 140.130) to (280.0, 280.0) um, the corner snapped to the
       rows and sites (routed DEF of run signoff-3)
   * - Core margin
     - 1.08 um
   * - L-shaped core
     - 57,896 um²

The notch is reserved for the doorbell block of the NIC cluster. The block
has no rows, cells, pins or wires in it, and the abstract leaves it free on
every layer, so you can place cells or a block there and route across it on
any layer. The nine bump sites of the 50 um grid that fall on the notch are
yours.


Instances and orientation
=========================

Place one instance for each link. The SRAMs inside have their pins on one
vertical edge and must stay upright, so the block may stand only in R0 or in
MY, and the abstract declares ``SYMMETRY Y``. Never turn it by 90 degrees.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Orientation
     - Notch
     - Link pins, bumps
   * - R0
     - Northeast
     - Link on the west edge, a VDD bump nearest the southwest corner
   * - MY
     - Northwest
     - Link on the east edge, a VSS bump nearest the southwest corner,
       because the mirror swaps the checkerboard's phase

Data flows from the link edge through the H2N bank to the NIC edge, and back
from the NIC edge through the N2H bank to the link edge. Give each instance
its own link, NIC port, AHB subordinate select and scan ports.


Pins
====

Every signal pin sits on the boundary. Pins keep 2 um from each corner and
stay off the notch's edges. The counts below are those that the abstract
gives when it is read back (``acton_mce_pins.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 32 28 10 10 20

   * - Interface
     - Edge and span
     - Layer
     - Pins
     - Pitch available
   * - Link receive (``lnk_rx_*``)
     - West, y 140 to 280 um
     - M4
     - 581
     - 0.241 um
   * - Link transmit (``lnk_tx_*``)
     - West, y 0 to 140 um
     - M4
     - 581
     - 0.241 um
   * - NIC H2N out (``nic_tx_*``)
     - South, x 0 to 140 um
     - M5
     - 521
     - 0.269 um
   * - NIC N2H in (``nic_rx_*``)
     - South, x 140 to 280 um
     - M5
     - 527
     - 0.266 um
   * - AHB, clocks, resets and scan
     - North, x 0 to 138 um
     - M5
     - 169
     - 0.82 um
   * - East edge, notch edges
     - none
     -
     - 0
     -

Every output comes straight from a flop, and every input meets a flop
without logic ahead of it, except ``nic_tx_ready`` and the AHB address-phase
inputs. Nine AHB inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and
``ahb_htrans[0]``) are not read by the logic in the routed netlist of run
signoff-3.


Power
=====

Bumps
-----

VDD and VSS bumps share one 50 um grid and alternate along both axes, so each
rail's bumps stand 100 um apart along a row or column and 71 um apart on the
diagonal. The grid starts at (15, 15) um, and each pad is 16 um square. Of the
36 sites of the bounding box, 9 fall on the notch, which leaves 27 bumps: 13
for VDD and 14 for VSS.

.. list-table:: Bump sites of an R0 instance, centres in um
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 15
     - 65
     - 115
     - 165
     - 215
     - 265
   * - 265
     - VSS
     - VDD
     - VSS
     - notch
     - notch
     - notch
   * - 215
     - VDD
     - VSS
     - VDD
     - notch
     - notch
     - notch
   * - 165
     - VSS
     - VDD
     - VSS
     - notch
     - notch
     - notch
   * - 115
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 65
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 15
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Under every pad two M9 straps of its own rail run, 1.6 um wide and 10 um
apart, and the abstract gives exactly those pieces as the supply pins, one
port a bump. The M8 and M9 straps stand in pairs on a 10 um pitch, M7 on
21.6 um, and M6 and M5 on 5.4 um down to the M1 and M2 rails. Sign-off feeds
each bump at four points, 4 um apart, on each of its two straps, which gives
216 feed points.

Routing over the block
----------------------

Signals use M1 to M7 inside the block, and M8 and M9 carry only its mesh. The
abstract obstructs M1 to M9 over the whole L, so you must not route over the
block on any of them. Only the bump layer above M9 stays open, for the
block's bumps. Reach the signal pins from outside the boundary, on M4 at the
west edge and on M5 at the south and north edges.

IR drop
-------

The requirement allows 3% static drop per rail at 1.25 times the power of the
full-rate two-way stream, and in shift at 1.25 times the power of shifting
random data through all four groups. Sign-off feeds ideal supplies at the
bumps and measures the drop from the bump to every cell at the workload's
own power. Static drop is linear in current, so the share of the 3% that the
block uses is 1.25 times the measured drop.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - Measured drop, release 1.2 (signoff-6)
     - 1.23%
     - 1.04%
     - 0.40%
     - 0.40%
   * - Measured drop, release 1.3 (release-4)
     - 1.39%
     - 1.05%
     - 0.26%
     - 0.28%
   * - Block's share at 1.25 times the power, release 1.3
     - 1.74%
     - 1.31%
     - 0.33%
     - 0.34%
   * - Left of 3% for the levels above the bump, release 1.3
     - 1.26% (8.8 mV)
     - 1.69% (11.8 mV)
     - 2.67% (18.7 mV)
     - 2.66% (18.6 mV)

In release 1.3 the worst functional drop lies at (118.2, 183.9) um on VDD, at
the clock gate of the H2N store's check SRAM, and at (151.4, 109.6) um on VSS,
at a clock buffer of the fourth shift group, at 71.15 mW counted
at TT (70.05 mW in release 1.2), of which 41.03 mW in the SRAMs: their own
Liberty power and the macro power that sign-off adds, so that each SRAM
counts at its required full-rate power. Budget the chip's supply for release
1.3 with these figures.

The worst shift drop lies at (15.3, 77.0) um on VDD and (215.2, 10.3) um on
VSS. The shift power counted is 18.21 mW at
TT over the shift workload (21.16 mW in release 1.2), of which 1.82 mW in the
SRAMs (5.55 mW). The SRAM clocks stop in shift, and each SRAM counts at its
own Liberty power, 0.129 to 0.131 mW, nearly all of it the leakage of its
model, against the 0.05 mW that the requirements give it (0.70 mW for all
14). The shift column therefore counts 1.12 mW more than specified and is an
upper bound. With release 1.3 the levels above the bump have at least
1.26% of VDD and 1.69% of VSS in func, and 2.66% of each in
shift.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Clock
     - Period
     - Uncertainty
     - Use
   * - ``clk``
     - 1.0 ns
     - 30 ps setup, 8 ps hold
     - Core, every unit except the AHB fabric side
   * - ``hclk``
     - 2.5 ns
     - 75 ps setup, 8 ps hold
     - AHB fabric side, asynchronous to ``clk``
   * - ``shift_clk0`` to ``shift_clk3``
     - 10 ns
     - 30 ps setup, 8 ps hold
     - Scan shift, one a group, rising at 0, 2.5, 5.0 and 7.5 ns

``clk`` and ``hclk`` have no phase relation. Every crossing between them goes
through a two-stage synchronizer or holds its data until the synchronized
handshake settles, and the constraints bound each path across by one ``clk``
period. The four shift clocks must keep their quarter-period offsets, because
a shift path between two groups takes its setup and hold margins from that
offset.

Each flop takes its clock through its group's multiplexer, ``clk`` or
``hclk`` while ``scan_mode`` is 0 and its group's shift clock while it is 1.
Capture therefore runs on the core clock root with ``scan_mode`` and
``scan_en`` low, and it is timed in the functional mode.

.. list-table:: Clock arrival at the register and SRAM clock pins, from the port (``make check-clock-tree``; release 1.3 on the build of run record-1, release 1.2 on that of run signoff-6)
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Clock
     - Corner
     - Mean (release 1.2)
     - Latest (release 1.2)
     - Skew (release 1.2)
   * - ``clk``
     - SS
     - 373.3 ps (379.3)
     - 398.3 ps (400.4)
     - 140.4 ps (170.2)
   * - ``clk``
     - FF
     - 233.7 ps (236.5)
     - 253.2 ps (249.6)
     - 90.4 ps (108.7)
   * - ``hclk``
     - SS
     - 175.0 ps (219.9)
     - 181.4 ps (225.6)
     - 8.8 ps (11.4)
   * - ``hclk``
     - FF
     - 105.8 ps (141.1)
     - 119.1 ps (144.3)
     - 16.3 ps (6.1)
   * - ``shift_clk0`` to ``shift_clk3``
     - SS
     - 308.8 to 376.5 ps (319.6 to 386.9)
     - 325.0 to 403.0 ps (334.2 to 408.1)
     - 32.5 to 175.8 ps (108.3 to 168.9)
   * - ``shift_clk0`` to ``shift_clk3``
     - FF
     - 192.1 to 241.0 ps (198.3 to 245.2)
     - 205.0 to 257.2 ps (207.9 to 256.2)
     - 24.1 to 105.8 ps (68.6 to 108.5)

The register clock gates add a level to the gated branches. The flow hangs
some SRAM clock gates higher in their group's tree than the register leaves,
so the earliest sink of ``clk`` is the N2H store's check SRAM (257.9 ps at
SS) and the latest an N2H data SRAM (``g_data_macro[3]`` at 398.3 ps), and
the two set the skew of 140.4 ps. In the groups of ``shift_clk1`` and
``shift_clk2``, ``clk`` skew at SS is 34.3 and 32.5 ps. Sign-off times the
SRAM paths with these arrivals, and they pass. The groups of ``shift_clk0``
and ``shift_clk1`` hold the 91 fabric-side flops too (81 and 10), whose
``hclk`` tree is shorter, and these are their earliest sinks in shift. At the
port registers alone the skew at SS is 11.8 ps for ``clk`` (limit 50 ps),
8.0 ps for ``hclk`` and at most 145.4 ps for the shift clocks (limit
500 ps) in run release-4, against 20.3 ps, 7.9 ps and 115.6 ps in run
signoff-6.


Resets
======

Core reset
----------

``rst_n`` is asynchronous and may be asserted at any time. The core enters
reset at the first ``clk`` edge that samples ``rst_n`` low, and leaves it
through a two-stage synchronizer two edges after ``rst_n`` rises. Hold
``rst_n`` low for at least two ``clk`` periods with ``clk`` running, because a
shorter pulse can reset the core only in part. Every register has a
synchronous reset, so ``clk`` must run during the reset. After the release a
64-cycle sweep clears every channel table entry.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During the reset and the sweep
     - After the sweep
   * - ``lnk_rx_*`` inputs
     - Ignored
     - Read
   * - Receive credits (``lnk_rx_*_credit``)
     - Low
     - Initial credits returned one a cycle on each channel (8 request,
       8 response, 4 data)
   * - ``lnk_tx_*`` outputs
     - No transmit credits held, so no message leaves
     - A message leaves only once the partner has returned a credit
   * - ``nic_rx_ready``, ``nic_tx_valid``
     - Low
     - Follow the traffic. ``nic_tx_data``, ``nic_tx_channel`` and
       ``nic_tx_poison`` are undefined while ``nic_tx_valid`` is low.
   * - AHB, core registers
     - ERROR response. ``STATUS.core_ready`` can still read 1 for two ``clk``
       edges and three ``hclk`` edges after ``rst_n`` is sampled low.
     - ERROR until ``STATUS.core_ready`` reads 1, a few ``hclk`` cycles
       after the sweep
   * - AHB, fabric registers
     - Answer normally, because the fabric side keeps running
     - Answer normally

The engine forgets every line that it owned and every request that it had
issued. The host must discard the engine's outstanding requests and take back
its window lines, the link partner must reset its link layer and return
transmit credits only after it has seen the engine's first receive credit,
and the NIC cluster must clear its N2H credits. Then you set the windows and
enable the channels again.

Fabric reset
------------

``ahb_hresetn`` is synchronous to ``hclk`` and resets only the AHB fabric side
and the interrupt synchronizer. A transfer in progress is dropped, and a core
register write that the core side has already seen is still applied. The core
keeps running, and its channels, traffic, counters and interrupt status are
unchanged. ``ahb_irq`` is low during the reset and follows the core's status
again two ``hclk`` edges after it. After the reset a fabric register answers
at once, and a core register access waits until the acknowledge has been low
for six ``hclk`` cycles.


Scan
====

The tester changes ``scan_mode`` and ``scan_en`` only while every clock is
stopped. ``scan_mode`` 1 selects the shift clocks at every group multiplexer,
and ``scan_en`` 1 shifts. ``scan_en`` is also the test enable of every clock
gate, and it holds every SRAM's chip enable low. Shift with ``scan_mode`` and
``scan_en`` high and the four shift clocks running at their offsets, and
capture with both low on ``clk`` and ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Chains
     - 32, eight a group, chain ``8 * g + n`` from ``scan_in[8 * g + n]`` to
       ``scan_out[8 * g + n]`` on ``shift_clk{g}``
   * - Scan flops
     - 22,255, 5,563 to 5,564 a group (signoff-3)
   * - Chain length
     - 695 to 696 flops (signoff-3)
   * - Shift period
     - 10 ns a group, each group a quarter period after the last

``acton_mce_scan.txt`` describes every chain. A chain line gives the index,
group, shift clock, ``scan_in`` and ``scan_out`` ports, length and whether
``scan_out`` shows the complement of the bit that entered. One line a flop
follows in shift order from ``scan_in``, with the position, the instance and
an inversion flag. The flag is 1 where the flop's output QN, which is the
register's value, holds the complement of the bit that entered at ``scan_in``.
Every ASAP7 scan flop passes its QN to the next, so the flag alternates along
a chain. Lines that begin with ``#`` are comments.


Port budgets
============

The budgets are counted from the mean clock arrival at the port registers,
so the block's insertion delay does not take from them. In the view
constraints that edge is given as a reference register of each clock, and the
timing views carry the block's own clock tree in their arcs. Your paths to and
from each port must fit within the external delay below, measured against
that edge, and must have no negative hold at zero minimum delay.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 14 30

   * - Ports
     - Clock
     - External delay (yours)
     - Uncertainty
     - Left for the path inside the block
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
   * - ``rst_n``
     - none
     - 1 ns bound into its synchronizer
     -
     -

The minimum external delay is zero. In release 1.3 (runs record-1 and
release-4) the worst setup path at TT and FF runs from ``nic_tx_ready`` into
the NIC output register, and at SS it lies inside the N2H slot store, from a
capture register to a response register (+38.7 ps). In release 1.2 the worst
path at SS lay inside the H2N slot store (+41.4 ps).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Worst output hold slack, func at FF
     - +50.3 ps, ``lnk_tx_req_addr[30]`` (release 1.2: +55.9 ps,
       ``nic_rx_credit_channel[4]``)
     - record-1 (release-3)
   * - Mean clock arrival at the port registers, ``clk`` at SS and FF
     - 350.6 ps and 221.0 ps (release 1.2: 356.2 ps and 223.9 ps)
     - release-4 (release-3)
   * - Mean clock arrival at the port registers, ``hclk`` at SS and FF
     - 165.9 ps and 100.5 ps (release 1.2: 211.5 ps and 137.7 ps)
     - release-4 (release-3)

The block's own hold margin at FF is small (see Sign-off figures), so check
hold across the boundary with the fast views, or flat with the routed netlist
and its SPEF.


SRAM models
===========

The four SRAM types (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_256x34`` and ``fakeram7_64x28``) have a typical Liberty view only,
which serves every corner. The constraints derate their cell delays by 10%
early and late on top of the 5% on every cell and net. Every path that
touches an SRAM is therefore an estimate, and so are the figures that rest on
it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - What rests on the typical SRAM view
     - Where it shows
   * - Read and write paths of both banks, the slot records and the channel
       tables
     - Worst setup and hold paths through an SRAM, the arcs of the timing
       views that pass one, and the SRAM clock pins among the clock arrivals
   * - SRAM power
     - Total power and the IR drop, together with the required macro power
       that sign-off adds in func


Sign-off figures
================

Slack is from sign-off on the extracted layout, with the 5% derates, and TNS
is zero in every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Setup slack at SS, TT and FF, func
     - +38.7, +194.9, +248.7 ps (release 1.2: +41.4, +173.5, +233.9 ps)
     - record-1 and release-4 (signoff-6)
   * - Setup slack at SS, TT and FF, shift
     - +639.1, +753.0, +820.1 ps (release 1.2: +678.8, +877.7, +933.0 ps)
     - record-1 and release-4 (signoff-6)
   * - Hold slack at SS, TT and FF, func
     - +26.0, +15.8, +9.3 ps (release 1.2: +26.6, +17.0, +7.1 ps)
     - record-1 and release-4 (signoff-6)
   * - Hold slack at SS, TT and FF, shift
     - +26.0, +15.8, +8.3 ps (release 1.2: +26.6, +17.0, +9.6 ps)
     - record-1 and release-4 (signoff-6)
   * - Verdict with the release bars, ``ir=func``
     - SIGNOFF PASS (30 groups passed)
     - release-5 (release-3 for release 1.2)
   * - Verdict with the release bars, ``ir=shift``
     - SIGNOFF PASS (30 groups passed)
     - release-5 (release-3 for release 1.2)
