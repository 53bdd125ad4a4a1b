.. ============================================================================
.. s01-slice-synth-line-buffers.rst : first slice synthesis, LINE_BUFFERS choice
.. ============================================================================

=======================================================
s01 First synthesis of mdc_slice and LINE_BUFFERS
=======================================================

1. Run
======

The slice RTL of commit ef3498d was synthesized three times with the flow's
own settings (``flow/mdc_slice/config.mk``: slang front end, ``-noabc``,
empty adder map, LVT, RVT and SLVT, slow corner), once for each accepted
value of ``LINE_BUFFERS``. The parameter was set through
``VERILOG_TOP_PARAMS`` on the make command line, and each run had its own
work folder.

2. Result
=========

The counts below are the flow's ``synth_stat.txt``. Cells include buffers and
inverters and the eight macros. The area includes the macros (5,969 um2).

=============  ======  ===========  ===========  ===============
LINE_BUFFERS   Cells   Flip-flops   Clock gates  Area (um2)
=============  ======  ===========  ===========  ===============
1              19,184  3,208        5            8,240
2              24,332  4,293        8            8,901
3              26,252  5,386        11           9,319
=============  ======  ===========  ===========  ===============

The register breakdown at ``LINE_BUFFERS`` = 2 was writeback 1,363, fill
1,339, state 715, input 298, update 268, pending 152, lookup 78, fill and
writeback queue 55, flush 18 and slice top 7. Each line buffer pair adds
about 1,090 flip-flops, most of it the 512-bit fill buffer and the 512-bit
writeback buffer.

3. Decision
===========

The value nearest 20,000 cells a slice is 1, so ``LINE_BUFFERS`` defaults
to 1. Every slice then keeps one fill open. The pending-line table keeps
four lines, so a slice still parks requests for four lines while one fill
is open, and a miss with the fill buffer busy answers RETRY. The review's
case R5 is therefore the normal configuration, and its bench case runs at
the default.

Excerpts are in ``excerpts/slice_synth_lb1.txt``, ``lb2`` and ``lb3``.
