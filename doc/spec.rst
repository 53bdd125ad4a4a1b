.. ============================================================================
.. spec.rst : plan, floorplan and clocking of Delphinus-MDC
.. ============================================================================

==================================
Delphinus-MDC Design Specification
==================================

1. Design
=========

Delphinus-MDC (``mdc_top``) is the per-line metadata cache of a CXL Type-3
memory expander. Every 64-byte line of device memory carries a 2-bit
MetaValue, and the values are stored 256 to a 64-byte metadata line in a
reserved region of DRAM. The block sits inline between the host-side CXL
controller on its west edge and the DRAM controllers on its east edge. It
looks up the MetaValue of every memory request, applies metadata updates,
inserts the value into read responses and decodes in-band configuration
packets. What is seen at the ports and registers is given in the
Delphinus-MDC Interface Specification. The expander carries two copies of the
block, one per x8 host port.

The block is built in ASAP7 at 900 MHz in two levels. The hardened slice
``mdc_slice`` is placed four times (``u_slice0`` to ``u_slice3``), and each
copy caches 256 metadata lines four-way. The top ``mdc_top`` holds the
slices, the top logic, a stall buffer of two ``fakeregfile_128x64`` macros
and the thermal sensor ``mdc_tsensor``, a 24 x 24 um black box from the analog
team. The slice figures below are measured. The top's outline is a first
placement figure and is fixed at RTL freeze.

The main figures are these.

======================  ====================================================
Item                    Value
======================  ====================================================
Clocks                  ``clk`` 1.111 ns, ``sensor_clk`` 10 ns, asynchronous
Throughput              one header and one 256-bit beat per cycle each way
Capacity                4 slices x 64 sets x 4 ways, 1,024 metadata lines
Macros                  32 in the slices, 2 in the top, and the sensor
Cells, slice            19,336 at synthesis (run s02)
Cells, top              53,320 at the first top synthesis, slices aside
Slice outline           200.664 x 86.4 um (run s02)
Die (first placement)   417.3 x 240 um
======================  ====================================================

2. Address Map and Cache Organization
=====================================

2.1 Address fields
------------------

The device byte address ``A`` has 52 bits, split as follows.

==========  ======================================================
Bits        Use
==========  ======================================================
A[5:0]      byte within the 64-byte line, not used
A[11:6]     field within the 128-bit word (64 fields of 2 bits)
A[13:12]    word within the metadata line
A[15:14]    slice
A[21:16]    set, 64 sets in each slice
A[49:22]    tag, 28 bits, the width of the tag macro
A[51:50]    must be zero, else the request is refused
==========  ======================================================

A[13:6] selects one of the 256 fields of a metadata line, and A[49:14] names
the line. Inside a slice a line is named by {tag, set}, 34 bits. The line lies
in DRAM at ``META_BASE + A[49:14] * 64`` modulo 2**52, so the reserved region
is 2**42 bytes long and goes on from address 0 where it passes 2**52.
Consecutive metadata lines fall in consecutive slices, which
spreads sequential traffic over all four.

2.2 Slice organization
----------------------

Each slice caches 256 metadata lines in four ways of 64 sets. The tag of way
``k`` sits in tag macro ``Tk`` (``fakeram7_64x28``) at address ``set``. Valid,
dirty and pseudo-LRU bits are registers, so the tag macros are written only
when a line is installed. A line is four 128-bit words, held in the four data
macros ``D0`` to ``D3`` (``fakeram_256x128``). The data macros are single-port
and have no bit mask, so every update is a read-modify-write of one word.

The storage of one slice is listed below.

==========================  ====================  ===============================
Item                        Size                  Held in
==========================  ====================  ===============================
tags                        4 x 64 x 28 bits      T0 to T3
data                        4 x 256 x 128 bits    D0 to D3
valid, dirty                2 x 256 bits          flip-flops
pseudo-LRU                  64 x 3 bits           flip-flops, one tree per set
fill buffers                LINE_BUFFERS x 512    flip-flops, clock-gated
writeback buffers           LINE_BUFFERS x 512    flip-flops, clock-gated
pending lines               4 x 38 bits           flip-flops
lookup input queue          4 lookups             flip-flops
fill and writeback queue    2 x LINE_BUFFERS      flip-flops, one queue in order
==========================  ====================  ===============================

``LINE_BUFFERS`` may be 1 to 3. It sets how many fills a slice keeps open and
moves the slice's size most, so it was set at the first synthesis to the
value nearest 20,000 cells. The counts of that synthesis (run s01) are these.

==============  ======  ==========
LINE_BUFFERS    Cells   Flip-flops
==============  ======  ==========
1               19,184  3,208
2               24,332  4,293
3               26,252  5,386
==============  ======  ==========

``LINE_BUFFERS`` is therefore 1, the default of ``mdc_slice``, and the top
does not override it. Each slice keeps one fill open and one writeback
buffer. The four pending lines do not depend on it, so a slice can still
hold requests for four lines, of which at most one has an open fill. A
miss that finds the fill buffer busy is answered RETRY (section 4.3). At
this size RETRY is part of normal operation under misses, not a rare
overflow, and every miss behind an open fill of the same slice waits for
that fill to be installed.

2.3 Skewed word layout
----------------------

Word ``w`` of way ``k`` is stored in data macro ``D((w + k) mod 4)`` at
address {set, w}. The table gives the macro that holds each word.

=======  ======  ======  ======  ======
Way      Word 0  Word 1  Word 2  Word 3
=======  ======  ======  ======  ======
0        D0      D1      D2      D3
1        D1      D2      D3      D0
2        D2      D3      D0      D1
3        D3      D0      D1      D2
=======  ======  ======  ======  ======

A lookup reads word A[13:12] of all four ways in one cycle, one word from each
macro at the same address. An install or a victim read moves a whole line in
one cycle, because macro ``Dm`` then holds word ``(m - k) mod 4`` of way ``k``
at its own address. Field ``f`` of a word is bits ``2f+1:2f``. Words 0 and 1
form beat 0 of the line, word 0 in bits 127:0.

2.4 Line buffers and pending lines
----------------------------------

A miss takes a fill buffer and a pending line. The fill buffer holds the line
from DRAM until it is installed. The pending line is held from the miss until
the last replay of the requests parked for the line, so it outlives its fill
buffer. After its install it pins its way, which cannot then be chosen as a
victim. A pending line holds a valid bit, the line {tag, set}, an installed
bit and the way.

A victim always exists. When a line is installed, its own pending line is one
of the four, so at most three installed pending lines pin ways of the set and
one way is free to be replaced. The victim is the first invalid way, else the
pseudo-LRU way unless it is pinned, else the first way that is not pinned.

3. Units
========

3.1 Top
-------

The top is split into a request side (``mdc_frontend``) at the west, a
response and east side (``mdc_backend``), the sensor interface and the two
reset synchronizers. Every signal between the frontend, the backend and the
slices is driven from a register. The units are listed from west to east.

====================  ==============================================  ============
Unit                  Work                                            In
====================  ==============================================  ============
``mdc_west_in``       west input register, 8-header and 8-beat        frontend
                      queues, credit return, beat count
``mdc_config``        registers, local responses                      frontend
``mdc_hazard``        16 entries {slice, pending line}, held and      frontend
                      parked lists, single-stage compare
``mdc_stall_buffer``  two ``mdc_rf_stall``, free map, list pointers   frontend
                      with two write ports
``mdc_dispatch``      stage 2, result queues, replays, retry lists    frontend
``mdc_flush``         flush sequence, quiet detection                 frontend
``mdc_release``       four read queues of 4, one per slice            backend
``mdc_write_queue``   host writes in acceptance order, 4 deep         backend
``mdc_ort``           128-entry outstanding table                     backend
``mdc_east_arb``      east arbitration, metadata address, east        backend
                      credits
``mdc_east_out``      east output register, write-data order and      backend
                      beat lane
``mdc_east_in``       east input queues (8 headers, 8 beats)          backend
``mdc_response``      stages E1 to E5, fill beats to the slices       backend
``mdc_sensor_if``     sensor control and handshake to ``clk``         top
``mdc_reset_sync``    one for ``clk``, one for ``sensor_clk``         top
====================  ==============================================  ============

SRAMs, clock gates and synchronizers sit behind the wrappers ``mdc_sram_tag``,
``mdc_sram_data``, ``mdc_rf_stall``, ``mdc_clock_gate``, ``mdc_sync`` and
``mdc_reset_sync``.

3.2 Slice ports
---------------

Every slice input is captured by a register at the pin, and every output is
driven from a register. The lookup payload is shared by the four slices, and
each slice has its own valid. The ports are these.

==================  =====  =====  ==================================================
Port                Dir    Width  Description
==================  =====  =====  ==================================================
``clk``             in     1      main clock
``rst_n``           in     1      the top's reset, from its own register, registered at the pin
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      test mode, test enable of the clock gates
``scan_in``         in     4      chain inputs
``scan_out``        out    4      chain outputs
``lkp_valid``       in     1      lookup valid
``lkp_entry``       in     7      stall-buffer entry, returned with the result
``lkp_set``         in     6      A[21:16]
``lkp_tag``         in     28     A[49:22]
``lkp_word``        in     2      A[13:12]
``lkp_field``       in     6      A[11:6]
``lkp_read``        in     1      1 read, 0 write
``lkp_update``      in     1      the field takes ``lkp_value`` (Meta0-State)
``lkp_value``       in     2      MetaValue to store
``lkp_replay``      in     1      replay of an installed line, from its hazard
                                  entry's lists
