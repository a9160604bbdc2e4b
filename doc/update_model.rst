Update protocol models
======================

The configuration update protocol is checked by small Murphi models before the sequencer
``cls_update`` is written. The message model follows packets from the management block through
the top's decoder to the partitions and back. The pipeline model follows one partition clock by
clock, with its tables, its idle slots and the marked slot that carries a request. The
large-table derivative has a message model of its own for two-word requests and responses
(Large-table derivative below). Every model is an explicit-state model and is checked
exhaustively by Rumur.

You run them with ``make model``. The target needs the Debian package ``rumur`` and installs
nothing. It generates C with Rumur, compiles it with ``gcc -O2 -mcx16`` for one thread, runs each
checker on one pinned CPU (``MODEL_CPU``, default 0) with a limit of 300 s, and fails if a model
finds an error, cannot be built, or runs out of time. Besides the models in ``model/murphi``, it
checks variants, which are copies of a model with some constants set in ``mk/model.mk``. A
variant that names an expected error passes only if the checker reports exactly that error, and
a constant that is not declared exactly once in its model stops the target. Logs and
counterexample traces are written to ``$(BUILD)/model``. The target is not part of CI.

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
     - Taken when its response header is taken on ``cfg_out``. No beat is accepted between the
       header and the answer.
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

Large-table derivative
----------------------

The derivative's message model (``cfg_messages_large``) is release 2.0's message model with
the two-word requests and responses of the interface specification (Large-table derivative). A
trie write is a header and two data beats. The decoder holds both halves, and only after the
second beat is taken does it send the low and then the high request word, each on a credit of
its own and with no other word between them. Credits count request words. When the head of a
partition's queue is a low half and no request is in flight, the word moves to the assembly
register and the partition pulses a credit for it, with no idle slot needed. The high half then
waits at the head for an idle slot and is applied with the assembled low half as one word, and
its retirement pulses the second credit. A trie read is one request word. The partition answers
it with two response words, and the second retires the read and pulses its credit. The top holds
both words and sends the header, the low half and the high half on ``cfg_out``.

The management block sends trie writes and reads, writes and reads of one word, and status
reads. The reset can fall in any state, so it is explored between a trie write's data beats,
between its two request words, between the two response words of a trie read, and between the
beats of a response on ``cfg_out``.

Besides the errors of release 2.0's model, a state reports the following as errors: a low half
for a full assembly register, a high half with no low half assembled, another request applied
while a low half waits, one response word for a trie read or two for a read of one word, a high
response word with no low word held, and a first data beat taken as the high half or the
reverse. The model checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - Credits at the top, queued words and the request in flight add to the depth. The assembly
       register holds no credit.
     - Invariant
   * - Every request word that the decoder accepted is held exactly once, in the decoder, the
       queue, the assembly register or the sequencer
     - Invariant
   * - Both halves of every trie word come from one write
     - Invariant
   * - Reads return the last data written before them in every data beat, and status reads
       return the discard count
     - Checked at each response
   * - While instance 0 keeps its idle slots, every accepted request retires and every read is
       answered
     - Liveness
   * - Once instance 0 starves and the management block stops sending, every stall flag is
       reported on ``cfg_out``
     - Liveness, in the variant ``cfg_messages_large_starving``

The model leaves out the following, besides what release 2.0's model leaves out:

* The queue and the credits are two words deep, not four. One trie write then fills the queue,
  so a credit rule that loses a credit on each trie write hangs at the second trie write after a
  reset instead of the fourth. With three words the model took 7,223,698 states and 207 s
  without starvation, too close to the limit.
* Instance 1 takes only trie writes of one value, and instance 0's writes of one word carry one
  value. A trie write carries the same value in both halves, so a word made of the halves of two
  writes breaks the invariant on whole words. The order of the halves is checked by the half
  that each word and each data beat carries, not by its value.
* There is no status write, so the discard count only rises, and it saturates at 3.
* Starvation is explored only in the variant ``cfg_messages_large_starving``, which has
  instance 0 alone. With both instances and starvation the model was still exploring at about
  15 million states after 200 s. That instance 1 drains while instance 0 starves is therefore
  checked only by release 2.0's model, because the decoder's rule that holds a request without
  a credit is unchanged.
* Time is left out, so the model does not check that the response words are two cycles apart or
  that ``cfg_rsp_valid`` and ``cfg_credit`` are never high in two consecutive cycles. The
  partition's port check holds these in simulation. The pipeline model is not extended to the
  derivative's SRAMs A and B and their lanes.

Variants
~~~~~~~~

``make model`` also checks three variants of the derivative's model. The two credit rules that
the design review (D1) rejects must fail, so that the check is seen to catch them on every run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Constants
     - Expected
   * - ``cfg_messages_large_starving``
     - ``PARTS=1 STARVING=true``
     - No error
   * - ``cfg_messages_large_retirement_credits``
     - ``COUNTING=CREDIT_PER_RETIREMENT``, one credit per word spent and one pulse per
       retirement, so no pulse as the low half moves to the assembly register
     - Liveness property "every request retires" violated
   * - ``cfg_messages_large_request_credits``
     - ``COUNTING=CREDIT_PER_REQUEST``, one credit spent per request and one pulse per
       retirement
     - Request word with the queue full

