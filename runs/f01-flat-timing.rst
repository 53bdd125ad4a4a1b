.. ============================================================================
.. f01-flat-timing.rst : flat timing of both routed levels
.. ============================================================================

==========================================
f01 Flat timing across both levels
==========================================

1. Run
======

``make flat-timing`` ran ``tests/flat_timing/run_flat.sh`` on the routed top
of run t03 (commit 19b6b5d, RTL c16eb53) and the routed slice of run s03.
Each mode and corner is one OpenSTA session with the top's netlist, the
slice's netlist under all four instances, the top's SPEF from the flow's
extraction (``6_final.spef``), the slice's SPEF from sign-off's extraction
once per instance (``read_spef -path u_sliceN``) and the top's SDC of the
mode, with clocks propagated. Every loaded net was annotated and
check_setup was clean. A session took about 140 s (func) and 280 s (shift)
at 2.3 GB.

2. Results
==========

The table gives the worst slack over both levels. Each session exits 1, so
the check stands open in ``signoff/pending``.

=========  =====  ==============  ==============  ==========================
Corner     Mode   Setup WNS (ps)  Hold WNS (ps)   Failing (setup / hold)
=========  =====  ==============  ==============  ==========================
SS         func   -112.0          -42.4           72 / 103
SS         shift  +6,886.6        -65.3           0 / 99
FF         func   +183.6          -58.0           0 / 1,562
=========  =====  ==============  ==============  ==========================

The FF shift session had not finished when this record was written.

3. Cause
========

The register clock arrivals by level show the cause. At SS the top's
registers have a mean arrival of 577.1 ps, ``u_slice1`` and ``u_slice2``
560 and 557 ps, but ``u_slice3`` 503.0 ps and ``u_slice0`` 442.9 ps. The
top's clock join (``flow/mdc_top/clock_join.tcl``) taps each slice at the
top's mean arrival less the insertion delay of the slice's Liberty view,
and ``u_slice0`` landed 134 ps early. The worst setup path starts at the
top and ends in ``u_slice0`` (``scan_in[0]`` into the lookup column, which
the functional mode leaves timed through the scan flip-flops' SI pins), and
the worst hold paths end in the top's registers fed by the early slices.
Hold inside each slice is unchanged from the slice alone (+12.2 ps at FF).

The FF hold figure also holds a modelling difference. Flat, the SDC's
mean-arrival helper takes its reference register from all 27,725
registers, whose mean is 548.4 ps at SS against 577.1 ps for the top's own,
so the ports' budgets start about 30 ps earlier than in the top's sign-off.
The worst FF hold path (``west_wdata_valid`` into ``u_west_in``) is of
that kind.

4. Next
=======

Each slice's clock buffer moves to the net that brings its registers to the
top's mean, measured on the routed slice rather than from its view, and the
routed-hold ECO runs after it. Excerpts of the summaries are in
``runs/excerpts/f01_*``.
