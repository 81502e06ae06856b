Crevasse-WAE integration notes
==============================

Crevasse-WAE is the remote write-apply engine of a far-memory server NIC, built
in ASAP7 at 1.0 GHz as the hardened block ``wae_top``. The block holds its own
PLL ``u_pll`` and eight copies of the partition ``wae_slice``, and sits between
the transport on its west edge and the host bridge on its east edge. The ports,
formats, ordering rules and the duties of both neighbours are specified in the
Crevasse-WAE interface document, and the structure and its budgets in the
Crevasse-WAE design plan. These notes give what the chip needs to place, power,
clock and time the block.

Both levels read SIGNOFF PASS in their last whole sign-off runs; the
project's own checks that still miss are listed at the end. Figures marked *
are those of the layout of commit 63d79d7 (run 38 of the run record Top
closure).

Outline and pins
----------------

The die is 443.502 x 390.960 um with a core margin of 1.08 um. Signal routing
of the block uses M1 to M7, and M8 and M9 carry the supply mesh. The abstract
blocks M1 to M9 over the whole block but its pins, so the chip routes nothing
across it. Pins on
the west and east edges are on M4 and pins on the north and south edges on M5,
each on the track grid. Positions below are the pin regions of the floorplan,
measured from the south-west corner of the die.

========================================================= ====== ===== =====================
Ports                                                     Edge   Pins  Range (um)
========================================================= ====== ===== =====================
``rec0_*``                                                west   642   y 254.5 to 389.0
``ack_*``                                                 west   66    y 220.5 to 252.5
``ref_clk``, ``ref_rst_n``, ``pll_en``, ``pll_fbdiv``     west   9     y 213.0 to 218.5
PLL keep-out, no pin                                      west         y 178.5 to 212.5
``tp_clk``, ``tp_rst_n``                                  west   2     y 172.5 to 178.0
``rck_*``                                                 west   83    y 138.5 to 170.5
``rec1_*``                                                west   642   y 2.0 to 136.5
``hb0_*``                                                 east   647   y 201.5 to 389.0
``hb_clk``, ``hb_rst_n``                                  east   2     y 191.5 to 199.5
``hb1_*``                                                 east   647   y 2.0 to 189.5
``rst_n``, ``test_mode``                                  north  2     x 2.0 to 76.0
``scan_in``                                               north  48    x 78.0 to 441.5
``scan_clk``, ``scan_en``                                 south  2     x 2.0 to 76.0
``scan_out``                                              south  48    x 78.0 to 441.5
========================================================= ====== ===== =====================

The supply pins ``VDD`` and ``VSS`` are the M7, M8 and M9 straps of the
block's grid, and ``VDD_PLL`` is the pair of M9 straps over the PLL.

Clocks
------

``clk_core`` is generated inside the block by the PLL from ``ref_clk`` and
reaches every register and memory through a clock mux beside the PLL. The
transport and the host bridge are clocked by copies of it that leave the block
on ``tp_clk`` and ``hb_clk``, each on an untapped path of its own.

============ ====================== ======== ========================== ==========================
Clock        Source                 Period   Insertion from ``CLKOUT``  Use
============ ====================== ======== ========================== ==========================
``clk_core`` ``u_pll/CLKOUT``       1.000 ns                            every register and memory
                                                                        but the PLL control
``ref_clk``  input port             10 ns                               PLL reference, PLL control
                                                                        registers
``scan_clk`` input port             10 ns                               every flip-flop while
                                                                        ``test_mode`` is 1
``tp_clk``   output, ``clk_core``   1.000 ns 112.3 ps at the port*      transport, west
``hb_clk``   output, ``clk_core``   1.000 ns 133.9 ps at the port*      host bridge, east
============ ====================== ======== ========================== ==========================

Budgets at the ports count from the mean arrival of ``clk_core`` at the block's
registers, so the transport's and the host bridge's trees must balance their
registers to that mean. At the slow corner the mean arrival is 429.1 ps*
after ``CLKOUT`` (``wae_top_ss_clock.txt`` of the views of that layout), and every
port register must lie within 50 ps of it. A neighbour therefore inserts about
324 ps* from the rising edge at the ``tp_clk`` pin (105.3 ps*), or about
302 ps* from that at the ``hb_clk`` pin (127.2 ps*), to
its registers. ``make views`` writes the figures of the built layout at each
corner into ``wae_top_CORNER_clock.txt``.

The tree of ``clk_core`` reaches any sink at most 495.0 ps* after ``CLKOUT``
against the limit of 595 ps. The slices' clock pins see it 235.3 to 262.6 ps*
after ``CLKOUT``, and their own trees add 231.2 to 232.4 ps*. The forwarded
clocks' figures in the table are those of their later edge, rising or
falling. In the functional
mode ``test_mode`` and ``scan_en`` must be 0.

