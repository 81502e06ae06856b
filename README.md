# Crevasse-WAE

Crevasse-WAE is the remote write-apply engine of a far-memory server NIC. It
applies partial page write-backs from a remote peer to local host memory at two
64-byte lines per cycle at 1.0 GHz, tracks the open version of each page, drops
duplicate and stale lines, and grants read checks once a page's lines have
committed. It is built in ASAP7 as the top `wae_top` with a PLL and eight
hardened copies of the partition `wae_slice`, 64 SRAM macros in all.

![wae_top routed](runs/pictures/wae_top_routed.png)

Both levels read SIGNOFF PASS in their last whole sign-off runs, on the
layout of commit 63d79d7 (run 38 of the run record Top closure). It carries
the fix of the host gathers' start slots and of the read check's count of
the records ahead of it, and two stages on the routed top: the forwarded
clock `hb_clk` drawn on a 0.16 um M6 lane, and the SLVT flavour for the
cells of the slice port paths that run over their budget. Slice setup
+20.7 ps and hold +10.9 ps, top setup +25.2 ps at SS and hold +7.1 ps at
FF; electrical, the port registers' clock check, IR drop, crossings, DRC, LVS
and routing all pass. One of the project's own checks still misses and
stands in `signoff/pending` with its figure and cause: 2 of the 26 slice
port budgets. The PLL keep-out ring holds no foreign cell or wire; its via
windows stay open to the router, and the stage that draws the lane routes
again any net that it finds inside. Release 1.0 (tag `v1.0`) was built and
judged at commit fb8c863 (`runs/release_1_0.rst`).

The specification's clock insertion and skew are measured from `CLKOUT` over
the sinks of both levels by the own clock-tree check (`make clock-tree`),
since the sign-off command's clock latency and skew count the reference
clock's registers and start at the clock root.

## Targets and results

