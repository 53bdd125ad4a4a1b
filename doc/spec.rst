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
team. Sizes marked as estimates are fixed at RTL freeze from the first
synthesis and placement.

The main figures are these.

======================  ====================================================
Item                    Value
======================  ====================================================
Clocks                  ``clk`` 1.111 ns, ``sensor_clk`` 10 ns, asynchronous
Throughput              one header and one 256-bit beat per cycle each way
Capacity                4 slices x 64 sets x 4 ways, 1,024 metadata lines
Macros                  32 in the slices, 2 in the top, and the sensor
Cells (estimate)        20,000 per slice, about 20,000 in the top
Die (estimate)          432 x 240 um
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
in DRAM at ``META_BASE + A[49:14] * 64``, so the reserved region is 2**42
bytes long. Consecutive metadata lines fall in consecutive slices, which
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

``LINE_BUFFERS`` is 2 in the RTL and may be 1 to 3. It sets how many fills a
slice keeps open and moves the slice's size most, so the first synthesis
fixes it at the value that comes nearest 20,000 cells.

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
``mdc_west_in``       west input register, 8-header and 16-beat       frontend
                      queues, credit return
``mdc_config``        registers, local responses                      frontend
``mdc_hazard``        16 entries {slice, pending line}, held and      frontend
                      parked lists, single-stage compare
``mdc_stall_buffer``  two ``mdc_rf_stall``, free map, list pointers   frontend
``mdc_dispatch``      stage 2, replays, retry lists                   frontend
``mdc_flush``         flush sequence, quiet detection                 frontend
``mdc_release``       four read queues of 8, one per slice            backend
``mdc_write_queue``   host writes in acceptance order                 backend
``mdc_ort``           128-entry outstanding table                     backend
``mdc_east_arb``      east arbitration, write-data order              backend
``mdc_east_out``      east output register, east credits              backend
``mdc_east_in``       east input queues (8 headers, 16 beats)         backend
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
``rst_n``           in     1      the top's synchronized reset, registered at the pin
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
``lkp_replay``      in     1      replay of a held, parked or retried request
``lkp_bypass``      in     1      cache disabled, answer HIT with value 0
``lkp_release``     in     1      last replay of pending line ``lkp_pend``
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
``open_ok``         out    1      a fill buffer and a pending line are free
``fwb_valid``       out    1      head of the fill and writeback queue valid
``fwb_write``       out    1      1 writeback, 0 fill
``fwb_buf``         out    2      fill or writeback buffer index
``fwb_line``        out    34     line {tag, set}
``fwb_pop``         in     1      the top took the head
``wb_valid``        out    1      a beat of the oldest taken writeback is valid
``wb_data``         out    256    writeback beat
``wb_pull``         in     1      the top took the beat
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

The lookup input queue holds 4 lookups, and the top's lookup credit count for
each slice starts at 4 after reset.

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
0      1      west input, west edge        header captured
1      2      dispatch, west spine         decode, steer by A[15:14], hazard
                                           check, stall-buffer write,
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

A hit with an update merges its MetaValue into the word in S5, sets the line
dirty and updates the pseudo-LRU bits. In S6 the merged word is written to
its data macro at {set, word}, and in S7 it is kept one more cycle for the
bypass. The data macros are single-port, so a lookup may enter S4 in the
cycle of an S6 write only if it reads the same set and word. It then takes
the word of the written way from S7, and its other ways come from the other
three macros. Any other lookup waits one cycle. In S5 the newest copy of a
word is used, from S6 before S7 before the macro. Back-to-back updates to one
word therefore need no bubble, and a slice needs at most two macro cycles for
each request.

This read-modify-write loop cannot be pipelined away. The path from the data
macro output through way select, the bypass mux and the merge to the S6
register must close in one cycle at the slow corner.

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
        line free, and no RETRY owed            fill. The top opens hazard entry
                                                {slice, res_pend} with the
                                                request at the head of its held
                                                list.
HELD    match with a pending line that is not   the top appends the request to
        installed, or with an installed         the held list of {slice,
        pending line for a lookup that is not   res_pend}.
        a replay
RETRY   a miss with no free fill buffer or      the top appends the request to
        pending line, or a miss of a lookup     the slice's retry list, or puts
        that is not a replay while a RETRY is   a replay back at its head.
        owed (rule 5)
