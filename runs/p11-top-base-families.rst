.. ============================================================================
.. p11-top-base-families.rst : setup families of the top's routed base
.. ============================================================================

==================================================
p11 to p21 setup families of the top's routed base
==================================================

1. Runs
=======

The top's routed base of run a15 (``5_route.odb`` before the ECO stage)
misses setup at SS by 120.9 ps on 133 endpoints (TNS -4,089.7 ps), and the
ECO needs four rounds to close it. Probes p11 to p21 read where that time
goes. Each is an OpenROAD session of its own on one thread, with the
libraries, corners, SDC and parasitics loaded as ``flow/mdc_top/eco.tcl``
loads them, from a scratch script outside the repository. None of them
writes into a15's build, and none of the flow's stages ran in a build of
the flow.

=====  =================================  ==========================================  ==============
Probe  Database (a15)                     Parasitics                                  Setup SS
=====  =================================  ==========================================  ==============
p11    ``5_route.odb``                    ECO's extraction (``6_0_eco_routed.spef``)  -120.9 (133)
p12    ``4_cts.odb``                      placement estimate, as the tree stage       -14.6 (14)
p14    ``5_1_grt.odb``, routed again      global route                                -70.9 (148)
p15    ``5_route.odb``                    estimate, then extraction, per net          n/a
p16b   ``4_cts.odb``, routed again        global route, hook of commit 13b3853        -87.3 to -9.9
p17    ``5_route.odb``                    extraction, one cell replaced               n/a
p18    ``5_route.odb``                    extraction, hold at FF of four endpoints    n/a
p21    ``5_route.odb``                    ECO round 1 to legalization, scratch copy   +13.7
=====  =================================  ==========================================  ==============

p11 gives the ECO's own figure for the base (-120.9 ps). p12 reads the
tree stage's legalized database, the last one on which the flow repairs
setup. A probe of ``5_1_grt.odb`` with its stored guides (p13) could not
estimate from them (GRT-0008) and is not used; p14 routes the database
globally again in its session. p21 ran the ECO's repair step with the
changes of commit 11ba968 in a scratch copy of ``eco.tcl`` that stops
after its measure on legal places, as diagnostics p01 to p03 did.

2. Families
===========

The 133 failing endpoints fall into 18 groups by start and end register.
The table lists each group with its worst endpoint on the routed base
(p11), the worst slack of the same endpoints on the tree stage's estimate
(p12) and on global-route parasitics (p14), and the cause read from its
worst path.

==  ============================================  =====  ======  ======  ======  ==============================================
#   Family (start to end)                         Ends   Routed  Tree    Global  Cause on the worst path
                                                         (ps)    (ps)    route
==  ============================================  =====  ======  ======  ======  ==============================================
1   hazard line to dispatch decode gate enable    1      -120.9  +65.0   -37.7   logic split across the register files, enable
                                                                                 net 80.6 um routed for 25 um; gate clock 408 ps
2   ``header_index`` to ``e2_payload``            8      -91.2   +2.0    -70.9   index at the table's east end, E2 at its west
                                                                                 end; 11 buffers, 486 ps
3   ``merge_select`` to ``west_beat_inverted``    12     -81.7   +2.8    -62.6   18 buffers, 786 ps over 300 um; no common clock
4   ``rdq_ready`` to ``dispatch.rdq_tag``         13     -67.6   +2.2    -65.8   216 um west through 19 buffers, 770 ps
5   ``result_code`` to ``east_req_hdr``           10     -63.2   +14.5   -64.6   hold cell of 120 ps; no common clock
6   ``beat_head`` to ``e3_inverted``              36     -59.6   +7.3    -47.8   select fanout over 14 buffers, 671 ps; no
                                                                                 common clock
7   ``order_slice`` to ``operand``                18     -56.2   +2.2    -58.5   15 buffers out to x 165 um and back to 329 um
8   ``west_req_hdr`` to dispatch head             3      -54.5   -11.6   -40.5   hold cells of 152 and 154 ps at SS
9   ``waited`` to ``header_queue``                22     -43.7   +21.1   -66.7   145 um east, 9 buffers
10  ``west_taken`` to data gate enable            1      -41.8   +8.9    -43.9   17 buffers over 150 um twice; gate clock 354 ps
11  ``east_rdata_data`` to beat queue             2      -33.9   -7.9    -30.0   hold cells of 182 and 124 ps on a 4-cell path
12  ``step`` to ``sum`` and ``carry``             3      -14.2   +29.4   -8.8    12 buffers, 472 ps
13  ``wanted`` to ``parked_head``                 2      -2.2    +32.0   -11.9   17 cells, one AND3x2 at 188 ps of slew
14  ``east_rdata_valid`` to beat gate enables     1      -0.6    -11.7   -33.5   port buffer 135 um from the port, decode 63 um
                                                                                 from the gate; gate clock 355 ps
