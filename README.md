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

![Placed top level](runs/hje_top_placed.png)

The design is **not signed off**. The slice is routed and streamed out on its
fixed outline (run slice-routed-3). Its sign-off run fails on hold, by 31.6 ps
on scan shift paths between two gated clock groups of the compare pipeline,
and stays open on data-net slew after extraction and on clock-pin slew; an ECO
round that repaired the hold misses stopped in detailed routing. The top clears
global route now and was still in detailed routing, at 39 violations, when this
was written; it has no extracted database, GDS or sign-off run yet. Every open
check stands in `signoff/pending` with its figure.

The RTL is frozen as it stands at commit `e80737f`, the last commit that touched `rtl/`.
From here an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Coverage runs in CI at both levels.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Timing is at SS and FF with 5% OCV, 10% on the typical-only macro views and
30 ps of setup uncertainty. Slice figures are from extraction of the routed
slice and its sign-off run; top figures stop at its global route. Anything that touches an SRAM rests
on typical-only views and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS | slice routed: setup +30.7 ps, hold -31.6 ps (FF); top at global route: setup +20.8 ps, hold -11.9 ps | slice-routed-3, top-routed-1 |
| Probe rate, one-entry chains, all slots passing | 95 per 100 cycles or more | 100 | top bench, run `test=workload` |
| Chain step rate with four or more ready contexts | 95 per 100 cycles or more | 100 | slice bench, run `test=chain_step` |
| Probe latency, one-entry chain | 11 cycles at most | 9 | slice bench, run `test=latency` |
| Slice size | about 24,000 cells | 17,226 at synthesis (`NUM_CONTEXTS` 12), 24,546 placed and routed with taps and buffers | contexts, slice-routed-3 |
| Top size | about 14,000 cells | 21,346 at synthesis, 36,162 at global route | top-place-2, top-routed-1 |
| Slice utilization | 53% | 54.1% at global route (cells 3,902 um2 routed) | slice-routed-3 |
| Slice outline | L, box 1.6 times taller than wide, notch about a fifth | 131.3 x 209.5 um, notch 58.8 x 92.9 um (19.8%) | slice-routed-2 |
| Top die and channels | channels at most 10 um | 299.7 x 430.7 um, channel 9.6 um, spine 35.0 um | top-routed-1 |
| SLVT share | 32% of cells at most | slice 8.9% at global route, top 5.6% placed | slice-routed-3, top-place-2 |
| Static IR drop | 3% per rail, 0.5% of it the slice's | slice 0.47%; top not measured | slice-routed-3 |
| Routing, DRC, LVS | clean | slice clean; top in detailed routing | slice-routed-3, top-routed-1 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | signoff mutants, both levels |
| Coverage | 90% of lines and branches | passes at both levels | signoff coverage, both levels |
| Scan shift, four-state reset | every chain shifts, no unknown control output | slice passes on its final netlist; top not run | slice-routed-3 |
| Flat timing, port skew at the top | see the specification | not run, the top is not routed | |

## Using it

The tools the project needs are the machine's: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. The layout pictures in `runs/` are scaled
with ImageMagick's `convert`.

The test command, which `.ci/run` calls, is

    make ci THREADS=8

It runs the reference model's self-test, the bump feed point check with its planted fault, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the slice through global
placement with `signoff run --early` on that database, the slice through
detailed placement with its floorplan and scan check (`make
slice-floorplan-check`) and that check's planted faults (`make
slice-floorplan-check-faults`), and the top's synthesis with `signoff run
--early` on its netlist. It takes about 30 minutes on 4 threads and ends with a
line counting the steps that passed and failed.

The slice runs through `make slice-cts`, `slice-global-route`,
`slice-detail-route`, `slice-final` (extraction; when slack is missed, one ECO
round in a session of its own on the database written before extraction, and
extraction again; then the hand-off netlist, DEF and SDC) and `slice-gds`, and `make
slice-abstract` writes its LEF and one Liberty view per corner, each in its own
session. The top follows with `top-place`, `top-cts`, `top-global-route`,
`top-detail-route`, `top-final` and `top-gds`. Each stage writes
`build/LEVEL/STAGE.odb` with a digest of its inputs and is redone only when an
input's content changes. `SLICE_VIEWS=placed` or `routed` gives the top the
slice's views from its placement or global route, so the top can start before
the slice is routed. `build/` may be a link to a cache folder.

`make signoff` builds both levels to GDS and runs `signoff run` on each, then
the project's own checks, which cover what sign-off does not measure:

| Target | Check |
|---|---|
| `scan-shift-check` | a pattern shifts through every chain of both final netlists |
| `four-state-check` | no control output is unknown after reset, in Icarus from an all-X start |
| `flat-timing-check` | both netlists and parasitics timed flat in sta, SS and FF, func and shift |
| `slvt-check`, `utilization-check`, `channel-check`, `pin-side-check`, `ir-sum-check` | SLVT share, L utilization, channels between slices, pin sides and the two levels' IR drops summed |
| `top-outline-check` | no top instance over a slice's L body |
| `bump-sources-check` | the top's bump feed points in its sign-off configuration match `scripts/bump_sources.py` (also in CI) |

Each has a `-faults` target that plants bad inputs and passes only if the check
fails on each. `make signoff` has not yet run from a clean checkout, since the
top has not finished detailed routing.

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
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | run table, run records and layout pictures |

## Open points

- The slice misses hold by 31.6 ps at FF (12.3 ps at TT) on 20 scan shift
  paths into `entry_row_low`, whose gated clock group arrives 100 ps after
  `entry_row_high`'s at FF. An ECO round repaired them on extracted parasitics,
  but its detailed route stopped twice on a flop pin without an access point
  (DRT-1231), so the routed database stayed as it was. The gated trees of the
  compare pipeline need balancing against each other.
- After extraction 47 data pins of the compare pipeline see up to 0.42 ns of
  slew against 0.32, and five clock pins up to 141.8 ps at TT against 60. The
  clusters went from 40 to 25 um between runs 2 and 3, which did not help.
- Hold repair on global-route parasitics inserts nothing on the top's FIFO
  input registers (RSZ-0064), so the top reaches global route with -11.9 ps of
  hold, left to its ECO round.
- The top's detailed route had not finished when this was written; its
  extraction, GDS, sign-off, flat timing, scan shift, four-state run and IR sum
  are still to run.
- Hold repair adds many buffers: 3,651 in the slice and 5,659 at the top.
- Surviving mutants: in the slice, a clock gate's test enable stuck at 1 (the
  operand register loads the same value either way, so only power differs); at
  the top, one bit of a slice's directory clear address (the clear still
  visits every word in the same time, in another order). Neither changes a port
  in functional mode.
- Two assertions in `rtl/hje_result_emit.sv` fire at time 0 when an RTL
  simulation starts from a random or all-ones state, before reset has acted.
  Sign-off's RTL runs start from zeros and its netlist runs hold no assertions,
  so no check fails today; the assertions should wait for reset.
- Sign-off's placement and macro checks read a slice as its bounding box, which
  the notch FIFOs overlap; `make top-outline-check` stands in (pending rows
  starting with `tool:`).
- The top is 21,346 cells at synthesis against its 14,000 estimate, mostly
  flops of the skids, prefetch buffers and per-slice registers.
- The scan-shift and four-state simulations are zero-delay, and the four-state
  run covers both resets together only. The IR sum has read only a fixture, and
  flat timing only placed netlists, since the top has no sign-off run.
- Two Verilator versions are installed (5.046 in `/usr/local/bin`, 5.032 in
  `/bin`); the simulations take whichever `PATH` finds first.
