.. ============================================================================
.. m21-capture-mutants.rst : scan capture run for two top mutants
.. ============================================================================

==============================================
m21 Scan capture run for two top mutants
==============================================

1. Cause
========

The mutant check of ``mdc_top`` in run a15 caught 28 of 30 mutants. Its
report named the two survivors as follows.

.. code-block:: text

   8,all,survived,,"rtl/mdc_slice_fill.sv:121: 'beat_valid && beat_buf == 2'(f)'
     stuck at 1, in the logic of u_slice2.u_fill.g_buffer[0].g_beat[1].u_gate.enable"
   23,all,survived,,rtl/mdc_clock_gate.sv:12: u_backend.u_release.g_queue[0].g_entry[0]
     .u_gate.test_mode stuck at 0 at pin SE of u_backend.u_ort.g_entry[56].u_gate.u_icg

The proofs that would have set them aside as harmless did not finish.
Neither shows in functional traffic. With one fill buffer per slice, the
slice's fill register (``beat_data``) changes only on the slice's own fill
beats, and no other fill beat reaches the slice between a line's beat 1 and
its install, so mutant 8's extra loads write beat 1 again. Mutant 23 acts
only while ``test_mode`` is 1, and the bench raised it only inside a reset.

An assertion on the gate enable was not possible. The mutant check
simulates the design as Yosys's flattened netlist, and the bench may not
reach inside ``dut``, so the test had to act at the ports.

2. Fix
======

Commit ebc5a4a adds the bench run ``capture``. It applies one capture
cycle (``test_mode`` 1, ``scan_en`` 0) in mid-traffic: ``test_mode`` rises
and falls while ``clk`` is low, so exactly one edge passes every clock
gate. The Design Specification, section 8, now gives what the two groups
load in such a cycle. The run has two cases.

* 127 host writes and then one read hold all 128 outstanding-table
  entries. The capture falls in the cycle in which the read's header is on
  ``east_req``, so every entry takes the read's record. The 127 write
  completions then no longer fit their entries and are dropped, and
  ``BAD_RSP`` must read 127 with no completion at the host. A reset then
  frees the entries.
* In each slice a fill and a host read return back to back, and the
  capture falls in cycle F+5, in which beat 1 is written into the fill
  buffer (Design Specification, section 4.4). Both beats load from the
  fill register, so the line is installed with beat 1 in both halves, and
  16 reads over the line check both halves.

The run takes 1,614 cycles (0.09 s in run m21's bench check). The design
was not changed.

3. Results
==========

Run m21 is ``signoff run signoff/mdc_top.toml --only bench,mutants -j 2``
at ebc5a4a, with an empty ``build/``. It drew the same mutants as a15 (the
mutated netlist is identical), and only the two survivors changed verdict.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 1895 s
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The mutants' failing runs name the cause.

.. code-block:: text

   8:  ERROR cycle 1370: west response tag 0xf088 request 0x00000000000640ebb23c220c
       accepted at cycle 1314: opcode 0 MetaValue 0 status 0, expected 0 2 0
   23: ERROR cycle 1018: after the capture 1 of 127 write completions reached the
       host and BAD_RSP is 126, expected none and 127

The table compares the two runs.

==========================  ====================  ====================
Item                        a15, 0cca701          m21, ebc5a4a
==========================  ====================  ====================
bench runs                  11, pass              12, pass
mutants, all modules        28 of 30              30 of 30
mutants, control logic      20 of 20              20 of 20
survivors                   8, 23                 none
==========================  ====================  ====================

Mutants 0, 13 and 102 are now caught first by ``capture`` rather than by
``credits`` and ``workload``. Every other mutant has the verdict and
catching run of a15.

Run m22 is ``signoff run signoff/mdc_top.toml --only bench,coverage -j 2``
at ebc5a4a. Coverage is unchanged from a15: 99.9% of lines (1,634 of
1,636) and 98.8% of branches (678 of 686), with the same lines uncovered.

4. Capture moment and netlists
==============================

Trial m20 swept the capture moment on a draft of the fill case with slice 2
alone, built on a15's mutated netlist outside the check (Verilator at
-O0), and counted bench errors.

==================================  ========  ======  ======  ======  ======  ======  ======
Capture, cycles after beat 0        2         3       4       5       6       7       8
==================================  ========  ======  ======  ======  ======  ======  ======
clean design                        14        7       6       0       0       0       0
mutant 8                            14        7       6       8       5       0       0
==================================  ========  ======  ======  ======  ======  ======  ======

Before F+5 the capture falls ahead of beat 1's write, and the clean
design fails the bench's expectation. From F+7 no beat 1 of any response
passes the slice pins between the capture and the install, so mutant 8 is
no longer seen. The run uses F+5, the cycle that the specification's fill
table gives for beat 1.

Run m23 built the bench of 173b073 on a15's synthesized and final
netlists (the gate-level sources of a15's gatesim check, outside the
check) and ran ``capture`` from three random starts and from all ones:
all eight runs pass. Run m24 is ``--only design`` at 173b073: 14 of 14
items pass.

5. Run times and what was not run
=================================

m21 took 31 min 36 s (bench 700 s, mutants 1,895 s) and m22 21 min 43 s
(bench 1,298 s, coverage 1,302 s), each on 2 cores of a machine with a
load of about 17. The new run adds about 0.1 s to each pass of the bench.

The sign-off's gatesim check, the lock check and a whole CI pass were not
run. The capture run covers the gates of the outstanding table and of the
fill buffers. A test pin tied low at another gate (writeback buffers,
transport stages, queues) is not covered by the bench.
