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
28  trial     ring closed on M1 to M7 but for one M4 track a PLL    the rows cut back from 1 to 5 um round the ring
              pin, slice closed to the new budgets: detailed route
              clean; the route ECO left 17 to 24 markers after
              every call, all within 6 um of the ring's north-east
              corner, and extraction refused 19 faults (RCX-0577)
29  trial     28 with the ``hb_clk`` lane: the route ECO left 865   as 28
    on 28     faults at the ring's north-east and south-east
              corners
30  trial     the new slice views on run 21's ring: the detailed    as 28; the router markers named repair buffers
              router kept 11 to 65 markers over 60 passes, 20 of    legalized against the ring on both sides of the
              21 within 10 um of the ring's east edge at y 195 to   corner
              215 um; stopped
31  trial     west strip 88 um: stopped in the detailed route       taken back: the die (455.490 x 390.960 um) breaks
                                                                    the locked ``die_area_um2`` (173,392 um2), and
                                                                    115 of 128 markers still lay at the corner
32  trial     28 with the rows 5 um off the ring: routed clean in   the ECO repeats nets that only start at the PLL's
              one call, the ECO's calls clean, keep-out clean;      latitude; an SLVT step after the ECO (flow +2.4
              sign-off setup -17.3 ps (``rck_req_data[6]`` to       ps); the budgets go into the top's stages
              ``u_read_check.ready_q``), electrical 1 pin
              (``rebuffer564/A`` 464.1 ps on net563, 353 um along
              the middle channel, taken as passing the PLL); 4 of
              26 budgets over (``rck_tag`` 734.8 ps against 660)
33  trial     32 with the lane: global route stopped on 6 tracks    global routing counts entries of no capacity at
              over on entries of no capacity at slice column A's    a slice's edge apart; then flow -8.6 ps at SS,
              west edge; once counted apart, routed clean, flow     ``hb_clk`` 131.5 ps
              -8.6 ps at SS (``record_q[577]`` to ``credit_q[3]``,
              every cell SLVT)
34  trial     32 and 33 with the budgets in every stage: routed     not landed: the ring's obstructions are to be
              clean in one call (309 s); flow +5.0 ps SS, hold      kept from wires at the wide spacing, without
              +10.1 ps FF in both modes; sign-off setup +4.1 ps,    an effective width, and the PLL pins' slots
              hold +9.5 ps, electrical, clocks, IR, DRC and LVS     widened to match (section Run 34)
              pass; routing fails: 127 wires 24 nm from the
              ring's obstructions, which sign-off reads as wide
              metal; keep-out, ``hb_clk`` (133.6 ps) and every
              budget pass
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
repeaters every 135 um (273.3 ps, run 3).

Run 21's path was then measured stage by stage, on the routed database with
the flow's extraction rules, at SS with the 5 % late derate (rise edge, as
``make clock-tree`` reads it).

========================== ============================================ ======== ========= =========
Stage                      Cell or wire                                 Delay    Arrival   Out slew
========================== ============================================ ======== ========= =========
``u_pll/CLKOUT`` wire      M4 5.1 um and stubs, 292 ohm, 0.9 fF         0.2 ps   0.2 ps    0.6 ps
core clock mux             AO22x2 SLVT, 5.3 fF (two buffer inputs)      28.6 ps  28.8 ps   32.3 ps
``clock_core`` wire        M2 2.4 um                                    0.4 ps   29.2 ps   32.3 ps
``clock_forward_0``        BUFx16f SLVT, 56.6 fF                        28.9 ps  58.1 ps   28.5 ps
first trunk wire           M6 227 um at 0.032 um and M7 44 um, 188      71.9 ps  130.0 ps  216.7 ps
                           VIA67, 4017 ohm, 52.0 fF, ``tp_clk`` branch
``clock_forward_1``        BUFx16f SLVT, 34.9 fF                        37.1 ps  167.1 ps  29.5 ps
second trunk wire          M6 196 um at 0.032 um, M7 20 um, 170 VIA67,  54.0 ps  221.1 ps  165.1 ps
                           3913 ohm, 32.6 fF
``clock_forward_2``        BUFx16f SLVT, 4.5 fF                         32.7 ps  253.8 ps  20.2 ps
``hb_clk`` wire and port   M4 5.4 um                                    0.7 ps   254.4 ps  20.2 ps
========================== ============================================ ======== ========= =========

Of the 254.4 ps, the two trunk wires take 125.9 ps, the three buffers
98.7 ps and the mux 28.6 ps; the late derate accounts for 12.1 ps. The plan's
estimate of about 132 ps took the trunk as about 200 um of 0.16 um M6 a stage,
near 480 ohm and 14 ps. The routed trunk is minimum-width M6, and its rule's
0.096 um spacing found no straight track between the M6 landings of the
supply stacks, which stand under every M7 strap on every rail (0.216 um
apart in y). The router therefore cut the trunk into 2.7 um pieces and hopped
onto M7 at each strap: 358 VIA67 on the two nets, about 36 % of their
resistance. The slow edges at the ends of the wires (217 and 165 ps) cost the
next buffers another 20 ps. The mux's second load, the sink tree's root, is
worth 3 to 4 ps, so the path was kept on ``CLKOUT`` behind the core mux.