15  ``data_read`` to ``wdq_data``                 1      -0.6    +7.5    -6.0    19 buffers, 740 ps
==  ============================================  =====  ======  ======  ======  ==============================================

Family 8 holds the three ``west_req_hdr`` groups (``head_lookup``,
``head_refuse``, ``head_write_only``), and family 12 the two ``step``
groups. Families 2 to 7 met on the tree stage's estimate by 2.0 to 14.5 ps
and routed 56 to 91 ps below zero: the tree stage repairs setup to a
margin of 0 ps on a view that is too optimistic.

3. Where the time goes
======================

3.1 Estimate against route
--------------------------

On the worst path of each family the clock arrivals moved by at most
38 ps from the tree stage to the route, while the data path (clock to
output, cells and wires) grew by 28 to 106 ps on families 2 to 10 and by
210 ps on family 1. Probe p15 read every net of the 133 paths
(762 nets with wire) in one session, first on the placement estimate and
then on the extraction, with the routed length of each.

===================  =====  ===============  ================  ==============
Estimated length     Nets   Routed wire cap  Routed length     Routed cap
                            / estimate       / estimate        per um (fF)
===================  =====  ===============  ================  ==============
under 10 um          349    1.14             1.07              0.185
10 to 20 um          122    1.17             1.06              0.190
20 to 40 um          127    1.24             1.10              0.195
40 to 80 um          163    1.29             1.15              0.195
all                  762    1.25             1.12              0.193
===================  =====  ===============  ================  ==============

The last row includes one net of 89.8 um estimated (91.4 um routed).

The estimate prices signal wire at 0.173 fF/um on its Steiner length. The
routed wire is 12% longer and 11% heavier per um, so these nets carry 25%
more wire capacitance (3,337 fF against 2,665 fF). The six nets that
cross the two register files (x 64.8 to 81.5 um, y 103.2 to 136.8 um,
pins on their west edges, obstruction on M1 to M4) route at 1.84 times
their estimated length, up to 3.2 times, against 1.11 for the others.
On global-route parasitics (p14) the load at the same driver pins is
within 3% of the routed one (4,766 against 4,920 fF, pin capacitance
included), where the tree stage's estimate is 13% short of it (4,136
against 4,736 fF).

3.2 Clock derate without a common path
--------------------------------------

The ungated registers hang below eight BUFx24 (``delaybuf_46_clk`` to
``delaybuf_53_clk``, 277 ps at SS) that run from the clock port at the
south edge (x 215.3 um) up the channel between the south slices to
y 102.7 um. The clock gates hang on a second tree whose root
``clkbuf_0_clk`` (x 200.1, y 118.1 um) the port's own wire drives, and
each gate's branch carries delay buffers of its own (40 to 154 ps on the
worst paths). The registers' latest clock arrival at SS averages 575.5 ps
(p15). A path from an ungated register into a gated register or into a
gate's enable therefore shares no clock cell with its capture, and the 5%
derate acts on the whole of both arrivals: about 47 ps for family 1
(launch 541.4 ps late, capture 408.3 ps early) and 52 ps for family 3.
The worst paths of families 1, 3, 5, 6 and 10 (60 endpoints) have no
common clock path. Between ungated registers the common path gives back
40 to 56 ps (family 2: launch 585.9 ps, capture 487.9 ps, 51.1 ps given
back).

3.3 Distance and buffers
------------------------

Families 2 to 7, 9, 10, 12 and 15 spend 400 to 790 ps of the 1,111 ps
period in buffers, on paths of 17 to 24 cells that travel 134 to 358 um
along the spine, with their start and end registers up to 216 um apart.
The registers of a family are not placed together:

