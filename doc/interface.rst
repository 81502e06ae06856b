Crevasse-WAE interface
======================

Crevasse-WAE applies partial page write-backs from a remote peer to host
memory. The transport delivers scatter records on two streams at the west edge.
Each record carries one 64-byte line of a 4 KB page, with its byte mask, the
page number, the line number and a version. The engine keeps the open version
of each page it is applying, drops duplicate and stale lines, writes each new
line to host memory through one of two host-bridge write channels at the east
edge, and acknowledges a version once all of its accepted lines have been
completed by the host. A read check from the transport asks whether a page has
fully committed, and is granted once it has.

All port signals of ``wae_top`` are synchronous to ``clk_core`` unless stated
otherwise. The transport and the host bridge are clocked by the forwarded
clocks ``tp_clk`` and ``hb_clk``, which are balanced to ``clk_core``. A transfer
takes place on a rising edge of ``clk_core`` where both ``valid`` and ``ready``
are high. Every ``ready``, ``valid`` and credit output of the engine comes
straight from a register and is forced low while the core reset is asserted.

Top-level ports
---------------

Transport (west edge)
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==========================================
Port                Dir   Width  Description
=================== ===== ====== ==========================================
``rec0_valid``      in    1      record valid, stream 0
``rec0_ready``      out   1      stream 0 can take a record
``rec0_data``       in    640    record, format below
``rec1_valid``      in    1      record valid, stream 1
``rec1_ready``      out   1      stream 1 can take a record
``rec1_data``       in    640    record
``ack_valid``       out   1      acknowledgement valid
``ack_ready``       in    1      the transport takes the acknowledgement
``ack_data``        out   64     acknowledgement, format below
``rck_req_valid``   in    1      read-check request valid
``rck_req_ready``   out   1      the engine can take a read check
``rck_req_data``    in    64     page [39:0], tag [55:40], bits [63:56] zero
``rck_gnt_valid``   out   1      grant valid, one cycle for each grant
``rck_gnt_tag``     out   16     tag of the granted read check
``tp_clk``          out   1      forwarded ``clk_core``
``tp_rst_n``        out   1      core reset, active low
=================== ===== ====== ==========================================

Grants have no flow control. The transport must accept a grant in every cycle.
Once ``ack_valid`` is high it stays high, with ``ack_data`` unchanged, until the
acknowledgement is taken.

