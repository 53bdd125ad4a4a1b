.. ============================================================================
.. integration.rst : integration notes of mdc_top for the chip
.. ============================================================================

===============================
Delphinus-MDC Integration Notes
===============================

1. Design
=========

Delphinus-MDC (``mdc_top``) is the per-line metadata cache of the CXL Type-3
memory expander. It sits inline between the host-side CXL controller on its
west edge and the DRAM controllers on its east edge, and the expander carries
two copies of it, one per x8 host port. Each copy is a hard block in ASAP7
that holds four hardened cache slices (``mdc_slice``), the top logic, a stall
buffer of two register files and the thermal sensor ``mdc_tsensor``. What is
seen at its ports is given in the Delphinus-MDC Interface Specification, and
its plan in the Delphinus-MDC Design Specification.

Both levels are signed off in run a15, ``make signoff`` from a clean
checkout of commit 0cca701, and the figures here are that run's unless a
table names another. Section 10 lists what rests on estimates.

The main figures of the block are these.

==================  ============================================  ==========
Item                Value                                         Run
==================  ============================================  ==========
outline             436 x 240 um, long side west to east          a15
routing layers      M1 to M7 for signals, M8 and M9 for power
clocks              ``clk`` 900 MHz, ``sensor_clk`` 100 MHz,
                    asynchronous to each other
supplies            ``VDD`` and ``VSS``, one domain
pins                648 west, 648 east, 48 south
macros              32 SRAMs in the slices, 2 register files,
                    the sensor
cells               157,432 placed, 70,224 of them in the top     a15
power               245.5 mW at TT on the sustained workload      a15
==================  ============================================  ==========

2. Pins
=======

2.1 Placement
-------------

The link channels face their partners on the west and east edges. The
clocks, resets and test pins enter on the south edge in the central channel
between the two south slices, below the sensor. Places are in um from the
die's lower-left corner, and the LEF gives each pin's exact position.

=====  ============================================  ================  ======  =====
Edge   Pins                                          Place (um)        Layers  Count
=====  ============================================  ================  ======  =====
west   ``west_*``                                    y 89.4 to 150.6   M4, M6  648
east   ``east_*``                                    y 89.4 to 150.6   M4, M6  648
south  ``clk``, ``sensor_clk``, ``rst_n``,           x 213.0 to 223.0  M5      48
       ``sensor_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[20:0]``,
       ``scan_out[20:0]``
=====  ============================================  ================  ======  =====

No chip wiring may pass over the block, which uses all layers from M1 to M9
over its whole outline.

2.2 Groups and budgets
----------------------

Each port is registered at the block's edge. Port delays count from the mean
clock arrival at the top's registers (section 3.2). A link partner whose
register is clocked at that arrival has the delay below for its
clock-to-output, wire and setup. The minimum delay is 0 on all ports, and
each input is taken as driven by a ``BUFx4_ASAP7_75t_R``. The west partner
is abutted and the east partners lie across a channel, which sets the two
budgets. The groups of the functional mode are these.

====================  =====  ==============  ===========  ============  =====
Group                 Pins   Clock           Input delay  Output delay  Load
====================  =====  ==============  ===========  ============  =====
``west_req_*``        98     ``clk``         400 ps       400 ps        4 fF
``west_wdata_*``      258    ``clk``         400 ps       400 ps        4 fF
``west_rsp_*``        34     ``clk``         400 ps       400 ps        4 fF
``west_rdata_*``      258    ``clk``         400 ps       400 ps        4 fF
``east_req_*``        98     ``clk``         550 ps       550 ps        8 fF
``east_wdata_*``      258    ``clk``         550 ps       550 ps        8 fF
``east_rsp_*``        34     ``clk``         550 ps       550 ps        8 fF
``east_rdata_*``      258    ``clk``         550 ps       550 ps        8 fF
``scan_*[19:0]``      40     ``clk``         400 ps       400 ps        4 fF
``scan_*[20]``        2      ``sensor_clk``  400 ps       400 ps        4 fF
====================  =====  ==============  ===========  ============  =====

