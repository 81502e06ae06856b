Crevasse-WAE design plan
========================

Crevasse-WAE is the remote write-apply engine of a far-memory server NIC. It
applies partial page write-backs from a remote peer to local host memory at two
64-byte lines per cycle, which at 1.0 GHz is the 128 GB/s of the CXL x16 host
link. It is built in the ASAP7 kit as a top level ``wae_top`` with the PLL and
eight copies of the hardened partition ``wae_slice``. The ports, formats,
ordering rules, resets and the duties of the neighbours are specified in the
Crevasse-WAE interface document. This document gives the structure, the
pipelines, the memories, the clocking and the floorplan, with the sizes and
margins they are derived from.

Function
--------

Records arrive on two 640-bit streams at the west edge. Each stream has an
input register in which the page's slice is computed on the way in. A record
is checked against the eight-entry region table, and a line write that lies in
a valid region is sent to the slice that owns its page over that slice's
beat-serial record link. A slice keeps the open version of each page in a
four-way, 64-set page table, detects duplicate lines with a bitmap of the lines
seen, holds each accepted line in one of 32 apply-buffer slots, and sends it to
the host write gather when the gather offers it a start slot. The gather
assembles lines from the beats of four slices onto each of the two 512-bit host
channels at the east edge. The host completes each write by tag, the
completion returns to the slice's completion vector, and the page-table
pipeline decrements the pending count of the line's version. A version is
acknowledged with a commit when its count returns to zero. Read checks travel
the same path as records, are decided in the page-table pipeline after every
earlier record of their page, and are granted at once or when the version
commits.

Units
~~~~~

========= ======================== ==============================================
Level     Unit                     Modules
========= ======================== ==============================================
top       record ingress           ``wae_ingress``
top       region check             ``wae_region_check``
top       configuration decoder    ``wae_config_decoder``, ``wae_ack_queue``
top       hash distributor         ``wae_distributor``, ``wae_record_link``
top       read-check path          ``wae_read_check``, ``wae_grant_merge``
top       acknowledgement merge    ``wae_ack_merge``, ``wae_round_robin``
top       host write gather        ``wae_gather``
top       clock and reset          ``wae_clock_reset``
slice     record receiver          ``wae_slice_record_receiver``
slice     ordered operation queue  ``wae_slice_op_queue``, ``wae_slice_order_queue``,
                                   ``wae_slice_fifo``
slice     page-table pipeline      ``wae_slice_page_table``, ``wae_slice_park``,
                                   ``wae_slice_reset_sweep``
slice     line bitmap              ``wae_slice_line_bitmap``
slice     apply buffer             ``wae_slice_slots``, ``wae_slice_completion``
slice     host sender              ``wae_slice_host_sender``
slice     stalled-read queue       ``wae_slice_stalled_reads``
slice     ack and grant senders    ``wae_slice_ack_sender``, ``wae_slice_grant_sender``,
                                   ``wae_slice_round_robin``
========= ======================== ==============================================

The memories, clock gates, clock muxes and synchronizers sit behind the
wrappers ``wae_rf64x64``, ``wae_rf128x64``, ``wae_ram64x256``, ``wae_icg``,
``wae_clkmux`` and ``wae_rst_sync``.

Rate
----

A line is 64 bytes, so 128 GB/s is two lines a nanosecond, or two lines a cycle
at 1.0 GHz. A slice's apply buffer writes and reads 128 bits a cycle, so a slice
takes one line every four cycles, and eight slices take two lines a cycle. The
record links and the host links carry exactly that.

A slot lives about 30 cycles inside the engine (record link, lookup, wait for
the start slot, host link, completion return and its count) plus the host's
completion time. At one line every four cycles a slice needs
(30 + 96) / 4 = 31.5 slots when the host completes within 96 cycles, so the
32 slots of a slice cover the full rate up to that completion time.

Two commits can arise in one cycle, one acknowledgement leaves each cycle, and a
commit whose acknowledgement is still queued merges with it when page and
version agree. The rate therefore also requires that commits average at most
one a cycle.

Host credits return a write's buffer place to the engine. A channel carries one
line a cycle, so it needs as many credits as cycles between the reservation of
a credit and its next use. The gather reserves a credit at the start slot of
the next slice in turn, the line leaves nine cycles later, and a returned
credit is usable in the cycle after its pulse. With the bridge returning each
credit within 16 cycles, 10 + 16 = 26 credits are needed. The engine counts up
to 255.

