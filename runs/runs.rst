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
======================= ======= ========= ========= ========= ========= ======== ===== ========== ===================

The slice_backend row is the sign-off command's own figure on the routed,
extracted slice (SS setup, FF hold), from the flow committed after the first
placement records.

The top's rows rest on a provisional timing view of the slice, which gives the
top 650 ps of each slice port path, so they cover the top's own paths only.

The top_backend rows are the flow's own figures on the routed top, timed by
the slices' views, and the own flat timing of both levels with each slice's
parasitics (SS setup, FF hold).
