Yellowwood-USID specification
=============================

Yellowwood-USID is the SRv6 micro-SID local function lookup of a 12.8 Tb/s
leaf switch, built in ASAP7 at 1.125 GHz (889 ps). The chip carries four of
these blocks, one for each quarter of its ports. Each block has four
identical lookup pipes that take one header per cycle each, a shared ECMP
partition that chooses a member for adjacency cross-connects, and a top
level with the AHB-Lite slave, the update queue and the sequencer. Every
result leaves exactly 16 core cycles after its header arrived, whatever the
action, because the next stage of the switch schedules results by count.

The ports and registers, with every outcome that software or the parser can
observe, are in the interface specification, Yellowwood-USID interface. This page
explains how the block works and derives its main sizes and margins.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level (module)
     - Instances
     - Cells (estimate)
     - Macros
   * - ``usid_top``
     - the block
     - 10,000
     - none of its own
   * - ``usid_pipe``
     - ``u_pipe0`` to ``u_pipe3``, one hardened abstract
     - 20,000 each
     - six ``fakeram7_256x34``
   * - ``usid_ecmp``
     - ``u_ecmp``
     - 22,000
     - sixteen ``fakeram7_256x32``

Both partitions are instantiated with no parameter override, so the four
pipes share one netlist, one LEF and one Liberty set. The number of ranges
in each pipe, ``NUM_RANGES`` in ``usid_pkg``, is the sizing parameter
(planned 32, accepted 16 to 48). The first synthesis counted the pipe at
8,817 cells with 16 ranges, 10,459 with 32 and 12,121 with 48, so
``NUM_RANGES`` is 48, the value nearest to the estimate (run 001). The
levels stay well under their estimates: about 63,500 cells in all after
synthesis and 75,500 after placement, against 112,000.

The first full pass to GDS (runs 025 and 026) replaces those estimates with
the planned sizes below, which later runs are compared with. Nothing is
added to reach a size and nothing is cut to stay under one.

.. list-table:: Planned cells after routing (fillers, taps and macros not counted)
   :header-rows: 1

   * - Level
     - After synthesis
     - After routing
     - Run
   * - ``usid_pipe``, each of four
     - 11,700
     - 16,300
     - 025
   * - ``usid_ecmp``
     - 13,200
     - 18,600
     - 025
   * - ``usid_top``, own logic
     - 3,500
     - 8,200
     - 026
   * - block
     - 63,500
     - 92,100
     - 025, 026

Normal operation
----------------

A header is a 128-bit destination, a 188-bit flow key, 16 bits of metadata
and a valid bit. The destination holds a 32-bit locator block (bits 127:96)
followed by a container of 16-bit micro-SIDs. A pipe does the following
for each valid header:

1. It compares bits 127:96 with the four local blocks. A block matches
   only when its valid bit is set.
2. It takes the active micro-SID (bits 95:80) and compares it with every
   range. A range matches when its valid bit is set and
   ``lo <= usid <= hi``. The lowest-numbered matching range wins.
3. If both a block and a range matched, the range's kind says which table
   to read. A local range reads the 1,024-entry action table at
   ``(base + usid - lo) mod 1024``. A wide range treats the micro-SID and
   the 16 bits after it (bits 79:64, the argument) as one 32-bit function
   and reads the 512-entry wide table at ``(base + argument) mod 512``.
4. The entry read is corrected by its SEC-DED code and decoded into one of
   three actions, described below. Anything else is a miss.
5. For a cross-connect, the pipe sends the entry's member base and count
   to its lane of the ECMP partition, which has meanwhile taken a CRC-32 of
   the flow key. The lane scales the hash into the member range and reads
   its own copy of the member table.
6. The pipe assembles the result and drives it through its ECMP lane to the
   east pins.

