Integration notes
=================

Yellowwood-USID is the SRv6 micro-SID lookup block of the switch, built in
ASAP7 at 1.125 GHz (889 ps). Each of its four parser ports takes one header
per cycle, and each result leaves on the matching result port exactly 16 core
cycles later. Software writes the tables over an AHB-Lite slave. The chip
carries four copies of the block, one for each quarter of its ports.

The block is one hard macro, ``usid_top``. It contains two hardened
partitions: the lookup pipe ``usid_pipe``, placed four times (``u_pipe0`` to
``u_pipe3``), and the ECMP partition ``usid_ecmp`` (``u_ecmp``). The top's
own logic holds the AHB-Lite slave, the update queue, the sequencer and the
counters. The chip sees only ``usid_top``. How the block works is in the
specification, and every port and register is in the interface
specification. The views are built from the RTL frozen at commit 0b5fe38
(the specification, section RTL freeze).

Outline and pins
----------------

The block is 247.968 x 247.590 um (61,394 um\ :sup:`2`, aspect 1.002), and
its die and core are the same box (run 031). The four pipes are stacked
along the west edge with pipe 0 at the north, the ECMP column stands along
the east edge from x = 178.416 um, and the top's own logic fills the strip
above y = 233.28 um. The south edge has no pins.

.. list-table:: Signal pins of ``usid_top`` (``k`` is 0 to 3)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Where
   * - west
     - ``hdrk_valid``, ``hdrk_meta``, ``hdrk_dst``, ``hdrk_key``
     - M4
     - each group level with its pipe, opposite the pipe's own pins
   * - west
     - ``bubble_req``, ``bubble_gnt``
     - M4
     - at the north end, y = 246.588 and 246.396 um
   * - east
     - ``resk_valid``, ``resk_kind``, ``resk_err``, ``resk_arg``,
       ``resk_meta``, ``resk_dst``
     - M4
     - each group level with ECMP lane k, lane 0 at the north
   * - north
     - ``rst_ahb_n``, the AHB ports, ``clk_ahb``, ``irq``
     - M5
     - x = 24.0 to 46.1 um
   * - north
     - ``rst_core_n``, ``scan_en``, ``scan_in[49:0]``, ``scan_out[49:0]``
     - M5
     - from x = 100.0 um
   * - north
     - ``clk_core``
     - M5
     - x = 174.3 um, above the central channel

Every pin is 0.2 um deep at the die edge. The positions given here are
those of the layout signed off in run 031, which has 2,237 signal pins in
all, and the place of each pin is listed in Pin orders.

The block was built and signed off in R0. A mirrored placement (MX, MY or
R180) keeps every layer's routing direction, but a quarter turn would put
the edge pins and the M8 and M9 straps against their layers' directions.
Note that the bump array has an even number of rows and columns, so a
mirror about one axis (MX or MY) swaps the VDD and VSS bump sites (section
Power). The chip's bumps must follow the block's M9 supply pins in whatever
orientation the block is placed.

Views
-----

``make handoff`` gathers the views of all three levels under
build/handoff, one folder for each level, with a README on the Liberty
views and a MANIFEST that lists every file with its checksum and the run
name (``make handoff HANDOFF_RUN=NAME``). The gathering fails if the DEF or
GDS of a level is not the one that its sign-off ran on.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Notes
   * - GDS
     - 
     - The top's GDS contains the partitions' GDS. The SRAM macros are
       empty cells of their own name (section SRAM macros).
   * - LEF abstract
     - 
     - Pins, supply pins and obstructions (section Routing layers)
   * - Liberty
     - SS, TT, FF
     - Each view is written with only its own corner loaded, from the
       routed layout and its extracted wires, and carries the clock tree as
       minimum and maximum clock tree paths.
   * - Netlist and DEF
     - 
     - The routed netlist and DEF of each level
   * - SPEF
     - SS, TT, FF
     - The sign-off extraction. ASAP7 has one set of RC rules, so the three
       files are the same (section What was checked).
   * - Constraints
     - func and shift, at each corner
     - Plain SDC. The arrival of the reference register, the register
       nearest the mean clock arrival, is folded into every port delay, so
       the files need no helper procedures.
   * - Port budgets
     - func and shift
     - Every level's port delays in one table
   * - Pin orders
     - 
     - Every pin of every level, by edge
   * - Flat timing reports
     - SS and FF, func and shift
     - The whole block timed flat (run 031), with a summary by crossing