Port budgets
------------

The figures below are the delays outside the block, at the slow corner for the
maximum and the fast corner for the minimum, counted from the mean arrival
edge. For an input, the neighbour's clock-to-output and wire must bring the
signal to the pin no later than the maximum after that edge, and the signal
must not change before the minimum. For an output, the neighbour's wire, input
path and setup must fit in the maximum. With an output minimum of 0 ps an
output may change at the pin as early as the mean arrival edge, so the
neighbour's own path from the pin must cover its hold time. The block meets
its side with 30 ps of setup and 10 ps of hold uncertainty and 5% derates.

================================================= ======== ========= ========= ========= ============
Ports                                             Clock    Input max Input min Output    Output min
                                                                               max
================================================= ======== ========= ========= ========= ============
``rec0_*``, ``rec1_*``, ``ack_*``, ``tp_rst_n``   clk_core 400 ps    0 ps      400 ps    0 ps
``rck_*``                                         clk_core 450 ps    0 ps      450 ps    0 ps
``hb0_*``, ``hb1_*``, ``hb_rst_n``                clk_core 550 ps    0 ps      550 ps    0 ps
``scan_in``, ``scan_out`` (functional mode)       clk_core 200 ps    0 ps      200 ps    0 ps
``pll_en``, ``pll_fbdiv``                         ref_clk  5,000 ps  0 ps
every data port (shift mode)                      scan_clk 4,000 ps  0 ps      4,000 ps  0 ps
================================================= ======== ========= ========= ========= ============

``rst_n`` and ``ref_rst_n`` are asynchronous in the functional mode. Each must
reach its synchronizer within 1,000 ps of the pin, which the block meets, and
has no hold requirement. In the shift mode the tester moves them on
``scan_clk`` with the shift budget. ``LOCK`` is treated the same way inside
the block. Grants have no flow control, so the transport must take
``rck_gnt_valid`` in every cycle. The host credits and completions return as
single-cycle pulses on ``clk_core``.

Resets
------

=============== ========== ==================================================
Reset           Active     Clears
=============== ========== ==================================================
``ref_rst_n``   low        the PLL control registers on ``ref_clk``, so
                           ``EN`` falls and the PLL loses lock
``rst_n``       low        the core domain, together with a low ``LOCK``
``tp_rst_n``    low, out   the transport's state held for the engine
``hb_rst_n``    low, out   the host bridge's state held for the engine
=============== ========== ==================================================

Each reset asserts at once and releases on its own clock through a two-stage
synchronizer. The core reset is asserted while ``rst_n`` or ``LOCK`` is low and
released two ``clk_core`` cycles after both are high. ``tp_rst_n`` and
``hb_rst_n`` are that synchronized core reset, so they assert as soon as the
core reset does and release on ``clk_core``. While ``test_mode`` is 1 the core
reset follows ``rst_n`` alone.

At power-up the order is the following:

#. ``ref_clk`` runs, ``pll_en`` and ``pll_fbdiv`` are set (10 for 1.000 ns),
   and ``ref_rst_n`` is released. The control registers load on the next
   edges of ``ref_clk``.
#. The PLL locks. Its model takes 16 reference cycles.
#. ``rst_n`` is released, if it was not already, and the core reset releases
   two cycles after both it and ``LOCK`` are high, with ``tp_rst_n`` and
   ``hb_rst_n``.
#. Each slice writes zero to its page-table and bitmap memories in 64 cycles,
   then returns its record credits, and the ready outputs may rise.
#. Read checks are accepted once both host channels have returned at least one
   credit.

A reset of the reference domain alone also resets the core, through the loss
of lock. A reset of the core alone leaves the PLL running. A reference reset
clears ``EN`` at the next rising edge of ``ref_clk``, and the core reset follows
when ``LOCK`` falls, up to one reference cycle after ``ref_rst_n`` falls. While
the core reset is asserted every ready, valid and credit output is low and no
port accepts a transfer.

The transport must drop all state held for the engine while ``tp_rst_n`` is
low. Every line not reported by a commit acknowledgement, and every
outstanding read check, must be sent again after the reset. The host bridge
must drop the completions of earlier writes while ``hb_rst_n`` is low. After
release it must return its first credit only when every write taken before the
reset has completed in host memory or has been dropped, and then return its
full credit count, since the engine's credit counters are zero after reset.

Supplies
--------

=========== ============================== ====================================
Net         Pins                           Fed from
=========== ============================== ====================================
``VDD``     M7, M8 and M9 straps           bumps on a 50 um grid
``VSS``     M7, M8 and M9 straps           bumps on a 50 um grid
``VDD_PLL`` two M9 straps over the PLL     its own bump over the PLL
=========== ============================== ====================================