With the retirement credits the checker reaches a state from which no request retires. After
the reset, a trie write to instance 0 retires and leaves one credit. The next trie write sends
its low half on that credit, the low half moves to the assembly register without a pulse, and
the high half waits at the decoder for a credit that only its own retirement could return.
``cfg_in_ready`` stays low and nothing else moves (trace of 31 rules). With one credit per
request, a trie write followed by a read fills the queue of two words, and the read's word
arrives at a full queue (10 rules). With the protocol's rule the same model passes, so D1's
failing case hangs in the old counting and not in the new.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from ``make model BUILD=build/models MODEL_CPU=13``, whose logs are in
``build/models/model``. Every run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Run time
     - Outcome
   * - ``cfg_messages_large``
     - 2,413,282
     - 9,166,495
     - 52 s
     - No error found
   * - ``cfg_messages_large_starving``
     - 5,061,046
     - 16,387,864
     - 47 s
     - No error found
   * - ``cfg_messages_large_retirement_credits``
     - 1,423,976
     - 5,069,633
     - 37 s
     - The expected liveness error
   * - ``cfg_messages_large_request_credits``
     - 1,542
     - 3,010
     - Under 1 s
     - The expected error

Broken copies of the derivative's model were checked once, outside ``make model``, to see that
its checks catch each fault. Each copy failed as listed, and each becomes a case of the
derivative's testbench.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Error found
     - Trace
   * - The decoder sends the low half once the first data beat is taken
     - A request word reaches the partition before the management block has sent the write
       (invariant on accepted words)
     - 5 rules
   * - The partition's reset leaves the assembly register full
     - A reset between the two request words leaves a low half that no accepted write owns
       (invariant on accepted words)
     - 8 rules
   * - The partition's reset keeps a trie read whose first response word has left
     - After a reset between the two response words, the read still holds a credit (invariant
       on credits), and its second word would follow
     - 7 rules
   * - The read slot is free again once the top holds the first response word
     - A second read is forwarded, and the first read's second response word finds no low word
       held
     - 10 rules
   * - Each request word is applied in a slot of its own, with no assembly register
     - A trie word holds the low half of a new write and the high half of the old one
     - 7 rules
   * - The decoder keeps its framing across a reset between a trie write's data beats
     - The all-zero beat after the reset is taken as the high half (header taken as write data)
     - 7 rules

Decisions of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification fixes the protocol. The model had to settle the points below, and
the decoder and the sequencer must follow them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Low half and idle slots
     - The low half moves to the assembly register without an idle slot, also on an instance that
       starves. Its credit therefore returns while the instance has no idle slot.
   * - A read header behind a trie response
     - As in release 2.0, the decoder takes the header into its holding register and keeps
       ``cfg_in_ready`` low until the high half of the earlier response has left. In the
       specification's words, the header waits.
   * - The high half without a credit
     - The decoder keeps the high half and ``cfg_in_ready`` low, and sends no word to any
       instance, until a credit for that instance arrives. The low half's own credit always
       comes, because the low half leaves the queue with no idle slot.
   * - Reset during a trie write on ``cfg_in``
     - The management block completes the beat that it was offering and sends the all-zero beat,
       and does not send the rest of the write. The decoder discards the first beat after the
       reset and counts the all-zero beat, as in release 2.0.
   * - Reset between the two response words
     - The top drops the low word that it holds, the partition drops the read, and the
       management block drops a partial response of one or two beats.

Findings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

With credits that count words, the model found no error. The low half's credit never depends on
an idle slot or on the high half, so a trie write never waits on its own retirement, and the
variants show that both rejected credit rules fail.

Release 2.0's message model checks less than its table says. Its liveness property "every
request retires" holds in any state from which instance 0 can still lose its idle slots, and that
rule is enabled in every state until it fires, so the property holds in every run. A copy of
that model in which instance 0 never retires a request passed with 1,676,846 states. The
derivative's model judges progress only in runs in which instance 0 cannot starve, and the
retirement-credit variant shows that it catches a hang. Release 2.0's model is kept as released,
and its other two liveness properties are not affected, because they hold only after the
management block stops sending, which cannot be undone.

Testbench cases of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each variant and broken copy above gives one case of the derivative's testbench. The cases
``credits`` and ``pause`` are the runs that the design review names for D1.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Expected
   * - ``credits``
     - Resets, then sends eight trie writes in a row to one instance, with a write of one word
       among them, under a key stream with one idle cycle in every 128, then a status read.
     - No stall of ``cfg_in``. The status read shows four free credits for the instance, and
       the rows read back as written.
   * - ``trie_write_then_read``
     - Sends a trie write and then a read of another target to one instance at once, and
       reads the row back.
     - The instance never holds more than four request words, and both reads return what was
       written.
   * - ``pause``
     - Sends a trie write header and its first data beat, then pauses, and only then sends the
       second data beat.
     - ``cfg_req_valid`` of the instance stays low until the second data beat is taken, then
       carries the low and the high word. The row reads back whole.
   * - ``reset_between_request_words``
     - Resets after the instance has taken the low word of a trie write and before the high
       word, then writes and reads the same row.
     - The row holds the old word or the new one, never half of each. The status read shows four
       free credits.
   * - ``reset_between_response_words``
     - Reads a trie row and resets between the partition's two ``cfg_rsp_valid`` pulses, then
       reads the row again.
     - No second pulse after the reset. The next read is answered with a header and two data
       beats, and the status read shows four free credits.
   * - ``read_behind_trie_read``
     - Sends a trie read and at once a read of another instance.
     - The second read's header is held with ``cfg_in_ready`` low until the first response's
       second data beat has left. The responses arrive in order with their own data.
   * - ``trie_write_whole``
     - Writes a trie word whose halves differ while keys pass through that row.
     - Every lookup sees the old word or the new one.
   * - ``reset_between_data_beats``
     - Resets after the first data beat of a trie write, holds and completes that beat, sends
       the all-zero beat, reads the row and the status.
     - The row is unchanged, and the discard count is 1.
