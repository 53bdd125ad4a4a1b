.. ============================================================================
.. design_review.rst : review findings of the Delphinus-MDC plan
.. ============================================================================

============================
Delphinus-MDC Design Review
============================

1. Findings
===========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults that they could show. R1 to R10 are the
findings of that review, P1 to P7 the smaller points taken into the plan, and
C1 to C6 the cases found by a second review of the amended plan. Sections and
rules are those of the Delphinus-MDC Design Specification unless the
Interface Specification is named.

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named
by their plusargs.

====  ====================================  ========  ====================================  ========================
ID    Failing case                          Severity  Fix or reason                         Covered by
====  ====================================  ========  ====================================  ========================
R1    Request A reads with update to line   serious   Each slice compares every lookup      pipeline model,
      L and misses in S5. Request B, to               with its pending lines in S4,         ``+test=line_burst``
      another field of L, passed the                  including a line opened one stage
      hazard check before L's entry                   ahead, and answers HELD (rule 2).
      existed and misses too. L is filled
      twice and held in two ways.
R2    With two line buffers, slice 0        serious   Four pending lines per slice,         message model,
      installs P and Q with replays owed              independent of the fill buffers.      ``+test=set_misses``
      and opens R and S. Two slices fill              The hazard table has 16 entries,
      all 8 hazard entries and a miss in              one per pending line, and a miss
      a third slice finds none. Holding               needs a free fill buffer and
      the buffers instead deadlocks a                 pending line (section 2.4, rule 3).
      slice after three misses.
R3    W1 to W4 fill the write-data queue    serious   A write leaves east once it is        ``+test=write_burst``
      while east credits are short. W5                dispatched, and only its metadata
      misses, its hold stops every west               operation waits (rule 6). Credits
      data credit, and its beats can                  are returned per freed entry.
      never enter.
R4    W1 misses. Later requests wait        serious   Writes never wait in the release      message model,
      behind it in the release queue,                 queue, and every request owns a       ``+test=mixed``
      dispatch goes on, and W1's replay               stall-buffer entry from dispatch
      finds no room.                                  until its lookup hits (section 4).
R5    P and Q are installed with replays    serious   Such a miss answers RETRY and waits   message model at one
      owed, T and U hold both buffers,                in its stall-buffer entry. Replays    fill buffer,
      and V misses with none free. V                  go ahead of new requests (rule 5).    ``+test=set_misses``
      waits at the slice input, which
      then returns no credit, and the
      replays of P and Q never enter.
R6    ``rst_n`` is asserted alone with      serious   The host and DRAM controllers are     ``+test=reset_main``
      reads and a fill outstanding. The               in the ``rst_n`` domain and credits
      east credit count restarts while                restart on both sides (Interface
      DRAM keeps its own, and a stale                 Specification, sections 6.2 and 7).
      response with ORT index 0 answers
      a new read.
R7    Dirty line X is evicted and a read    serious   One in-order fill and writeback       message model,
      to X misses. The writeback waits                queue per slice. A fill of a line     ``+test=evict_remiss``
      for an east data credit while the               waits until its writeback has left
      fill, which needs none, leaves                  (rule 7).
      first. DRAM returns X without its
      updates.
R8    A 56 um spine leaves 32 um beside     serious   One 256-bit data bus each way, with   milestone 1 global route
      the sensor, about 875 usable M4                 fill beats on the response bus and    of ``mdc_top``, overflow
      and M6 tracks, while the first plan             writeback beats on the write-data     at the sensor
      sent 1,150 to 1,460 wires across                bus. The spine grows to 64 um
      the center.                                     (section 10.3).
R9    Cell limits of 40,000 and 32,000      minor     Not changed. Synthesis settings       cell counts at each
      with the 1.5 size ratio let a                   alone move the count by half, the     synthesis of both levels
      slice reach 60,000 cells.                       estimates are tracked at every
                                                      synthesis, and the outline fixed at
                                                      RTL freeze bounds the area.