``lkp_retry``       in     1      retry replay, from the slice's retry list
``lkp_bypass``      in     1      cache disabled, answer HIT with value 0
``lkp_release``     in     1      last replay of pending line ``lkp_pend``, which
                                  is freed as this lookup enters S4
``lkp_pend``        in     2      pending line released by ``lkp_release``
``lkp_crd``         out    1      one pulse per lookup leaving the input queue
``res_valid``       out    1      result valid, one per lookup in lookup order
``res_entry``       out    7      stall-buffer entry of the lookup
``res_code``        out    2      0 HIT, 1 MISS, 2 HELD, 3 RETRY
``res_value``       out    2      HIT, MetaValue before the request
``res_pend``        out    2      line opened by a MISS or matched by a HELD
``res_read``        out    1      the lookup was a read
``inst_valid``      out    1      pulse, pending line ``inst_pend`` installed
``inst_pend``       out    2      pending line installed
``open_ok``         out    1      a fill buffer and a pending line are free, and
                                  no miss in S5 is taking them
``fwb_valid``       out    1      head of the fill and writeback queue valid
``fwb_write``       out    1      1 writeback, 0 fill
``fwb_buf``         out    2      fill or writeback buffer index
``fwb_line``        out    34     line {tag, set}
``fwb_pop``         in     1      the top took the head. Registered at the pin, so
                                  the next entry is shown no earlier than two
                                  cycles after the pulse, and pulses are at least
                                  two cycles apart.
``wb_valid``        out    1      a beat of the oldest taken writeback is valid
``wb_data``         out    256    writeback beat
``wb_pull``         in     1      the top took the beat. Registered at the pin, so
                                  the next beat is shown no earlier than two
                                  cycles after the pulse, and pulses are at least
                                  two cycles apart.
``fill_valid``      in     1      fill beat for this slice
``fill_buf``        in     2      fill buffer index
``fill_beat``       in     1      0 fields 0 to 127, 1 fields 128 to 255
``fill_data``       in     256    fill beat
``flush_start``     in     1      pulse, start the flush walk
``flush_done``      out    1      pulse, walk ended and every writeback taken
``empty``           out    1      no valid line
``idle``            out    1      no lookup, open fill, pending line or queued
                                  fill or writeback
==================  =====  =====  ==================================================

``lkp_replay`` and ``lkp_retry`` are never 1 together. The lookup input queue
holds 4 lookups, and the top's lookup credit count for each slice starts at
4 after reset. ``mdc_slice`` has one parameter, ``LINE_BUFFERS``, with the
default 1 (section 2.2).

4. Pipeline
===========

4.1 Hit path
------------

A metadata hit leaves east 7 cycles after its header is on ``west_req``,
against a bound of 8 in the Interface Specification, section 4.5. Cycle 0 is
the cycle in which the header is on the port, and each line gives the
register loaded at the end of that cycle. Slice stages are named S3 to S7.

=====  =====  ===========================  =====================================
Cycle  Stage  Register, place              Work
=====  =====  ===========================  =====================================
0      1      west input, west edge        header captured, decoded and
                                           checked for a refused address,
                                           slice selected by A[15:14]
1      2      dispatch, west spine         hazard check, stall-buffer write,
                                           read-queue push
2      S3     slice input, slice pins      transport to the slice
3      S4     inside the macros            {set, word} to D0 to D3, set to T0
                                           to T3, pending-line compare
4      S5     slice result, slice pins     tag compare, way select, field
                                           extract, merge
5      6      release queue, east spine    transport, read marked ready with
                                           its MetaValue
6      7      east output, east edge       arbitration, ORT entry, east tag
7                                          header on ``east_req``
=====  =====  ===========================  =====================================

The eighth cycle is spare. It absorbs one cycle of arbitration at the east
output.

4.2 Update and bypass
---------------------

A hit with an update merges its MetaValue into the word in S5, and the line's
dirty bit is set one cycle later. Every HIT other than a bypass, with or
without an update, makes its way the most recently used of the set's
pseudo-LRU tree one cycle after its S5, and every install does the same for
the installed way. In S6 the merged word is written to its data macro at
{set, word}, and in S7 it is kept one more cycle for the bypass. The data
macros are single-port, so a lookup may enter S4 in the cycle of an S6 write
only if it reads the same set and word. It then takes the word of the written
way from S7, and its other ways come from the other three macros. Any other
lookup waits one cycle. In S5 the newest copy of a word is used, from S6
before S7 before the macro. Back-to-back updates to one word therefore need no
bubble, and a slice needs at most two macro cycles for each request.

This read-modify-write loop cannot be pipelined away. The path from the data
macro output through way select, the bypass mux and the merge to the S6
register must close in one cycle at the slow corner.

The loop is kept short by the slice's layout. The skewed word layout
(section 2.3) puts the four ways of the requested word in four different
macros. Way select is then a single 4:1 multiplexer driven by the tag
compare, and it stands with the bypass and the merge in the fill column
between the two macro pairs (section 10.4). Run s07 meets setup at SS on all
paths of the slice with at least +48.2 ps, this loop among them. The margin
rests on the SRAMs' typical views with 10% derates and is an estimate. The
bench run ``hazards`` sends four updates to one word in consecutive cycles,
and the pipeline model fails without the S7 copy (``BYPASS_RULE 1``,
section 14).

4.3 Lookup results
------------------

A slice answers every lookup with one of four results, in lookup order. The
conditions and actions are these.

======  ======================================  =================================
Result  Condition                               Action
======  ======================================  =================================
HIT     tag match on a valid way and no HELD    slice returns the old value and
        condition, or ``lkp_bypass``            merges an update. The top frees
                                                the stall-buffer entry, and a
                                                read becomes ready to leave east.
MISS    no match, a fill buffer and a pending   slice takes both and queues the
        line free, and the retry count zero     fill. The top opens hazard entry
        or the lookup a retry replay            {slice, res_pend} with the
                                                request at the head of its held
                                                list.
HELD    match with a pending line that is not   the top appends the request to
        installed, or with any pending line     the held list of {slice,
        for a lookup without ``lkp_replay``     res_pend}.
RETRY   a miss that may not open a fill         the top appends the request to
                                                the slice's retry list, or puts
                                                a retry replay back at its head.
======  ======================================  =================================

A bypass lookup (cache disabled) is answered HIT with value 0 and changes no
state. The stall-buffer entry is kept for MISS, HELD and RETRY. New requests
and retry replays are held by every pending line that they match, installed
or not, and only a replay with ``lkp_replay`` passes an installed pending
line.

Each slice keeps a retry count of 8 bits, which follows the length of its
retry list in the top. It changes in S5 as follows.

=========================================  ================================
Result in S5                               Retry count
=========================================  ================================
RETRY to a lookup without ``lkp_retry``    plus 1
RETRY to a retry replay                    unchanged
any other result to a retry replay         minus 1
any result to any other lookup             unchanged
=========================================  ================================

While the count is above zero, a lookup without ``lkp_retry`` that would open
a fill is answered RETRY, even with a fill buffer and a pending line free.
HIT and HELD are not affected. This stops a request that was dispatched
before the top saw a RETRY from opening its fill ahead of the retried
request (rule 5).

4.4 Miss and fill
-----------------

A miss sends its fill east in the steps below. The east arbiter sums the
metadata line address ``META_BASE + line * 64`` 12 bits a cycle over four
cycles, because a 46-bit carry chain does not close in one cycle and a fill
or writeback can wait. The fill latency is not a bound of the interface.

====  ==========================  ================================================
Step  Place                       Work
====  ==========================  ================================================
1     S5                          fill buffer b and pending line p taken, fill
                                  pushed on the fill and writeback queue
2     top                         MISS taken from the slice's result queue,
                                  hazard entry {s, p} opened, read-queue entry
                                  dropped
3     east arbiter                queue head captured and taken (``fwb_pop``)
4     east arbiter                address summed over four cycles
5     east arbiter                fill chosen in its turn, ORT entry (fill, s, b)
6     ``east_req``                memory read of ``META_BASE + line * 64``
====  ==========================  ================================================

The fill response returns like any response (section 4.9) and leaves the
response bus at E3. Cycle F is the cycle in which its header and beat 0 are on
``east_rsp`` and ``east_rdata``.

=====  ==========================  ================================================
Cycle  Place                       Work
=====  ==========================  ================================================
F      E1                          east input registers
F+1    E2                          ORT read, fill for slice s buffer b, entry freed
F+2    E3                          beat leaves the response bus toward slice s
F+3    slice fill register         beat at the slice pins
F+4    fill buffer                 beat 0 written, beat 1 one cycle later
=====  ==========================  ================================================

4.5 Install
-----------

A complete fill buffer is installed between lookups. The slice stops moving
lookups into S4, lets the lookups ahead drain through S5, S6 and S7, and then
takes two macro cycles. Cycle V is the first cycle after the drain.

=====  ============================================================================
Cycle  Work
=====  ============================================================================
V      victim chosen and read whole. A valid dirty victim is captured into
       writeback buffer b, the pair of fill buffer b (the install waits while b
       is busy), and its writeback is pushed on the queue behind every earlier
       fill and writeback.
V+1    tag written to the victim way's tag macro and the four words to D0 to D3,
       valid 1, dirty 0, pseudo-LRU updated, pending line p installed with its
       way, fill buffer b freed
V+2    lookups resume
=====  ============================================================================

Because the drain comes first, every merge in flight to the victim is in the
line that is written back. The drain also waits for the dirty and pseudo-LRU
update of the last hit, which lands one cycle after its S5, so the victim
choice sees it. Lookups that wait in the input queue during the
install are taken afterwards, and one to the installed line is still answered
HELD (rule 4).