The fourth attempt builds the wire that the plan assumed (plan, Clocks). The
lane is 0.16 um M6, the next width of the layer's table, drawn by the clock
tree stage as fixed wiring in straight on-track rectangles with via stacks to
the buffers' pins, on the rail between two rows at the trunk's height. The
rail's M6 landings and their V5 and V6 cuts are taken out under the lane, and
M5 bars join its landings to those of the same net one rail above and below.
Two BUFx16f SLVT buffers drive it, the second one drives the port, and the
``tp_clk`` buffer stands beside the first. Run 34's path, measured the same
way:

========================== ============================================ ======== ========= =========
Stage                      Cell or wire                                 Delay    Arrival   Out slew
========================== ============================================ ======== ========= =========
``u_pll/CLKOUT`` wire      M4 and stubs, 1.5 fF                         0.2 ps   0.2 ps    0.7 ps
core clock mux             AO22x2 SLVT, 5.2 fF (two buffer inputs)      28.4 ps  28.7 ps   32.1 ps
``clock_core`` wire        M2                                           0.5 ps   29.2 ps   32.2 ps
``clock_forward_0``        BUFx16f SLVT, 54.4 fF                        32.8 ps  62.0 ps   49.8 ps
first lane wire            0.16 um M6, 49.7 fF with the ``tp_clk``     15.2 ps  77.2 ps   65.5 ps
                           buffer's input
``clock_forward_1``        BUFx16f SLVT, 47.4 fF                        35.4 ps  112.6 ps  45.7 ps
second lane wire and port  0.16 um M6 to the east edge, 43.4 fF         14.4 ps  127.0 ps  60.9 ps
========================== ============================================ ======== ========= =========

The wires now take 29.6 ps in place of 125.9 ps and the buffers 68.2 ps in
place of 98.7 ps. The rising edge reaches ``hb_clk`` at 127.0 ps and the
falling edge 133.6 ps after its own, which ``make clock-tree`` reports against
the 150 ps limit; ``tp_clk`` reads 109.8 ps. The lane was not landed with
run 34 (section Run 34), so ``hb_clk`` stays listed with run 21's figure.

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
check); the openings admitted any net until run 28 closed them (section PLL
keep-out). The same rule on the layout of 1231260 left 16 shorts (run 19), so
it depends on the corridor's load and is judged on each build by the router's
markers.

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

Run 34
------

Run 34 builds the top with the closed PLL ring and its 5 um
margin, the ``hb_clk`` lane and the slice budgets in every stage, on the slice
closed to the budgets per interface. Global routing left no overflow but 4
tracks on entries of no capacity at slice column A's west edge, the router
finished clean in one call (309 s), and every call of the route ECO was
clean. The flow read setup +5.0 ps at SS and hold +10.1 ps at FF in both
modes after the ECO, and the SLVT step had nothing to do.

Whole run of that layout (``signoff run signoff/wae_top.toml -j 12``),
beside the locked limits, after the slice's whole run in a folder of its own::

    PASS  slack        setup +4.1 ps func SS, hold +9.5 ps FF
    PASS  electrical, clocks, ir, drc, lvs, crossings, grid, power, equiv, gatesim
    FAIL  routing      5 of 9 items passed
          fail rules/Metal_Spacing/M4: 55 ... _018718_ and obstruction: at 37.389 195.444 um
          fail rules/Metal_Spacing/M5: 13 ... net16157 and obstruction: at 37.932 178.434 um
          fail rules/Metal_Spacing/M6: 43 ... _020600_ and obstruction: at 40.032 178.576 um
          fail rules/Metal_Spacing/M7: 16 ... net18673 and obstruction: at 40.032 192.720 um
    FAIL  levels       wae_slice: no run of its own has judged this GDS
    SIGNOFF FAIL wae_top (not signed off): 27 passed; failed: routing, levels

The routing check reads the ring's obstructions as wide metal. The floorplan
gives them the layers' least width as their effective width, so that a PLL
pin's slot needs only the least spacing on each side (design review, R5-1),
and the router then kept wires 24 nm from them: the PLL's own nets in their
M4 slots, and the nets that pass the ring's east edge on M5 to M7 at
40.032 um. Against wide metal M4 asks 72 nm. The layout was therefore not
landed. The next attempt drops the effective width, so that the router keeps
the wide spacing from every obstruction, and widens each slot by the same
amount on each side. ``levels`` failed only because the slice's own run lay in
another folder; the release run makes it in its default folder. The changes
of run 34 are in ``runs/attempts/run34_closed_ring_lane_budgets.diff``.

