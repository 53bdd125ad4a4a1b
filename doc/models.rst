.. ============================================================================
.. models.rst : protocol models of dispatch, slices and DRAM
.. ============================================================================

==============================
Delphinus-MDC Protocol Models
==============================

1. Models
=========

Two Murphi models check the ordering and replay rules of the Delphinus-MDC
Design Specification, section 5, before the RTL is written. They run with
rumur, the verifier compiled with ``-O2 -mcx16`` and run on two threads.
Idle fields are undefined so that equal states merge.

``model/mdc_message.m`` treats dispatch, one slice and DRAM as units that
exchange messages in atomic steps. ``model/mdc_pipeline.m`` follows dispatch
and one slice cycle by cycle, because the slice reads pending-line state in
S4 and writes it in S5. A message or a result that the receiving state does
not expect fails an assertion in both models.

Each fix that a model holds is a constant. The value in the file is the
design, and each lower value is a variant that must fail on a named
property, so that the model is seen to catch the fault that the fix removes.

2. Message Model
================

2.1 Contents
------------

The host keeps one request outstanding per field, and a write counts as
answered once it leaves east, so a later request to the same field can meet
the write's metadata operation while that is still parked or retried.
Dispatch holds the stall buffer, the hazard entries with their held and
parked lists and fence counts, the retry list and the flag of a retry replay
in flight. The slice holds its ways, pending lines, fill buffer, in-order fill
and writeback queue, the install and ``retry_count``. DRAM keeps the order of
requests to one address only. Results and install events reach dispatch in
the step in which the slice makes them.

The design run has the size below. The flush is checked in a second design
run with two stall-buffer entries, because with three the state space does
not end within five minutes.

======================  ======  ======  ==============================================
Item                    Design  Flush   Note
======================  ======  ======  ==============================================
slices                  1       1       the slice is the unit of collision
metadata lines          2       2       both in one set
fields per line         1       1       MetaValue of one bit
ways                    1       1       every second line forces a victim
pending lines           1       1
``LINE_BUFFERS``        1       1
stall-buffer entries    3       2
host requests open      2       2       read, read with update, write with update
queues                  3       3       lookups, fill and writeback
flush                   none    any
======================  ======  ======  ==============================================

A read with update stores 1 and a write stores 0. This keeps every pair of
successive operations on a field distinguishable in the data check, and the
order check does not depend on values.

2.2 Properties
--------------

The properties are these.

* Order. A lookup takes effect only when every operation accepted earlier on
  its line has taken effect.
* Data. A lookup sees the value left by the last accepted operation on its
  field. DRAM, the queued writebacks and the cache together hold the last
  operation on every line, and a finished flush leaves every operation in
  DRAM.
* Ownership. A line is never held in two ways, in two pending lines, or in a
  way and an open fill, and a miss opens only a free pending line.
* Retry count. ``retry_count`` equals the number of retried requests that the
  slice has not yet answered with anything but RETRY.
* Deadlock. No state is stuck, that is, in every state some rule changes
  the state. A deadlocked block stops dispatch, so the host fills its slots
  and every rule stops.

2.3 Variants
------------

Each variant below turns one fix back and fails on the named property.

=================  ====================================  =========================================
Variant            Without                               Property that fails
=================  ====================================  =========================================
``RETRY_RULE 3``   dispatch waiting for a retry replay   operations on one line take effect in
                   in flight                             acceptance order
``RETRY_RULE 2``   that wait, and a flag in place of     as above
                   the counter
``RETRY_RULE 1``   that wait and the slice owing RETRY   as above
``RETRY_RULE 0``   every retry rule                      as above
``WRITE_RULE 0``   writes east at first dispatch only    write leaves east once, with its own beats
``LIST_RULE 0``    the parked list after the held list   operations on one line take effect in
                                                         acceptance order
``FENCE_RULE 0``   the replay fence                      held on a known pending line
``FLUSH_RULE 0``   the flush waiting for every           flush done leaves every earlier operation
                   accepted operation                    in DRAM
=================  ====================================  =========================================

3. Pipeline Model
=================

3.1 Contents
------------

One rule is one clock cycle. The host may put a request into the west
register in any cycle, and an open fill returns one or two cycles after it
leaves the slice, chosen freely. The model holds these stages and tables.

* Dispatch (stage 2) with the hazard table, its held and parked lists and
  fence counts, the stall-buffer entries, the retry list, the flag of a retry
  replay in flight, the lookup credit and the registered ``open_ok``.
* One cycle of transport each way, for lookups and for results and
  ``inst_valid``.
* S3, the slice input queue, two lookups deep.
* S4, the macro read and the pending-line compare. The compare sees the
  pending table as S5 leaves it in the same cycle, so it includes a line
  opened one stage ahead and excludes a line released there. A lookup may
  enter S4 in the cycle of an S6 write only if it reads the same word.
