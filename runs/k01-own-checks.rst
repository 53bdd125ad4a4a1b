.. ============================================================================
.. k01-own-checks.rst : the project's own checks on the routed levels
.. ============================================================================

==========================================
k01 Own checks on the routed levels
==========================================

1. Run
======

The project's own checks ran on the routed slice of run s03 and the routed
top of run t03 (commit 19b6b5d), each against its fault case. Each script
exits 0 on a pass, 1 on a miss and 2 when it cannot run.

2. Results
==========

The table lists each check, the command and its result.

=========================  ==============================  =================================================
Check                      Command                         Result
=========================  ==============================  =================================================
scan shift, slice          ``make scan-shift-slice``       pass, 4 chains, 3,223 flip-flops, 50 s
scan shift, top            ``make scan-shift-top``         cannot run: timed out after 3,600 s (the
                                                           globally routed top passed in 2,960 s)
scan shift faults          ``make scan-shift-fault``       3 damaged netlists miss as expected (before
                                                           routing ended, on the routed slice)
four-state, RTL            ``make four-state-rtl``         pass, 3 s (also in CI)
four-state, netlists       ``make four-state-netlist``     pass on both routed netlists
four-state fault           ``make four-state-fault``       misses as expected (also in CI)
slice utilization          ``make targets-slice``          miss, 54.33% against 52 +/- 2%
slice SLVT share           ``make targets-slice``          13.2% of 21,775 cells
outline                    ``make targets-top``            432 x 240 um, 1.800
channels                   ``make targets-top``            11.976 um, both rows
sensor centre and halo     ``make targets-top``            0.00 um, halo free of instances
sensor routing and supply  ``make targets-top``            no shape below M7 over it, both supply pins fed
                                                           from M9 through via arrays, no riser
SLVT share, whole design   ``make targets-top``            7.8% of 147,426 cells, top 0%
clock-pin slew             ``make targets-clock-slew``     not applicable, no SDC sets a clock-path limit
sensor IR                  ``make targets-sensor-ir``      pass, VDD 0.16% and VSS 0.61% of 0.7 V
target faults              ``make -k targets-faults``      12 of 12 miss as expected (on the top after its
                                                           tree and the routed slice)
flat timing                ``make flat-timing``            miss, run f01
flat timing fault          ``make flat-timing-fault``      exit 2 on each bad input
=========================  ==============================  =================================================

The target lines are in ``runs/excerpts/k01_targets.txt``.

3. Not checked
==============

The scan simulation is zero-delay apart from 20 ps on each flip-flop, so it
shows connectivity, order, inversion, the scan enable and the clock gates'
test enable, not shift timing. The four-state run covers one reset sequence
with idle inputs. The sensor's drop is read at the node that sign-off's IR
analysis gives each pin, not along the M8 bars.
