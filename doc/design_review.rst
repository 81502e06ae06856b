Design review
=============

The architecture plan was reviewed before design work in three independent
parts: ordinary operation; limits, errors and mode changes; and budgets. A
second review worked further cases through the plan. Each finding below has its
failing case, its severity, the fix now in the specification, and the test or
run that shows the fix holds.

First review
------------

===== ============================================ ======== ============================================ ==============================
Id    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
DR-1  A read check accepted two cycles after a     high     A read check is decided after every earlier  bench ``test=order``
      record of its page is looked up first and             record of its page: the top holds it while
      granted before the record enters the table            an earlier record for the same slice is in
                                                            the top, and the slice queues it behind
                                                            headers already received
DR-2  Evenly spread one-line versions need two     high     The rate assumes at most one commit a cycle  bench ``test=workload``,
      commit acknowledgements a cycle, and a                on average; queued commits of one page and   ``test=ack_backpressure``
      commit waiting for the ack link held its              version merge; completions set a vector bit
      completion                                            and are never refused
DR-3  A slot freed when its line left is reused,   high     A slot and its credit are freed only when    bench ``test=slot_reuse``
      and the old line's completion decrements              the pipeline has counted its completion
      the new page
DR-4  A newer version waiting for old completions  medium   Two park places a slice; records and read    bench ``test=full_set``
      blocks its slice's queue and both streams             checks of a parked page stay behind it
DR-5  Two record lookups in consecutive cycles     high     Record lookups at least two cycles apart     bench ``test=random``,
      lose a bitmap update on the single-port                                                            ``test=workload``
      memory
DR-6  Way and bitmap words wake with random valid  high     After each core reset a slice zeroes its     bench ``test=reset_core``,
      and pending bits, and a mid-traffic reset             way and bitmap memories before its first     ``test=reset_ref``
      leaves counts no slot will decrement                  credits
DR-7  A reference reset resets the core but not    high     ``tp_rst_n`` and ``hb_rst_n`` carry the      bench ``test=reset_core``,
      the bridge, so credits are lost and late              core reset; the bridge drops old             ``test=reset_ref``
      completions retire new lines                          completions and returns its credits after
                                                            release; a completion for a slot that is
                                                            not waiting is ignored
DR-8  A line of an evicted version is resent and   medium   Versions compare modulo 2^16; filtering      bench ``test=random``,
      overwrites a newer one; versions wrap                 holds only while a page is in the table,     ``test=versions``
                                                            and the transport's duty is stated
DR-9  A region is revoked and acknowledged while   high     A configuration packet stops validation,     bench ``test=config``
      an earlier record of that region is still             waits for every slice's credits, writes the
      parked in a slice                                     entry and then acknowledges
DR-10 The west strip is too narrow beside the PLL  high     West strip of 64 um, 24 um beside the PLL    top floorplan run, layout
      keep-out for the wires between its halves             ring; die about 450 x 410 um                 picture and floorplan check
DR-11 Slice port budgets counted from the clock    high     Budgets count from the mean arrival at the   slice and top placed timing
      pin are spent by the slice's own latency              registers; 650 ps outside the slice, 350     runs, ``signoff --early``
                                                            inside; the read-check hash moves ahead of
                                                            the input register
DR-12 Top storage of about 14,300 flip-flops on    medium   The gather and the ack merge take the slice  top synthesis count and scan
      four chains gives chains five times a                 links straight into their registers; the     chain lengths at placement
      slice's                                               top has sixteen chains
DR-13 ``CLKOUT`` to ``hb_clk`` through a shared    medium   A dedicated untapped SLVT path on a 0.16 um  ``make clock-tree``: 133.9 ps
      RVT trunk exceeds 150 ps                              M6 lane, separate from the sink tree         (run 38)
===== ============================================ ======== ============================================ ==============================

Second review
-------------

