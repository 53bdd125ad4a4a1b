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

Each finding is listed below with its failing case, its severity, the fix as
built or the reason for none, and the model, bench run or flow run that
covers it. Bench runs are named by their ``+test`` value, and model variants
as in the Delphinus-MDC Protocol Models report.

====  ====================================  ========  ====================================  ========================
ID    Failing case                          Severity  Fix or reason                         Covered by
====  ====================================  ========  ====================================  ========================
R1    Request A reads with update to line   serious   Each slice compares every lookup      pipeline model
      L and misses in S5. Request B, to               with its pending lines in S4,         (``FORWARD_RULE 0``),
      another field of L, passed the                  including a line opened one stage     ``hazards``
      hazard check before L's entry                   ahead, and answers HELD (rule 2).
      existed and misses too. L is filled
      twice and held in two ways.
R2    With two line buffers, slice 0        serious   Four pending lines per slice,         message model,
      installs P and Q with replays owed              independent of the fill buffers.      ``misses``
      and opens R and S. Two slices fill              The hazard table has 16 entries,
      all 8 hazard entries and a miss in              one per pending line, and a miss
      a third slice finds none. Holding               needs a free fill buffer and
      the buffers instead deadlocks a                 pending line (section 2.4, rule 3).
      slice after three misses.
R3    W1 to W4 fill the write-data queue    serious   A write leaves east once it is        ``writes``
      while east credits are short. W5                dispatched, and only its metadata
      misses, its hold stops every west               operation waits (rule 6). Credits
      data credit, and its beats can                  are returned per freed entry.
      never enter.
R4    W1 misses. Later requests wait        serious   Writes never wait in the release      message model,
      behind it in the release queue,                 queue, and every request owns a       ``writes``, ``mixed``
      dispatch goes on, and W1's replay               stall-buffer entry from dispatch
      finds no room.                                  until its lookup hits (section 4).
R5    P and Q are installed with replays    serious   Such a miss answers RETRY and waits   message model at one
      owed, T and U hold both buffers,                in its stall-buffer entry. Replays    fill buffer,
      and V misses with none free. V                  go ahead of new requests (rule 5).    ``misses``
      waits at the slice input, which                 At the default ``LINE_BUFFERS`` of
      then returns no credit, and the                 1 this is normal operation under
      replays of P and Q never enter.                 misses (section 2.2).
R6    ``rst_n`` is asserted alone with      serious   The host and DRAM controllers are     ``reset``
      reads and a fill outstanding. The               in the ``rst_n`` domain and credits
      east credit count restarts while                restart on both sides (Interface
      DRAM keeps its own, and a stale                 Specification, sections 6.2 and 7).
      response with ORT index 0 answers
      a new read.
R7    Dirty line X is evicted and a read    serious   One in-order fill and writeback       message model,
      to X misses. The writeback waits                queue per slice. A fill of a line     ``credits``
      for an east data credit while the               waits until its writeback has left
      fill, which needs none, leaves                  (rule 7).
      first. DRAM returns X without its
      updates.
R8    A 56 um spine leaves 32 um beside     serious   One 256-bit data bus each way.        global-route congestion
      the sensor, about 875 usable M4                 Fill beats ride the response bus.     of ``mdc_top`` at the
      and M6 tracks, while the first plan             The west slices' writeback beats      sensor, not yet run
      sent 1,150 to 1,460 wires across                merge onto the write-data bus west
      the center.                                     of the center, and the top-side
                                                      writeback registers are removed.
                                                      The spine is 63.2 um (section
                                                      10.3).
R9    Cell limits of 40,000 and 32,000      minor     Not changed. Synthesis settings       run s01, run s02, first
      with the 1.5 size ratio let a                   alone move the count by half, the     synthesis of
      slice reach 60,000 cells.                       estimates are tracked at every        ``mdc_top``
                                                      synthesis, and the outline fixed at
                                                      RTL freeze bounds the area.
R10   The ORT (2,304), response stages      minor     Not yet met. The first synthesis      first synthesis of
      (1,440), port registers (704) and               of ``mdc_top`` measured 53,320        ``mdc_top``
      queues (about 1,760 flip-flops),                cells and 15,161 flip-flops, and
      with repeaters and hold buffers,                49,471 logic cells against the
      come near 12,400 cells before any               limit of 48,000 (section 10.6).
      control.                                        Work to reduce it is open.
P1    An update to line X is still in S6    minor     The install drains S4 to S7 and the   pipeline model,
      when X is chosen as victim. The                 last dirty update before it reads     ``hazards``
      victim read misses the merged word              the victim (section 4.5).
      and the update is lost.
