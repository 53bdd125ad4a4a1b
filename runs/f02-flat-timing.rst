.. ============================================================================
.. f02-flat-timing.rst : flat timing of runs t04 and s05
.. ============================================================================

==========================================
f02 Flat timing across both levels
==========================================

1. Run
======

``make flat-timing FLAT_OUT=build/flat_t04`` ran ``tests/flat_timing/run_flat.sh``
on the routed top of run t04 and the slice of run s05, with sign-off's
extractions of both (the top's from its t04 sign-off run, the slice's once
per instance). Every loaded net was annotated and check_setup was clean. A
session took about 2 minutes in functional mode and 5 in shift mode. The
summaries are in ``runs/excerpts/f02_flat_summary.txt``.

2. Results
==========

The table gives the worst slack over both levels. Each session exits 1, so
the check stands open in ``signoff/pending``.

=========  =====  ==============  ==============  ==========================
Corner     Mode   Setup WNS (ps)  Hold WNS (ps)   Failing (setup / hold)
=========  =====  ==============  ==============  ==========================
SS         func   -113.6          -55.5           34 / 66
SS         shift  +7,078.0        -67.8           0 / 123
FF         func   +211.9          -86.0           0 / 1,133
FF         shift  +7,465.8        -86.0           0 / 1,813
=========  =====  ==============  ==============  ==========================

3. Cause
========

The register clock arrivals at SS are 561.7 ps for the top's registers and
486.3 to 505.9 ps for the slices' (f01: 442.9 to 560 ps). The top's feeds
were built for the 298 ps insertion of the slice of run s04, and the slice
of run s05 has 271 ps. The worst setup path is the top's own (the east
queue's empty flag into the response registers), and the worst hold paths
are the top's, inside the outstanding table, whose gates share one clock
net (``runs/t04-top-outline.rst``, section 4). Inside the slices hold is
+12.1 ps at FF and setup at least +29.6 ps at SS, except in ``u_slice0``,
where inputs from the top reach the early clock at -66.0 ps.