Figures are those of run 38 (commit 63d79d7) unless a row names another
run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate (bench) | at least 1,990 lines per 1,000 cycles | 1,999 | slice and top runs |
| Read-check grant without contention | at most 7 cycles | 6 | slice run |
| Slice size | about 24,000 cells | 16,653 synthesized at `STALL_DEPTH` 24, 23,377 placed and routed | first_synthesis, make layout-measure-final |
| Top size (own cells) | about 17,000 cells | 43,259 synthesized, 96,477 placed and routed (43,227 without buffers and ties, sign-off size check) | whole run |
| Die, both levels | about 209,000 placed cells | 283,493 | make layout-measure-final |
| Mutants caught, all and control | 85% and 70% | slice 100% and 100%, top 96.7% and 95% | slice and top runs |
| Coverage, lines and branches | at least 90% | slice 99.7% and 99.3% | slice run |
| Slice setup, SS / hold, FF (sign-off) | at least 0 | +20.7 ps / +10.9 ps | slice run |
| Slice clock latency from pin / skew | 250 ps / 100 ps | 190 ps / 38 ps | slice run |
| Slice IR drop | 1% | 0.91% | slice run |
| Top setup, SS / hold, FF (sign-off) | at least 0 | +25.2 ps / +7.1 ps | whole run |
| Flat setup, SS / hold, FF, both levels | at least 0 | +11.3 ps / +10.1 ps | make flat-timing |
| Insertion from `CLKOUT` / skew, flat | 595 ps / 100 ps | 495.0 ps / 71.5 ps | make clock-tree |
| Forwarded clocks `tp_clk` / `hb_clk` | 150 ps each | 112.3 ps / 133.9 ps at the later edge | make clock-tree |
| Slices' internal latency / clock pins | 250 ps / 300 ps | 231.2 to 232.4 ps / 235.3 to 262.6 ps | make clock-tree |
| Port registers from their mean | 50 ps | 41.7 ps at FF, 0 of 2,819 over (sign-off clocks) | whole run |
| Slice port budgets at SS / FF | 650 ps outside the slice / 0 ps | 2 of 26 over (`rck_page` 687.7 ps, `ack_valid` 671.9 ps; miss) / none over | make budgets |
| SLVT share, both levels | at most 35% of cells | 5.2% (top 10.1%, slice 2.7%) | make layout-measure-final |
| PLL keep-out | no foreign cell or wire below M8 | no cell, no wire (the via windows stay open; the lane's stage routed one net out of them) | make layout-measure-final |
| Top IR drop | 2% per rail, 2% `VDD_PLL` | VDD 1.76%, VSS 1.61%, `VDD_PLL` 0.49% | whole run |
| Slice die / top die | `die_area_um2` goals | 165.780 x 82.890 um / 443.502 x 390.960 um | slice and top runs |

The run records are in `runs/`, and the sign-off command's figures of each
whole run in `runs/signoff.csv`.

## Open items

The one miss stands in `signoff/pending` with its figure, and the run record
`runs/top_closure.rst` gives the causes and the attempts.

- Slice port budgets: 2 of 26 ports take more than 650 ps outside the
  slice at SS, `rck_page` (687.7 ps) and `ack_valid` (671.9 ps), both at
  `u_slice_4` (`make budgets`); hold budgets are met, and the flat timing of
  these ports passes. The stage `budget_swap` leaves on the paths still
  over only hold buffers, fixed cells and cells whose hold slack cannot pay
  for the SLVT flavour. Three attempts loaded the budgets into the top's
  repairs (runs 25 to 27); each stopped at routing, since the buffers and
  faster wires found no room in the west strip beside the PLL ring.
- PLL keep-out: the ring holds no foreign wire on run 38's layout, but the
  via windows left for the PLL's pins stay open to the router. Routings of
  the nets past the PLL put wire pieces into them on the layouts of runs 21
  and 36 and on the first of run 38; the stage that draws the lane now
  routes such a net again with its places obstructed. Closing the windows in
  the floorplan kept them out but cost the top's closure (run 22); the two
  route ECO fixes left another net inside (run 23) or shorts (run 24).
- Run 34 met every budget, on the ring closed in the floorplan with its
  rows 5 um off it and a split of the budgets per interface held in every
  stage of the top. Its whole sign-off run failed routing on 127 wires 24 nm
  from the ring's obstructions, which sign-off reads as wide metal. Run 35
  carried the same changes with the ring drawn as lines of least width and
  routed clean, but its top missed setup by 49.6 ps on the paths from the
  ingress to the distributor's links. Neither is landed, and release 1.1
  waits on a closed top with these changes.
- The attempts' changes stay in `runs/attempts/`, outside the build and CI.
  `run26_budgets_every_stage.diff` and `run27_budgets_routed.diff` apply at
  commit 2302cee, `run34_closed_ring_lane_budgets.diff` at commit 7c7860a,
  `run35_ring_lines.diff` at commit c2d7f71, and
  `run37_lane_in_clock_tree.diff`, the lane drawn in the clock tree stage,
  at commit cdac8df.

## Layout

| Path | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the integration notes, the review table |
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `models/`, `views/` | simulation models of the memories and the PLL, the PLL's LEF and Liberty |
| `tb/` | reference model and testbench |
| `model/` | Murphi models of the protocol and the page-table pipeline (`make model`) |
| `constraints/` | SDC of both levels by mode |
| `flow/` | layout scripts, one per stage, and their make includes |
| `checks/` | the project's own checks, with failing cases in `tests/cases/` |
| `signoff/` | sign-off configurations, locked limits, open items |
| `tools/` | tool-specific make includes, the synthesis script and the tool notes |
| `runs/` | table of runs, run records and layout pictures |

## Use

Required tools: the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with OpenROAD,
Verilator, Yosys and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, slice flow through scan stitching, equivalence of the stitched slice, early sign-off of both levels, the floorplan check and its failing cases, the four-state and slice scan checks |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make slice-place`, `make top-place` | layout through detailed placement, with timing reports and pictures |
| `make slice-final slice-views`, `make top-final` | each level to its routed database, netlist, SPEF and GDS (the top's with the slices merged), the slice's LEF and Liberty views |
| `make signoff` | both levels from their netlists to GDS with their hand-off views, then the sign-off command in full on the slice and the top, recorded in `runs/signoff.csv`, then the own checks; fails if any of them fails |
| `make views` | the hand-off views of both levels into `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make views-compare`, `make budgets` | the top's Liberty against flat timing at its ports; the slice's port budgets against flat routed timing |
| `make sdc-references` | the reference register of every port delay in the written SDC of both levels against the timer's choice on the extracted layout |
| `make checks` | the own checks: scan shift (stitched and routed netlists), four-state, layout measures with the PLL keep-out, clock-tree figures from `CLKOUT` and flat timing of both levels with their parasitics |
| `make check-cases` | each own check on a layout with a planted fault, which it must fail |
| `make model` | the Murphi models (needs the `rumur` package) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
