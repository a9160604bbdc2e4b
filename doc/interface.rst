Ermera-CLS interface
====================

Ermera-CLS classifies the VLAN tags of a 64-port 100GbE aggregation switch. The top level,
``ermera_cls``, holds eight copies of the partition ``cls_pipe``, one for each pipe of eight
ports, and a configuration decoder shared by all of them. This document gives what is seen at
the ports of both levels and in the tables behind them. It is complete enough to build a
testbench or a reference model from. Sizes, floorplan and timing budgets are in the plan.

Release 3.0 adds the large-table derivative, ``ermera_cls_large`` with the partition
``cls_pipe_large``, whose trie levels hold twice as many nodes. Everything below holds for it
except where the section Large-table derivative says otherwise.

All ports are synchronous to the rising edge of ``clk`` (833.3 ps in functional mode), except
``rst_n`` at the top, which is asynchronous.

Top-level ports
---------------

N is the instance number, 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 1.2 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low
   * - ``keyN_valid``
     - in
     - 1
     - A key is presented to instance N this cycle
   * - ``keyN_data``
     - in
     - 40
     - Lookup key
   * - ``keyN_tag``
     - in
     - 12
     - Lookup tag, returned with the result
   * - ``resN_valid``
     - out
     - 1
     - A result of instance N is presented this cycle
   * - ``resN_tag``
     - out
     - 12
     - Tag of the key that gave the result
   * - ``resN_action``
     - out
     - 24
     - Action
   * - ``resN_kind``
     - out
     - 2
     - Hit kind: 0 port default, 1 range hit, 2 exact hit
   * - ``cfg_in_valid``
     - in
     - 1
     - Configuration beat offered by the management block
   * - ``cfg_in_ready``
     - out
     - 1
     - The decoder takes the beat this cycle
   * - ``cfg_in_data``
     - in
     - 64
     - Configuration beat
   * - ``cfg_out_valid``
     - out
     - 1
     - Response beat offered to the management block
   * - ``cfg_out_ready``
     - in
     - 1
     - The management block takes the response beat this cycle
   * - ``cfg_out_data``
     - out
     - 64
     - Response beat
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 72
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 72
     - Scan chain outputs

The key bus has no ready. A key offered with ``keyN_valid`` high is always taken. While
``resN_valid`` is low, ``resN_tag``, ``resN_action`` and ``resN_kind`` are 0. While
``cfg_out_valid`` is low, ``cfg_out_data`` is 0, except in the cycle after a response beat is
taken (see Responses).

Scan chains 8N to 8N+7 run through instance N, and chains 64 to 71 through the top's own
registers.

Partition ports
---------------

Every partition port lies on the partition's spine-facing edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized at the top
   * - ``key_valid``, ``key_data``, ``key_tag``
     - in
     - 1, 40, 12
     - Key bus, as at the top
   * - ``res_valid``, ``res_tag``, ``res_action``, ``res_kind``
     - out
     - 1, 12, 24, 2
     - Result bus, as at the top, 0 while ``res_valid`` is low
   * - ``cfg_req_valid``
     - in
     - 1
     - A request word is delivered this cycle
   * - ``cfg_req_data``
     - in
     - 78
     - Request word
   * - ``cfg_credit``
     - out
     - 1
     - One request has been retired; a one-cycle pulse
   * - ``cfg_rsp_valid``
     - out
     - 1
     - Read data is delivered this cycle; a one-cycle pulse
   * - ``cfg_rsp_data``
     - out
     - 64
     - Read data, 0 while ``cfg_rsp_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains

Lookup
------

Key format
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [39:37]
     - Local port
   * - [36:25]
     - Outer S-VID
   * - [24:22]
     - Outer PCP
   * - [21:10]
     - Inner C-VID
   * - [9:7]
     - Inner PCP
   * - [6:4]
     - EtherType class
   * - [3:0]
     - Flags

Trie walk
~~~~~~~~~

The trie has ten levels. Level k (0 to 9) consumes nibble k of the key, bits [39-4k:36-4k], and
owns two 256 x 64 SRAMs, A and B. A 64-bit SRAM word holds four 16-bit slots; lane L is bits
[16L+15:16L]. A node is 16 slots in two consecutive rows, base and base+1, of both SRAMs.

