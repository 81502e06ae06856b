Top closure
===========

The top of the run record Top back end (layout of commit 1fc0464) missed
setup by 275 ps at SS and hold by 65 ps at FF in sign-off, with 122,942 cells
of its own. Its clock groups had been balanced and its hold repaired on wires
estimated from the placement, and the routed clock came out up to 100 ps off
that estimate. The runs below took the top from there. Each is a full build
of the top from its netlist with the routed slice's views, on four threads
but the detailed router and the routed repair, which take eight.

Causes and fixes
----------------

The worst setup path of the baseline ran from ``rec0_data[276]`` through 17
hold buffers to ``u_ingress.g_stream[0].record_q[276]``::

    rec0_data[276] (in)                    889.68
    hold108007/Y (BUFx2_ASAP7_75t_R)       938.22
    ...                                    (16 more hold buffers)
    record_q[276]$_DFF_P_/D               1695.85   slack -277.10

The hold buffers had been put in on estimated wires, against a reference
register chosen before any wire was estimated, and the ingress register group
(644 flip-flops spread over the west strip) read 553 to 758 ps on the global
routes, 200 ps of spread inside one group. The fixes, in the order they went
in:

- Constraints are read again once the parasitics of a stage are estimated or
  extracted, so the port budgets count from the mean arrival on those wires.
- Hold is repaired on the global routes only, after the groups are balanced
  again there; the clock tree's cells are held in place from the tree on.
- The first and last registers of each interface are fenced beside their
  pins (40% density, 4 um from the edge), and the input groups are aimed
  30 ps before the target and the output groups 30 ps after it.
- Scan chains are stitched group by group of the clock tree, with the
  reference clock's flip-flops last: 62 hops between groups in place of
  thousands, each of which met the 5% derate on two unshared trees.
- The last misses are repaired on the extracted routes in rounds that are
  routed again and taken back if they lose (tool settings in ``tools/``).
- A buffer drives the nine ``ref_clk`` flip-flops, and the repairs keep every
  port buffer.
- The core reset synchronizer stands beside the middle channel: placed by
  the host edge, its reset of the transport's ready ports missed setup by
  98 ps.
- The grid follows the drop study (run record Top IR drop), with the denser
  M7 straps over the slices only.

Attempts
--------

=== ========= ===================================================== =====================================================
Run Commit    What the reports showed                               Fix
=== ========= ===================================================== =====================================================
1   46ef258   global route stopped (GRT-0080): ``scan_out[5]`` and  scan pins step off any other port's slot; the
              ``scan_clk`` on one pin slot, put there by the scan   floorplan stops on a shared slot
              stitch
2   57d1bbe   stopped in the router by hand: the balance on the     late groups give back delay buffers instead of
              global routes delayed the slices four times (pins     delaying the slices
              245 to 404 ps) for the ingress group at 558 ps
3   0aad59b   routed: setup -385.1 ps SS, hold -45.6 ps; after two  port registers fenced beside their pins
              routed repair rounds -275.6 ps and +3.3 ps FF; the
              same ingress paths through 25 hold buffers;
              ``hb_clk`` 273.3 ps with repeaters every 135 um
4   565a9c9   trial to global route: ingress group tight (469 to    fences at 40% density and 4 um from the edge;
              474 ps), but 1,120 hold fixes found no room beside    input and output groups aimed 30 ps either side
              the exclusive fences and one gcell edge overflowed    of the target
5   565a9c9,  routed: setup -119.3 ps SS, hold -68.1 ps FF; after   slices no longer delayed past the pin and
    with the  two rounds -63.3 and +4.3 ps; 91,740 cells; slice     insertion limits (review finding R3-1)
    aims of   pins 370 to 392 ps after one slice delay
    07608b4
6   07608b4   global route stopped (GRT-0232): 149% beside the PLL  denser M7 straps over the slices only
              ring with M7 straps every 2.7 um over the whole die
7   d8c0267   routed: setup -98.5 ps SS (core reset synchronizer to reset synchronizer beside the middle channel;
              ``rck_req_ready``), hold +2.3 ps FF after three       the cut M9 strap pieces 2 um apart
              rounds; two router markers, M9 spacing between VDD
              and VDD_PLL at the PLL's cut straps
8   a28c6bf   global route left 3 tracks over on one gcell          up to five tracks are left to the router
              edge, a wide clock net beside a slice's west edge