* S5, the result, the field merge and ``retry_count``. The merge takes the
  newest word from S6, then S7, then the macro read.
* S6, the write of the merged word. A read of the same word in that cycle
  returns the old data.
* S7, the copy of the word written in the previous cycle.
* The install: the input stalls, S4 to S7 drain, the victim is read into its
  writeback buffer (waiting while that is busy), and the fill is written one
  cycle later, when ``inst_valid`` is sent.
* The release of a pending line by the last replay (``lkp_release``).
* The fill and writeback queue, taken in order one per cycle, and DRAM.

The design is run at the two sizes below. The first forces victims and
retries, and the second lets two fills of one line open, which is where the
forward of rule 2 matters.

======================  ======  =========  ==========================================
Item                    Design  Buffers 2  Note
======================  ======  =========  ==========================================
sets                    1       1
metadata lines          2       2
fields                  3       3          fields 0 and 1 in word 0, field 2 in word 1
ways                    1       2
pending lines           1       2
``LINE_BUFFERS``        1       2
stall-buffer entries    2       2
input queue             2       2
fill return             1 or 2  1 or 2     cycles after the fill leaves the slice
======================  ======  =========  ==========================================

The host sends reads with update, which store 1, and writes, which store 0.
Reads without update are left out to keep the run within five minutes (with
them it passes 5.6 million states in 280 s without ending). A read with update
checks the returned value in the same way.

3.2 Properties
--------------

The properties are these.

* Order. A lookup takes effect in S5 only when every operation accepted
  earlier on its line has taken effect.
* Data. The merged word in S6, the ways, the writeback buffers and DRAM hold
  the last operation on every field, and a read returns the value left by
  every earlier operation.
* Ownership. A line is never in two ways or two pending lines, and a miss
  never opens a line that is pending.
* Retry count, as in the message model.
* Deadlock. No state is stuck. Because a cycle always advances, a stuck state
  is one in which nothing moves and every host request is refused.

3.3 Variants
------------

The two variants below fail on the named property. The forward variant needs
two fill buffers and two pending lines, because with one fill buffer the
second miss is answered RETRY and no second fill can open.

=====================  ===========================================  ==============================
Variant                Without                                      Property that fails
=====================  ===========================================  ==============================
``FORWARD_RULE 0``     forward of a line opened one stage ahead     a line is never filled twice
                       (``LINE_BUFFERS`` 2, 2 pending lines,
                       2 ways)
``BYPASS_RULE 1``      bypass from S7                               the merged word and DRAM hold
                                                                    the last operation
=====================  ===========================================  ==============================

4. Rules Decided
================

The models settle these points of the specification.

1. The slice counts retried lookups in ``retry_count``. It adds one when it
   answers RETRY to a lookup that is not a retry replay, keeps the count when
   a retry replay is answered RETRY again, and subtracts one when a retry
   replay is answered anything else. While the count is above zero, a lookup
   that is not a retry replay and would open a fill is answered RETRY. HIT
   and HELD are unaffected.
2. A retry replay carries ``lkp_retry``, separate from ``lkp_replay``, and
   meets the pending-line compare like a new request.
3. While slice s has requests in its retry list, or a retry replay of slice s
   is in flight, new requests to slice s wait at dispatch. Only the head of
   the list is replayed, one at a time, while ``open_ok`` is 1, and a replay
   answered RETRY goes back to the head. Without the wait for a replay in
   flight the order fails (``RETRY_RULE 3``, section 5).
4. A retry replay that meets a hazard entry at dispatch is parked and keeps
   its retry mark. Its replay from the hazard lists carries ``lkp_retry`` with
   ``lkp_replay``, so that the slice lowers ``retry_count`` for it. Otherwise
   the count would stay above zero for good. The case needs two pending lines
   and is not reached at the models' sizes.
5. A pending line's replays start after its install and after every lookup
   that was in flight to its slice when the MISS reached dispatch has
   returned. The lookup dispatched in that same cycle counts, because it was
   checked against the hazard table without the new entry.
6. The held list is replayed before the parked list. The last replay carries
   ``lkp_release`` and clears the hazard entry in its dispatch cycle, and the
   slice frees the pending line when that lookup leaves S5.
7. Dispatch needs a lookup credit only to send a lookup. A request that is
   parked takes none.

5. Counterexamples
==================

The table below gives the trace that rumur finds for each variant, and each
becomes a testbench case. The lines and fields that a trace picks change from
run to run, and the sequence stays the same. L0 and L1 are two metadata lines
of one set in one slice.

