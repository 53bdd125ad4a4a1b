.. ============================================================================
.. interface.rst : ports, headers, registers and ordering of mdc_top
.. ============================================================================

=====================================
Delphinus-MDC Interface Specification
=====================================

1. Overview
===========

Delphinus-MDC (``mdc_top``) sits inline between the host-side CXL controller
on its west edge and the DRAM controllers on its east edge. Every request
passes through the block, which keeps the 2-bit MetaValue of each 64-byte
line of device memory in a cache of metadata lines. This document gives what
is seen at the ports and the configuration registers, fully enough to verify
the block from. The plan, pipeline and floorplan are in the Delphinus-MDC
Design Specification.

All values are binary unless written in hexadecimal (``0x``). Bit 0 is the
least significant bit. A cycle is one period of ``clk``.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The block has two clocks and one reset for each. The test ports are used only
by the scan flow.

================  =====  =====  ==================================================
Port              Dir    Width  Description
================  =====  =====  ==================================================
``clk``           in     1      Main clock, 900 MHz in functional mode
``sensor_clk``    in     1      Sensor clock, 100 MHz, asynchronous to ``clk``
``rst_n``         in     1      Reset of the ``clk`` domain, active low
``sensor_rst_n``  in     1      Reset of the ``sensor_clk`` domain, active low
``scan_en``       in     1      Scan shift enable, 0 in functional mode
``test_mode``     in     1      Test mode, 0 in functional mode
``scan_in``       in     21     Scan chain inputs
``scan_out``      out    21     Scan chain outputs
================  =====  =====  ==================================================

The clocks need no phase relation, but in functional mode ``clk`` must run at
least four times as fast as ``sensor_clk``, so that the ``clk`` side of the
sensor crossing stops taking readings before a sensor reset clears them. The
Delphinus-MDC Design Specification, section 6.3, derives this ratio.

Chains 0 to 15 lie in the slices (four for each slice, slice ``n`` owning
chains ``4n`` to ``4n+3``), chains 16 to 19 in the top logic on ``clk``, and
chain 20 on ``sensor_clk``.

2.2 Link channels
-----------------

Each channel has a valid, a payload and a credit return. A transfer takes
place in every cycle in which ``_valid`` is 1.

====================  =====  =====  ================================================
Port                  Dir    Width  Description
====================  =====  =====  ================================================
``west_req_valid``    in     1      M2S request header valid
``west_req_hdr``      in     96     M2S request header (section 3.1)
``west_req_crd``      out    1      One request credit returned to the host
``west_wdata_valid``  in     1      Write data beat valid
``west_wdata_data``   in     256    Write data beat
``west_wdata_crd``    out    1      One write data credit returned to the host
``west_rsp_valid``    out    1      S2M response header valid
``west_rsp_hdr``      out    32     S2M response header (section 3.2)
``west_rsp_crd``      in     1      One response credit from the host
``west_rdata_valid``  out    1      Read data beat valid
``west_rdata_data``   out    256    Read data beat
``west_rdata_crd``    in     1      One read data credit from the host
``east_req_valid``    out    1      Request header valid toward DRAM
``east_req_hdr``      out    96     Request header (section 3.1)
``east_req_crd``      in     1      One request credit from the DRAM controller
``east_wdata_valid``  out    1      Write data beat valid toward DRAM
``east_wdata_data``   out    256    Write data beat
``east_wdata_crd``    in     1      One write data credit from the DRAM controller
``east_rsp_valid``    in     1      Response header valid from DRAM
``east_rsp_hdr``      in     32     Response header (section 3.2)
``east_rsp_crd``      out    1      One response credit returned to DRAM
``east_rdata_valid``  in     1      Read data beat valid from DRAM
``east_rdata_data``   in     256    Read data beat
``east_rdata_crd``    out    1      One read data credit returned to DRAM
====================  =====  =====  ================================================

3. Headers
==========