Own checks on the same layout (``make -k checks budgets views-compare
cell-kinds`` and ``make check-cases-final``), all passing: flat setup +5.0 ps at SS, hold
+8.8 ps at FF in both modes; insertion 496.2 ps, skew 64.1 ps, ``tp_clk``
109.8 ps and ``hb_clk`` 133.6 ps; the PLL ring holds no foreign cell or wire;
every slice port budget is met (least margin 25.5 ps on ``rck_page``);
scan shift of the stitched and routed netlists of both levels passes; the
top's view agrees with flat timing within 1.6 ps at its inputs and reads its
outputs 23.6 ps worse (``scan_out`` 58.8 ps). Every planted case fails its
check, among them ``budgets_ack_tightened`` (2 of 26 ports over).

The top's own cells by kind (``make cell-kinds``, from the placed and the
routed DEF):

================================ ========== ==========
Kind                             Placed     Routed
================================ ========== ==========
logic                            42,667     42,581
logic restructured by repair     913        1,066
clock tree                       0          1,380
repeaters                        28,390     29,128
hold buffers                     0          21,506
port buffers                     2,770      2,768
ties                             24         24
total                            74,764     98,453
================================ ========== ==========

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
touching another net's metal. The floorplan fix of run 22 is the one that
removes the cause, and it needed a closure of its own.

The fourth attempt changed the floorplan (run 28). The ring is closed to
signal routing on M1 to M7 by obstructions over its whole area, except for
one M4 track from each PLL pin to the ring's east edge, open by the wire's
width and the least spacing on each side. Each obstruction edge lies past
any track of its layer that would straddle the ring's boundary (M5 at
40.008 um, M4 at 40.017 um). The router kept to the slots and the detailed
route came out clean, but the route ECO left 17 to 24 markers after every
call, and extraction refused the layout. Every marker lay within 6 um of the
ring's north-east corner, and so did those of runs 25, 29 and 30::

    Short  net:_025941_ net:net31991  (39.445, 213.184) - (40.211, 213.216) M6
    Short  net:net12232 net:net31780  (40.080, 212.469) - (40.104, 212.579) M5
    Short  net:net19062 net:net54210  (40.320, 211.637) - (40.352, 212.587) M7

The nets that they named joined repair buffers legalized against the ring,
on its north side (x 13 to 42 um, y 213 to 216 um) and on its east side
(x 41 to 46 um). The wires between the strip's halves turn at the corner, and
the buffers' pins took the tracks that the turns need. The rows now stop 5 um
short of the ring on its north, east and south sides (run 32). The router
then routed clean in one call, every call of the ECO was clean, and the
routed layout measure found no foreign cell or wire in the ring. A wider west
strip (run 31) would have broken the locked die area and left the corner as
it was. Sign-off's routing check then failed run 34 on the spacing of wires to
the ring's obstructions (section Run 34), so the layout was not landed and
the keep-out stays listed with run 21's figure.

================================== ============== ============== ==============
Figure                             run 21         run 28         run 34
================================== ============== ============== ==============
ring obstructions                  slots and via  closed, one    closed, one
                                   windows        M4 track a pin M4 track a pin
rows off the ring                  1 um           1 um           5 um
router markers, detailed route     0              0              0
route ECO                          passes         19 faults      passes, 0
                                                                 markers
foreign wire pieces in the ring    6              not measured   0
foreign cells in the ring          0              0              0
================================== ============== ============== ==============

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

All three stopped at routing. The ports that miss run between the slices and
the west strip's merges and links, or the east strip's gather, and the faster
wires and repeaters that their budgets ask for go into the west strip and the
corridor beside the PLL's ring. Runs 25 and 27 left their markers at the
ring's north-east corner, as the keep-out's attempts did (section PLL
keep-out).

The split was then moved to what the routed top needs.
Each interface whose worst outside delay in run 21 came within 30 ps of
650 ps was given that delay with 30 ps, rounded up to 10 ps: records in
720 ps, record checks in 660 ps, acknowledgements out 770 ps, grants and host
writes out 740 ps. The slice, closed again to the smaller inside shares,
signs off (setup +29.1 ps, hold +7.8 ps). On the top closed with the new
views but without the budgets in its stages (run 32), 4 of 26 ports still took
more than their new share, the read-check inputs by up to 74.8 ps, since the
top's layout had moved under them. Run 34 then loaded the new budgets in every
stage of the top, as run 26 did, on the floorplan with the ring's corners
clear. It routed clean, and every port meets its budget at SS and at FF.
The layout was not landed (section Run 34), so the budgets stay listed with
run 21's figure, and the split and the slice closed to it are in run 34's
changes.

================================ =========== ============== ============
Figure                           run 21      run 32         run 34
================================ =========== ============== ============
split                            650/350     per interface  per interface
budgets in the top's stages      none        none           every stage
instances after routed repair    110,057     109,387        109,127
router markers, last call        0           0              0
route ECO                        passes      passes         passes
slice budgets over, SS           7 of 26     4 of 26        0 of 26
least margin, SS                 -88.5 ps    -74.8 ps       +25.5 ps
                                 (ack_data)  (rck_tag)      (rck_page)
slice budgets over, FF (hold)    0           0              0
================================ =========== ============== ============

