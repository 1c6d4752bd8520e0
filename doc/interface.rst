Yellowwood-USID interface
=========================

This page gives everything that the parser, the next stage and software see
at the block's ports, and the ports of the two partitions as the top joins
them. How the block works is in the specification, Yellowwood-USID specification. Cycle
numbers count ``clk_core`` rising edges, and a signal is sampled at the
rising edge that ends its cycle.

Top ports
---------

``k`` is 0 to 3, one set for each pipe.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - north
     - 
     - core clock, 1.125 GHz
   * - ``clk_ahb``
     - in
     - 1
     - north
     - 
     - AHB clock, 500 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - north
     - async
     - core reset, low active, at least 16 cycles
   * - ``rst_ahb_n``
     - in
     - 1
     - north
     - async
     - AHB reset, low active, at least 16 cycles
   * - ``hdrk_valid``
     - in
     - 1
     - west
     - core
     - a header is present
   * - ``hdrk_dst``
     - in
     - 128
     - west
     - core
     - IPv6 destination
   * - ``hdrk_key``
     - in
     - 188
     - west
     - core
     - flow key for the ECMP hash
   * - ``hdrk_meta``
     - in
     - 16
     - west
     - core
     - metadata, returned unchanged
   * - ``bubble_req``
     - out
     - 1
     - west
     - core
     - one-cycle pulse: the sequencer asks for an idle slot
   * - ``bubble_gnt``
     - in
     - 1
     - west
     - core
     - the idle slot is at the header ports in this cycle
   * - ``resk_valid``
     - out
     - 1
     - east
     - core
     - a result is present, 16 cycles after its header
   * - ``resk_kind``
     - out
     - 3
     - east
     - core
     - 0 miss, 1 shift, 2 decap, 3 xconnect, 4 error
   * - ``resk_dst``
     - out
     - 128
     - east
     - core
     - destination, shifted for shift and xconnect
   * - ``resk_meta``
     - out
     - 16
     - east
     - core
     - the header's metadata
   * - ``resk_arg``
     - out
     - 26
     - east
     - core
     - table ID in 15:0 with 25:16 zero (shift, decap), member word
       (xconnect), else 0
   * - ``resk_err``
     - out
     - 2
     - east
     - core
     - worst status of the words read: 00 clean, 01 corrected, 10
       uncorrectable
   * - ``ahb_hsel``
     - in
     - 1
     - north
     - AHB
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - AHB
     - byte address; bits 1:0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - AHB
     - 2 NONSEQ and 3 SEQ start a transfer; 0 IDLE and 1 BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - north
     - AHB
     - write
   * - ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 3, 4
     - north
     - AHB
     - ignored; every access is a 32-bit word
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - AHB
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - north
     - AHB
     - the bus's ready; an address phase is taken only with it high
   * - ``ahb_hreadyout``
     - out
     - 1
     - north
     - AHB
     - the slave's ready
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - AHB
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - north
     - AHB
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - north
     - AHB
     - high while an uncorrectable error is flagged
   * - ``scan_en``
     - in
     - 1
     - north
     - 
     - scan shift enable; 0 in function mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 50, 50
     - north
     - 
     - scan chains, see the specification

The limits on the port timing are the specification's: header and bubble
ports 580 ps input and output delay on ``clk_core``, results 440 ps output
delay, AHB and ``irq`` 900 ps on ``clk_ahb``.

Lookups
-------