``make budgets`` writes the Port budgets table and ``make pin-orders``
writes Pin orders, both from the same sources as the hand-off.

Clocks
------

The two clocks are asynchronous to each other. Each can run at any
frequency up to its rated one and at any phase, as long as the period of
``clk_ahb`` is one to four periods of ``clk_core``. This keeps the AHB
slave refusing from before the core logic enters reset until it has left
reset. Either clock can be stopped and started again between AHB
transfers, and the block keeps its state. Every crossing between the
clocks is a synchronizer, a Gray pointer or a handshake, and is bounded by
a maximum delay of 889 ps with no hold check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_core``
     - 889 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - 27 ps
     - 8 ps
     - pipes, ECMP, sequencer, queue read side, counters
   * - ``clk_ahb``
     - 2.0 ns (500 MHz)
     - 10 ns (100 MHz)
     - 60 ps
     - 8 ps
     - AHB slave, queue write side, interrupt

The constraints also derate cells and nets by 5% early and late, and the
SRAM macros by 10%. Every input is assumed to be driven by a BUFx2 and
every output to carry 10 fF. The Liberty views take the real slew and load.

Insertion delay
~~~~~~~~~~~~~~~

Each partition is built to a mean register arrival of 220 ps at SS and
135 ps at FF (Partition floorplans, section Clock tree), and the pipe's
sign-off reads 209.6, 155.6 and 125.2 ps at SS, TT and FF (run 031). The
partitions' timing views give the mean latency of their port registers,
early and late, as the clock tree paths of ``clk_core``, on wires
extracted as sign-off extracts them. Read at the slew that the top gives
each pin, the views agree with flat timing of the same port registers to
within 0.2 ps at SS, TT and FF (run 033). In release 1.0 the views spanned
the earliest register to the latest SRAM clock pin, and their midpoint lay
13 to 15 ps above the port registers at SS, which with the router's own
extraction of the top's branches made the 19 ps gap of that release.

The top feeds each partition over a branch of two RVT buffers, sized on
OpenRCX's extraction so that every partition's port registers meet the
partitions' mean at SS and FF together, and delays its own registers by a
chain of LVT buffers. On the layout of release 1.1, flat timing puts each
level's port registers at these means against the block's mean over all of
them:

.. list-table:: Port register arrival against the block's mean, flat timing, release 1.1, ps
   :header-rows: 1

   * - Level
     - SS, mean
     - SS, widest register
     - FF, mean
     - FF, widest register
   * - ``usid_top`` (7 port registers)
     - +6.5
     - 7.8
     - -1.8
     - 2.8
   * - ``u_pipe0`` to ``u_pipe3`` (825 each)
     - -1.3 to +1.7
     - 10.1
     - -1.3 to +1.6
     - 8.9
   * - ``u_ecmp`` (1,015)
     - +0.7
     - 9.3
     - -0.8
     - 6.8

The block's mean is 362.8 ps at SS and 218.6 ps at FF from the clock pin.
Within a pipe the port registers span 16.7 ps at SS and 12.5 ps at FF, so
no balance of the branches can bring every one of them within 8 ps of the
mean. The top's registers sit 6.5 ps late at SS and 1.8 ps early at FF,
because the LVT delay chain in front of them grows more from FF to SS
than the partitions' branches and trees do. Partition-edge paths timed
from the views now agree with flat timing to within the views' 0.2 ps, and
every such path was also timed flat and passes.