===== ============================================ ======== ============================================ ==============================
Id    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
R2-1  Slot 31 completes first and is freed before  high     The slot and its credit are freed only when  bench ``test=slot_reuse``
      its completion is counted; a lowest-first             the pipeline has taken its completion; the
      drain leaves its bit waiting while page B             vector is drained in round-robin order
      takes the slot, so B is acknowledged early
      and A never commits
R2-2  Two commits of one way, for versions 5 and 6 high     Commits merge only when page and version     bench ``test=ack_backpressure``
      or for pages P and Q, merge while the ack is          agree; a way with a queued commit is
      held, and one version is never acknowledged           neither replaced nor reopened until the
                                                            acknowledgement leaves
R2-3  Records in a changing order of slices stall  high     A waiting register for a whole record        bench ``test=workload`` with
      both streams on a busy link: 1.14 lines a             before each slice link                       varied orders
      cycle
R2-4  A commit acknowledgement does not tell which medium   The commit's line field reports the lines    bench ``test=random``,
      lines it covers                                       of the version written so far, minus one     ``test=ack_backpressure``
R2-5  After a core reset an old write still in     high     The bridge returns its first credit only     bench ``test=reset_core``
      the bridge lands after a newer one, and a             when earlier writes are done or dropped;
      read check is granted while it is pending             the top holds read checks until both
                                                            channels have returned credits
R2-6  PLL control registers on the chains drop     high     In test mode the core reset follows          bench ``test=test_mode``;
      ``LOCK`` during shift, so the core is in              ``rst_n`` alone and ``EN`` and ``FBDIV``     scan capture simulation (not
      reset at capture                                      are held at 0                                yet built)
===== ============================================ ======== ============================================ ==============================

Review of the closure changes
-----------------------------

Two changes of the top were reviewed before they were built, from the
requirements and the plan alone: the power grid and bumps (A), and the balance
of the clock groups with the fenced port registers (B).

===== ============================================ ======== ============================================ ==============================
Id    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
R3-1  With slice pins at 239 ps and late groups    high     The slices are delayed only while their      ``make clock-tree``: sinks at
      at 497 ps on the global routes, two delays            latest pin plus the routed offset of 70 ps   most 595 ps, slice pins at
      before each column buffer put the slices'             stays under 300 ps and their deepest sink    most 300 ps
      deepest sink at 613 ps once routed, over              under 595 ps, at the clock tree and at
      595 ps, and their pins at 354 to 376 ps               global route
R3-2  Group means moved by -89 to +60 ps from the  high     The groups are measured again on the         per-group reports at each
      global routes to the routed layout, so a              extracted routes and the last misses are     stage; ``signoff`` clocks and
      group late on the global routes may be                repaired there; the per-group reports at     slack; the remaining offset
      early once routed, and hold repaired on the           each stage show the agreement, and what      is listed in the run record
      global routes carries the same error                  remains stands in the pending list
R3-3  The grid study puts two VDD pads 4.5 um from low      Corrected: one VDD pad comes within 4.5 um   bump list in the power report
      the VDD_PLL pad; only one does, as in the             of it, as in the grid before
      grid before, and pads stand at 19.48 + 50i
===== ============================================ ======== ============================================ ==============================

Checked without a fault: bump counts (72 VDD, 64 VSS) and that each pad
feeds two straps of its rail; M9 at 4.0 um and M8 at 2.0 um every 6 um
against the width and wide-metal spacing rules and the two-cut via minimum;
M7 straps every 2.7 um against the width table and the room left for the
clock branches; the fences of the port registers against the PLL keep-out and
the forwarded clock buffers; the column delays, which move the strips' free
groups with the slices. No bump pitch rule is given by the requirements or
the kit, so the 25 um between the rails' pads was not checked. The tracks
beside the PLL ring fall from about 1,990 to about 1,670 free against about
1,550 crossing wires with the denser M7 straps, which global routing must show.

After release 1.0 the flow carries out the first half of R3-2's fix in full:
the groups are also balanced on the extracted routes, with delay buffers
before the same gates and strip buffers as at the clock tree and on the
global routes (plan, Clocks). The tree's structure, its root, trunk,
branches, gates and strips, is unchanged, so no new review was held; the
per-group report of the routed repair stage gives each group's mean before
and after.