4.6 Replay
----------

Replays leave dispatch ahead of new requests. A replay reads its
stall-buffer entry in one cycle and is sent in the next, and new requests
wait while a replay is being sent. Retry replays go first (section 4.11),
then the replays of one installed hazard entry at a time. A replay carries
only the metadata operation, and a read pushes its read-queue entry again.

The replays of pending line p of slice s follow the steps below.

====  ========================================================================
Step  Work
====  ========================================================================
1     ``inst_valid`` for {s, p} reaches the top, hazard entry {s, p} marked
      installed
2     replay fence. Every lookup that was in flight to slice s when the MISS
      reached dispatch has returned its result.
3     held list replayed in order with ``lkp_replay``. Each replay hits the
      installed line, and a lookup answered HELD on p meanwhile joins the
      held list.
4     parked list replayed in order with ``lkp_replay``
5     last replay sent with ``lkp_release`` and ``lkp_pend`` = p, hazard
      entry {s, p} cleared in its dispatch cycle
====  ========================================================================

The fence count is taken one cycle after the entry opens, from the lookups
then in flight to the slice. It includes the lookup dispatched in the cycle
in which the MISS was taken, because that lookup was checked against the
hazard table without the new entry. A retry replay sent to slice s while the
entry is open restarts the count, because retry replays are not checked at
dispatch and one may still be answered HELD on p. The last replay is known
only when both lists are empty and the fence has passed.

The slice frees p as the release lookup enters S4, so a lookup directly
behind it already sees p free. No other lookup to the line is then in
flight, since each slice takes its lookups in dispatch order.

4.7 Writeback
-------------

A writeback leaves when it reaches the head of its slice's queue, in the
steps below.

====  ========================================================================
Step  Work
====  ========================================================================
1     queue head captured by the east arbiter and taken (``fwb_pop``)
2     address summed over four cycles, as for a fill
3     writeback chosen in its turn, ORT entry (writeback)
4     memory write of ``META_BASE + line * 64`` on ``east_req``
5     beats 0 and 1 taken by ``wb_pull`` in ``east_wdata`` order, each when
      an east data credit is at hand
6     completion from DRAM at E2 frees the ORT entry and lowers the count of
      writebacks in flight (``wb_idle``)
====  ========================================================================

The slice drives ``wb_data`` from a register, and the top adds no register
of its own before the merge (section 4.10). The writeback buffer is freed
when both beats have been taken.

4.8 Write path
--------------

A memory write leaves east 5 cycles after its header is on ``west_req``,
because it does not wait for its lookup.

=====  ===========================  ================================================
Cycle  Register, place              Work
=====  ===========================  ================================================
0      west input, west edge        header captured
1      dispatch, west spine         write-queue push, and a lookup with a
                                    stall-buffer entry when it carries Meta0-State
2      transport                    toward the east
3      write queue, east spine      waits until its two beats are counted in
                                    the west queue
4      east output, east edge       ORT entry, east tag
5                                   header on ``east_req``, beats follow as
                                    east data credits allow
=====  ===========================  ================================================

4.9 Response path
-----------------

A response leaves west 5 cycles after its header is on ``east_rsp``. The
header lane and the beat lane run side by side. The 288-bit path crosses the
full width of the die past the four slices, split above and below the
sensor.

=====  =====  ===========================  =====================================
Cycle  Stage  Register, place              Work
=====  =====  ===========================  =====================================
0      E1     east input, east edge        header and beats captured
1      E2     east spine                   ORT read, classify, MetaValue
                                           inserted, host tag restored
2      E3     transport                    fill beats leave toward the slices
3      E4     transport
4      E5     west output, west edge       merge with local responses
5                                          header on ``west_rsp``
=====  =====  ===========================  =====================================

A response holds its place in the pipe while it waits for west credits. A
local response (configuration or refused request) joins at E5 with lower
priority. A local data response needs one ``west_rdata`` credit to start.
Its first beat leaves with its header and its second as soon as a credit is
at hand, and no DRAM beat goes west between them, so it waits until no beat
of an earlier DRAM data response is still owed. After 15 cycles of waiting
it becomes urgent and stops new DRAM data responses from starting until it
has gone.

The 288-bit crossing is given whole cycles. E3 and E4 are transport
registers, E3 also driving the fill beats to the slices, and E5 at the west
edge adds only the merge with local responses. The 288 bits therefore take
three register-to-register cycles from E2 to E5, in the bands above and
below the sensor (section 10.3). Run t05 routed the path with no
global-route overflow and no detailed-routing marker, and the sustained
bench run (``+test=workload``) measures a response latency of 5 cycles. The
worst setup path of runs a01 and t05 lies at the east end of the path rather
than in the crossing. It runs from the east queue's empty flag through the
outstanding table's 128:1 read into E2, and misses by 286.1 ps at SS in t05.
Commit 7dfc08d gives the table index of the head header a register of its
own. Run t06, which has it, reads -8.4 ps at SS over the whole top at its
tree stage. The east input also registers the decode of that index as two
one-hot groups (bits 2:0 in 8 flip-flops and bits 6:3 in 16), loaded with
the index, so that each entry's select is one AND gate after the registers.
The routed top of run a15, which predates the groups, signs the path off
at +0.9 ps, still the top's worst path (section 16).

4.10 East arbitration
---------------------

One header per cycle leaves on ``east_req``, chosen round robin among six
requesters: the write queue, the four read queues, and one fill or writeback
taken in turn from the slices' queues. A host write is granted only when its
two beats are counted in the west write-data queue. East data credits are
counted by the write-data lane, which takes one as it pulls each beat, so a
beat waits there for its credit and a header never waits for one. The spare
cycle of the hit path is meant to cover the
arbitration wait in the all-hit workload, and the sustained run measures it.
The arbiter records the order of the memory-write headers it sends in a
write-data order queue of 8 entries, and the write-data lane delivers beats
in that order.

One 256-bit data bus runs each way along the spine. Fill beats ride the
east-to-west response bus. The writeback beats of the two west slices merge
onto the west-to-east write-data bus west of the center, and those of the
east slices join it east of the center, so exactly one 256-bit bus crosses
the center each way. The slice drives ``wb_data`` from a register, so the
top keeps no writeback register of its own.

Each slice's fills and writebacks reach the east edge through the top. Both
are registered at the slice pins and again in the top, and neither has a
latency bound. The east arbiter takes a queue head into a register
(``fwb_pop``) and sums its address over four cycles (section 4.4), fill
beats leave the response bus at E3, and writeback beats join the write-data
bus. The wire between a slice pin and the top's register therefore has the
top's whole share of the slice port budget, 667 ps (section 12.5). At the
placement of run t02 the top side was 640 ps for ``fill_*`` and 545 ps for
``wb_valid`` and ``wb_data``, the tightest groups after the reset, which
has since been registered beside each slice. The order of a writeback and a
later fill of its line rests on one queue per slice (rule 7), which the
message model checks and the bench run ``credits`` drives with a dirty
victim missed again while east write-data credits are held. In flat timing
f03 of run t05, ``u_slice1`` and ``u_slice3`` keep the slice's +48.2 ps at
SS, while paths from the top into the west slices ``u_slice0`` and
``u_slice2`` miss by 114.0 and 88.2 ps. All four slices' registers were
clocked 66 to 83 ps before the top's in that run. Run t06 feeds each slice
to its registers' mean arrival, and a routed flat run is still to show the
margin.

4.11 Queues and flow control
----------------------------

Every queue inside the top is sized for the all-hit workload and for the
credit loops of the links. The depths are these.

=============================================  =========  ==========================
Queue                                          Depth      In
=============================================  =========  ==========================
west request headers                           8          ``mdc_west_in``
west write-data beats                          8          ``mdc_west_in``
east response headers                          8          ``mdc_east_in``
east read-data beats                           8          ``mdc_east_in``
read queue, one per slice                      4          ``mdc_release``
write queue, host write headers                4          ``mdc_write_queue``
write-data order                               8          ``mdc_east_out``
slice result queue, one per slice              8          ``mdc_dispatch``
slice lookup input queue                       4          ``mdc_slice``
lookups in flight per slice                    8          ``mdc_dispatch``
=============================================  =========  ==========================

The receiving queues at the ports hold exactly the credits that the block
gives (Interface Specification, section 6.1), and each returns a credit only
when an entry is freed.

A queue that dispatch pushes reports room through a registered ready. Ready
in cycle t allows one push in cycle t + 1, and a push already registered
when ready is sampled is counted as in flight. Each such queue therefore
raises ready only with room for two entries, the push in flight and the
next.

The west write-data queue reports its beat count to the write queue from a
register, so a pop shows in the count one cycle late. The write queue counts
the beats of every granted write as claimed until they show, and grants a
host write only when its own two beats are counted in beyond those claimed.
The beats are then pulled in the cycle after the grant, and the write's
data follows its header east without a gap. With 8 write-data credits this
loop sustains one beat per cycle in the sustained bench run.

Slice results enter a queue of their own slice, one per slice. A HIT only
frees its stall-buffer entry and is taken at once. One other result (MISS,
HELD or RETRY) is taken per cycle over all four slices, round robin, because
each appends to a list and the list pointers have one write port for
results and one for parks. A slice never has more than 8 lookups in flight,
so its result queue never overflows.

Retry replays follow these rules, which section 5, rule 5, relies on.

* New requests to slice s wait at dispatch while its retry list is not
  empty or a retry replay of slice s is in flight. Every request behind them
  waits too.