The other pins are not timed against a budget. ``rst_n`` and
``sensor_rst_n`` are asynchronous, and each is bounded to 1,111 ps from the
pin to its synchronizer, with no hold check. ``scan_en`` and ``test_mode``
are 0 in functional mode.

The port timing of the routed top is given below. The limit on port skew is
5% of the period from the mean arrival.

===============================  ==========  ======================================  ========
Figure                           Limit       Measured                                Run
===============================  ==========  ======================================  ========
port registers from the mean     55.6 ps     45.3 ps at SS, 50.6 ps at TT, 54.8 ps   a15
                                             at FF, 0 of 5,570 over
worst output setup               0 ps        +91.9 ps at SS, ``east_req_hdr[65]``    a15
worst output hold                0 ps        +31.7 ps at FF, ``east_wdata_data``     a15
slack of each port group         0 ps        not recorded
===============================  ==========  ======================================  ========

The register furthest from the mean at FF is ``u_west_in.wdq_data[158]``,
clocked 54.8 ps after it, 0.8 ps inside the limit.

3. Clocks
=========

3.1 Clock pins
--------------

The two clocks are asynchronous and need no phase relation. In functional
mode ``clk`` must run at least four times as fast as ``sensor_clk``, so that
the ``clk`` side of the sensor crossing stops taking readings before a sensor
reset clears them. The rated 900 and 100 MHz give a ratio of 9.
``sensor_clk`` comes from a chip pin at 100 MHz in both modes and reaches the
sensor and its interface through a tree of its own. Paths between the clocks
are bounded inside the block to one period of ``clk``. The constraints give
both clocks 30 ps of setup and 8 ps of hold uncertainty in both modes. The
clocks are these.

================  ==========  ==========  ===================================================
Clock             func        shift       Reaches
================  ==========  ==========  ===================================================
``clk``           1.111 ns    10 ns       top and slice registers, SRAMs and register files
``sensor_clk``    10 ns       10 ns       the sensor and the sensor side of its interface
================  ==========  ==========  ===================================================

3.2 Insertion delays
--------------------

Insertion delay is the clock arrival at the register clock pins, measured
from the block's clock pin with extracted parasitics. The port budgets of
section 2.2 count from the mean of the top's registers. The chip's tree must
therefore clock the link partners' registers at that mean arrival, or take
the difference out of the budgets. The flow feeds each slice's clock pin so
that the slice's registers meet the top's mean, and in run a15 each slice's
mean lies within 17 ps of the top's at SS and within 24 ps at FF. The
slice's insertion from its clock pin is written per corner beside its views.
The figures are these, in ps.

===========================  ======  ==============  ============  ============  ===========
Clock, registers             Corner  Mean            Min           Max           Run
===========================  ======  ==============  ============  ============  ===========
``clk``, top (14,811)        SS      531.9           485.1         621.5         a15 (flat)
``clk``, top                 TT      409.3           not measured  not measured  a15
``clk``, top                 FF      341.2           308.8         396.0         a15 (flat)
``clk``, slices in place     SS      515.3 to 530.6  476.7         585.8         a15 (flat)
``clk``, slices in place     FF      317.7 to 333.6  300.8         380.2         a15 (flat)
``clk``, slice from its pin  SS      250.6           230.2         309.8         a15
``clk``, slice from its pin  TT      189.9           171.7         243.6         a15
``clk``, slice from its pin  FF      155.2           138.3         205.2         a15
``sensor_clk`` (43)          SS      201.7           184.7         203.7         a15 (flat)
``sensor_clk``               TT      155.3           not measured  not measured  a15
``sensor_clk``               FF      130.1           107.8         132.6         a15 (flat)
===========================  ======  ==============  ============  ============  ===========

The flat figures come from flat timing of both levels with sign-off's
extraction, the TT means from the top's sign-off, and the slice's own
figures from its routed views.

4. Resets and Link Start
========================

4.1 Reset pins
--------------

Each reset pin may be asserted and released asynchronously to its clock. It
is synchronized by two flip-flops for assertion and release alike, and the
other registers of its domain reset synchronously from there. Both clocks
must run during reset. The two resets may be asserted together, in any order and with any
overlap, and each pin must then meet its minimum. The Delphinus-MDC
Design Specification, section 7.2, derives the minimum lengths.

