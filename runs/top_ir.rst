Top static IR drop, attribution and grid variant
================================================

The top's last whole sign-off run read a static drop of 3.06 % on ``VDD``
(19.3 mV at ``u_slice_2``) and 4.03 % on ``VSS`` (25.4 mV at ``u_slice_7``),
against the top's share of 2 %. ``VDD_PLL`` read 0.65 % at the PLL pins.

::

    fail drop/VDD: 3.0584 % (at most 2), 19.3 mV at u_slice_2 (158.874, 148.719)
    fail drop/VSS: 4.0265 % (at most 2), 25.4 mV at u_slice_7 (336.666, 54.303)

The drop was studied in scratch runs of OpenROAD's ``analyze_power_grid`` on
the final layout (read from its DEF, signal wires removed), with the sheet and
cut resistances and the instance powers of the sign-off run, and with the pads
as source boxes on the M9 straps. On the grid as built these runs give
exactly the sign-off figures (3.06 % and 4.03 %), and so does the grid rebuilt
from the flow's commands in the scratch session. Variants were rebuilt the
same way and analysed alike. None of them was taken through the flow or the
sign-off command.

Cause
-----

The analysis takes a slice's current into the top grid at the middle of each
of its M6 supply straps, so the whole current of a slice enters along its
north-south centre line (x = 158.874 um in column A, 336.666 um in column B).
The drop was split between the layers by making the layers ideal one step at a
time from the top. The figures are for the worst slice of each rail.

====================================== ============== ==============
Step                                   VDD slice 2    VSS slice 7
====================================== ============== ==============
bumps to M9 (M9 straps)                4.6 mV         5.9 mV
M9 to M8 (V8, M8 straps)               9.6 mV         6.7 mV
M8 to M7 (V7, M7 straps)               4.1 mV         5.0 mV
M7 to the slice's M6 pin node (V6, M6) 1.0 mV         7.8 mV
total                                  19.3 mV        25.4 mV
====================================== ============== ==============

On ``VDD`` the drop builds up in the M8/M9 mesh, which carries each bump's
current sideways to the slices' centre lines. Each pad fed only the one M9
strap under its centre, since the other straps of its rail lie 10 um away.
``VSS`` is worse for two reasons. It has 56 bumps against 72 for ``VDD``,
because its grid, offset by (25, 25) um, leaves 41 to 50 um bare along the
edges. Slice rows 1 to 3 also cover only one ``VSS`` bump row against two of
``VDD``. In addition, a ``VDD`` M7 strap crosses each slice's centre line
0.21 um from the pin node, while the nearest ``VSS`` M7 straps lie 2.5 and
2.9 um away, so the ``VSS`` current runs that far along the 0.288 um M6 pin
strap (7.8 mV against 1.0 mV).

Fix
---

The variant keeps the structure of the grid and changes four things:

- both rails' bumps on the same rows (y = 25 + 50j), ``VSS`` columns 25 um east
  of ``VDD`` ones, with ``VDD`` at x = 19.48 + 50i, so that every slice row
  covers two bump rows of each rail and neither column centre line is more
  than 17.2 um from a bump column of either rail
- each pad centred between two straps of its own rail, so that it feeds two
  M9 straps
- M9 straps 4.0 um wide and M8 straps every 6.0 um (2.0 um wide, the M8
  maximum), both with 1.0 um spacing
- M7 straps every 2.7 um a rail (0.288 um wide)

===================== ========== ========== ========= ======= =======
Grid                  VDD        VSS        VDD_PLL   VDD     VSS
                                                      bumps   bumps
===================== ========== ========== ========= ======= =======
as built              3.06 %     4.03 %     0.65 %    72      56
bumps only            2.75 %     3.45 %     0.65 %    72      72
bumps, mesh           1.71 %     2.65 %     n/a       72      72
bumps, mesh, M7       1.58 %     2.01 %     0.50 %    72      72
shifted bumps, mesh,  1.46 %     1.83 %     0.50 %    72      64
M7
===================== ========== ========== ========= ======= =======

The last row meets the top's 2 % share on both rails and the PLL limit, and
misses the aim of 1.8 % on ``VSS`` by 0.03 points (worst at ``u_slice_1``,
11.5 mV). The first row of variants shows that moving the bumps alone does
little while the current has to cross the mesh to the centre lines.

Not checked
-----------

The variant was not built by the flow, routed or signed off, and no DRC was
run on it. Its vias keep the cut pitches of the flow (0.078 um for M6 to M7
and M7 to M8, 0.114 um for M8 to M9), and the new strap spacings meet the
1.0 um wide-metal rule of M8 and M9. Halving the M7 strap pitch takes about a
third of the M7 tracks over the slices for supply, against a sixth today, and
whether the top still routes clean was not tried. Pads of the two rails are
now 25 um apart along a row (9 um between pads), and the ``VDD`` pad at
(19.48, 175) um comes within 4.5 um of the ``VDD_PLL`` pad, as the pad at
(24.48, 175) um does in the grid before.
No bump pitch rule was checked.