* Only the head of the retry list is replayed, one at a time for each
  slice, while the slice's registered ``open_ok`` is 1. A retry replay
  carries ``lkp_retry``, never ``lkp_replay``.
* A retry replay is not checked against the hazard table at dispatch. It
  meets the pending-line compare in the slice like a new request, and a
  match there is answered HELD and joins the held list.
* A retry replay answered RETRY goes back to the head of its list.
* New requests to slice s also wait while a hazard entry of slice s has no
  line yet. A MISS names only its stall-buffer entry, so the line is read
  back from the stall buffer before the entry can match.

A configuration write changes ``CTRL`` or ``META_BASE`` one cycle after it
leaves dispatch, so dispatch pauses for two cycles behind it and decodes the
waiting request again. Requests are otherwise decoded and checked for a
refused address as they are captured, so that the hazard compare is the only
new work in stage 2.

Every request meets the hazard check in its dispatch cycle, and whether it
is sent, parked or kept waiting must be known before the next request is
taken. The check therefore cannot be split over two stages, and the compare
itself is cut short instead. Each slice's four entries are compared with a
registered copy of the request's 34-bit line {tag, set}, one copy for each
slice, loaded only for the slice that the request addresses. The other terms
of the decision come from registers, and the decision is made ahead for both
outcomes of the compare, which then only selects. In run t02/2 the check was
among the worst paths, with 12 gates and about 800 ps of logic, and no later
run has recorded it among its worst paths. The pipeline model follows stage
2 cycle by cycle with the table as built (section 14), and the bench run
``hazards`` sends two to four requests to one uncached line in consecutive
cycles.

5. Ordering Rules
=================

The host keeps at most one request outstanding for each 64-byte line. A
memory write is complete for the host when its completion returns from DRAM,
which can happen while its metadata operation is still parked or retried in
the block. Two requests to one field can therefore be in the block together,
and every rule below holds for them. The order between requests to different
metadata lines is free, and the DRAM controllers keep the order of requests
to one address. The two blocks of the expander cache disjoint metadata lines
(Interface Specification, section 7), so no line is cached twice.

1. Metadata operations on one metadata line take effect in the order in which
   their requests were accepted at the west.
2. A slice compares every lookup with its pending lines in S4, the stage of
   the macro read. The compare includes a line that the lookup one stage ahead
   has just opened and excludes a line that it has just released. A line is
   therefore never filled twice and never held in two ways.
3. The hazard table at the west holds every pending line of every slice, 16
   entries indexed by slice and pending line, and is checked in a single
   stage at dispatch. A new request to a pending line is parked behind the
   line's earlier requests without a lookup. Replays are not checked. A
   retry replay meets the slice's pending-line compare instead, like a new
   request.
4. A hazard entry keeps every request parked on its line in acceptance order,
   in two lists. The held list holds the miss and every request answered
   HELD, and the parked list every request parked at dispatch. The held list
   is replayed first. A lookup sent before the MISS reached dispatch can
   still be answered HELD after the install, so the replays wait for the
   replay fence of section 4.6. The last replay clears the hazard entry, and
   the slice frees its pending line as that lookup enters S4. No other lookup
   to the line is then in flight, since each slice takes its lookups in
   dispatch order.
5. Parked requests are replayed in order through dispatch, ahead of new
   requests. A slice input never waits for a fill buffer. A miss that may not
   open a fill is answered RETRY and waits in its stall-buffer entry on its
   slice's retry list. The slice counts the retried requests that it has not
   yet answered otherwise, and while the count is above zero only a retry
   replay may open a fill (section 4.3). This covers the requests that were
   dispatched before the top saw the first RETRY. In the top, new requests to
   the slice wait at dispatch while its retry list is not empty or a retry
   replay of it is in flight, and retry replays leave one at a time from the
   head of the list (section 4.11). The wait for a replay in flight is
   needed as well as the count, because a request dispatched while the list
   is briefly empty can otherwise be answered HELD ahead of a retried request
   to its line.
6. Every memory write goes east once, in acceptance order, when it first
   passes dispatch, even if its metadata operation is then parked, held or
   retried. Replays carry only the metadata operation.
7. A fill of a line is not sent east before the writeback of the same line has
   left on ``east_req``. Each slice's fills and writebacks leave through one
   queue in order, and the writeback of a victim is queued during its install,
   before the line can miss again.
8. A fill response waits behind host responses only while those wait for west
   credits, which the host returns without waiting for any request.
9. A flush holds new memory requests and finishes every accepted metadata
   operation, parked and retried ones included, before it writes back.
   ``FLUSH_DONE`` is set only after DRAM has completed every writeback of the
   flush.
10. A ``META_BASE`` write waits at dispatch, with every request behind it,
    until no metadata operation, fill or writeback is in flight, so no fill or
    writeback meets a changing base. A ``CTRL`` write takes effect at
    dispatch, and each request keeps in its stall-buffer entry the ``ENABLE``
    that it met there, so its replays use the value of its acceptance.

Rule 1 rests on rules 2 to 5 and 9, and the message and pipeline models check
it (section 14). The retry count, the wait for a retry replay in flight, the
replay fence and the two lists were each settled by the models.

6. Configuration, Flush and Sensor
==================================

6.1 Configuration packets
-------------------------

Configuration packets are decoded at dispatch in acceptance order. They never
go east and are answered on ``west_rsp`` and ``west_rdata`` with lower
priority than DRAM responses. The registers are given in the Interface
Specification, section 5. A ``META_BASE`` write is answered when it takes
effect (rule 10), and every other packet at once. A read of ``SENSOR``
returns the last captured code and count and never waits for the sensor.

6.2 Flush
---------

A flush runs in five steps.

1. The ``FLUSH`` write reaches dispatch while no flush runs. It is answered at
   once, ``FLUSH_BUSY`` is set and ``FLUSH_DONE`` cleared. From here every
   memory request waits at dispatch until step 5, while configuration packets
   ahead of such a request are still answered.
2. The flush waits until the stall buffer is empty and every slice has been
   idle for two cycles, so every accepted metadata operation, fill and
   writeback has finished. It then pulses ``flush_start`` to all four slices.
3. Each slice walks its 256 lines. It reads every valid dirty line into a free
   writeback buffer, queues its writeback, and invalidates every line.
4. Each slice pulses ``flush_done`` once its walk has ended and the top has
   taken every queued writeback.
5. When DRAM has completed every writeback (``wb_idle``), ``FLUSH_BUSY`` is
   cleared, ``FLUSH_DONE`` is set and dispatch resumes.

6.3 Sensor operation
--------------------

While ``CTRL.SENSOR_EN`` is 1, synchronized into ``sensor_clk``, the sensor
interface runs conversions back to back. It pulses ``start``, waits for
``valid``, captures ``code`` and adds one to a 16-bit conversion count, which
wraps from 65535 to 1 and so is 0 only before the first reading. Code and count
cross to ``clk`` through a two-phase toggle handshake. The sensor side loads
them and toggles its request, and holds them until the synchronized
acknowledge matches the request. The ``clk`` side captures them when the
synchronized request differs from its acknowledge, and then toggles the
acknowledge.

The ``clk`` side takes the sensor domain's synchronized reset through an
``mdc_sync`` of its own. While its copy is low, it clears its copy of code
and count and takes nothing from the sensor side. The sensor side clears the
held values and the request one ``sensor_clk`` period after its reset falls,
and the ``clk`` side must stop taking them before then. The reset reaches the
``mdc_sync`` within the bound of one ``clk`` period (section 12.4). The first
stage sees it at the next edge, or one edge later after a metastable sample,
and the second stage one cycle after that, so a capture can still fall up to
two ``clk`` periods after the reset arrives. Three ``clk`` periods must
therefore fit inside one ``sensor_clk`` period, and with one more period of
margin ``clk`` must run at least four times as fast as ``sensor_clk``. At the
rated clocks the last capture falls about 3.3 ns after the reset falls, 6.7 ns
before the clear. The same ratio makes the sensor domain's internal
reset, at least three cycles of ``sensor_clk`` long (section 7.2), last at
least 12 ``clk`` cycles, so the ``clk`` side cannot miss it.

The sensor side's acknowledge synchronizer is left out of the sensor reset,
so it keeps tracking the ``clk`` side. After a reset of ``rst_n`` alone, a
transfer that was pending or already taken is taken again, so ``SENSOR`` may
show the last reading once more. The sensor itself has no reset. After the
sensor domain's reset ends, the interface keeps ``start`` low for 20 cycles,
longer than a conversion, and so drops a conversion started before the
reset. A reading that ends while an acknowledge is still owed is dropped,
since the held values must not move. This can happen only after a reset of
``rst_n``, which clears the acknowledge while the sensor side may hold a
request, and the conversion count counts only the readings that reach the
``clk`` side.

7. Resets
=========

7.1 Structure
-------------

Each reset pin enters an ``mdc_reset_sync`` of two plain flip-flops on its own
clock, which synchronize assertion and release alike. Its registered output is
the only source of synchronous reset in its domain. The top's registers take
it through buffers. Each slice takes it from a register of the top placed
beside the slice and registers it once more at its ``rst_n`` pin, so that the
top's reset tree stays outside the slice's port budget. The sensor interface takes the ``sensor_clk`` output. In test mode the
synchronizer is bypassed, so scan controls the reset directly. The internal
reset of a domain starts 2 or 3 cycles after its pin falls and ends 2 or 3
cycles after its pin rises, two cycles later inside the slices. No register has
an asynchronous reset, since the ASAP7 scan flip-flops have none.