9   dfe475f   with port buffers and a second slew repair on the     no second slew repair; port groups aim at the
              global routes, the router left 52 markers beside      target
              the PLL ring (35 shorts), and extraction refused
              the shorts (RCX-0577)
10  17ecd40   routed clean, but with port buffers in, placement     mux and select inverter placed east of the
              put the core clock mux north of the keep-out: the     keep-out level with CLKOUT and held
              mux took 75 ps (132 ps slew), ``tp_clk`` 187.7 ps,
              setup -326.7 ps SS
11  fb8c863   release run: setup -262.9 ps SS; the routed repair's     the shift round repairs hold alone
    (release) shift round ran the slew and load repair under the
              shift constraints, which give every path ten periods:
              3,552 buffers and 2,855 new sizes, and func went from
              -132.9 to -284.3 ps
12  ef3b62d   routed: groups near the root 70 ps earlier than on    groups balanced a third time on the extracted
              the global routes (means 388 to 514 ps against 556);  routes (159 delay buffers, means 513 to 562 ps);
              the last chain ended on a ``ref_clk`` flip-flop       reference flip-flops head chain 0; ``ref_clk``
              (crossings)                                           pin buffer
13  ef3b62d,  trial: the global-route shift round without sizing    taken back; the global-route shift round stays
    changed   down took 3,871 buffers and overflowed global
              routing
14  aa39f85   after the third balance, setup -176.2 ps SS (TNS      ECO stage: 54 of 228 hold buffers on failing
              -2,060 ps): nine hold buffers of about 300 ps on      setup paths taken out where the hold slack
              ``rck_req_data[8]`` to ``u_read_check.ready_q``       through each covers its delay
15  aa39f85   final -138.2 ps SS: of the three hold buffers left    the shift rounds time both modes at once
    (rebuilt) on the worst path (242 ps at SS), two came from the   (func's SS and FF scenes loaded beside shift's)
              shift rounds of the routed repair and the ECO, which
              saw 5 ns of setup slack under the shift constraints
16  a676b97   final +0.8 ps SS in the flow, hold +10.1 ps FF in     long nets get a repeater halfway; the ECO's
              both modes; sign-off -1.5 ps SS on 2 endpoints
              (``hb0_cpl_tag[3]`` to the gather), 22 pins over the  round for both modes repairs setup to 10 ps
              slew limit at SS (worst 456.5 ps on a 347 um net)
17  trial     repeaters halfway along the 62 nets with a load over  nets past the PLL keep their wires; weak
              230 ps: 8 router markers at the PLL's corners, where  buffers that drive them are made stronger
              the nets between the west strip's halves pass it;
              moved just north or south of it: 17 markers
18  1231260   ``--only slack,electrical``: slack passes (+3.5 ps,   the clock trunk change below, reviewed before it
              +6.0 ps), 4 pins over 320 ps on one net past the PLL  was built (design review, R4)
              (334.7 ps); slice pins 315 to 331 ps (own check)
19  trial     the nets past the PLL routed again on M4 to M7: all   on the new tree all 33 are routed again; the
    on 18     32 at once left 16 shorts and stopped extraction;     ECO's layer rule is judged there
              only the 2 over 300 ps with strong drivers: clean,
              worst 291.5 ps in the flow
20  trial     trunk buffers fixed on their sites, three drivers a   the ECO gives each slice input under 25 ps of
              column, nets past the PLL on M4 to M7: flow +9.5 ps   hold at FF a buffer where setup can pay for it
              SS, +3.3 ps shift FF; sign-off electrical passes,
              hold -3.1 ps at FF on one slice input
              (``u_slice_3/rec_data[126]``, +10.2 ps in the flow)
21  2302cee   the ECO buffers 18 slice inputs under 25 ps of hold:  a whole sign-off run of this layout: SIGNOFF
              sign-off slack passes (setup +10.8 ps, hold +0.3 ps),  PASS; the PLL ring's via windows admit nets
              electrical passes (``--only slack,electrical``)
22  trial     via windows over the ring stopped 0.144 um short of   taken back: the ring's openings are closed in the
    on 21     its east edge (floorplan): no foreign wire in the     route ECO instead, which leaves the routes before
              ring (own check), but every stage ran again and the   it as they are
              flow ended at -74.7 ps SS (ingress to ack queue,
              launch 56 ps after capture) and -4.0 ps shift FF
