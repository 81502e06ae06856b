First synthesis and sizing
==========================

Both levels were synthesized at full size from the RTL at commit 51b5b06 by
``make synth`` at the SS corner with LVT, RVT and SLVT cells, registers kept
as written. The slice was synthesized at each end of the ``STALL_DEPTH`` range
to set the sizing parameter.

============= ========= =========== =========== ===== ================
Level         Cells     Flip-flops  Clock gates SLVT  Against estimate
============= ========= =========== =========== ===== ================
slice, SD 8   14,129    4,552       65          3.5 % 59 % of 24,000
slice, SD 16  15,245    5,223       81          3.4 % 64 % of 24,000
slice, SD 24  16,653    5,893       97          2.9 % 69 % of 24,000
top (own)     43,178    16,745      60          3.1 % 254 % of 17,000
============= ========= =========== =========== ===== ================

Cells are counted without the memories, the PLL and the slices. The SD 8 and
SD 16 rows are from the same script at the preceding RTL revision, which
differed only in the bench.

``STALL_DEPTH`` is set to 24, which comes nearest the slice estimate of 24,000
cells. The slice remains 31% below it, because the apply buffer, the page
table and the bitmap sit in memories and the queues are short. No logic was
added to reach the figure.

The top holds 16,745 flip-flops against the roughly 11,000 of the plan. The
difference is mainly the waiting register of a whole record before each of
the eight slice links (5,104 flip-flops), which the second review's case on
record order calls for, and the 9,930 inverters that keep register polarity on
flip-flops with an inverted output. The top's own count is 2.5 times the
requirements' estimate of 17,000 cells, and is recorded here as found. The
size check's planned sizes were later set to twice each level's own planned
size, which this synthesis corrected to about 17,000 cells a slice and 43,000
at the top (34,000 and 86,000 cells); the counts against the requirements'
estimates of 24,000 and 17,000 cells stand above as found.