Page table
----------

The page of a record selects its slice by ``page[2:0] ^ page[5:3] ^ page[8:6]``
and its set by ``page[8:3]``. Consecutive pages fall into different slices,
and within a slice consecutive groups of eight pages fall into consecutive sets.

Each of the four way memories holds one way of all 64 sets. A way word holds
the page's tag (the page without its set bits), the open version, the count of
pending lines (0 to 64), the number of distinct lines of the version written so
far minus one, and a valid bit. The bitmap memory holds, for each set, the
64-bit line maps of its four ways. The commit acknowledgement's line count is
taken from the way word, so the transport can tell which of its lines a commit
covers.

Page-table pipeline
~~~~~~~~~~~~~~~~~~~

The pipeline takes one operation a cycle. Completions go first, then the head
of the slice's ordered queue of records and read checks, with an age bound so
that completions cannot starve the queue. Parked records are tried again after
a commit or an acknowledgement departure in their set.

A lookup reads the four way words of its set and, for a record, the bitmap word
of the set. In the cycle of the lookup the tags are compared, the way is
selected, the version is compared and the new way word is formed. The new word
reaches the way memory's write port and a bypass register in that same cycle,
so the next lookup of the same set, one cycle later, takes the way from the
bypass register rather than from the memory, whose write has not landed yet.
The bitmap word is written back in the following cycle, so record lookups are
at least two cycles apart.

Completions
~~~~~~~~~~~

A completion sets its slot's bit in the completion vector and is never refused.
The pipeline drains the vector in round-robin order from the slot after the last
one taken, so no bit waits behind newer completions of lower slots. Taking a
completion reads the way word of the slot's (set, way), decrements its pending
count, and frees the slot, whose record credit then returns to the top. A slot
is never freed earlier, because a new record in the slot would otherwise
overwrite the (set, way) that the completion must decrement.

Acknowledgements
~~~~~~~~~~~~~~~~

Commit, stale and repeated-commit acknowledgements wait in the slice's
acknowledgement queue. A commit of a page and version that is still queued is
merged into the queued entry, which takes the new line count. A way with a
queued commit is neither replaced nor opened for a newer version until that
acknowledgement has left the slice, so two versions, or two pages, of one way
never share an acknowledgement.

Read checks
~~~~~~~~~~~

The top sends a read check to a slice only when no earlier record for that slice
is still in the top, and the slice places it in its ordered queue behind the
headers already received. A read check is granted at lookup when its page has no
entry or no pending line. Otherwise it waits in the stalled-read queue on its
(set, way), and is granted when that way commits. Each slice has ``STALL_DEPTH``
read-check places, which the top holds as credits, so a read check never blocks
the pipeline for want of a place.

The uncontended read check takes six cycles from the request transfer to the
grant: the hash on the way into the input register (0), the broadcast to the
slice register (1), the way memory read (2), the compare and decision (3), the
slice's grant register (4), the merge into the output register (5), and
``rck_gnt_valid`` at the port (6). The specification's limit is seven, which
leaves one cycle for a repeater stage on the broadcast to the farthest slices.

Memories
--------

=============================== ================== ======== ===== =========
Instance (each slice)           Macro              Words    Bits  Area um2
=============================== ================== ======== ===== =========
``u_pt_way0`` .. ``u_pt_way3``  fakeregfile_64x64  64       64    4 x 234.1
``u_bitmap``                    fakeram7_64x256    64       256   1,556.1
``u_apply_lo``, ``u_apply_hi``  fakeregfile_128x64 128      64    2 x 280.9
``u_apply_mask``                fakeregfile_64x64  64       64    234.1
=============================== ================== ======== ===== =========

The bitmap holds 64 sets x 4 ways x 64 lines = 16,384 bits. The apply buffer
holds 32 slots x 512 bits in two 128 x 64 memories, four words a slot, and the
masks (32 x 64 bits) and host addresses (32 x 46 bits) in one 64 x 64 memory.
The macros of a slice take 3,288 um2, and the die holds 64 of them. Their views
are typical-only, so they carry a 10% derate, and every figure that rests on
them is an estimate. Both clock pins of a two-clock memory take ``clk_core``,
each behind its own clock gate enabled by the port's read or write enable.