================  ==============  ==========================  ============================
Pin               Clock           Minimum low                 Internal reset
================  ==============  ==========================  ============================
``rst_n``         ``clk``         4 cycles (4.44 ns)          starts 2 or 3 cycles after
                                                              the pin falls and ends 2 or
                                                              3 cycles after it rises, 2
                                                              cycles later in the slices
``sensor_rst_n``  ``sensor_clk``  4 cycles (40 ns)            starts 2 or 3 cycles after
                                                              the pin falls and ends 2 or
                                                              3 cycles after it rises
================  ==============  ==========================  ============================

While the internal reset of ``clk`` is in force, the block returns no credit,
sends nothing and ignores ``_valid`` on every channel.

4.2 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other running. The effects are listed
below, and the Delphinus-MDC Design Specification, section 7.4, gives them
for each queue and table. The bench run ``reset`` asserts each reset alone
during traffic or a conversion, and both together at their minimum length
from a random state.

================  ==========================================================
Reset alone       Effect
================  ==========================================================
``rst_n``         Every cache line, queue, table, credit count and
                  configuration register is cleared, and dirty metadata is
                  lost. Software flushes the cache first when it must keep
                  the metadata. The sensor domain runs on. ``SENSOR`` reads
                  a count of 0, or the last reading again, until the next
                  conversion ends, and no new conversion starts because
                  ``CTRL.SENSOR_EN`` is 0.
``sensor_rst_n``  The ``clk`` domain and its links run on. The current
                  conversion stops, and its code and count are cleared.
                  ``SENSOR`` reads a count of 0 from no later than 50 ns
                  after the pin falls until the first conversion after the
                  reset ends, at least 36 cycles of ``sensor_clk`` after the
                  internal reset ends.
================  ==========================================================

4.3 Link partners and credits
-----------------------------

The host controller and the DRAM controllers must be reset with ``rst_n``,
each through a synchronizer of its own. After its internal reset ends, each
side of a link counts credits from the next cycle and returns its initial
credits one per cycle, starting 16 cycles after that end. The
partners must follow the same rule. Two neighbours' internal resets may then
end up to 15 cycles apart without a credit being lost. The block's credits
are these.

===================  ===================  ==========================================
Channel              Direction            Credits
===================  ===================  ==========================================
``west_req``         host to block        8, returned by the block
``west_wdata``       host to block        8, returned by the block
``east_rsp``         DRAM to block        8, returned by the block
``east_rdata``       DRAM to block        8, returned by the block
``west_rsp``         block to host        1 to 63, given by the host
``west_rdata``       block to host        1 to 63, given by the host
``east_req``         block to DRAM        1 to 63, given by DRAM
``east_wdata``       block to DRAM        1 to 63, given by DRAM
===================  ===================  ==========================================

The host and the DRAM controllers must also follow the rules on credits,
order and write completion in the Delphinus-MDC Interface Specification,
section 7.

5. Power
========

5.1 Grid and connection points
------------------------------

The block has one supply domain with the rails ``VDD`` and ``VSS``. The
slices carry their supply pins on M6, and the top's grid rises from them and
from the spine's rows through M7 to M8 and M9, which carry power only. The
block's supply pins are its M9 straps, which run south to north over the
whole die. The upper grid is as follows, with x and y in um from the die's
lower-left corner.

=====  ==========  ==========  ==========  =====================================
Layer  Direction   Width       Pair pitch  Place
=====  ==========  ==========  ==========  =====================================
M9     vertical    2.0 um      6.25 um     ``VDD`` centres at x = 2.83 + 6.25k,
                                           ``VSS`` at x = 5.955 + 6.25k
M8     horizontal  1.7 um      5.4 um      over the slices in line with their
                                           M6 supply pins, and over the spine
M7     vertical    0.544 um    10 um       onto the slices' M6 pins, with one
                                           pair on each slice's centre line
=====  ==========  ==========  ==========  =====================================

Static IR drop was analyzed with each rail fed at bump sites 50 um apart,
each a 16 um pad over three M9 straps of its rail, with i from 0 to 8 and j
from 0 to 4 below. A chip that feeds the straps otherwise must analyze the
drop again.