With a node base b and nibble n, the walk reads row (b + n[3]) mod 256 of SRAM A if n[2] is 0
or of SRAM B if it is 1, and takes lane n[1:0] of that word.

.. list-table:: Slot format
   :header-rows: 1

   * - Bits
     - Field
   * - [15:8]
     - Child base at the next level; 0 means no child
   * - [7:0]
     - Leaf action index; 0 means no leaf

The base of level 0 comes from the root register. The base of level k+1 is the child field of
the slot read at level k. A walk visits level 0 when the root is enabled, and level k+1 when the
slot read at level k has a child. A walk that is not visiting a level reads no SRAM there and
keeps its place in the pipeline. Row 0 of levels 1 to 9 can never be a node base, but it can be
the second row of a node at base 255.

A leaf at levels 0 to 8 is a range leaf. The walk keeps the leaf of the deepest level that it
visited with a nonzero leaf field. At level 9, the leaf field is an exact action index, and the
child field is ignored.

Action tables and merge
~~~~~~~~~~~~~~~~~~~~~~~

Two 256 x 64 action tables are read with the range index and the exact index. Entry 0 of each
is never read by a lookup, because index 0 means no hit, but it can be written and read back.

.. list-table:: Action entry
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - Action
   * - [31:24]
     - Priority, unsigned
   * - [63:32]
     - Stored and read back, not used by lookups

An entry whose priority is 0 gives no hit. A lookup whose range index or exact index names such
an entry is merged as if that table had missed, so one write of an action entry withdraws every
leaf that names it at once. Entries in use take priorities 1 to 255. A deeper range leaf that
names a withdrawn entry still hides every shallower range leaf of the walk, so such a key gets the
exact hit or the port default, not the enclosing range.

The merge chooses the result as follows. A hit here is a nonzero index that names an entry of
nonzero priority.

#. With an exact hit and a range hit, the exact hit wins if its priority is greater than or equal
   to the range hit's, otherwise the range hit wins.
#. With one hit, that hit.
#. With neither, the default action of the key's local port, with kind 0.

Kind is 2 for an exact hit and 1 for a range hit. Kind 3 is never produced. While the root is
disabled, every key gets its port default with kind 0 and no SRAM is read.

.. list-table:: Merge (priority of the entry named, or none for index 0)
   :header-rows: 1

   * - Exact entry
     - Range entry
     - Result
   * - none or priority 0
     - none or priority 0
     - Port default, kind 0
   * - priority 1 to 255
     - none or priority 0
     - Exact action, kind 2
   * - none or priority 0
     - priority 1 to 255
     - Range action, kind 1
   * - priority e, 1 to 255
     - priority r, 1 to 255
     - Exact action, kind 2, if e >= r, else range action, kind 1

Read-back returns every entry as written, priority 0 included.

Software written for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule for priority 0 was added in release 1.2. Release 1.1 treats priority 0 like any other
priority, so a freed entry written as all zero returns action 0 with kind 1 or 2 there. Software
written for release 1.1 must give every entry in use a priority of 1 to 255. A freed entry written
as zero then gives no hit.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Every instance takes one key every cycle. A key sampled by the top's key port register at clock
edge E gives its result on ``resN_*`` after edge E+27, for every instance, whatever the key or
the configuration traffic. Results leave in key order with the key's tag. At the partition
boundary, a key sampled at edge E by the partition's input register gives its result after edge
E+23.

Configuration
-------------

Packets
~~~~~~~

The management block sends packets on ``cfg_in``. A write is a header beat followed by one data
beat; a read is a header beat alone.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - Signature, 0xA5
   * - [55]
     - Opcode: 0 write, 1 read
   * - [54:52]
     - Instance
   * - [51:48]
     - Target (see below)
   * - [47:41]
     - Reserved, 0
   * - [40:32]
     - Address
   * - [31:28]
     - Reserved, 0
   * - [27:16]
     - Request identifier; 0xFFF is reserved for the top's own status packets
   * - [15:1]
     - Reserved, 0
   * - [0]
     - Parity: the XOR of all 64 bits of the beat is 0