All three nets are at the core voltage (0.63 V at SS, 0.70 V at TT, 0.77 V at
FF). The drop analysis models each bump as source points on the straps under a
16 um pad, and the points of this layout are kept in the sign-off settings of
the top. The chip's bumps must keep to that grid and that pad, or the drop
must be analysed again.

The static drop limit of each core rail is shared out between the levels,
since their drops add. ``VDD_PLL`` has its own limit at the PLL pins.
The analysis takes 1.5 mW for each of the 64 memories and 4 mW for the PLL at
the slow corner.

============================== ========= ==================================
Share                          Limit     Measured
============================== ========= ==================================
``wae_top``, VDD and VSS       2%        1.76% VDD, 1.61% VSS*
``wae_slice``, VDD and VSS     1%        0.91%*
``VDD_PLL`` at the PLL pins    2%        0.49%*
============================== ========= ==================================

Each figure is that of the level's whole sign-off run of run 38.

PLL
---

The PLL ``wae_pll`` is a black box of 30 x 24 um. It is placed R0 at
(5.000, 183.456) um, 5 um inside the middle of the west edge, with its pins on
its east side. A ring of 5 um around it, from (0.000, 178.456) to
(40.000, 212.456) um, holds no cell and no signal wire below M8 other than the
PLL's own. No pin of the block lies on the west edge beside the ring.

================ ===== ============================ ===============================================
Pin              Dir   Layer, position (um)         Timing
================ ===== ============================ ===============================================
``REFCLK``       in    M4, east edge, y 13.920      clock, from ``ref_clk``
``EN``           in    M4, east edge, y 14.880      setup 200 ps, hold 100 ps on rising ``REFCLK``
``FBDIV[5:0]``   in    M4, east edge, y 15.840 to   setup 200 ps, hold 100 ps on rising ``REFCLK``
                       20.640, 0.960 apart
``CLKOUT``       out   M4, east edge, y 12.000      source of ``clk_core``, no arc from ``REFCLK``
``LOCK``         out   M4, east edge, y 10.080      asynchronous
``VDD_PLL``      pwr   M8, three straps             core voltage, own bump
``VSS``          gnd   M8, three straps
================ ===== ============================ ===============================================

``EN`` and ``FBDIV`` are driven from registers on ``ref_clk`` that sample the
ports ``pll_en`` and ``pll_fbdiv`` on every rising edge, and are held at 0
while ``test_mode`` is 1. The PLL draws its 4 mW whatever the activity, so its
Liberty gives that power as leakage. M1 to M7 are blocked over the whole PLL
but its pin stubs.

================================ ====================================================
File                             Content
================================ ====================================================
``views/wae_pll.lef``            outline, pins and blockages
``views/wae_pll_ss.lib``         SS, 0.63 V, 100 C
``views/wae_pll_tt.lib``         TT, 0.70 V, 25 C
``views/wae_pll_ff.lib``         FF, 0.77 V, 0 C
``models/wae_pll.sv``            simulation model
================================ ====================================================

The model measures the reference period and, 16 reference cycles after ``EN``
rises, raises ``LOCK`` and runs ``CLKOUT`` at the reference frequency times
``FBDIV`` (``FBDIV`` 0 counts as 1). ``EN`` low clears ``LOCK`` at once and
stops ``CLKOUT``.

Scan
----

The block has 48 scan chains on ``scan_in[47:0]`` and ``scan_out[47:0]``.
Chains 0 to 15 are the top's own, and chains 16 + 4s to 19 + 4s are the four
chains of slice s. All of them shift on ``scan_clk`` at 100 MHz with
``test_mode`` and ``scan_en`` at 1. The reset synchronizers' flip-flops are
left out, and no chain ends on a synchronizer's first stage.

============= ======= ==============================
Chains        Count   Length (flip-flops)
============= ======= ==============================
top           16      1,046 and 1,047*
each slice    4       1,473, 1,473, 1,473 and 1,474*
============= ======= ==============================

The lengths are those of the first placement (run record First placement of
both levels), and each placed layout lists its own. The scan flip-flops have
only an inverted output, so a chain of odd length delivers the complement of
the bits shifted in. While ``test_mode`` is 1 the PLL is held disabled and the
core reset follows ``rst_n`` alone, so capture loads the logic's response.

Hand-off files
--------------

``make views`` builds the hand-off views from the final databases of both
levels into ``build/views/``. Each view comes from a session of its own, and a
view that can't be built fails the target.

================================== =====================================================
File in ``build/views/``           Content
================================== =====================================================
``wae_top.gds``                    the top with the slices merged
``wae_slice.gds``                  the slice
``wae_top.lef``, ``wae_slice.lef`` abstracts
``wae_top_CORNER.lib``             the top's timing view at SS, TT and FF
``wae_slice_CORNER.lib``           the slice's timing view at SS, TT and FF
``wae_top.v``, ``wae_slice.v``     netlists, without taps and fill
``LEVEL_CORNER.spef``              extracted parasitics of each level at each corner
``LEVEL_MODE.sdc``                 constraints of each level in ``func`` and ``shift``
``wae_top_CORNER_clock.txt``       mean arrival of ``clk_core`` at the registers and the
                                   insertion at ``tp_clk`` and ``hb_clk``