Clocks
------

============ ==================== ======== =====================================
Clock        Source               Period   Use
============ ==================== ======== =====================================
``clk_core`` ``u_pll/CLKOUT``     1.000 ns every flip-flop and memory but the PLL
                                           control
``ref_clk``  port                 10 ns    PLL reference and PLL control
``scan_clk`` port                 10 ns    every flip-flop in ``shift``
``tp_clk``   output port          1.000 ns forwarded ``clk_core``, west
``hb_clk``   output port          1.000 ns forwarded ``clk_core``, east
============ ==================== ======== =====================================

A clock mux beside the PLL selects ``scan_clk`` when ``test_mode`` is 1. It
drives two paths. One is a dedicated path of two SLVT buffers along the
middle channel to ``hb_clk``, with a short branch to ``tp_clk`` from a buffer
beside the first. Once the top is routed, an ECO stage draws it as a 0.16 um
M6 lane on the rail at the trunk's height, with that rail's M6 supply
landings taken out under it and joined round it on M5. The other is the sink
tree: a root buffer, a trunk on minimum-width M6 with a free track on each
side along the middle channel, with a repeater about every 101 um, and a
centre buffer between the columns. The centre buffer feeds three
drivers at each column's clock pin line: one for the two slices north of the
trunk, one for the two south of it, and one for the strip's registers. Each
slice driver reaches one pin beside the channel and one 100 um away on M7.
Every hand-placed clock buffer is fixed on a free site at its planned point
before legalization, the sink tree first, so that the placed cells make way
for it. The top's own flip-flops are balanced to the slices' sinks.

The top's flip-flops fall into groups, one behind each clock gate and one for
the free-running flip-flops of each strip. Each group is balanced three times. After
the tree is built, delay buffers before each gate or strip buffer bring the
group's mean arrival to the slices' sinks (the slice's pin arrival plus the
clock tree path of its timing view), on wires estimated from the placement.
After global routing the groups are measured again on the global routes. A
late group gives back delay buffers, the slices wait for groups that stay late
as long as their predicted routed pins stay at or under 285 ps and their
deepest sinks under the insertion limit, and early groups take more delay
buffers. Hold is repaired only after that. From the
tree on, the clock tree's cells are held in place, so that no later
legalization moves a clock sink and its wires. Once routed and extracted,
the groups are measured a third time and brought to the slices' sinks on
the extracted wires in the same way, the slices again waiting for late groups
under the same pin rule, since the groups near the root come
about 70 ps earlier routed than on the global routes; the delay buffers
added there are placed, routed and extracted before the last repair.

Hold buffers put in on the global routes for a clock that then moved stay on
paths that need them no more. An ECO stage on the routed design takes out
each hold buffer on a path that misses setup where the hold slack through it
covers its delay. The routed rounds for shift mode repair hold with both
modes timed at once: func's scenes (SS and FF) stay loaded beside shift's,
so that a hold buffer for shift goes only where func's setup can pay for it.
Under the shift constraints alone every path has ten periods, and a repair
there put hold buffers on func's worst paths and rebuffered nets that func
needs fast.

The first and last flip-flops of each interface on ``clk_core`` are fenced
before placement in a strip beside that interface's pins, at 40% density and
4 um in from the edge, which leaves room for the port and hold buffers. Their
paths through the ports stay short, and the trees of their groups stay tight
enough for the port skew limit. Port budgets count from the mean arrival at
the port registers with no minimum delay outside. The flow can aim a group
that mostly holds input port registers before the target and one that mostly
holds output port registers after it, so that the inputs need fewer hold
buffers; at 30 ps either way the host groups, already late from the trunk's
routed delay, came 86 ps from the mean, so the aim is 0. The nine
flip-flops of ``ref_clk`` get one buffer among them, which the tree builder
would not give a clock of that size, and ``ref_clk`` one buffer at its pin
ahead of the PLL's ``REFCLK`` and the reference clock mux.

=================================================== ==========
Clock budget from ``CLKOUT``                        Limit
=================================================== ==========
to ``tp_clk`` and ``hb_clk``                        150 ps
to a slice's ``clk`` pin                            300 ps
from a slice's ``clk`` pin to any sink inside       250 ps
to any flip-flop or memory clock pin                595 ps
skew across both levels                             100 ps
=================================================== ==========