A header sampled with ``hdrk_valid`` high at the edge that ends cycle ``t``
gives one result on pipe k's result ports in cycle ``t + 16``, with
``resk_valid`` high. A header with valid low gives ``resk_valid`` low 16
cycles later. While ``resk_valid`` is low, the other ``resk_*`` outputs hold
the values of the last valid result (all zero after a core reset). Results
come out in header order, one per cycle, with no back-pressure.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - destination matches no valid block
     - miss, ``err`` 00
   * - micro-SID in no valid range
     - miss, ``err`` 00
   * - two ranges match
     - the lower-numbered range is used
   * - entry valid bit clear, or action code 3
     - miss, ``err`` the word's status
   * - action word uncorrectable
     - kind 4 (error), destination unchanged, ``arg`` 0, ``err`` 10; no
       member is read
   * - member word uncorrectable
     - kind 4, destination unchanged, ``arg`` 0, ``err`` 10
   * - errors in both words of one lookup
     - ``err`` is the worse status; each word counts once in its own
       counters
   * - member count 0
     - the base member, as for count 1
   * - member base plus offset past 1,023
     - wraps modulo 1,024
   * - wide range
     - index ``(base + argument) mod 512``; base bit 9 ignored; shift by 32
   * - header valid in a granted slot
     - no result (``resk_valid`` low), counted in ``CNT_PROTOCOL``
   * - grant before the ``bubble_req`` pulse, or with no request
       outstanding
     - ignored; a header in that slot is looked up normally
   * - lookup and update of the same entry
     - headers ahead of the slot see the old entry, headers behind it the
       new one, in every pipe and lane alike
   * - header while the core is in reset
     - no result; ``resk_valid`` low
   * - header in flight when the core reset takes effect
     - its result is lost
   * - update popped from the queue that the core reset catches before it
       reaches its table (waiting for its grant or on the update bus)
     - lost in every copy; the table keeps its old entry

Update slot handshake
---------------------

``bubble_req`` is high for exactly one cycle per request, and no second
request is made until the first is granted. Requests are at least 16 cycles
apart, counted from one pulse to the next, and each comes at least four
cycles after the grant before it. The parser answers each request with
``bubble_gnt`` high for one cycle, in the cycle in which it presents the
idle slot on all four header ports. The delay from request to grant is the
parser's choice. A grant in the cycle of the ``bubble_req`` pulse or later
answers the request, and a grant before the pulse is ignored.
``bubble_req`` is low during a core reset, and a reset forgets an
outstanding request.

AHB registers
-------------

All registers are 32 bits wide at word addresses. Registers marked core are
in the core domain and are reached through a four-phase handshake. Such an
access gets 4 to 8 ``clk_ahb`` wait states at the function-mode clocks (at
most 10 with both clocks at 100 MHz) and then its response. Unlisted bits
read 0 and are ignored on write. ``UPD_DATA0`` and ``UPD_DATA1`` read 0
after an AHB reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x00
     - ``ID``
     - read
     - AHB
     - 0x5553 in 31:16, ``NUM_RANGES`` in 7:0
   * - 0x04
     - ``STATUS``
     - read
     - AHB
     - 0 queue full, 1 queue empty, 2 core in reset, 3 the ``irq`` output
       as it stands in the data phase
   * - 0x08
     - ``UPD_DATA0``
     - read, write
     - AHB
     - update data 31:0
   * - 0x0C
     - ``UPD_DATA1``
     - read, write
     - AHB
     - update data 43:32 in 11:0
   * - 0x10
     - ``UPD_PUSH``
     - write
     - AHB
     - push: index in 9:0, table in 14:12, raw flag in 16; reads 0
   * - 0x14
     - ``IRQ_CLEAR``
     - write
     - core
     - any write clears the sticky uncorrectable flag; reads 0 without a
       handshake
   * - 0x20
     - ``CNT_LOCAL_CORR``
     - read
     - core
     - corrected local action words, 15:0
   * - 0x24
     - ``CNT_LOCAL_UNCORR``
     - read
     - core
     - uncorrectable local action words
   * - 0x28
     - ``CNT_WIDE_CORR``
     - read
     - core
     - corrected wide action words
   * - 0x2C
     - ``CNT_WIDE_UNCORR``
     - read
     - core
     - uncorrectable wide action words
   * - 0x30
     - ``CNT_MEMBER_CORR``
     - read
     - core
     - corrected member words, all four lanes
   * - 0x34
     - ``CNT_MEMBER_UNCORR``
     - read
     - core
     - uncorrectable member words
   * - 0x38
     - ``CNT_PROTOCOL``
     - read
     - core
     - valid headers dropped in granted slots, all four pipes
   * - 0x3C
     - ``CNT_UPDATES``
     - read
     - core
     - commands given an update slot, a range push at or past
       ``NUM_RANGES`` included