P2    A request answered HELD after its     minor     A hazard entry keeps requests         pipeline model,
      line's replays began is never                   parked at dispatch and on HELD        message model
      replayed.                                       results, in acceptance order, behind  (``FENCE_RULE 0``)
                                                      the replay fence (rule 4).
P3    ``META_BASE`` changes with dirty      minor     A flush writes back every dirty       ``flush``
      lines cached, and their                         line, and ``META_BASE`` changes
      writebacks land in the new region.              only while the cache is disabled
                                                      and empty.
P4    After a sensor reset alone, a code    minor     The reset clears the conversion       ``sensor``
      of zero reads as a reading.                     count, and a count of 0 means no
                                                      reading (section 6.3).
P5    On a separate macro tree, the 50 ps   minor     The macros' clock pins hang on the    hold-buffer count of
      hold of the 696 macro inputs of a               register tree (section 9).            ``mdc_slice`` after the
      slice needs a chain of hold                                                           clock tree, not yet run
      buffers on each.
P6    With no bump over the sensor, its     minor     A VDD and a VSS bump site lie over    sensor-pin IR figure of
      supply pins see the drop of a long              the sensor (section 11.2).            the ``mdc_top`` sign-off
      strap and miss 1%.                                                                    run, not yet run
P7    A fill response sits behind host      minor     The host returns west credits         ``credits``
      responses, and the host holds its               without waiting for any request
      west credits until a request                    (rule 8, Interface Specification,
      completes. Neither moves.                       section 7).
C1    A write is retried and its            serious   The slice keeps a retry count and     message model
      completion reaches the host, which              answers RETRY to every other          (``RETRY_RULE 0`` to
      reads the same field. The read                  would-be fill while it is above       ``3``), pipeline model,
      opens a fill and is answered                    zero. Retry replays carry             ``hazards``, ``misses``
      before the write's metadata                     ``lkp_retry``. New requests to the
      operation, so two requests in the               slice wait at dispatch while its
      block did touch one field.                      retry list is not empty or a retry
                                                      replay is in flight (rule 5,
                                                      section 4.11).
C2    A write parked by the hazard check    serious   Every write goes east once, in        message model
      is sent east at its replay, late                acceptance order, when it first       (``WRITE_RULE 0``),
      and out of acceptance order, or a               passes dispatch. Replays carry only   ``hazards``, ``writes``
      second time.                                    the metadata operation (rule 6).
C3    A flush starts while parked and       serious   A flush holds new requests, waits     message model
      retried operations wait, and                    until the stall buffer is empty and   (``FLUSH_RULE 0``),
      ``FLUSH_DONE`` is set when the                  every slice idle, and sets            ``flush``
      writebacks leave, before DRAM has               ``FLUSH_DONE`` only after DRAM has
      completed them.                                 completed the writebacks (rule 9,
                                                      section 6.2).
C4    Neighbours leave reset in             serious   Each side returns its initial         ``reset``
      different cycles, and the first                 credits 16 cycles after its own
      credits arrive before the receiver              reset ends. The permitted release
      counts them.                                    skew is 15 cycles (section 7.3).
C5    ``rst_n`` falls asynchronously into   serious   Both resets pass a two-flip-flop      ``reset``, ``sensor``,
      synchronous-reset registers inside              synchronizer for assertion and        four-state reset
      their setup window, and part of the             release, every synchronous reset      simulation not yet
      block misses the reset.                         comes from its registered output,     written
                                                      and each slice registers it once
                                                      more at its pin. The added cycles
                                                      are in the 4-cycle minimum
                                                      (section 7.2).
C6    Both blocks of the expander cache     serious   Integration rule that the two         none in the block, a
      the same metadata line, and one                 ports' address ranges are disjoint    check of the chip's
      block's writeback overwrites the                on 16 KB boundaries (Interface        integration
      other's update.                                 Specification, section 7).
====  ====================================  ========  ====================================  ========================

2. Findings of the Models
=========================

The protocol models found the faults below in the plan as amended after the
second review. They are the project's own findings, not review findings.
Each changed the design, and each model variant without the change fails.
The traces of these variants are not yet directed bench cases.

====  ====================================  ====================================  ========================
ID    Failing case                          Change                                Covered by
====  ====================================  ====================================  ========================
M1    W, a write to L1, is answered RETRY   The slice counts retried requests     message model
      while L0 holds the only pending       and answers RETRY to every other      (``RETRY_RULE 0``,
      line. A read R of L1, dispatched      would-be fill while the count is      ``1``)
      before the RETRY reached dispatch,    above zero. Retry replays carry
      opens L1 and takes effect before W.   ``lkp_retry`` and meet the
                                            pending-line compare like new
                                            requests (section 4.3).
