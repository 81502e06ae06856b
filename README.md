# Crevasse-WAE

Crevasse-WAE is the remote write-apply engine of a far-memory server NIC. It
applies partial page write-backs from a remote peer to local host memory at two
64-byte lines per cycle at 1.0 GHz, tracks the open version of each page, drops
duplicate and stale lines, and grants read checks once a page's lines have
committed. It is built in ASAP7 as the top `wae_top` with a PLL and eight
hardened copies of the partition `wae_slice`, 64 SRAM macros in all.

![wae_top routed](runs/pictures/wae_top_routed.png)

The design is not signed off. Release 1.0 (tag `v1.0`) was built and judged
at commit fb8c863 (`runs/release_1_0.rst`). The RTL is frozen at commit
b1603e9. The slice's whole sign-off run ends SIGNOFF PASS. The top's
closure run (whole run of the layout of commit 6c07b44, `runs/top_closure.rst`)
passes setup (+2.2 ps at SS), hold (+6.0 ps at FF, shift), the port
registers' clock check, IR drop (1.25%), crossings, DRC, LVS and routing;
its verdict reads SIGNOFF FAIL because the pending rows of slack and clocks
had not yet been removed and the slice's own run lay in another folder
(levels), and electrical stays open (19 pins over the slew limit; 4 with
the route ECO of the following commit, judged by `--only slack,electrical`).
Every miss stands in `signoff/pending` with its best figure and cause. The
figures in the table below are those of release 1.0 unless the closure run
record gives newer ones.

The specification's clock insertion and skew are measured from `CLKOUT` over
the sinks of both levels by the own clock-tree check (`make clock-tree`),
since the sign-off command's clock latency and skew count the reference
clock's registers and start at the clock root.

## Targets and results

Figures are those of the release run at commit fb8c863 unless a row
names another run.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained rate (bench) | at least 1,990 lines per 1,000 cycles | 1,999 | release, slice and top runs |
| Read-check grant without contention | at most 7 cycles | 6 | release, slice run |
| Slice size | about 24,000 cells | 16,653 synthesized at `STALL_DEPTH` 24, 23,267 placed and routed | first_synthesis, release |
| Top size (own cells) | about 17,000 cells | 43,178 synthesized, 102,752 placed and routed | release (top_closure) |
| Die, both levels | about 209,000 placed cells | 288,888 | release, make layout-measure-final |
| Mutants caught, all and control | 85% and 70% | slice 100% and 100%, top 96.7% and 95% | bench_and_mutants, release |
| Coverage, lines and branches | at least 90% | slice 99.7% and 99.3% | release |
| Slice setup, SS / hold, FF (sign-off) | at least 0 | +20.8 ps / +11.0 ps | release |
| Slice clock latency from pin / skew | 250 ps / 100 ps | 189 ps / 33 ps | release |
| Slice IR drop | 1% | 0.91% | release |
| Top setup, SS / hold, FF (sign-off) | at least 0 | -262.9 ps / met in func, -11.7 ps in shift (miss) | release |
| Flat setup, SS / hold, FF, both levels | at least 0 | -283.8 ps / -1.6 ps (miss) | release, make flat-timing |
| Insertion from `CLKOUT` / skew, flat | 595 ps / 100 ps | 546.0 ps / 158.5 ps (skew miss) | release, make clock-tree |
| Forwarded clocks `tp_clk` / `hb_clk` | 150 ps each | 91.7 ps / 237.0 ps (`hb_clk` miss) | release, make clock-tree |
| Slices' internal latency / clock pins | 250 ps / 300 ps | 236.7 to 238.6 ps / 297.9 to 308.4 ps (six pins miss) | release, make clock-tree |
| Port registers from their mean | 50 ps | 62.4 ps at SS (538 of 2,819 over), 57.5 ps at TT, 54.1 ps at FF (miss) | release |
| SLVT share, both levels | at most 35% of cells | 2.2% (top 4.3%, slice 1.0%) | release, make layout-measure-final |
| PLL keep-out | no foreign cell or wire below M8 | clean | release, make layout-measure-final |
| Top IR drop | 2% per rail, 2% `VDD_PLL` | 1.75% `VDD`, 1.61% `VSS`, 0.49% `VDD_PLL` | release |
| Slice die / top die | `die_area_um2` goals | 165.780 x 82.890 um / 443.502 x 390.960 um | release |

The run records are in `runs/`, and the sign-off command's figures of each
whole run in `runs/signoff.csv`.

## Open items

Each stands in `signoff/pending` with its figure, and the run records
`runs/top_closure.rst` and `runs/release_1_0.rst` give the causes and the
attempts.

- Top setup at SS, -262.9 ps on 434 endpoints: the slices' acknowledgement
  outputs reach the ack merge's output registers, fenced at the ack pins on the
  west edge, across up to 420 um; the core reset synchronizer misses
  `hb1_wr_valid` by 17.3 ps.
- Top shift hold at FF, -11.7 ps on 3 endpoints from the scan ports into the
  slices' chains.
- Clock tree: skew 158.5 ps over both levels, six slice clock pins at 301.7
  to 308.4 ps, and port register skew, since the trunk's routed delay exceeds
  its global-route estimate by 60 to 100 ps.
- `hb_clk` at 237.0 ps against 150 ps after three attempts (best 234.5 ps on
  minimum-width M6; a 0.16 um M6 trunk broke the layer's on-grid rules; closer
  repeaters were slower).
- Electrical: two pins over the 320 ps slew limit on long rebuffered nets;
  `ref_clk` has no port buffer.
- Crossings: the last scan chain ends on a `ref_clk` flip-flop, whose path to
  `scan_out[15]` is an unlisted crossing in the functional mode.
- Slice port budgets: 14 of 26 ports take more than 650 ps outside the slice
  at SS, three miss the 0 ps hold budget at FF (`make budgets`).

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
| `make checks` | the own checks: scan shift (stitched and routed netlists), four-state, layout measures with the PLL keep-out, clock-tree figures from `CLKOUT` and flat timing of both levels with their parasitics |
| `make check-cases` | each own check on a layout with a planted fault, which it must fail |
| `make model` | the Murphi models (needs the `rumur` package) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