======  ======================================  =================================

A bypass lookup (cache disabled) is answered HIT with value 0 and changes no
state. The stall-buffer entry is kept for MISS, HELD and RETRY.

4.4 Miss and fill
-----------------

The fill of a miss leaves east a few cycles after the miss. Cycle M is the
miss's S5. The west slices may need one transport register more between the
slice pins and the east arbiter.

=====  ==========================  ================================================
Cycle  Place                       Work
=====  ==========================  ================================================
M      S5                          fill buffer b and pending line p taken, fill
                                   pushed on the fill and writeback queue
M+1    top                         MISS seen, hazard entry {s, p} opened, read-queue
                                   entry dropped, fill at the head of the queue
M+2    east arbiter                fill taken (``fwb_pop``), ORT entry (fill, s, b)
M+3    ``east_req``                memory read of ``META_BASE + line * 64``
=====  ==========================  ================================================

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
V      victim chosen. A valid dirty victim is read whole into writeback buffer b
       (the install waits while b is busy), and its writeback is pushed on the
       queue behind every earlier fill and writeback.
V+1    tag written to the victim way's tag macro and the four words to D0 to D3,
       valid 1, dirty 0, pseudo-LRU updated, pending line p installed with its
       way, fill buffer b freed
V+2    lookups resume
=====  ============================================================================

Because the drain comes first, every merge in flight to the victim is in the
line that is written back. Lookups that wait in the input queue during the
install are taken afterwards, and one to the installed line is still answered
HELD (rule 4).

4.6 Replay
----------

Cycle R is the cycle in which ``inst_valid`` for {s, p} reaches the top.
Replays go ahead of new requests and leave dispatch one per cycle.

=======  ==================================================================
Cycle    Work
=======  ==================================================================
R        hazard entry {s, p} marked installed
R+1      first replay, the head of the held list, with ``lkp_replay``. A read
         pushes its read-queue entry again.
R+2..4   S3, S4, S5 of the replay, which hits the installed line
R+5      HIT at the top, stall-buffer entry freed
R+1+n    n-th following replay, the held list first, then the parked list
         once the lookups sent before the entry opened have returned
=======  ==================================================================

The last replay carries ``lkp_release`` and ``lkp_pend`` = p and clears the
hazard entry in its dispatch cycle. The slice frees p after that lookup, and
a lookup directly behind it already sees p free.

4.7 Writeback
-------------

A writeback leaves when it reaches the head of its slice's queue. Cycle P is
the cycle in which the east arbiter takes it.

=======  ==================================================================
Cycle    Work
=======  ==================================================================
P        ORT entry (writeback), ``fwb_pop``
P+1      memory write of ``META_BASE + line * 64`` on ``east_req``
P+1..    beats 0 and 1 taken by ``wb_pull`` in ``east_wdata`` order. Those of
         the west slices ride the west-to-east data bus.
later    completion from DRAM at E2 frees the ORT entry and lowers the count
         of writebacks in flight (``wb_idle``)
=======  ==================================================================

The writeback buffer is freed when both beats have been taken.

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
3      write queue, east spine      waits for its two beats and two east data
                                    credits
4      east output, east edge       ORT entry, east tag
5                                   header on ``east_req``, beats follow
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

A response holds its place in the pipe while it waits for west credits.

4.10 East arbitration
---------------------

One header per cycle leaves on ``east_req``, chosen round robin among six
requesters: the write queue, the four read queues, and one fill or writeback
taken in turn from the slices' queues. A write is eligible only with its two
beats and two east data credits at hand. The spare cycle of the hit path is
meant to cover the arbitration wait in the all-hit workload, and the
sustained run measures it. The arbiter records the order of the memory-write
headers it sends, and the write-data bus delivers beats in that order.

One 256-bit data bus runs each way along the spine. Fill beats ride the
east-to-west response bus and writeback beats the west-to-east write-data
bus, so no third data bus crosses the center.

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
   stage at dispatch. A new request or a retry replay to a pending line is
   parked behind the line's earlier requests without a lookup. Replays of held
   and parked requests are not checked.