.. list-table:: Targets
   :header-rows: 1

   * - Code
     - Target
     - Address
     - Data
   * - 0 to 9
     - Trie level
     - [8] SRAM (0 A, 1 B), [7:0] row
     - The 64-bit word, four slots
   * - 10
     - Range action table
     - [7:0] entry
     - The 64-bit entry
   * - 11
     - Exact action table
     - [7:0] entry
     - The 64-bit entry
   * - 12
     - Port default
     - [2:0] local port
     - [23:0] default action
   * - 13
     - Root
     - not used
     - [8] enable, [7:0] base of level 0
   * - 14
     - Status, answered by the top
     - not used
     - A write clears the discard count; data not used
   * - 15
     - None; the header check fails
     -
     -

Address bits that a target does not use are ignored. Data bits that it does not use are ignored
on a write and read back as 0.

Header check
~~~~~~~~~~~~

Where a header is due, the decoder takes a beat as a header only if its signature is 0xA5, its
parity is even, its reserved bits are 0 and its target is not 15. Otherwise it discards the beat
and adds one to the discard count, which saturates at 0xFFFF. The next beat is again taken where
a header is due.

The first beat accepted after a reset is discarded without a check and is not counted. After a
reset the sender completes the transfer that it was offering, if any, then sends one all-zero
beat, and then starts at a packet boundary. The all-zero beat fails the header check and is
counted, unless it was itself the first beat after the reset. A data beat held across a reset is
therefore never taken as a header.

Responses
~~~~~~~~~

A read is answered on ``cfg_out`` by a header beat followed by a data beat. The response header
has the signature, opcode 1, and the instance, target, address and identifier of the request,
with reserved bits 0 and even parity. The address is repeated as sent, including any bits that
the target does not use. The data beat holds the item read.

A beat is taken in a cycle in which ``cfg_out_valid`` and ``cfg_out_ready`` are both high. A beat
that is not taken stays on offer, unchanged, until it is taken, and ``cfg_out_ready`` may be high
or low in any cycle. ``cfg_out_ready`` goes into a register and, besides that, only to
``cfg_out_valid`` through one gate, so the decoder learns a cycle late that a beat was taken. In
the cycle after a beat is taken, ``cfg_out_valid`` is low and ``cfg_out_data`` still holds that
beat, unless a reset clears it (see Reset). A beat is therefore taken at most every other cycle.
The data beat of a response is offered two cycles after its header is taken. A response waiting
behind another starts no earlier than three cycles after the other's last beat is taken.

Only one read is outstanding in the whole subsystem, so responses leave in the order of the
reads. A beat taken on ``cfg_in`` behind a read header waits until the last beat of the read's
response has been taken on ``cfg_out``. A beat taken on ``cfg_in`` at the edge before the top's
own packet is first offered, or later, waits until that packet has been taken. Meanwhile a beat
that would fail the header check waits like a good header, and it is discarded and counted when
the decoder goes on.

The decoder samples ``cfg_in_valid`` and ``cfg_in_data`` in port registers with no logic ahead
of them, and ``cfg_in_ready`` comes from a register, because the input and output budgets of the
channel add to more than the period. A beat taken on the port reaches the decoder one cycle
later, and a skid register holds it while the decoder cannot go on. ``cfg_in_ready`` can be low
in any cycle, and the sender holds each beat until it is taken. Because the skid register holds
one beat, ``cfg_in_ready`` is low after the first edge at which the decoder leaves a beat untaken,
so at most one beat is taken on the port behind a beat that waits. Behind a read, where no credit
or packet holds the decoder, the next beat is taken at the third edge after the one that took the
response's last beat. While the decoder takes a beat every cycle, ``cfg_in_ready`` stays high.

.. list-table:: Status word (data beat of a status response)
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - Discard count
   * - [23:16]
     - Stall flags, bit N for instance N
   * - [31:24]
     - 0
   * - [63:32]
     - Free credits, four bits for each instance, instance N in [32+4N+3:32+4N]

Each instance has a stall counter that counts the cycles in which the top holds fewer than four
of its credits and receives none. It restarts at every credit and while all four credits are
held. The instance's stall flag is set when the counter reaches 1,024 and stays set until the
next credit. Suppose that an instance holds all four credits, gets no idle slot, and is sent a
request that finds its credit at once while ``cfg_out`` is idle. If E is the edge that took the
request's last beat on ``cfg_in``, the header of the top's own packet is first offered after edge
E+1027 for a write, or after edge E+1028 for a read, which waits one more cycle in the decoder.

