Update protocol models
======================

The configuration update protocol is checked by two small Murphi models before the sequencer
``cls_update`` is written. The message model follows packets from the management block through
the top's decoder to the partitions and back. The pipeline model follows one partition clock by
clock, with its tables, its idle slots and the marked slot that carries a request. Both are
explicit-state models and are checked exhaustively by Rumur.

You run them with ``make model``. The target needs the Debian package ``rumur`` and installs
nothing. It generates C with Rumur, compiles it with ``gcc -O2 -mcx16`` for one thread, runs each
checker on one pinned CPU with a limit of 300 s, and fails if a model finds an error, cannot be
built, or runs out of time. Logs and counterexample traces are written to ``$(BUILD)/model``. The
target is not part of CI.

Message model
-------------

The message model (``cfg_messages``) contains the management block as sender and receiver, the
top's decoder with the header check, the first-beat discard and the discard count, the credits
of two instances, the partitions' queues with idle slots, the read response path with the
one-read rule, the status target answered by the top, the stall flag with the top's own status
packet, and a reset. The management block sends writes, reads, status reads and status writes.
After the reset it completes the beat that it was offering, sends one all-zero beat, and starts
again at a packet boundary. A data beat that reaches the header check may hold any value, so the
model lets it pass or fail the check.

A message that a state does not expect is an error: a request word for a full queue, a credit
with no request out, read data with no read outstanding, a response header where data was due or
the reverse, a response with the wrong identifier or target, and a beat taken as a header or as
write data when the sender meant otherwise. It also checks the following properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - Credits at the top, queued requests and the request in flight add to the depth
     - Invariant
   * - Every request that the decoder accepted is held exactly once, so none is lost or duplicated
     - Invariant
   * - Reads return the last data written before them, and status reads return the discard count
     - Checked at each response
   * - Without starvation, every accepted request retires and every read is answered
     - Liveness
   * - While instance 0 starves, the queue of instance 1 still drains
     - Liveness
   * - Once instance 0 starves and the management block stops sending, every stall flag is
       reported on ``cfg_out``
     - Liveness

The model leaves out the following, to finish within the limit:

* The queue and the credits are two deep, not four. The credit rule does not depend on the depth.
* Instance 1 takes only writes of one value. Only instance 0 takes reads, holds data and can starve.
* Each instance has one table item of one bit. Identifiers take two values, plus 0xFFF.
* The discard count saturates at 2, and the sender sends no bad header of its own.
* The 1,024-cycle stall timer is an event that can occur only while a starved instance holds a
  request. With the spacing that the key source must keep, a request waits at most 128 cycles
  for its slot and retires at most 23 cycles later, so the gap between credits stays near 150
  cycles.
* Request words, credit pulses and read data cross the spine in one step. The top and the
  partitions are reset together. This is sound because a credit pulse launched just before a
  partition enters reset, two station cycles after the top, arrives while the top is still in its
  reset of at least 4 cycles.
* One reset is explored in addition to the one before the start state, at any point of a run.

Pipeline model
--------------

The pipeline model (``update_pipeline``) has ten stages: the input register (P0), two stages for
each of three trie levels, the action address and output stages, and the merge. The last level
stands for level 9 and holds exact indices. Each level has four rows, a node is two rows, and the
key has one bit per level. The node at base 3 wraps to row 0. There is one range and one exact
action entry besides entry 0, one port default, and the root register with its enable, which is
clear at the start. Every clock the input register takes one of two keys or stays idle, and an
idle cycle takes the marker when a request is waiting. Each request is applied at the stage
where lookups read its item, and the next request takes an idle slot only after the edge at
which its predecessor retired. There are no other stalls or bypasses.

The requests are a fixed sequence of twelve:

#. Enable the root with base 1.
#. Build a subtree in free nodes: the new node at the last level first, then its parent at
   level 1 in the wrapped row.
#. Publish the subtree with one level-0 slot write, then read that slot back.
#. Write an exact action entry and the port default.
#. Unlink the subtree and reuse its level-1 node at once, with no fence between them.
#. Read a last-level row, then change that row while lookups pass through it.
#. Disable the root.

When a lookup enters P0, the model records the result that the tables would give after every
request whose slot entered before it. The lookup must give exactly that result at the merge. A
read must return the item as it stood after every earlier request, and a last-level read must not
be answered while an older lookup has yet to read the last level. Liveness requires that the
sequence can always complete.

The model leaves out reset, the A and B SRAMs and their lanes, the port field of the key, the
queue and credits (checked in the message model), and idle slots that find no request waiting.

Results
-------

Both models pass. The figures are from ``make model`` on one thread.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``cfg_messages``
     - 7,291,054
     - 27,825,908
     - 110 s
   * - ``update_pipeline``
     - 1,181,047
     - 3,543,141
     - 113 s

With queues of four, the message model was still exploring after 300 s, at about 25 million
states.