3.1 Request header (M2S, 96 bits)
---------------------------------

The same layout is used on ``west_req_hdr`` and ``east_req_hdr``.

=========  ==============  ===============================================
Bits       Field           Description
=========  ==============  ===============================================
1:0        ``opcode``      0 memory read, 1 memory write,
                           2 configuration read, 3 configuration write
3:2        ``meta_field``  0 Meta0-State, 3 No-Op, 1 and 2 reserved
5:4        ``meta_value``  MetaValue to store (Meta0-State only)
21:6       ``tag``         Request tag
67:22      ``addr``        Line address A[51:6]
95:68      reserved        Written as 0, ignored on input
=========  ==============  ===============================================

A reserved ``meta_field`` is treated as No-Op. Configuration packets use the
following fields instead of ``addr``.

=========  ==============  ===============================================
Bits       Field           Description
=========  ==============  ===============================================
29:22      ``reg``         Register index (section 5)
31:30      reserved        Ignored
95:32      ``wdata``       Write value of a configuration write
=========  ==============  ===============================================

Headers sent on ``east_req_hdr`` carry ``meta_field`` 3, ``meta_value`` 0, the
outstanding-table index in ``tag[6:0]`` with ``tag[15:7]`` zero, and bits 95:68
zero. A forwarded host request keeps its opcode and ``addr``. A metadata fill
is a memory read and a writeback a memory write, both of the metadata line
address (section 4.3).

3.2 Response header (S2M, 32 bits)
----------------------------------

The same layout is used on ``west_rsp_hdr`` and ``east_rsp_hdr``.

=========  ==============  ===============================================
Bits       Field           Description
=========  ==============  ===============================================
1:0        ``opcode``      0 data (two beats follow), 1 completion
                           (no data), 2 and 3 reserved
3:2        ``meta_value``  MetaValue of a read, else 0
19:4       ``tag``         Request tag
21:20      ``status``      0 OK, 1 error, 2 and 3 reserved
31:22      reserved        Written as 0, ignored on input
=========  ==============  ===============================================

A response with a reserved opcode from DRAM is treated as a completion.

3.3 Data beats
--------------

A write carries two 256-bit beats, beat 0 holding bytes 0 to 31 of the line.
A data response carries two beats in the same order. Beats on
``west_wdata`` follow the order of the memory-write headers on ``west_req``.
Beats on ``east_wdata`` follow the order of the memory-write headers on
``east_req``. Beats on ``east_rdata`` and ``west_rdata`` follow the order of
the data responses on ``east_rsp`` and ``west_rsp``. A beat may arrive before,
with or after its header.

A metadata line is 64 bytes. Field ``f`` (0 to 255) holds bits ``2f+1:2f``,
so beat 0 holds fields 0 to 127.

4. Operation
============

4.1 Request types
-----------------

The table below gives what the block does with each host request while the
cache is enabled. ``A`` is the request's byte address.

================  ============  =================================================
Opcode            meta_field    Action
================  ============  =================================================
memory read       Meta0-State   Read with update. The response carries the
                                MetaValue that line A held before the request,
                                and the field takes ``meta_value``.
memory read       No-Op         The response carries the MetaValue of line A.
memory write      Meta0-State   The write goes to DRAM, and the field of line A
                                takes ``meta_value``.
memory write      No-Op         The write goes to DRAM. No metadata operation.
config read       any           Answered at the west with a data response.
config write      any           Answered at the west with a completion.
================  ============  =================================================

A memory read leaves east after its metadata lookup hits, and its response
from DRAM returns west with the MetaValue inserted. A memory write leaves east
when it first passes dispatch, in acceptance order, whether its metadata
operation is carried out at once, parked behind a pending line or retried. It
goes east exactly once. Its completion from DRAM returns west with the host's
tag, opcode 1 and ``meta_value`` 0, its status unchanged, and can reach the
host before the metadata operation has taken effect.