=====================  ==================================================================
Variant                Trace
=====================  ==================================================================
``RETRY_RULE 3``       U, a read with update of L0, holds the only pending line. W1 and
                       W2, writes to one field of L1, follow. W1 is answered RETRY while
                       W2 waits in the input queue. W1's retry replay empties the retry
                       list, so a read R of L1 passes dispatch. W2 is answered RETRY,
                       W1's replay opens L1, and R is answered HELD behind W1. R takes
                       effect before W2.
``RETRY_RULE 2``       The same trace. The flag does not stop R either, because R is
                       HELD, not a miss.
``RETRY_RULE 1``       W, a write to L1, is answered RETRY while L0 holds the pending
                       line. A read R of L1, dispatched before the RETRY reached
                       dispatch, reaches the slice after L0 is released, opens L1 and
                       takes effect before W.
``RETRY_RULE 0``       As for ``RETRY_RULE 1``, and a request to L1 may also pass
                       dispatch after the RETRY.
``WRITE_RULE 0``       A write to L0 misses and is sent east again with its replay.
``LIST_RULE 0``        W1 and W2, writes to one field of L0, and a read R of L0 pass
                       dispatch in turn. W1 misses while W2 is in the input queue, R is
                       parked at dispatch, and W2 is answered HELD after that. With one
                       list in arrival order R is replayed before W2.
``FENCE_RULE 0``       W (L0), X (L1) and a read R of L0 pass dispatch in turn. W opens
                       L0 and X is retried. After the install W's replay, the last on
                       the lists, clears the hazard entry while R is still in the input
                       queue. R is then answered HELD on a line that dispatch no longer
                       holds.
``FLUSH_RULE 0``       A write with update to L0 misses and leaves east. The flush
                       starts because no host request is open, walks a cache without
                       L0, and ends before the update takes effect.
``FORWARD_RULE 0``     A and B, operations on two fields of L0, are sent in consecutive
                       cycles. A misses in S5 in the cycle in which B is in S4, B's
                       compare does not see L0, and B opens a second fill of L0.
``BYPASS_RULE 1``      L0 is cached. X, a read with update of field 0, and Y, one of
                       field 1 in the same word, are sent two cycles apart. Y enters S4
                       in the cycle of X's S6 write and reads the old word, and without
                       the S7 copy Y's merge writes field 0 back without X's update.
=====================  ==================================================================

6. Results
==========

The results below were made with ``make model`` (rumur v2025.02.02, two
threads, ``MODEL_TIMEOUT`` 300 s). A design run passes when it ends without
an error, and a variant passes when it fails on its named property.

Each run is listed below. The state counts of a variant vary from run to
run, because the two threads race to the first error.

=============================  =============  ========  ===========================================
Run                            States         Time      Result
=============================  =============  ========  ===========================================
``message``                    10,358,269     166 s     pass
``message_flush``              2,332,568      34 s      pass
``message_retry_rule3``        1,858,581      27 s      expected failure, order
``message_retry_rule2``        1,309,743      16 s      expected failure, order
``message_retry_rule1``        78,577         0 s       expected failure, order
``message_retry_rule0``        81,378         1 s       expected failure, order
``message_write_rule0``        785            0 s       expected failure, write leaves east once
``message_list_rule0``         277,562        3 s       expected failure, order
``message_fence_rule0``        9,294          0 s       expected failure, held on a known pending
                                                        line
``message_flush_rule0``        4,152          0 s       expected failure, flush done
``pipeline``                   2,059,985      98 s      pass
``pipeline_buffers2``          404,039        23 s      pass
``pipeline_forward_rule0``     209            0 s       expected failure, line filled twice
``pipeline_bypass_rule1``      8,640          0 s       expected failure, merged word and DRAM
=============================  =============  ========  ===========================================

The whole ``make model`` took 686 s, of which about five minutes went to
generating and compiling the verifiers.

The message model at this size does not show that the counter is needed
beyond a flag. With the wait for a retry replay in flight, the one-flag
slice rule of ``RETRY_RULE 2`` also passes, with the same 10,358,269 states.
That run is not part of ``make model``.

7. Limits
=========

The message model leaves out the second slice, the word layout and the
bypass, configuration requests, disabled mode, refused addresses, port
credits and the ORT, and results take no time to reach dispatch. The
pipeline model covers the result path and the word layout for one slice.
It leaves out the host interface, the ORT and east credits, writes going
east (only their metadata operation is modelled), the flush, configuration,
resets, the pseudo-LRU order and the second slice. Neither model reaches a
retry replay parked at dispatch, which needs two pending lines and more
retried requests than the sizes allow. At two fill buffers the pipeline model
has no victim and no RETRY, because both lines fit in the ways.

Neither model checks liveness. Rumur's final liveness pass over the design
state spaces does not end within five minutes, so deadlock is checked as a
stuck state only, and a request that is retried for ever while other work
moves would not be found.