Review of the clock trunk change
--------------------------------

A change of the core clock's sink tree was reviewed before it was built, from
the requirements, the plan and the routed figures of the present tree. It fixes
the hand-placed buffers at their planned points before legalization (C1), gives
each column a north and a south driver in place of one (C2), and allows a slice
step only while the predicted routed pin stays at or under 285 ps (C3).

===== ============================================ ======== ============================================ ==============================
Id    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
R4-1  The strip buffer hangs on the column net     medium   Each column gets a third BUFx16f SLVT beside ``make clock-tree``: pins of
      about 100 um of minimum-width M6 away (101            the two on the centre net, which drives the  the north and south pairs of
      um west, 95 um east). On one of the two               strip buffer alone. Every slice step puts a  each column (not yet run)
      drivers it adds about 20 fF and 1.8 kohm to           delay buffer before all six drivers, so the
      one near pin and one 101 um M7 branch, which          strip's free group still moves with the
      puts that pair of slices up to about 6 ps             slices
      behind the other pair at SS and 3 ps at FF
      (0.31 and 0.17 ps/fF for the driver)
R4-2  The 70 ps routed offset was measured on the  high     The first build of the new tree is routed    ``make clock-tree`` and the
      present tree and lies mostly in the                   and extracted without a slice step, and the  routed per-group report: slice
      resistance of its 192, 351 and 315 um nets,           largest difference between its extracted and pins at most 300 ps, skew at
      which the estimate does not see and the               global-route slice pins replaces 70 ps, with most 100 ps, and ``signoff``
      change shortens. With the slices 60 ps                the 15 ps margin left for the spread between clocks (not yet run)
      earlier (mean 189.6 ps, latest about 197 ps           runs. The routed balance may also delay the
      on the global routes) and a group behind the          slices, before every column driver at once,
      gates still at 447 ps, the slices' sinks              while the extracted latest pin plus one
      stand at 426.6 ps and a step is wanted. C3            measured step stays at or under 285 ps
      refuses it (197 + 70 + 28 = 295 ps), and the
      routed balance delays only the groups, so
      the group stays 20.4 ps late against the
      20.3 ps that the present tree leaves of the
      skew limit