While the cache is disabled (``CTRL.ENABLE`` = 0), no request looks up or
changes metadata. Memory reads then respond with MetaValue 0, and the cached
lines are kept for when the cache is enabled again.

4.2 Address checks
------------------

A host memory request is refused at the west when ``A[51:50]`` is not zero, or
when A lies in the reserved region that holds the metadata, that is
``META_BASE <= A < META_BASE + 2**42`` taken modulo ``2**52``. A region that
passes ``2**52`` continues from address 0, and a request whose line lies in
either part is refused. A refused request does not go east and changes no
metadata. A refused read is answered with a data response of status 1,
MetaValue 0 and two zero beats. A refused write is answered with a completion
of status 1, and its two beats are taken and dropped.

Both checks apply whether the cache is enabled or not. Note that
``META_BASE`` is 0 after reset, so every request below 2**42 is refused until
``META_BASE`` is written.

4.3 Metadata layout
-------------------

The MetaValue of byte address A is field ``A[13:6]`` of the metadata line at
DRAM byte address ``META_BASE + A[49:14] * 64``. The sum is taken modulo
``2**52``. ``A[15:14]`` selects the slice.

4.4 Ordering
------------

The host keeps at most one request outstanding for each 64-byte line. A
memory write is complete for the host when its completion returns, which can
be before its metadata operation has taken effect (section 4.1), so two
requests to one field can be in the block together. The block guarantees the
following.

1. Metadata operations on one metadata line take effect in the order in which
   the requests were accepted on ``west_req``.
2. A read returns the MetaValue left by every metadata operation accepted
   before it on the same line, and none accepted after it.
3. Memory writes leave east once each, in the order in which they were
   accepted.
4. For each metadata line, a writeback leaves on ``east_req`` before any later
   fill of the same line.
5. Responses on ``west_rsp`` may be in any order. The tag identifies them.
6. The order between requests to different lines is free.

Where requests meet on one resource, the outcome is as follows.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Two requests to one field                      Both take effect in acceptance order (rule 1).
                                               This happens when a request follows a write
                                               whose completion has returned while its
                                               metadata operation was still parked or
                                               retried.
Two requests to one word, consecutive cycles   Both take effect, in acceptance order. The
                                               later lookup reads the merged 128-bit word of
                                               the earlier one.
Two requests to one metadata line              In acceptance order, whether cached, missed,
                                               pending, parked or retried.
Requests to one set                            Independent. A miss replaces the first invalid
                                               way, else the pseudo-LRU way unless a pending
                                               line pins it, else the first way not pinned.
                                               Which way is replaced is seen only through
                                               the writebacks.
Request to a pending line                      Parked behind the line's earlier requests and
                                               replayed in order after the install.
Victim under writeback                         A later miss to it sends its fill after the
                                               writeback's header (rule 4). The fill returns
                                               the written-back data.
Full stall buffer, queue or outstanding table  The request waits at dispatch, and every
                                               request behind it waits too. The host's
                                               credits stop when the west queues fill.
                                               Nothing is dropped.
No free hazard entry, pending line or buffer   The miss is retried. The hazard table has one
                                               entry for each pending line, so it never
                                               fills on its own. While a slice has retried
                                               requests, or the retry of one is in flight,
                                               new requests to it wait at dispatch, and
                                               only the oldest retried request may open a
                                               fill. Each slice keeps one fill open, so a
                                               miss to another line of the same slice is
                                               retried until the open fill is installed.
Flush under traffic                            The ``FLUSH`` write is answered at once and
                                               sets ``FLUSH_BUSY``. Memory requests accepted
                                               after it wait until ``FLUSH_DONE`` is set.
                                               The flush first lets every accepted metadata
                                               operation (parked and retried ones included),
                                               fill and writeback finish, then writes back
                                               the dirty lines and invalidates every line.
                                               ``FLUSH_DONE`` is set after DRAM has completed
                                               every writeback.