The path to ``hb_clk`` is about 400 um. With the mux and RVT buffers on M6 it
comes to about 185 ps with derates, so it is built in SLVT on its own untapped
route (about 132 ps; 133.9 ps at the falling edge as built, run 38 of the run
record Top closure).

Modes
-----

``func`` has ``test_mode`` and ``scan_en`` at 0. ``shift`` has both at 1, and
every flip-flop shifts on ``scan_clk`` at 100 MHz. Each slice has four scan
chains and the top sixteen of its own, so chains are of similar length. The
top's chains are stitched group by group of the clock tree, each group walked
by place, and the list cut into sixteen chains. A hop between two groups sees
the 5% derate on both of their unshared trees, about 50 ps that only hold
buffers could pay, so this leaves some sixty such hops in place of thousands.
The ``ref_clk`` flip-flops come first, at the head of chain 0: a chain's last
flip-flop drives its scan output, a port timed on ``clk_core``, so a chain that
ended on one of them would be a crossing from ``ref_clk``. The one hop from
them into a ``clk_core`` group takes the core tree's latency in hold buffers,
once. The reset synchronizers' flip-flops are left out of the chains, and no
chain ends on a synchronizer's first stage or on a ``ref_clk`` flip-flop. The PLL control registers are on the chains,
so while ``test_mode`` is 1 the PLL's ``EN`` and ``FBDIV`` pins are held at 0
and the core reset follows ``rst_n`` alone. Capture then loads the logic's
response rather than the reset state.

Resets
------

Each level synchronizes its reset with two stages that assert asynchronously
and release on the clock. Every other flip-flop resets synchronously, because
no ASAP7 scan flip-flop has an asynchronous reset. Every ready, credit and valid
output at a port is forced low by its level's synchronized reset, since a
stopped clock would leave a synchronous reset unapplied. After each core reset
a slice writes zero to the 64 words of its way memories and of its bitmap, in 64
cycles, before it returns its first credits.

Port budgets
------------

========================= ==================== ===================
Ports                     Outside the die      Counted from
========================= ==================== ===================
``rec0_``, ``rec1_``      400 ps               mean clock arrival
``ack_``                  400 ps               mean clock arrival
``rck_``                  450 ps               mean clock arrival
``hb0_``, ``hb1_``        550 ps               mean clock arrival
========================= ==================== ===================

The neighbours' trees balance to ours, so budgets count from the mean arrival
of ``clk_core`` at the registers. Every slice port is registered inside the
slice, and the slice's budgets count from the mean arrival at its own registers
too. A slice output register fires 200 to 250 ps after the slice's clock pin,
which would use most of a budget counted from the pin. The top takes 650 ps of
the period for the wire between a slice and a strip, and the slice keeps
350 ps. The top's stages time a slice by its views, which show the slice's
own paths and not its share, so once the top is routed an ECO stage times
every slice pin against the top's 650 ps and gives the cells of a path over
it the SLVT cell of the same footprint, where hold can pay for it.

Floorplan
---------

Slice
~~~~~

A slice is a 1:2 rectangle, long side east-west, at 53% utilization, routed on
M1 to M6. With the macros' 3,288 um2 and an estimate of 0.20 um2 a cell for
24,000 cells, the core is (4,800 + 3,288) / 0.53 = 15,260 um2, or about
175 x 87 um. The first synthesis replaces the estimate, and the RTL freeze fixes
the outline.

Record, read-check, acknowledgement and grant pins are on the west edge, the
host link and completion pins on the east edge, and ``clk`` at the middle of the
south edge. The page-table and bitmap memories sit in the west half near the
record pins and the apply-buffer memories in the east half near the host pins,
all flush with the north and south core edges with their pin edges facing the
logic. The grid is M1 rails with M5 and M6 straps. The M5 straps reach the
memories' M4 supply pins, and the top connects to the M6 straps.

Top
~~~

The slices stand in two columns of four. Column A holds slices 0 to 3 and
column B slices 4 to 7, north to south. Rows 0 and 1 are placed R0 and rows 2
and 3 MX, so the four middle clock pins face the middle channel. Channels of at
most 12 um run between the columns, between the rows and along the north and
south edges. Top signal routing uses M1 to M7 with M7 north-south, so every
east-west wire uses a channel. Row r's crossing traffic takes one channel: the
north edge channel for row 0, the channel between rows 0 and 1 for row 1,
between rows 2 and 3 for row 2, and the south edge channel for row 3. The middle
channel carries the clock trunk and the completion buses.