When a stall flag rises, the top sends a status packet of its own on ``cfg_out``: a response
header with target 14, instance 0, address 0 and identifier 0xFFF, then the status word. It needs
no request on ``cfg_in`` and does not wait for an outstanding read, only for a packet already on
``cfg_out``. A read response and the top's own packet are each due in the cycle in which they
would first be offered on an idle ``cfg_out``. The one due first goes first, and the read
response goes first when both are due in the same cycle or both wait for a packet already on
``cfg_out``.

The status word of a status read is taken when its response header is taken on ``cfg_out``. The
status word of the top's own packet is taken in the cycle in which its header is first offered.
Its stall flags are those set then, together with every flag that rose since the last such
packet, even one that has cleared again. A stall flag that rises after that cycle sends a packet
of its own.

Decoder to partition
~~~~~~~~~~~~~~~~~~~~

The top forwards each request to its instance as one request word with ``cfg_req_valid`` high
for one cycle. The top starts with four credits for each instance, spends one on each request and
regains one on each ``cfg_credit`` pulse, and sends a request only while it holds a credit. The
partition never drops a request.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - Write data
   * - [72:64]
     - Address
   * - [76:73]
     - Target, 0 to 13
   * - [77]
     - Read

While the decoder holds a request for an instance that has no credit, ``cfg_in_ready`` is low,
and packets for every other instance wait too.

Updates in the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition queues up to four requests and executes them one at a time, in order. The request
at the head of the queue waits for an idle slot, a cycle in which the partition's input register
holds no key. It then travels down the pipeline in that slot and is applied when it reaches the
stage at which lookups read its target:

.. list-table::
   :header-rows: 1

   * - Target
     - Applied where
   * - Root
     - Where level 0's address is formed
   * - Level k
     - Where level k's SRAM samples its address
   * - Action tables
     - Where the action tables sample their addresses
   * - Port defaults
     - At the merge

A write then retires, and the partition pulses ``cfg_credit``. A read returns its data with
``cfg_rsp_valid`` and retires, pulsing ``cfg_credit`` in the same cycle. The next request can
take the next idle slot after that.

The key source must leave at least one cycle with ``keyN_valid`` low in every 128 consecutive
cycles of each instance, or requests to that instance wait.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a lookup on one row
     - A lookup that entered the partition before the write's slot sees the old word at every
       level; one that entered after sees the new word. Every lookup sees the tables as they
       were after some prefix of the instance's requests.
   * - A subtree built in free nodes, then published by one parent-slot write
     - No lookup sees part of the subtree.
   * - A read after a write to the same item
     - The read returns the written data.
   * - A root or port-default write while lookups are in flight
     - As for a row: lookups that entered before the write's slot use the old value.
   * - A read of level 9
     - Its response comes after every lookup that entered before it has passed level 9, so it
       can serve as a fence for the walk. It says nothing about the action tables or the port
       defaults, which lookups read later. Note that a write never reaches a lookup that entered
       before it, so a node unlinked by one write can be rewritten by the next without a fence.
   * - Requests to different instances
     - Their relative order is free.
   * - Two reads
     - The second is taken only after the first response has been sent; responses keep the
       order of the reads.
   * - Requests to a starved instance
     - They wait, its credits run out, ``cfg_in_ready`` falls and packets for other instances
       wait too. A read to it stops ``cfg_in`` at the next header, a status read included, long
       before its credits run out. After 1,024 cycles the stall flag rises and the top sends its
       own status packet.
   * - A reset during a packet on ``cfg_in``
     - The request is lost. The first beat after the reset is discarded, and framing restarts
       as in the header check.
   * - A reset during a response on ``cfg_out``
     - The response is lost, and ``cfg_out_valid`` falls as given under Reset. The management
       block drops a partial response and expects a header next. The read must be requested
       again.
   * - A key or request in the first cycle after a reset
     - Taken. The root is disabled and port defaults are 0, so a key gets action 0 with kind 0.
   * - An action write of priority 0 while lookups are in flight
     - As for a row: a lookup that entered before the write's slot merges with the old entry, and
       one that entered after it merges as if that table had missed.
   * - A freed entry, written as all zero, that a leaf still names
     - The leaf gives no hit. A lookup gets the other table's hit or the port default, never
       action 0 with a hit kind.
   * - Both entries at priority 0
     - The port default with kind 0.
   * - A deeper range leaf that names a withdrawn entry
     - It still hides every shallower range leaf. The key gets the exact hit or the port default.
   * - An entry withdrawn and then written again with a priority of 1 to 255
     - Lookups that entered after the second write hit it again. Read-back returns each value as
       written.