=================  ==============================  ==============================
Item               ``VDD``                         ``VSS``
=================  ==============================  ==============================
pad centres (um)   (9.08 + 50i, 12 + 50j)          (25.08 + 50i, 28 + 50j)
pads on the die    45                              45
feed points        135 M9 strap points             135 M9 strap points
pad over sensor    (209.08, 112)                   (225.08, 128)
=================  ==============================  ==============================

5.2 IR drop
-----------

The 3% static limit on each rail is shared between the levels, because
their drops add. The drop is analyzed at TT on the power of the sustained
workload, and the percentages are of 0.70 V.

=============================================  =====  =======  =======  =========
Path                                           Limit  ``VDD``  ``VSS``  Run
=============================================  =====  =======  =======  =========
slice, M6 pins to cells and macros             1%     0.76%    0.81%    a15
top, bumps to slice pins, cells and macros     2%     1.77%    1.58%    a15
sensor supply pins, from the bumps             1%     0.147%   0.186%   a15
=============================================  =====  =======  =======  =========

The top's worst drop is 12.4 mV, at ``u_slice1``. The worst drops of the two
levels add up to 2.53% on ``VDD`` and 2.39% on ``VSS``, within 3%.

5.3 Power at the workload
-------------------------

Power is taken on the sustained bench run (``+test=workload``), all-hit
traffic at one header and one beat per cycle each way, at TT. Each slice
counts with the power of the slice's run, and the SRAMs, register files and
the sensor with the fixed figures below. Power and drop are therefore
estimates.

===============================  ==========================  =========
Item                             Power                       Run
===============================  ==========================  =========
whole block, slices included     245.5 mW                    a15
each slice                       49.6 mW                     a15
``fakeram_256x128``, 16          5 mW each, fixed
``fakeram7_64x28``, 16           1 mW each, fixed
``fakeregfile_128x64``, 2        2.5 mW each, fixed
``mdc_tsensor``                  0.4 mW, fixed
power at SS and FF, leakage      not measured
===============================  ==========================  =========

6. Sensor
=========

6.1 Placement and keep-outs
---------------------------

The sensor ``u_tsensor`` is a 24 x 24 um black box at the centre of the die,
where the arrays run hottest. Its place and keep-outs are fixed by the
block's floorplan and were checked on the routed top.

==============================  ==========================================  =========
Item                            Value                                       Run
==============================  ==========================================  =========
body                            (206.016, 108.0) to (230.016, 132.0), R0
centre                          0.02 um from the die's centre (limit 20)    a15
halo                            5 um, (201.016, 103.0) to (235.016,         a15
                                137.0), free of cells, fill and taps
routing over the body           none below M7                               a15
signal pins                     south edge on M5, x 212.256 to 223.8 at
                                y 108.0
==============================  ==========================================  =========

6.2 Supply
----------

The sensor shares ``VDD`` and ``VSS`` with the block. Its supply pins are two
M8 bars for each net across its body, 22 x 1.6 um each, fed by via arrays
from the M9 straps above them, straight under the two pads over the sensor
(section 5.1). Its drop is given in section 5.2.

======  =========================================  =========================
Net     Bars (lower-left corner, um)               Pad above
======  =========================================  =========================
VDD     (207.016, 116.0), (207.016, 128.4)         (209.08, 112)
VSS     (207.016, 110.0), (207.016, 122.4)         (225.08, 128)
======  =========================================  =========================

6.3 Clock and views
-------------------

The sensor is clocked by ``sensor_clk`` from its chip pin (section 3), and its
interface is timed in both modes. Its LEF and Liberty are the project's,
written from the analog team's figures (250 ps clock to output, 100 ps setup
and 40 ps hold on ``start``) and from assumptions of the project, which the
Delphinus-MDC Design Specification, section 13, lists. They are replaced
when the analog team delivers its views. The block's GDS holds an empty
``mdc_tsensor`` cell, which the analog team's layout fills at the chip.

7. Scan and Test
================

7.1 Modes
---------

