.. ============================================================================
.. x23-slice-abstract.rst : slice Liberty views against flat timing
.. ============================================================================

==============================================
x23 Slice timing model against flat timing
==============================================

1. Runs
=======

The slice's Liberty views are written by ``write_timing_model`` in
``flow/mdc_slice/write_views.tcl``, one corner a session, and the top's
synthesis, layout and sign-off time the four slices through them. A trial
had found that a timing update before ``write_timing_model`` moved the
model's arcs by 28 ps, so the register latency was written after the model,
and which of the two models was the truer had been left open. These runs
settle it on run a15's levels (commit 0cca701). Each session ran on one
thread.

=====  ===============================  ============================================================
Run    Commit                           What ran
=====  ===============================  ============================================================
x21    cdb6f19                          ``write_views.tcl`` as committed, on a15's ``6_final.odb``
                                        and ``6_final.spef``, one session for each of SS, TT and
                                        FF (18 s each). The three views equal a15's byte for byte.
x22    cdb6f19, order changed           the same, with the register latency written before the
                                        model, as in the trial. ``sta::find_timing
                                        -full_update`` in its place gave the same file at SS.
x23    b78a55b                          ``make slice-abstract`` with x21's views, then ``make
                                        slice-abstract-fault`` (about 4 min a corner, 2.5 min
                                        the fault cases)
x24    b78a55b                          ``tests/abstract/run_abstract.sh`` with x22's views
                                        (``ABSTRACT_MODEL``) on x23's flat pin lists
                                        (``ABSTRACT_FLAT_PORTS``), each corner
x25    2347305                          ``write_views.tcl`` with the fix, each corner, as committed,
                                        with ``sta::find_timing -full_update`` before the model and
                                        with the register latency written before it; the fix's
                                        fault case; ``make_slice_abstract.tcl`` on a15's
                                        ``4_cts.odb`` at SS before and after its fix, and on its
                                        ``3_place.odb`` at FF after it
x26    cdb6f19, scratch scripts         diagnostics: the slice alone timed at its output port, x22's
                                        order with the SDC's output load removed first, and path
                                        reports in the flat and model sessions at SS
=====  ===============================  ============================================================

2. Method
=========