4. A hazard entry keeps every request parked on its line in acceptance order,
   first the held list (the miss and every request answered HELD), then the
   parked list. A lookup sent before the entry was opened can still be
   answered HELD after the install, and it joins the held list, which is
   replayed first. The parked list and the release therefore wait until the
   result of every lookup sent to the slice before the entry was opened has
   returned. The last replay clears the hazard entry and, one lookup later,
   the slice's pending line. No lookup to the line is then in flight, since
   each slice takes its lookups in dispatch order.
5. Parked requests are replayed in order through dispatch, ahead of new
   requests. A slice input never waits for a fill buffer. A miss that finds no
   fill buffer or pending line is answered RETRY and waits in its stall-buffer
   entry on its slice's retry list. While a slice has retried requests, new
   requests to it wait at dispatch, and every request behind them waits too.
   Only the oldest retried request of a slice may open a fill. Retry replays
   leave one at a time from the head of the list while the slice shows
   ``open_ok``, and a replay answered RETRY goes back to the head. From a
   RETRY answer until a replay opens a fill, the slice answers RETRY to every
   lookup that misses and is not a replay. This covers the requests that were
   dispatched before the top saw the first RETRY.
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
it (section 14).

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

The ``clk`` side also sees ``sensor_rst_n`` through an ``mdc_sync`` and
clears its copy of code and count while it is low, a full ``sensor_clk``
period before the sensor side clears the held values. The sensor side's
acknowledge synchronizer is left out of the sensor reset, so it keeps
tracking the ``clk`` side. After a reset of ``rst_n`` alone, a transfer that
was pending or already taken is taken again, so ``SENSOR`` may show the last
reading once more. The sensor itself has no reset. After the sensor domain's
reset ends, the interface keeps ``start`` low for 20 cycles, longer than a
conversion, and so drops a conversion started before the reset. A reading
that ends while an acknowledge is still owed is dropped, since the held
values must not move.

7. Resets
=========

7.1 Structure
-------------

Each reset pin enters an ``mdc_reset_sync`` of two plain flip-flops on its own
clock, which synchronize assertion and release alike. Its registered output is
the only source of synchronous reset in its domain. The top's registers take
it through buffers, each slice registers it once more at its ``rst_n`` pin,
and the sensor interface takes the ``sensor_clk`` output. In test mode the
synchronizer is bypassed, so scan controls the reset directly. The internal
reset of a domain starts 2 or 3 cycles after its pin falls and ends 2 or 3
cycles after its pin rises, one cycle later inside the slices. No register has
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
held low L cycles. The synchronizer and the slice register delay the pulse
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
the slices, whose reset ends one cycle after the top's, since no lookup can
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
pseudo-LRU bits                   reset                               unchanged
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
ends. The ``clk`` side clears its copy within four ``clk`` cycles of the pin,
so 50 ns leaves wide margin. The first conversion ends at least 36 cycles of
``sensor_clk`` after the internal reset ends (20 held off and 16 converting). Software that must keep the metadata flushes the cache
before it asserts ``rst_n``.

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

All sizes in this section are estimates. They are fixed at RTL freeze from the
measured slice area.

10.1 Die
--------

The die is a 432 x 240 um rectangle (1.8 to 1) with the long side west to
east. Two rows of two slices lie north and south of a spine that runs the full
width and holds all top logic. The regions are placed as follows, in um from
the die's lower-left corner.

=========================  ==============  ==============  ============
Region                     x               y               Orientation
=========================  ==============  ==============  ============
``u_slice0``, north-west   2.0 to 210.0    151.6 to 238.0  R0
``u_slice1``, north-east   222.0 to 430.0  151.6 to 238.0  R0
``u_slice2``, south-west   2.0 to 210.0    2.0 to 88.4     MX
``u_slice3``, south-east   222.0 to 430.0  2.0 to 88.4     MX
spine                      2.0 to 430.0    88.4 to 151.6
central channels           210.0 to 222.0  2.0 to 88.4,
                                           151.6 to 238.0
``u_tsensor``              204.0 to 228.0  108.0 to 132.0  R0
sensor halo                199.0 to 233.0  103.0 to 137.0
stall-buffer macros        64.8 to 81.52   103.2 to 136.8  R0 (west),
                                                           MY (east)
=========================  ==============  ==============  ============

Slice origins sit on the 0.048 um track grid, so the figures are rounded
here.