The block has two timed modes. Scan capture is not a timed mode. In test mode
the clock gates are open through their test enable and the reset
synchronizers are bypassed, and the tester drives both resets directly.

=======  ===========  =============  ===========  ================
Mode     ``scan_en``  ``test_mode``  ``clk``      ``sensor_clk``
=======  ===========  =============  ===========  ================
func     0            0              1.111 ns     10 ns
shift    1            1              10 ns        10 ns
=======  ===========  =============  ===========  ================

7.2 Chains
----------

The block has 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. Each
chain stays in one clock domain and needs no lockup latch, and the tester
must drive ``clk`` and ``sensor_clk`` from separate pins. The SRAMs, register
files and the sensor are not in the chains. The lengths are these.

============  ==================================  ================================  =========
Chains        Level                               Flip-flops                        Run
============  ==================================  ================================  =========
0 to 15       slice n owns 4n to 4n+3, ``clk``    811, 804, 814 and 794 in each     a15
                                                  slice
16 to 19      top, ``clk``                        3,703, 3,701, 3,705 and 3,700     a15
20            top, ``sensor_clk``                 42                                a15
all           both levels                         27,743, shifted in 7,442 cycles   a15
============  ==================================  ================================  =========

The figures are those of the routed netlists, which the scan shift
simulation of run a15 traced and shifted through every chain of both
levels without a wrong or unknown bit.

7.3 Shift constraints
---------------------

In shift mode both clocks run at 10 ns. All ports have 2.0 ns of input and
output delay from the mean clock arrival, and a minimum of 0, with the same
drivers, loads and uncertainty as in functional mode. ``rst_n`` is timed as
data on ``clk``, and ``sensor_rst_n`` and chain 20 on ``sensor_clk``. Paths
between the clocks are bounded to one shift period. Shift hold is met at
every corner in run a15, +18.2 ps at FF as the least.

8. Address Ranges of the Two Blocks
===================================

The two blocks of the expander cache separate metadata, and neither can see
the other. A metadata line holds the MetaValues of 16 KB of device memory
(256 lines of 64 bytes), so no metadata line may be reachable through both
host ports. The address ranges that the chip routes to the two ports must
therefore be disjoint on 16 KB boundaries, each aligned 16 KB of device
memory going to one port only. The block cannot check this rule, and the
chip's integration must.

Each block refuses all requests below 2**42 until software has written its
``META_BASE``, which is 0 after reset (Delphinus-MDC Interface Specification,
section 4.2).

9. Hand-off Views
=================

The hand-off is built by ``make handoff`` into ``build/handoff/`` from the
routed databases of both levels. The views and their use are listed below.
Corners are SS (slow), TT (typical) and FF (fast).

==================  ===============================  ============================================
View                Levels, corners                  Use
==================  ===============================  ============================================
GDS                 ``mdc_top`` with the slices'     chip assembly and DRC. The SRAM, register-
                    layout merged                    file and sensor cells are empty and are
                                                     filled with their layouts at the chip.
LEF                 ``mdc_top``, ``mdc_slice``       chip floorplan and routing, pins by edge and
                                                     layer as in section 2.1
Liberty             ``mdc_top``, ``mdc_slice``,      block-level timing at the chip. Each view is
                    slow, typical, fast              written in a session of one corner from
                                                     constraints without a driving cell on the
                                                     clock pin, because the timing model would
                                                     otherwise count that cell into every arc.
                                                     The slice's views also leave out the output
                                                     load, which their clock-to-output arcs
                                                     would otherwise hold besides the top's.
netlist             both levels, with scan           gate-level simulation, test patterns, flat
                                                     timing and LVS at the chip
SPEF                both levels, SS, TT, FF          flat timing with the netlists
SDC                 ``mdc_top``, func and shift      the constraints of section 2.2 and 7.3, with
                                                     the reference to the mean clock arrival
                                                     resolved to a number for each corner,
                                                     which any timer can read
sensor views        LEF, Liberty SS, TT, FF          the sensor's abstract and timing (section 6)
slice views         register latency per corner      mean, min and max register arrival from the
                                                     slice's clock pin (section 3.2)
slice budgets       ``mdc_slice``, the set and the   one set for all four placements, and the
                    budget check's table             budget check's figures of both sides
                                                     (section 9.1)