Reset
-----

``rst_n`` must stay low for at least 4 cycles of ``clk``. It passes a two-stage synchronizer and
then clears every register of the top and of every partition: the root register, base included,
the port defaults, every valid, every queue and credit, the decoder and the discard count. SRAM
contents are kept. While the reset is in force, ``cfg_in_ready`` is low, ``cfg_out_valid`` and every
``resN_valid`` are low, and keys are not taken. Counting the rising edges of ``clk`` after
``rst_n`` falls, ``cfg_in_ready`` is low after edge 3, keys are dropped from edge 3, and
``cfg_out_valid`` and every ``resN_valid`` are low after edge 4. A result due after edges 1 to 3
is still given, and later ones are lost. A beat taken at edges 1 or 2 is either applied or lost,
and a beat taken at edge 3 is lost.

Counting the rising edges of ``clk`` after ``rst_n`` rises, keys offered at the first two edges
are dropped and ``cfg_in_ready`` stays low through the first three edges. ``cfg_in_ready`` is
high after the third edge, whether a beat is offered or not. The first key is taken at the third
edge and the first beat at the fourth.

A request that is queued or in flight in a partition when the reset reaches it is either applied
or lost. A write that was applied stays in its SRAM, so after a reset in the middle of an update
you must rewrite the items it touched before enabling the root.

The partition's ``rst_n`` is synchronous and must be low at three rising edges or more, which
the top's minimum reset gives every partition. The key input register and the update sequencer
take ``rst_n`` itself and the rest of the partition one edge later. A reset of one edge in the
cycle in which a request retires therefore clears the sequencer's queue and still lets that
retirement pulse ``cfg_credit``. After the first edge at which ``rst_n`` is low, ``cfg_credit``
is low, and a result or response word can still come in the cycle after that edge. Every output
is low after the second such edge. The top ignores these outputs, because its north zone is in
reset by then (plan, Reset). A key or request word offered at the first edge at which the
partition samples ``rst_n`` high is taken. The top never sends a request word with target 14 or
15 to a partition.

Large-table derivative
----------------------

The large-table derivative builds every trie level from two 256 x 128 SRAMs in place of two
256 x 64, so a level holds 256 nodes where release 2.0 holds 128. Its top level,
``ermera_cls_large``, holds eight copies of the partition ``cls_pipe_large`` (``u_pipe0`` to
``u_pipe7``) and the configuration decoder, arranged as in ``ermera_cls``. The key, the slot
format, the leaves, the action tables (still 256 x 64), the merge, the port defaults, the root
register, the header beat and its check, the status target and the reset are those of the
sections above. The derivative runs at 1.2 GHz only, with ``clk`` at 833.3 ps in functional mode
and 10 ns in scan shift.

Ports
~~~~~

``ermera_cls_large`` has the ports of ``ermera_cls``, and ``cls_pipe_large`` those of
``cls_pipe``, with the same names, widths and directions. Only the number of words that some of
them carry for a trie level changes.

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - In the derivative
   * - ``cfg_in_data``
     - Top
     - A write of a trie level has two data beats
   * - ``cfg_out_data``
     - Top
     - The response to a read of a trie level has two data beats
   * - ``cfg_req_valid``, ``cfg_req_data``
     - Partition
     - A write of a trie level arrives as two request words
   * - ``cfg_credit``
     - Partition
     - One pulse for each request word that the partition frees
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - Partition
     - A read of a trie level returns two response words

Trie walk
~~~~~~~~~

Level k still consumes nibble k of the key and owns two SRAMs, A and B, each of 256 rows of 128
bits. A 128-bit word holds eight 16-bit slots, and lane L is bits [16L+15:16L]. A node is one row
of both SRAMs, and a node base is a row.

.. list-table:: Node at base b
   :header-rows: 1

   * - Slot
     - SRAM
     - Row
     - Lane
   * - 0 to 7
     - A
     - b
     - The slot number
   * - 8 to 15
     - B
     - b
     - The slot number minus 8

With node base b and nibble n, the walk reads row b of SRAM A if n[3] is 0, or of SRAM B if it
is 1, and takes lane n[2:0] of that word. Nothing is added to the base, so no node wraps.