Counters are 16 bits, count every event of a valid lookup (several in one
cycle add up), and clear on a core reset. From release 1.2 the six SEC-DED
error counters, ``CNT_LOCAL_CORR`` to ``CNT_MEMBER_UNCORR``, saturate at
65,535 and hold there until a core reset. Events in one cycle that would
pass the limit leave the counter at 65,535 (65,533 plus 4 reads 65,535).
``CNT_PROTOCOL`` and ``CNT_UPDATES`` wrap at 65,536, so that software can
compare ``CNT_UPDATES`` with its own count of pushes modulo 65,536. In
releases 1.0 and 1.1 every counter wraps at 65,536.

A lookup's action-word event is counted at the 10th ``clk_core`` edge after
its header is sampled and its member-word event at the 15th, and a header
dropped in a granted slot at the 5th. An update is counted at the 3rd edge
after its grant is sampled.

.. list-table:: Table codes for ``UPD_PUSH``
   :header-rows: 1

   * - Code
     - Table
     - Index
     - Data
   * - 0
     - local action table
     - 9:0
     - action word in 26:0, or the codeword in 33:0 when raw
   * - 1
     - wide table
     - 8:0
     - as for code 0
   * - 2
     - member table
     - 9:0
     - member word in 25:0, or the codeword in 31:0 when raw
   * - 3
     - range
     - 5:0
     - range entry in 43:0; an index at or past ``NUM_RANGES`` writes
       nothing
   * - 4
     - local block
     - 1:0
     - block entry in 32:0
   * - 5 to 7
     - none
     - 
     - the push is answered ERROR and not queued (see Responses)

Index and data bits above the ones listed are ignored, so a range push
with index 70 writes range 6. The raw flag matters only for codes 0 to 2.
Every copy of an entry (four pipes, four ECMP lanes) is written in the same
slot.

After power-up, software must write every local, wide and member entry
before it sets the valid bit of any range, because the macros start with
random contents.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - read or write of an AHB-domain register
     - OKAY with no wait state
   * - ``UPD_PUSH`` with space in the queue
     - OKAY after one wait state; the entry is queued with the data
       registers' contents
   * - ``UPD_PUSH`` with table code 5 to 7
     - ERROR after one wait state; nothing is queued. A full queue and a
       core in reset are checked first and answered with no wait state.
   * - ``UPD_PUSH`` to a full queue
     - ERROR with no wait state; nothing is queued
   * - ``UPD_PUSH`` or core-domain access while the core is in reset
     - ERROR with no wait state; nothing is queued or changed
   * - core-domain access that the core reset interrupts
     - ERROR, once the handshake has ended
   * - write to ``ID``, ``STATUS`` or a counter
     - ERROR with no wait state
   * - unlisted address
     - ERROR with no wait state
   * - any transfer while ``rst_ahb_n`` is low or being synchronized
     - ``ahb_hreadyout`` is low from the second ``clk_ahb`` edge after
       ``rst_ahb_n`` falls, and high again from the third to fifth edge
       after it rises, so nothing completes. A transfer that completes at
       or before the second edge is served as usual.
   * - access in the first cycle after a reset ends
     - served as usual; a core-domain access waits for the handshake to
       settle
   * - counter read while events occur
     - the value at the core edge at which the request was seen; events
       during the handshake may or may not be included
   * - ``IRQ_CLEAR`` in the cycle of a new uncorrectable event
     - the flag stays set

An ERROR response takes two cycles, as AHB-Lite requires: ``hreadyout`` low
with ``hresp`` high, then both high. A push takes one wait state because its
table code arrives with the write data and is checked in that cycle, so that
no input reaches ``hreadyout`` or ``hresp`` through logic. "The core is in reset" is the
``STATUS`` bit 2 view: it rises within three ``clk_ahb`` cycles of
``rst_core_n`` falling, ahead of the core logic, and falls only after the
core logic has left reset. The slave checks this view in the address phase
and refuses at once, without starting a handshake. An access whose address
phase came just before the view rose is an interrupted one instead, and its
ERROR follows the wait states of its handshake.

