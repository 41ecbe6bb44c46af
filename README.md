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

![Placed block, run 004: the 14 macros in their columns, cells in blue, the M7 bands hatched](runs/004_placement.png)

The design is **not signed off**. The RTL, its testbench and model, the
constraints and the flow through placement exist at full size; clock tree,
routing, GDS, the full sign-off run and the B0 ECO do not yet.

## 1. Targets and measured results

The targets are the specification's (signoff/buddleia_wld.limits.toml and
doc/specification.rst). Each figure names the run that made it and the commit
of that run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.067 GHz (0.937 ns) | placed setup WNS -786.7 ps, TNS -3,758.5 ns, 13,334 failing endpoints (SS, ideal clocks) | run 004, 76bce22 |
| Placed WNS for the trial netlist | no worse than -47 ps | -786.7 ps, open | run 004, 76bce22 |
| Hold uncertainty 5 ps (10 ps at macro inputs) | hold met at SS and FF | +21.7 ps at SS with ideal clocks; FF not run | run 004, 76bce22 |
| Cells | about 50,000 planned, at most 100,000 | 183,493 after synthesis, 215,873 after placement | runs 003 and 004, 76bce22 |
| SLVT share | at most 28% of cells | 0% (SLVT barred through placement) | run 004, 76bce22 |
| Outline | 1.5:1 at 53% utilization | 375.840 x 250.560 um die, 52.95% at the floorplan | run 004, 76bce22 |
| Max transition | 100 ps | 24,516 violations, nearly all on the unbuffered scan_en net | run 004, 76bce22 |
| `symbol_cycles` | at most 2.00 | 2.00 | test=workload, eeae051 |
| `lane_pixel_cycles` | at most 2.00 | 2.00 | test=workload, eeae051 |
| `palette_pixel_cycles` | at most 1.00 | 0.87 | test=workload, eeae051 |
| Bench | every run passes | 16 of 16 items | lock, design, bench, eeae051 |
| Constraints and taps | `signoff run --early` | lock, placement, exceptions, constrained and sdc pass | scan database of run 004, 76bce22 |
| Coverage | 90% of lines and branches | 98.9% and 97.8% | coverage, 76bce22 |
| Mutants | 26 of 30 and 14 of 20 caught | both bars met, 6 survivors | mutants, fe768f5 |
| Clock tree, routing, IR drop, DRC, LVS, B0 ECO | signed off | not run | |

## 2. What is closed and what is open

Closed, with the figures from the runs and commits in the table above:

- Every unit of the plan in RTL, with all 14 macros behind their wrappers, the
  unit clock gates, synchronizers and reset synchronizers.
- The reference model (model/), checked pixel for pixel against Pillow's
  decoder on all 41 cases in tests/cases/ (`python3 tests/test_model.py`).
- The self-checking testbench: all 12 runs pass on the RTL
  (`signoff run signoff/buddleia_wld.toml --only lock,design,bench`), and the
  three throughput figures meet their limits.
- Coverage (98.9% of lines, 97.8% of branches) and the mutant bars.
- The project's own four-state reset check (`make four-state`) and scan shift
  simulation through all 17 chains (`make scan-shift`).
- The two protocol models (`make model`): both pass, and the five variants with
  one rule removed each end in an error trace.
- The flow through placement with its own floorplan and scan check.

Open (each stands in signoff/pending or below):

- The synthesized size is 183,493 cells against the plan's 53,000 and the
  specification's ceiling of 100,000 (150,000 for the synthesized netlist).
  Pass 2 and the lanes hold their buffers in flip-flops.
- Gate-level simulation, clock tree, routing, GDS, the full sign-off run, the
  hand-off views, the project's checks of SLVT share, hold-buffer share, skew
  and M7 reservation on a routed database, and the B0 ECO have not been run.
  RTL freeze is not declared.
- Placed setup slack is -786.7 ps against the trial target of -47 ps. The
  worst paths are logic depth in the token builder's directory address and
  the side rows' fetch selection (runs/004_first_placement.rst).
- The `scan_en` net is left unbuffered by the flow.
- The six surviving mutants have no better test yet.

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
check. At this size it takes about two hours, most of it the 86 minutes of
placement, against an aim of 20 minutes.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place` | flow stages into build/flow/, each redone when the content of its inputs changes |
| `make check` | floorplan and scan check of the placed database |
| `make early` | `signoff run --early` on the placed database |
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