Host bridge (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

Channel ``hb0`` carries the writes of slices 0, 1, 4 and 5, and ``hb1`` those of
slices 2, 3, 6 and 7. Both channels have the same ports.

=================== ===== ====== ==========================================
Port                Dir   Width  Description
=================== ===== ====== ==========================================
``hbN_wr_valid``    out   1      one line write, one cycle
``hbN_wr_addr``     out   52     byte address {page, line, 6'b0}
``hbN_wr_data``     out   512    line data
``hbN_wr_mask``     out   64     byte enables, bit i for byte i
``hbN_wr_tag``      out   8      {slice[2:0], slot[4:0]}
``hbN_wr_credit``   in    1      one pulse returns one write credit
``hbN_cpl_valid``   in    1      one pulse completes the write of ``cpl_tag``
``hbN_cpl_tag``     in    8      tag of the completed write
``hb_clk``          out   1      forwarded ``clk_core``
``hb_rst_n``        out   1      core reset, active low
=================== ===== ====== ==========================================

Clock, reset, PLL control and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==========================================
Port                Dir   Width  Description
=================== ===== ====== ==========================================
``ref_clk``         in    1      100 MHz PLL reference
``ref_rst_n``       in    1      reference-domain reset, active low
``pll_en``          in    1      PLL enable, sampled on ``ref_clk``
``pll_fbdiv``       in    6      PLL feedback divider, sampled on ``ref_clk``
``rst_n``           in    1      core reset, active low
``scan_clk``        in    1      scan shift clock, 100 MHz
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      selects ``scan_clk`` for every flip-flop
``scan_in``         in    48     scan chain inputs
``scan_out``        out   48     scan chain outputs
=================== ===== ====== ==========================================

Chains 0 to 15 are the top's own. Chains 16 + 4s to 19 + 4s are the four chains
of slice s. In functional mode ``test_mode`` and ``scan_en`` must be 0. The scan
flip-flops have only an inverted output, so a chain of odd length delivers the
complement of the bits shifted in. The chain lengths are given with each
placed layout.

Record format
-------------

A record is 640 bits.

============ ========= ==================================================
Field        Bits      Description
============ ========= ==================================================
data         [511:0]   line data, byte i in bits [8i+7:8i]
mask         [575:512] byte enables
page         [615:576] 4 KB page number
line         [621:616] line within the page
version      [637:622] version of the page
kind         [639:638] 0 line write, 1 configuration packet, 2 and 3 rejected
============ ========= ==================================================

A line write whose page lies in no valid region, and every record of kind 2 or
3, is answered with a reject acknowledgement and has no other effect.

A configuration packet writes one entry of the region table. Its page, line
and version fields are returned unchanged in its acknowledgement.

============ ========= ==================================================
Field        Bits      Description
============ ========= ==================================================
index        [2:0]     region table entry
enable       [3]       1 makes the entry valid, 0 revokes it
base         [47:8]    first page of the region
last         [87:48]   last page of the region, inclusive
============ ========= ==================================================

Other data bits of a configuration packet are ignored.

Acknowledgement format
----------------------

A reject or stale acknowledgement carries the page, version and line of its
record. A configuration acknowledgement carries those fields of its packet.

============ ========= ==================================================
Field        Bits      Description
============ ========= ==================================================
page         [39:0]    page of the record or version
version      [55:40]   version of the record or version
line         [61:56]   record's line; for a commit, lines committed minus one
code         [63:62]   0 commit, 1 reject, 2 stale, 3 configuration
============ ========= ==================================================

Registers
---------

The region table has eight entries. Each entry holds an enable bit, a base
page and a last page. A page lies in an entry's region when the entry is
enabled and base <= page <= last. After a reset of the core every entry is
disabled, so every line write is rejected until a region has been configured.
The table is written only by configuration packets.

The PLL control registers sample ``pll_en`` and ``pll_fbdiv`` on every rising
edge of ``ref_clk`` and drive the PLL's ``EN`` and ``FBDIV`` pins. A reference
reset clears both. While ``test_mode`` is 1, ``EN`` and ``FBDIV`` are held at 0.
``pll_fbdiv`` may change only while ``pll_en`` is 0.

Page distribution
-----------------

A page belongs to slice ``page[2:0] ^ page[5:3] ^ page[8:6]``. Within its slice
it maps to set ``page[8:3]`` of the four-way page table. Each slice tracks at
most four pages of a set at once.

Operation
---------

Line writes
~~~~~~~~~~~

A line write that passes the region check is sent to the slice of its page.
The slice looks the page up in its table and compares the record's version v
with the open version o of the page. Versions compare modulo 2^16, so v is
newer than o when (v - o) mod 2^16 lies in 1 to 32,767 and older when it lies
in 32,768 to 65,535.

============================================= ===============================
Lookup result                                 Outcome
============================================= ===============================
page not in the table, a way can be replaced  new entry with version v; the
                                              line is written
page not in the table, no way can be replaced record is parked
v = o, line not yet seen in this version      line is written, pending + 1
v = o, line seen, pending lines remain        dropped, no acknowledgement
v = o, line seen, nothing pending             commit acknowledgement again
v newer, nothing pending, no commit queued    version v opens in the same
                                              way; the line is written
v newer, lines of o still pending or its      record is parked
commit acknowledgement still queued
v older                                       stale acknowledgement; dropped
============================================= ===============================

A way can be replaced when it is invalid, or when its count of pending lines is
zero and no commit acknowledgement of it is queued in its slice. The
lowest-numbered invalid way is taken first, then the lowest-numbered
replaceable way.

A written line is pending until the host completes it. When the pending count
of a version returns to zero, the slice queues a commit acknowledgement whose
line field is the number of distinct lines of that version written since its
entry was opened, minus one. If a commit of the same page and version is still
queued in the slice and not yet offered to the top, the two are merged and the
queued acknowledgement takes the new count. This holds also in the cycle in
which the queued acknowledgement moves to the slice's pins, and it is then
offered with the new count. A commit that is already offered is not changed,
even before its take has reached the slice, so a second commit of the same
page and version follows it.
Acknowledgements of different pages or versions are never merged. A commit
that reports n lines covers the first n distinct lines of the version in the
order of acceptance. The number of commit acknowledgements of a version is
free, but their counts never decrease, the versions of one page are
acknowledged in order, and the last commit of a version reports every line
that was written. A version is therefore committed with all its lines once a
commit acknowledgement reports as many lines as the transport has had accepted
and not dropped as duplicates.

Stale and duplicate filtering holds only while a page has an entry in its
slice's table. Once the entry of a committed version has been replaced, the
transport must not send lines of that version or an older one again. The entry
of a page is never replaced while at most four pages of its set are in use. A
line sent under that limit is still filtered, or answered with a stale
acknowledgement, when a record of a further page replaces its page's entry
while the line is in the engine.

When more pages of a set are in use, a way whose version has just committed
can be replaced while the transport is still sending lines of that version.
Those lines open a new entry whose line count starts again at its first line,
so its commits report only the lines written since it was opened, and the
rules on commit counts above hold for each entry of a version separately.

Parked records
~~~~~~~~~~~~~~

Each slice has two places for parked records. A parked record is looked up
again after each commit in its set, after each commit acknowledgement of its
set leaves the slice, and whenever a place is freed. It leaves its place when
that lookup succeeds. A record parked behind an earlier record of its page is
looked up as soon as the earlier one has left. A record that parks in the cycle
in which a commit of its set is made, or a commit acknowledgement of its set
leaves the slice, is looked up again as well. Records and read checks of a
parked page stay behind the parked record, in order, while records of other
pages pass. A record for a parked page takes the second place if it is free. A
record that must park, or that belongs to a parked page, while no place is free
waits at the head of its slice's queue. A read check of a parked page waits at
the head of its slice's queue until the parked record has left, and the records
behind it wait with it. Completions never wait behind records, so a parked
record is always released.

Read checks
~~~~~~~~~~~

A read check asks about one page. It is granted when the page has no entry in
its slice's table or when the page's open version has no pending line, judged
after every record of the page that was accepted earlier. If lines are pending,
the read check waits in its slice's stalled-read queue and is granted after
the version commits, eight cycles after the committing completion when nothing
contends: a completion sampled at edge 0 gives ``rck_gnt_valid`` high in the
cycle after edge 8. Each read check is granted exactly once, with its tag.

Without contention a read check is granted six cycles after its request
transfer: a request accepted at edge 0 gives ``rck_gnt_valid`` high in the cycle
after edge 6. The specification's limit is seven cycles.

A slice's page-table pipeline looks up completions ahead of records and read
checks, with an age bound. While a record or read check waits at the head of
the slice's queue, at most four completions in a row are looked up before it,
and the next lookup is then its own. The count starts again after every cycle
in which no completion is looked up. A read check that meets a run of
completions in its slice is therefore granted exactly ten cycles after its
request transfer when the run lasts that long, and never later.

A slice holds at most ``STALL_DEPTH`` read checks. When all places of a slice
are taken, a further read check for that slice waits in the top's request
register and ``rck_req_ready`` stays low until a grant of that slice has left.

The places of a slice are numbered from 0, and a read check takes the lowest
free place at its lookup. A read check that is granted at its lookup while the
slice's grant link is idle leaves at once and frees its place in the same
cycle. Every other read check keeps its place until its grant leaves the slice.
Read checks that are ready at the same time leave in the order of their places,
starting at the place after the last one whose grant left from its place and
wrapping from place ``STALL_DEPTH`` - 1 to place 0. A read check that leaves at
its lookup does not move that starting point. One granted at its lookup while
the grant link is busy leaves from its place and moves it. A core reset sets
the starting point to place 0.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet stops validation on both streams. It waits until every
slice has all of its slots free and no record accepted before it is still in
the top, in a waiting register or on a record link, so that every such record
has been written and completed or dropped. It then writes its region entry and
queues its configuration acknowledgement. Records accepted after the packet
see the new entry. Read checks are not held by a packet.

Ordering where requests meet
----------------------------

======================================================================== ==============================
Requests                                                                 Outcome
======================================================================== ==============================
records on ``rec0`` and ``rec1`` in one cycle                            ``rec0`` is earlier for
                                                                         slices, regions and read
                                                                         checks
records of one page on one or both streams                               looked up in the order of
                                                                         acceptance
a read check and an earlier record of the same page                      read check decided after the
                                                                         record's lookup
a read check and an earlier record still on the slice link               read check sent no earlier
                                                                         than beat 3, and queued behind
                                                                         the record
a record and a read check accepted in one cycle                          the record is earlier
a configuration packet and records                                       earlier records, also those
                                                                         still in the top, retire
                                                                         before the entry is written,
                                                                         and later records see the new
                                                                         entry
a resend and a later record that replaces its page's entry               the resend is still filtered
two lookups of one set in consecutive cycles                             the second sees the first's
                                                                         update
a completion and a record on the same way in one cycle                   completion first
a commit and a read check of the same page                               the read check is granted
a record that parks as a commit of its set leaves the slice              the record is looked up again
grants, acknowledgements, host writes of different slices                order is free
acknowledgements of one slice                                            in the order of the lookups
                                                                         and commits that made them
a reject or configuration acknowledgement and any other acknowledgement  order is free
two commits of one page and version still queued                         merged, the latest count is
                                                                         reported
a commit and its queued commit moving to the pins                        merged, offered with the
                                                                         latest count
a commit and an offered commit of its page and version                   not merged, a second commit
                                                                         follows
a commit while the acknowledgement queue is full                         the completion waits in the
                                                                         completion vector
completions and a record or read check at the head of its                completions first, at most
slice's queue                                                            four in a row
read checks of one slice ready to be granted together                    in the order of their places,
                                                                         from the place after the last
                                                                         grant
======================================================================== ==============================

Resets
------

``rst_n`` resets the core domain. ``ref_rst_n`` resets the reference domain,
which holds the PLL control registers. Each reset asserts at once and releases
on its own clock through a two-stage synchronizer.

The core reset is asserted while ``rst_n`` is low or the PLL's ``LOCK`` is low,
and released two ``clk_core`` cycles after both are high. While ``test_mode``
is 1 it follows ``rst_n`` alone.

A reset of the reference domain alone clears ``EN`` at the next rising edge of
``ref_clk``, so the PLL loses lock and the core is reset too. When the reference reset is released, ``EN`` and
``FBDIV`` load from their ports, the PLL locks again and the core reset is
released.

A reset of the core domain alone leaves the PLL and its control registers
running. It drops every record, read check, acknowledgement and completion that
the engine holds, clears the region table, the credit counters and the slot
states, and asserts ``tp_rst_n`` and ``hb_rst_n``. Page-table contents live in
SRAM and survive the reset, so after release each slice writes zero to all 64
words of its way memories and its bitmap memory before it returns its first
record credits. Until then no record reaches a slice.

While the core reset is asserted every ``ready``, ``valid`` and credit output is
low and no port accepts a transfer. After release ``rec0_ready``,
``rec1_ready`` and ``rck_req_ready`` may rise at any time. A record offered in
the first cycle after release is accepted once ``ready`` rises. Read checks are
not accepted after a core reset until both host channels have returned at least
one credit.

Transport duties
----------------

* Hold ``valid`` and the data of a record or read check until it is accepted.
* Keep the acknowledgement, grant and record rules above: never resend a line
  of a version whose entry may have been replaced.
* Accept ``rck_gnt_valid`` in every cycle. ``ack_ready`` may be held low for
  any time.
* While ``tp_rst_n`` is low, drop all state held for the engine. Every line
  that has not been reported by a commit acknowledgement is lost and must be
  sent again after the reset. Outstanding read checks are lost and must be sent
  again.

Host-bridge duties
------------------

* Take a write in every cycle in which ``wr_valid`` is high. The engine sends
  a write only against a credit, and its credit counter is zero after reset.
* Return credits as single-cycle pulses on ``wr_credit``, at most 255
  outstanding. The engine reserves a credit nine cycles before its write
  leaves. Reservations go to the four slices of the channel in turn, each in
  the slice's own start slot, one cycle in four. A returned credit is usable
  from the cycle after its pulse, so a credit returned while the engine holds
  none waits up to three cycles more. With each credit returned R cycles after
  its write, 10 + R credits sustain one line a cycle on a channel (26 credits
  for R = 16).
* Complete every write on the channel that carried it, with its tag, within 96
  cycles, from the cycle in which ``wr_valid`` is high to the cycle in which
  ``cpl_valid`` is high, for the full rate of two lines a cycle. A completion
  has no flow control and may arrive in any cycle, in any order.
* While ``hb_rst_n`` is low, drop the completions of earlier writes. After
  release, return the first credit only when every write taken before the reset
  has completed in host memory or has been dropped, then return the full credit
  count.

Rate
----

The engine sustains two lines a cycle when records spread evenly over the
slices (one line for each slice in every four cycles), commits average at most
one a cycle, and the host completes each write within 96 cycles. The figure is
the number of host writes in 1,000 cycles over a steady window of at least
4,000 cycles. The specification's limit is 1,990.

Slice interface
---------------

``wae_slice`` is hardened and placed eight times. Every slice port is registered
at the pin on the slice side. Names are those of the slice; the top connects
slice s to its links.

=================== ===== ====== ==========================================
Port                Dir   Width  Description
=================== ===== ====== ==========================================
``clk``             in    1      ``clk_core`` in ``func``, ``scan_clk`` in ``shift``
``rst_n``           in    1      core reset from the top's synchronizer
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      test mode
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
``rec_valid``       in    1      record link beat valid
``rec_first``       in    1      beat 0 of a record
``rec_data``        in    128    beat data
``rec_mask``        in    16     beat byte enables
``rec_side``        in    16     beat side word
``rec_credit``      out   1      one pulse returns one free slot
``rck_valid``       in    1      read check valid
``rck_page``        in    40     read-check page
``rck_tag``         in    16     read-check tag
``rck_credit``      out   1      one pulse returns one read-check place
``ack_valid``       out   1      acknowledgement offered
``ack_data``        out   64     acknowledgement
``ack_take``        in    1      the top took the acknowledgement
``gnt_valid``       out   1      grant offered
``gnt_tag``         out   16     grant tag
``gnt_take``        in    1      the top took the grant
``hwr_start``       in    1      start slot from the gather
``hwr_valid``       out   1      host link beat valid
``hwr_first``       out   1      beat 0 of a line
``hwr_data``        out   128    beat data
``hwr_mask``        out   16     beat byte enables
``hwr_side``        out   16     beat side word
``cpl_valid``       in    1      completion valid
``cpl_slot``        in    5      completed slot
=================== ===== ====== ==========================================

Record link
~~~~~~~~~~~

A record crosses the link as four beats in consecutive cycles, beat 0 with
``rec_first``. Beat b carries data bits [128b+127:128b] and mask bits
[16b+15:16b]. The side words of beats 0 to 3 are page [15:0], page [31:16],
{line, 2'b00, page [39:32]} and version. The top sends a record only against a
record credit. A slice has 32 credits, one for each apply-buffer slot, and
returns all 32 as pulses after each reset sweep.

A slot is taken at a record's beat 0. It is freed, and its credit returned,
when the record is dropped, or when the page-table pipeline has taken the
slot's completion and updated the pending count of the slot's way.

Read-check link
~~~~~~~~~~~~~~~

``rck_valid`` is high for one cycle with the page and tag. The top sends a read
check only against a read-check credit. A slice has ``STALL_DEPTH`` credits and
returns one when a grant has been taken. The top sends a read check to a slice
no earlier than the cycle in which beat 3 of every earlier record for that
slice is at the pins, so a read check never reaches a slice while beats 0 to 2
of an earlier record are still on the link. A read check and beat 3 of a
record on the same slice in one cycle are ordered record first.

Acknowledgement and grant links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice holds ``ack_valid`` and ``ack_data`` until the top takes them with a
one-cycle ``ack_take``. Because ``ack_take`` is registered at both ends, the
taken acknowledgement stays at the slice's pins for two more cycles, and the
top ignores a slice's link in the two cycles after it took from it. The grant
link works the same way with ``gnt_take``.

A slice holds at most five acknowledgements that the top has not taken, four
in its queue and one at its pins. A lookup that may make an acknowledgement is
issued only while fewer than five are held, counting the one that a lookup
still in progress may make. With ``ack_take`` low, a sixth record that makes an
acknowledgement, such as a stale line, therefore waits at the head of the
slice's queue, and the records and read checks behind it wait with it.

Host link
~~~~~~~~~

The gather sends ``hwr_start`` to each slice of its channel at most once every
four cycles, and only against a reserved host credit. A slice with a line ready
answers with four beats in consecutive cycles, beat 0 with ``hwr_first``, at
its pins exactly four cycles after ``hwr_start`` is high at its pin. A slice
with no line ready sends nothing, and the gather releases the credit. Beats
carry the line as on the record link. The side words are page [15:0], page
[31:16], {line, 2'b00, page [39:32]} and {11'b0, slot}.

Completions reach the slice of their tag as ``cpl_valid`` with the slot. A
completion sets the slot's bit in the completion vector and is never refused.
A completion for a slot that is not waiting for one is ignored, and so is a
completion whose tag names a slice of the other channel.

The page-table pipeline takes a completion from the vector only when the
slice's acknowledgement queue has room for the commit that it may make, and
record lookups wait for room in the same way. Until there is room, completions
stay in the vector with their slots and credits held, so no acknowledgement is
dropped or overwritten while ``ack_take`` stays low.

Memories
~~~~~~~~

Each slice contains eight memories, each clock pin behind its own clock gate.

================================= ============ ===============================
Instance                          Words x bits Content
================================= ============ ===============================
``u_pt_way0`` to ``u_pt_way3``    64 x 64      one page-table way each, by set
``u_bitmap``                      64 x 256     line maps of the four ways of a
                                               set
``u_apply_lo``, ``u_apply_hi``    128 x 64     beat data of the 32 slots,
                                               bits [63:0] and [127:64]
``u_apply_mask``                  64 x 64      byte masks in words 0 to 31,
                                               host addresses in words 32 to
                                               63
================================= ============ ===============================

A memory is enabled only for an access. Its read or chip enable is asserted
only in a cycle whose read word the slice uses, and its write enable only for
a word that is written. A slice with no record, read check, acknowledgement
or completion to handle keeps every enable of its memories low, so that their
clocks stop. No memory therefore makes the same access, a read of one word or
a write of one word, in more than 100 consecutive cycles.