23  trial     route ECO: a 10 nm strip of obstruction over the      the whole opening closed round the PLL's own
    on 21     windows' last track on M5 and M6; sign-off slack      shapes
              +8.3 ps / +9.6 ps (``--only slack,electrical``,
              electrical passes), but another net turned between
              two M4 tracks through an M5 window, 0.26 um inside
24  trial     route ECO: M4 to M6 closed over the ring but for      taken back; the keep-out stays listed with run
    on 21     holes 72 nm round the PLL's shapes: 17 to 23 router   21's figure
              markers at every routing call, 12 nets left touching
              another net's metal, refused by extraction (RCX-0577)
25  trial     slice port budgets as port delays on the slices'      budgets counted as the budget check counts them
    on 21     pins in every stage (outputs leave 546 ps after the   (outputs from the early reference, inputs to the
              clock pin, inputs due 94 ps before the next edge):    late one)
              8 router markers (shorts) at the PLL ring's
              north-east corner after three calls, and again after
              the 14 nets were routed anew; extraction refused
              them (RCX-0577)
26  trial     budgets as the check counts them (453.2 ps and        budgets on the extracted routes only, so that the
    on 21     74.5 ps) in every stage: 10,165 more cells at global  stages before stay those of run 21
              route, 9,519 in the west strip; routed clean in 27
              minutes (7 in run 21); after the routed repair SS
              -99.8 ps against the budgets; the ECO's second
              routing of the nets past the PLL left 1,312 faults
              (RCX-0577)
27  trial     budgets on the extracted routes alone: the first      taken back; the budgets stay listed with run
    on 21     round's 1,603 repeaters left 3,667 router             21's figure (7 of 26 ports over)
              violations and 8,369 cells went back, the third round
              was undone, no gain (budget TNS -13.7 ns); the ECO's
              routing of the nets past the PLL left 16 faults
              (RCX-0577)
=== ========= ===================================================== =====================================================

Hold for shift against setup for func
-------------------------------------

In run 15 the worst path (flow, routed and filled, SS) still ran from
``rck_req_data[8]`` through three hold buffers to ``u_read_check.ready_q``::

    rck_req_data[8] (in)                    996.32
    hold187997/Y (HB3xp67_ASAP7_75t_R)     1112.59   99.1 ps
    _049061_/SN (FAx1_ASAP7_75t_SL)        1157.13
    hold203801/Y (HB3xp67_ASAP7_75t_R)     1242.23   85.1 ps
    hold203823/Y (HB2xp67_ASAP7_75t_R)     1300.22   58.0 ps
    ...
    u_read_check.ready_q$_DFF_P_/D         1550.42   slack -138.21

``hold203801`` came from the routed repair's shift round and ``hold203823``
from the ECO's; under the shift constraints the path has 5 ns of setup slack,
so neither round saw what it cost func. Their hold slack at FF was 35.7 ps in
func and 16.2 ps in shift, against FF delays of 25.8 and 20.5 ps, so the ECO
rule kept them. The same port paths show why the input ports need hold
buffers at all: the reference of the port budgets is a register behind a
clock gate (``u_distributor.g_slice[4].u_link.hold_q[203]``, 543.7 ps at SS,
304.4 ps at FF), while ``u_read_check`` sits in the west strip, whose clock
runs along the trunk's long wires (471.8 ps at SS, 368.1 ps at FF). Wire delay
changes less between the corners than cell delay, so the strip is 72 ps early
at SS (setup) and 64 ps late at FF (hold).

With func's SS and FF scenes loaded beside shift's in the same session, the
hold rounds put their buffers where func can pay for them:

================================== ============ ============ ============
Top, flow figures                  func SS      func FF      shift FF
                                   setup (ps)   hold (ps)    hold (ps)
================================== ============ ============ ============
run 15, final                      -138.2       +9.9         +9.9
trial, ECO round in both modes     -20.0        +10.1        +10.1
run 16, both rounds in both modes  +0.8         +10.1        +10.1
================================== ============ ============ ============

Estimated against routed clock arrivals
---------------------------------------