The north slices are placed R0 and the south slices MX, so every slice has
its pin edge on the spine and the west-to-east order of its pins is the same
in all four places. The width is 2 + 208 + 12 + 208 + 2 = 432 um. The height
of 240 um holds two 86.4 um slices and 2 um margins, which leaves 63.2 um for
the spine. The sensor's center is the die's center
(216, 120), inside the 20 um allowed, where the arrays run hottest.

10.2 Slice size
---------------

The slice's area follows from 52% utilization, counting cells and macros over
the slice. Its height is set by the data macro.

============================================  =============
Item                                          Area (um2)
============================================  =============
4 data macros, 16.72 x 84.0 um                5,618
4 tag macros, 14.63 x 6.0 um                  351
4,400 scan flip-flops at 0.36 um2             1,600
15,600 other cells at 0.11 um2                1,700
total                                         9,269
slice at 52%                                  17,825
============================================  =============

The 20,000 cells average 0.165 um2.

The core is 312 rows of 0.27 um (84.24 um), which the 84.0 um data macros
span, and margins of four rows (1.08 um) bring the slice to 86.4 um. The
width is then 17,825 / 86.4 = 206 um. The slice is made 208 x 86.4 um
(208.008 um on the site grid), which gives 51.6% over the slice and 53% over
its 205.8 x 84.24 um core.

10.3 Spine height
-----------------

The spine's height is set by the west-to-east tracks that pass the sensor,
since M7 runs north to south and M8 and M9 carry power. No routing below M7
crosses the 24 um sensor, but wires may pass through its 5 um halo, which is
only free of cells. The wires that cross the center line are estimated below
from the slice ports and the unit split. The read-queue and write-queue pushes
share one tag and address register, because dispatch issues one request per
cycle.

=============================================  =============  =====
Group                                          Direction      Wires
=============================================  =============  =====
write-data bus with writeback beats            west to east   257
lookup bus to the east slices                  west to east   60
read and write queue pushes                    west to east   68
west slices' results to the release queues     west to east   12
west slices' fill and writeback queue heads    west to east   76
``META_BASE``                                  west to east   46
response bus, header and fill steering         east to west   295
east slices' results and events                east to west   42
handshakes (ready, pop, pull, idle)            east to west   13
total                                                         869
=============================================  =============  =====

M4 (0.048 um pitch) and M6 (0.064 um pitch) give 36.5 west-to-east tracks per
um of height. At 60% use, 869 wires need 869 / (0.6 x 36.5) = 40 um beside the
sensor, 20 um above it and 20 um below, so the spine is planned at
24 + 40 = 64 um. The slices' 86.4 um leave 63.2 um in the 240 um die, that is
19.6 um on each side and 429 usable tracks a side. The two data buses are
each split in halves above and below the sensor, so each band carries about
435 wires, 1.4% over 60%. M2 is left to the cells and is the reserve. The
count is taken again from the netlist at RTL freeze, and the die grows by
1 um if it still exceeds the tracks.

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
D1                 55.8 to 72.5     MY            pins east
fill               72.5 to 124.6                  way select, merge, bypass,
                                                  fill buffers, install
D2                 124.6 to 141.3   R0            pins west
D3                 141.3 to 158.0   MY            pins east
result             158.0 to 206.9                 writeback buffers, fill and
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
holds the top units from west to east in the order below.

================  =================================================================
x (um)            Holds
================  =================================================================
2 to 40           west input registers and queues, west output register (E5)
40 to 64.8        configuration decode, steering, hazard table
64.8 to 81.52     stall-buffer macros, back to back, the west one facing the hazard
                  table and the east one facing dispatch
81.52 to 199      dispatch, lookup bus, queue pushes, transport stages (E3, E4)
199 to 233        sensor and halo, with the buses in the bands beside it, and the
                  sensor interface south of the sensor where its pins and
                  ``sensor_clk`` arrive
233 to 330        release queues, outstanding table
330 to 430        east arbiter, east output, east input queues, E1 and E2
================  =================================================================

The top's ports are placed as follows.

======================================  ========  ==================  ========
Ports                                   Edge      Place               Layers
======================================  ========  ==================  ========
``west_*``                              west      y 89.4 to 150.6     M4, M6
``east_*``                              east      y 89.4 to 150.6     M4, M6
``clk``, ``sensor_clk``                 south     x 211 to 221        M5
``rst_n``, ``sensor_rst_n``             south     x 211 to 221        M5
``scan_en``, ``test_mode``              south     x 211 to 221        M5
``scan_in``, ``scan_out``               south     x 211 to 221        M5
======================================  ========  ==================  ========

