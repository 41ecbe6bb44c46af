<!-- ========================================================================
     README.md
     Buddleia-WLD decode engine, status and build
     ======================================================================== -->

# Buddleia-WLD

Buddleia-WLD is the WebP lossless decode engine of an image-transcoding
accelerator, which carries 16 of them. It takes the entropy-coded data of one
image and the prefix-code tables built by the upstream header parser, both on
64-bit AXI4-Stream inputs, and returns ARGB pixels on a 128-bit AXI4-Stream
output. Pass 1 decodes one symbol every two cycles into 34-bit tokens. Pass 2
replays the tokens into a four-row residual window with a color cache, and four
reconstruction lanes apply the inverse transforms, one row each. Residual rows
spill to a shared buffer over a 128-bit AXI4 master, and a 32-bit AHB-Lite port
carries configuration and status. The block is one flat ASAP7 level,
`buddleia_wld`, with 14 SRAM macros, timed at 1.067 GHz (`clk`) and 400 MHz
(`hclk`) in mode `func` and 100 MHz in mode `shift`.

![Routed block, run 007: M3 to M7 of the GDS, the 14 macros in their columns](runs/007_routed.png)

The design is **not signed off**. The RTL, its testbench and model, the
constraints and the whole flow from synthesis to GDS exist at full size. Run
007 took the pipelined RTL of commit 553a7f4 (placement of run 006b) through
the clock tree, routing, fill and stream-out, and the whole sign-off was
started on it; its groups that had ended are in runs/007, the rest was still
running at this commit, so runs/signoff.csv holds only the front checks. The
RTL has since gained registered window lane ports (run 008, placed at
-252.0 ps) and two functional fixes, so placed timing still misses its target
and the RTL is not frozen. The figures below come from the commits and runs
named in each row; this README was written at the commit that carries it.

## 1. Targets and measured results