Actions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Action (code)
     - Result kind
     - Destination out
     - Argument out
   * - shift-and-forward (0)
     - 1 (shift)
     - container shifted up by 16 bits after a local entry, 32 bits after a
       wide entry, zeros shifted in
     - next table ID (param 15:0)
   * - decapsulate (1)
     - 2 (decap)
     - unchanged
     - table ID (param 15:0)
   * - adjacency cross-connect (2)
     - 3 (xconnect)
     - shifted as for shift-and-forward
     - the 26-bit member word (egress port and next hop)
   * - reserved (3), invalid entry, no block, no range
     - 0 (miss)
     - unchanged
     - 0
   * - uncorrectable action or member word
     - 4 (error)
     - unchanged
     - 0

A shift keeps the block and moves the rest of the container up. For
example, with block ``2001:0db8`` and a local entry,
``2001:0db8:0100:0200:0300::`` becomes ``2001:0db8:0200:0300::``. A wide
function takes two micro-SIDs, so after a wide entry the container moves by
32 bits: ``2001:0db8:f001:0007:0123::`` becomes ``2001:0db8:0123::``, and
the next lookup sees 0123, not the argument 0007.

Entry formats
~~~~~~~~~~~~~

All fields are given from the most significant bit down.

.. list-table:: Action word (27 data bits, local and wide tables alike)
   :header-rows: 1

   * - Bits
     - Field
   * - 26
     - valid; an invalid entry gives a miss
   * - 25:24
     - action code (0 shift, 1 decap, 2 cross-connect, 3 reserved)
   * - 23:21
     - reserved, written as zero and ignored
   * - 20:0
     - param: the table ID in 15:0 for shift and decap; for a cross-connect,
       the member count in 20:10 and the member base in 9:0

.. list-table:: Member word (26 data bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 25:16
     - egress port
   * - 15:0
     - next hop

.. list-table:: Range entry (44 bits, held in flip-flops)
   :header-rows: 1

   * - Bits
     - Field
   * - 43
     - valid
   * - 42
     - kind (0 local, 1 wide)
   * - 41:32
     - base (bit 41 is ignored for a wide range)
   * - 31:16
     - hi
   * - 15:0
     - lo

.. list-table:: Local block entry (33 bits, held in flip-flops)
   :header-rows: 1

   * - Bits
     - Field
   * - 32
     - valid
   * - 31:0
     - prefix, compared with destination bits 127:96

Overlapping ranges are legal; the lowest-numbered match wins. A range with
``lo > hi`` never matches.

Member choice
~~~~~~~~~~~~~

The ECMP lane takes a CRC-32 of the 188-bit key with the IEEE 802.3
polynomial 0x04C11DB7, initial value 0xFFFFFFFF, bit 187 first, no bit
reflection and no final inversion. It forms
``hash * count + base * 2**32`` as one 43-bit sum and takes bits 41:32 as
the member index. That is ``(base + floor(hash * count / 2**32)) mod 1024``,
so a flow always gets the same member and the flows spread evenly over
``count`` members. Count 0 behaves as count 1 and returns the base member. A
base plus offset past 1,023 wraps to the start of the table. Counts above
1,024 are legal and wrap the same way. Index bits 9:8 select one of the
lane's four macros and bits 7:0 the word.

SEC-DED code and error status
-----------------------------

Both words use an extended Hamming code. Codeword bit 0 is the overall
parity, bits at the power-of-two positions 1, 2, 4, 8, 16 (and 32 for the
action word) are the Hamming check bits, and the data bits fill the other
positions in ascending order, data bit 0 at position 3. Each Hamming check
bit makes the XOR of all positions whose index has that bit set equal to
zero, and bit 0 makes the XOR of the whole codeword zero.

.. list-table::
   :header-rows: 1

   * - Word
     - Data bits
     - Hamming positions
     - Codeword
   * - action
     - 27
     - 1 to 33
     - 34 bits, ``fakeram7_256x34``
   * - member
     - 26
     - 1 to 31
     - 32 bits, ``fakeram7_256x32``

The decoder computes the syndrome (the XOR of the indices of all set bits
in positions 1 and up) and the overall parity. The status follows the
per-word Hamming scheme of ETROC2 Testing and Performance, section "SEU
test for readout chain":

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Parity
     - Status
     - Meaning
   * - 0
     - even
     - 00
     - clean
   * - any, pointing inside the word (0 means bit 0)
     - odd
     - 01
     - one bit flipped; corrected
   * - not 0
     - even
     - 10
     - two bits flipped; not correctable
   * - pointing past the last position
     - odd
     - 10
     - more than one bit flipped; not correctable

A result's ``err`` is the worst status of the words it read (10 over 01
over 00). A miss that read no word has status 00. A corrected word is not
written back. Each corrected and uncorrectable word of a valid lookup
counts once in the core domain, by table (local, wide, member), and an
uncorrectable one sets the sticky interrupt flag.