``FLUSH`` write during a flush                 Refused with status 1.
``META_BASE`` write                            Waits at dispatch, with every request behind
                                               it, until no metadata operation, fill or
                                               writeback is in flight. It takes effect if
                                               ``CTRL.ENABLE`` is 0, ``STATUS.EMPTY`` is 1
                                               and no flush runs, and is otherwise refused
                                               with status 1, the register keeping its
                                               value.
``CTRL`` write under traffic                   Takes effect in acceptance order. Each
                                               request keeps the ``ENABLE`` that it met when
                                               it first passed dispatch, so requests
                                               accepted before the write use the old value,
                                               parked and retried ones included.
Configuration packet during a flush            Answered in its turn, unless a memory request
                                               ahead of it is waiting.
Configuration read under traffic               Answered in acceptance order with respect to
                                               configuration writes. It returns the register
                                               as it stands when the read leaves dispatch,
                                               not at its acceptance. A read of ``SENSOR``
                                               never waits for the sensor.
Host request into the reserved region          Refused (section 4.2).
Address above ``A[49]``                        Refused (section 4.2).
Response with an unknown tag                   Dropped with its beats. ``STATUS.BAD_RSP``
                                               counts it. Its credits are returned.
Response of the wrong kind                     A data response to a write or writeback, or a
                                               completion to a read or fill, is dropped and
                                               counted like an unknown tag. Its entry stays
                                               in use.
Response with status 1                         Passed west for a host request, with the
                                               host's tag restored and a read's MetaValue
                                               inserted. A fill is installed as returned,
                                               and the status of a writeback's completion is
                                               ignored.
=============================================  ==============================================

A tag is unknown when ``tag[15:7]`` is not zero or ``tag[6:0]`` names an
outstanding-table entry that is not in use.

4.5 Latency and throughput
--------------------------

Latency is counted from the cycle in which a header is valid on its input
port to the cycle in which it is valid on its output port. The bounds hold
without contention, that is with the credits needed at hand, room in every
queue and table on the path, no other header ready for the same output in
that cycle, and no configuration write in the two cycles ahead of it at
dispatch.

========================================  =========
Path                                      Cycles
========================================  =========
memory read that hits, west to east       at most 8
memory write, west to east                at most 5
response, east to west                    at most 5
========================================  =========

The block carries one request header and one write-data beat per cycle west to
east, and one response header and one read-data beat per cycle east to west,
on the sustained workload. In it every memory request hits, the requests go
to the four slices in turn, and reads and writes alternate on each slice
(four reads, one to each slice, then four writes). The writes carry either
``meta_field``, and half of the reads carry Meta0-State. Orders with longer
runs of reads or of writes can carry less.

5. Configuration registers
==========================

Registers are 64 bits wide. A configuration read returns the register in
bits 63:0 of beat 0. The other bits of both beats are zero. An unknown index
answers with status 1 and zero data. A write to ``ID``, ``STATUS`` or
``SENSOR`` changes nothing and is answered with status 1.

=====  ==============  ======  =================================================
Index  Name            Access  Description
=====  ==============  ======  =================================================
0x00   ``ID``          R       0x0000_0000_4D44_4301
0x01   ``CTRL``        RW      Bit 0 ``ENABLE``, bit 1 ``SENSOR_EN``. Other
                               bits read 0. Reset 0.
0x02   ``META_BASE``   RW      Bits 51:6 of the reserved region's base. Other
                               bits read 0. Reset 0.
0x03   ``FLUSH``       W       Writing bit 0 as 1 starts a flush. Refused with
                               status 1 while a flush runs. Reads 0.
0x04   ``STATUS``      R       Bit 0 ``FLUSH_BUSY``, bit 1 ``FLUSH_DONE``,
                               bit 2 ``EMPTY`` (no valid line in any slice),
                               bits 31:16 ``BAD_RSP`` (saturating count).
                               Reset 0, with ``EMPTY`` 1.
