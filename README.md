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

The design is **not signed off**. Both levels are placed at full size on their
designed floorplans; the clock trees, routing, GDS and the whole sign-off run
come next. Every open check stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Timing is at SS with 5% OCV, 10% on the typical-only macro views and 30 ps of
setup uncertainty, with ideal clocks, so it is an estimate until the trees are
built.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS | slice WNS +169 ps, top WNS +65 ps, placed | slice-place-12, top-place-2 |
| Placed WNS at both levels | -47 ps or better | +169 ps and +65 ps | slice-place-12, top-place-2 |
| Directory address slack before the ECO | 250 ps or more | 442 ps (652 ps from the key register) | slice-place-12 |
| Probe rate, one-entry chains, all slots passing | 95 per 100 cycles or more | 100 | top bench, run `test=workload` |
| Chain step rate with four or more ready contexts | 95 per 100 cycles or more | 100 | slice bench, run `test=chain_step` |
| Probe latency, one-entry chain | 11 cycles at most | 9 | slice bench, run `test=latency` |
| Slice size | about 24,000 cells | 17,226 at synthesis (`NUM_CONTEXTS` 12) | contexts |
| Top size | about 14,000 cells | 21,346 at synthesis | top-place-2 |
| Slice utilization | 53% | 46.5% placed, before the tree and hold buffers | slice-place-12 |
| Slice outline | L, box 1.6 times taller than wide, notch about a fifth | 136.5 x 218.2 um, notch 60.9 x 97.2 um (19.9%) | slice-place-12 |
| Top die and channels | channels at most 10 um | 310.1 x 447.9 um, channel 9.6 um, spine 35.0 um | top-place-2 |
| SLVT share | 32% of cells at most | slice 7.8%, top 5.6%, placed | slice-place-12, top-place-2 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | signoff mutants, both levels |
| Hold, IR drop, DRC, LVS, port skew, flat timing | see the specification | not run yet | |

## Using it

The tools the project needs are the machine's: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. The layout pictures in `runs/` are scaled
with ImageMagick's `convert`.

The test command, which `.ci/run` calls, is

    make ci THREADS=8

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants` at both levels, the slice through global placement
with `signoff run --early` on that database, the slice through detailed
placement with its floorplan and scan check (`make slice-floorplan-check`) and
that check's planted faults (`make slice-floorplan-check-faults`), and the top's
synthesis with `signoff run --early` on its netlist. It takes about 30 minutes
on 8 threads and ends with a line counting the steps that passed and failed.

Other targets: `make slice-place` and `make slice-abstract` (the slice and its
views for the top), `make top-place`, and `make top-outline-check` (no top
instance over a slice's L body). Each stage writes `build/LEVEL/STAGE.odb` with
a digest of its inputs and is redone only when an input's content changes.
`make help` lists them. `build/` may be a link to a cache folder.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds the behavioural models of the four macros |
| `tb/` | the self-checking slice and top testbenches |
| `model/` | the Python reference model and the generators of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages for each level |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, open items and design descriptions |
| `scripts/` | the CI sequence, the slice floorplan check and its faults, picture generation |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | run table, run records and layout pictures |

## Open points

- Neither level has a clock tree, routing or GDS, so every layout, timing and
  deck check of sign-off is open.
- The slice places at 46.5% utilization against 53%. Its outline was sized for
  the plan's 4,700 um2 of routed cells and is fixed from the first routed slice.
- Surviving mutants: in the slice, a clock gate test enable stuck at 1 (no
  output changes) and the build unit's idle flag (sts_idle rises one cycle early
  during the last insert's write); at the top, one bit of a slice's directory
  clear address. These want better tests.
- Two assertions in `rtl/hje_result_emit.sv` fire at time 0 when an RTL
  simulation starts from a random or all-ones state, before reset has acted.
  Sign-off's RTL runs start from zeros and its netlist runs hold no assertions,
  so no check fails today; the assertions should wait for reset.
- Sign-off's placement and macro checks read a slice as its bounding box, which
  the notch FIFOs overlap; `make top-outline-check` stands in (pending rows
  starting with `tool:`).
- The top is 21,346 cells against its 14,000 estimate, mostly flops of the
  skids, prefetch buffers and per-slice registers.
