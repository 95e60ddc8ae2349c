# Gilia-HJE

Gilia-HJE is a hash-join engine for one LPDDR5X-8533 x16 channel, in ASAP7 at
1.066 GHz. Build tuples (a 32-bit key and three 32-bit columns) arrive on a
128-bit AXI4-Stream port and fill a hash table spread over four slices. Probe
tuples arrive on a second port, walk that table's chains, and every key match
is tested by eight programmable comparator slots. Passing pairs, and the null
rows of outer, semi and anti joins, leave on a 256-bit AXI4-Stream port at up
to one per cycle. An AXI4-Lite port on the 533 MHz register clock loads the
join type and the slot programs.

The top level `hje_top` is a vertical spine between four copies of the
hardened, L-shaped slice `hje_slice`, two placed MY on the west and two R0 on
the east. Each slice holds 1,024 build rows in nine SRAM macros, and the spine
keeps each slice's result FIFO in the slice's notch, 52 macros in all.

![Routed top level of release run 7, slices as their abstracts](runs/hje_top_release_7.png)

## Release 1.1

Release 1.1 is run release-7, with its figures from commit `861d4d5`. It
changes the top's RTL in one place, the flow, the constraints and the
hand-off; release 1.0 below is the previous release.

- The ingress opens batches in the order in which their first transfers are
  accepted at the ports, the build batch first on a shared edge (interface
  specification, Streams; commit `0ee08fe`). The slice's RTL and
  netlist do not change.
- The top's final stages and `make top-outline-check` run `check_placement`
  with the slices read as cover cells, and the pending list names only the two
  sign-off items that read a slice as its bounding box.
- At the top, `scan_mode` gets a buffer at its pin, and the register files'
  write clock pins carry 8 ps more hold uncertainty while the flow repairs
  hold (commit `861d4d5`).

Release run 7 (record in `runs/`), `make signoff` on a clean clone of commit
`861d4d5`, kept the slice and its ECO from release run 6 by the digest of
their inputs, rebuilt the top, signed off all four configurations, ran the
own checks on both pairs of layouts and wrote the hand-off views; all 27 of
its steps passed:

| Level | Result | Release 1.0 |
|---|---|---|
| `hje_slice` | SIGNOFF PASS, 28 passed; setup +85.6 ps, hold +10.0 ps | setup +60.9 ps, hold +6.1 ps |
| `hje_slice_eco` | SIGNOFF PASS, 29 passed; setup +78.9 ps, hold +9.5 ps, 1.91% of cells changed | SIGNOFF PASS, setup +39.1 ps |
| `hje_top` | SIGNOFF OPEN, 27 passed, open only on its two 'tool:' rows; setup +10.2 ps, hold +9.8 ps | SIGNOFF OPEN on its 'tool:' rows; setup +28.7 ps, hold +9.4 ps |
| `hje_top_eco` | SIGNOFF OPEN, 27 passed, open only on its two 'tool:' rows; setup +10.2 ps, hold +9.8 ps | SIGNOFF OPEN on its 'tool:' rows |

The top's final stage needed one ECO round (460 hold cells), after which it
read setup +20.8 ps, hold +9.8 ps and 21.4% of slew headroom with no router
marker; sign-off reads setup 10.6 ps lower, on the path from
`m_axis_result_tready` into the merge's output clock gate (see the open point
on port budgets). The top's worst slew at SS is 251.4 ps (limit 320 ps), its
port skew on `clk` 31.7 ps (limit 46.9 ps), IR drop 2.26% (VDD) and 2.36%
(VSS), power 339.1 mW, mutants 30 of 30 and 17 of 20 in control (the three
survivors below), DRC clean on the deck's 264 sampled windows of 1,320.
The ECO'd top's final stage, on the ECO'd slice's views, read the same slack
and needed no round.

The other changes of 1.1, each tried on development layouts (run record
"Development runs towards release 1.1" in `runs/`):