reports             sign-off of both levels, flat    setup and hold per mode and corner, slew,
                    timing                           clocks, IR drop and power
manifest            all files above                  the list of the hand-off's files
==================  ===============================  ============================================

9.1 Slice port budgets
----------------------

One budget set holds for all four slice placements. It is written once, in
``signoff/mdc_slice.budgets.toml``, which sign-off includes, the slice's
SDCs apply and the top's budget check reads, and the hand-off carries it as
``mdc_slice_budgets.toml``. Each figure counts from the mean clock arrival
at the slice's own registers. An input's pair is its earliest and latest
arrival after that edge. An output's pair is the SDC's minimum and maximum
output delay, so a negative minimum is the time for which the slice must
hold its output after the edge. Scan enable and test mode are constant in
both modes and take the default. The set is this.

======================================  =========  ==================  ==================
Group                                   Direction  Func, min to max    Shift, min to max
======================================  =========  ==================  ==================
default (``scan_en``, ``test_mode``)    both       15 to 667 ps        15 to 2,000 ps
``lkp_*`` requests                      input      15 to 815 ps        15 to 2,000 ps
``lkp_crd``                             output     -50 to 667 ps       -50 to 2,000 ps
``res_*``, ``inst_*``, ``open_ok``      output     -62 to 667 ps       -62 to 2,000 ps
``fwb_*`` queue                         output     -62 to 667 ps       -62 to 2,000 ps
``fwb_pop``                             input      0 to 667 ps         0 to 2,000 ps
``wb_valid``, ``wb_data``               output     -30 to 805 ps       -30 to 2,000 ps
``wb_pull``                             input      0 to 667 ps         0 to 2,000 ps
``fill_*``                              input      -7 to 757 ps        -7 to 2,000 ps
``flush_start``                         input      -15 to 667 ps       -15 to 2,000 ps
``flush_done``, ``empty``, ``idle``     output     -30 to 667 ps       -30 to 2,000 ps
``rst_n``                               input      -20 to 667 ps       -20 to 2,000 ps
``scan_in``                             input      0 to 782 ps         0 to 2,500 ps
``scan_out``                            output     0 to 737 ps         0 to 2,500 ps
======================================  =========  ==================  ==================

Functional sign-off times ``scan_in`` to the scan input of each chain's
first flip-flop with ``scan_en`` held low, so the scan ports carry a
functional budget too. The top feeds them from its own scan input ports,
whose input delay is part of the top's side.

The top's side of a group is timed as a path on the routed top with
sign-off's extraction, with the slice as its Liberty model. An input is
launched at the top register's own clock pin and ends at the slice pin; an
output starts at the slice pin and is captured at the top register's clock
pin, its setup or hold time included. Both count against the slice's clock
pin plus the slice's own mean register latency at that corner, with the
derates and common-path pessimism removal of flat timing. Clock uncertainty
stays with the slice's side, which is the slice's own slack at its budget,
so the two margins add up to the flat path. Each side must keep 10 ps: the
maximum at SS and the minimum at SS and FF, in both modes and all four
placements. ``make budget-check`` times both sides after sign-off and sets
flat timing's worst path through each group beside their sum, and
``make slice-budgets`` gives the slice's side alone.

The set was derived from run a15's routed top and slice (run b02). The
maximum budgets leave each side its 10 ps where the two sides together
allow it, and the minimum budgets give the top its hold room on the slice's
outputs and its early arrivals on the fill, flush and reset inputs, which
the slice is rebuilt to meet. The groups that needed a figure other than
the default are these, with the worst of the four placements.