The partitions balance their port registers on the global routes before
repair (Partition floorplans, section Routing; run 039). In release 1.4
the port registers of ``u_pipe0`` span 10.6 ps at SS, from 5.9 ps before
their mean to 4.7 ps after it. Flat timing of release 1.4 (runs 042 and
043):

.. list-table:: Port register arrival against the block's mean, flat timing, release 1.4, ps
   :header-rows: 1

   * - Level
     - SS, mean
     - SS, widest register
     - FF, mean
     - FF, widest register
   * - ``usid_top`` (8 port registers)
     - +8.5
     - 9.8
     - +1.0
     - 2.4
   * - ``u_pipe0`` to ``u_pipe3`` (828 each)
     - +0.6 to +1.7
     - 6.4
     - -0.7 to +1.4
     - 5.1
   * - ``u_ecmp`` (1,018)
     - -3.5
     - 9.6
     - -1.0
     - 6.7

The block's mean is 367.6 ps at SS and 219.3 ps at FF. The top's mean is
the nearest to its limit of 10 ps, for the reason above.

.. list-table:: Clock arrival at the block's registers, ps
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (run 034)
     - Liberty clock tree path, least to most
   * - ``clk_core``
     - SS
     - 369.5
     - 338.8 to 387.8
   * - ``clk_core``
     - TT
     - 272.6
     - 252.2 to 286.2
   * - ``clk_core``
     - FF
     - 216.6
     - 202.6 to 229.3
   * - ``clk_ahb``
     - SS
     - 96.3
     - 75.5 to 85.9
   * - ``clk_ahb``
     - TT
     - 70.0
     - 55.8 to 64.5
   * - ``clk_ahb``
     - FF
     - 55.3
     - 45.0 to 52.5

The mean arrivals are sign-off's, measured from the input of the BUFx2 that
the constraints put in front of each clock pin. The tree paths are those of
the Liberty views of the same layout, measured from the pin at the smallest
input slew, and they span the earliest to the latest register with the
derates. The registers at the block's ports lie within 1.2 ps of the mean
on ``clk_core`` and 2.4 ps on ``clk_ahb``, and the clock slew at TT is at
most 26.3 ps (run 034).

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip must therefore balance the
parser's launching registers, the next stage's capturing registers and the
AHB master to that mean, which means that the clock reaches the block's
``clk_core`` pin about 370 ps earlier at SS than it reaches those
registers. Any skew left between them comes out of the margins in section
Port budgets. For example, a parser clocked 3 ps ahead of the block's
mean would break hold on the header inputs at FF, which have 3.6 ps flat
(run 034).

Resets
------

``rst_core_n`` and ``rst_ahb_n`` are low active and asynchronous, and the
chip can drive them from any clock or none. Each must be held low for at
least 16 cycles of the slower running clock, which is 32 ns at the function
mode clocks and 160 ns if both clocks still run at 100 MHz. No ASAP7 scan
flop has an asynchronous reset, so every flop in the block resets
synchronously. Both clocks must therefore run while the resets are low.