| Change | Release 1.0 | Development run |
|---|---|---|
| worst data slew at SS, slice (limit 320 ps) | 298.2 ps | 255.5 ps (slice-slew-1, and release run 6) |
| worst data slew at SS, top | 289.2 ps | 248.1 ps (top-drivers-1), 251.4 ps (release run 7) |
| top nets over 60 µm from an x1 or x2 driver, given an x4 driver or a buffer at placement | none | 866 (744 in release runs 6 and 7) |
| tolerated offset between `clk` and `clk_reg` at the pins | none modeled | ±30 ps, as inter-clock uncertainty; crossings +11.1 ps hold at FF and +53.0 ps setup at SS at worst, flat |
| hand-off SDCs | the flow's, needing sign-off's `sdc.tcl` | numeric, one a level, mode and corner; a bare `sta` gives the flow's port slacks within 0.001 ps |
| ECO loads on old drivers | straight on the driver (write_phase path lost 47 ps) | behind a buffer where slack or distance calls for it (49 drivers, slice-eco-3, and release run 6) |
| layout thread counts | from the command line | pinned in the Makefile |

After the ECO (run slice-eco-3, repeated exactly in release run 6) the slice
reads 259.9 ps of slew at sign-off, setup +78.9 ps (the ECO now costs 6.7 ps
of it, 21.8 ps in release 1.0) and 1.91% of its cells changed.

## Release 1.0

Release 1.0 is run release-5 (its record, in `runs/`, tells how the run
went): `make signoff` in a clean clone, which built both levels to GDS
before and after the ECO, signed off all four configurations, ran the
project's own checks on both pairs of layouts and wrote the hand-off views.
Its figures come from commit `153a7f1`, and `runs/signoff.csv` now holds
release 1.1's.

| Configuration | Verdict | Open |
|---|---|---|
| `hje_slice` | SIGNOFF PASS, 27 passed | nothing |
| `hje_top` | SIGNOFF OPEN, 26 passed | placement, macros ('tool:') |
| `hje_slice_eco` | SIGNOFF PASS, 28 passed | nothing |
| `hje_top_eco` | SIGNOFF OPEN, 26 passed | placement, macros ('tool:') |

The slice, before and after the ECO, is signed off. The top is open only on
two 'tool:' rows: sign-off's placement and macro checks read each slice as its
bounding box, which the result FIFOs in the notches overlap. `make
top-outline-check`, which tests every top instance against the slices' L
bodies, stands in and passes on both top layouts. Everything else passes at
both levels, on the layout: slack at SS, TT and FF in func and shift, clocks,
electrical limits, DRC on the deck's sampled windows, LVS, IR drop, power,
equivalence, bench, coverage and mutants. Flat timing and every own check
pass.

| Figure | hje_slice | hje_top |
|---|---|---|
| setup at SS, hold at FF (sign-off) | +60.9 ps, +6.1 ps | +28.7 ps, +9.4 ps |
| clock skew, worst clock pin slew at TT | 57.0 ps, 34.1 ps | 82.3 ps, 40.2 ps |
| worst data slew at SS (limit 320 ps) | 298.2 ps | 289.2 ps |
| IR drop VDD, VSS (summed at the top) | 0.34%, 0.36% | 2.26%, 2.36% (2.60%, 2.72%) |
| power at TT | 54.0 mW | 339.0 mW |
| hold cells | 2,381 | 5,137 |
| standard cells routed | 20,919 (24,559 with taps) | 30,545 |

The ECO (the CRC-32 bucket index, section ECO) in the same run:

| Figure | Before the ECO | After the ECO |
|---|---|---|
| slice standard cells changed | | 396 added, 24 removed, 0 moved: 1.71% of 24,559 (limit 3%) |
| directory address setup slack at SS, slice alone | +380.8 ps | +107.3 ps |
| the same in u_slice0 to u_slice3, flat timing | +380.8 ps in each | +112.7 ps in each |
| slice setup, hold (sign-off) | +60.9 ps, +6.1 ps | +39.1 ps, +7.2 ps |
| top setup, hold (sign-off) | +28.7 ps, +9.4 ps | +28.6 ps, +10.1 ps |

What is not covered: DRC ran on the deck's sampled windows (264 of the top's
1,320, 59 of the slice's 294) and on two further draws of each ECO'd layout,
which pass; how far the draws overlap has not been counted; the SRAM and register-file timing rests on typical-only
views; the scan and four-state simulations are zero-delay. The open points
below list the rest.

