.. ============================================================================
.. index.rst : table of the runs of Delphinus-MDC
.. ============================================================================

==================
Delphinus-MDC Runs
==================

Each row is one run that decided something, with the record that explains
it. Slack is setup at the slow corner (SS, 5% derate, 30 ps uncertainty,
ideal clocks before a tree exists) and hold at the fast corner (FF, 8 ps
uncertainty). Area is standard cells.

=====  ==========  ========  ===============  ==========  ========  ======  ==========  ========  ===========  =====================================
Run    Level       Commit    Stage reached    WNS (ps)    TNS (ns)  Hold    Overflow    DRC       Area (um2)   Record
=====  ==========  ========  ===============  ==========  ========  ======  ==========  ========  ===========  =====================================
s00    mdc_slice   ec887b8   placement        +37.6       0         n/a     n/a         n/a       3,100        s02-slice-place-lb1.rst
s01    mdc_slice   ef3498d   synthesis x 3    n/a         n/a       n/a     n/a         n/a       2,271        s01-slice-synth-line-buffers.rst
s02    mdc_slice   03e495a   placement        +63.0       0         n/a     0 (trial)   n/a       2,455        s02-slice-place-lb1.rst
t01    mdc_top     8399bcc+  global route     -494.6      -963      n/a     14,130      n/a       13,427       t01-top-first-place.rst
t02/1  mdc_top     63681f8+  global route     -0.2        -0.0003   n/a     3,171       n/a       9,729        t02-top-place.rst
t02/2  mdc_top     caa3ef2   global route     -0.7        -0.0007   n/a     1,779       n/a       10,265       t02-top-place.rst
t02/4  mdc_top     0d408e7   global route     +1.5        0         n/a     0           n/a       9,600        t02-top-place.rst
m01    models      c6f2d1e   make model       n/a         n/a       n/a     n/a         n/a       n/a          Delphinus-MDC Protocol Models, sec. 6
c01    CI          2908ee2   make ci           n/a         n/a       n/a     n/a         n/a       n/a          c01-ci-fresh-clone.rst
s03    mdc_slice   3620029   GDS, sign-off    +39.7       0         +12.2   0           0         3,050        s03-slice-route.rst
t03    mdc_top     19b6b5d   GDS              -13.9 (GR)  n/a       -72.2   0           0 (DRT)   10,855       t03-top-route.rst
f01    both        19b6b5d   flat timing      -112.0      -1.204    -58.0   n/a         n/a       n/a          f01-flat-timing.rst
k01    both        19b6b5d   own checks       n/a         n/a       n/a     n/a         n/a       n/a          k01-own-checks.rst
c02    CI          36c5f74   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
r01    RTL         22a97e6   RTL freeze       n/a         n/a       n/a     n/a         n/a       n/a          r01-rtl-freeze.rst
s04    mdc_slice   e340190   GDS, sign-off    pass        0         pass    0           n/a       3,320        s04-slice-outline.rst
s05    mdc_slice   fa12b9a   GDS, sign-off    +44.1       0         +6.7    0           0         3,056        s05-slice-route.rst
t04    mdc_top     20921a7   GDS, sign-off    -113.6      -0.975    -86.0   0           0         10,388       t04-top-outline.rst
f02    both        144582c   flat timing      -113.6      -1.068    -86.0   n/a         n/a       n/a          f02-flat-timing.rst
k02    both        144582c   own checks       n/a         n/a       n/a     n/a         n/a       n/a          t04-top-outline.rst, section 5
c03    CI          144582c   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
a01    both        1d4d135   make signoff     -87.6       -1.007    -79.9   0           0         10,339       a01-clean-signoff.rst
t05e   mdc_top     0b1b5ec   tree, 5 trials   -12.6       -0.048    +14.9   n/a         n/a       n/a          t05-top-tree-trials.rst
s06    mdc_slice   0b1b5ec   GDS, views       n/a         n/a       n/a     0           n/a       n/a          t05-top-tree-trials.rst, section 3
s07    mdc_slice   f2f5245   GDS, sign-off    +48.2       0         +8.8    0           0         3,037        t05-top-tree-trials.rst, section 3
c04    CI          25dca58   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
t05    mdc_top     bc02458   GDS, sign-off    -286.1      -29.01    -41.1   0           0         10,678       t05-top-tree-trials.rst, section 4
k03    both        bc02458   own checks       n/a         n/a       n/a     n/a         n/a       n/a          t05-top-tree-trials.rst, sections 3, 5
f03    both        bc02458   flat timing      -286.1      -29.359   -43.1   n/a         n/a       n/a          t05-top-tree-trials.rst, section 6
t06A   mdc_top     7dfc08d   global route     -95.5       n/a       +14.6   >24 iter.   n/a       n/a          t06-top-closure.rst, section 3
t06D   mdc_top     7dfc08d   global route     -6.5        n/a       n/a     0           n/a       n/a          t06-top-closure.rst, section 3
t06    mdc_top     825ae03   GDS, sign-off    -169.4      -13.22    -39.2   0           0         10,906       t06-top-closure.rst, sections 4, 5
s07b   mdc_slice   3e18389   sign-off         +48.2       0         +8.8    0           0         3,037        t06-top-closure.rst, section 5
f04    both        825ae03   flat timing      -169.4      -13.336   -52.2   n/a         n/a       n/a          t06-top-closure.rst, section 6
k04    both        825ae03   own checks       n/a         n/a       n/a     n/a         n/a       n/a          t06-top-closure.rst, section 7
t06e   mdc_top     825ae03+  ECO, timing      -89.3       -1.486    -40.5   0           0 (DRT)   n/a          t06-top-closure.rst, section 8
c05    CI          0a75779   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
t06e2  mdc_top     c4a1b76   ECO, measures    -79.0       n/a       +10.6   0           0 (DRT)   n/a          t06-top-closure.rst, section 9
a04    both        e4ea9a3   make signoff     -51.5       -0.641    -8.0    0           0         11,820       a04-clean-signoff.rst
a04s   mdc_slice   d1c61e9   release run      +48.2       0         +8.8    0           0         3,037        a04-clean-signoff.rst, section 7
a04t   mdc_top     f775492   sign-off         -51.5       -0.641    -8.0    0           0         11,820       a04-clean-signoff.rst, section 7
h01    both        9aa6342   make handoff     n/a         n/a       n/a     n/a         n/a       n/a          a04-clean-signoff.rst, section 7
c06    CI          be31d93   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
d01    mdc_top     d77c248+  routed base      -118.0      n/a       -35.7   0           0 (DRT)   n/a          t07-top-clock-eco.rst, section 3
d02    mdc_top     d77c248+  tree, trial      n/a         n/a       n/a     n/a         n/a       n/a          t07-top-clock-eco.rst, section 3
t07e   mdc_top     d77c248+  ECO repair x 2   -25.0 est   n/a       +20.0   n/a         n/a       n/a          t07-top-clock-eco.rst, section 3
t07d   mdc_top     d77c248   ECO, measures    -65.5       n/a       -70.5   0           0 (DRT)   n/a          t07-top-clock-eco.rst, section 4
a05    both        d77c248   make signoff     n/a         n/a       n/a     0           n/a       n/a          t07-top-clock-eco.rst, section 5
a05e   mdc_top     93cdabb   ECO, sign-off    -55.9       -0.342    -42.2   0           0         n/a          t07-top-clock-eco.rst, section 6
a05f   mdc_top     e96e484   ECO, measures    -79.6       n/a       -30.4   0           0 (DRT)   n/a          t07-top-clock-eco.rst, section 7
c07    CI          79b6aea   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
a07    mdc_top     b31f3d2   ECO repair       -20.6 est   n/a       -46.1   n/a         n/a       n/a          t08-top-eco-parasitics.rst, section 3
a09    mdc_top     d45382b   ECO x 2, sign-o  -26.6       -0.062    +10.9   0           0         n/a          t08-top-eco-parasitics.rst, sections 3, 4
a10    mdc_top     d45382b   ECO round 2      -34.5       n/a       +2.5    0           0 (DRT)   n/a          t08-top-eco-parasitics.rst, section 3
a11    mdc_top     aa71c3e   ECO x 3, sign-o  -4.2        -0.007    +15.2   0           0         n/a          t08-top-eco-parasitics.rst, section 5
a12    mdc_top     a3a5267   ECO x 4, sign-o  +8.2        0         +11.7   0           0         n/a          t09-top-port-skew.rst, section 1
a13    both        be174d3   make signoff     n/a         n/a       n/a     0           n/a       n/a          t09-top-port-skew.rst, section 5
a14    mdc_top     be174d3+  ECO x 5, sign-o  +10.2       0         +18.9   0           0         n/a          t09-top-port-skew.rst, section 3
a15    both        0cca701   make signoff     +0.9        0         +18.2   0           0         11,836       a15-clean-signoff.rst
f05    both        dabdfd6   risk paths       +0.9        0         +12.9   n/a         n/a       n/a          a15-clean-signoff.rst, section 4
p01    mdc_top     0cca701+  ECO round 1      -30.1       n/a       +18.4   n/a         n/a       n/a          a15-clean-signoff.rst, section 2
p02    mdc_top     0cca701+  ECO round 1      -30.0       n/a       +18.4   n/a         n/a       n/a          a15-clean-signoff.rst, section 2
p03    mdc_top     0cca701+  ECO round 1      -30.0       n/a       +18.4   n/a         n/a       n/a          a15-clean-signoff.rst, section 2
b01    mdc_slice   8013a35   slice budgets    +14.3       0         n/a     n/a         n/a       n/a          a15-clean-signoff.rst, section 5
h02    both        0cca701   make handoff     n/a         n/a       n/a     n/a         n/a       n/a          a15-clean-signoff.rst, section 5
a15s   mdc_slice   0cca701   release run      +48.2       0         +8.8    0           0         3,037        a15-clean-signoff.rst, section 7
a15t   mdc_top     13b9d61   release run      +0.9        0         +18.2   0           0         11,836       a15-clean-signoff.rst, section 7
k22    both        cdb6f19+  risk paths       +0.9        0         +12.9   n/a         n/a       n/a          a15-clean-signoff.rst, section 4
k23    both        cdb6f19+  flat fault       -1,213.3    -2.303    +31.9   n/a         n/a       n/a          a15-clean-signoff.rst, section 7
x23    mdc_slice   b78a55b   abstract check   n/a         n/a       n/a     n/a         n/a       n/a          x23-slice-abstract.rst
p11    mdc_top     cdb6f19+  routed base      -120.9      -4.090    -29.8   n/a         n/a       n/a          p11-top-base-families.rst
p16b   mdc_top     13b3853+  global route     -9.9 (GR)   -0.018    -41.1   0 (first)   n/a       n/a          p11-top-base-families.rst, section 5
p21    mdc_top     11ba968+  ECO round 1      +13.7       0         +18.4   n/a         n/a       n/a          p11-top-base-families.rst, section 6
m20    mdc_top     cdb6f19+  capture trial    n/a         n/a       n/a     n/a         n/a       n/a          m21-capture-mutants.rst, section 4
m21    mdc_top     ebc5a4a   bench, mutants   n/a         n/a       n/a     n/a         n/a       n/a          m21-capture-mutants.rst
m22    mdc_top     ebc5a4a   bench, coverage  n/a         n/a       n/a     n/a         n/a       n/a          m21-capture-mutants.rst, section 3
m23    mdc_top     173b073   capture, gates   n/a         n/a       n/a     n/a         n/a       n/a          m21-capture-mutants.rst, section 4
m24    mdc_top     173b073   design check     n/a         n/a       n/a     n/a         n/a       n/a          m21-capture-mutants.rst, section 4
d11    mdc_top     cdb6f19   global route x2  n/a         n/a       n/a     0           n/a       n/a          d11-top-repeatability.rst
d12    mdc_top     cdb6f19   global route     n/a         n/a       n/a     0           n/a       n/a          d11-top-repeatability.rst
d13    mdc_top     e5e7b7a   routed base      -116.8      n/a       -35.0   0           0 (DRT)   n/a          d11-top-repeatability.rst
d14    mdc_top     e5e7b7a   DRT, 1st iter.   n/a         n/a       n/a     0           n/a       n/a          d11-top-repeatability.rst
b02    both        2c950a0   budget check     n/a         n/a       n/a     n/a         n/a       n/a          b02-slice-budget-set.rst
b03    both        2c950a0   budget faults    n/a         n/a       n/a     n/a         n/a       n/a          b02-slice-budget-set.rst
b04    both        67fbd8b   flat, budgets    +0.9        0         +9.8    n/a         n/a       n/a          b02-slice-budget-set.rst
a16    mdc_slice   9b904ca   GDS, sign-off    +4.1        0         +0.5    0           0         3,027        b02-slice-budget-set.rst
a17    mdc_slice   5d97d68   GDS              n/a         n/a       n/a     0           n/a       n/a          b02-slice-budget-set.rst
a18    mdc_slice   f78391c+  GDS, sign-off    +46.6       0         +7.8    0           0         3,251        b02-slice-budget-set.rst
t16    mdc_top     7d68d23+  routed base      -42.5       n/a       -51.1   0           0 (DRT)   n/a          b02-slice-budget-set.rst
t17    mdc_top     7d86aeb-  routed base      -49.6       n/a       -31.7   0           0 (DRT)   n/a          b02-slice-budget-set.rst
t17e   mdc_top     7d86aeb-  ECO 1, routed    -29.8       n/a       -9.1    0           0 (DRT)   n/a          b02-slice-budget-set.rst
c10    CI          d051d3a   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
c11    CI          7d86aeb   make ci           n/a         n/a       n/a     n/a         n/a       n/a          this table, note below
r21    mdc_top     a795731   proofs           n/a         n/a       n/a     n/a         n/a       n/a          r21-top-rtl-predecode.rst
r22    mdc_top     8c35b51   proofs           n/a         n/a       n/a     n/a         n/a       n/a          r21-top-rtl-predecode.rst
r23    mdc_top     8c35b51   bench, mutants   n/a         n/a       n/a     n/a         n/a       n/a          r21-top-rtl-predecode.rst
r24    mdc_top     8c35b51   synthesis        n/a         n/a       n/a     n/a         n/a       7,538        r21-top-rtl-predecode.rst
r25    mdc_top     8c35b51   equiv, error     n/a         n/a       n/a     n/a         n/a       n/a          r21-top-rtl-predecode.rst
r26    mdc_top     8c35b51   rtl, synthesis   n/a         n/a       n/a     n/a         n/a       n/a          r21-top-rtl-predecode.rst
r27    mdc_top     bf2a887   synthesis        n/a         n/a       n/a     n/a         n/a       7,509        r21-top-rtl-predecode.rst
r28    mdc_top     a795731   synthesis        n/a         n/a       n/a     n/a         n/a       7,535        r21-top-rtl-predecode.rst
r29    mdc_top     8c35b51   unplaced STA     n/a         n/a       n/a     n/a         n/a       n/a          r21-top-rtl-predecode.rst
p22    mdc_slice   95775cc   probes           n/a         n/a       n/a     n/a         n/a       n/a          a19-budget-closure.rst
b05    both        95775cc   budget check     n/a         n/a       n/a     n/a         n/a       n/a          a19-budget-closure.rst
p23    mdc_top     2350057   probes           n/a         n/a       n/a     n/a         n/a       n/a          a19-budget-closure.rst
a19    mdc_slice   2350057   GDS              n/a         n/a       n/a     0           n/a       n/a          a19-budget-closure.rst
a20    mdc_top     4cc3236   tree, error      n/a         n/a       n/a     n/a         n/a       n/a          a19-budget-closure.rst
a21    mdc_slice   ffad228   GDS              n/a         n/a       n/a     0           n/a       n/a          a19-budget-closure.rst
b06    both        90800a3   budget check     n/a         n/a       n/a     n/a         n/a       n/a          a19-budget-closure.rst
b07    both        90800a3   budget check     n/a         n/a       n/a     n/a         n/a       n/a          a19-budget-closure.rst
a22    mdc_slice   859196d   sign-off         +46.3       0         +12.1   0           0         3,256        a19-budget-closure.rst
a22e   mdc_top     90800a3   ECO 2, routed    -1.4        n/a       -9.9    0           0 (DRT)   n/a          a19-budget-closure.rst
a22f   mdc_top     90800a3   ECO 3, routed    +9.9        n/a       +13.2   0           0 (DRT)   n/a          a19-budget-closure.rst
a23    mdc_slice   2f790a4   sign-off         +46.3       0         +12.1   0           0         3,256        a23-release-candidate.rst
a23b   mdc_top     2f790a4   routed base      -34.8       n/a       -81.7   0           0 (DRT)   n/a          a23-release-candidate.rst
a23e   mdc_top     2f790a4   ECO 4, routed    +18.1       n/a       +14.9   0           0 (DRT)   11,821       a23-release-candidate.rst
a23t   mdc_top     2f790a4   sign-off         +18.1       0         +14.9   0           n/a       n/a          a23-release-candidate.rst
r30    mdc_top     07f8b77   bench, proofs    n/a         n/a       n/a     n/a         n/a       n/a          a24-credit-region-writeback.rst
r31    both        e4809e9   new tests        n/a         n/a       n/a     n/a         n/a       n/a          a24-credit-region-writeback.rst
r32    both        07f8b77   new tests        n/a         n/a       n/a     n/a         n/a       n/a          a24-credit-region-writeback.rst
a24    mdc_slice   07f8b77   sign-off         +30.8       0         +1.8    0           0 (DRT)   n/a          a24-credit-region-writeback.rst
a24g   mdc_top     2a1f8cb   global route     -107.8      -7.838    n/a     0 (stop)    n/a       n/a          a24-credit-region-writeback.rst
a24b   mdc_top     97a1702   routed base      -49.3       n/a       -49.9   0           0 (DRT)   n/a          a24-credit-region-writeback.rst
a24e   mdc_top     97a1702   ECO 1, legal.    +7.0        n/a       +10.6   n/a         n/a       n/a          a24-credit-region-writeback.rst
c12    CI          97a1702   make ci           n/a         n/a       n/a     n/a         n/a       n/a          a24-credit-region-writeback.rst
p30    mdc_slice   07f8b77   probe            n/a         n/a       n/a     n/a         n/a       n/a          a25-slice-port-timing.rst
a25    mdc_slice   6706684   sign-off (part)  -2.6        -0.005    +0.0    0           0 (DRT)   n/a          a25-slice-port-timing.rst
a25b   mdc_top     6706684   routed base      -28.8       n/a       -54.6   0           n/a       n/a          a25-slice-port-timing.rst
a25e   mdc_top     6706684   ECO 1, routed    -55.0       n/a       -15.7   n/a         n/a       n/a          a25-slice-port-timing.rst
p31    mdc_slice   6706684   probe            n/a         n/a       n/a     n/a         n/a       n/a          a25-slice-port-timing.rst
tb29   mdc_top     6706684+  bench, faults    n/a         n/a       n/a     n/a         n/a       n/a          a25-slice-port-timing.rst
tb30   mdc_top     1d09e3b   bench, config    n/a         n/a       n/a     n/a         n/a       n/a          a25-slice-port-timing.rst
p32    mdc_slice   3bf0278   probe            +19.3       0         +14.4   n/a         n/a       n/a          a25-slice-port-timing.rst
a26    mdc_slice   ab7a66b   sign-off PASS    +19.3       0         +14.4   0           0         3,320.9      a25-slice-port-timing.rst
b29    mdc_top     1d09e3b   bench (ERROR)    n/a         n/a       n/a     n/a         n/a       n/a          a25-slice-port-timing.rst
tb31   mdc_top     6233931   bench build      n/a         n/a       n/a     n/a         n/a       n/a          a25-slice-port-timing.rst
b30    mdc_top     6233931   bench            n/a         n/a       n/a     n/a         n/a       n/a          a25-slice-port-timing.rst
a26b   mdc_top     3bf0278   routed base      -52.2       n/a       -37.1   0           0 (DRT)   n/a          a25-slice-port-timing.rst
a26e1  mdc_top     3bf0278   ECO 1, legal.    +17.9       n/a       +16.2   n/a         n/a       n/a          a25-slice-port-timing.rst
a26r   mdc_top     3bf0278   ECO 1, routed    -44.2       n/a       +8.9    n/a         n/a       n/a          a25-slice-port-timing.rst
a26e2  mdc_top     3bf0278   ECO 2, routed    -13.1       n/a       +17.1   n/a         0 (DRT)   n/a          a26-top-closure.rst
a26e3  mdc_top     3bf0278   ECO 3, routed    -2.1        n/a       +17.4   n/a         0 (DRT)   n/a          a26-top-closure.rst
v01    mdc_top     b88a586+  Vt swap trial    +106.2 (!)  n/a       n/a     n/a         n/a       n/a          a26-top-closure.rst
v02    mdc_top     b88a586+  Vt swap trial    +9.1        n/a       +17.4   n/a         n/a       n/a          a26-top-closure.rst
a26v   mdc_top     b88a586   Vt stage         +9.1        n/a       +17.4   n/a         0 (DRT)   n/a          a26-top-closure.rst
a26    mdc_top     b88a586   sign-off PASS    +5.4        0         +17.4   0           0         11,785.9     a26-top-closure.rst
a26f   both        b88a586   flat timing      +14.8       0         +12.6   n/a         n/a       n/a          a26-top-closure.rst
=====  ==========  ========  ===============  ==========  ========  ======  ==========  ========  ===========  =====================================