A child base of 0 still means no child, so row 0 of levels 1 to 9 is never a node and is never
read by a lookup. Those levels hold 255 nodes, in rows 1 to 255. Level 0 holds 256 nodes, because
the root register's base may be 0. Row 0 of levels 1 to 9 can be written and read back like any
other row.

Packets
~~~~~~~

A write of a trie level is a header beat followed by two data beats, and a read of a trie level
is answered by a header beat and two data beats. In both, the first data beat holds bits [63:0]
of the word and the second bits [127:64]. Every other packet and response keeps the length that
it has in release 2.0.

.. list-table:: Packets of the derivative
   :header-rows: 1

   * - Packet
     - Beats on ``cfg_in``
     - Response on ``cfg_out``
   * - Write of a trie level (targets 0 to 9)
     - Header, word [63:0], word [127:64]
     - None
   * - Write of targets 10 to 14
     - Header, data
     - None
   * - Read of a trie level (targets 0 to 9)
     - Header
     - Header, word [63:0], word [127:64]
   * - Read of targets 10 to 14
     - Header
     - Header, data

.. list-table:: Targets of the derivative
   :header-rows: 1

   * - Code
     - Target
     - Address
     - Data
   * - 0 to 9
     - Trie level
     - [8] SRAM (0 A, 1 B), [7:0] row
     - The 128-bit word, eight slots, in two data beats
   * - 10 to 15
     - As in release 2.0 (Targets)
     - As in release 2.0
     - As in release 2.0, one data beat

Where data is due, the decoder takes any beat as data and applies no header check. A beat that
would fail the check, sent where a trie write's second data beat is due, therefore becomes bits
[127:64] of the word, and the next beat is taken where a header is due.

You can pause for any number of cycles between the two data beats of a trie write. The write is
only delayed. The decoder sends nothing to the partition until the second data beat is taken, and
it takes no other packet meanwhile, because the next beat that it takes is that data beat.

Responses
~~~~~~~~~

The beats of a response to a read of a trie level follow the offer rules of Responses above. The
first data beat is offered two cycles after the header is taken, and the second two cycles after
the first is taken. A response waiting behind another starts no earlier than three cycles after
the other's last data beat is taken. The decoder holds all 128 bits of the word until the
response has left on ``cfg_out``.

Only one read is outstanding in the whole subsystem, from the cycle in which its header is taken
until the last data beat of its response has left on ``cfg_out``. Beats taken on ``cfg_in``
meanwhile wait as in release 2.0, a beat that would fail the header check included, and the
response goes on unchanged.

The free-credit field of the status word counts request words, 0 to 4 for each instance, in the
bits that release 2.0 gives it. Every other field and the stall flags keep their meaning. Under
the conditions given in Status word, the header of the top's own packet is first offered after
edge E+1033 for a trie write, because the first word's credit, returned from the assembly
register, restarts the count.

Decoder to partition
~~~~~~~~~~~~~~~~~~~~

The request word keeps release 2.0's format. A write of a trie level travels as two request words,
low half first. Every other request, a read of a trie level included, is one request word.

.. list-table:: Request words of a trie write
   :header-rows: 1

   * - Word
     - [63:0]
     - [72:64]
     - [76:73]
     - [77]
   * - First
     - Word bits [63:0]
     - Address of the header
     - Target of the header, 0 to 9
     - 0
   * - Second
     - Word bits [127:64]
     - Address of the header
     - Target of the header, 0 to 9
     - 0

Credits count request words. The top starts with four credits for each instance, spends one on
each request word and regains one on each ``cfg_credit`` pulse. The decoder sends a trie write's
two words only after its second data beat is taken, the low word first, each on a credit of its
own, and it sends no other word to any instance between them. While a word waits for a credit,
``cfg_in_ready`` is low, as for a write without a credit in release 2.0. The partition takes a
request word in any cycle, so the two words can arrive in consecutive cycles.

Updates in the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition queues up to four request words and executes them in order. When the head of the
queue is the first word of a trie write and no request is in flight, that word leaves the queue
for an assembly register, and the partition pulses ``cfg_credit`` once for it. The second word
then waits at the head for an idle slot. It travels down the pipeline in that slot with the
assembled 128-bit word, which is written in one cycle where level k's SRAM samples its address,
as release 2.0 applies a write. The write then retires and pulses ``cfg_credit`` again.