The check bits are computed once, in the top's encoder, and the same
codeword goes to every copy. An update with the raw flag set writes the
given codeword unencoded, which is how tests plant errors.

Pipeline
--------

A header is at the pins in cycle 0. Its stage ``Sn`` register is loaded at
the clock edge that ends cycle ``n-1``, so the header is "in Sn" during
cycle ``n``, and its result is at the result pins during cycle 16. The
stations S1 to S16 are the only registers on the lookup path, and every
action takes all sixteen; a miss rides the same stages with nothing to do.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Register and the logic that feeds it
   * - S1
     - pipe, west edge
     - port registers: valid, destination, key, metadata
   * - S2
     - pipe, east edge
     - key into the hop register towards the ECMP; destination and metadata
       into the delay line
   * - S3
     - pipe; ECMP
     - delay line; the ECMP lane captures the key (no logic)
   * - S4
     - pipe; ECMP
     - block match and range compare, one lo/hi pair per range; the slot
       check; CRC-32 of the key
   * - S5
     - pipe, beside the macros
     - lowest matching range selected, table index formed: macro address
       and control register
   * - S6
     - pipe
     - macro read (the macro's own input register)
   * - S7
     - pipe, beside the macros
     - raw 34-bit codeword, registered in the wrapper
   * - S8
     - pipe
     - SEC-DED correction and two-bit status
   * - S9
     - pipe, east edge
     - action decode; member base, count and range valid into the hop
       register
   * - S10
     - ECMP
     - range captured (no logic), beside the hash held since S4
   * - S11
     - ECMP, beside the macros
     - ``hash * count + base * 2**32``, bits 41:32: macro select and address
   * - S12
     - ECMP
     - member macro read
   * - S13
     - ECMP, beside the macros
     - raw 32-bit codeword, registered in the wrapper
   * - S14
     - ECMP, west edge
     - SEC-DED correction; member, status and valid into the return hop
       register
   * - S15
     - pipe, east edge
     - member captured (no logic)
   * - S16
     - pipe, east edge
     - result assembled and registered, then driven through the ECMP lane's
       feedthrough to the east pins

The block match and range compare sit in front of S4 and the selection in
front of S5, not one stage earlier as first planned, because the update
command cannot reach the pipe's range registers before cycle 3 (see
Updates). The hash is held in S5 to S10 so that the hash and range of one
header meet in S10, and S11 forms the product and sum from registers alone.

The destination and metadata ride a delay line from S1 to S15 whose stages
are clock-gated by the valid bit of the stage before. The S16 result
register loads only for a valid header; while ``res_valid`` is low, the
other result outputs hold the last valid result. The ECMP lane's registers
are not gated.

Latency budget
~~~~~~~~~~~~~~

The hop each way between a pipe and its ECMP lane takes one cycle with no
logic (S2 to S3, S9 to S10, S14 to S15). The result leaves S16 at the pipe's
east edge and crosses the ECMP lane and the east column with no register,
since no stage is spare. The 16 cycles are therefore fixed: S1 port
registers, one idle hop stage, two compare and select stages, three for
the macro, one to correct, one to decode, one hop, four in the ECMP, one
hop and one to assemble.