``manifest.md5``                   checksums of the above
================================== =====================================================

The timing views are written one corner a session, from the functional
constraints without ``set_driving_cell``, which the view would otherwise count
into every arc. Their arcs hold no derate, so the chip applies its own.
``clk_core`` starts inside the top, so the top's views carry one pin that the
LEF and the netlist do not have, ``pll_clkout``, which stands for the PLL's
output. The chip's timing creates ``clk_core`` on that pin of the instance
with propagated clocks, and the views' tree latencies then count. The arcs of
``tp_clk`` and ``hb_clk`` run from that pin.

The kit's RC rules describe one process corner, so the three SPEF files of a
level are the same extraction. The SDC files are written by the timer after it
has read each level's constraints on the routed layout, so they name the
register nearest the mean clock arrival as the reference of every port delay
and stand without the helper that finds it.

======================== ===============================================================
Target                   Builds or runs
======================== ===============================================================
``make views``           every file above, after ``slice-final``, ``slice-views`` and
                         ``top-final``
``make views-compare``   the top's SS view against flat timing at its ports
``make budgets``         the slices' port budgets against flat timing of both levels
``make sdc-references``  the reference register of every port delay in the written SDC
                         against the timer's choice on the extracted layout
``make flat-timing``     setup and hold of both levels flat with their parasitics
``make clock-tree``      insertion, skew and the forwarded clocks from ``CLKOUT``
``make signoff``         both levels to GDS, the views, the sign-off command and the
                         own checks
======================== ===============================================================

Accuracy of the views
---------------------

``make views-compare`` times the top's SS view in a wrapper with the
functional budgets, each port delay taken from the reference register's
arrival in the flat timing, and sets the port slacks beside those of flat
timing of both levels. On the layout of 63d79d7* the inputs agree within
1.5 ps at setup and 1.7 ps at hold (0.2 ps on the PLL's control inputs), and
the outputs read 20.6 to 52.1 ps worse in the view: about 24 ps on every
output but ``scan_out``, which reads 52.1 ps worse.
Flat timing credits the part of the tree that a port register shares with the
reference register, which a view can't see, so the view is pessimistic at the
outputs by about that much.

``make budgets`` holds each slice port to the 650 ps that the slice leaves
outside for setup and the 0 ps for hold, worst of the eight slices, with the
flat slack at the pin beside it. On the layout of 63d79d7* 2 of 26 ports take
more than their budget at SS and none at FF; the misses are below. Each still
has positive flat slack, since the slices meet their own paths with margin.

================ ======== ========= ========== =========================== ==========
Slice port       Corner   Budget    Outside    Worst pin                   Flat slack
================ ======== ========= ========== =========================== ==========
``rck_page``     SS       650 ps    687.7 ps   ``u_slice_4/rck_page[34]``  +55.2 ps*
``ack_valid``    SS       650 ps    671.9 ps   ``u_slice_4/ack_valid``     +43.9 ps*
================ ======== ========= ========== =========================== ==========

The slices far from the west edge send acknowledgements to, and take read
checks from, registers fenced beside the transport's pins, so their wires
take more than the 650 ps share. The top's repairs time the slices by their
views, so they leave these wires alone while the top's own slack is
positive. A stage after the route ECO therefore times every slice pin against
its share and gives the cells of the paths over it the SLVT cell of the same
footprint where hold can pay for it; on these two ports no such cell is
left. Three attempts loaded the budgets into the repairs (runs 25 to 27 of
the run record Top closure); each stopped at routing, since the buffers and
faster wires that the budgets ask for found no room in the west strip and
the corridor beside the PLL ring. A split per interface, held in every stage
of the top, met every budget on the layout of run 34, which is not landed.
The budgets stand as planned and the misses are open.

Open items
----------

=========================================== ========================== ==========
Item                                        Figure                     Limit
=========================================== ========================== ==========
slice port budgets                          2 at SS*                   none
=========================================== ========================== ==========

The miss stands with its cause in the sign-off pending list and in the run
record Top closure. Sign-off's slack, electrical, clock, IR drop, DRC, LVS
and routing checks pass at both levels: top setup +25.2 ps* at SS, hold
+7.1 ps* at FF, IR drop 1.76% on VDD*.

The PLL keep-out ring holds no foreign cell or wire on this layout*. Its via
windows at the east edge stay open to the router, and the last routing stage
routes again, with the places obstructed, any net that it finds inside; every
new layout is measured again (``make layout-measure-final``).
