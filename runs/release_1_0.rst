Release 1.0
===========

The release run built both levels from a clean checkout with an empty build
folder (``make signoff SIGNOFF_CORES=9`` at commit fb8c863). Each level's whole run was recorded in ``runs/signoff.csv``. Then
``signoff run --release`` ran on each level, the top's beside the recorded
run of the top, and the own checks ran on the same layouts.

Verdicts
--------

::

    SIGNOFF PASS wae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wae_top (not signed off): 25 passed; failed: crossings; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF FAIL wae_top (not signed off): 25 passed; failed: crossings, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults   (--release)

The slice is signed off. The top is not.

The top's runs pass lock, size, design, structure, equivalence, RTL, bench,
coverage, placement, gate-level simulation, mutants, power, IR drop, LVS,
grid, DRC, routing, macros, parasitics, corners, the constraint checks,
levels and goals. Their misses:

============ ======================================================= ===============================================
Check        Report line                                             Cause
============ ======================================================= ===============================================
slack        setup -262.9 ps at SS, ``u_slice_7/ack_data[21]`` to    the ack merge's output registers are fenced
             ``u_ack_merge.output_data_q[21]``, 434 endpoints;       at the ack pins on the west edge, 420 um from
             output setup -17.3 ps, reset synchronizer to            the far slices; the trunk's routed delay
             ``hb1_wr_valid``; shift hold -11.7 ps at FF,            exceeds its estimate by 60 to 100 ps
             ``scan_in[32]`` to ``u_slice_4/scan_in[0]``, 3
             endpoints
electrical   2 pins over the 320 ps slew limit at SS (worst          long rebuffered nets; ``ref_clk`` is a clock
             787 ps at ``load_slew252031/A``); ``ref_clk`` meets     input, which the port buffering leaves out
             logic with no buffer
crossings    ``u_clock_reset.enable_q`` (``ref_clk``) to             the scan stitch puts the reference clock's
             ``scan_out[15]`` (``clk_core``) has no entry            flip-flops last, so the last chain's output
                                                                     comes from the reference domain
clocks       port registers up to 62.4 ps from their mean at SS      trunk delay, as for slack
             (538 of 2,819 over 50 ps), 57.5 ps at TT, 54.1 ps at
             FF; the reference clock's slew now passes
============ ======================================================= ===============================================

The IR drop, which missed before the grid change (run record Top IR drop),
passes: 1.75% on ``VDD`` at ``u_slice_6``, 1.61% on ``VSS`` at ``u_slice_1``
and 0.49% on ``VDD_PLL`` at the PLL, against 2%, as a trial run with
``--only`` read on the layout of d8c0267 with the same grid.

The top's release run ran beside its recorded whole run, to finish in time,
and reached its record check before the recorded run had written the top's
row, so its ``record`` check failed for want of the row:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wae_top: run once with --record, and commit it

Own checks
----------

``make checks budgets views-compare`` on the release layouts:

=============================== ================================================= =======
Check                           Figure                                            Verdict
=============================== ================================================= =======
scan shift, both levels         stitched and routed netlists                      PASS
four-state                      847 samples, no control output unknown            PASS
layout measures                 SLVT 4.3% top, 1.0% slice, 2.2% of 288,888 cells;  PASS
                                PLL keep-out free of cells and wires
clock tree, insertion           546.0 ps at most from ``CLKOUT`` (limit 595)      PASS
clock tree, skew                158.5 ps over every sink (limit 100)              FAIL
``tp_clk`` / ``hb_clk``         91.7 ps / 237.0 ps (limit 150)                    FAIL
slice clock pins                297.9 to 308.4 ps, six over 300                   FAIL
slices' internal latency        236.7 to 238.6 ps (limit 250)                     PASS
flat timing, func SS            setup -283.8 ps, TNS -34,828 ps; hold +30.0 ps    FAIL
flat timing, func FF            setup +127.7 ps; hold -1.6 ps (one endpoint)      FAIL
flat timing, shift SS / FF      hold +30.0 ps / -1.8 ps (one endpoint)            FAIL
slice budgets                   14 of 26 ports over at SS setup, 3 at FF hold     FAIL
top Liberty against flat        inputs within 1.5 ps, outputs 22 to 46 ps worse   run
=============================== ================================================= =======

The flat setup worst paths::

    INFO func   ss    setup-path     -283.8 ps  u_slice_7/u_ack_sender.out_data_q[21]$_DFFE_PP_/QN -> u_ack_merge.output_data_q[21]$_DFFE_PP_/D
    INFO func   ss    setup-path     -230.6 ps  u_slice_6/u_port_reset_sync.rst_n$_DFF_PN0_/QN -> u_ack_merge.output_data_q[58]$_DFFE_PP_/D

The flat figure is 21 ps worse than sign-off's -262.9 ps at the same end:
sign-off times the slice by its timing view, flat timing by its netlist and
parasitics.

Before and after
----------------

================================= ======================= ======================
Figure                            Top back end (1fc0464)  Release (fb8c863)
================================= ======================= ======================
setup at SS, sign-off             -275.2 ps               -262.9 ps
hold at FF, sign-off              -64.8 ps                func met, shift -11.7 ps
flat setup SS / hold FF           -312.9 / -63.1 ps       -283.8 / -1.6 ps
static drop VDD / VSS             3.06% / 4.03%           1.75% / 1.61%
top's own cells                   122,942                 102,752
cells of both levels              309,078                 288,888
insertion / skew from CLKOUT      556.9 / 133.8 ps        546.0 / 158.5 ps
``hb_clk``                        234.5 ps                237.0 ps
slices' mutant score              83.3%                   100%
================================= ======================= ======================

The top's own cells grew from 51,428 at placement in the baseline. At the
release the placed top holds 74,654 cells with its port buffers; the clock
tree stage adds the tree and 151 delay buffers, of which the balance on the
global routes takes 63 out again; hold repair on the global routes adds
22,671 buffers in the functional mode and 540 in shift; and the routed repair
2,523 more (113,476 instances with taps, 102,752 cells).

The release is tagged ``v1.0``. It is not signed off: the slice is, and the
top misses on crossings, slack, clocks and electrical, each listed in the
pending list with its figure.