Every table is held in registers and clears in one reset cycle. No structure
needs an initialization walk, and the macros' contents are never reset because
valid bits and free maps in registers guard them.

7.2 Minimum length
------------------

A reset pin must stay low long enough for every register to see a reset edge,
and long enough that a transfer launched by a link partner just before its own
reset takes effect still lands in the block's reset. The partners take the
same ``rst_n`` through their own synchronizers, so their internal resets can
start up to 2 cycles after the block's. The derivation for ``rst_n`` is this.

==========================================================  ==========
Item                                                        clk cycles
==========================================================  ==========
edge lost to a metastable first stage                       1
partner's reset starting after the block's                  2
synchronous reset edge that drops the last such transfer    1
minimum low time of ``rst_n``                               4
==========================================================  ==========

The first item shortens the internal pulse to at least L - 1 cycles for a pin
held low L cycles. The synchronizer and the slice registers delay the pulse
but do not shorten it. ``rst_n`` must therefore stay low for at least 4 cycles
of ``clk`` (4.44 ns).

The sensor domain has no link partner, and needs only a lost edge and a reset
edge. It is held to the same rule, so ``sensor_rst_n`` must stay low for at
least 4 cycles of ``sensor_clk`` (40 ns). When both resets are asserted
together, each pin must meet its own minimum, in any order and with any
overlap. The clocks run during reset.

7.3 Credits after reset
-----------------------

Each side of a link returns its initial credits, one per cycle, starting 16
cycles after its own internal reset ends, and counts credits from the first
cycle after its internal reset ends. A partner's first credit is therefore
counted if the two internal resets end at most 15 cycles apart, and that is
the release skew permitted between neighbours. The 16-cycle delay also covers
the slices, whose reset ends two cycles after the top's, since no lookup can
reach a slice before a host request has been accepted.

7.4 Effect of each reset
------------------------

A reset of one domain alone leaves the other running. The table gives what
each reset does to every queue, table and link. Both together do both.

================================  ==================================  ========================
Structure                         ``rst_n`` alone                     ``sensor_rst_n`` alone
================================  ==================================  ========================
west header and data queues       emptied, credits returned from 16   unchanged
                                  cycles after the reset
east response and data queues     emptied, as above                   unchanged
credit counts of the senders      cleared on ``west_rsp``,            unchanged
                                  ``west_rdata``, ``east_req`` and
                                  ``east_wdata``, counted again from
                                  the partners' initial credits
configuration registers           ``CTRL``, ``META_BASE``, status     unchanged
                                  bits and ``BAD_RSP`` 0
stall buffer                      every entry free, lists empty       unchanged
hazard table, retry lists         empty                               unchanged
slice input queues, S3 to S7      emptied, an S6 write is dropped     unchanged
cache lines                       valid and dirty cleared, so dirty   unchanged
                                  metadata is lost
pseudo-LRU bits                   not reset. The installs rewrite     unchanged
                                  them before they choose a victim.
fill and writeback buffers        free                                unchanged
pending lines, slice queues       free and empty                      unchanged
read queues, write queue          emptied                             unchanged
outstanding table                 every entry free                    unchanged
response stages E1 to E5          emptied                             unchanged
flush                             none running, both flags 0          unchanged
``SENSOR`` copy on ``clk``        count 0, or the last reading taken  count 0, as below
                                  again, until the next conversion
                                  ends
sensor side of the interface      runs on, and stops after the        conversion dropped,
                                  current conversion since            code and count 0,
                                  ``SENSOR_EN`` is now 0              ``start`` low 20 cycles
host and DRAM links               partners reset with ``rst_n``       unaffected
================================  ==================================  ========================

After a reset of ``sensor_rst_n``, ``SENSOR`` reads a count of 0 from no later
than 50 ns after the pin falls until the first conversion after the reset
ends. The sensor domain's internal reset starts 2 or 3 cycles of
``sensor_clk`` after the pin falls and reaches the ``clk`` side's
``mdc_sync`` within 1.111 ns, and the ``clk`` side clears its copy 3 or 4
``clk`` cycles after that (section 6.3). At the rated clocks the copy is
therefore cleared at most 30 + 1.1 + 4.4 ns, about 36 ns, after the pin
falls. The first conversion ends at least 36 cycles of ``sensor_clk`` after
the internal reset ends (20 held off and 16 converting). Software that must
keep the metadata flushes the cache before it asserts ``rst_n``.

8. Modes and Scan
=================

The block has two modes, listed below. Scan capture is not a timed mode.

=======  ===========  =============  ===========  ================
Mode     ``scan_en``  ``test_mode``  ``clk``      ``sensor_clk``
=======  ===========  =============  ===========  ================
func     0            0              1.111 ns     10 ns
shift    1            1              10 ns        10 ns
=======  ===========  =============  ===========  ================

Every chain stays in one clock domain, so no lockup latch is needed. The
chains are listed below, 21 in all, on ports ``scan_in[20:0]`` and
``scan_out[20:0]``.

========  ============================  ==============
Chains    Level                         Clock
========  ============================  ==============
0 to 15   slice n owns 4n to 4n+3       ``clk``
16 to 19  top                           ``clk``
20        top, sensor side              ``sensor_clk``
========  ============================  ==============

The scan ports stand in the RTL with ``scan_out`` tied to 0, and the chains
are stitched by location after placement, balanced within each level. No chain
ends on the first stage of a synchronizer. In test mode the clock gates are
open through their test enable, and the reset synchronizers are bypassed.
Macros are not in the chains. A shift simulation through every chain is one
of the project's own checks.

A capture cycle (``test_mode`` 1, ``scan_en`` 0) clocks every flip-flop,
those behind a clock gate included, and each loads its functional input.
Two gated groups load from a register that they share, so one capture cycle
in mid-traffic shows at the ports. The bench run ``capture`` applies one in
each of the cases below.

==========================  ====================================  =========================================
Group                       Input                                 Capture cycle
==========================  ====================================  =========================================
outstanding-table entries   record register, written into the     in the cycle in which a header is on
                            entry in the cycle in which the       ``east_req``: every entry takes that
                            request's header is on ``east_req``   request's record
fill buffer of a slice,     fill register at the slice pins,      in the cycle in which beat 1 is written:
beats 0 and 1               which holds the slice's last beat     the buffer holds beat 1 in both halves
==========================  ====================================  =========================================

9. Clocks
=========

The two clocks are asynchronous to each other. Each has one tree.

==============  ========  =========  ==============================================
Clock           func      shift      Reaches
==============  ========  =========  ==============================================
``clk``         1.111 ns  10 ns      top and slice registers, data, tag and stall
                                     buffer macros
``sensor_clk``  10 ns     10 ns      ``u_tsensor`` and the sensor side of
                                     ``mdc_sensor_if``
==============  ========  =========  ==============================================

``clk`` enters on the south edge in the central channel and climbs into the
spine, from where the tree reaches the top's registers and the clock pin of
each slice at the middle of its pin edge. The top's tree counts each slice's
insertion delay from its abstract, so that slice and top registers are
clocked alike. Inside each level the registers on port paths stay within
30 ps of the level's mean clock arrival.

The macros' clock pins are sinks of the register tree and are balanced with
the registers, not on a separate macro tree. Their 50 ps input hold is then
met without a chain of hold buffers on each of the 696 macro inputs of a
slice. The sensor's clock pin hangs on the ``sensor_clk`` tree with its
interface registers in the same way.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``mdc_clock_gate``,
with the test enable on ``test_mode``. They gate only wide data registers:
the slices' fill and writeback buffers, the transport stages of the data
buses and the outstanding table. No other clock gating is inferred.

10. Floorplan
=============

The outline is fixed at RTL freeze (commit given in the README). The slice's
outline follows from the routed slice's measured area at 52% utilization
(section 10.2, run s03), and the top's from two slices, the channel and the
spine (section 10.3). The first routed runs (s03, t03) were built on
the earlier outline, with 200.664 um slices in a 432 x 240 um die.

10.1 Die
--------

The die is a 436 x 240 um rectangle (1.82 to 1) with the long side west to
east. Two rows of two slices lie north and south of a spine that runs the
full width and holds all top logic. The regions are placed as follows, in um
from the die's lower-left corner.

=========================  ==================  ==============  ============
Region                     x                   y               Orientation
=========================  ==================  ==============  ============
``u_slice0``, north-west   2.352 to 211.98     151.6 to 238.0  R0
``u_slice1``, north-east   223.968 to 433.596  151.6 to 238.0  R0
``u_slice2``, south-west   2.352 to 211.98     2.0 to 88.4     MX
``u_slice3``, south-east   223.968 to 433.596  2.0 to 88.4     MX
spine                      2.0 to 434.0        88.4 to 151.6
central channels           211.98 to 223.968   2.0 to 88.4,
                                               151.6 to 238.0
``u_tsensor``              206.016 to 230.016  108.0 to 132.0  R0
sensor halo                201.016 to 235.016  103.0 to 137.0
=========================  ==================  ==============  ============

The width is 2 x 209.628 um of slice, a channel of 11.988 um (at most 12 um)
and margins of 2.352 and 2.4 um at the west and east sides, 436 um in all.
Slice origins sit on the 0.048 um track grid, which sets the channel and the
margins. The height of 240 um holds two 86.4 um slices, 2 um margins and the
63.2 um spine. The sensor's centre is within 0.02 um of the die's centre
(218, 120). The north slices are placed R0 and the south slices MX, so every
slice has its pin edge on the spine and the west-to-east order of its pins
is the same in all four places.