Each side edge carries 648 pins in 61.2 um, which M4 and M6 at every second
track (1,115 places) hold. The 48 pins of the south edge fit the 208 M5
tracks of the central channel.

10.6 Register estimate of the top
---------------------------------

The top's flip-flops are estimated below. The receive queues of the Interface
Specification, section 6.1, dominate.

===============================================  ============
Item                                             Flip-flops
===============================================  ============
west header queue and input register             870
west write-data queue, 16 beats                  4,096
east response header queue, 8 headers            256
east read-data queue, 16 beats                   4,096
outstanding table, 128 x 18                      2,304
response stages                                  1,440
read queues, 4 x 8 x 64                          2,048
write queue, hazard table, stall-buffer lists    2,650
transport, dispatch, port and sensor registers   1,450
total                                            about 19,200
===============================================  ============

This is three times the 6,000 of the first plan, and puts the top near the
cell limit of 32,000. The first synthesis decides, and the queue depths are
the first place to save if it is over.

11. Power Grid
==============

11.1 Grid
---------

Slices route on M1 to M6 and carry their supply pins on M6. The top routes
signals on M1 to M7. Its grid adds M7 straps onto the slices' M6 pins, and M8
and M9 carry power only. The layers are used as follows, and the widths and
pitches are first values for the IR analysis to confirm.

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
                                     pins, via cut pitch 0.078 um to M6
top      M8              horizontal  1.6 um straps every 16 um
top      M9              vertical    1.6 um straps every 8 um, via cut pitch
                                     0.114 um to M8
=======  ==============  ==========  ==============================================

Each pitch is that of one VDD and VSS pair.

11.2 Bump model and sensor supply
---------------------------------

Each rail is fed at bump sites 50 um apart, entered as the points of the M9
straps under each 16 um bump pad. With the sensor center at (cx, cy) = (216,
120), the two arrays are aligned so that a VDD and a VSS site lie over the
sensor.

==========================  ====================  ====================
Item                        VDD                   VSS
==========================  ====================  ====================
bump sites                  (cx - 8 + 50i,        (cx + 8 + 50i,
                            cy - 8 + 50j)         cy + 8 + 50j)
site over the sensor        (208, 112)            (224, 128)
==========================  ====================  ====================

Sites whose pad would cross the die edge are left out. The two pads over the
sensor meet only at the sensor's center. The sensor's supply pins are two M8
stripes for each net across its body, and the M9 straps above them feed them
by vias, straight under the two sites.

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
``sensor_rst_n`` enters each domain through a first stage of its own.

=====================================  =================  =================  ==========
Path                                   From               To                 Bound
=====================================  =================  =================  ==========
code and count, held stable            ``sensor_clk``     ``clk`` capture    1.111 ns
request toggle                         ``sensor_clk``     ``clk`` sync       1.111 ns
acknowledge toggle, ``SENSOR_EN``      ``clk``            ``sensor_clk``     1.111 ns
                                                          sync
``rst_n``                              port               first stage        1.111 ns
``sensor_rst_n``                       port               first stages       1.111 ns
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
outside CI. Each is built at the smallest size at which requests collide, and
idle fields are left undefined so that equal states merge. A model that runs
past five minutes is cut down, and this section then says what it leaves out.
Each counterexample becomes a bench case.

14.1 Message model
------------------

The message model treats the block as units that exchange messages in atomic
steps. It holds the host, dispatch with the hazard table and its held, parked
and retry lists, two slices as lookup units with their pending lines, fill
buffer and ordered fill and writeback queue, the east queues, DRAM and the
flush. Results, install events and ``open_ok`` reach dispatch in steps of
their own, so a new request can pass dispatch while an older result is still
on its way. A message that the receiving state does not expect is an error,
for example a HELD result for a free pending line, a second miss on a pending
line, a fill response with no open fill, or a replay of a line that is not
installed.

Its size is the smallest at which every collision of section 5 can happen.