Updates
-------

Software pushes an update (table, index, data and a raw flag) over AHB. The
push enters an eight-entry asynchronous queue from the AHB domain to the
core domain. The sequencer pops one entry, encodes it (unless raw), and
pulses ``bubble_req`` for one cycle. The parser answers with ``bubble_gnt``
high in the cycle in which it presents an idle slot on all four header
ports. Each request earns exactly one grant, in the cycle of the pulse or
later, and at most one request is outstanding. A grant before the pulse, or
with no request outstanding, is ignored and its slot passes as it came, so
a valid header in it is looked up normally.

The command then rides the update bus, and each partition delays it to the
stage of its table, so that every copy is written in the one cycle in which
the slot passes that stage. Taking cycle 0 as the cycle in which
``bubble_gnt`` is at the pin:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the command is
     - Where the slot is
   * - 0
     - ``bubble_gnt`` at the pin
     - header pins
   * - 1
     - grant register in the top (north-west corner)
     - S1
   * - 2
     - update bus register in the top
     - S2
   * - 3
     - each partition's update port register; ranges and blocks are
       written at the end of this cycle; a valid header in the slot is
       dropped and counted
     - S3
   * - 4
     - pipe shift stage 1, which loads the S5 macro register
     - S4
   * - 5
     - S5 register holds the action or wide write; the macro writes at the
       end of this cycle
     - S5
   * - 10
     - ECMP shift stage 7, which loads the S11 macro register
     - S10
   * - 11
     - S11 register holds the member write in all four lanes
     - S11

The range and block registers are read in cycle 3 by the header in S3 and
in cycle 4 by the header in S4. A write at the end of cycle 3 is therefore
seen by every header behind the slot and by none ahead of it, in both
stages. A macro word is read by one stage only, so a lookup never sees a
mix of old and new fields.

Requests are at least 16 cycles apart, counted from one ``bubble_req``
pulse to the next. A request also comes at least four cycles after the
grant before it, because the sequencer pops the next entry only after that
grant. Two commands therefore reach the partitions at least four cycles
apart and never share a shift line stage, and the pipe's update port
register holds each command until the S5 register has taken it. With the
queue never empty and each grant at most 12 cycles after its request, a
request comes every 16 cycles and one entry is written every 16 cycles.
Updates then cost one header slot in 16, and the lookup rate with updates
at full rate is ``4 * 15/16 = 3.75`` per cycle.

Power-up contents
~~~~~~~~~~~~~~~~~

Nothing clears the macros. An unwritten word holds random bits, which can
decode as a valid entry or raise a false uncorrectable interrupt. Software
must write every action, wide and member entry after power-up before it
enables any range, and the simulation models of the macros start with
random contents.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - ``clk_core``
     - 0.889 ns
     - 10 ns
     - pipes, ECMP, sequencer, queue read side, counters
   * - ``clk_ahb``
     - 2.0 ns
     - 10 ns
     - AHB slave, queue write side, interrupt

The two clocks are asynchronous. The crossings are the update queue (Gray
pointers through ``usid_sync``), core-domain accesses from AHB (a
four-phase request and acknowledge handshake carrying the register select
or the interrupt clear), the interrupt (the sticky core flag through
``usid_sync`` to the ``irq`` flop) and the resets.

Each clock can run at any frequency up to its rated one and at any phase,
as long as the period of ``clk_ahb`` is one to four periods of
``clk_core``. This keeps the AHB slave refusing from before the core logic
enters reset until it has left reset. Either clock can be stopped and
started again between AHB transfers, and the block keeps its state.

The top balances ``clk_core`` at the registers that the block's ports and
the partition edges start and end at. In flat timing at SS and at FF, the
mean arrival at each level's port registers must lie within 10 ps of the
mean over all of them, and every port register within 12 ps. Each
partition's timing view gives the mean latency of its port registers as
its clock tree path, so the top can be balanced from the views.