10.2 Slice size
---------------

The slice's area follows from 52% utilization, counting standard cells, taps
and macros over the core, and leaving out fill. The routed slice of run s03
measured the figures below (tests/check_targets.py).

============================================  =============
Item                                          Area (um2)
============================================  =============
4 data macros, ``fakeram_256x128``            5,618
4 tag macros, ``fakeram7_64x28``              351
21,775 standard cells with taps               3,117
total                                         9,086
core at 52%                                   17,473
============================================  =============

The standard cells and taps grew from 2,757 um2 in the estimate of run s02
(scan flip-flops at their scan area) to 3,117 um2,
mostly by the tree, 650 delay cells and 474 buffers of hold repair, so the
run s03 core of 16,722 um2 came out at 54.3%. The core is 312 rows of
0.27 um (84.24 um), which the 84.0 um data macros span, so it is
17,473 / 84.24 = 207.4 um wide, or 3,842 sites of 0.054 um (207.468 um).
Margins of 1.08 um bring the slice to 209.628 x 86.4 um (2.43 to 1).

10.3 Spine height
-----------------

The spine's height is set by the west-to-east tracks that pass the sensor,
since M7 runs north to south and M8 and M9 carry power. No routing below M7
crosses the 24 um sensor, but wires may pass through its 5 um halo, which is
only free of cells. The wires that cross the center line are estimated below
from the slice ports and the unit split. The writeback beats of the west
slices merge onto the write-data bus west of the center (section 4.10), so
they add no wires here. The read-queue and write-queue pushes
share one tag and address register, because dispatch issues one request per
cycle.

=============================================  =============  =====
Group                                          Direction      Wires
=============================================  =============  =====
write-data bus with writeback beats            west to east   257
write-data beat count                          west to east   4
lookup bus to the east slices                  west to east   61
read and write queue pushes                    west to east   68
west slices' results to the release queues     west to east   12
west slices' fill and writeback queue heads    west to east   76
``META_BASE``                                  west to east   46
response bus, header and fill steering         east to west   295
east slices' results and events                east to west   42
handshakes (ready, pop, pull, idle)            east to west   13
total                                                         874
=============================================  =============  =====

M4 (0.048 um pitch) and M6 (0.064 um pitch) give 36.5 west-to-east tracks per
um of height. At 60% use, 874 wires need 874 / (0.6 x 36.5) = 40 um beside the
sensor, 20 um above it and 20 um below, so the spine is planned at
24 + 40 = 64 um. The slices' 86.4 um leave 63.2 um in the 240 um die, that is
19.6 um on each side and 429 usable tracks a side. The two data buses are
each split in halves above and below the sensor, so each band carries about
437 wires, 1.9% over 60%. M2 is left to the cells and is the reserve. The
count is taken again from the netlist at RTL freeze, and the die grows by
1 um if it still exceeds the tracks.

At RTL freeze the spine was judged from the global route of run t03, on the
frozen RTL and the 63.2 um spine. Global routing ended with no overflow, M4
and M6 at 41% of their capacity over the die, and detailed routing with no
marker. Tiles whose demand on the fullest layer exceeds 90% lie in two places
only: the outstanding table's band south-east of the sensor (102% on
average, 150% at most), where 128 gated registers are packed, and the
sensor's north and west halo (103 to 113%), where routes that may not cross
the sensor turn. Both are local, and spreading the table's cells relieves
them, since the east half of the spine is half empty. The spine therefore
stays 63.2 um high, and the die 240 um.

10.4 Slice floorplan
--------------------

Inside a slice the four data macros stand in two back-to-back pairs across the
full core height. Each stands on the south core edge, rounded up to the M4
grid, and ends 0.22 um below the north one, less than a row, so no row is left
above or below it. Each macro faces its pins, which all lie on one side, to
logic. The columns are listed in the slice's own frame, with the pin edge at
y = 0.

=================  ===============  ============  ==============================
Column             x (um)           Orientation   Holds
=================  ===============  ============  ==============================
lookup             1.08 to 39.1                   input queue, S3 and S4,
                                                  pending lines, tag compare,
                                                  valid bits
T0 to T3           1.08 to 15.7     MY            tags, stacked against the west
                                                  core edge at mid-height, pins
                                                  east
D0                 39.1 to 55.8     R0            pins west
D1                 55.8 to 72.6     MY            pins east
fill               72.6 to 120.6                  way select, merge, bypass,
                                                  fill buffers, install
D2                 120.6 to 137.3   R0            pins west
D3                 137.3 to 154.0   MY            pins east
result             154.0 to 199.6                 writeback buffers, fill and
                                                  writeback queue, results,
                                                  flush walk
=================  ===============  ============  ==============================

The macros obstruct M1 to M4 only, so the slice routes over them on M5 and
M6. Every slice pin is on the south edge on M5, at two tracks (0.096 um) or
wider. The lookup pins lie under the lookup column, the clock, reset, scan and
fill pins under the fill column, and the result, pending-line, queue and
writeback pins under the result column. Each slice is placed with a 1 um
halo.

10.5 Spine floorplan
--------------------

The spine is the top's own placement region, not a channel between slices. It
holds the top units from west to east in the order below. The x ranges are
those of the first plan's 417.3 um die. In the 436 um die of section 10.1,
ranges from the sensor eastwards move east by 9.3 um, with the sensor at its
centre.

================  =================================================================
x (um)            Holds
================  =================================================================
2 to 40           west input registers and queues, west output register (E5)
40 to 64.8        configuration decode, steering, hazard table
64.8 to 81.52     stall-buffer macros, back to back, the west one facing the hazard
                  table and the east one facing dispatch
81.52 to 191.7    dispatch, lookup bus, queue pushes, transport stages (E3, E4),
                  merge of the west slices' writeback beats
191.7 to 225.7    sensor and halo, with the buses in the bands beside it, and the
                  sensor interface south of the sensor where its pins and
                  ``sensor_clk`` arrive
225.7 to 322      release queues, write queue, outstanding table
322 to 415.3      east arbiter, east output, east input queues, E1 and E2
================  =================================================================

The top's ports are placed as follows.

======================================  ========  ==================  ========
Ports                                   Edge      Place               Layers
======================================  ========  ==================  ========
``west_*``                              west      y 89.4 to 150.6     M4, M6
``east_*``                              east      y 89.4 to 150.6     M4, M6
``clk``, ``sensor_clk``                 south     x 203.7 to 213.7    M5
``rst_n``, ``sensor_rst_n``             south     x 203.7 to 213.7    M5
``scan_en``, ``test_mode``              south     x 203.7 to 213.7    M5
``scan_in``, ``scan_out``               south     x 203.7 to 213.7    M5
======================================  ========  ==================  ========

Each side edge carries 648 pins in 61.2 um, which M4 and M6 at every second
track (1,115 places) hold. The 48 pins of the south edge fit the 208 M5
tracks of the central channel.

10.6 Measured size of the top
-----------------------------

The first synthesis of ``mdc_top`` (run t01) gave 53,320 cells, of them
49,471 logic cells, over the limit of 48,000 logic cells (1.5 x 32,000).
The frozen RTL (run t03) synthesizes to 45,750 cells, within the limit, and
places 56,944 cells with its clock tree, hold buffers and repair. The figures
rest on abstracts of the slices.

11. Power Grid
==============

11.1 Grid
---------

Slices route on M1 to M6 and carry their supply pins on M6. The top routes
signals on M1 to M7. Its grid adds M7 straps onto the slices' M6 pins, and M8
and M9 carry power only. The layers are used as follows.

=======  ==============  ==========  ==============================================
Level    Layer           Direction   Use
=======  ==============  ==========  ==============================================
slice    M1, M2          horizontal  rails on every row
slice    M5              vertical    0.12 um straps every 5.4 um, also over the
                                     macros onto their M4 supply pins
slice    M6              horizontal  0.288 um straps every 5.4 um, exposed as the
                                     slice's supply pins
top      M1, M2          horizontal  rails on every row of the spine
top      M5, M6          as above    0.12 um every 2.16 um and 0.288 um every
                                     4.32 um, kept off the sensor
top      M7              vertical    0.544 um straps every 10 um onto the slice
                                     pins, and one pair on each slice's centre
                                     line, via cut pitch 0.078 um to M6
top      M8              horizontal  1.7 um straps every 5.4 um, over the slices
                                     in line with their supply pins
top      M9              vertical    2.0 um straps every 6.25 um, via cut pitch
                                     0.114 um to M8
=======  ==============  ==========  ==============================================

Each pitch is that of one VDD and VSS pair. M8 and M9 are as wide as the
design rules allow at their pitch (2.0 um at most on M9, 1.0 um spacing
beside straps over 1 um wide).

Sign-off's static analysis takes a slice as one load of its whole power (50
mW) and feeds it into the slice's M6 pins on its centre line. The M7 pair on
that line and the M8 straps above every slice pin pair carry this current
straight up to M9. Without them the top's grid of the earlier layout dropped
4.8% (VDD) and 5.2% (VSS), mostly along the slice pins between the M7 straps.

11.2 Bump model and sensor supply
---------------------------------

Each rail is fed at bump sites 50 um apart, entered as the points of the M9
straps of that rail that lie wholly under each 16 um bump pad. The arrays are
aligned so that a VDD and a VSS site lie over the sensor, whose body spans
(206, 108) to (230, 132).

==========================  ====================  ====================
Item                        VDD                   VSS
==========================  ====================  ====================
bump sites                  (209.08 + 50i,        (225.08 + 50i,
                            112 + 50j)            128 + 50j)