M2    W1 is answered RETRY while W2 waits   New requests to a slice also wait     message model
      in the input queue. W1's replay       while a retry replay of the slice     (``RETRY_RULE 2``,
      empties the retry list, a read R of   is in flight (section 4.11).          ``3``)
      the line passes dispatch and is
      answered HELD behind W1, and R
      takes effect before W2.
M3    The last replay of a line clears its  Replays wait for the replay fence,    message model
      hazard entry while a read R, sent     every lookup in flight to the slice   (``FENCE_RULE 0``)
      before the MISS reached dispatch,     when the MISS reached dispatch
      is still in the input queue. R is     (section 4.6).
      then answered HELD on a line that
      dispatch no longer holds.
M4    W1 misses while W2 is in the input    Two lists per hazard entry, the held  message model
      queue, a read R is parked at          list replayed before the parked list  (``LIST_RULE 0``)
      dispatch, and W2 is answered HELD     (rule 4).
      after that. With one list in
      arrival order R is replayed before
      W2.
====  ====================================  ====================================  ========================

3. Findings of the Layout Review
================================

The routed top of run t05 was read against its sign-off report, its
picture, the pending list, the east input and response RTL and the
constraints. F1 to F7 are the findings of that reading. Runs are named as in
the run table (runs/index.rst).

====  ====================================  ========  ====================================  ========================
ID    Failing case                          Severity  Fix                                   Covered by
====  ====================================  ========  ====================================  ========================
F1    The outstanding table's 128:1 read    serious   The head's table index has its own    bench, ``make formal``
      starts behind the east input's                  register (``header_index``), proved   (``east_in_index``),
      empty-queue mux: -286.1 ps at SS on             equal to the index bits of            run t06 (path gone)
      606 endpoints (t05).                            ``header`` in every cycle.
                                                                                            run a15: the read into
                                                                                            E2 at +0.9 ps (f05)
F2    The spine's logic packs south-east    serious   Placement density 0.50 over a spine   trials A to E, run t06
      of the sensor, over the table, while            at 36% of its rows. Regions, padding
      its east end is nearly empty.                   and partial blockages were tried and
                                                      failed in the placer (t06 record,
                                                      section 3).
F3    Clock slew 254.1 ps at TT on 45       serious   The spread placement keeps the        run a04: clock slew
      pins and port skew 59.7 ps at SS:               table's leaves short after routing,   54.1 ps (pass); port
      the table's leaves route long                   and the ECO stage splits each clock   skew 86.3 ps at SS
      through the densest tiles.                      leaf with a pin over 60 ps.           (open, another leaf)
                                                                                            trial a14: port skew
                                                                                            47.2 ps at SS, clock
                                                                                            slew 55.8 ps (pass,
                                                                                            port clock step, t09
                                                                                            record)
                                                                                            run a15: port skew
                                                                                            54.8 ps at FF, clock
                                                                                            slew 51.6 ps (pass)
F4    The table's gate SE pins reach 691    serious   ``test_tree.tcl`` builds the          run t06 (0 test-tree
      to 736 ps: one buffer drives 124 of             test_mode tree from its pins at the   pins over), trial on
      them, priced at 141 ps before                   tree stage and splits nets over the   t05
      routing, and every SDC holds the                target on global-route parasitics.
      test ports by case analysis.
F5    Hold -41.1 ps at FF on 432 scan       serious   Chains are stitched by placement and  run a04: -8.0 ps on 4
      hops inside the table, and no repair            hold is repaired at the tree stage    endpoints (open);
      after detailed routing.                         with 15 ps of margin at both          shift hold from
                                                      corners. The scripted ECO stage       ``rst_n`` passes
                                                      repairs the routed top with 20 ps
                                                      of margin, in shift mode too, and
                                                      routes it again from its guides.
                                                                                            trial a14: +18.9 ps at
                                                                                            FF (pass, t09 record)
                                                                                            run a15: +18.2 ps at
                                                                                            FF (pass)
F6    The slices' registers arrive 66 to    serious   Each slice is fed so that its         run a04: within 26 ps
      83 ps before the top's (f03): the               registers' mean arrival (written per  of the top's mean;
      top balances each slice pin against             corner beside its views) meets the    flat hold equals the
      the view's longest clock path.                  top's mean.                           top's
                                                                                            trial a12: flat timing
                                                                                            passes (t09 record)
                                                                                            run a15: flat timing
                                                                                            passes, slices within
                                                                                            24 ps of the top's mean
F7    Documents and records name            minor     They say what was built instead.      43fd1af
      milestones.
====  ====================================  ========  ====================================  ========================