Each model was also run on a broken copy to see that its checks catch the fault. Each copy failed
as listed, and each failure is a case for the testbench.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Error found
     - Trace
   * - The decoder checks the first beat after a reset
     - A read header held across the reset is executed, which the invariant on accepted
       requests reports
     - 5 steps
   * - The management block keeps its receive framing across a reset
     - After a reset between a response's two beats, the next response header arrives where
       data was due
     - 15 steps
   * - The top's own status packet waits until no read is outstanding
     - Instance 0 starves while it holds the one outstanding read, and the stall flag is never
       reported (liveness)
     - 433 steps
   * - Trie writes are applied at level 0's stage
     - A lookup that entered before the write to a last-level row saw the new row
     - 145 steps

Decisions
---------

The interface specification left these points open. The models use the choices below, and the
sequencer and decoder must follow them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Read header while a read is outstanding
     - The decoder accepts the header into its holding register and keeps ``cfg_in_ready`` low
       until the read can be forwarded. ``cfg_in_ready`` must come from a register, because the
       input and output delays of the channel add to 910 ps, more than the period.
   * - Own status packet and an outstanding read
     - The packet waits only for a packet already on ``cfg_out``, never for the response of an
       outstanding read. It has its own register, because read data from a partition arrives as
       a pulse that cannot wait.
   * - Stall bits in the own status packet
     - The flags now set, together with every flag that rose since the last such packet, taken
       when the packet's header is first offered.
   * - Status word of a status read
     - Taken when the decoder answers the read. No beat is accepted between the header and the
       answer.
   * - Receiving side across a reset
     - The management block drops a response whose data beat it had not taken and expects a
       header next.
   * - Stall timer
     - The count restarts at every credit and when the instance goes from holding no request to
       holding one. Not checked by the models, which leave out time.
   * - Slot for the next request
     - The first idle slot after the edge at which the previous request retired.
   * - Read timing
     - A read takes its item at the edge at which lookups read it and answers at the next edge.
       A last-level read is answered once every older lookup has read the last level.
   * - Root write
     - Takes effect at the edge at which the marked slot leaves P0. The key in P0 in the next
       cycle uses the new root.

Findings
--------

The models found no error in the protocol as specified, once the decisions above are made. They
showed two points that the specification should state.

A read that is outstanding to a starved instance stops ``cfg_in`` at the next read header for any
instance, or at the next status read, long before that instance's credits run out. Only the top's
own status packet then shows the stall.

A write never overtakes a lookup that entered before its slot, so a freed node can be reused
without a fence. The model reuses a level-1 node in the request right after the unlink, and every
lookup still sees a prefix of the requests. A last-level read orders only the walk. When its
response arrives, older lookups may still be reading the action tables and port defaults.

Recommended changes to the interface specification
---------------------------------------------------

* Responses: replace "A read header is taken only when no earlier read or status packet is
  waiting" by a rule that the decoder accepts the header and holds it, with ``cfg_in_ready`` low,
  until no earlier read or status packet is waiting or being sent.
* Status word: state that the top's own status packet waits only for a packet already being sent,
  not for an outstanding read, which bits it carries, and when a status read samples its word.
* Where requests meet, reset during a response: add that the management block must drop the
  partial response and expect a header as the next beat.
* Status word: define the start of the 1,024-cycle count as in the decisions above. As written, an
  instance that was idle for 1,024 cycles would be flagged by its first request.
* Where requests meet, requests to a starved instance: add that a read outstanding to it stops
  ``cfg_in`` at the next read for any instance.
* Where requests meet, read of level 9: add that freed nodes can be reused without a fence and
  that the fence does not cover the action tables or port defaults.

Testbench cases
---------------

Each broken copy above gives one case. The testbench's own receiver must follow the receiving
rule across a reset.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Expected
   * - ``reset_held_read_header``
     - Offers a read header to an instance, asserts ``rst_n`` while the header is held, completes
       the beat after reset, sends the all-zero beat, then reads the status.
     - No response to the held read. The status response has discard count 1.
   * - ``reset_held_write_data``
     - Sends a write header, holds its data beat across a reset with a value that passes the
       header check as a write, completes it, sends the all-zero beat, and reads back the
       addressed rows.
     - No table changes, and the discard count is 1.
   * - ``reset_mid_response``
     - Reads a row, takes the response header, holds ``cfg_out_ready`` low, resets, then reads
       the row again.
     - ``cfg_out_valid`` is low from the reset on. The next beat is the header of the new read,
       with its identifier, followed by its data.
   * - ``starved_read_status``
     - Holds ``key0_valid`` high, sends one read to instance 0 and then a status read, and sends
       nothing more.
     - Within 1,024 cycles plus the path delay of the read, a status packet with identifier
       0xFFF and stall bit 0 arrives while the read is outstanding. After ``key0_valid`` falls,
       the read's response arrives with its identifier, then the status read's.
   * - ``row_write_under_traffic``
     - Sends keys every cycle with single idle cycles, all on a path through one level-9 row,
       and rewrites that row so that the result changes.
     - Every result matches the table before the write for keys that entered before the
       write's slot, and after it for the rest.