The per-group reports (``clock_groups_STAGE.rpt`` and
``clock_groups_STAGE_timing.rpt`` in the top's reports) give each group's mean,
earliest and latest late arrival at SS at the clock tree (wires estimated from
the placement), on the global routes before and after the balance, and routed
and extracted. In run 7 (62 groups):

=========================================== ================ ==========
Step                                        Change of a      Mean
                                            group's mean     change
=========================================== ================ ==========
placement estimate to global routes         -3 to +86 ps     +30 ps
global routes, balanced, to routed          -49 to +88 ps    +22 ps
=========================================== ================ ==========

Routed, the group means spread from 390 to 551 ps and the top's sinks from
386 to 553 ps, with the slices' pins at 319 to 341 ps against 235 ps on the
global routes. The groups fed from the trunk's east end (the east strip, the
gather's capture gates) come out 50 to 88 ps later than their global routes
foretold, and the west groups fed from the root up to 49 ps earlier, so the
error lies in the trunk's wires, whose extracted delay exceeds their global
route estimate by 60 to 100 ps. Balancing on the routed trunk (review finding
R3-2) was not done; it stays the cause of the remaining port skew and of the
slices' pins over 300 ps.

Forwarded clock ``hb_clk``
--------------------------

Three attempts missed the 150 ps: repeaters every 200 um on one minimum-width
M6 track (234.5 ps, run record Top back end), a 0.16 um M6 trunk (180 router
markers on M6's on-grid and rectangle-only rules, the same record), and
repeaters every 135 um (273.3 ps, run 3). The path is 400 um on the only
east-west layer free for it, whose minimum width gives about 12 ohm/um; more
repeaters add more buffer delay than the shorter wires save. It stays listed.

Closure run
-----------

Whole run of the top's layout of commit 6c07b44 (``signoff run
signoff/wae_top.toml -j 8 --record``), after the slice's whole run (SIGNOFF
PASS, recorded)::

    PASS  slack: setup +2.157 ps func SS, hold +6.018 ps shift FF (the check read
          FAIL only for the stale pending row wae_top:slack, since removed)
    FAIL  clocks: 13 of 14 items passed; the one failure is the stale pending
          row wae_top:clocks, since removed
    OPEN  electrical: 19 pins over 320 ps at SS (worst 353.6 ps), 4 at TT, 5 at FF
    PASS  ir 1.25 %, crossings, drc, lvs, routing, gatesim, mutants, equiv, grid
    FAIL  levels: the slice's own run lay in build/check/, not build/signoff/
    SIGNOFF FAIL wae_top (not signed off): 25 passed; failed: slack, clocks, levels; open: electrical

The slice's whole run was then repeated in its default folder (SIGNOFF PASS).
Own checks on the same layout: clock tree skew 79.7 ps and insertion 590.3 ps
pass, ``hb_clk`` 248.8 ps and the slice pins at 315.3 to 331.0 ps miss; flat
setup +9.0 ps at SS, flat hold -6.5 ps (func) and -5.5 ps (shift) at FF on
``scan_out[9]``; budgets 8 of 26 setup and 1 hold; routed scan shift of both
levels passes; the PLL keep-out has one foreign wire 16 nm inside its ring.

The route ECO of commit 1231260 (scan enable drivers made stronger) was
judged on its own layout with ``--only slack,electrical``: slack passes (setup
+3.5 ps, hold +6.0 ps), electrical 4 pins over at each corner (worst 334.7 ps
at SS, one net past the PLL). No whole run of that layout was made.

Clock trunk held on its sites
-----------------------------

On the layout of 1231260 the slices' clock pins came 313 to 329 ps at SS
(flow timing, routed and extracted). Legalization had moved the hand-placed
trunk buffers up to 41 um from their planned points (the repeater 41 um west,
the column buffers 31 and 28 um outward), so the trunk's nets routed 192 and
351 um where 102 and 178 um were planned, and the column A buffer was fed from
the centre 128 um back to the west. Along the path to ``u_slice_0/clk``:

==================== ============= ==========
Pin                  Arrival (ps)  Slew (ps)
==================== ============= ==========
``clock_root/Y``     53.2          23.2
``clock_trunk_1/A``  65.4          42.6
``clock_centre/A``   151.6         181.4
``clock_column_0/A`` 241.0         155.9
``u_slice_0/clk``    329.1         153.2
==================== ============= ==========

The tree was changed after a review (design review, R4): every hand-placed
buffer is fixed on a free site at its planned point before legalization, each
column has a driver for its north slices, one for its south slices and one for
its strip, and the slices wait for late groups only while their predicted
routed pin stays at or under 285 ps, on the extracted routes too. The own
checks and ``signoff --only`` runs of run 20 (its own build folder):