The targets are the specification's (signoff/buddleia_wld.limits.toml and
doc/specification.rst). Each figure names the run that made it and the commit
of that run. Runs are described in runs/.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.067 GHz (0.937 ns) | placed setup WNS -528.2 ps, TNS -636.6 ns, 4,687 failing endpoints (SS, ideal clocks); after the tree and repair -442.3 ps, 5,473 endpoints; at global route -555.5 ps | runs 006b and 007, 553a7f4 |
| Placed WNS for the trial netlist | no worse than -47 ps | -252.0 ps, TNS -352.8 ns, 4,300 failing endpoints, open | run 008, 3b63540 |
| Hold uncertainty 5 ps (10 ps at macro inputs) | hold met at SS and FF in both modes | func -3.3 ps, shift -0.2 ps after hold repair at SS and FF on placement parasitics, 4,300 hold buffers in func; -76.7 ps at global route before its repair | run 007, 553a7f4 |
| Cells | about 50,000 planned, at most 100,000 (150,000 synthesized) | 187,408 after synthesis | run 006, 553a7f4 |
| SLVT share | at most 28% of cells | 1.5% (3,234 of 219,485) after the clock stage | run 007, 553a7f4 |
| Hold buffers | under 10% of cell area | 1.97% (5,819) | run 007, 553a7f4 |
| Clock skew, insertion | 47 ps, 500 ps (project's targets) | 282.2 ps and 736.4 ps at SS, 165.1 ps and 441.5 ps at FF | run 007, 553a7f4 |
| Outline | 1.5:1 at 53% utilization | 375.840 x 250.560 um die, 52.95% at the floorplan | run 004, 76bce22 |
| Global route | no overflow | 0 overflow, 25.8% usage, 2,050,152 um | run 007, 553a7f4 |
| Detailed route | no router violation | 1 (M4 spacing at token bank 1's pins, as in run 005), 0 antenna violations, 1,714,245 um | run 007, 553a7f4 |
| GDS | streamed with the platform's layer map | written | run 007, 553a7f4 |
| `symbol_cycles` | at most 2.00 | 2.00 | test=workload, 41611f9 |
| `lane_pixel_cycles` | at most 2.00 | 2.00 | test=workload, 41611f9 |
| `palette_pixel_cycles` | at most 1.00 | 0.87 | test=workload, 41611f9 |
| Bench | every run passes, 12 runs under 40 s | 16 of 16 items; 32.9 s in all on a quiet machine, 42 s with the flow running beside it | lock, design, bench, 41611f9 |
| Coverage | 90% of lines and branches | 99.6% and 98.8% | coverage, 41611f9 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20, 4 survivors | mutants, 41611f9 |
| Routed timing (sign-off, extracted) | setup and hold met at every corner | func setup -1,042.7 ps (SS), -404.3 (TT), -58.5 (FF); func hold -8.8 ps worst; shift hold -402.9 ps (SS) | sign-off of run 005, 76bce22 |
| Gate-level simulation | every run on both netlists | final netlist of run 007: 12 of 12 from every start; its synthesized netlist fails every run from two random starts (AXI valids high in reset), fixed in fefc089 (12 of 12) | sign-off of run 007, and gatesim at fefc089 |
| RTL against final netlist | every register and output matches | 13 outputs, 6,258 registers and 4 macro inputs unmatched or different, most behind 1,525 registers that synthesis leaves unnamed | sign-off of run 007, efa36e1 |
| IR drop, DRC, LVS, clocks, electrical, routed slack, B0 ECO | signed off | still running on run 007 at this commit; B0 ECO not started | |

## 2. What is closed and what is open

Closed, with the figures from the runs and commits in the table above:

- Every unit of the plan in RTL, with all 14 macros behind their wrappers, the
  unit clock gates, synchronizers and reset synchronizers, pipelined so that
  each unit meets about +200 ps when timed alone.
- The reference model (model/), checked pixel for pixel against Pillow's
  decoder on all 44 cases in tests/cases/ (`python3 tests/test_model.py`).
- The self-checking testbench: all 12 runs pass on the RTL
  (`signoff run signoff/buddleia_wld.toml --only lock,design,bench`), and the
  three throughput figures meet their limits. The second review's far-copy case
  (DR12) is now reproduced at the top level.
- Coverage and the mutant bars.
- The project's own four-state reset check (`make four-state`, passes on
  553a7f4), scan shift simulation through all 17 chains (`make scan-shift`,
  passes on the scan database of run 004), floorplan and scan check
  (`make check`, passes on run 004) and layout check (`make check-layout`, on
  run 005: SLVT share, hold buffers and the M7 bands pass, skew and insertion
  fail). Each check of the layout check fails on its planted fault
  (`make check-layout-faults`); the skew and insertion checks fail on the
  clean database as well, so their fault shows nothing more yet.
- The two protocol models (`make model`).
- The flow from RTL to GDS: synthesis, floorplan, grid, scan, placement, clock
  tree, global and detailed routing, fill and stream-out, and the hand-off
  views (`make handoff`, not yet run).

Open (each stands in signoff/pending or below):

- Setup timing misses the trial target of -47 ps: -528.2 ps at placement
  (run 006b), -442.3 ps after the clock tree and its repair and -555.5 ps at
  global route (run 007). Replay holds half of the failing endpoints at
  placement, and the worst paths cross from the window into replay and the
  lanes (runs/006). In run 007 hold repair, allowed to break setup, undid much
  of the setup repair (-164.8 ps before it); the flow now keeps setup in hold
  repair, which the next run will judge.
- The synthesized size is 187,408 cells against the plan's 53,000 and the
  specification's ceiling of 150,000 for the synthesized netlist.
- The clock tree is not balanced: run 007 has 273.2 ps of setup skew at its
  worst, between replay's enable register and its clock gate, because the
  gated trees hang below clock gates high in the register tree (run 005:
  381.0 ps of skew and 832.4 ps of insertion at SS).
- Run 007 is the first routed and streamed database of the pipelined RTL
  (1 router violation, the same M4 spacing at token bank 1's pins as run 005).
  Its sign-off had not ended at this commit: size, structure, equiv, gatesim,
  placement, power, crossings, grid and rtl are judged (runs/007, section 5),
  slack, electrical, clocks, IR, DRC and LVS are not. Its netlist predates
  fefc089 (AXI valids in reset) and efa0f08 (far copy of the next image).
- Synthesis leaves 1,525 registers unnamed (numbered cells on the lanes'
  gated clocks), so the rtl check cannot match them and counts their cones as
  different; whether anything more differs (334 points, first replay's
  far-copy address) is not traced yet.
- The bound on ``rst_n`` still counts the reference latency of its input
  delay (614.9 ps), so the reset's wires miss it by 11.2 ps in run 007.
- The hand-off views have not been built, and the B0 ECO has not been started.
- At commit 41611f9 four mutants survived (28 of 30 and 18 of 20 caught):
  replay's `far_idle` stuck at 1, replay's `ahead_bank[1]` stuck at 0 in
  `carry_select` (new with commit b9e78c4), a bit of `abort_settle`'s reset
  value, and the first stage of lane 3's reset synchronizer left unreset,
  argued equivalent (the lane leaves reset one edge earlier, which section 7.2
  of the specification allows, and makes the same idle update). The case
  built for `far_idle` found a real hang, a far copy of the next image started
  against the current image (DR18), fixed in efa0f08. A sweep of an ABORT
  against a START taken inside pass 1 fails on a planted fault but not on the
  `abort_settle` mutant, whose path appears unreachable. The mutation run on
  the fixed RTL was still running at this commit. The lane route survivor is
  killed by `transform_orders`.
- Commit b9e78c4 registers the window's lane ports at both ends and the
  row-free pulse into replay. Timed without placement, the endpoints below
  +100 ps fell from 3,958 to 553, and synthesis gives 191,673 cells. Its
  placement (run 008) was still running at this commit, and
  `lane_pixel_cycles` still prints 2.00 with no cycle of margin.

## 3. Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` there is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout's Python module, rumur (for `make model`), GNU
make, Python 3 and Pillow 13.0.0 (the committed vectors hold the output of its
libwebp encoder). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`
at run time.

## 4. Build and test

The test command is `.ci/run`. It installs Pillow, runs the model check, the
sign-off groups lock, design, bench, coverage and mutants, the flow through
placement, the early sign-off on the placed database and the floorplan and scan
check. At this size it takes over two hours, most of it timing-driven
placement, against an aim of 20 minutes.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`, `make cts`, `make route`, `make final` | flow stages into build/flow/, each redone when the content of its inputs changes |
| `make handoff` | LEF, netlist, SPEF, SDC and one Liberty view for each of SS, TT and FF |
| `make check` | floorplan and scan check of the placed database |
| `make check-layout`, `make check-layout-faults` | layout check of the final database, and its planted faults |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off and the project's own checks |
| `make model` | the protocol models in murphi/ |
| `make four-state` | four-state simulation (Icarus) of the outputs after reset |
| `make scan-shift` | shift simulation through every scan chain of the scan database |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`build/` may be a link to a scratch folder; every result is rebuilt from the
committed files.

## 5. Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the engine, one module per file |
| tb/ | the testbench and the behavioural SRAM models |
| model/ | the reference model, the header-parser model and the case generator |
| tests/ | the model check and the generated cases |
| murphi/ | the protocol models |
| constraints/ | the SDC of each mode |
| flow/, scripts/ | the flow by stage and the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
