# Crevasse-WAE

Crevasse-WAE is the remote write-apply engine of a far-memory server NIC. It
applies partial page write-backs from a remote peer to local host memory at two
64-byte lines per cycle at 1.0 GHz, tracks the open version of each page, drops
duplicate and stale lines, and grants read checks once a page's lines have
committed. It is built in ASAP7 as the top `wae_top` with a PLL and eight
hardened copies of the partition `wae_slice`, 64 SRAM macros in all.

![wae_top routed](runs/pictures/wae_top_routed.png)

The design is not signed off. The RTL is frozen at commit b1603e9. The slice
is routed to GDS with its views, and its whole sign-off run ends SIGNOFF OPEN,
with only the mutant score (83.3%, bar 85%) open. The top is routed to GDS
with the slices merged, with no router marker. Its whole sign-off run passes
equivalence, RTL match, crossings, bench, coverage, gate-level simulation,
mutants, grid, routing, DRC, LVS, macros, parasitics, corners, power and the
constraint checks, and ends SIGNOFF FAIL on slack (setup -275 ps at SS, hold
-65 ps at FF), electrical (slews and port buffers), clocks (port skew, the
reference clock's slew), IR drop (4.0% against 2%), the clock goals and the
run record. The own flat checks add a clock skew of 134 ps
and a forwarded `hb_clk` of 235 ps over their budgets. Every miss stands in
`signoff/pending` with its figure and cause (run record Top back end).

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained rate (bench) | at least 1,990 lines per 1,000 cycles | 1,999 | bench_and_mutants |
| Read-check grant without contention | at most 7 cycles | 6 | bench_and_mutants |
| Slice size | about 24,000 cells | 16,653 at `STALL_DEPTH` 24 | first_synthesis, 51b5b06 |
| Top size (own cells) | about 17,000 cells | 43,178 synthesized, 122,942 placed and routed | first_synthesis, top_backend |
| Mutants caught, all and control | 85% and 70% | top 93.3% and 85%, slice 83.3% and 100% | bench_and_mutants |
| Coverage, lines and branches | at least 90% | slice 99.7% and 99.3%; top passes, with two branches of the slice uncovered | slice and top sign-off runs |
| Slice routed setup, SS / hold, FF | at least 0 | +20.8 ps / +11.0 ps | slice_backend, sign-off run |
| Slice clock latency from pin / skew | 250 ps / 100 ps | 189 ps / 33 ps | slice_backend |
| Slice IR drop | 1% | 0.92% (VSS) | slice_backend |
| Top routed setup, SS / hold, FF (sign-off) | at least 0 | -275.2 ps / -64.8 ps | top_backend |
| Flat setup, SS / hold, FF, both levels | at least 0 | -312.9 ps / -63.1 ps | top_backend, make flat-timing |
| Insertion from CLKOUT / skew, flat | 595 ps / 100 ps | 556.9 ps / 133.8 ps (miss) | top_backend, make clock-tree |
| Forwarded clocks `tp_clk` / `hb_clk` | 150 ps each | 93.3 ps / 234.5 ps (miss) | top_backend, make clock-tree |
| Slices' internal latency | 250 ps | 235.3 to 237.4 ps; pins 298.4 to 319.5 ps against 300 ps (6 miss) | top_backend, make clock-tree |
| SLVT share, both levels | at most 35% of cells | 2.8% (top 5.7%, slice 1.0%) | top_backend, make layout-measure-final |
| PLL keep-out | no foreign cell or wire below M8 | clean: no cell, no wire | top_backend, make layout-measure-final |
| Top IR drop | 2% | 3.1% VDD, 4.0% VSS | top sign-off run |
| Slice die / top die | goals on `die_area_um2` | 165.780 x 82.890 um / 443.502 x 390.960 um | plan, Sizing |

The run records are in `runs/`, and the sign-off command's figures of each
whole run in `runs/signoff.csv`.

## Layout

| Path | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the review table |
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
| `make signoff` | both levels from their netlists to GDS, then the sign-off command in full on the slice and the top, then the own checks; fails if any of them fails |
| `make checks` | the own checks: scan shift (stitched and routed netlists), four-state, layout measures with the PLL keep-out, clock-tree figures from `CLKOUT` and flat timing of both levels with their parasitics |
| `make check-cases` | each own check on a layout with a planted fault, which it must fail |
| `make model` | the Murphi models (needs the `rumur` package) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
