.. ============================================================================
.. s05-slice-route.rst : slice from the tree with clustered sinks
.. ============================================================================

=====================================================
s05 mdc_slice from the tree on the derived outline
=====================================================

1. Run
======

Run s05 took the placement of run s04 (``build/mdc_slice_s05``, stages up
to ``3_place`` copied) through the tree, routing and GDS on 6 threads with
the flow of commit fa12b9a: sink clusters of at most 40 um and the route
ECO at the end of the detailed-route session. The ECO returned at once
there, since from commit 119740a it runs only as the fill stage's hook, and
in the fill stage it found no setup, hold, slew or capacitance miss on the
extracted wires, rerouted 10 nets and stopped the router (section 3). Fill,
the final report and the GDS were then run again without it at commit
144582c, with the final hook that gives short wire tails their extension
(none needed). Views were written one corner a session.

Sign-off: ``signoff run signoff/mdc_slice.toml -j 4 --record``. Its lines
are in ``runs/excerpts/s05_signoff_slice.txt``.

2. Results
==========

26 checks pass; clocks fails. The figures are sign-off's.

==========================================  ==============================
Figure                                      s05
==========================================  ==============================
setup WNS, SS / TT / FF                     +44.1 / +187.1 / +234.0 ps
hold WNS, SS / TT / FF                      +35.9 / +17.4 / +6.7 ps
slew, capacitance                           pass
clock latency, skew (SS)                    263.2 ps, 51.0 ps
port skew                                   35.5 ps
clock slew at TT                            115.6 ps, 41 of 3,223 pins over 60 ps
IR drop                                     0.81% (5.7 mV)
DRC                                         0 markers (13,903 in stock rules)
LVS, routing                                pass
placed cells, utilization                   22,147, 52.05%
power (TT, workload)                        49.6 mW
mutants                                     30 of 30, 20 of 20 in control
==========================================  ==============================

The hold slack at FF fell from +12.2 ps (s03) to +6.7 ps, inside the 4 to
6 ps that flat timing can take from a block (flat timing f02 reads +12.1 ps
inside the slices).

3. Open
=======

The 40 um sink clusters did not reach the writeback's gated clock
(``u_writeback.buffer_clock``): one of its leaves drives 30 registers over
138 um, and 41 clock pins exceed 60 ps of slew at TT (five in s04). The
registers of that leaf sit along the data macros that they feed, so the
gated tree needs a buffer per group, or the registers a placement region.

The fill stage's router stop is described in ``runs/t04-top-outline.rst``,
section 4.
