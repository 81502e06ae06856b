Testbench and mutants
=====================

The testbench keeps its twelve runs, the most that the bench check takes, so
the cases below were added to the runs whose subject they share. Tags of read
checks are drawn at random and never reused, pages carry random upper bits in
two regions, the directed cases run on every slice, and every held
acknowledgement is checked to stay at the port unchanged until it is taken.

Commands, from the repository root::

    signoff run signoff/wae_top.toml --only bench --out BUILD/bench_top
    signoff run signoff/wae_slice.toml --only bench --out BUILD/bench_slice
    signoff run signoff/wae_top.toml --only mutants -j 8 --out BUILD/mutants_top
    signoff run signoff/wae_slice.toml --only mutants -j 8 --out BUILD/mutants_slice

Cases where requests meet
-------------------------

Each case follows a sentence of the interface specification. None of them
failed on the RTL.

================================= =========== ==============================================
Case                              Run         What is checked
================================= =========== ==============================================
``barrier_case``                  config      a packet 0 to 4 cycles after a record, on
                                              either stream, is acknowledged only after the
                                              record's line completes; packets on ``rec0``
                                              beside records on ``rec1`` enable and revoke
                                              their region
``resend_case``                   versions    a stale resend sent while four pages use the
                                              set parks behind its page's newer version, a
                                              fifth page then waits for a way, and the
                                              resend is still answered as stale
``restart_case``                  versions    after a fifth page takes a committed page's
                                              way, further lines of that version commit with
                                              a count that starts again at one
``link_case``                     order       a read check 0 to 6 cycles after a record of
                                              its page, alone or behind another record of
                                              the slice, waits for the record's line
``park_wake_case``                ack_back-   the output opens 0 to 15 cycles after a newer
                                  pressure    version parks behind its way's queued commit,
                                              and the parked record is always written
``merge_case``, ``merge_traffic`` ack_back-   commits of one version meet queued, moving and
                                  pressure    offered commits, and the last one reports
                                              every line
``full_queue_case``               ack_back-   a commit, a duplicate of a committed line and
                                  pressure    a read check meet a full acknowledgement
                                              queue, and no acknowledgement is lost
``deep_queue_case``               full_set    a stale line waiting for room holds the head
                                              while records and read checks fill every slot
                                              and place behind it
================================= =========== ==============================================

The reference model learns from the bench when a directed case has made a
fifth page take a committed page's way, and then counts that version's later
lines as a new entry.

Results
-------

Every run passed at both levels, on the RTL as it stands. The new cases
lengthen the runs ``order`` (14,794 to 38,120 cycles), ``ack_backpressure``
(2,461 to 30,490), ``full_set`` (12,370 to 23,962), ``versions`` (4,422 to
12,175) and ``config`` (5,481 to 13,552). The twelve runs take 12.2 s of
simulation together, and ``bench_lines_per_kcycle`` stays at 1,999 (limit
1,990).

The mutant draws were run with the randomised bench before the new cases and
again after them. The top's configuration was read as committed, because its
working copy named a file that did not exist yet at that time.

============= ========================= ==================== ==========
Level         Draw                      Before the new cases After
============= ========================= ==================== ==========
``wae_top``   30 over all modules       28 (93.3%)           28 (93.3%)
``wae_top``   20 in control logic       17 (85%)             17 (85%)
``wae_slice`` 30 over all modules       25 (83.3%)           25 (83.3%)
``wae_slice`` 20 in control logic       20 (100%)            20 (100%)
============= ========================= ==================== ==========

The bars are 85% and 70%. Both top draws and the slice's control draw pass,
and the slice's draw over all modules misses by one mutant, which stays in
the pending list with this figure.

Survivors
---------

================================================== ===================================================
Survivor                                           Reason it lives
================================================== ===================================================
top 0, ``wae_slice_page_table.sv`` line 550,       a new entry starts its line map with its first
sweep write of the bitmap stuck off                line, so stale map bits never reach a port
top 14, ``wae_slice_op_queue.sv`` line 71,         shows only when the order queue empties with a
check head valid stuck on                          stale check bit at its head; the deep queue case
                                                   did not reach that state
top 97, ``wae_slice_slots.sv`` line 72,            not found; a record held in the queue did not
fill state left at once                            reach the host in any run
top 105, ``wae_slice_host_sender.sv`` line 110,    extra reads of the mask memory while idle
mask read enable stuck on
top 107, ``wae_slice_stalled_reads.sv`` line 99,   not found; every read check that waits in the
wait state of one place                            runs is still granted after its commit
slice 0, ``wae_slice_order_queue.sv`` line 28,     needs all 56 entries of the order queue with a
entry 54 of the check bits                         read check last; the deep queue case sweeps the
                                                   stale lines around the unspecified ack room and
                                                   did not reach 56
slice 10, ``wae_slice_host_sender.sv`` line 123,   extra reads of the apply buffer while idle
data read enable stuck on
slice 23, ``wae_slice_round_robin.sv`` line 34,    the choice among granted read checks after the
wrapped choice                                     pointer wraps; the order of grants is free
slice 25 and 28, ``wae_slice_page_table.sv`` line  the age bound between completions and the queue
329, age bound of completions                      changes latency only, and no latency under
                                                   contention is specified
================================================== ===================================================

The age bound and the idle memory reads cannot be reached from the
specification. The order-queue and op-queue survivors want a case that fills
the slice's order queue to its last entry, which needs the number of
acknowledgements that a slice holds; that number is not specified.

Not run: the gate-level benches and coverage.

Weaknesses found by review
--------------------------

A review of the RTL against the eight cases of the protocol models found the
RTL doing each of them, with two weaknesses that no bench run shows:

- A stale resend stays filtered across a way replacement only because a woken
  parked record is always looked up before the head of the queue. The
  message model keeps the entry of a page with a parked record instead; the
  RTL has no such rule, and a change of the retry order would lose the
  filtering.
- The specification says that a parked record is looked up again whenever a
  place is freed. The RTL wakes only the record parked behind one of its own
  page at that moment, and relies on the lookups after commits in the set for
  the others. No run has found a record left parked by it.