================================ ================== ==================
Figure                           1231260 (run 18)   run 20
================================ ================== ==================
slice pins (own clock check)     315.3 to 331.0 ps  255.3 to 285.1 ps
skew over every sink             79.7 ps            89.4 ps
latest sink                      590.3 ps           519.4 ps
``hb_clk``                       248.8 ps           254.4 ps
sign-off setup, func SS          +3.5 ps            +10.8 ps
sign-off hold, FF                +6.0 ps            -3.1 ps
sign-off electrical              4 pins over        pass
flat timing, hold at FF          -6.5 ps            +10.2 ps
flat timing, setup at SS         +9.0 ps            +10.1 ps
slice budgets, setup / hold      8 / 1 of 26        7 / 0 of 26
foreign wires in the PLL ring    1 net              6 wires
================================ ================== ==================

The first two rows of 1231260 come from the closure run's own checks (layout
of 6c07b44, which differs from 1231260 only in the route ECO). Run 20's hold
miss lies on a slice input, where sign-off's timing view of the slice reads
13 ps less hold slack than the flow, so the ECO now gives the slice inputs a
margin of their own (run 21). The routed offset of the slices' pins fell from
59 to 80 ps to 49 ps, while the flow still assumes 70 ps.

The nets past the PLL, routed again on M4 to M7, took 6 wire pieces of two
nets into the openings that the ring keeps for the PLL's pins (own layout
check); the openings admit any net, and this stays listed. The same rule on
the layout of 1231260 left 16 shorts (run 19), so it depends on the
corridor's load and is judged on each build by the router's markers.

Run 21 (commit 2302cee) differs from run 20 only in the route ECO, which put
a buffer before the 18 slice inputs under 25 ps of hold at FF. Its
``signoff run signoff/wae_top.toml --only slack,electrical``::

    PASS  slack        45 of 45 items passed
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row wae_top:electrical: remove the row
    figures: period_ns=10 setup_slack_ns=0.010789 hold_slack_ns=0.000344

The pending row of electrical was then removed. ``--only clocks`` passed 13 of
13 items on run 20.

Whole run of run 21
-------------------

Whole run of the layout of 2302cee (``signoff run signoff/wae_top.toml -j 8
--record``, 7,286 s), with the slice's whole run of the frozen RTL in its
default folder (SIGNOFF PASS: setup +20.8 ps, hold +11.0 ps)::

    PASS  size         43146 cells (at most 1.29e+05), buffers and ties aside; 86000 planned
    PASS  slack        setup/func/SS +10.789 ps, u_slice_4/gnt_valid to
                       u_read_check.u_grant_merge.merge_tag_q[4]$_DFF_P_/D
                       hold/func/FF +6.525 ps, u_distributor.g_slice[3].u_link.link_q[86]
                       to u_slice_3/rec_data[86]
                       hold/shift/FF +0.344 ps, hb1_cpl_tag[7] to u_gather_1.cpl_valid_q[0]
    PASS  electrical   slew/func/SS 0 pins over; worst rebuffer53936/A 0.3 ns (at most 0.32)
    PASS  clocks       port_skew/func/FF/clk_core 0.04721 ns (at most 0.05), 0 of 2819
                       port registers over; slew/func/TT 49.242 ps (at most 60)
    PASS  ir           drop/VDD 1.7544 % (at most 2) at u_slice_6; drop/VSS 1.6073 %
                       at u_slice_1; drop/VDD_PLL 0.48762 % at u_pll
    PASS  drc          ran 258 rules; 0 wires, vias or pins of the database missing from the GDS
    PASS  lvs          7 of 7 items passed
    PASS  routing      0 of 102789 signal nets open, 0 shorts, 0 violations
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS wae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off figures are in ``runs/signoff.csv``. The own checks on the same
layout (each target of ``make checks``, then ``make views``, ``make budgets``
and ``make views-compare``, one call each):

======================================= ================================= ==========
Own check                               Figure                            Verdict
======================================= ================================= ==========
clock tree: slice pins                  255.3 to 285.1 ps (limit 300)     pass
clock tree: skew, insertion             89.4 ps, 519.4 ps                 pass
clock tree: ``tp_clk`` / ``hb_clk``     93.8 ps / 254.4 ps (limit 150)    fail, listed
flat timing, func and shift             setup +10.1 ps SS, hold +10.2 ps  pass
                                        FF (func and shift)
layout measures, routed                 SLVT 2.9% of 285,443 cells; no    fail, listed
                                        cell in the ring; 6 wire pieces
                                        of two nets in it