``make slice-abstract`` compares, for every slice pin of the four
placements, the quantity that a view's arc stands for with the same
quantity timed flat. Each corner loads both levels flat in the flat timing
session (``tests/flat_timing/session.tcl``: the routed netlists, sign-off's
extraction of both levels, 5% derates and the SRAMs' 10%), and then the top
alone with the slice's view of that corner in place of the four slices.
Scan enable and test mode are left free on both sides, as in the views'
constraints, and CRPR is off on both sides. The quantities are these.

============================  ===============================================================
Quantity                      Definition, against the slice's clk pin
============================  ===============================================================
setup, inputs                 data delay from the pin plus setup less the capture clock's
                              latency, the largest over the registers that the pin reaches
hold, inputs                  capture clock latency plus hold less the data delay, the
                              largest over the same registers
clock to output, late         clock latency plus register and output path to the pin
clock to output, early        the same on the early side
============================  ===============================================================

With the view in place, these are the view's arcs as the top times them:
the check arcs as written and the clock-to-output arcs at the load the top
puts on each pin, with the top's 5% derate. The flat netlist has no timing
point at a slice pin, so a pin's flat arrival is that of the top-side pin
(the driver of an input, a load of an output) with the top-side wire that
the model session times up to the model pin. A group fails when the two
part by more than 30 ps anywhere in it.

3. The Two Models
=================

The two orders give the same setup and hold arcs at every corner. Only the
clock-to-output arcs move, by the following amounts at the 10 fF point of
their tables (x22 less x21, over 640 arcs).

=======  ====================
Corner   x22 less x21 (ps)
=======  ====================
SS       +16.1 to +33.6
TT       +11.4 to +26.5
FF       +8.6 to +24.8
=======  ====================

The cause is the SDC's ``set_load 10 [all_outputs]``. Timed alone, the
slice's ``empty`` arrives at its port at 466.3 ps at SS with that load and
the 5% derate, which is 1.05 times 444.1 ps, and x22's arc for ``empty`` at
the pin's own load is 444.1 ps (x26). ``write_timing_model`` sets the port
loads and derates aside while it works, but it takes the clock-to-output
arcs from the arrivals that the session last timed at the output ports.
Without an earlier update those are its own, without the load. After one
they still hold the SDC's load, and the table then adds the load that the
top puts on the pin a second time. With the load removed before the update,
x22's order writes x21's view byte for byte (x26).

4. Results
==========

The table gives the largest difference, view less flat, of each group at
each corner, in ps. For a setup requirement a negative figure means that
the view is optimistic; for a late clock to output a negative figure is
optimistic for setup at the top, and for an early one a positive figure is
optimistic for hold at the top. The input groups have the same arcs in both
views.

============================  ======================  ======  ======  ======  ======  ======  ======
Group                         Quantity                SS x21  SS x22  TT x21  TT x22  FF x21  FF x22
============================  ======================  ======  ======  ======  ======  ======  ======
lkp_* inputs                  setup                   -102.2  -102.2  -82.3   -82.3   -67.7   -67.7
lkp_* inputs                  hold                    +54.0   +54.0   +47.4   +47.4   +39.6   +39.6
lkp_crd                       clock to output, late   -6.7    +24.1   -5.0    +15.6   -4.1    +11.0
lkp_crd                       clock to output, early  +14.0   +40.3   +9.3    +26.8   +6.4    +19.1
res_*, inst_*, open_ok        clock to output, late   -21.9   +29.6   -24.3   +25.9   -25.8   +24.0
res_*, inst_*, open_ok        clock to output, early  +16.2   +43.4   +10.8   +35.0   -14.6   +30.1
fwb_*, wb_* outputs           clock to output, late   -12.0   +27.9   -12.2   +22.4   -13.3   +20.6
fwb_*, wb_* outputs           clock to output, early  +18.6   +43.4   +12.8   +31.9   +9.4    +27.3
fwb_pop, wb_pull              setup                   -63.7   -63.7   -47.4   -47.4   -35.2   -35.2
fwb_pop, wb_pull              hold                    +18.8   +18.8   +14.6   +14.6   -9.9    -9.9
fill_* inputs                 setup                   -85.7   -85.7   -55.8   -55.8   -39.6   -39.6
fill_* inputs                 hold                    +40.7   +40.7   +23.8   +23.8   +14.4   +14.4
flush_start                   setup                   -37.5   -37.5   -25.7   -25.7   -19.4   -19.4
flush_start                   hold                    -19.6   -19.6   -14.3   -14.3   -11.5   -11.5
flush_done, empty, idle       clock to output, late   -9.2    +26.6   -10.8   +19.4   -12.0   +16.1
flush_done, empty, idle       clock to output, early  +12.2   +38.9   +7.5    +27.4   +5.7    +21.8
rst_n                         setup                   -35.4   -35.4   -24.0   -24.0   -17.6   -17.6
rst_n                         hold                    -11.9   -11.9   -9.3    -9.3    -7.9    -7.9
scan_en, test_mode, scan_in   setup                   -44.9   -44.9   -28.9   -28.9   -20.3   -20.3
scan_en, test_mode, scan_in   hold                    -22.7   -22.7   -15.6   -15.6   -11.9   -11.9
scan_out                      clock to output, late   -17.0   +25.5   -19.3   +19.5   -20.6   +16.8
scan_out                      clock to output, early  +13.8   +38.9   +9.7    +29.5   -11.3   +25.0
============================  ======================  ======  ======  ======  ======  ======  ======

x21, the view that the flow writes now, is the truer. Its clock-to-output
arcs stay within 25.8 ps of flat timing in every group at every corner and
fall on both sides of it. x22's largest differences are all late, in every output
group at every corner: +11.0 to +29.6 ps on the late side and +19.1 to
+43.4 ps on the early side, which is the load counted twice. Lines of x23's summary at
SS:

.. code-block:: text

   group            quantity                     flat    model    diff  worst at
   lookup inputs    setup                        30.9    -71.3  -102.2  u_slice2/lkp_retry rise  OVER
   result outputs   clock to output, late       469.5    447.6   -21.9  u_slice1/res_entry[0] fall
   result outputs   clock to output, early      397.5    413.7   +16.2  u_slice0/res_code[1] rise

5. Fix
======

The flow keeps x21's view. Commit 2347305 removes the output load from the
views' constraints as it already removed the driving cell, so that the
arcs no longer depend on what the session timed before the model. The
views then equal x21's byte for byte at all three corners, with and
without a full timing update before ``write_timing_model`` and with the
register latency written before or after it (x25), so the views of a15
and its hand-off stand. The writer stops when the SDC holds
other than one ``set_load``; on an SDC without one it stopped with
``[ERROR FLW-0977] expected one set_load in ..., found 0`` (x25).
``flow/mdc_top/make_slice_abstract.tcl``, the stand-in from the slice's
placement, wrote the register latency before the model and so had x22's
fault. It now drops the 322 per-port ``set_load`` lines of the stage's SDC,
which moved its clock-to-output arcs by -16.0 to -46.9 ps at the 10 fF
point at SS on a15's ``4_cts.odb`` and left its check arcs and register
latency as they were (x25).

6. The Check and Its Faults
===========================

``make slice-abstract`` (``tests/abstract.mk``) fails at all three corners
in x23, on the check arcs of the inputs (section 7), and it stays in as a
listed miss. Every clock-to-output group is within the 30 ps. In
``make slice-abstract-fault`` the slow view with every clock-to-output
arc 28 ps later fails on those arcs with exit 1 (lkp_crd early +40.6 ps,
result outputs early +42.8 ps), and a flat pin list cut to 1,000 lines
stops with exit 2 and ``ERROR the two sessions list different slice pins``.
Note that the late side of the raised view stays within 30 ps (+23.8 to
+27.7 ps), so the tolerance catches a shift of that size on the early side
only.

7. What Failed or Was Not Compared
==================================

* The input check arcs of both views are optimistic for setup, by up to
  102.2 ps on the lookup inputs at SS, 85.7 ps on the fill inputs and
  63.7 ps on ``fwb_pop`` and ``wb_pull``. They are scalars, taken at an
  ideal transition on the input pin, while on the routed top many slice
  inputs see slow ones. The net of ``u_slice2/lkp_retry`` also feeds
  ``u_slice0``: its driving inverter's output transition is 159 ps, 72.5 ps
  of top wire follow it, and the hold buffer behind the pin takes 232.6 ps
  flat (x26). The hold arcs understate the flat hold
  requirement of the scan, ``flush_start`` and ``rst_n`` inputs by up to
  22.7 ps at SS and 11.9 ps at FF, and that of ``fwb_pop`` and ``wb_pull``
  by 9.9 ps at FF. Flat timing times these paths in
  sign-off; the top's own sign-off through the views does not. Views
  written with the top's input transitions were not tried.
* The clock-to-output arcs are one table each, so the top's early side is
  the late arc with its 0.95 derate. The views' early figures are up to
  18.6 ps later than flat (x21), optimistic for hold at the top.
* Only the functional SDC was compared, with scan enable and test mode
  free on both sides, as the views are written. The shift mode's own
  constraints and the ``fwb_buf`` outputs, which the top holds at 0 and
  the views give no arc, were not compared. The clock tree path arcs of
  the views were not compared.
* The flat pin arrival rests on the model session's top-side wire, which
  is timed with the view's pin capacitance in place of the slice's net.
* Only a15's levels were compared. ``make_slice_abstract.tcl`` was run at
  SS only, and its views were not compared with flat timing.