Resets
~~~~~~

``rst_core_n`` and ``rst_ahb_n`` are asynchronous inputs and must be held
low for at least 16 cycles of the slower running clock. Every flip-flop
resets synchronously, because no ASAP7 scan flop has an asynchronous reset.
A reset that asserted asynchronously would reach the synchronous flops of
five partitions at different edges (one pipe could write a table copy that
another had dropped), so both assertion and release are synchronized:
``usid_reset_sync`` is a chain of plain flops whose first stage samples the
raw reset, and its output is registered once in the top's driver register
and once more at each partition's port. Its flops stay out of the scan
chains.

.. list-table::
   :header-rows: 1

   * - Event
     - What it does
   * - core reset alone
     - The AHB slave refuses pushes and core-domain accesses (ERROR) from
       at most three ``clk_ahb`` cycles after ``rst_core_n`` falls. The
       partitions' flops take the reset at the 15th ``clk_core`` edge after
       ``rst_core_n`` falls (the twelve-stage synchronizer and delay chain,
       the top's driver register and each partition's port register), so
       the slave is already refusing when they do. The release takes the
       same path, and the first header looked up is the one sampled at the
       15th edge after ``rst_core_n`` rises. The slave goes on refusing
       until it has seen, through a synchronizer, that the core logic is
       out of reset. The pipelines, the sequencer and its
       outstanding request are cleared, and the ranges and blocks lose
       their valid bits, so every lookup misses. Results of headers in
       flight are lost. Counters and the sticky interrupt flag clear. The
       update queue empties (below). Table contents survive.
   * - AHB reset alone
     - The AHB slave, its handshake and the ``irq`` flop reset, and
       ``ahb_hreadyout`` is held low so that no transfer completes.
       Lookups go on. The update queue empties (below). If the sticky flag
       in the core is still set, ``irq`` rises again once the reset ends.
   * - either reset, update queue
     - The AND of both resets is synchronized into each domain and clears
       both pointers and both synchronizer chains. The sequencer pops
       nothing while its half is held. The core half is released first and
       the AHB half only once it has seen the core half released. Entries
       in the queue are discarded, including any push that completed in
       the last three ``clk_ahb`` cycles before the refusal began. The
       sequencer holds at most one popped entry, the oldest push not yet
       counted in ``CNT_UPDATES``, and it is still written under an AHB
       reset alone. If the core logic enters reset before such an entry
       has reached its table, while it waits for its grant or rides the
       update bus, it is lost in every copy and the table keeps its old
       contents, so software pushes it again.

Scan
~~~~

Every flop is scanned except the reset synchronizers and the four macro
hold flops of each partition. Each level has its own chains, each within
one clock domain and at most about 600 flops, and no chain ends on a
synchronizer's first stage. The chains are stitched by location after
global placement. ``scan_en`` also turns every clock gate on through its SE
pin and holds every macro's chip enable low.

Shift mode leaves the access registers, the update line and the reset
registers in front of the macros with arbitrary contents. Each partition
therefore keeps its macros' chip enables low after shift mode too, until
the core reset that follows has been released at its ``rst_n`` pin. The
hold (``usid_macro_hold``, four plain flops) is set by ``scan_en`` and
clears once the pin has been sampled low at two edges in a row and then
high. One low sample does not count, because the top's reset driver
register is arbitrary for the first edge after shift mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top ports
   * - ``usid_pipe`` (each)
     - 10, ``clk_core``
     - ``scan_in[10k+9:10k]`` for pipe k
   * - ``usid_ecmp``
     - 6, ``clk_core``
     - ``scan_in[45:40]``
   * - ``usid_top``
     - 2 on ``clk_core`` (46, 47) and 2 on ``clk_ahb`` (48, 49)
     - ``scan_in[49:46]``

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1 by case
analysis. Shifting leaves every flop in the chains with arbitrary
contents, and the outputs, including ``bubble_req``, ``irq`` and the AHB
responses, mean nothing while ``scan_en`` is 1. Both resets must therefore
be applied after shift mode before the block is used again. The macros
keep their contents through shift mode and both resets, since their chip
enables are held low by ``scan_en`` and then by the hold. A core reset of
the specified length releases the hold.