==============================  ==================================================
Item                            Size
==============================  ==================================================
slices                          2
metadata lines                  2 in each slice, in one set
fields                          2 in each line, each standing for one 64-byte
                                line of the host
ways, pending lines, fills      1 each in each slice, so every second line
                                forces a victim
MetaValue                       2 values
host                            one request per field, 2 in flight, a write
                                answered when DRAM completes it
stall buffer                    2 entries
queues                          3 entries (lookups, east, fill and writeback)
DRAM                            order kept at one address only
==============================  ==================================================

It checks these properties.

* Ownership. A line is never held twice, in two ways, two pending lines or a
  way and an open fill, and a miss opens only a free pending line.
* Data. A lookup sees every earlier operation on its field, DRAM and the cache
  together hold the last operation on every line, and a finished flush leaves
  every earlier operation in DRAM.
* Order. Operations on one line take effect in acceptance order, and a write
  leaves east once, with its own beats, before its metadata operation
  completes.
* Deadlock. Every accepted request completes (a liveness property), and
  ``cover`` statements show that a retried write, a read of a field whose
  write is still retried, a parked write whose beats have left, a flush behind
  a parked update and a dirty victim's writeback are all reached.

Each fix of section 5 that the model holds has a switch. ``make model`` runs
the design and then each switch off, and expects the property below to fail,
so that the model is seen to catch the fault that the fix removes.

============  ===========================================  =================================
Switch        Fix                                          Property expected to fail
============  ===========================================  =================================
RETRY_RULE    rule 5. At 1, new requests wait behind       a lookup sees every earlier
              retries and retries replay one at a time     operation on its field
              from the head. At 2, the design, the slice
              also owes RETRY.
WRITE_RULE    rule 6, writes go east at first dispatch     a write leaves east once, with
                                                           its own beats
LIST_RULE     rule 4, the parked list after the held list  operations on one line take
                                                           effect in acceptance order
FENCE_RULE    rule 4, the parked list and the release      operations on one line take
              wait for lookups sent before the entry       effect in acceptance order
              opened
FLUSH_RULE    rule 9, the flush waits for every accepted   a finished flush leaves every
              operation                                    earlier operation in DRAM
============  ===========================================  =================================

It leaves out cycle timing, widths, addresses outside the colliding lines,
the pseudo-LRU order (the victim is any way that is not pinned, which covers
more cases), port credits (modelled as bounded queues), ``CTRL`` and
``META_BASE`` writes, resets and the sensor.

14.2 Pipeline model
-------------------

The pipeline model follows one slice and the top's dispatch cycle by cycle,
because the pipeline reads pending-line state in S4 and writes it later. It
holds stage 2 with the hazard table and its lists, one cycle of transport each
way, the slice's input queue, S3 to S7 with the bypass from S6 and S7, the
single-port rule of the data macros, the pending lines, the fill buffers, the
install sequence with its drain, the owed RETRY and the release of a pending
line. It has only the stalls and bypasses stated in section 4.

==================  ============================================================
Item                Size
==================  ============================================================
set                 one, two ways, two pending lines, one fill buffer
metadata lines      three, one with two fields in one word and a third field
                    in another word
input queue         two lookups
MetaValue           two values
fill return         one to three cycles after the fill leaves, chosen freely
==================  ============================================================

It checks ownership, data and order as above, with two more properties. A
merged word is never lost through the bypass or the install, and no lookup
uses a macro word that an S6 write has made stale. Deadlock is checked as
above. It leaves out the host interface, the outstanding table and east
credits, writes going east (only their metadata operation is modelled), the
flush, configuration, resets and the second slice.

15. Levels and Figures
======================

The two levels and their limits are these.

=============  ==============  ============  ==========  =============  ========
Level          Cells, planned  Cells, limit  Layers      Supply         IR share
=============  ==============  ============  ==========  =============  ========
``mdc_slice``  20,000          40,000        M1 to M6    pins on M6     1%
``mdc_top``    about 20,000    32,000        M1 to M7    straps M8, M9  2%
=============  ==============  ============  ==========  =============  ========

The cell limits stand at twice each estimate, because synthesis settings alone
move the count by half. Each synthesis records the counts against 20,000 and
16,000.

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

The workload is all-hit traffic spread over the slices in turn, with equal
reads and writes and half of the reads updating metadata. Each slice then sees
one request every four cycles.