layout measures, placed                 no cell in the ring               pass
scan shift, stitched and routed         both levels                       pass
four-state                              847 samples                       pass
views, views against flat timing        largest port difference 51.7 ps   pass
                                        (the view the more pessimistic)
slice budgets                           7 of 26 setup (worst ``ack_data``  fail, listed
                                        738.5 ps at ``u_slice_4``), hold
                                        met
======================================= ================================= ==========

Sign-off reads hold +0.3 ps in shift at FF on an input port path
(``hb1_cpl_tag[7]`` to ``u_gather_1.cpl_valid_q[0]``), where the flow's last
report gave +3.3 ps and flat timing +10.2 ps (on ``u_gather_0.wr_data[291]``
to ``u_gather_0.wr_data[35]``). The constraints time the ports from the
register nearest the mean clock arrival of all registers in the session.
Sign-off times the slices by their views, so its mean is that of the top's
16,757 clock pins (reference ``u_distributor.g_slice[4].u_link.link_q[58]``
at 405.3 ps in shift at FF); flat timing also counts the slices' 47,296
sinks, which come later by the slices' internal latency, so its inputs
start later and their hold paths read more slack. This cause is read from
the constraints; flat timing's reference register was not printed, and the
flow's last report was not read path by path.

Repeatability
-------------