Spare cells
~~~~~~~~~~~

From release 1.3 every level carries spare cells, so that a later fix can
be made in metal alone: each pipe (one layout, so all four copies carry
them), the ECMP partition and the top. A spare group holds thirteen cells
of the level's RVT flavour, all from the cells that the flow allows: an
inverter (INVx1), a buffer (BUFx2), NAND2x1, NOR2x1, AOI21x1, OAI21x1,
XOR2x1, XNOR2x1, AND2x2, OR2x2, two scan flops of the design's own type
(SDFHx1) and a tie-low cell (TIELOx1). The tie cell drives every gate
input and both flops' D pins; gate outputs stay open. A group is 1.82 um2,
set as three rows 2.43 um wide so that it also fits the columns beside
the macros, and its cells are named ``spare_g<group>_<index>``: index 0
is the tie cell, 1 to 10 the gates in the order above, 11 and 12 the
flops.

The plan's figures and their derivation:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Derivation
   * - share
     - 1% to 2% of the level's function cells after routing
     - Release 1.1 routed 16,422 function cells in a pipe, 18,655 in the
       ECMP partition and 7,351 in the top, so 13 to 25, 14 to 28 and 6
       to 11 groups. The layout script asks for 1.75% of the function
       cells at global placement, over 13 cells a group, because routing
       grows the cells by a tenth to a fifth (pipe 13,568 to 16,422, ECMP
       16,816 to 18,655 in release 1.1).
   * - flops
     - about one in six spare cells
     - two flops beside ten gates in each group
   * - reach
     - every register within 25 um (Manhattan, cell origins) of a group,
       and of a spare flop of its own clock
     - A diamond lattice of pitch p has a point within p of every place,
       with one point for every 2 x p x p of area. The script keeps the points that
       have a register within p, at the largest pitch up to 20 um that
       gives the groups asked for; the 5 um left below 25 um covers a
       group's offset from its point and the registers' moves in
       legalization. A register still over 22 um from a group, or from a
       spare flop of its clock, gets a group of its own.
   * - clocks
     - a spare flop takes the clock of the registers around it
     - ``clk_core`` in the partitions. In the top, where 61% of the
       registers are on ``clk_ahb``, a group takes the clocks of the
       registers within 22 um, one flop of each where both meet.
   * - placement
     - on the lattice, in the standard-cell area
     - outside macro halos (1.08 um), placement blockages, channels
       between macros up to 12 um wide (the top's 4.32 um and 8.208 um
       channels; the partitions' 15.7 to 20 um gaps between macro pairs
       hold logic and registers and take groups), a 3 um band along the
       die's edges where the pins are, and the rows (one row either side
       too) from the edge to 3 um past each header or result port
       register, whose budgets leave no room for detours. The ECMP
       partition's result path is a feedthrough without registers, and
       the top's parser-side port registers are the slot handshake flops.
   * - scan
     - spare flops in the level's chains
     - SE on ``scan_en``, SI and the scan output in the chain by
       location like any flop, so full scan holds before and after one is
       used; the chains stay at most 600 flops.
   * - protection
     - every spare and its tie cell LOCKED from creation; gates and tie
       cells dont_touch; flops not dont_touch
     - Locked cells do not move in any later legalization, repair or
       fill. The tree builder stops at a dont_touch sink, so the flops
       are kept by their lock alone.
   * - area
     - about 1% to 2% of the level's cell area
     - 1.82 um2 a group; the outlines, port budgets, pin orders and clock
       structure of release 1.1 absorb it, so no die-area goal moves.