==================================  ===============  ===================
Register group                      x (um)           y (um)
==================================  ===============  ===================
``u_east_in.header_index``          340.6 to 358.5   106.5 to 112.5
outstanding table entries           251.1 to 357.1   89.8 to 115.4
``u_response.e2_payload``           237.5 to 254.2   97.9 to 109.5
``u_east_in.beat_tail``             296.1 to 298.4   119.5 to 121.4
``u_east_in.g_beat[*].u_gate``      359.9 to 363.3   133.0 to 135.4
dispatch decode gate                82.8             109.2
``u_hazard.line``                   83.9 to 146.1    100.0 to 124.3
==================================  ===============  ===================

3.4 Hold cells
--------------

The tree stage's hold repair (``repair_timing -hold -setup_margin 0``)
put HB4xp67 cells on paths that were short of setup on its estimate, or
within 15 ps of it: ``hold32489`` (152 ps at SS) and ``hold32261`` (154 ps) on the
west header into dispatch, ``hold34313`` and ``hold34160`` (182 and
124 ps) on ``east_rdata_data[66]``, ``hold34307`` (120 ps) in family 5.

4. The two paths that ended last
================================

4.1 Table read into E2
----------------------

The worst endpoint, ``u_backend.u_response.e2_payload[7]``, is reached
from ``u_east_in.header_index[3]`` through 20 cells (p11):

.. code-block:: text

   585.9  header_index[3]/CLK         (347.6, 109.8)  clkbuf_leaf_112_clk_regs
   668.6  header_index[3]/QN          fanout buffers wire30995, load_slew30994
   846.6  _66870_/Y  AND3x1           (334.8, 109.5)  one-hot decode, NOR2 and AND3
   974.5  _67011_/Y  NAND2x2          (334.6, 107.3)  after two buffers
  1318.0  load_slew21082/Y            (262.8, 105.2)  seven buffers, 72 um west, 344 ps
  1350.0  _68202_/Y  OAI22x1          (257.3,  97.6)  the entry's AND-OR
  1661.0  _68278_/Y  OR4x1            (268.0,  97.1)  four OR4 at x 254, 273, 291, 268
  1695.0  e2_payload[7]/D             (243.1,  97.9)
  -91.2   slack; capture 487.9 ps, 51.1 ps given back

The index register stands at the table's east end, with the east input's
header queue (x 353.5 to 395.7 um), and decodes there; the select of the
entry group near x 257 um then crosses 72 um in seven buffers, and the
OR tree, whose inputs span the table's 106 um, zigzags back to E2 at its
west end. Logic depth is 9 cells of logic and 11 buffers. It is a
placement problem first: the index registers follow the queue logic that
feeds them, and nothing holds them, the decode or E2 near the table's
middle. The index registers keep 69 to 179 ps of setup slack at their
own D pins (p15), so work can move ahead of them.

The fix at the cause is an RTL change in ``mdc_east_in`` and
``mdc_ort``: a registered predecode of the next index, loaded in the
same cycle and by the same select as ``header_index`` (one-hot of bits
2:0, 8 flip-flops, and of bits 6:3, 16 flip-flops), with the entry select
formed as one AND2 of the two in ``mdc_ort``, for the record read and
for the read of ``occupied`` that gives ``lookup_valid``. That removes
two of the
three decode levels (about 80 ps) and the fanout trees of the seven index
bits, costs one gate level ahead of registers that keep 69 ps or more,
and keeps ``header_index`` for ``e2_index`` and ``release_index``. The
read stays in the cycle it is in, so the 8-cycle hit latency and the
5-cycle response latency do not change. An equivalence proof of the
select against ``header_index`` would go with it. It is not committed.
In the layout, a copy of the predecode for each half of the table, kept
apart in synthesis and placed by its half, would also shorten the select
lines.

4.2 East read-data valid into the beat gates
--------------------------------------------

``east_rdata_valid`` reaches ``u_east_in.g_beat[3].u_gate.u_icg/ENA``
through four cells (p11):

.. code-block:: text

  1125.0  east_rdata_valid            (436.0, 119.5)  port, 550 ps after the clock
  1189.0  input504/A  BUFx12f         (300.4, 119.7)  135.7 um of wire, 64 ps
  1233.0  _47324_/Y   INVx3           (298.8, 120.0)
  1283.0  _47325_/Y   OR3x2           (298.5, 120.0)  beat_tail decode
  1333.0  _47670_/Y   NOR2x2          (298.2, 120.3)  17.5 fF, 121 ps of slew
  1352.0  g_beat[3].u_gate.u_icg/ENA  (361.6, 133.5)  setup 84 ps
    -0.6  slack; gate clock 354.8 ps