A clone of commit 6a33243 with an empty build folder built both levels with
``make slice-final slice-views top-final`` in about 30 minutes (synthesis, the
slice's flow and views, the top's flow). The top's final netlist, DEF, SPEF
and GDS came out byte for byte equal (md5) to those of run 21, which the
whole run judged, as did the synthesized top netlist and the slice's routed
DEF. The sign-off itself then ran in one call from an empty build folder, in a
clone of commit 6b984a6: ``make -j2 signoff SIGNOFF_CORES=8 TOOL_THREADS=8``
(155 minutes, with the runs 25 to 27 beside it). It built both levels again
and gave::

    SIGNOFF PASS wae_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wae_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` unchanged from run 21's figures
(setup +20.8 ps and hold +11.0 ps for the slice; +10.8 ps and +0.3 ps for
the top). The lock check was not applicable in the clone, which has no
locked limits beside it; ``signoff run signoff/wae_top.toml --only lock`` and
the same for the slice passed in the working checkout. The own checks then
stopped after the clock-tree check failed on ``hb_clk`` (the listed miss),
since their make call went on only with the targets already started; flat
timing passed beside it. The own checks now run with ``make -k`` (commit
ae46bb4), and ``make -k -j2 checks budgets views-compare`` on the same build
gave run 21's figures: flat timing passes (+10.1 ps SS, +10.2 ps FF), the
clock tree's slice pins, skew and insertion pass and ``hb_clk`` misses
(254.4 ps), both levels' scan shift (stitched and routed), four-state (847
samples), placed layout measures and views against flat timing (51.7 ps)
pass, the routed layout measures miss on the 6 keep-out wire pieces, and the
budgets miss on 7 of 26 ports.

With that fix, ``make -j2 signoff SIGNOFF_CORES=8 TOOL_THREADS=8`` ran once
more in one call, in a clone of commit 219e9a4 beside the locked limits, on
the build folder of the empty-folder run (the flows found every stage up to
date), in 135 minutes::

    SIGNOFF PASS wae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels there, and every own check ran and gave
run 21's figures: the clock-tree, routed layout and budget checks fail on
the three listed misses, and the others pass.

PLL keep-out
------------

The ring's slots and via windows (plan, Floorplan) are left open for the
PLL's pins, and the router may use them for any net. In run 21 the route
ECO's second routing of the nets past the PLL put 6 wire pieces of two nets
into the M5 and M6 windows at the east edge: the M5 track there runs from
39.984 to 40.008 um, across the edge at 40.0 um, so a via on it lies 16 nm
inside. Three attempts followed, each from the database of run 21 or its
netlist (runs 22 to 24 in the table above). Closing the windows in the
floorplan kept every foreign wire out, but the whole top ran again and came
out 84 ps worse in setup. In the ECO alone, a strip over the edge's track
moved the intrusion to another net, which used a window to change M4
tracks; closing every opening round the PLL's own shapes put wide
obstructions beside tracks that routed nets already used, and left 12 nets
touching another net's metal. The keep-out stays listed with run 21's
figure. The floorplan fix of run 22 is the one that removes the cause; it
needs a closure of its own.

Slice port budgets
------------------

The budget check (``make budgets``) holds each slice port to the 650 ps of the
period that the slice leaves to the top, counted from the slice's reference
register. On run 21, 7 of 26 ports take more at SS (worst ``ack_data``,
738.5 ps at ``u_slice_4``); each has positive flat slack (+11.7 to
+65.7 ps), since the slices' own paths take less than their 350 ps.

Cause. The top's stages time the slices by their views, so a repair sees a
slice's real clock-to-output and not its budget. At global route of run 21,
``u_slice_4/ack_data[24]`` leaves 333.4 ps after the slice's clock pin, nine
repeaters of mixed size (``INVx2`` to ``BUFx16f``) take 428 ps to the
acknowledgement merge, and its three gates and a hold buffer take 221 ps: the
top's own slack is +149.6 ps, so nothing there is repaired, while the
budget's share ends 453.2 ps after the pin.

Budgets in the flow. Each attempt loaded the budgets beside the functional
constraints as late port delays on the slices' pins, counted from each
slice's clock pin: an output leaves at the end of the slice's share, and an
input is due at the end of the top's share. In flat timing of run 21 at SS
(``make budgets``) the slices' reference registers sit 171.2 ps (early) and
207.5 ps (late) behind their clock pins, whose late arrival comes 38 ps after
the early one (the top's timing on its final routes), so an output leaves
171.2 + 320 - 38 = 453.2 ps after the pin and an input is due 320 - 207.5 -
38 = 74.5 ps before the next edge at the pin (320 ps is the period less the
30 ps setup uncertainty and the top's 650 ps). Each attempt started from the
netlist and slice views of run 21 in its own build folder; the changes are
in ``runs/attempts/``.

Run 25 loaded the budgets in every stage of the top, counted from the mean
internal latency of the own clock check (226 ps): outputs 546 ps after the
pin, 93 ps tighter than the check, and inputs 94 ps, 20 ps looser. At global
route the functional repair met the budgets to -2.2 ps, before hold repair
took the paths back to -109.4 ps. The router left 21, 13 and 8 markers after
its three calls, all shorts on M3, M5 and M7 at 40.1 to 43.4 um east and
207.9 to 212.7 um north, at the PLL ring's north-east corner, and extraction
refused them. Taking the wires of the 14 nets out and routing them again
left the same 8 markers.

Run 26 counted the budgets as the check does (453.2 ps and 74.5 ps), again in
every stage. Global route held 108,594 cells against run 21's 98,429, 9,519
of the 10,165 more in the west strip (x below 80 um). The router took 27
minutes (7 in run 21) and routed clean; after the routed repair the top stood
at -99.8 ps at SS against the budgets. The route ECO's step that buffers the
slow nets and routes the nets past the PLL again on M4 to M7 then left 1,312
faults, and extraction refused them.

Run 27 loaded the budgets on the extracted routes alone (the routed repair and
the route ECO), from run 21's detailed routes, so that the earlier stages stay
those of run 21. Under the budgets the routed design read -13.7 ns of TNS at
SS against -6.0 ns without them, at the same worst path (-172.0 ps, which the
ECO later repairs). The repair's first round put in 1,603 repeaters; the
router left 3,667 violations round them and 8,369 cells went back as they
were. The third round was undone, and three rounds gained nothing (TNS
-13,711 ps). The same ECO step then left 16 faults.

================================ =========== ============== ============ ============
Figure                           run 21      run 25         run 26       run 27
================================ =========== ============== ============ ============
budgets in                       none        every stage    every stage  routed only
cells at global route (no fill)  98,429      n/a            108,594      98,429
router markers, last call        0           8              0            0
instances after routed repair    110,057     stopped        119,919      109,651
route ECO                        passes      n/a            1,312        16 faults
                                                            faults
slice budgets, SS                7 of 26     not measured   not measured not measured
================================ =========== ============== ============ ============

All three met the same limit: the ports that miss run between the slices and
the west strip's merges and links, or the east strip's gather, and the faster
wires and repeaters that their budgets ask for go into the west strip and
the 36 um corridor beside the PLL's ring, where every net between the strip's
halves passes. The router had no room for them there. What would give the
room is a wider strip or corridor, which the frozen outline (173,392 um2)
does not allow, or a register stage on these ports, which the frozen RTL does
not have. The budgets stay listed with run 21's figure; the flat timing of
these ports is met.