The groups are made by ``flow/spares.tcl`` after global placement, before
the chains are stitched and the tree is built. The floorplan and scan
target check reads the spares from each level's database (section
Verification) and writes the table of spares that the ECO scripts and
chip integration use (the integration notes, section Spare cells).

Floorplan
---------

The data flow is west to east through each pipe, with a short hop east into
the ECMP and back. The pipes are stacked as four strips along the west
edge, and the ECMP partition is one column along the east side with one
lane level with each pipe. Every pipe touches the west edge and the ECMP.
No pipe touches the east edge, so each pipe's S16 register drives through a
buffered feedthrough in its ECMP lane to the east pins. The north strip
holds the top's logic.

The outlines, the macro placement, the pin order on every edge and the
derivation of the die size from the first synthesis are in Partition
floorplans, and their figures in the run table. The pipe is 167.184 x 54.000 um at 54% starting utilization, the
ECMP partition 66.528 x 233.280 um at 52%, and the block 247.968 x 247.590
um (aspect 1.002), with 4.32 um channels between the pipes and an 8.208 um
central channel.

Power grid and bumps
--------------------

The static drop limit of 2% of the 0.7 V supply on each rail is shared out
as 0.5% inside a partition and 1.5% in the top's grid, down to the
partitions' supply pins; each SRAM macro counts 2.0 mW.

Each partition has rails on M1 and M2, straps on M5 and M6 every 5.4 um,
and its M6 straps as supply pins (Partition floorplans, section Power
grid). The top has rails in its own rows, M7 straps of 0.544 um in VSS and
VDD pairs every 10.8 um, which cross the partitions' M6 pins and join them
through V6 cuts, and a mesh of 1.6 um straps on M8 (horizontal) and M9
(vertical), a VSS and a VDD strap in every 5.2 um. A further M7 pair
crosses the four pipes at their middle.

Bumps stand on a square array, VDD and VSS alternating like a
checkerboard, centred on the die: at a pitch p, each net has a bump on
every second point, so each bump feeds 2p\ :sup:`2` of the die. The pads
land on M9, and the top's supply pins are the pieces of its M9 straps
under each pad.

The pitch follows from the drop limit. The block draws 274 mW on
0.0614 mm\ :sup:`2`, 6.4 uA per um\ :sup:`2`, nearly all of it in the
partitions, so a bump carries 2p\ :sup:`2` times 6.4 uA per um\ :sup:`2`
(11.5 mA at 30 um), and the drop of its spreading in the M8/M9 mesh grows
with p\ :sup:`2`. To that comes a part that does not depend on the pitch:
each partition's current comes up through its M6 pins, the V6 cuts and the
M7 straps. Sign-off's drop check at three pitches settled the figure
(run 024):

.. list-table:: Worst static drop in the top's grid, % of 0.7 V (limit 1.5)
   :header-rows: 1

   * - Bump pitch, pad
     - VDD
     - VSS
   * - 25 um, 12 um
     - 1.30
     - 1.25
   * - 30 um, 14 um
     - 1.18
     - 1.10
   * - 40 um, 16 um
     - 1.50
     - 1.66

The bumps are at 30 um, with pads of 14 um, the coarsest array tried that
meets the limit on both rails. The worst points are at the pipes' middle.
Chip integration must provide this pitch over the block; a coarser array
needs a thicker top metal than M9.

The check takes each partition's current at the middle of each of its M6
supply pins. The M7 pair over the pipes' middle puts a strap of each net
within 0.6 um of that point, where the regular pitch left 5.4 um along a
pin of 0.288 um; at a 25 um pitch it took the worst point from 1.77% to
1.25% on VSS (run 024).

Port budgets
------------