Trials a07 to a11 ran the top's ECO on copies of run a05's build (the
slice of d77c248 signed off, the top's base routed). a07's figures are
its ECO's own after legalization (it was stopped in detailed routing);
a10's are its ECO's own on the routed result. a09, a11 and a12 were
signed off in their builds ("sign-o" is sign-off): their slack, hold (FF)
and DRC columns are sign-off's. a14 is a fifth round of the ECO that
dbe440d commits, on a12's result in a work folder of its own, signed off
there (SIGNOFF PASS in that copy; not a clean run). a13 and a15
are clean runs; a13 was stopped in its top's ECO, and a15's state is in
its record.

Notes on the table: the t runs' WNS is the placed figure after repair, and
the global-route figures are in the record (-93.9 ps for run 4). A commit
with ``+`` means the run took uncommitted RTL of that hour, which the
following commit holds. The s01 area is the logic of the chosen
``LINE_BUFFERS`` 1 without the macros; the t01 area is the placed standard
cells.

For s03 the slack is sign-off's (functional mode, scan held off) and the
DRC column sign-off's drc check. For t03 setup is the flow's at global
route after repair, hold the global-route figure at FF before any routed
repair, and DRC the router's markers; the top's sign-off run is in the
README. f01 is flat timing of both routed levels at SS (setup) and FF
(hold).

Run c02 is ``.ci/run`` on a fresh clone of 36c5f74 with an empty home
folder: 9 of 9 steps passed in 2,005 s (33 min), on a machine that was
running both levels' sign-off at the same time. Coverage and the four-state
run joined CI with it. The time is over the 20-minute aim; the mutant runs of
the two levels take most of it.

For s04 the slack columns are sign-off's, which passed before the routing
check ruled the database out (no DRC ran). For s05 and t04 they are
sign-off's worst over corners and modes, and DRC is sign-off's drc check.
t04 was signed off with the slice of s05 in place. f02 is flat timing of
t04 with s05: setup at SS, hold at FF.

Run c03 is ``.ci/run`` on a fresh clone of 144582c with an empty home
folder: 9 of 9 steps passed in 1,328 s (22 min), beside the top's
sign-off runs.

Run a01 is ``make signoff`` on a fresh clone of 1d4d135 with an empty home
folder (3 h 4 min): its slack, hold, DRC and area columns are the top's
sign-off; its slice reproduced s05 exactly. t05e is the last of five
trials of the top's tree stage on t04's placement, timed one corner at a
time with placement parasitics (``flow/common/stage_timing.tcl``): setup at
SS, hold at FF. s06 was routed and not signed off; s07's columns are its
sign-off, which passed.

Run c04 is ``.ci/run`` on a fresh clone of 25dca58 with an empty home
folder: 9 of 9 steps passed in 1,281 s (21 min), beside the top's detailed
routing of run t05.

Run t05 is the top against the views of s07, built to the tree stage with
the flow of f2f5245 and from global route on with bc02458; its columns are
its sign-off with s07 in place.

Trials t06A (placement density 0.65) and t06D (0.50) ran from the floorplan
of 7dfc08d; their WNS is the tree stage's at SS with placement parasitics
and their hold the tree stage's at FF, and t06A's global route was stopped
after 24 extra iterations. Run t06 is the top of 825ae03 with the slice of
s07 in place; its columns are its sign-off (setup at SS, hold the worst
over corners and modes, shift FF). s07b is the database of s07 signed off
again in the project's checkout, with the die-area goal. f04 is flat timing
of t06 with s07 on sign-off's extraction: setup at SS, hold at FF in shift.

Run t06e is the ECO stage's scripts, committed after it (hence the ``+``),
on a copy of t06's routed database in a work folder of its own, judged by
sign-off's timing, electrical and clocks checks alone; DRC is the router's
markers.

Run c05 is ``.ci/run`` on a fresh clone of 0a75779 with an empty home
folder: 10 of 10 steps passed in 1,179 s (20 min), the RTL's proofs among
them.

Run c06 is ``.ci/run`` on a fresh clone of be31d93 with an empty home
folder: 10 of 10 steps passed in 1,257 s, beside the top's two sign-off
runs of section 7 of the a04 record.

Run c07 is ``.ci/run`` on a fresh clone of 79b6aea with an empty home
folder: 10 of 10 steps passed in 1,279 s, beside trial a05f.

Run a15 is ``make signoff`` on a fresh clone of 0cca701 with an empty home
folder, stopped once at the end of a session and gone on in its build
(6 h 19 min of run time); its columns are the top's sign-off, and its
area the top's own cells. Its slice signs off with the figures of s07.
f05 is ``make risk-paths`` on a15's levels (setup at SS, hold at FF), b01
is ``make slice-budgets`` on a15's slice (the least setup slack of a port
group at the top side that the hand-off measured), h02
is ``make handoff`` in a15's build, and a15s and a15t are the two levels'
``signoff run --release`` on copies of a15's build. Release 1.0 is commit
13b9d61.