Both assertion and release are synchronized inside the block, so every
partition enters and leaves reset at the same edge. The partitions take
the reset at the 15th ``clk_core`` edge after ``rst_core_n`` falls (the
twelve-stage synchronizer and delay chain, the top's driver register and
each partition's port register). The release takes the same path, and the
first header looked up is the one sampled at the 15th edge after
``rst_core_n`` rises. The AHB slave starts answering pushes and
core-domain accesses with ERROR within three ``clk_ahb`` cycles of
``rst_core_n`` falling, ahead of the core, and goes on until it has seen
the core leave reset. While ``rst_ahb_n`` is low or being synchronized,
``ahb_hreadyout`` stays low. Either reset can be applied alone, and lookups
go on under an AHB reset alone. What each reset clears is in the
specification, section Resets.

``rst_ahb_n`` is asserted only while the AHB fabric is itself in reset.
Because ``ahb_hreadyout`` stays low through the block's AHB reset, a reset
of the block alone while the bus runs would hold the bus for any transfer
addressed to the block. That includes IDLE transfers, which AHB-Lite
requires to be answered at once.

The raw reset pins are timed only to the first synchronizer stage, with a
maximum delay of 889 ps and no hold check (slack +669.1 ps at SS, run 031).

After power-up, both resets are applied. The SRAMs start with random
contents, so software must write every local, wide and member entry before
it enables any range (the interface specification, section AHB
registers). After shift mode, both resets must be applied again before the
block returns to normal operation (section Scan).

Update slot and results
-----------------------

The sequencer writes every copy of a table entry in one idle slot that the
parser gives it. It raises ``bubble_req`` for exactly one cycle, and the
parser answers with ``bubble_gnt`` high for one cycle, in the cycle in
which it presents the idle slot on all four header ports. The delay from
request to grant is the parser's choice. A grant in the cycle of the
``bubble_req`` pulse or later answers the request, and a grant before the
pulse is ignored. At most one request is outstanding. Requests are at
least 16 cycles apart, counted from one pulse to the next, and each comes
at least four cycles after the grant before it. ``bubble_req`` is low
during a core reset, and the reset forgets an outstanding request.
Updates cost at most one slot in 16, and exactly one in 16 when the queue
never empties and each grant comes at most 12 cycles after its request.
The testbench measured 4.0 lookups per cycle, and 3.75 with updates at
the full rate and every grant in the cycle after its request (run 043).

A header sampled with ``hdrk_valid`` high at the edge that ends cycle t
gives its result on ``resk_*`` in cycle t + 16, with ``resk_valid`` high,
whatever the action. The testbench measured 16 cycles for every result
(run 030). Results come out in header order with no back-pressure. While
``resk_valid`` is low, the other result outputs hold the last valid result.
The handshake, the outcomes and the registers are given in full in the
interface specification.

Port budgets
------------

The delays below are the chip's share of each path, counted from the mean
clock arrival at the block's registers (section Clocks). The block's share
is the period less the setup uncertainty and the chip's share. A minimum
delay of 0 means that the block counts on nothing, so an input may change
as early as the mean clock arrival, and an output may change that early
too.
The slacks are those that the block leaves inside its own share.

.. list-table:: Port budgets of ``usid_top`` in function mode, ps
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share, max (min)
     - Block's share
     - Worst setup slack, SS
     - Worst hold slack, FF
   * - ``hdrk_*``
     - ``clk_core``
     - 580 in (0)
     - 282 (top wire 60, pipe 222)
     - +32.2, +34.5 flat
     - +6.2, +3.6 flat
   * - ``bubble_gnt``
     - ``clk_core``
     - 580 in (0)
     - 282
     - +68.6
     - +20.6
   * - ``bubble_req``
     - ``clk_core``
     - 580 out (0)
     - 282
     - +127.1
     - +56.6
   * - ``resk_*``
     - ``clk_core``
     - 440 out (0)
     - 422 (pipe 160, channel 10, ECMP 120, east column 60, margin 72)
     - +202.1
     - +74.8
   * - AHB inputs
     - ``clk_ahb``
     - 900 in (0)
     - 1,040
     - +545.7
     - +11.3
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - ``clk_ahb``
     - 900 out (0)
     - 1,040
     - +559.8
     - +75.3
   * - ``scan_in``, ``scan_out``
     - each chain's clock
     - 100 in and out (0)
     - 762 on ``clk_core``, 1,840 on ``clk_ahb``
     - +184.2
     - +12.2
   * - ``rst_core_n``, ``rst_ahb_n``
     - none
     - 
     - 889 to the first synchronizer stage
     - +720.9
     - not checked
   * - ``scan_en``
     - none
     - 
     - constant in each mode
     - not timed
     - not timed

Slacks are from the top's sign-off in run 034 (release 1.1), read by
port group in OpenSTA on sign-off's layout and parasitics, and those marked
flat are from flat timing on the same layout. In shift mode the scan ports get 5 ns
each way, half the 10 ns period, and the other ports keep their function
mode delays. ``scan_in[47:0]`` and ``scan_out[47:0]`` are timed on
``clk_core``, bits 49 and 48 on ``clk_ahb``.

The thinnest margins are on the header inputs. Their setup slack rests on
the pipe's 222 ps share, where the pipe alone reads +8.5 ps (run 031). The
pipe's header paths carry less hold padding than in run 025, which bought
that setup margin at SS (run 029), and their hold at FF is +6.1 ps in the
pipe alone. At the top, every header input with less than 6 ps of hold at
FF gets a BUFx2 before the pipe's pin (119 of 1,332), which leaves +6.2 ps
in the top's sign-off and +3.6 ps flat (``hdr0_key[47]`` into
``u_pipe0``'s S1, run 034). That is the thinnest hold in the block. It
rests on the minimum delay of 0, so the 3.6 ps are also the chip's own
hold margin at the header pins, and any skew that clocks the parser ahead
of the block's mean comes out of them. The budgets of every level, the partitions' included, are in the
generated Port budgets table.

Power
-----

The block has one supply, VDD at 0.7 V, and its ground VSS. It draws
274.2 mW at TT on the testbench's workload (run 031), nearly all of it in
the partitions (43.2 mW in each pipe and 98.4 mW in the ECMP partition).

Each partition has rails on M1 and M2 and straps on M5 and M6 every
5.4 um, and its M6 straps are its supply pins. The top has rails in its
own rows, M7 straps of 0.544 um in VSS and VDD pairs every 10.8 um, which
join the partitions' M6 pins through V6 cuts, and a further M7 pair across
the middle of the four pipes. Above them is a mesh of 1.6 um straps on M8
(horizontal) and M9 (vertical), with a VSS and a VDD strap in every 5.2 um.

Bumps
~~~~~

The drop analysis assumes bumps on a square array at a pitch of 30 um,
with pads of 14 um on M9, VDD and VSS alternating like a checkerboard and
centred on the die. That is 8 x 8 sites, 32 bumps on each net, with the
first at (18.984, 18.795) um and VDD wherever the column and row numbers
add up to an even number, so the south-west bump is VDD. The block's supply
pins are the pieces of its M9 straps under each pad, 84 for each net
(run 031). The
abstract also shows the ends of the M8 straps and of the M1 and M2 rails at
the die edge as supply pin shapes, but the analysis takes no current
through them, so the chip should not count on them.

Each bump feeds 2p\ :sup:`2` of the die (1,800 um\ :sup:`2` at 30 um) and
carries about 11.5 mA, and the drop in the top's grid grows with the pitch
(the specification, section Power grid and bumps).

.. list-table:: Worst static drop in the top's grid, % of 0.7 V (limit 1.5)
   :header-rows: 1

   * - Bump pitch, pad
     - VDD
     - VSS
     - Run
   * - 25 um, 12 um
     - 1.30
     - 1.25
     - 024
   * - 30 um, 14 um
     - 1.18
     - 1.10
     - 024
   * - 40 um, 16 um
     - 1.50
     - 1.66
     - 024
   * - 30 um, 14 um, final partitions
     - 1.18
     - 1.10
     - 031

The trials of run 024 used the partitions' power of an earlier layout, and
run 031 repeated the 30 um figures on the final partitions. The chip must
provide the 30 um array over the block. A coarser array would need a
thicker top metal than M9. The worst points are at the middle of the pipes,
in pipe 3 on VDD and pipe 0 on VSS (run 031).

Drop budget
~~~~~~~~~~~

The static drop limit is 2% of 0.7 V on each rail, split as 0.5%
inside a partition and 1.5% in the top's grid from the bumps down to the
partitions' supply pins. The top's analysis holds the bump pins at an ideal
supply.

.. list-table:: Static drop, % of 0.7 V
   :header-rows: 1

   * - Part
     - Budget
     - VDD
     - VSS
     - Run
   * - pipe
     - 0.5
     - 0.472
     - 0.449
     - 031
   * - ECMP partition
     - 0.5
     - 0.360
     - 0.315
     - 031
   * - top grid, bumps to partition pins
     - 1.5
     - 1.18
     - 1.10
     - 031
   * - block, worst partition and top grid
     - 2.0
     - 1.65
     - 1.55
     - 031
   * - left of 2%
     - 0
     - 0.35 (2.5 mV)
     - 0.45 (3.1 mV)
     - 

By the budget, the block takes the whole 2%, so none of it is allocated to
the chip's own grid, its bumps or the package. What is left is measured
headroom, 0.35% on VDD and 0.45% on VSS. Note that these sums are
pessimistic, since the pipe's own worst point lies at an SRAM macro 50 um
from the pipe's west edge, and the top grid's at the pipes' middle, 84 um
from it.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Partitions
     - Top
   * - M1, M2
     - rails, signals on M2
     - rails, signals on M2
   * - M3 to M6
     - signals, supply straps on M5 and M6
     - signals
   * - M7
     - nothing
     - signals, the ``clk_core`` trunk, supply straps
   * - M8, M9
     - nothing
     - supply mesh, bump pads on M9

The top's signals run on M2 to M7, with 18.3 mm of its 81.3 mm of wire on
M7 and none on M1, M8 or M9 (run 031). The ``clk_core`` trunk runs down the
central channel on M7, 0.16 um wide with 0.144 um spacing (run 020).

The abstract obstructs M8 and M9 over nearly the whole die, and M1 to M7
wherever the block has metal. The chip should route no wire over the block, and
only its bumps land on it. The free tracks that the abstract leaves on M7,
between the top's own wires, lie over the partitions and the top's logic,
and no crosstalk analysis covers a chip wire there. The pins are reached
from outside the outline, on M4 at the west and east edges and on M5 at the
north edge.

Scan
----

Every flop is scanned except the reset synchronizers and the four macro
hold flops of each partition. Each level has its own chains, each chain
lies in one clock domain, and each level's chains were stitched by
location after placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Clock
     - Flops per chain
   * - ``usid_pipe`` k
     - 10
     - ``scan_in[10k+9:10k]``, ``scan_out[10k+9:10k]``
     - ``clk_core``
     - 560 or 561
   * - ``usid_ecmp``
     - 6
     - ``scan_in[45:40]``, ``scan_out[45:40]``
     - ``clk_core``
     - 502 or 503
   * - ``usid_top``
     - 2
     - bits 46 and 47
     - ``clk_core``
     - 187 and 187
   * - ``usid_top``
     - 2
     - bits 48 and 49
     - ``clk_ahb``
     - 284 and 284

The flop counts are those of release 1.4, spare flops included (section
Spare cells), from the scan shift simulation of the routed block (run
043). In shift mode both clocks run at 100 MHz, so loading the longest
chain takes 561 cycles, or 5.61 us. Every ASAP7 scan flop has only a QN
output, so each chain inverts at every stage, and a chain's ``scan_out`` can
carry its data inverted. The chain lists that the layout writes for each
level give the parity of each chain.

``scan_en`` is a static mode signal, not a timed functional one. Sign-off
holds it at 0 in function mode and at 1 in shift mode by case analysis, so
no path from it is timed in either mode. The chip must set it before the
first clock edge of a mode and hold it steady through that mode, for
example by switching it with the clocks stopped. Besides selecting the scan
input of every flop in the chains, ``scan_en`` turns every clock gate on
and holds the chip enable of every SRAM macro low, so the macros keep their
contents through shift mode. Each partition goes on holding its macros'
chip enables low after shift mode until the core reset that follows has
been released at the partition, and a core reset of at least the specified
length releases the hold.

Shifting leaves every flop in the chains with arbitrary contents, and
every output, ``bubble_req``, ``irq`` and the AHB responses included, means
nothing while ``scan_en`` is 1. Both resets must therefore be applied after
shift mode before the block is used again (the specification, section
Scan).

Spare cells
-----------

From release 1.3 every level carries spare groups for fixes in metal
alone. Each group has thirteen cells in RVT, named ``spare_g<group>_<index>``:
index 0 a TIELOx1, 1 to 10 INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1,
OAI21x1, XOR2x1, XNOR2x1, AND2x2 and OR2x2, and 11 and 12 two SDFHx1. The
tie cell drives every gate input and both flops' D pins, and the gates'
outputs are open. The figures are from the routed levels of release 1.4
(runs 042 and 043).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells (gates, flops, ties)
     - Share of the function cells, of their area
     - Farthest register from a group, from a spare flop of its clock
     - Spare flops' clocks
   * - ``usid_pipe`` (each of four)
     - 20
     - 260 (200, 40, 20)
     - 1.54% of 16,836, 1.16% of 3,144 um2
     - 21.1 um, 21.3 um
     - 40 on ``clk_core``
   * - ``usid_ecmp``
     - 25
     - 325 (250, 50, 25)
     - 1.72% of 18,945, 1.59% of 2,871 um2
     - 20.0 um, 21.1 um
     - 50 on ``clk_core``
   * - ``usid_top``
     - 7
     - 91 (70, 14, 7)
     - 1.25% of 7,291, 1.37% of 932 um2
     - 17.2 um, 19.0 um
     - 9 on ``clk_core``, 5 on ``clk_ahb``

Every register of a level has a group within 25 um (Manhattan, at cell
origins) and a spare flop of its own clock within 25 um. In the top, a
group's flops take the clocks of the registers within 22 um of it, one of
each where both meet, so a new register in the AHB logic takes a
``clk_ahb`` spare and makes no crossing that the design lacks. The spare
flops are sinks of their clock's tree and links of the level's scan chains
(SE on ``scan_en``, SI from the chain, QN to the next scan input alone), so
using one changes no tree and no chain. The chain lengths in section Scan
include them.

The spares and tie cells are placed LOCKED and keep their places through
every repair, legalization and fill; the gates and tie cells are
dont_touch. The groups sit outside macro halos, channels, a 3 um band
along the edges with pins and the rows of the header and result port
registers. The table of each level's spares, with group, index, name,
place, cell, function and clock, is generated from the routed database by
the target check (``make TARGET_STAGE=route check-targets``, then ``make
spare-tables``) and committed in doc/spares.

A metal-only fix uses them so:

1. Find the nearest free spare of each function needed in the level's
   table, within the group nearest the logic to change.
2. Take the spare's inputs off the group's tie net and put them on the
   function nets, and connect its output (open until then) to the loads.
   A spare flop keeps CLK, SE and SI; its D moves from the tie net to the
   new logic, and its QN, which already feeds the next scan input, also
   feeds the new loads, so the chain stays whole. QN inverts, as on every
   flop of the kit.
3. Reroute only the touched nets on the frozen base layers, and keep the
   unused spares on their tie cell.

The target check of release 1.4 shows for every level that the spares are
as planned: share, area, group contents, reach for logic and for a flop
of each clock, every spare input on its tie cell, no gate output loaded,
every spare flop in a chain with its output on the next scan input alone,
the lock status and dont_touch.

SRAM macros
-----------

The pipe holds six ``fakeram7_256x34`` (the action tables) and the ECMP
partition sixteen ``fakeram7_256x32`` (the member tables), 40 macros in the
block. These are abstract models of the ASAP7 kit. Their timing views are
typical only, and every corner uses them with a 10% derate either way, so
every timing figure on a path through a macro is an estimate. Sign-off
counts each macro at 2.0 mW, so the power and drop figures are estimates
too. The macros have no layout. The GDS holds them as empty cells of their
own name, and DRC and LVS took them as their LEF pins. Real SRAMs will need
their own views, timing, power and layout.

What was checked
----------------

Checked:

- Whole sign-off of each level with the release bars, all passing in run
  043 (release 1.4), the top on the partitions' routed views and GDS.
  Setup slack at SS is +14.5 ps in the pipe, +16.8 ps in the ECMP
  partition and +44.6 ps at the top. Hold slack at FF is +8.4, +9.4 and
  +10.2 ps. The router left no marker at any level, and DRC and LVS
  pass within the limits below.
- Flat timing of the whole block at SS and FF in both modes, on the
  signed-off netlists and their parasitics (run 043). Setup and hold pass
  on every path, every crossing of a partition edge included: the worst
  setup is +33.5 ps at SS and the worst hold +6.7 ps at FF. The port
  register balance passes at both corners: at SS the top's port
  registers sit 8.5 ps after the block's mean (limit 10) and the widest
  port register is 9.8 ps from it (limit 12).
- The hand-off of release 1.4 (run 043, 60 files) and its standalone
  timing in the router's timer: ten of twelve cases agree with sign-off
  within 2 ps; the top's shift-mode setup at SS and FF reads 6.4 and 2.9
  ps under sign-off's, a miss of that timer's same-net switching model
  (run 043's record).
- The clock comparison of every partition's port registers alone, on the
  views and flat at SS, TT and FF (run 043).
- The spare cells of every routed level, by the target check on the
  layout's databases, and its self-test on damaged copies (run 043).
- Static drop at every level, against 0.5% in the partitions and 1.5% in
  the top's grid (run 043).
- Function, by the self-checking testbench against the reference model,
  with ten runs including ``saturate``, at every level's sign-off (run
  043), with the gate-level simulation of each level's netlist. The runs
  check requests every 16 cycles at the full update rate, grants before
  a request ignored, and every table word after shift mode with writes
  in front of the macros as ``scan_en`` falls.
- Equivalence of each level's netlist with its RTL, with ``scan_en`` at 0
  (run 043).
- The clock domain crossings at the top, by structure (run 043).
- The scan shift simulation through all 50 chains of the routed block,
  spare flops included, and the four-state reset check on the RTL and on
  the routed block (run 043).
- The ECO of release 1.2 on release 1.1's routed top (runs 035 and 036).

Not checked:

- Silicon. ASAP7 is a predictive kit, and no figure here has been measured.
- The SRAMs, beyond their abstract models (section SRAM macros).
- Corner variation of the wires. ASAP7 has one set of RC rules, so the
  slow, typical and fast extractions are the same.
- Crosstalk and noise. Sign-off's timing is static timing on the extracted
  wires, and no signal integrity analysis was run.
- Dynamic drop, electromigration limits and the effect of drop on timing.
  The drop figures are static, on TT power from a simulation without cell
  delays, so glitch power is left out.
- Drop in the chip's grid, bumps and package, and any bump array other
  than the ones in section Power.
- All of the DRC deck's windows. The deck ran on 125 of the top's 625
  windows and 36 of the pipe's 102 (run 034). At the top, 154,508 markers
  in 16 rules that stock blocks break too were not judged.
- Devices in LVS. ASAP7 has no LVS deck, so the metal and vias were traced
  to the cells' pins, and at the top the partitions were traced to their
  pins only.
- Antennas. The kit has no antenna rules.
- Flat timing at TT.
- Scan test patterns and fault coverage. Only shifting was simulated, and
  the equivalence check compares nothing in shift mode.
- Any ECO beyond the one of release 1.2, and any fix made with the spare
  cells.