The port's input buffer drives eight loads, all beside the tail counter
``beat_tail`` at x 296 to 298 um, which sits with ``beat_head`` by the
response's ``beat_valid`` compare. The decode is pulled there, 135 um from
the port, and its output runs 63 um back to the eight gates, which stand
at the centre of their 2,048 queue registers (x 360 to 363 um). The gate
clock is 355 ps, 150 ps before the registers behind it (505.0 ps on
family 11's path), as for any clock gate. On global-route parasitics the
path reads -33.5 ps. The placement follows the fanout: the port buffer
and the decode sit with the counter, not with the gates that they
enable.

The fix at the cause is an RTL change in ``mdc_east_in``: a one-hot copy
of the tail (``beat_tail_select``, 8 flip-flops, rotated when
``east_rdata_valid`` is set), so that each gate's enable is one AND2 of
the port and one select bit, which the placer can put beside its gate.
The input buffer then serves the gates and the counter from the east
edge. It changes no cycle, so both latencies stay. Expected gain about
40 ps (the 63 um return wire, the INV and OR3 levels, and 30 to 40 ps of
gate setup from a sharper enable). It is not committed.

5. Fixes ranked by expected setup
=================================

The fixes are ranked by the setup that they should gain on the routed
base; the last is the ECO's own and is described in section 6.

==  ==========================================  =============  ===========================  ==================
#   Fix                                         Families       Expected gain                State
==  ==========================================  =============  ===========================  ==================
1   Setup repair on global-route parasitics     2 to 15        base within about 30 ps of   commit 13b3853,
    after the test trees                                       zero, family 1 near -60 ps   trial p16b
2   Clock gates' tree from the register tree's  1, 3, 5, 6,    15 to 28 ps (10% of a        proposed
    root chain                                  10 (60 ends)   common 150 to 277 ps)
3   Register files off the west logic's         1, 4, 15       up to 80 ps on family 1      proposed
    crossings
4   Registered predecode of the table index     2              about 80 ps                  proposed (RTL)
5   One-hot tail for the beat gates             14             about 40 ps                  proposed (RTL)
6   Hold repair at the tree stage with a        5, 8, 11       120 to 182 ps a hold cell,   commit 3c19ff6
    setup margin                                (6 ends)       hold left to the ECO
7   ECO: setup repaired again on the routed     ECO round 1    -30.1 to +13.7 ps after      commit 11ba968,
    wires, hold cells within the setup margin                  legalization                 trial p21
==  ==========================================  =============  ===========================  ==================

Fix 1 adds ``flow/mdc_top/global_route_post.tcl`` as the global-route
hook: the test trees as before, then ``repair_timing -setup`` with the
flow's 20 ps margin and every endpoint, buffers kept, inside an
incremental global route. Trial p16b ran the hook on a15's tree-stage
database and its written SDC (``4_cts.sdc``), as the flow's stage loads
them, in a session of its own (global route 98 s with no overflow, hook
189 s, one thread). The figures are on global-route parasitics:

====================  =============  ==========  =============  =============
p16b                  Setup SS (ps)  TNS (ps)    Hold SS (ps)   Hold FF (ps)
====================  =============  ==========  =============  =============
before the repair     -87.3 (142)    -4,345.1    none failing   -41.1 (398)
after the repair      -9.9 (2)       -17.7       -23.6 (20)     -41.1 (441)
====================  =============  ==========  =============  =============

It inserted 64 buffers, resized 193 cells (116 of them by threshold
voltage) and swapped pins on 20, and the incremental global route ended
without an error. The two endpoints left are family 14's gate enables.
The repair costs hold at SS on 20 endpoints and at FF on 43 more, which
the ECO's hold repair meets today with its setup margin; on global-route
parasitics the clock's own wires are estimated, so these hold figures
rank rather than measure (a15's routed base reads -29.8 ps at FF).

After the repair every endpoint held +19.8 ps or more on global-route
parasitics except the seven beat-gate enables of family 14 (-9.9 ps at
worst), the dispatch decode gate included. On every family but the
first, the routed slack lay at most 26 ps below the global-route figure
(p11 against p14), so a base repaired this way should route within about
30 ps of zero; family 1 routed 83 ps below its global route, on the
detour of its enable net, and would stay near -60 ps until fix 3 or the
ECO mends it. The trial was not routed in detail, so the routed figure
is not measured.

Fix 2 would drive the gate tree from a net of the register tree's root
chain, about 150 to 277 ps down it, and take as much out of the gate
branches' own delay buffers, so that paths between the two trees share
that part of their clock. A tree with less insertion delay overall would
cut the derate on every path, with or without a common clock. Fix 3
needs a floorplan in which the hazard and dispatch logic does not
straddle the register files (families 1, 4 and 15 cross them).

Fix 6 gives the tree stage's hold repair the flow's 20 ps setup margin,
as diagnostic p02 found for the ECO. On the routed base the two hold
cells of family 11 add 113 ps at FF (69.5 and 43.4 ps) to a path that
still holds by 129.9 ps there, while they cost 306 ps at SS; family 5's
``hold34307`` adds 40.6 ps at FF where its endpoint holds by 46.7 ps
(p18). Endpoints that the margin leaves short of hold go to the ECO.

6. Untouched net in the ECO
===========================

Diagnostic p03 found ``u_frontend.u_dispatch.decode_load`` at 4.3 fF of
wire before the ECO's legalization and 15.5 fF after it. The routed
extraction of the base (``6_0_eco_routed.spef``) gives that net
0.0154905 pF, from 80.6 um of route (56.2 um of it on M5, p15) between
pins 25.0 um apart on either side of the register files. The 4.3 fF
figure is the placement estimate of the same net: 24.96 um at
0.173323 fF/um is 4.33 fF.

The source is the setup repair, not legalization. ``repair_timing
-setup`` changed the net's driver ``_55315_`` from ``OR3x1_ASAP7_75t_R``
to ``OR3x1_ASAP7_75t_L``, and the resizer prices the nets of every cell
that it changes on the placement estimate, the parasitics source that
``estimate_parasitics -placement`` set. The ECO counts a cell that only
changed its threshold voltage as unchanged (same layout, same place), so
the net keeps its route and ``::eco_reread`` gives it its routed wire
back. Trial p21 measured the ECO's view on both sides of one extra read,
with no cell moved between them:

=======================================  ============  ============  ==========
View (p21, round 1 on a15's base)        decode_load   Enable slack  Setup SS
                                         wire (fF)     (ps)          (ps)
=======================================  ============  ============  ==========
after ``repair_timing -setup``           4.33          +55.5         +14.1 (0)
after ``::eco_reread``, nothing moved    15.49         -32.6         -32.6 (4)
after a second setup repair and read     n/a           n/a           +13.9 (0)
after legalization                       n/a           n/a           +13.7 (0)
=======================================  ============  ============  ==========

The second repair inserted 4 buffers and resized 11 cells (5 by
threshold voltage). With the hold repair's 20 ps setup margin of
diagnostic p02, p21 inserted 165 hold cells and ended at +46.3 ps of hold
at SS and +18.4 ps at FF after legalization, where p01 read -30.1 ps of
setup and p02 -30.0 ps. Commit 11ba968 puts both changes into
``flow/mdc_top/eco.tcl``; the round was not routed, so its routed figure
is not known. Probe p17 showed that ``replace_cell`` alone keeps a net's
extracted wire (15.49 fF after the same swap, slack -89.4 ps), so the
re-estimate belongs to the resizer's repair. A probe of
``repair_timing`` on the routed view outside the ECO's sequence (p18)
stopped, once on a segmentation fault in a pin swap without an
incremental global route and once on RSZ-0074 with one, and gave only
its hold figures.

7. Not run or not checked
=========================

* No layout stage of the flow ran with commit 13b3853; trial p16b stops
  before detailed routing, so its routed figures and its detailed-routing
  time are not known.
* Trials p16, p19 and p20 read the repository's SDC before any
  parasitics, so that its port delays refer to registers chosen on no
  wires; they read -85.5 ps (p16, before the repair, -6.4 ps after) and
  -132.2 ps (p19, a15's ``5_1_grt.odb``) and are not used. p14 read the
  same SDC after the global-route parasitics and gives the families'
  column of section 2.
* The gains of fixes 2 to 6 are estimates from the path reports; none
  was tried.
* p13, with the guides of ``5_1_grt.odb``, gave no global-route
  parasitics (GRT-0008) and is not used.
* The families were read at SS in functional mode only; hold at FF and
  port skew of the base were not grouped.