Runs p01 to p03 are diagnostics of a15's first ECO round up to
legalization, with reports added to a scratch copy of 0cca701's
``eco.tcl`` (hence the ``+``), p02 and p03 with a 20 ps setup margin in
its hold repair; their columns are the ECO's measure after legalization.

Run k22 is ``make risk-paths`` on a15's levels with the report's groups
of the commit after it (hence the ``+``): setup at SS, hold at FF, as f05.

Run k23 is the top's flat-timing release fault, its build and command run
by hand on copies of a15's files with the fault of the following commit
(hence the ``+``): its columns are flat timing of the damaged copy at SS,
and the clean copy passes with +0.9 ps.

Run c09 is ``.ci/run`` on a fresh clone of 3ba14ce (release 1.0 declared)
with an empty home folder: 10 of 10 steps passed in 1,479 s.

Run x23 is ``make slice-abstract`` and its fault target at b78a55b on
a15's levels with the slice views that the flow writes (x21): the views'
arcs against flat timing per port group at SS, TT and FF. x22 is the same
views written after a full timing update, and x24 its comparison; x25
writes the views with the fix of 2347305, and x26 is the diagnostics. The
record holds all six.
Runs p11 to p21 are probes of a15's routed base and of its tree-stage
database in sessions of their own, from a scratch script that loads the
top as ``eco.tcl`` does (hence the ``+``): p11 is the base on the ECO's
extraction, grouped into setup families; p16b is the global-route hook of
13b3853 on a15's ``4_cts.odb`` and ``4_cts.sdc``, stopped before detailed
routing, with its figures on global-route parasitics after the repair; p21 is round 1 of the
ECO of 11ba968 up to its measure after legalization, as p01 to p03.
Runs d11 to d14 repeat the top's layout from a15's synthesis, two at a
time on four cores each with the committed thread count. d11's two
builds agree at every stage. d12 and d11 differ from the tree stage on,
in the order of the same cells, and d13 and d14 (with the fix of
e5e7b7a) agree through global route and the router's first iteration.
d13's slack and hold are the ECO's measure of its routed base (setup at
SS, hold at FF), as in a15's base row of its record.

