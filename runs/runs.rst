Runs
====

Each row is one run from a clean build folder at the named commit. Slack is at
the SS corner with parasitics estimated from placement and ideal clocks, so
every figure rests on the typical-only memory views and is an estimate. Hold is
not repaired before the clock tree. Overflow and DRC count are blank until a
level is routed.

======================= ======= ========= ========= ========= ========= ======== ===== ========== ===================
Run                     Commit  Level     Stage     WNS (ps)  TNS (ps)  Hold WNS Over- DRC count  Cell area (um2)
                                                                        (ps)     flow
======================= ======= ========= ========= ========= ========= ======== ===== ========== ===================
first_synthesis         51b5b06 slice     synthesis +3 est.   0         n/a      n/a   n/a        2,911 (16,653 cells)
first_synthesis         51b5b06 top       synthesis +1 est.   0         n/a      n/a   n/a        43,178 cells
first_placement         51b5b06 slice     placed    +49.4     0         -10.8    n/a   n/a        17,812 cells
first_placement         51b5b06 top       placed    +46.8     0         -8.6     n/a   n/a        51,428 cells
first_placement (shift) 51b5b06 slice     placed    +9,049    0         -26.7    n/a   n/a
first_placement (shift) 51b5b06 top       placed    +5,303    0         -36.7    n/a   n/a
slice_backend           see log slice     routed    +20.8     0         +11.0 FF 0     0          23,267 cells, 57.5%
top_backend             1fc0464 top       global    -84.6     -1,263    +10.1 FF 0     n/a        estimate
top_backend             1fc0464 top       routed    -277.1    -35,131   -63.1 FF 0     0          122,942 cells
top_backend (flat)      1fc0464 both      routed    -312.9    -44,716   -63.1 FF 0     0          309,078 cells
top_closure run 3       0aad59b top       global    -61.1     -2,396    +10.2 FF 0     n/a        estimate
top_closure run 3       0aad59b top       routed    -322.2    -127,392  +3.3 FF  0     0          130,128 cells
top_closure run 5       565a9c9 top       routed    -63.4     -1,764    +4.3 FF  0     0          91,740 cells
top_closure run 7       d8c0267 top       global    +5.5      0         +10.2 FF 0     n/a        estimate
top_closure run 7       d8c0267 top       routed    -98.5     -2,829    +2.3 FF  0     2          99,636 cells
release_1_0             fb8c863 top       routed    -262.9    -24,400   -11.7 FF 0     0          102,752 cells
release_1_0             fb8c863 slice     routed    +20.8     0         +11.0 FF 0     0          23,267 cells
top_closure run 16      a676b97 top       routed    +0.8      0         +10.1 FF 0     0          flow
closure run             6c07b44 top       routed    +2.2      0         +6.0 FF  0     0          sign-off, whole
top_closure run 18      1231260 top       routed    +3.5      0         +6.0 FF  0     n/a        sign-off, --only
top_closure run 20      trial   top       routed    +10.8     0         -3.1 FF  0     n/a        sign-off, --only
top_closure run 21      2302cee top       routed    +10.8     0         +0.3 FF  0     n/a        sign-off, --only
top_closure run 21      2302cee top       routed    +10.8     0         +0.3 FF  0     0          sign-off, whole
top_closure run 22      trial   top       routed    -74.7     -2,306    -4.0 FF  0     n/a        flow
top_closure run 23      trial   top       routed    +8.3      0         +9.6 FF  0     n/a        sign-off, --only
make signoff, empty     6b984a6 slice     routed    +20.8     0         +11.0 FF 0     0          sign-off, whole
make signoff, empty     6b984a6 top       routed    +10.8     0         +0.3 FF  0     0          sign-off, whole
top_closure slice       trial   slice     routed    +29.1     0         +7.8 FF  0     0          sign-off, whole
top_closure run 32      trial   top       routed    -17.3     -52.3     +6.1 FF  0     n/a        sign-off, --only
top_closure run 33      trial   top       routed    -8.6      -66.1     +2.8 FF  0     n/a        flow
top_closure run 34      trial   top       routed    +4.1      0         +9.5 FF  0     0          sign-off, whole
top_closure run 35      trial   top       routed    -49.6     -1,330    +5.8 FF  0     n/a        flow
top_closure run 36      7743a12 slice     routed    +20.7     0         +10.9 FF 0     0          sign-off, whole
top_closure run 36      7743a12 top       routed    +13.1     0         +7.0 FF  0     0          sign-off, whole
top_closure run 37      trial   top       routed    +8.9      0         +10.1 FF 0     n/a        flow
top_closure run 38      63d79d7 slice     routed    +20.7     0         +10.9 FF 0     0          sign-off, whole
top_closure run 38      63d79d7 top       routed    +25.2     0         +7.1 FF  0     0          sign-off, whole
======================= ======= ========= ========= ========= ========= ======== ===== ========== ===================

The slice_backend row is the sign-off command's own figure on the routed,
extracted slice (SS setup, FF hold), from the flow committed after the first
placement records.

The top's rows rest on a provisional timing view of the slice, which gives the
top 650 ps of each slice port path, so they cover the top's own paths only.

The top_backend rows are the flow's own figures on the routed top, timed by
the slices' views, and the own flat timing of both levels with each slice's
parasitics (SS setup, FF hold). The top_closure rows are the flow's own
figures of the runs in that record, after the repair on the extracted routes
(run 5 with the group aims that went in at 07608b4). The release_1_0 rows are
the sign-off command's figures of the release run (top: SS setup, worst FF
hold in shift; TNS is its sum over missing endpoints). The closure run and
runs 18 to 21 and 23 give the sign-off command's figures of a whole run or of
``--only slack,electrical``, as marked; run 22 gives the flow's figures after
the route ECO (SS setup, worst FF hold in shift). Runs 24 to 27 stopped in
the routed stages (run 25 in the routed repair, the others in the route ECO)
and have no row. The two make signoff rows are the whole runs of ``make
signoff`` in one call from an empty build folder (run record Top closure,
Repeatability), which rebuilt the layout of run 21. The top_closure slice row
is the whole run of the slice closed to the port budgets per interface, and
runs 32 and 34 give the sign-off command's figures (run 34 of a whole run,
which failed routing on the ring's obstructions) and run 33 the flow's after
the route ECO; runs 28 to 31 stopped in the routed stages and have no row.
Run 35 gives the flow's figures after the route ECO on its last floorplan,
and run 36 the sign-off command's figures of whole runs of both levels, the
layout of the fix of the host gathers and the read check. Run 37 gives the
flow's figures after the route ECO, and run 38 the sign-off command's
figures of whole runs of both levels from an empty build folder: run 36's
layout with the ``hb_clk`` lane and the SLVT step drawn on the routed top.
