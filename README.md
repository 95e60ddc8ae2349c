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

![Routed top level, slices as their abstracts](runs/hje_top_routed_3.png)

The design is **not signed off**. The slice is routed and streamed out on its
fixed outline (run slice-routed-4). Its sign-off run leaves two checks open:
hold misses by 0.47 ps at FF on one SRAM write data pin, and 24 clock pins see
more than 60 ps of slew at TT. The top was rebuilt from synthesis on the
routed slice's views (run top-routed-3): routed through six router passes with
93 violations left, extracted and streamed out. Its ECO round stopped in
legalization, so the views are the routed database's. Its sign-off run
(every check but DRC) leaves hold at -15.3 ps, 10 shorts in LVS, clock and data
slew misses and the slice's open verdict; the static drop (2.29%), the
`scan_out` drivers, the gate-level runs and the netlist comparisons now pass.
Every open check stands in `signoff/pending` with its figure.

The RTL was frozen at commit `e80737f`. Two changes followed, each with the
failing sign-off check that called for it in its commit (`4ddbb6b`, `8cd7356`),
and a third (`bca7439`) moved their common part into one module: the
assertions of five slice modules now arm only after a full-length reset. They
touch simulation only, and the synthesized slice netlist is unchanged byte for
byte. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Coverage runs in CI at both levels.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Timing is at SS and FF with 5% OCV, 10% on the typical-only macro views and
30 ps of setup uncertainty. Figures are from extraction of the routed levels
and their sign-off runs. Anything that touches an SRAM rests
on typical-only views and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS | slice routed: setup +49.3 ps, hold -0.5 ps (FF); top routed: setup +27.9 ps, hold -15.3 ps (FF), no ECO round | slice-routed-4, top-routed-3 |
| Probe rate, one-entry chains, all slots passing | 95 per 100 cycles or more | 100 | top bench, run `test=workload` |
| Chain step rate with four or more ready contexts | 95 per 100 cycles or more | 100 | slice bench, run `test=chain_step` |
| Probe latency, one-entry chain | 11 cycles at most | 9 | slice bench, run `test=latency` |
| Slice size | about 24,000 cells | 17,226 at synthesis (`NUM_CONTEXTS` 12), 24,017 routed with taps and buffers | contexts, slice-routed-4 |
| Top size | about 14,000 cells | 21,346 at synthesis, 36,504 routed | top-place-2, top-routed-3 |
| Slice utilization | 53% | 53.9% at global route (cells 3,871 um2 routed) | slice-routed-4 |
| Slice outline | L, box 1.6 times taller than wide, notch about a fifth | 131.3 x 209.5 um, notch 58.8 x 92.9 um (19.8%) | slice-routed-2 |
| Top die and channels | channels at most 10 um | 299.7 x 430.7 um, channel 9.6 um, spine 35.0 um | top-routed-3 |
| SLVT share | 32% of cells at most | slice 9.2%, top 5.9%, chip 8.3%, routed | slice-routed-4, top-routed-3 |
| Static IR drop | 3% per rail, 0.5% of it the slice's | slice 0.48% (VDD), 0.37% (VSS); top 2.25% (VDD), 2.29% (VSS); summed 2.73% and 2.66% | slice-routed-4, top-routed-3 |
| Routing, DRC, LVS | clean | slice clean; top 93 router violations with 11 shorts, which LVS reports; top DRC not run | slice-routed-4, top-routed-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | signoff mutants, both levels |
| Coverage | 90% of lines and branches | passes at both levels | signoff coverage, both levels |
| Scan shift, four-state reset | every chain shifts, no unknown control output | both pass on both final netlists | slice-routed-4, top-routed-3 |
| Flat timing, port skew at the top | see the specification | all four sessions fail on hold from the slices' `res_data` registers to the FIFO input registers: -9.0 ps at SS, -25.3 ps at FF (the top's sign-off on the slice views reads -6.2 ps); setup +33.0 ps; spine registers 17.2 ps to 1.8 ps ahead of the slices' at SS | top-routed-3, `make flat-timing-check` |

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
`slice-detail-route`, `slice-final` (extraction; when slack is missed or the
router left violations, one ECO round in a session of its own on the database
written before extraction, and extraction again; then the hand-off netlist, DEF
and SDC) and `slice-gds`, and `make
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
fails on each. `make signoff` has not yet run from a clean checkout: the two
levels take about seven hours of routing between them, more than a session.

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

- The ECO round, which would mend the slice's 0.47 ps hold miss and the top's
  hold, slew and router misses, has not completed at either level. When the
  router stops on a pin without an access point (DRT-1231), the round now
  routes that pin's net again in a second attempt and every signal net in a
  third. On a copy of slice run 4 the second attempt got past the pin of runs
  3 and 4 and stopped on another (`u_queue.gen_entry[3].entry[76]`, the pin of
  run 3); the third routed every signal net again in 2 h 18 min on 4 threads
  and ended with no violation, setup +57.9 ps and hold +6.3 ps, and sign-off's
  slack and electrical checks pass on that copy (clock pin slew is unchanged,
  169.8 ps on 24 pins). The slice has not yet been rebuilt through the flow
  with the round, so run slice-routed-4 stands. At the top, whose
  round stops after two attempts, hold repair put 519 buffers at the FIFO
  macros' write pins and legalized them, but the round then stopped in a second
  legalization of every cell, which found no site for 130 cells beside the
  north FIFO banks (DPL-0036). Runs slice-routed-4 and top-routed-3 carry no
  ECO round.
- Clock pin slew at TT: 24 slice pins up to 171.4 ps and 364 top pins up to
  127.4 ps, against 60. In the slice the worst leaves take registers from both
  sides of the entry and link bank columns and route 180 um for 40 um of
  spread. At the top, clustering at 20 sinks and 30 um (run top-routed-3) gave
  leaves of up to 21 registers on a BUFx8; the 99 pins of run top-routed-2 came
  from unclustered leaves of 60 to 90 um. Smaller clusters on a stronger buffer
  are the next step.
- The top keeps 93 router violations after six passes: 78 in a 6 x 4 um patch
  of ingress logic at the spine's south end, and 15 between the new M5 supply
  straps and result data wires at the north notches' edge. Eleven are shorts,
  which LVS reports.
- Hold repair at the top's global route inserts nothing on global-route
  parasitics (RSZ-0064, runs top-routed-1 to 3), while the same repair on
  placement or extracted parasitics works; the top leaves global route with
  hold at -13.6 ps.
- Hold repair adds many buffers: 5,548 in the slice (3,636 after the tree and
  1,912 at global route) and 1,516 at the top after the tree (5,659 in run
  top-routed-2, whose tree was balanced to the slice's global-route views).
- Surviving mutants: in the slice, a clock gate's test enable stuck at 1 (the
  operand register loads the same value either way, so only power differs); at
  the top, one bit of a slice's directory clear address (the clear still
  visits every word in the same time, in another order). Neither changes a port
  in functional mode.
- Sign-off's placement and macro checks read a slice as its bounding box, which
  the notch FIFOs overlap; `make top-outline-check` stands in and passes on the
  final top (pending rows starting with `tool:`, tried again with signoff
  1.6d on run top-routed-3).
- The top is 21,346 cells at synthesis against its 14,000 estimate, mostly
  flops of the skids, prefetch buffers and per-slice registers.
- The scan-shift and four-state simulations are zero-delay, and the four-state
  run covers both resets together only. The top's DRC deck has not run, so
  the top has no recorded sign-off run.
- `make signoff` has not yet run from a clean checkout: the two levels take
  about seven hours of flow between them, more than a session leaves.
- Two Verilator versions are installed (5.046 in `/usr/local/bin`, 5.032 in
  `/bin`); the simulations take whichever `PATH` finds first.