site over the sensor        (209.08, 112)         (225.08, 128)
sites on the die            45                    45
==========================  ====================  ====================

Sites whose pad would cross the die edge are left out. The two pads over the
sensor meet at (217.08, 120), next to the sensor's center. The sensor's
supply pins are two M8 stripes for each net across its body, and the M9
straps above them feed them by vias, straight under the two sites.

11.3 IR budget and power
------------------------

Static IR drop must stay within 3% per rail. Because the drops of the two
levels add, the limit is shared out as follows.

=====================================================================  ======
Path                                                                   Limit
=====================================================================  ======
slice, from its M6 pins to every cell and macro pin                    1%
top, from the bump sites to the slice pins, top cells and top macros   2%
sensor supply pins, from the bump sites                                1%
=====================================================================  ======

The analysis uses these macro powers. The cells take the activity of the
sustained bench run.

==========================  ========  ==========
Macro                       Each      Count
==========================  ========  ==========
``fakeram_256x128``         5 mW      16
``fakeram7_64x28``          1 mW      16
``fakeregfile_128x64``      2.5 mW    2
``mdc_tsensor``             0.4 mW    1
==========================  ========  ==========

12. Timing Budgets
==================

12.1 Corners
------------

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and at FF, with 5%
OCV derates early and late on cells and nets. The SRAM macros have typical
views only, so their delays carry 10% derates, and every figure that rests on
them is an estimate. Uncertainty is 30 ps for setup
and 8 ps for hold in every mode. SLVT cells stay at or below 28% of all
cells.

12.2 Ports of ``mdc_top``
-------------------------

Port delays count from the mean clock arrival at the registers. Every port
register sits at the block's edge. The budgets are these.

===================  ======  ============  ============  =====================  =====
Ports                Mode    Input delay   Output delay  Driver                 Load
===================  ======  ============  ============  =====================  =====
``west_*``           func    0 to 400 ps   0 to 400 ps   ``BUFx4_ASAP7_75t_R``  4 fF
``east_*``           func    0 to 550 ps   0 to 550 ps   ``BUFx4_ASAP7_75t_R``  8 fF
other ports          func    0 to 400 ps   0 to 400 ps   ``BUFx4_ASAP7_75t_R``  4 fF
every port           shift   0 to 2.0 ns   0 to 2.0 ns   ``BUFx4_ASAP7_75t_R``  4 fF
===================  ======  ============  ============  =====================  =====

Inside the block a west port has 1,111 - 400 - 30 = 681 ps between the pin and
its register, and an east port 531 ps.

12.3 Sensor interface
---------------------

The sensor interface is timed in both modes on ``sensor_clk``. The figures
below are the analog team's.

=====================  ===================  ========
Pin                    Figure               Value
=====================  ===================  ========
``code``, ``valid``    clock to output      250 ps
``start``              setup                100 ps
``start``              hold                 40 ps
=====================  ===================  ========

The registers that drive ``start`` and capture ``code`` and ``valid`` stand
beside the sensor. The hold of ``start`` at the fast corner is the only
tight figure.

12.4 Crossings and exceptions
-----------------------------

Each path between the clocks, and each asynchronous input, keeps a bound by
``set_max_delay -ignore_clock_latency`` together with ``set_false_path
-hold``. There are no clock groups and no full false paths. The ``clk`` side
takes the code and count at least two cycles after the request toggle reaches
its synchronizer, so a bound of one ``clk`` period on the data and on the
toggle keeps the data stable a full period before it is taken.
``sensor_rst_n`` enters only the sensor domain's synchronizer. The ``clk``
side takes that synchronizer's output through an ``mdc_sync`` of its own, on
a path bounded like the other crossings, which the clock ratio of section
6.3 rests on.

=====================================  =================  =================  ==========
Path                                   From               To                 Bound
=====================================  =================  =================  ==========
code and count, held stable            ``sensor_clk``     ``clk`` capture    1.111 ns
request toggle                         ``sensor_clk``     ``clk`` sync       1.111 ns
acknowledge toggle, ``SENSOR_EN``      ``clk``            ``sensor_clk``     1.111 ns
                                                          sync
sensor domain's reset                  ``sensor_clk``     ``clk`` sync       1.111 ns
``rst_n``                              port               first stage        1.111 ns
``sensor_rst_n``                       port               first stage        1.111 ns
=====================================  =================  =================  ==========

``scan_en`` and ``test_mode`` are held by case analysis in each mode, which
also selects the bypass of the reset synchronizers.

12.5 Slice port budgets
-----------------------

The slice port budgets are one set that holds for all four placements. Every
slice port is registered at both ends, inside the slice at its pin and in the
top. The budgets count against the slice's clock, at the mean arrival at its
registers. At RTL freeze each first figure below is replaced by the figure
derived from the top's worst placement, which is the longest top path to or
from that pin over the four slices, at the slow corner, with the clock skew
between the slice and the top's register it meets.

The first budget gives 60% of the period to the top and 40% to the slice.
The inputs are ``lkp_*``, ``fill_*``, ``fwb_pop``, ``wb_pull``,
``flush_start``, ``rst_n``, and in func mode ``scan_en``, ``test_mode`` and
``scan_in`` too. The outputs are ``res_*``, ``inst_*``, ``open_ok``,
``fwb_*``, ``wb_valid``, ``wb_data``, ``lkp_crd``, ``flush_done``, ``empty``,
``idle`` and ``scan_out``.

=======================  =====  ============  ============  =====================  =====
Slice ports              Mode   Input delay   Output delay  Driver                 Load
=======================  =====  ============  ============  =====================  =====
inputs                   func   0 to 667 ps                 ``BUFx4_ASAP7_75t_R``  4 fF
outputs                  func                 0 to 667 ps   ``BUFx4_ASAP7_75t_R``  10 fF
scan and test ports      shift  0 to 2.0 ns   0 to 2.0 ns   ``BUFx4_ASAP7_75t_R``  4 fF
=======================  =====  ============  ============  =====================  =====

Inside the slice each port then has 1,111 - 667 - 30 = 414 ps between the pin
and its register, which a register at the pin meets. The 10 fF load stands for
the spine wire that an output drives. The top's 667 ps carries
the transport across the spine, up to about 200 um from a west slice to the
release queues.

The top's first placement on the committed RTL (run t02) measured the top
side of every slice port group, as the worse of the placed and the
global-route figure over the four slices, with ideal clocks. The table below
gives them against the first budget.

=============================  ==========  =========  =============
Slice port group               Direction   Top side   First budget
=============================  ==========  =========  =============
``lkp_*``                      input       435 ps     667 ps
``lkp_crd``                    output      123 ps     667 ps
``res_*``                      output      205 ps     667 ps
``inst_*``                     output      298 ps     667 ps
``open_ok``                    output      248 ps     667 ps
``fwb_pop``                    input       318 ps     667 ps
``fwb_*``                      output      244 ps     667 ps
``wb_pull``                    input       471 ps     667 ps
``wb_valid``, ``wb_data``      output      545 ps     667 ps
``fill_*``                     input       640 ps     667 ps
``flush_start``                input       351 ps     667 ps
``flush_done``                 output      248 ps     667 ps
``idle``                       output      245 ps     667 ps
``empty``                      output      348 ps     667 ps
``rst_n``                      input       976 ps     667 ps
=============================  ==========  =========  =============

Every functional group but ``rst_n`` fits the first budget, so the slice
keeps 667 ps on both sides for now. The reset reaches the slices from one
synchronizer through a tree of about 15,000 sinks, and 976 ps leaves the
slice's pin register no margin. A reset register for each slice at the top,
next to its pins, now takes the reset tree off the slice port path
(section 7.1). These
figures rest on an abstract of the placed slice and on ideal clocks, so they
are estimates until the routed views exist.

On the routed top of run a15, the hand-off measured the top side of each
group again, with extracted parasitics and the built clock tree, from the
mean clock arrival (Delphinus-MDC Integration Notes, section 9.1). The
lookup, scan and fill inputs reach 756.7 to 792.2 ps there, and the
writeback outputs 760.5 ps, beyond the first budget. Timed alone at
those delays, the routed slice meets every group (run b01), the scan and
fill inputs with the least room, 14.3 and 14.4 ps, and flat timing of both
levels passes in run a15. The budget set has not been re-derived.

13. Sensor
==========

The sensor ``mdc_tsensor`` is a black box with pins ``clk``, ``start``,
``code[9:0]``, ``valid``, ``VDD`` and ``VSS``. The project writes its LEF and
Liberty. These figures come from the analog team.

======================  ================================================
Item                    Value
======================  ================================================
size                    24 x 24 um
place                   centered within 20 um of the block's center
halo                    5 um, free of cells
routing over it         none below M7
supply                  pins fed straight from the M8 and M9 grid
``code``, ``valid``     250 ps after the rising edge of ``clk``
``start``               100 ps setup, 40 ps hold
power                   0.4 mW
======================  ================================================

The views assume the following beyond those figures. They are the project's
and are replaced when the analog team gives its own.

=========================  ==========================================================
Item                       Assumption
=========================  ==========================================================
conversion                 16 cycles of ``sensor_clk`` from ``start`` to ``valid``,
                           which is 1 for one cycle. ``code`` holds until the next
                           conversion ends, and ``start`` during a conversion is
                           ignored.
pin capacitance            0.6 fF on ``clk`` and on ``start``
outputs                    250 ps at any load up to 46 fF, the Liberty's maximum
                           capacitance, with the transition of a
                           ``BUFx4_ASAP7_75t_R``