All budgets count from the mean clock arrival at the registers, and on
every path that crosses a partition edge, the two budgets and the top wire
fit in the period less the setup uncertainty, 889 - 27 = 862 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Launching side
     - Top wire
     - Capturing side
     - Sum
   * - header pin to pipe S1
     - parser 580 (outside)
     - 60
     - pipe 222
     - 862
   * - pipe S2, S9 to ECMP S3, S10 (hop out)
     - pipe 300
     - 60
     - ECMP 502
     - 862
   * - ECMP S14 to pipe S15 (hop back)
     - ECMP 300
     - 60
     - pipe 502
     - 862
   * - pipe S16 to result pin
     - pipe 160, channel 10, ECMP feedthrough 120
     - east column 60
     - outside 440
     - 790
   * - update bus, top register to partition port register
     - top 300
     - 200
     - partition 362
     - 862
   * - reset, top register to partition port register
     - top 300
     - 200
     - partition 362
     - 862
   * - partition event register to top counter
     - partition 300
     - 200
     - top 362
     - 862

The result path keeps 72 ps of its 862 for on-chip variation and clock
skew between the pipe's S16 and the mean arrival. Each partition's
constraints carry its own side of these budgets as input and output delays
(an input delay is the period less the partition's share), and the minimum
delays on the no-logic hops are set so that hold at the fast corner is met
inside each partition with the skew that the top's tree allows.

Verification
------------

The reference model (model/) computes every result and every counter from
the headers, the updates and the resets, following this page. The
self-checking testbench (tb/) drives the block's ports and compares each
result, the counters, ``irq`` and the AHB responses with the model. The run
named workload holds all four pipes at one header per cycle and reports
the lookup rate and the latency.

The block is signed off when one ``make signoff`` from a clean checkout
passes. It lays out the pipe, the ECMP partition and the top to GDS with
their views, runs a whole sign-off of each level, and then the checks that
sign-off does not make:

* a scan shift simulation of each routed level, which shifts a pattern
  through every chain and compares what comes out
* a four-state simulation of the RTL and of the routed top, in which no
  control output may be unknown once both resets have ended
* the floorplan and scan targets on every placed level: starting
  utilization, keep-outs, pin edges and layers, macro orientation, chain
  count and length, routing layers, the top's aspect ratio and channel
  widths, and the SLVT share
* the spare cells of every routed level, read from its database: count
  and share, area, group contents, reach for logic and for a flop of each
  clock, every spare input on its tie cell, no gate output loaded, each
  spare flop's output on the next scan input alone, every spare flop in a
  chain, lock status and dont_touch; with a self-test on damaged copies
  (one group removed, a gate output loaded and seven more)
* flat timing of the routed top with every partition's netlist and
  parasitics, in both modes at SS and FF, which must show no violation on
  any path, including every path across a partition edge, hold the port
  registers of every level to the balance in section Clocks, resets and
  modes, and keep every level's SLVT share at 25% or less

A check that cannot run, or whose report is missing, fails the target.
CI runs the function checks, the pipe's flow through global placement
with its equivalence check, early sign-off of every placed level and the
target check, spares included, on every placed level on every landing.

RTL freeze
----------

The RTL is frozen at commit 0b5fe38, the last change to rtl/. No run of
the first full pass to GDS called for an RTL change: every fix was in the
constraints, the floorplan, the power grid or the layout scripts (runs 010
to 027). After freeze, an RTL change needs a reason from a report, a
review or a failing test, and its run record gives it.

.. list-table:: Levels at freeze
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Cells after routing
     - Die, um
   * - ``usid_pipe`` (four placed)
     - 11,691
     - 16,323
     - 167.184 x 54.000
   * - ``usid_ecmp``
     - 13,199
     - 18,639
     - 66.528 x 233.280
   * - ``usid_top``, own logic
     - 3,494
     - 8,185
     - 247.968 x 247.590

Cells after routing leave out fillers, taps and macros. The block holds
63,457 cells after synthesis and 92,116 after routing, against the
estimate of about 112,000; nothing was added to reach a size.

The one RTL change since then is release 1.2's: the six SEC-DED error
counters saturate. It was made first as a functional ECO on release 1.1's
routed top (run 035) and then folded into rtl/ for release 1.3 by the
ECO's own patches, applied as they stood.