The RTL was frozen at commit `e80737f`. Two changes followed, each with the
failing sign-off check that called for it in its commit (`4ddbb6b`, `8cd7356`),
and a third (`bca7439`) moved their common part into one module: the
assertions of five slice modules now arm only after a full-length reset. They
touch simulation only, and the synthesized slice netlist is unchanged byte for
byte. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The ingress's batch order (commit `0ee08fe`)
is the one such change after release 1.0. Coverage runs in CI at both levels.

## Targets and results

The layouts delivered are the slice of release run 6, which release run 7
kept by the digest of its inputs, and the top of release run 7. Every figure
below is measured on them, in release run 7's sign-off runs and own checks
unless the last column names another run (records in `runs/`). Timing is at
SS and FF with 5% OCV, 10% on the typical-only macro views and 30 ps of setup
uncertainty, on extraction of the routed levels. Anything that touches an
SRAM rests on typical-only views and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS | slice: setup +85.6 ps, hold +10.0 ps (FF); top after its ECO round: setup +10.2 ps, hold +9.8 ps (FF); sign-off's slack check at both levels | release-7 |
| Probe rate, one-entry chains, all slots passing, keys of any fold | 95 per 100 cycles or more | 100 with keys spread over the four slices; no bench run measures keys of one fold | release-7, top sign-off's bench, run `test=workload` |
| Chain step rate with four or more ready contexts | 95 per 100 cycles or more | 100 | release-7, slice sign-off's bench, run `test=chain_step` |
| Probe latency, one-entry chain | 11 cycles at most | 9 | release-7, slice sign-off's bench, run `test=latency` |
| Slice size | about 24,000 cells | 17,226 at synthesis (`NUM_CONTEXTS` 12), 20,943 routed with buffers, 24,583 with taps | release-7, sign-off and `make utilization-check` |
| Top size | about 14,000 cells | 21,284 at synthesis, 31,240 routed | release-7, sign-off |
| Slice utilization | 53% | 52.9% (24,583 cells with taps, 3,755.6 um2, over the L core less the macros); 3,649.5 um2 of cells without taps | release-7, `make utilization-check` and sign-off |
| Slice outline | L, box 1.6 times taller than wide, notch about a fifth | 131.3 x 209.5 um, notch 58.8 x 92.9 um (19.8%) | release-6, the slice's floorplan stage |
| Top die and channels | channels at most 10 um | 299.7 x 430.7 um, channels 9.6 um, spine 35.0 um with the slices abutting it | release-7, sign-off and `make channel-check` |
| SLVT share | 32% of cells at most | slice 11.3%, top 7.1%, chip 10.2%, routed | release-7, `make slvt-check` |
| Static IR drop | 3% per rail, 0.5% of it the slice's | slice 0.34% (VDD), 0.36% (VSS); top 2.26% (VDD), 2.36% (VSS); summed 2.60% and 2.72% | release-7, sign-off and `make ir-sum-check` |
| Routing, DRC, LVS | clean | routing and LVS clean at both levels; DRC clean on the deck's sampled windows (the slice's 59 of 294, the top's 264 of 1,320) and on two further draws of each ECO'd layout, the other windows not checked | release-7, sign-off and `make drc-seeds` |
| Electrical limits | Liberty's | both pass; worst slew at SS 255.5 ps in the slice and 251.4 ps at the top, against 320 ps | release-7 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29 of 30 and 20 of 20; top 30 of 30 and 17 of 20 | release-7 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.5% | release-7 |
| Scan shift, four-state reset | every chain shifts, no unknown control output | both pass on both final netlists, before and after the ECO | release-7 |
| Flat timing, port skew at the top | see the specification | all four sessions (func and shift, SS and FF) pass; setup +1.6 ps at SS (+0.3 ps after the ECO); hold +9.8 ps at FF, +10.4 ps inside a slice and +13.3 ps from the slices' outputs into spine registers against the 5 ps crossing margin; port skew 31.7 ps on clk (limit 46.9) | release-7, `make flat-timing-check` and sign-off |

## Using it

The tools the project needs are the machine's: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. The layout pictures in `runs/` are scaled
with ImageMagick's `convert`.

