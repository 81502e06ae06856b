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
4   565a9c9   trial to global route: ingress group tight (469 to   fences at 40% density and 4 um from the edge;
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
8   a28c6bf   global route left 3 tracks over on one gcell edge,  up to five tracks are left to the router
              a wide clock net beside a slice's west edge
9   dfe475f   with port buffers and a second slew repair on the    no second slew repair; port groups aim at the
              global routes, the router left 52 markers beside     target
              the PLL ring (35 shorts), and extraction refused
              the shorts (RCX-0577)
10  17ecd40   routed clean, but with port buffers in, placement    mux and select inverter placed east of the
              put the core clock mux north of the keep-out: the    keep-out level with CLKOUT and held
              mux took 75 ps (132 ps slew), ``tp_clk`` 187.7 ps,
              setup -326.7 ps SS
=== ========= ===================================================== =====================================================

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