0x05   ``SENSOR``      R       Bits 9:0 last code, bits 31:16 conversion count.
                               A count of 0 means no reading since the last
                               reset of either domain.
=====  ==============  ======  =================================================

A ``META_BASE`` write waits at dispatch, with every request behind it, until
no metadata operation, fill or writeback is in flight. It is accepted only
while ``CTRL.ENABLE`` is 0, ``STATUS.EMPTY`` is 1 and no flush runs. Every
other configuration packet is answered in its turn without waiting.

A line becomes dirty at every Meta0-State operation on it, whether or not the
value changes, and stays dirty until it is written back. A flush writes back
every dirty line once and leaves every line invalid. ``FLUSH_BUSY`` is set and
``FLUSH_DONE`` cleared by the ``FLUSH`` write, and ``FLUSH_BUSY`` is cleared
when ``FLUSH_DONE`` is set. The conversion count wraps from 65535 to 1.

6. Credits and resets
=====================

6.1 Credits
-----------

A sender transfers only while it holds a credit and spends one credit for each
transfer. A receiver returns one credit for each freed entry as a one-cycle
pulse on ``_crd``. The block's receive depths are these.

===================  =======
Channel              Credits
===================  =======
``west_req``         8
``west_wdata``       8
``east_rsp``         8
``east_rdata``       8
===================  =======

The block works with any credit count from 1 to 63 on each channel it sends
on.

6.2 Resets
----------

Each reset pin is synchronized to its clock by two flip-flops, for assertion
and release alike, and all other registers reset synchronously from the
synchronized reset. The internal reset of a domain starts 2 or 3 cycles of
its clock after its pin falls and ends 2 or 3 cycles after its pin rises. The
clocks must run during reset. ``rst_n`` must stay low for at least 4 cycles of
``clk``, and ``sensor_rst_n`` for at least 4 cycles of ``sensor_clk``. The two
may be asserted together, in any order and with any overlap. The
Delphinus-MDC Design Specification, section 7, derives these lengths.

While its internal reset is in force, the block returns no credit, sends
nothing and ignores ``_valid`` on every channel of the ``clk`` domain. A reset
of ``rst_n`` clears every cache line, queue, table, credit count and
configuration register. Dirty metadata is lost, so software flushes the cache
before a reset when it must keep the metadata. The host controller and the
DRAM controllers must be reset with ``rst_n``.

Sixteen cycles after its internal reset ends, the block returns its initial
credits on each receiving channel, one per cycle, and it counts credits from
the first cycle after its internal reset ends. Each link partner must do the
same after its own reset. The internal resets of two neighbours may then end
up to 15 cycles apart without a credit being lost.

A reset of ``rst_n`` alone leaves the sensor domain running. ``SENSOR`` then
reads a count of 0, or the last reading taken before the reset, until the
next conversion ends. No new conversion starts, because ``CTRL.SENSOR_EN`` is
0.

A reset of ``sensor_rst_n`` alone leaves the ``clk`` domain and its links
running. It stops the current conversion and clears the conversion count and
code. ``SENSOR`` reads a count of 0 from no later than 50 ns after
``sensor_rst_n`` falls until the first conversion after the reset ends, which
is at least 36 cycles of ``sensor_clk`` after the sensor domain's internal
reset ends.

7. Integration rules
====================

1. The host controller and the DRAM controllers are in the ``rst_n`` domain
   and follow section 6, returning their initial credits 16 cycles after
   their own internal reset ends.
2. The DRAM controllers keep the order of requests to one address, apply a
   write's data before a later read of the same address, and complete a write
   only after they have taken both of its beats.
3. The host returns response and read-data credits without waiting for any
   request.
4. The two blocks of the expander cache separate metadata. No metadata line
   may be reachable through both ports, so the address ranges of the two ports
   must be disjoint on 16 KB boundaries. This is a check of the chip's
   integration.