The test command, which `.ci/run` calls, is

    make ci THREADS=8

It runs the reference model's self-test, the stage lock check, the bump feed point check with its planted fault, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the clock gate check and
its faults, `signoff run --only lock,design,bench` on the patched slice after
`make eco-src`, the planted faults of `eco-frozen-check` and `eco-top-synth`, the slice through global
placement with `signoff run --early` on that database, the slice through
detailed placement with its floorplan and scan check (`make
slice-floorplan-check`) and that check's planted faults (`make
slice-floorplan-check-faults`), and the top's synthesis with `signoff run
--early` on its netlist. It takes about 30 minutes on 4 threads and ends with a
line counting the steps that passed and failed.

The slice runs through `make slice-cts`, `slice-global-route`,
`slice-detail-route`, `slice-final` (extraction; when slack is missed, the
router left violations or a pin is within 14% of its slew limit, one ECO round
in a session of its own on the database written before extraction, and
extraction again, then a second round where the first left a pin inside that
headroom or a marker; the stage stops, and writes no view, while a pin is
still inside it; then the hand-off netlist, DEF and SDC) and `slice-gds`, and `make
slice-abstract` writes its LEF and one Liberty view per corner, each in its own
session. The top follows with `top-place`, `top-cts`, `top-global-route`,
`top-detail-route`, `top-final` and `top-gds`. Each stage writes
`build/LEVEL/STAGE.odb` with a digest of its inputs and is redone only when an
input's content changes. `SLICE_VIEWS=placed` or `routed` gives the top the
slice's views from its placement or global route, so the top can start before
the slice is routed. `FINAL_ECO=0` makes the final stage write its views from
the routed database without the ECO round, whose route can take longer than a
run allows; the stage report then says `eco_round skipped`. `SLICE_FINAL_ECO` and
`TOP_FINAL_ECO` set it for one level. `build/` may be a
link to a cache folder.

`make signoff` builds both levels to GDS before and after the ECO and runs
`signoff run --record` on all four configurations (`hje_slice`, `hje_top`,
`hje_slice_eco`, `hje_top_eco`), which writes each run's figures to
`runs/signoff.csv`. Then come the project's own checks on both pairs of
layouts, which cover what sign-off does not measure. The layout stages run at
thread counts that the Makefile pins, whatever `THREADS` says: 10 for the
slice, 12 for the top, 3 for the slice's ECO and 4 for the top's ECO stage. The
placer, the router and repair give another layout at another count, and the
ECO's committed frozen list follows the layouts built at these, so a plain

    make signoff

rebuilds the released databases. Work that does not wait on the step before
it runs beside it: the slice's sign-off (`SLICE_SIGNOFF_THREADS`, 3 by
default) and the slice's ECO while the top is built; once both the top and the
slice's ECO have ended, the top's ECO stage beside the top's sign-off, the
ECO'd slice's frozen list check and sign-off, and the own checks that read no
sign-off run; the ECO'd top's sign-off beside flat timing. A slice's sign-off
ends before its top's, whose `levels` check reads its verdict. A stage that
another make on the same build folder is running refuses to start
(`scripts/stage_lock_check.sh`, in CI), so a second make cannot start the same
stage twice. `CHECK_THREADS` (4) sets the own checks, and the top's two
sign-off runs take what `CORES` (all by default) leaves beside them. `make drc-seeds` follows: two more DRC
draws (`--seed 2` and `3`) on each ECO'd layout, the top's two beside the
slice's. The own checks are:

| Target | Check |
|---|---|
| `scan-shift-check` | a pattern shifts through every chain of both final netlists |
| `four-state-check` | no control output is unknown after reset, in Icarus from an all-X start |
| `clock-gate-check` | the slice testbench's runs on the RTL, with a monitor on every clock gate that fails a pulse while its enable and `scan_en` are low |
| `flat-timing-check` | both netlists and parasitics timed flat in sta, SS and FF, func and shift, with the whole chip's worst setup and hold path, the setup path into each slice's directory address and the worst setup and hold path each way between `clk` and `clk_reg`, each named and written in full |
| `slvt-check`, `utilization-check`, `channel-check`, `pin-side-check`, `ir-sum-check` | SLVT share, L utilization, channels between slices, pin sides and the two levels' IR drops summed |
| `top-outline-check` | no top instance over a slice's L body, and `check_placement` clean with the slices read as cover cells (cells on rows and sites, no overlap between cells or with a FIFO macro); `top-outline-check-faults` plants a cell on another cell and one on a FIFO macro, and both must fail |
| `bump-sources-check` | the top's bump feed points in its sign-off configuration match `scripts/bump_sources.py` (also in CI) |
| `eco-frozen-check` | the ECO sign-off's frozen `except` names and goal cell count match the ECO's apply report (`make eco-frozen-write` writes them) |
| `eco-top-synth` | stops when an ECO patch changes RTL that the top's synthesis reads, since the top after the ECO keeps its netlist |
| `early-view-check` | hold at FF at every top register behind a slice output, on the slice's early view as the top's flow reads it against flat timing; fails where the view reads more than the flow's 1 ps of extra hold uncertainty better |
| `views-sdc-check` | each hand-off SDC, read in a bare `sta` with the views alone, gives every port the slack that the flow's SDC gives it on the final database, within 1 ps, at every level, mode and corner |

Each has a `-faults` target that plants bad inputs and passes only if the check
fails on each. `make signoff` ends with `make views` and `make views-eco`,
which collect each level's GDS, abstract LEF, Liberty per corner (the slice's early fast view too),
netlist, SPEF and a standalone SDC per mode and corner (numeric budgets,
written by `scripts/view_sdc.tcl` from the final database) in `build/views/LEVEL/` (`hje_slice`,
`hje_top`, `hje_slice_eco`, `hje_top_eco`) with a manifest of the
commit, the run and each file's SHA-256. The kit's extraction rules have one
corner, so one SPEF serves both timing corners.

`make hold-cells-report HOLD_LEVEL=hje_slice` (or `hje_top`) is a report,
not a check: the hold cells of the level's tree, global route and final
databases, and on the final one each chain of them by the load that ends it.

In run release-5, `make signoff THREADS=10 TOP_THREADS=12
SLICE_SIGNOFF_THREADS=3 ECO_THREADS=3 ECO_TOP_THREADS=4` took 63 minutes for
the slice to its views (first start), then 214 minutes for the rest (second
start): the top to GDS in 115 beside the slice's sign-off, its ECO and the
ECO'd slice's sign-off; the top's ECO stage in 39 beside the top's sign-off
(45); the own checks beside the ECO'd top's sign-off (39); flat timing after
the ECO and the views. It ended `22 passed, 0 failed`.

## ECO

The ECO changes each slice's bucket index from `key[9:0]` to a CRC-32 fold of
the whole key when the control word's `bucket_hash` bit is set (the interface
specification gives the function and a worked example). The frozen RTL,
testbench and flow stay as they are, so make still rebuilds the pre-ECO
databases. The change stands as patches in `eco/`, which `make eco-src` applies
to a copy of `rtl/` and `tb/` in `build/eco/src`. `designs/hje_slice_eco.json`
and `designs/hje_top_eco.json` describe the patched design, and
`signoff/hje_slice_eco.toml` and `signoff/hje_top_eco.toml` sign it off against
the same locked limits. On the patched RTL the slice bench passes with its new
`hash` run (lone probes timed on chains that the fold decides) and the top
bench with its extended `tables` run, both fail on a wrong polynomial bit, and
28 of 30 mutants of the patched slice are caught (the survivors are the listed
clock gate one and a CRC state bit that only renames buckets).

`make eco-slice` is the scripted stage on the routed slice database
(`flow/eco.mk`). It synthesizes the patched RTL with the slice's settings,
finds the endpoints whose function changed (random simulation of both
netlists by register name, then ABC and Yosys proofs; `make
eco-slice-cones-faults` plants a fault that only the proof sees), brings the
changed cones into a copy of the routed database beside the directory's address
pins, repairs hold on the touched nets, routes incrementally, refills, and
writes the extraction, stream and views. The frozen table's `except` names and
the goal's cell count follow the start database: `make eco-frozen-write` writes
them from the ECO's apply report, and `make eco-frozen-check` (a step of `make
signoff`) fails when they differ, as it did with release run 3's names on
release run 4's slice. The committed list follows the slice of release run 6,
built at the Makefile's pinned thread counts (the check passed in release runs
6 and 7); a slice built otherwise may need it written again. `make
eco-top` (`flow/hje_top_eco.mk`) takes the top's netlist (`eco-top-synth`
stops if a patch changes RTL that the top reads), runs the top's final stage on
a copy of its final database with the ECO'd slice views, and writes its GDS and
views.

On the delivered layouts (the slice's ECO of release run 6, kept by release
run 7, and the ECO'd top of release run 7):

| Figure | Before the ECO | After the ECO |
|---|---|---|
| slice standard cells | 24,583 | 445 added, 24 removed, 0 moved (1.91%, limit 3%) |
| directory address setup slack at SS, slice alone | +380.5 ps | +85.1 ps |
| the same in u_slice0 to u_slice3, flat | +380.5 ps in each | +90.5 ps in each |
| slice setup and hold (sign-off) | +85.6 and +10.0 ps | +78.9 and +9.5 ps |
| slice worst clock pin slew at TT | 34.1 ps | 48.0 ps (`u_build.clear_address[0]`) |
| slice sign-off | `SIGNOFF PASS hje_slice`, 28 passed | `SIGNOFF PASS hje_slice_eco`, 29 passed (frozen, equiv, goals pass) |
| top setup and hold (flow) | +20.8 and +9.8 ps | +20.8 and +9.8 ps, no round needed |
| top sign-off | `SIGNOFF OPEN hje_top` ('tool:' rows), 27 passed | `SIGNOFF OPEN hje_top_eco` ('tool:' rows), 27 passed |

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds the behavioural models of the four macros |
| `tb/` | the self-checking slice and top testbenches |
| `model/` | the Python reference model and the generators of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages for each level |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, open items and design descriptions |
| `scripts/` | the CI and sign-off sequences, the project's own checks with their planted faults, picture generation |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `eco/` | the ECO's patches to the RTL and the testbenches |
| `runs/` | run table, run records and layout pictures |

## Open points

- The top's register files ask 50 ps of hold on every input at every corner
  on their typical-only view, and hold at their write data is repaired on
  estimated wires. In release run 6 the extraction after the final round read
  one FIFO bank 6.3 ps short, and the round could not mend it. Their `wclk`
  pins now carry 8 ps more hold uncertainty in the flow's hold repairs
  (`flow/hje_top/margins.tcl`), which costs hold cells: 6,097 on the top of
  release run 7 against 5,137 in release 1.0. Clocking the banks two tree
  levels earlier instead, tried in release run 7's first top, cut 524 hold
  cells after the tree, but the register files' long clock wires on the
  tree's upper nets widened the spine registers' clock range and the top
  missed setup at a `clk_reg` crossing by 14.6 ps.
- The ECO round's `repair_design` leaves nets under case analysis alone, so a
  slew on the `scan_en` tree or the `scan_mode` net that appears after
  placement is not repaired by the final stage (release run 6 on `scan_mode`,
  release run 7's first top on `scan_en`); `scan_mode` now has a buffer at its
  pin.
- The slice's Liberty views give its inputs no transition limit and scalar
  setup and hold, so neither the top's flow nor sign-off's electrical check
  holds the slew at a slice input, and the top's own timing does not see what
  a slow input costs inside the slice. On release run 6's first-round
  database `u_slice1/cmd_op[1]` read 430.0 ps at SS, and three more slice
  inputs read 278 to 364 ps, against the BUFx2 driver that the slice's SDC
  assumes at its ports. Flat timing (`make flat-timing-check`) times those
  paths through the slice's netlist with the real slews; no check compares
  the slews themselves with the slice's assumption.
- The flow's final stages load the slow and fast corners in one session, and
  with both loaded `at_mean_arrival` picks another reference register for the
  port budgets than sign-off's one-corner sessions (3.8 to 7 ps apart on the
  slice). The top's worst setup path at sign-off, `m_axis_result_tready` into
  the merge's output clock gate, reads +10.2 ps at sign-off and +20.8 ps in
  the flow on release run 7's top. On run top-drivers-1 sign-off read it at
  +17.9 ps where the flow and a one-corner session with the flow's SDC read
  +38.7 ps; the rest of that gap has not been read.
- Flat timing across both levels reads the top's setup at SS +1.6 ps before
  the ECO and +0.3 ps after it (release run 7), where sign-off on the slice
  views reads +10.2 ps. Its worst path is sign-off's too,
  `m_axis_result_tready` into the merge's output clock gate. Flat timing
  counts that input's budget from the clock pin that the SDC's mean arrival
  picks among all registers, the slices' included
  (`u_slice2/u_walker.entry_context[11]`, reached at 538.1 ps at SS), where
  sign-off's sessions pick a spine register
  (`u_ingress.u_build_skid.spill_tuple_q[50]`), so the same path reads 8.6 ps
  less. Every path that a register launches keeps +47.6 ps or more at SS
  flat (the `clk_reg` to `clk` crossing), read on release run 7's pair before
  the ECO in a session of its own. Both pass, but the flat margin at that
  input is thin.
- The router holds a clock root net to its non-default rule's double spacing,
  and left such markers next to supply vias on run top-drivers-1, which a
  second round did not clear. Sign-off's routing check, which holds those nets
  to the LEF's spacing, passed; the final stage counts them apart and calls no
  round for them.
- The slice's Liberty views hold one arc per output, from its latest path. For
  hold at FF the slice also writes an early view, with each output's earliest
  clock-to-output, which the top's flow reads as the fast corner's min library
  and sign-off reads as the fast view. `make early-view-check` compares it with
  flat timing at every top register behind a slice output and fails where it
  reads more than the flow's 1 ps of extra hold uncertainty better than flat.
  On run top-drivers-1 (run early-view-1) it read hold at those 1,059
  registers 7.0 ps worse to 0.2 ps better than flat timing, where the earlier
  views read 9 to 28 ps better, so the flow's extra hold uncertainty there is
  1 ps. On release run 7's top it read 7.3 ps worse to 0.1 ps better at
  1,061 registers (median 0.4 ps worse), and it passed after the ECO too.
- DRC ran on the deck's sampled windows (264 of the top's 1,320, 59 of the
  slice's 294; sign-off's default), and on two further draws of each ECO'd
  layout (`make drc-seeds` on release run 7's layouts), all clean; how far the
  draws overlap has not been counted, and the windows outside them have not
  been checked.
- The top's final stage with its ECO round of 460 hold cells took 51.7
  minutes on 12 threads in release run 7, and a round of one net took 37
  minutes on 4 threads in release run 5, because the router's first pass
  visits every tile of the die however small the patch: its incremental mode
  routes only the nets without wires but sets up every tile in pass 0, and it
  has no option to bound that pass to a region (read in the router's source
  and documentation). A full route can cut a wire at a tile edge short of a
  pin's first access point, which leaves the pin without access in the
  round's router session (DRT-1231); the round therefore routes again every
  net whose wire is cut on one of its own pins (`pin_cut_nets`), and
  `flow/common/eco_attempts.sh` runs another session, with that pin's net
  rerouted too, when one stops on such a pin, since the new wire can be cut at
  the same place. A session that leaves markers is followed by one on
  their nets, which costs another pass over the die. The round's incremental
  global route ends congested (`-allow_congestion`); without that it stopped
  with GRT-0232.
- Hold repair still adds cells (`make hold-cells-report`, on the delivered
  layouts). The slice of release run 6 has 2,392: 839 after the tree, 1,542
  at global route, where the margin is 15 ps, and 11 in the final stage's ECO
  round. By the load that ends each chain, 1,574 end at scan inputs, and
  154 start at input ports, whose input budgets leave no hold margin. The top of
  release run 7 has 6,097: 3,823 after the tree, 1,814 at global route and
  460 in the ECO round. 1,621 end at scan inputs, 727 at a register
  file's write data input (the macro's typical-only view asks about 50 ps of
  hold there at every corner; chains that end at a gate further up those
  paths count as other inputs) and 298 start at input ports.
- Surviving mutants: in the slice, a clock gate's test enable stuck at 1 (slot
  7's operand registers then also load in cycles without a valid pair, whose
  slot results no output uses, so only power differs); at the top, one bit of a
  slice's directory clear address (the clear still writes zeros to every word in
  the same 256 cycles, in another order, and nothing reads the directory until
  it ends). Neither changes a port or a top register in functional mode.
  `make clock-gate-check` shows the slice's survivor, which sign-off's bench
  cannot hold because its design check refuses a bind inside the design.
- Sign-off's `placement:legal` and `macros:overlap` items read a slice as its
  bounding box, which the notch FIFOs and cells overlap. The pending list names
  only those two items at each top configuration, with reasons starting with
  `tool:`, so the other items of both checks are judged. `make
  top-outline-check` stands in: every instance off the slices' L bodies, no two
  macro shapes overlapping (a slice as its L body), and `check_placement` with
  the slices read as cover cells. Its three planted faults are caught. Both
  items were tried again with signoff 1.6d on release run 7's final top (70
  overlaps, every one with a slice).
- Surviving mutants in the ingress's batch order queue (top sign-off, control
  draw): the queue's emptiness term in `probe_pop` stuck at 1, and the build
  push condition stuck at 1 where it writes the queue's bits. By reading, both
  change nothing that is ever used: a port holds a batch's first tuple only
  while its queue entry is there, and the second writes only bits beyond the
  queue's count, which no read selects. Sign-off's proof did not decide them
  within its time. No test can show them, and no proof of our own was run.
- The top bench's batch order cases have these weaknesses. The check that an
  early probe batch ends before the second build batch after it is taken is
  not a rule of the specification, and it rests on a margin of 67 to 101
  cycles with `m_axis_result_tready` held high. "results match table N" in a
  failure names the newest table that explains the results, which with outer
  joins need not be the one met. Outside those cases a probe batch gets ahead
  of an earlier submitted build batch only through back-pressure at the build
  port. The order on a shared edge rests on the drivers reporting the build
  port first. The "gave no pair" check has not been seen to fail.
- The top is 21,284 cells at synthesis (release run 7) against its 14,000
  estimate, mostly flops of the skids, prefetch buffers and per-slice
  registers.
- The scan-shift and four-state simulations are zero-delay, and the four-state
  run covers both resets together only.
- The ECO stage mends hold on its new cells with a loop of its own, because
  `repair_timing -hold` stops (RSZ-3009) on the held cells around them, and
  estimates the nets that gained pins with `est::estimate_parasitic_net`, an
  internal OpenROAD command. Its apply step took 88 minutes at 3 threads in
  release run 6, most of it in the router, since the router's first passes
  sweep the whole die. The ECO'd slice's worst clock pin slew at TT is
  48.0 ps (`u_build.clear_address[0]`, limit 60 ps), against 34.1 ps before
  the ECO.
- Surviving mutant of the patched slice: a bit of the CRC stuck at 0 XORs
  every hashed bucket with one constant (bit 4 of the final inversion in
  release runs 4 to 6), which only renames the buckets, so no port can show
  it; a wrong initial value or a missing final XOR would be of the same kind.
  The patched top's sign-off drew one more of that kind in release runs 4
  and 7 (a key bit inverted into the CRC step) and one real miss of its bench:
  `u_slice1.u_program.shadow_hash` loading from the configuration data in
  every cycle instead of on writes of word 0. The `tables` run's hash phase
  now builds chains in all four slices and gives every slot word the opposite
  of the control word's hash bit at that bit position (slots off, so results
  do not change). `signoff run signoff/hje_top_eco.toml --only bench,mutants`
  on that patch then caught it in `test=tables` (29 of 30, the CRC renaming
  left; control 19 of 20 with the clear address bit below).
- Two Verilator versions are installed (5.046 in `/usr/local/bin`, 5.032 in
  `/usr/bin`). The scan shift check is pinned to 5.046 at `/usr/local/bin/verilator`
  by `VERILATOR` and `VERILATOR_VERSION` in `scripts/simchecks.mk`, and stops when
  that path reports another version. Sign-off's own runs still take the first
  on `PATH`, which is the same 5.046 here.
