.. ============================================================================
.. s03-slice-route.rst : slice clock tree, routing and views
.. ============================================================================

=====================================================
s03 mdc_slice from placement to GDS
=====================================================

1. Run
======

The slice was taken from floorplan to GDS on 6 threads, on the RTL of
commit a2993bf and the flow of this record's commit (``make slice-place``,
``slice-cts``, ``slice-route``, ``slice-final``). Every stage times the slow
and the fast corner. The repairs keep 20 ps of setup, 20% of slew and 10 ps
of hold up to the tree, and 40 ps, 50% and 15 ps at global route. Figures
marked sign-off are from ``signoff run signoff/mdc_slice.toml -j 6``.
On the shared machine the stages took: floorplan 1:28, placement 2:57,
tree 0:59, global route 7:30, detailed route 24:36, fill and final report
1:57, views 1:10, about 40 minutes in all.

2. Cause and fix
================

2.1 Hold buffers on the macro write data
----------------------------------------

The trial tree of run s02 hung each macro clock pin on a register leaf that
launches into it. The leaf and its wire to the pin clocked the macro up to
60 ps after its write-data flops, so each of the 696 macro inputs needed its
50 ps of hold, plus that lag, in buffers (about 3,800 of 4,240). The macros
are now clocked early. One driver taps the register tree four levels above
the leaves (net ``clk_regs``), and a buffer stands at each macro clock pin.
At the fast corner the macros are clocked 20 to 40 ps before the mean
register, and their write paths keep 55 ps or more of setup slack at the
slow corner (tree stage, estimated parasitics).

The variants below were built on the placement of commit a2993bf. Hold
cells are those that the tree stage added, and the spread is that of all
3,223 register clock pins about their mean (estimated parasitics).

=========================================  ==========  ===========  =================
Tree and macro clocks                      Hold cells  Setup (ps)   Spread FF, SS (ps)
=========================================  ==========  ===========  =================
s02 trial: BUFx24, leaf that launches      4,240       n/a          90 (FF)
BUFx12, macro buffer one level up          536         +0.8         lookup column +41
same, tree without obstructions            1,357       +2.0         -19/+12, -35/+15
macro buffers three levels up, on trunk    492         +1.1         -23/+22, -34/+32
four levels up, through one driver         559         +8.3         -19/+12, -34/+14
=========================================  ==========  ===========  =================

Hung straight on ``clknet_0_clk_regs``, the eight long macro wires loaded
that trunk and delayed its registers by 45 ps at the slow corner. The
driver keeps them off it. On the final floorplan the tree stage added 650
HB cells and global route 474 BUFx2.

2.2 Skew of the west column
---------------------------

With the macros as obstructions, the tree builder put the branch buffers of
the lookup column at the east edge of data macros 0 and 1, about 40 um from
their leaves. The lookup flops, which take most input ports, were clocked
about 40 ps after the mean at the fast corner, so their input hold took
chains of delay cells. Moving those branch buffers to their loads gained
7 ps only. Built with ``-no_obstruction_aware`` and legalised afterwards,
the tree keeps every register within 30 ps of the mean at the tree stage.

2.3 Delay cells for hold
------------------------

The platform bars every ``*xp*`` cell, the HB delay cells among them. The
tree stage frees them for its hold repair only, after setup repair. The
global-route stage applies the platform's list again and repairs hold with
BUFx2.

2.4 Tag macros and supply drop
------------------------------

The four tag macros were abutted. The lowest pin of each (``rd_out[0]``, on
M4) lies 48 nm above its edge, and the M4 obstruction of the macro below
needs 72 nm, so detailed routing kept one spacing marker at each seam. The
stack now leaves one M4 pitch between macros.

The first sign-off run read a drop of 1.34% (9.4 mV) at tag macro 1, against
0.67% anywhere else. The core grid crossed each 14.6 um tag macro with three
M5 straps, and sign-off feeds a macro's current in at its centre. The tag
macros now have a grid of their own with M5 straps at 1.35 um, which doubled
the M4-M5 vias under the stack (192 to 414 on VDD).

2.5 Margins at global route
---------------------------

Detailed routing adds coupling that the global-route estimates lack. With the
tree stage's margins at global route too, sign-off found setup 3 ps short on
the scan enable tree (21 endpoints, 28 ps in all) and 61 pins over the 320 ps
slew limit at the slow corner, the worst at 420 ps on a BUFx5 that drives 30
gates. Fast-corner hold kept 5 ps. The global-route stage now keeps the
larger margins (``route_margins.tcl``).

3. Figures
==========

The table compares the placement of run s02 with the routed slice. Slack is
sign-off's, on its own extraction, with 5% derates, 30 ps of setup and 8 ps
of hold uncertainty.

===============================  ==============  ==================
Figure                           s02 (placed)    s03 (routed)
===============================  ==============  ==================
Standard cells (no fill, taps)   19,336          21,775
Flip-flops                       3,223           3,223
Hold cells                       n/a             650 HB + 474 BUFx2
Clock tree cells                 n/a             361 + 240 dummy loads
Utilization                      52.1%           54.3%
Setup WNS / TNS, SS              +63.0 ps / 0    -4.2 ps / -31 ps
Setup WNS, FF                    n/a             +101.4 ps
Hold WNS, SS / FF                n/a             +30.2 / +12.2 ps
Clock latency / skew, SS         ideal           270 / 62 ps
Router markers / DRC             n/a             0 / 0
Supply drop                      n/a             0.81% (1.37% first run)
===============================  ==============  ==================

Twelve endpoints miss setup at the slow corner, all on the scan enable tree
(``scan_en`` to SE pins of ``u_writeback.buffer_data``)::

    fail setup/func/SS: -0.004243 ns (at least 0), scan_en to
      u_writeback.buffer_data[494]$_DFF_P_/SE; 12 of 10375 endpoints miss,
      by 0.03092 ns in all

The global-route repair left that path at +26.7 ps, and its cells are
already SLVT. It enters at the fill column's pins, climbs to a repair buffer
at the top edge and crosses data macros 2 and 3 to the result column, so
its delay is wire. The picture ``s03-slice-routed.png`` shows it in red
(macros blue, flip-flops orange, logic green, clock cells dark blue, fill
and taps grey, pins red along the south edge). One net is also over the
slew limit at the slow corner only (AO21x1 ``_19479_`` into
``u_writeback.wb_data[24]``, 449 ps against 320 ps).

The routed views were written one corner a session from the extracted
database, without ``set_driving_cell``. Clock to ``lkp_crd`` at 1.44 fF is
402 ps in the slow view, 288 ps in the typical and 224 ps in the fast one,
so the fast view carries the fast clock-to-output.

4. Not checked
==============

The setup miss and the slew pin above are open. Flat timing with the top
and a scan flush on the final netlist were not run here. The early views came from the tree
of an earlier floorplan and are replaced by the routed ones.
