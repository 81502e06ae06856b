Testbench and mutants
=====================

The testbench keeps its twelve runs, the most that the bench check takes, so
the cases below were added to the runs whose subject they share. Tags of read
checks are drawn at random and never reused, pages carry random upper bits in
two regions, the directed cases run on every slice, and every held
acknowledgement is checked to stay at the port unchanged until it is taken.
The memory models report an access that repeats in every cycle, and every run
ends with 150 cycles at rest so that an enable held on shows there.

Commands, from the repository root::

    signoff run signoff/wae_top.toml --only design,bench --out BUILD/bench_top
    signoff run signoff/wae_slice.toml --only bench --out BUILD/bench_slice
    signoff run signoff/wae_top.toml --only mutants -j 4 --out BUILD/mutants_top
    signoff run signoff/wae_slice.toml --only mutants -j 4 --out BUILD/mutants_slice

Cases where requests meet
-------------------------

Each case follows a sentence of the interface specification. None of them
failed on the RTL in its final form.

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
``deep_queue_case``               full_set    five stale acknowledgements fill the slice,
                                              one or two more stale lines wait at the head,
                                              and records and read checks fill every slot
                                              and place behind them, the queue's 56 entries
``completion_run_case``           order       a read check meets a run of 20 completions in
                                              its slice, swept over the run's first cycles,
                                              and one inside the run is granted after
                                              exactly ten cycles
``place_reuse_case``              full_set    every read-check place grants one read check
                                              at its lookup and then keeps one that waits,
                                              and the slice still takes a read check and
                                              passes a record
``grant_order_case``              full_set    read checks in every place wait on three pages
                                              released one at a time, the second grant wraps
                                              to one ready place below the others, and the
                                              grants follow the places' order
memory models                     every run   no memory repeats one access, a read or a
                                              write of one word, in more than 100
                                              consecutive cycles
================================= =========== ==============================================

The reference model learns from the bench when a directed case has made a
fifth page take a committed page's way, and then counts that version's later
lines as a new entry. It also carries the rules settled for the survivors: the
read-check latency of six cycles and the age bound of four completions, the
grant order of a slice's read-check places, and the five acknowledgements that
a slice holds.

Results
-------

The survivors of the earlier draws were answered by rules settled in the
interface specification (memories, read checks, acknowledgement and grant
links) and by the cases above. Every run passes at both levels on the RTL, and
the design check passes at the top. Run lengths in cycles:

==================== ====== ======
Run                  Before After
==================== ====== ======
``workload``         4,761  4,896
``random`` seed 1    6,242  6,377
``random`` seed 2    9,452  9,587
``order``            38,120 45,551
``ack_backpressure`` 30,490 30,625
``slot_reuse``       5,700  5,834
``full_set``         23,962 27,606
``versions``         12,175 12,310
``config``           13,552 13,687
``reset_core``       4,561  4,696
``reset_ref``        3,815  3,950
``test_mode``        1,960  2,095
==================== ====== ======

The twelve runs took 18.3 s of simulation together in the slice's bench run,
against 12.2 s before, on a machine that ran both mutant draws at the same time.
``bench_lines_per_kcycle`` stays at 1,999 (limit 1,990).

============= ========================= =========== =============
Level         Draw                      Before      After
============= ========================= =========== =============
``wae_top``   30 over all modules       28 (93.3%)  29 (96.7%)
``wae_top``   20 in control logic       17 (85%)    19 (95%)
``wae_slice`` 30 over all modules       25 (83.3%)  30 (100%)
``wae_slice`` 20 in control logic       20 (100%)   20 (100%)
============= ========================= =========== =============

The bars are 85% and 70%, so all four draws pass, and the pending row of the
slice's mutant score is removed. The draws are the same as before, since
neither the RTL nor the seed changed.

Each new check was seen to fail on a mutant before the draws were run, on the
mutated designs of the earlier draws with the new bench:

================================ ==================== ===============================================
Check                            Mutant               What failed
================================ ==================== ===============================================
memory models                    slice 10, top 105    ``u_apply_lo.u_mem: word 4 read in 101 cycles
                                                      in a row``, and word 34 of ``u_apply_mask``
age bound, exact latency         slice 25, slice 28   second read check granted after 7 and 9
                                                      cycles, expected 10
age bound, upper limit           slice 25             first read check granted after 26 cycles, at
                                                      most 10 allowed
queue filled to 56 entries       slice 0              deep queue read checks not granted after 400
                                                      cycles
place reuse                      top 107              the read check in the last place not granted
                                                      after 100 cycles
grant order                      top 107              ``read check of place 23 granted after place
                                                      8, expected place 10``
grant order case                 slice 23             a read check of a held page granted at the
                                                      wrap, before its line completed
================================ ==================== ===============================================

Two steps failed on the way. The first form of the memory check was an
assertion that the bench bound to the memory models, and the design check
rejected it (``bench/inside: 3 places where the bench reaches inside the
design``), so the check moved into the models under ``models/``. After the
order run was lengthened, its random stream changed and the busy-slice step of
``order_case`` read a grant 11 cycles after the committing completion against
9 elsewhere: the last line of the other page completed one cycle before, and
its commit took the pipeline first. That step now waits for the other page's
commit before it releases the page, so the fixed wake latency is measured
without contention.

The gate-level runs of sign-off were not run. The twelve runs were run
directly on the slice's final netlist in all eight slices, with the memory
models above, from a random start (and from all ones for four of them), and
all passed. Coverage was not run.

Survivors
---------

================================================== ===================================================
Survivor                                           Reason it lives
================================================== ===================================================
top 0, ``wae_slice_page_table.sv`` line 550,       a new entry starts its line map with its first
sweep write of the bitmap stuck off                line, so stale map bits never reach a port
top 97, ``wae_slice_slots.sv`` line 72,            lets a drop free slot 15 of slice 5 in any state,
fill state left at once                            not only while it fills; a drop comes only from
                                                   the lookup of a record, for that record's slot,
                                                   which fills until that lookup, so no input
                                                   reaches the change; its proof did not finish on
                                                   the top
================================================== ===================================================

Top 97 was read in the mutated netlist of the draw: the mutant enables the
transition from fill to free for slot 15 in every state, and the transition to
ready keeps its state term. In four runs its trace at the ports matched the
design without it. Top 107, listed as the wait state of one place, disables
the transition to free of place 9 after a grant made at its lookup. The place
stays taken, so the slice has one place fewer than its credits. The
reference model's check that no grant leaves before every earlier line of its
page has completed holds for it, and the place reuse case catches it.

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