The queue holds eight entries and keeps their order. The sequencer holds
at most one more entry that it has popped, so nine pushes are accepted
while grants are withheld. The queue's full and empty flags, as the AHB
side sees them, may lag the core side by a few cycles, so ``STATUS`` can
show full for a short time after an entry has left.
``CNT_UPDATES`` tells software that an update has reached the tables.

``irq`` is high while the sticky flag is set. It rises within three
``clk_ahb`` cycles after a result with ``err`` 10 is at the result pins, and
falls within three ``clk_ahb`` cycles after the ``IRQ_CLEAR`` write
completes. After an AHB reset alone it rises again if the flag is still
set.

Partition ports
---------------

These are the hardened partitions' ports, which the top joins. Each crosses
the top with no logic but buffers.

.. list-table:: ``usid_pipe``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - east
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous core reset from the top, registered at the port
   * - ``hdr_valid``, ``hdr_dst``, ``hdr_key``, ``hdr_meta``
     - in
     - 1, 128, 188, 16
     - west
     - header, as at the top
   * - ``ecmp_key``, ``ecmp_key_valid``
     - out
     - 188, 1
     - east
     - S2 hop register: key and its header's valid
   * - ``ecmp_range_valid``, ``ecmp_base``, ``ecmp_count``
     - out
     - 1, 10, 11
     - east
     - S9 hop register: a cross-connect's member base and count
   * - ``ecmp_member``, ``ecmp_status``, ``ecmp_member_valid``
     - in
     - 26, 2, 1
     - east
     - ECMP S14 return: member word, its status, valid
   * - ``res_valid``, ``res_kind``, ``res_dst``, ``res_meta``, ``res_arg``,
       ``res_err``
     - out
     - 1, 3, 128, 16, 26, 2
     - east
     - S16 result register
   * - ``upd_valid``, ``upd_table``, ``upd_index``, ``upd_data``
     - in
     - 1, 3, 10, 44
     - north
     - update bus, registered at the port (cycle 3)
   * - ``evt_local_corr``, ``evt_local_uncorr``, ``evt_wide_corr``,
       ``evt_wide_uncorr``, ``evt_protocol``
     - out
     - 1 each
     - north
     - one-cycle event pulses, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 10, 10
     - north
     - scan

.. list-table:: ``usid_ecmp``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous core reset from the top
   * - ``hopk_key``, ``hopk_key_valid``, ``hopk_range_valid``,
       ``hopk_base``, ``hopk_count``
     - in
     - 188, 1, 1, 10, 11
     - west, level with pipe k
     - from pipe k's hop registers
   * - ``hopk_member``, ``hopk_status``, ``hopk_member_valid``
     - out
     - 26, 2, 1
     - west, level with pipe k
     - S14 return hop register
   * - ``ink_valid``, ``ink_kind``, ``ink_dst``, ``ink_meta``, ``ink_arg``,
       ``ink_err``
     - in
     - 1, 3, 128, 16, 26, 2
     - west, level with pipe k
     - pipe k's result
   * - ``resk_valid`` and the rest
     - out
     - as above
     - east, level with pipe k
     - the same result, buffered, no register
   * - ``upd_valid``, ``upd_table``, ``upd_index``, ``upd_data``
     - in
     - 1, 3, 10, 44
     - north
     - update bus, registered at the port (cycle 3)
   * - ``evt_member_corr``, ``evt_member_uncorr``
     - out
     - 4, 4
     - north
     - one-cycle event pulses for each lane, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - north
     - scan

In the RTL the partitions' ``scan_out`` ports are tied low. The chains are
stitched in the layout, and the top joins ``scan_in[10k+9:10k]`` and
``scan_out[10k+9:10k]`` to pipe k, bits 45:40 to the ECMP and keeps bits
49:46 for its own chains.
