.. ============================================================================
.. t01-top-first-place.rst : first top placement and global route
.. ============================================================================

================================================
t01 First placement and global route of mdc_top
================================================

1. Run
======

The RTL of the first top integration (all units in place, 16-beat receive
queues, LINE_BUFFERS 2 in the slice abstract) was taken through synthesis,
floorplan, placement and a probe global route of the top on 4 threads, with
the slice abstract written from the slice's first placement. Timing-driven
placement was off and no timing repair ran. Synthesis took 3:17, floorplan
and grid 2:06, placement 5:38 and the global route 6:42.

2. What the tools said
======================

Synthesis gave 69,131 cells with 20,449 flip-flops, against the limit of
48,000 logic cells (1.5 x the planned 32,000). The west write-data queue
(5,148 flip-flops) and the east read-data queue (4,565) were the largest
units.

The global route stopped after 8 congestion iterations with a total overflow
of 14,130 (M2 6,508, M4 4,005, M6 1,468). Of the 14,079 in the spine, 11,267
lay in the 48 um strip round the sensor, and 1,383 nets crossed the centre
beside it, against the plan's 820.

At the slow corner with global-route parasitics and ideal clocks the worst
setup slack was -494.6 ps (TNS -963 ns), on unbuffered high-fanout nets of
the response path (``u_backend.u_response.e2_valid``, slews of 415 ps).

3. Diagnosis and fixes
======================

The backend took the writeback data of all four slices straight into the
east write-data mux, so the west slices' 512 writeback bits crossed the
centre beside the 256-bit write-data bus (review finding R8). They now merge
onto the bus in a register west of the sensor (commit 0d408e7).

The receive queues were cut to 8 beats with a shorter write-data credit
loop, the read queues to 4 entries, and the top-side writeback registers
were removed (commits d99a086, caa3ef2); the outstanding-table and beat
reads became decoded selects (0d408e7). The size check then passed with
42,681 logic cells.

The flow gained timing repair after detailed placement, timing-driven
placement with the scan enable, clock and reset trees held out of its
buffering (run t02 onwards).

4. Not checked
==============

Clock tree, detailed route, fast corner, DRC and IR drop.
