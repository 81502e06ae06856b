Top back end
============

The top was taken from its synthesized netlist through the floorplan, the grid,
scan, placement, the clock tree, global and detailed routing, the repair on
extracted routes, fill and the final views, with the routed slice's own LEF and
Liberty views (one corner a session, from constraints without
``set_driving_cell``). Every stage runs on four threads but the detailed router,
which takes eight.

Attempts
--------

The runs below stopped before a clean routed layout, or gave one that the
sign-off command could not read. Each was read at the stage that failed, and
its fix went into the next run.

============================ ================================================ ==================================================
Run                          What the reports showed                          Fix
============================ ================================================ ==================================================
1, west strip 64 um          global route overflowed beside the PLL ring, up  west strip widened to 76 um, so 36 um pass
                             to 317% near (64, 176) um; the wires crossing     beside the ring (about 2,200 vertical tracks)
                             the ring's latitude came to about 1,550, with
                             1,344 of them on nets of repair and hold buffers
2, routability-driven place  the same overflow: the placer's estimate saw no  kept; it costs little and follows the router
                             congestion there
3, west strip 76 um          global route clean, then repair on the global    the repairs time data by the tables alone, as
                             routes added 220,026 buffers on 131,868 nets     sign-off does (tool settings in ``tools/``), and
                             against crosstalk over the slices, and setup     the slew and load pass after the tree is not
                             fell to -21 ns                                   repeated on the global routes
4, no repeat of that pass    no overflow, then the router found no access     the slices are placed with the command that puts
                             point for 3,888 slice pins: the mirrored rows    their pins on the top's tracks
                             put them off the M4 tracks
5, pins on tracks            272 router markers after three calls: 180 on the the trunk keeps the least width with a free
                             trunk's M6 wires of 0.16 um, which break the     track on each side; the PLL's pin slots keep
                             layer's on-grid and rectangle-only rules, and    three tracks to the closed metal, and the two
                             the PLL pins' vias against the ring's closed     layers above them open over the ring's last
                             metal                                            micron
6, markers cleared           the router ended with no marker, but a round of  the routed layout is measured only; the round
                             repair on the extracted routes took 1,830 setup  stays in the flow with no pass until the tree
                             and 9,893 hold buffers and left the router       is nearer its estimates
                             9,303 markers
7, routed to GDS             sign-off could not read the netlist, since the   the hand-built clock buffers drive nets of
                             hand-built clock buffers and their nets shared   other names; mirrored slices are put back at
                             names; the mirrored slices stood on the wrong    their DEF places in the merged GDS
                             side of their places in the GDS
8, wide branches on M7       eight markers stayed after six calls, all at the cells keep a micron off the ring; markers
                             north-east corner of the PLL ring, between       left after the last call are reported and
                             cells that abut its closed metal                 judged by sign-off
============================ ================================================ ==================================================

The routed layout
-----------------

The run of commit 1fc0464 reached GDS with no router marker in 13 minutes of
stage time, 7.7 of them in the detailed router (peak 5.8 GB, in the grid
stage). The final layout holds 122,942 cells of the top's own besides taps and
fill (88.7% RVT, 5.7% LVT, 5.7% SLVT), against 43,178 synthesized: the clock
tree adds 162 delay buffers and the tree cells, and hold repair on the scan
paths and input ports adds the most. With the eight slices the die holds
309,078 cells.

Timing by stage, setup at SS and hold at both corners, in ps (stage reports
``timing_STAGE_MODE.rpt``):

============== ===== ========= ========= ======== ========
Stage          Mode  SS setup  SS TNS    SS hold  FF hold
============== ===== ========= ========= ======== ========
clock tree     func  -80.7     -1,743    +16.4    +10.0
global route   func  -84.6     -1,263    +32.6    +10.1
final          func  -277.1    -35,131   +8.6     -63.1
final          shift +5,114    0         +8.6     -63.1
============== ===== ========= ========= ======== ========

The extracted routes lose about 190 ps of setup against the global routes.
The worst paths run from the transport and read-check ports through chains of
hold buffers and one long wire to the ingress and read-check registers, for
example ``rec0_data[417]`` to ``u_ingress.g_stream[0].record_q[417]``: the
input's hold at its minimum delay of 0 against a capture clock up to 80 ps
behind the reference register took 14 hold buffers, and its setup then misses.
The clock's real arrival differs from the tree's estimate by up to 100 ps, so
hold repaired before routing no longer holds at FF, and a round of repair on
the extracted routes needed more buffers than the router could place again
(run 6 above).

Own checks
----------

Each ran on the final files of this run (``make flat-timing clock-tree
scan-shift-routed layout-measure-final check-cases``).

