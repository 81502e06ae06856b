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
DR-13 ``CLKOUT`` to ``hb_clk`` through a shared    medium   A dedicated untapped SLVT path on double-    clock tree run (not yet built)
      RVT trunk exceeds 150 ps                              width M6, separate from the sink tree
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
