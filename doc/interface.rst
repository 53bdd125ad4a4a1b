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

Chains 0 to 15 lie in the slices (four for each slice, slice ``n`` owning
chains ``4n`` to ``4n+3``), chains 16 to 19 in the top logic on ``clk``, and
chain 20 on ``sensor_clk``.

2.2 Link channels
-----------------

Each channel has a valid, a payload and a credit return. A transfer takes
place in every cycle in which ``_valid`` is 1.

===================  =====  =====  ================================================
Port                 Dir    Width  Description
===================  =====  =====  ================================================
``west_req_valid``   in     1      M2S request header valid
``west_req_hdr``     in     96     M2S request header (section 3.1)
``west_req_crd``     out    1      One request credit returned to the host
``west_wdata_valid`` in     1      Write data beat valid
``west_wdata_data``  in     256    Write data beat
``west_wdata_crd``   out    1      One write data credit returned to the host
``west_rsp_valid``   out    1      S2M response header valid
``west_rsp_hdr``     out    32     S2M response header (section 3.2)
``west_rsp_crd``     in     1      One response credit from the host
``west_rdata_valid`` out    1      Read data beat valid
``west_rdata_data``  out    256    Read data beat
``west_rdata_crd``   in     1      One read data credit from the host
``east_req_valid``   out    1      Request header valid toward DRAM
``east_req_hdr``     out    96     Request header (section 3.1)
``east_req_crd``     in     1      One request credit from the DRAM controller
``east_wdata_valid`` out    1      Write data beat valid toward DRAM
``east_wdata_data``  out    256    Write data beat
``east_wdata_crd``   in     1      One write data credit from the DRAM controller
``east_rsp_valid``   in     1      Response header valid from DRAM
``east_rsp_hdr``     in     32     Response header (section 3.2)
``east_rsp_crd``     out    1      One response credit returned to DRAM
``east_rdata_valid`` in     1      Read data beat valid from DRAM
``east_rdata_data``  in     256    Read data beat
``east_rdata_crd``   out    1      One read data credit returned to DRAM
===================  =====  =====  ================================================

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
operation is carried out at once or parked. Its completion from DRAM returns
west unchanged apart from the tag.

While the cache is disabled (``CTRL.ENABLE`` = 0), no request looks up or
changes metadata. Memory reads then respond with MetaValue 0.

4.2 Address checks
------------------

A host memory request is refused at the west when ``A[51:50]`` is not zero, or
when its metadata line address would fall in the reserved region, that is
``META_BASE <= A < META_BASE + 2**42``. A refused request does not go east and
changes no metadata. A refused read is answered with a data response of
status 1, MetaValue 0 and two zero beats. A refused write is answered with a
completion of status 1, and its two beats are taken and dropped.

4.3 Metadata layout
-------------------

The MetaValue of byte address A is field ``A[13:6]`` of the metadata line at
DRAM byte address ``META_BASE + A[49:14] * 64``. The sum is taken modulo
``2**52``. ``A[15:14]`` selects the slice.

4.4 Ordering
------------

The host keeps at most one request outstanding for each 64-byte line. The
block guarantees the following.

1. Metadata operations on one metadata line take effect in the order in which
   the requests were accepted on ``west_req``.
2. A read returns the MetaValue left by every metadata operation accepted
   before it on the same line, and none accepted after it.
3. Memory writes leave east in the order in which they were accepted.
4. For each metadata line, a writeback leaves on ``east_req`` before any later
   fill of the same line.
5. Responses on ``west_rsp`` may be in any order. The tag identifies them.
6. The order between requests to different lines is free.

Where requests meet on one resource, the outcome is as follows.

======================================  ==================================================
Case                                    Outcome
======================================  ==================================================
Two requests to one field               Not sent by the host. Their order is that of
                                        acceptance (rule 1) if they are.
Two requests to one 128-bit word        Both take effect, in acceptance order. The later
in consecutive cycles                   lookup reads the merged word of the earlier one.
Two requests to one metadata line       In acceptance order, whether cached, missed,
                                        pending or parked.
Requests to one set                     Independent. A miss evicts the pseudo-least
                                        recently used way that is not pinned.
Request to a pending line               Parked behind the line's earlier requests and
                                        replayed in order after the fill.