=================================== ============================ ======== ==========
Check                               Figure                       Limit    Verdict
=================================== ============================ ======== ==========
flat setup, func, SS                -312.9 ps, TNS -44,716 ps    0        FAIL
flat hold, func, SS / FF            +8.6 ps / -63.1 ps           0        FAIL at FF
flat setup and hold, shift, SS      +5,053 ps / +8.6 ps          0        PASS
flat hold, shift, FF                -63.1 ps                     0        FAIL
insertion from ``CLKOUT``, any sink 556.9 ps                     595 ps   PASS
skew over every sink                133.8 ps (423.2 to 556.9)    100 ps   FAIL
``tp_clk`` / ``hb_clk``             93.3 ps / 234.5 ps           150 ps   PASS / FAIL
slices' clock pins                  298.4 to 319.5 ps            300 ps   FAIL (6)
slices' internal latency            235.3 to 237.4 ps            250 ps   PASS
SLVT share, top / both levels       5.7% / 2.8%                  35%      PASS
PLL keep-out, cells and wires       0 / 0                        0        PASS
scan shift, routed top / slice      48 chains / 4 chains         flushed  PASS
failing cases                       10 of 10 fail                all      PASS
=================================== ============================ ======== ==========

The forwarded clock ``hb_clk`` misses its budget because its 400 um path runs
on M6 at the least width: on M6 a wider trunk broke the layer's on-grid and
rectangle-only rules (run 5), and with buffers every 100 um the estimate got
worse, not better (213 ps against 204 ps at every 200 um). The slices' clock
pins and the skew follow from the same thin wires on the estimated M5 values,
which the tree's balance assumes.

Sign-off
--------

The whole run on the layout of commit 1fc0464 (``signoff run
signoff/wae_top.toml -j 8``, 2,600 s to the timing checks) read the top's
netlist, the merged GDS and the slices' views. Lines of its report::

    FAIL  structure    4 of 6 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  crossings    4 of 4 items passed, 178 s
    PASS  rtl          6 of 6 items passed, 190 s
    PASS  bench        16 of 16 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 496 s
    PASS  lvs          7 of 7 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 1341 s
    PASS  grid         9 of 9 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 2240 s
    PASS  macros       11 of 11 items passed, 2348 s
    PASS  parasitics   3 of 3 items passed, 2598 s
    FAIL  electrical   6 of 13 items passed, 2598 s
    FAIL  slack        38 of 45 items passed, 2601 s
            fail setup/func/SS: -0.27519 ns (at least 0), rec0_data[252] to
                 u_ingress.g_stream[0].record_q[252]$_DFF_P_/D; 338 of 35405 endpoints miss
            fail hold/func/FF: -0.064764 ns (at least 0), u_distributor.g_slice[6].u_link.
                 link_q[156]$_DFF_P_/QN to u_read_check.credit_q[12]$_DFF_P_/SI; 459 endpoints miss
    PASS  corners      11 of 11 items passed, 2601 s
    PASS  power        3 of 3 items passed, 2779 s
    PASS  exceptions   3 of 3 items passed, 5346 s
    PASS  constrained  19 of 19 items passed, 5346 s
    FAIL  clocks       8 of 13 items passed, 5346 s
            fail port_skew/func/SS/clk_core: 0.062933 ns (at most 0.05), u_ingress.ready_q[1]
                 at 0.5125, mean 0.4496; 275 of 2824 port registers over
            fail slew/func/TT: 99.082 ps (at most 60), u_clock_reset.u_ref_reset_sync.meta/CLK
    PASS  sdc          21 of 21 items passed, 5348 s
    FAIL  ir           1 of 3 items passed, 5880 s
            fail drop/VDD: 3.0584 % (at most 2), 19.3 mV at u_slice_2 (158.874, 148.719)
            fail drop/VSS: 4.0265 % (at most 2), 25.4 mV at u_slice_7 (336.666, 54.303)
    PASS  routing      6 of 6 items passed, 5954 s
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  goals        2 of 4 items passed, 0 s
            fail clock_latency_ns: 0.71561 (at most 0.595)
            fail clock_skew_ns: 0.41549 (at most 0.1)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL wae_top (not signed off): 22 passed; failed: structure, ir, slack,
      clocks, electrical, goals, record; open: levels

The run took 100 minutes. ``record`` has no row of the top to compare with,
since the run was not made with ``--record``; that stays open.

============ ==========================================================
Check        Cause
============ ==========================================================
structure    the six low bits of each host write address are zero and
             bits 63 to 56 of a read-check request are unread, both as
             the interface specification fixes them; the configuration
             lists them under ``[[allow]]`` since this run
electrical   five pins over the 320 ps slew limit at SS on long
             rebuffered nets, and 25 ports whose buffers the repairs took
             out (completion tags and valids, credits)
slack        setup at SS on the transport inputs and hold at FF on scan
             paths, as read by the own flat timing above
clocks       the port registers stand up to 72 ps from the tree's mean,
             because the groups behind the clock gates are balanced by
             their means; the nine ``ref_clk`` registers have no tree
ir           3.1% on VDD and 4.0% on VSS against the top's 2% share,
             inside slices 2 and 7: their current reaches their M6 pins
             only through the top's M7 straps every 5.4 um
goals        716 ps of latency and 415 ps of skew over the top's own
             registers, the reference clock's among them
record       no row of the top in ``runs/signoff.csv``
levels       the slice's whole run is OPEN on its mutant score
============ ==========================================================