R4-3  C1 fixes only the sink tree, but the root    low      Every hand-placed clock buffer is fixed, the ``make clock-tree``: placement
      and the first buffer of the forwarded path            forwarded path and the strip buffers         check and the displacement of
      are planned at one point (2 um east of the            included, in a stated order with the sink    each hand-placed buffer (not
      mux on the trunk's row), as are each strip            tree first. Each takes the orientation of    yet run)
      buffer and the buffer of its strip's gates.           the row that it is snapped to
      A fixed buffer is neither moved nor flipped
      by legalization, so one placed R0 on a
      flipped row would have its rails reversed
R4-4  Plan, Clocks describes a trunk on            low      Plan, Clocks states the minimum-width trunk  reading of plan, Clocks
      double-width M6, branches from one point at           with a repeater about every 101 um, the      against the clock tree report
      each column's centre, and a slice wait                buffers fixed on their planned sites before
      bounded only by the deepest sinks 20 ps               legalization, the three drivers of each
      under the insertion limit. The trunk is               column and their loads, and the rule that a
      minimum-width M6 with a free track on each            slice step is taken only while the predicted
      side, each column would have its own drivers          routed pin stays at or under 285 ps
      for the north slices, the south slices and
      the strip, and C3 adds a pin rule
===== ============================================ ======== ============================================ ==============================

Checked without a fault: the stage lengths, which with the root 2 um east of
the mux, the repeater at 146.9 um, the centre at 247.75 um and the columns'
pins at 158.9 and 336.7 um come to 100.9, 100.9, 88.9 and 88.95 um. The centre
net still carries the feed of the east gates, about 95 um beyond column B, so
it stays near 270 um long, while each column's own segment is 89 um. The two
slice drivers of a column match at both corners once the strip buffer is off
them, because they are the same cell side by side on one net, and the middle
channel (189.54 to 201.42 um) puts the near pins 5.94 um and the far pins
(94.77 and 296.19 um) 100.71 um from the trunk's row on either side. A step
keeps them equal, since each delay buffer drives the same 2.3 fF input from a
site within a few um. The channel has 44 rows, of which 36 remain outside the
1.08 um halos. A BUFx16f is 1.188 um wide and a tap 0.108 um, one every 25 um
a row, so a planned site meets a tap in about one row in twenty and the next
free site is at most 1.3 um away. Three drivers take 3.6 um of one row.
Columns A and B get equal segments from the centre. Today column B's pins
average 315.9 ps and column A's 327.0 ps, with column A's buffer and segment
the longer. With C3 and the present offset, whose spread was 59 to 80 ps, a
step cannot carry a pin over 300 ps, and a pin of at most 285 ps with 239 ps
inside the slice keeps the deepest sink at 524 ps, so the plan's sink rule
never binds.

The present slice path holds about 159 ps of wire delay (12, 61, 49 and 37 ps)
out of 321 ps. Cell delays at FF are about 0.6 of those at SS for both the
BUFx16f SLVT and the BUFx4 LVT, and one set of extraction rules serves both
corners, so at FF the slice pins come about 60 ps behind a group balanced with
cells at SS. A first-order RC estimate (18 ohm/um, 0.2 fF/um) takes about
90 ps of that wire out of the new path, which leaves a lag near 25 ps. Hold
from the top into the slices gains about 35 ps and hold from the slices into
the top loses as much, and both are repaired again on the new tree with the FF
scene loaded. The same estimate makes the routed gain larger than the 40 to
60 ps expected, which is why R4-2 asks for the offset to be measured again.
Whether the router shares column B's segment with the feed of the east gates,
which would make column B later than A, was not checked and must show in the
first extracted run.

The change was built with the fixes of R4-1 and R4-3, and with the second
half of R4-2: the routed balance lets the slices wait under the same 285 ps
rule (run 20 of the run record Top closure). On that layout the slices' pins
came 255.3 to 285.1 ps, skew over every sink 89.4 ps and the latest sink
519.4 ps (``make clock-tree``). The first half of R4-2 was measured: the
latest extracted pin came 49 ps after its global-route estimate (288.9
against 239.6 ps in the flow), against the 70 ps that the flow still assumes,
so the pin rule holds about 20 ps in hand until a second build confirms the
new figure. Column B's pins came 25 ps after column A's.

Review of the release 1.1 changes
---------------------------------

Four changes of the top were reviewed before they were built, each apart
from its design, from the requirements, the plan and the routed figures of
run 21: the closed PLL ring (R5), the forwarded clock's lane (R6), the slice
port split (R7) and a wider west strip (R8). Runs are those of the run record
Top closure. Run 34 built R5 to R7 together; its sign-off failed routing on
the case of R5-1. Run 35 built them again with the ring drawn as lines and
missed setup. Run 38 lands R6 alone, with the lane drawn on the routed
layout of run 36; R5 and R7 are not landed, and their changes stand in
``runs/attempts``.

===== ============================================ ======== ============================================ ==============================
Id    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
R5-1  The slot left for each PLL pin is the wire's high     Open: as wide metal without an effective     run 34 sign-off routing:
      width and the least spacing on each side,             width the ring jammed the router at the      127 wires 24 nm from the
      which holds only if the router reads the              slots' mouths (run 35); drawn as lines of    ring's obstructions; run 35
      obstructions at their effective width; as             least width on every track, with each pin's  routed clean in one call,
      wide metal, M4 asks 72 nm beside them                 track open, it routes clean; run 35's top    not judged by sign-off
                                                            missed setup and is not landed
R5-2  The pushed edges keep no wire out by         low      The comment and the run record credit the    reading of the floorplan
      themselves; the closed windows remove the             closed windows; the push stays as the        script and run record
      cause                                                 guard against a straddling track
R5-3  A PLL pin without a net leaves an open slot, low      The floorplan stops on a PLL pin without a   floorplan script
      and a wide rule or pins closer than one               net, with a non-default rule, or too close
      least width break the strips between slots            to the next
R5-4  The closed ring lowers the global routes'    medium   Judged on the routed result: the corners,    runs 28 to 34
      capacity round the slots and the corridor             not the slots, took the markers (R8-2)
R5-5  A production floorplan would give the        low      None: the geometric keep-out measure stays   ``make layout-measure-final``
      keep-out to the PLL instance                          the gate on every build
R6-1  The lane was never verified end to end:      high     The lane is drawn by a stage on the routed   run 38: ``hb_clk`` 133.9 ps,
      nothing after the routed repair had run               design after the route ECO, followed by the  whole sign-off run of both
                                                            routed repair, and the layout signed off     levels
                                                            whole
R6-2  The supply is cut under the lane in the      medium   Not done: the cut is made by the stage that  listed in the run record
      clock tree stage, after placement, so the             draws the lane, after routing, so the grid
      grid report does not show it                          stage's report still does not show it;
                                                            sign-off's grid check reads the final layout
R6-3  Drop and current density on the rail under   medium   Sign-off's drop analysis covers the rail;    run 38 sign-off ``ir``
      the lane were not checked                             signal and via current density is not
                                                            checked by any step
R6-4  ``make clock-tree`` read the rising edge     low      The check takes the later of both edges      ``make clock-tree``: 133.9 ps
      only, and the lane's falling edge is later                                                         on run 38
R6-5  The stacks are single cuts and minimum-      low      Not done; listed                             none
      width metal under a BUFx16f's full load
R6-6  ``hb_clk`` leaves about 125 ps earlier       low      The integration notes give both forwarded    integration notes, Clocks;
      against the mean register arrival than                clocks' arrivals beside the mean, from       ``make views``
      before, which the host bridge must balance            ``wae_top_CORNER_clock.txt``
R7-1  A 20 ps margin rests on the wrong            high     30 ps, one routed delay step of the slices'  run 34: every port within its
      mechanism: the routed balance moves the               clock pins                                   budget, least margin 25.5 ps
      slices' clocks in steps of 28 ps
R7-2  The check read one budget from the first     high     ``make budgets`` reads each port's budget    planted case
      sign-off entry that matched, so the new               from the sign-off port entries in order and  ``budgets_ack_tightened``
      figures would not have been judged                    fails on an unbudgeted pin
R7-3  Moving the slice's pins would move the       medium   The slice's pins are frozen where run 21     slice floorplan stops on a pin
      outside delays under the new budgets                  put them                                     off its edge
R7-4  Hold budgets in shift mode at FF were not    medium   Hold is judged at FF in the functional mode  ``make budgets`` at FF;
      measured                                              by ``make budgets``; shift-mode hold across  ``make flat-timing`` shift FF
                                                            the slice pins by flat timing of both levels
R7-5  A split drawn from one layout follows that   high     The top's stages hold every slice pin to its run 32 (4 of 26 over without
      layout, and the next closure moves it                 share, so the next closure is repaired to    them), run 34 (none over)
                                                            the budgets
R8-1  An 88 um west strip makes the die 455.490    high     Not built: the die stays 443.502 um wide     run 31 stopped
      um wide, over the locked die area
R8-2  The corridor was not the limit: the ring's   high     The rows stop 5 um short of the ring, which  runs 32 to 34: router calls
      north-east corner was, where repair buffers           clears the corners                           clean, keep-out clean
      legalized against the ring took the tracks
      of the turning wires
R8-3  At 88 um the forwarded path gets a third     medium   Moot with R8-1                               none
      buffer
===== ============================================ ======== ============================================ ==============================