R10   The ORT (2,304), response stages      minor     The plan expects the top near         first synthesis of
      (1,440), port registers (704) and               20,000 cells, and the register        ``mdc_top`` with a
      queues (about 1,760 flip-flops),                estimate now counts the 16-beat       register breakdown
      with repeaters and hold buffers,                data queues too (section 10.6). The
      come near 12,400 cells before any               first synthesis decides.
      control.
P1    An update to line X is still in S6    minor     The install drains S4 to S7 before    pipeline model,
      when X is chosen as victim. The                 it reads the victim (section 4.5).    ``+test=evict_remiss``
      victim read misses the merged word
      and the update is lost.
P2    A request answered HELD after its     minor     A hazard entry keeps requests         pipeline model
      line's replays began is never                   parked at dispatch and on HELD
      replayed.                                       results, in acceptance order
                                                      (rule 4).
P3    ``META_BASE`` changes with dirty      minor     A flush writes back every dirty       ``+test=flush``
      lines cached, and their                         line, and ``META_BASE`` changes
      writebacks land in the new region.              only while the cache is disabled
                                                      and empty.
P4    After a sensor reset alone, a code    minor     The reset clears the conversion       ``+test=reset_sensor``
      of zero reads as a reading.                     count, and a count of 0 means no
                                                      reading (section 6.3).
P5    On a separate macro tree, the 50 ps   minor     The macros' clock pins hang on the    hold-buffer count of
      hold of the 696 macro inputs of a               register tree (section 9).            ``mdc_slice`` after the
      slice needs a chain of hold                                                           clock tree
      buffers on each.
P6    With no bump over the sensor, its     minor     A VDD and a VSS bump site lie over    sensor-pin IR figure of
      supply pins see the drop of a long              the sensor (section 11.2).            the ``mdc_top`` sign-off
      strap and miss 1%.                                                                    run
P7    A fill response sits behind host      minor     The host returns west credits         ``+test=credit_starve``
      responses, and the host holds its               without waiting for any request
      west credits until a request                    (rule 8, Interface Specification,
      completes. Neither moves.                       section 7).
C1    A write is retried and its            serious   While a slice has retried requests,   message model, pipeline
      completion reaches the host, which              new requests to it wait at            model,
      reads the same field. The read                  dispatch, and only the oldest         ``+test=set_misses``
      opens a fill and is answered                    retried request may open a fill.
      before the write's metadata                     The slice answers RETRY to later
      operation, so two requests in the               misses until a replay opens one
      block did touch one field.                      (rule 5). The claim that two
                                                      requests never touch one field is
                                                      removed.
C2    A write parked by the hazard check    serious   Every write goes east once, in        message model,
      is sent east at its replay, late                acceptance order, when it first       ``+test=line_burst``
      and out of acceptance order, or a               passes dispatch, even if its
      second time.                                    metadata operation is parked.
                                                      Replays carry only the metadata
                                                      operation (rule 6).
C3    A flush starts while parked and       serious   A flush holds new requests and        message model,
      retried operations wait, and                    finishes every accepted metadata      ``+test=flush``
      ``FLUSH_DONE`` is set when the                  operation first. ``FLUSH_DONE`` is
      writebacks leave, before DRAM has               set only after DRAM has completed
      completed them.                                 the writebacks (rule 9).
C4    Neighbours leave reset in             serious   Each side returns its initial         ``+test=reset_main``
      different cycles, and the first                 credits 16 cycles after its own
      credits arrive before the receiver              reset ends. The permitted release
      counts them.                                    skew is 15 cycles (section 7.3).
C5    ``rst_n`` falls asynchronously into   serious   Both resets are synchronized for      ``+test=reset_main``,
      synchronous-reset registers inside              assertion and release through plain   ``+test=reset_sensor``,
      their setup window, and part of the             flip-flops, and every synchronous     four-state reset
      block misses the reset.                         reset comes from the registered       simulation
                                                      result. The added cycles are in the
                                                      4-cycle minimum (section 7.2).
C6    Both blocks of the expander cache     serious   Integration rule that the two         none in the block, a
      the same metadata line, and one                 ports' address ranges are disjoint    check of the chip's
      block's writeback overwrites the                on 16 KB boundaries (Interface        integration
      other's update.                                 Specification, section 7).
====  ====================================  ========  ====================================  ========================