signal pins                on the south edge on M5, facing the interface logic and
                           the central channel, with M5 left open only over each
                           pin
supply pins                two M8 stripes for each net across the body
obstruction                M1 to M6 over the whole outline
=========================  ==========================================================

The behavioural model used in simulation follows the conversion assumption,
and the 20-cycle wait after a sensor reset (section 6.3) rests on it.

14. Protocol Models
===================

The ordering and replay rules of section 5 are model-checked with Murphi
(``rumur``) before the RTL is written. ``make model`` runs the two models
outside CI, and the Delphinus-MDC Protocol Models report gives their
contents, traces and results in full. Each model is built at the smallest
size at which requests collide, with idle fields undefined so that equal
states merge. A message or result that the receiving state does not expect
fails an assertion.

The message model treats dispatch, one slice and DRAM as units that exchange
messages in atomic steps. The pipeline model follows dispatch and one slice
cycle by cycle, from stage 2 through S3 to S7 with the bypass from S6 and S7,
the pending-line compare and its forward, the install and the release. Their
sizes are these.

=======================  ========  ============  ========  ===========
Item                     Message   Message,      Pipeline  Pipeline,
                                   flush                   2 buffers
=======================  ========  ============  ========  ===========
slices                   1         1             1         1
metadata lines           2         2             2         2
fields                   1 a line  1 a line      3         3
ways                     1         1             1         2
pending lines            1         1             1         2
``LINE_BUFFERS``         1         1             1         2
stall-buffer entries     3         2             2         2
flush                    none      any           none      none
=======================  ========  ============  ========  ===========

Both models check order, data, ownership, the retry count and deadlock as a
stuck state. Each fix is a constant, and every variant without its fix must
fail on its named property. The results of ``make model`` are these.

===================================  ===========  ======================================
Run                                  States       Result
===================================  ===========  ======================================
message                              10,358,269   pass
message, flush                       2,332,568    pass
pipeline                             2,059,985    pass
pipeline, 2 buffers                  404,039      pass
message, 8 variants                               each fails as expected (retry rules
                                                  0 to 3, writes, lists, fence, flush)
pipeline, 2 variants                              each fails as expected (forward,
                                                  bypass)
===================================  ===========  ======================================

The whole run took 686 s. The models decided the slice's retry count, the
wait at dispatch for a retry replay in flight, the replay fence and the
order of the two lists (section 5). The message model at its size does not
show that a count is needed beyond a one-bit flag, once dispatch waits for a
retry replay in flight.

The models leave out the following, which the testbench covers instead.

* Neither model has a second slice, port credits, the outstanding table,
  configuration requests, disabled mode, refused addresses, resets or the
  sensor.
* The message model has no word layout or bypass, and results reach
  dispatch without delay.
* The pipeline model has no host interface, writes going east, flush,
  pseudo-LRU order or reads without update, which are left out to end the
  run within five minutes.
* Neither reaches a retry replay to a line that is already pending, which
  needs two pending lines and more retried requests than the sizes allow.
* Neither checks liveness, because rumur's liveness pass does not end within
  five minutes. A request retried for ever while other work moves would not
  be found.

Each counterexample trace becomes a testbench case.

15. Levels and Figures
======================

The two levels and their limits are these. The synthesized limit is 1.5
times the cell setting.

=============  =======  ========  ===========  ===========  ========  =============  ========
Level          Cells,   Cells,    Synthesized  Measured     Layers    Supply         IR share
               planned  setting   limit
=============  =======  ========  ===========  ===========  ========  =============  ========
``mdc_slice``  20,000   40,000    60,000       19,336 (1)   M1 to M6  pins on M6     1%
``mdc_top``    16,000   32,000    48,000       49,471 (2)   M1 to M7  straps M8, M9  2%
=============  =======  ========  ===========  ===========  ========  =============  ========

(1) Cells at synthesis, run s02. (2) Logic cells at the first top synthesis,
buffers and ties aside (section 10.6).

The cell settings stand at twice each estimate, because synthesis settings
alone move the count by half. Each synthesis records the counts against
20,000 and 16,000.

The sustained bench run (``+test=workload``) prints the figures below on
lines of the form ``FIGURE name value``. Each rate is counted over a steady
window and rounded down.

==========================  ============================================  ============
Figure                      Meaning                                       Bound
==========================  ============================================  ============
``m2s_hdr_per_kcycle``      request headers accepted at the west per      at least 1000
                            1,000 cycles
``m2s_beat_per_kcycle``     write beats accepted at the west per 1,000    at least 1000
                            cycles
``s2m_hdr_per_kcycle``      response headers sent west per 1,000 cycles   at least 1000
``s2m_beat_per_kcycle``     read beats sent west per 1,000 cycles         at least 1000
``hit_latency_max_cycles``  longest west-to-east latency of a hit         at most 8
``rsp_latency_max_cycles``  longest east-to-west latency of a response    at most 5
==========================  ============================================  ============

The workload is the sustained workload of the Interface Specification,
section 4.5. Each slice then sees one request every four cycles.

16. Known Risks
===============

The block was planned against four known timing risks. Each is met by the
structure described in the sections named below. The report ``make
risk-paths`` times the paths of each risk flat, over both levels with
sign-off's extraction, in functional mode at SS and FF, and lists every
risk's endpoints, worst setup and hold slack and worst path. It times the
paths from the top's input ports as a fifth group. The figures below are
those of run k22 on the routed levels of run a15.

The worst slack of each risk, over the endpoints that its paths reach, is
given below in ps. Setup is read at SS and hold at FF, the corners where
each is least.

=======================  =========  ==========  =========
Risk                     Endpoints  Setup, SS   Hold, FF
=======================  =========  ==========  =========
response path            883        +0.9        +18.6
fill and writeback       1,718      +50.6       +12.9
read-modify-write loop   2,736      +244.2      +18.8
hazard check             44         +57.4       +24.2
top input ports          5,003      +13.1       +14.8
=======================  =========  ==========  =========

16.1 Response path round the sensor
-----------------------------------

The 288-bit response crosses the full width of the die past the four
slices, and the sensor's keep-out sits where a spine would run. The path is
given whole cycles (section 4.9): E2 at the east end reads the outstanding
table, and the transport registers E3 and E4 carry the header and beats in
the bands above and below the sensor to E5 at the west edge. The table is
read from a registered head index and its registered one-hot groups, so the
128:1 read starts at a register with one AND gate per entry, and the groups
must always equal the decode of the index. The crossing itself has margin
in run k22: E2 to E3 meets setup at SS with +35.9 ps, E3 to E4 with +109.5 ps and E4
to E5 with +182.2 ps. The table read into E2 is the worst path of the whole
top, at +0.9 ps (``u_east_in.header_index[3]`` to ``u_response.e2_payload[11]``),
and the top's sign-off in run a15 reads the same figure. Both runs decode
the index after its register, since they predate the one-hot groups.

16.2 Fill and writeback through the top
---------------------------------------

Each slice's fill and writeback paths reach the east edge through the top.
Every slice port is registered at both ends (section 12.5), the slice drives
``wb_data`` and its fill and writeback queue from registers, and the east
arbiter sums the metadata address over four cycles (section 4.4), so no
path crosses the slice boundary and the spine in one cycle with logic on
both sides. In run k22 the slices' outputs reach the top's
registers with +50.6 ps of setup at SS, the worst being the writeback valid
of ``u_slice3`` into the east output's data clock gate, and the fill beats
reach the slices with +94.1 ps. The least hold of the group, +12.9 ps at FF,
is a writeback data bit into the east output's register.

16.3 Read-modify-write loop
---------------------------

The same-line read-modify-write is a loop from the data macros' output
through way select, the bypass and the merge into the S6 register, which
pipelining cannot remove (section 4.2). The skewed word layout makes way
select a single 4:1 multiplexer, and the loop stands in the fill column
between the macro pairs. Run k22 times the loop at +244.2 ps of setup at
SS, through the tag macros and the compare, and at +461.1 ps from the data
macros' output. The write from S6 into the macros (the data macros, and
the tag macros' enable through the lookup's stall on a write conflict)
meets setup with +357.9 ps at SS and holds by +18.8 ps at FF (``s6_data``
into a data macro's write data), the least hold of the loop. The bypass from S7 into
S6 holds by +53.2 ps at FF. The bench run ``hazards`` sends four updates
to one word in consecutive cycles.

16.4 Hazard check
-----------------

The hazard check that gates every request is a single stage (section 4.11).
Its compare starts from a registered copy of the request's line for each
slice, and the decision is made ahead for both outcomes, so that the
compare only selects. In run k22 the check meets setup at SS with +57.4 ps, from
the hazard table's valid bits into the west input's request clock gate, and
hold at FF with +24.2 ps. The bench run ``hazards`` sends two to four
requests to one uncached line in consecutive cycles.

16.5 Input ports
----------------

The paths from the top's input ports are not one of the four risks and are
reported beside them. In run k22 the worst is ``east_rdata_valid`` into the
clock gate of beat 3 of the east input, with +13.1 ps at SS. The 550 ps
east input delay leaves 561 ps, and the gate's clock pin sits high in the
tree, 208 ps ahead of the clock arrival that the input delay counts from.
Each beat gate's enable is one AND gate of the port with one bit of a
one-hot copy of the beat tail counter (``beat_tail_select``), which must
always equal the decode of the counter. Run k22 predates the copy and
times a decode of the counter instead.
The least hold, +14.8 ps at FF, is ``west_req_hdr[64]`` into the west
input's request store.