The west strip is 76 um wide and holds the ingress, region check, configuration
decoder, distributor, read-check path and acknowledgement merge. The PLL
(30 x 24 um) sits R0 at the middle of the west edge, 5 um inside the die, with
its pins on its east side. A 5 um ring around it holds no cell and no signal
wire below M8 other than the PLL's own. That leaves 76 - 5 - 30 - 5 = 36 um of
the strip beside the ring, about 2,200 vertical tracks on M3, M5 and M7. The
first estimate of 1,050 wires between the strip's halves left 24 um there,
but once the tree's hold buffers and the repair buffers were in, about 1,550
wires crossed the ring's latitude and global routing overflowed beside the
ring (run record Top back end). The east strip, about 24 um wide, holds the
gather, channel ``hb0`` in its north half and ``hb1`` in its south half.

With the slice outline of 165.780 x 82.890 um, the die is 443.502 x 390.960
um: 76 + 165.78 + 12 + 165.78 + 24 um wide and four slice rows with five
channels of 11.88 um high.

Power
-----

The top's grid is M8 east-west and M9 north-south, fed from bumps on a 50 um
grid for each rail, each bump modelled as source points under a 16 um pad. M7
straps go down to the slices' M6 straps and to the strips' rails. Both rails'
bumps share the rows at y = 25 + 50j um, ``VSS`` 25 um east of ``VDD``, so
that each slice row lies under two bump rows of each rail, and each pad
stands between two M9 straps of its rail and feeds both. M9 straps are 4 um
wide every 10 um a rail and M8 straps 2 um (the widest M8) every 6 um a rail.
M7 straps of 0.288 um stand every 5.4 um a rail over the strips and every
2.7 um over the slices, where the slices' current enters; beside the PLL ring
the strip keeps its tracks for signals (run record Top IR drop). The PLL's
``VDD_PLL`` has its own bump and straps over the PLL. Static drop is shared out
as 2% at the top and 1% in a slice for ``VDD`` and ``VSS``, and 2% for
``VDD_PLL`` at the PLL pins, taking 1.5 mW for each memory and 4 mW for the
PLL at the slow corner.

Sizing
------

``STALL_DEPTH`` in ``wae_pkg`` is the slice's sizing parameter, from 8 to 24,
set from the first synthesis to come nearest the requirements' estimate of
24,000 cells a slice. The requirements estimate 17,000 cells for the top's own
logic. The first synthesis (run record first_synthesis, commit 51b5b06) gave:

=============================== ========= =========== ================
Level                           Cells     Flip-flops  Estimate
=============================== ========= =========== ================
slice, ``STALL_DEPTH`` = 8      14,129    4,552       24,000
slice, ``STALL_DEPTH`` = 16     15,245    5,223       24,000
slice, ``STALL_DEPTH`` = 24     16,653    5,893       24,000
top, own cells                  43,178    16,745      17,000
=============================== ========= =========== ================

``STALL_DEPTH`` is therefore 24, the value nearest the estimate. The slice
stays 31% below it because its large state lives in memories. The top is 2.5
times its estimate: the waiting registers before the eight slice links add
5,104 flip-flops to the plan's 11,000, and keeping register polarity on
flip-flops with an inverted output adds about 9,900 inverters. After scan
insertion and placement the slice has 17,812 cells and the top 51,428, so the
die holds about 194,000 placed cells against the requirements' 209,000.

The slice outline follows from the synthesized area: 2,911 um2 of cells, 430
um2 more for the scan flip-flops, and 3,288 um2 of memories at 53% give a core
of 161.460 x 78.570 um and a die of 165.780 x 82.890 um (13,742 um2). The RTL
is frozen with these outlines, and the top's die of 443.502 x 390.960 um
(173,392 um2) follows from the slice outline, the strips and the channels
given under Floorplan. Both stand as goals on ``die_area_um2`` in the locked
limits.

The planned sizes for the size check are twice each level's own planned size
from this synthesis, about 17,000 cells a slice and 43,000 at the top, since
synthesis settings alone move a count by half: 34,000 and 86,000 cells. The
counts are still reported against the requirements' estimates above.