A read of a trie level reads the 128-bit word of the addressed SRAM and row. It is returned as two
``cfg_rsp_valid`` pulses, bits [63:0] first and bits [127:64] exactly two cycles later, with
``cfg_rsp_valid`` low in the cycle between them. The read retires with the second pulse and pulses
``cfg_credit`` in the same cycle. A read of any other target returns one response word, as in
release 2.0. ``cfg_rsp_data`` is 0 while ``cfg_rsp_valid`` is low, and neither ``cfg_rsp_valid``
nor ``cfg_credit`` is ever high in two consecutive cycles.

.. list-table:: Credit pulses of each request
   :header-rows: 1

   * - Request
     - Request words
     - ``cfg_credit`` pulses
   * - Write of a trie level
     - 2
     - One as the first word leaves the queue for the assembly register, one as the write retires
   * - Write of another target
     - 1
     - One as the write retires
   * - Read of a trie level
     - 1
     - One with the second response word
   * - Read of another target
     - 1
     - One with the response word

Every request word therefore earns exactly one credit pulse. A reset clears the queue and the
assembly register, so a half word is never written.

The key source must leave at least one cycle with ``keyN_valid`` low in every 128 consecutive
cycles of each instance, as in release 2.0, or requests to that instance wait.

Writing a parent slot
~~~~~~~~~~~~~~~~~~~~~

The SRAMs have no write mask, so a trie write replaces all eight slots of one SRAM's row. When you
publish a subtree by one parent-slot write, you must give the seven other slots of that row the
values that they already hold, from a read-back or from your own copy of the table. The row of the
node's other SRAM is not touched. The whole word is written in one slot, so a lookup sees either
the old word or the new one, and no lookup sees part of the subtree.

Latency
~~~~~~~

Every instance takes one key every cycle. A key sampled by the top's key port register at edge E
gives its result on ``resN_*`` after edge E+27, on every instance, and the partition's input
register and output register are 23 edges apart, as in release 2.0. The derivative is built with
27 cycles. If the key or result hop to row 3 could not be met at placement, every row would get a
second station in each direction and every instance would take 29 cycles. Such a change would be
stated here.

Where requests meet in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every case of Where requests meet above holds in the derivative, with a trie word of 128 bits.
The following cases are added.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A trie write and a lookup on one row
     - A lookup that entered before the write's slot sees the old 128-bit word, and one that
       entered after it sees the new word. No lookup sees one half of each.
   * - A parent-slot write
     - All eight slots of that SRAM's row take the values in the write. The seven that you wrote
       back as they were do not change for any lookup.
   * - A read after a trie write to the same row
     - Both response words return the written word, low half first.
   * - A read of level 9
     - Both response words come after every lookup that entered before the read has passed
       level 9, so it serves as a fence for the walk, as in release 2.0.
   * - Trie writes in a row to one instance
     - Each write takes two credits, one for each word. The first word's credit returns as it
       moves to the assembly register, so the writes never wait on their own credits and are
       applied in order. Once the last write has retired, the status read shows four free
       credits for the instance.
   * - A pause between the data beats of a trie write
     - The write is delayed. Nothing reaches the partition and no other packet is taken until the
       second data beat is taken.
   * - A beat that fails the header check, where a trie write's second data beat is due
     - It is taken as bits [127:64] of the word and is not counted. The next beat is taken where
       a header is due.
   * - A reset between the header and the first data beat of a trie write, or between its two data
       beats
     - The packet is lost, and no part of it reaches the partition. The first beat after the
       reset is discarded, and framing restarts as in Header check.
   * - A reset after the second data beat of a trie write is taken
     - The write is applied whole or lost. A half word is never written.
   * - A beat that fails the header check while a trie response is being sent
     - It waits like a good header, and it is discarded and counted once the response has been
       taken. The response goes on unchanged.
   * - The management block leaves a beat of a trie response untaken
     - The beat stays on offer, unchanged, until it is taken. The next beat is offered two cycles
       after it is taken.
   * - A reset between the beats of a trie response
     - The response is lost, and ``cfg_out_valid`` falls as given under Reset. The management
       block drops the partial response, one or two beats, and expects a header next. The read
       must be requested again.
   * - Two reads, the first of a trie level
     - The second header is taken only after the first response's second data beat has left.