==================  ====================  ==========  ============  ============  ======
Group, side         Worst placement       Top side    Top margin    Slice margin  Run
==================  ====================  ==========  ============  ============  ======
lookup, max, SS     ``u_slice1``          798.4 ps    16.6 ps       16.4 ps       b02
writeback, max, SS  ``u_slice3``          792.8 ps    12.2 ps       10.5 ps       b02
fill, max, SS       ``u_slice2``          742.6 ps    14.4 ps       14.1 ps       b02
scan in, max, SS    ``u_slice0``          767.5 ps    14.5 ps       13.0 ps       b02
scan out, max, SS   ``u_slice0``          700.5 ps    36.5 ps       37.8 ps       b02
results, min, FF    ``u_slice2``          47.0 ps     15.0 ps       0.5 ps        b02
queue, min, FF      ``u_slice3``          48.0 ps     14.0 ps       -1.5 ps       b02
fill, min, FF       ``u_slice1``          3.8 ps      18.8 ps       0.8 ps        b02
reset, min, FF      ``u_slice0``          0.5 ps      20.5 ps       2.7 ps        b02
==================  ====================  ==========  ============  ============  ======

The slice margins of b02 belong to a15's slice, which was built against a
minimum of 0 ps on every port, so the four minimum rows are what the
rebuilt slice must repair. The slice rebuilt against that first set
(trial a16) lost its hold room at the lookup inputs to their setup repair
and its setup room at the fill inputs to the hold buffers that a -15 ps
minimum asked for, so the lookup minimum rose to 15 ps and the fill
minimum to -7 ps. With its hold repaired 25 ps past zero, the slice of
trial a18 keeps 10 ps on every row but the fill inputs' minimum (8.5 ps
at FF); the fill inputs' hold window, the top's 3.8 ps and the slice's
15.5 ps, was under the 20 ps that both margins need. The fill paths have
the least delay of their own of any input group, and the global-route
stage's setup repair undid cells put on them at the tree stage (trial
a19). The slice therefore puts one delay cell on each fill endpoint still
inside 25 ps of hold after that stage's repairs, where 60 ps of setup
remain (``flow/mdc_slice/fill_hold.tcl``). The slice of trial a21 then
keeps 19.5 ps on the fill inputs' minimum at FF (room -26.5 ps), 54.3 ps
on their maximum at SS, and 13.4 ps or more on every row, by the flow's
extraction (run a21). The top's ECO measures its own
side of every slice pin at hold against the set and adds delay cells where
it is inside 20 ps, and repairs setup with 50 ps more uncertainty at the
slices' clock pins, since the slice's model leaves the top more room than
the set does (section 10). The lookup inputs of ``u_slice1`` and
``u_slice3`` arrive 250 to 380 ps later than those of ``u_slice0`` and
``u_slice2``, since the dispatch stage sits nearer to the latter.

10. Open Items
==============

Both levels are signed off in run a15 (release 1.0), and flat timing of
both levels passes there. The figures below are the least margins of that
run, the open item of the main line's budget set, and the items that rest
on estimates.

==================================  ==========  ================================================  =========
Item                                Limit       Figure                                            Run
==================================  ==========  ================================================  =========
setup, top, SS                      0 ps        +0.9 ps, the outstanding table's read into E2     a15
port skew, top, FF                  55.6 ps     54.8 ps, ``u_west_in.wdq_data[158]`` clocked      a15
                                                late
flat hold, FF                       0 ps        +9.8 ps inside the slices, +12.9 ps at the top    a15
slice port budgets (1.0)            667 ps      four groups over on the routed top, up to         a15, b01
                                                792.2 ps; the slice meets each (section 9.1)
fill inputs' minimum, main line     10 ps       19.5 ps on the slice's side at FF (a18:           a21, b07
                                                8.5 ps) and 12.5 ps on the top's in a22's
                                                second ECO round (the flow's extraction)
==================================  ==========  ================================================  =========

The following figures are estimates. The SRAMs and register files have
typical views only and carry 10% derates at all corners. The sensor views
rest on the project's assumptions (section 6.3). The power of the SRAMs,
register files and sensor is fixed, not simulated (section 5.3). The
slices drive the top through their Liberty models in the top's own
sign-off, and only flat timing times them with their own extraction.

Against flat timing of both levels (run x23), the slice's clock-to-output
arcs agree within 25.8 ps at every corner, and its input setup arcs are
optimistic by up to 102.2 ps, because they are taken at an ideal input
transition.

The slice's model sets no transition limit on its input pins. The top's
ECO keeps every slice input within 320 ps (none over in run a15), and
logic that drives a slice otherwise must do the same.