Victim under writeback                  A later miss to it sends its fill after the
                                        writeback's header (rule 4).
Full stall buffer, hazard table,        The request waits at the west and the host's
outstanding table or fill buffers       credits stop. Nothing is dropped.
Miss with no free fill buffer           The request is retried. While a slice has retried
or pending line                         requests, new requests to it wait at the west.
Flush under traffic                     New requests wait. Every accepted metadata
                                        operation completes, then dirty lines are written
                                        back. ``STATUS.FLUSH_DONE`` is set after DRAM has
                                        completed every writeback.
``META_BASE`` write while enabled or    Refused with status 1. The register keeps its
not empty                               value.
Configuration write under traffic       Takes effect in acceptance order. Requests
                                        accepted before a ``CTRL`` write use the old
                                        ``ENABLE``.
Host request into the reserved region   Refused (section 4.2).
Address above ``A[49]``                 Refused (section 4.2).
Response with an unknown tag            Dropped with its beats. ``STATUS.BAD_RSP``
                                        counts it. Its credits are returned.
======================================  ==================================================

5. Configuration registers
==========================

Registers are 64 bits wide. A configuration read returns the register in
bits 63:0 of beat 0. The other bits of both beats are zero. An unknown index
answers with status 1 and zero data.

=====  ==============  ======  =================================================
Index  Name            Access  Description
=====  ==============  ======  =================================================
0x00   ``ID``          R       0x0000_0000_4D44_4301
0x01   ``CTRL``        RW      Bit 0 ``ENABLE``, bit 1 ``SENSOR_EN``. Reset 0.
0x02   ``META_BASE``   RW      Bits 51:6 of the reserved region's base. Other
                               bits read 0. Reset 0.
0x03   ``FLUSH``       W       Writing bit 0 as 1 starts a flush. Refused with
                               status 1 while a flush runs. Reads 0.
0x04   ``STATUS``      R       Bit 0 ``FLUSH_BUSY``, bit 1 ``FLUSH_DONE``,
                               bit 2 ``EMPTY`` (no valid line in any slice),
                               bits 31:16 ``BAD_RSP`` (saturating count).
0x05   ``SENSOR``      R       Bits 9:0 last code, bits 31:16 conversion count.
                               A count of 0 means no reading since the sensor
                               domain's reset.
=====  ==============  ======  =================================================

A ``META_BASE`` write is accepted only while ``CTRL.ENABLE`` is 0 and
``STATUS.EMPTY`` is 1. A flush writes back every dirty line and leaves every
line invalid. ``FLUSH_DONE`` is cleared when a flush starts.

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
``west_wdata``       16
``east_rsp``         8
``east_rdata``       16
===================  =======

The block accepts up to 63 credits on each channel it sends on.

6.2 Resets
----------

Each reset is synchronized to its clock by two flip-flops, for assertion and
release alike, and all other registers reset synchronously. The clocks must
run during reset. ``rst_n`` must stay low for at least 4 cycles of ``clk``, and
``sensor_rst_n`` for at least 4 cycles of ``sensor_clk``.

While its reset is in force, the block returns no credit, sends nothing and
ignores ``_valid`` on every channel of the ``clk`` domain. A reset of
``rst_n`` clears every cache line, queue, table and credit count. The host
controller and the DRAM controllers must be reset with it.

Sixteen cycles after the internal reset ends, the block returns its initial
credits on each receiving channel, one per cycle. Each link partner must do
the same after its own reset, so releases of ``rst_n`` up to 15 cycles apart
between neighbours lose no credit. The block counts credits from the first
cycle after its internal reset ends.

A reset of ``sensor_rst_n`` alone stops the current conversion and clears the
conversion count and code. ``SENSOR`` then reads a count of 0 until the next
conversion ends. A reset of ``rst_n`` alone leaves the sensor domain running.

7. Integration rules
====================

1. The host controller and the DRAM controllers are in the ``rst_n`` domain
   and follow section 6.
2. The DRAM controllers keep the order of requests to one address, and apply
   a write's data before a later read of the same address.
3. The host returns response and read-data credits without waiting for any
   request.
4. The two blocks of the expander cache separate metadata. No metadata line
   may be reachable through both ports, so the address ranges of the two ports
   must be disjoint on 16 KB boundaries. This is a check of the chip's
   integration.