Runs b02 to b04 are the budget check on copies of a15's sign-off layouts
and extraction with the set of 9b904ca: b02 derives the set, b03 is its
fault target, and b04 flat timing with the paths through each port group
beside the two sides' sum (its columns are flat timing's, SS setup and FF
hold). Trials a16 to a18 rebuild the slice against the set; a16 ran the
slice's sign-off (27 checks passed, the record failed on the moved setup
slack), a17 and a18 were timed by the budget check's slice side on the
flow's own extraction, and a18 has the slice hold margin of f78391c (hence
the ``+``) and ran the slice's sign-off too. Trial t16 is the top's layout on a16's slice with the flow of
7d68d23 and the global-route hook of 0931754 (hence the ``+``); its
columns are the ECO's measure of the routed base. Trial t17 is t16 with
the east input's predecode and one-hot beat tail of cd207fb and 0393289
(the files of 7d86aeb's design, hence the ``-``); its columns are the
ECO's measure of the routed base, and t17e's those of its ECO's first
round routed (+14.2 ps of setup and +10.7 ps of hold after legalization);
it was stopped by hand in the second round. a18's sign-off
passed 27 checks and failed the record on the cell area that its hold
repair margin added (3,250.9 against 3,036.9 um2). Run c10 is ``.ci/run``
on a fresh clone of d051d3a with an empty home folder: 10 of 10 steps in
1,923 s, and c11 the same on 7d86aeb, with the east input's predecode and
one-hot beat tail: 10 of 10 in 2,225 s.


Runs r21 to r29 are the table index predecode and the one-hot beat tail
of the east input, from a clone with an empty ``build/``: r21 and r22 are
``make formal``'s script, r23 the top's function checks, r24, r27 and r28
the top's synthesis with the slice's views of an earlier build (area is
the synthesized standard cells), r25 and r26 the sign-off's ``equiv`` and
``rtl`` checks on r24, and r29 OpenSTA on the unplaced netlists of r27
and r24 from a scratch script outside the repository.

Runs p22 to b06 close the budget set's two sides. p22 and p23 are probe
sessions on a18's slice and on t17's first routed ECO round; b05, b06
and b07 are the budget check's script on t17's first and a22's first and
second routed rounds with the flow's extraction of the top. a22's slice
row is its sign-off (record failed on cell area only), a22e and a22f its ECO's
own measure of the second and third rounds, routed. a19 and a21 are slice layouts (a21 from a copy of a18's tree
stage) judged by ``make slice-budgets`` on the flow's extraction, which
gives a18's sign-off figures exactly; neither was signed off. a20 stopped
in the top's tree stage on a stale handle in the clock join.

Run a23 is ``make signoff`` on a fresh clone of 2f790a4 beside the locked
limits, with an empty home folder and an empty ``build/``; it was stopped
in the top's sign-off. Its slice row is the slice's sign-off (SIGNOFF
PASS, 29 checks, lock and record compared), a23b and a23e are the ECO's
own measure of the routed base and of the fourth and last round, routed;
a23e's area is a scratch count of standard cells on the final database.
a23t is the top's sign-off: SIGNOFF PASS, 31 checks, lock and record
compared. a23 was stopped in flat timing.
a23's routed base and routed slice are the same files as trial a22's
(runs/d11-top-repeatability.rst, section 6).

Runs r30 to r32 check the RTL of the credit, region and writeback mends
(07f8b77) and the new bench tests, before the mends (r31, each new test
fails) and after them (r32, each passes). a24 is the main build's layout
of that RTL: its slice row is the slice's sign-off as far as it was read
(``electrical`` failed on one pin's slew at SS and ``clocks`` on one
clock pin's slew at TT), a24g the top's
global-route stage that stopped on GRT-0232 in its setup repair, and a24b
the ECO's measure of the routed base after 97a1702. No ``make signoff``
has run on it.

Run a25 is ``make signoff`` of 6706684 in a fresh clone; the session's
end stopped it in the slice's sign-off (its row: the checks that had
reported, two of them failed) and in the top's second ECO round. a25b and
a25e are the ECO's own measure of the top's routed base and routed first
round. p30 and p31 are probes of a24's and a25's slice databases. tb29
and tb30 are Verilator trials of the bench: the credit audit on the
unchanged and on a faulty RTL (tb29, bench of 6b66855), and the config
test with the model before and after 1d09e3b (tb30). a26 is ``make signoff`` of 3bf0278 in a fresh clone; its
slice row is the sign-off of its slice from the checkout moved to
ab7a66b (the bench split into processes and the slice's record renewed;
flow and RTL unchanged): SIGNOFF PASS, 29 checks, lock and record
compared. p32
reads a26's routed slice with the flow's extraction, as sign-off reads
it. b29 and b30 are ``signoff run --only lock,design,bench`` of the top;
b29's bench build did not end within sign-off's hour, tb31 is the split
bench's build and runs with sign-off's commands. a26b and a26e1 are the
ECO's own measure of a26's routed top base and of its first round after
legalization, a26r that round routed. a26e2 and a26e3 are the second and
third rounds routed, as the next round read them, after the build went on
in a fresh clone of de8f907 (runs/a26-top-closure.rst). v01 and v02 are
trials of ``flow/mdc_top/eco_vt.tcl`` on a26e3's database, from a copy of
the script before its commit (v01 judged swaps without reading the
extraction again, and its +106.2 ps is that error, not a slack). a26v is
the ECO's measure of a26's top after the threshold-voltage stage in
``make mdc_top-eco`` at b88a586, and the a26 top row that top's sign-off
(SIGNOFF PASS, 31 checks, lock and record compared). a26f is flat timing
of both levels on a26 (SS func, SS shift and FF func; its FF shift
session had not ended when it was recorded).
